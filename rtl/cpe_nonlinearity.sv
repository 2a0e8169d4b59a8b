// Sample nonlinearity

module cpe_nonlinearity (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,
  input  logic        group_enable,
  input  logic [1:0]  measurement,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        result_valid,
  output logic [31:0] result
);

  // Stage valid bits
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;

  // Second-order datapath
  logic signed [12:0] sum1;
  logic signed [12:0] difference1;
  logic signed [11:0] in_phase1;
  logic signed [11:0] quadrature1;
  logic signed [25:0] square_product2;
  logic signed [23:0] cross_product2;
  logic signed [15:0] real3;
  logic signed [15:0] imaginary3;

  // Fourth-order datapath
  logic signed [16:0] sum4;
  logic signed [16:0] difference4;
  logic signed [15:0] real4;
  logic signed [15:0] imaginary4;
  logic signed [25:0] square_high5;
  logic signed [25:0] square_low5;
  logic signed [23:0] cross_high5;
  logic signed [24:0] cross_low5;
  logic signed [15:0] real6;
  logic signed [15:0] imaginary6;

  logic               power_mode;
  logic               fourth_mode;
  logic signed [12:0] sample_sum;
  logic signed [12:0] sample_difference;
  logic signed [24:0] doubled_cross;
  logic signed [25:0] square_term;
  logic signed [17:0] second_real_shifted;
  logic signed [17:0] second_imaginary_shifted;
  logic signed [15:0] second_real;
  logic signed [15:0] second_imaginary;
  logic signed [19:0] fourth_real_shifted;
  logic signed [19:0] fourth_imaginary_shifted;
  logic signed [15:0] fourth_real;
  logic signed [15:0] fourth_imaginary;
  logic               second_enable;
  logic               second_clk;
  logic               fourth_enable;
  logic               fourth_clk;

  assign power_mode = measurement == 2'd0;
  assign fourth_mode = measurement == 2'd2;

  // Clock each datapath half only while a sample is in it. The x^4 half runs
  // in measurement 2 alone, as the other measurements take stage 3.
  assign second_enable = group_enable & (sample_valid | valid1 | valid2);
  assign fourth_enable = group_enable & fourth_mode & (valid3 | valid4 | valid5);

  cpe_clock_gate u_second_order_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_mode (scan_mode),
    .gated_clk (second_clk)
  );

  cpe_clock_gate u_fourth_order_gate (
    .clk       (clk),
    .enable    (fourth_enable),
    .scan_mode (scan_mode),
    .gated_clk (fourth_clk)
  );

  // Form I*I - Q*Q as (I+Q)(I-Q) and I*I + Q*Q as (I+Q)(I+Q) - 2IQ. This saves a
  // multiplier and stays exact.
  assign sample_sum = $signed(sample_i) + $signed(sample_q);
  assign sample_difference = power_mode ? sample_sum : $signed(sample_i) - $signed(sample_q);

  always_ff @(posedge second_clk) begin
    if (sample_valid) begin
      sum1 <= sample_sum;
      difference1 <= sample_difference;
      in_phase1 <= sample_i;
      quadrature1 <= sample_q;
    end
  end

  // Multiply
  always_ff @(posedge second_clk) begin
    if (valid1) begin
      square_product2 <= sum1 * difference1;
      cross_product2 <= in_phase1 * quadrature1;
    end
  end

  // Combine, round by 8 and saturate
  assign doubled_cross = {cross_product2, 1'b0};
  assign square_term = power_mode ? square_product2 - doubled_cross : square_product2;
  assign second_real_shifted = 18'((square_term + 26'sd128) >>> 8);
  assign second_imaginary_shifted = 18'((26'(doubled_cross) + 26'sd128) >>> 8);
  assign second_real = saturate18(second_real_shifted);
  assign second_imaginary = power_mode ? 16'sd0 : saturate18(second_imaginary_shifted);

  always_ff @(posedge second_clk) begin
    if (valid2) begin
      real3 <= second_real;
      imaginary3 <= second_imaginary;
    end
  end

  // Pre-add for a*a - b*b as (a+b)(a-b)
  always_ff @(posedge fourth_clk) begin
    if (valid3 && fourth_mode) begin
      sum4 <= real3 + imaginary3;
      difference4 <= real3 - imaginary3;
      real4 <= real3;
      imaginary4 <= imaginary3;
    end
  end

  // Multiply by the byte halves of the second operand. The halves are joined in
  // the next stage, so no 17x17 array has to fit one cycle.
  always_ff @(posedge fourth_clk) begin
    if (valid4 && fourth_mode) begin
      square_high5 <= sum4 * $signed(difference4[16:8]);
      square_low5 <= sum4 * $signed({1'b0, difference4[7:0]});
      cross_high5 <= real4 * $signed(imaginary4[15:8]);
      cross_low5 <= real4 * $signed({1'b0, imaginary4[7:0]});
    end
  end

  // Join the halves, round by 14 and saturate
  assign fourth_real_shifted = 20'(((34'(square_high5) <<< 8) + 34'(square_low5) + 34'sd8192) >>> 14);
  assign fourth_imaginary_shifted = 20'(((34'(cross_high5) <<< 9) + (34'(cross_low5) <<< 1) + 34'sd8192) >>> 14);
  assign fourth_real = saturate20(fourth_real_shifted);
  assign fourth_imaginary = saturate20(fourth_imaginary_shifted);

  always_ff @(posedge fourth_clk) begin
    if (valid5 && fourth_mode) begin
      real6 <= fourth_real;
      imaginary6 <= fourth_imaginary;
    end
  end

  // Track valid samples
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= sample_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  // Take x^4 from the last stage, the others from stage 3
  assign result_valid = fourth_mode ? valid6 : valid3;
  assign result = fourth_mode ? {imaginary6, real6} : {imaginary3, real3};

  function automatic logic signed [15:0] saturate18(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] saturate20(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end
    if (value < -20'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

endmodule
