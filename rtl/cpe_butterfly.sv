// Radix-4 butterfly

module cpe_butterfly (
  input  logic             clk,
  input  logic             clk_reset_n,

  input  logic [3:0]       input_shift,
  input  logic [3:0][31:0] read_leg,
  output logic [3:0][31:0] butterfly_out,

  input  logic [3:1][31:0] twiddle_out,
  output logic [31:0]      leg0_out,

  input  logic             max_clear,
  input  logic             max_enable,
  output logic [14:12]     output_max
);

  logic signed [13:0] input_re [4];
  logic signed [13:0] input_im [4];
  logic signed [14:0] sum02_re;
  logic signed [14:0] sum02_im;
  logic signed [14:0] diff02_re;
  logic signed [14:0] diff02_im;
  logic signed [14:0] sum13_re;
  logic signed [14:0] sum13_im;
  logic signed [14:0] diff13_re;
  logic signed [14:0] diff13_im;
  logic [31:0]        leg0_delay;
  logic [14:12]       leg_max;

  // round_shift(v, s), half up, with s one-hot
  function automatic logic signed [13:0] scale(input logic [15:0] value,
                                               input logic [3:0] shift);
    logic [13:0] shifted;
    logic        round;
    shifted = ({14{shift[0]}} & value[13:0])
            | ({14{shift[1]}} & value[14:1])
            | ({14{shift[2]}} & value[15:2])
            | ({14{shift[3]}} & {value[15], value[15:3]});
    round = (shift[1] & value[0]) | (shift[2] & value[1]) | (shift[3] & value[2]);
    return shifted + {13'd0, round};
  endfunction

  // Top magnitude bits of a part, v xor (v >> 15)
  // Only bits 14 to 12 of the maximum set the next shift, so only they are
  // kept.
  function automatic logic [14:12] magnitude(input logic [15:12] value);
    return value[14:12] ^ {3{value[15]}};
  endfunction

  // Scale the inputs
  always_ff @(posedge clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      input_re[leg] <= scale(read_leg[leg][15:0], input_shift);
      input_im[leg] <= scale(read_leg[leg][31:16], input_shift);
    end
  end

  // Add legs 0 and 2, 1 and 3
  always_ff @(posedge clk) begin
    sum02_re <= 15'(input_re[0]) + 15'(input_re[2]);
    sum02_im <= 15'(input_im[0]) + 15'(input_im[2]);
    diff02_re <= 15'(input_re[0]) - 15'(input_re[2]);
    diff02_im <= 15'(input_im[0]) - 15'(input_im[2]);
    sum13_re <= 15'(input_re[1]) + 15'(input_re[3]);
    sum13_im <= 15'(input_im[1]) + 15'(input_im[3]);
    diff13_re <= 15'(input_re[1]) - 15'(input_re[3]);
    diff13_im <= 15'(input_im[1]) - 15'(input_im[3]);
  end

  // Form the four outputs, y1 = b - j d and y3 = b + j d
  always_ff @(posedge clk) begin
    butterfly_out[0][15:0] <= 16'(sum02_re) + 16'(sum13_re);
    butterfly_out[0][31:16] <= 16'(sum02_im) + 16'(sum13_im);
    butterfly_out[1][15:0] <= 16'(diff02_re) + 16'(diff13_im);
    butterfly_out[1][31:16] <= 16'(diff02_im) - 16'(diff13_re);
    butterfly_out[2][15:0] <= 16'(sum02_re) - 16'(sum13_re);
    butterfly_out[2][31:16] <= 16'(sum02_im) - 16'(sum13_im);
    butterfly_out[3][15:0] <= 16'(diff02_re) - 16'(diff13_im);
    butterfly_out[3][31:16] <= 16'(diff02_im) + 16'(diff13_re);
  end

  // Delay leg 0 past the twiddle multiply
  always_ff @(posedge clk) begin
    leg0_delay <= butterfly_out[0];
    leg0_out <= leg0_delay;
  end

  // Output maximum of the pass
  always_comb begin
    leg_max = magnitude(leg0_out[15:12]) | magnitude(leg0_out[31:28]);
    for (int leg = 1; leg < 4; leg++) begin
      leg_max = leg_max | magnitude(twiddle_out[leg][15:12]) | magnitude(twiddle_out[leg][31:28]);
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      output_max <= '0;
    end else if (max_clear) begin
      output_max <= '0;
    end else if (max_enable) begin
      output_max <= output_max | leg_max;
    end
  end

endmodule
