// Twiddle unit

module cpe_twiddle #(
  parameter int LEG = 1
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,
  input  logic        group_enable,

  input  logic        twiddle_valid,
  input  logic [9:0]  twiddle_base,

  input  logic        table_load,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_read_data,
  output logic        table_enable,
  output logic        table_write,
  output logic [8:0]  table_pin_address,

  input  logic [31:0] butterfly_in,
  output logic [31:0] twiddle_out
);

  // Per product: minus 2^16 for each of the eight rows' inverted sign bits.
  // Two products and the rounding constant 2^14 make the correction row.
  localparam logic [31:0] ROW_CORRECTION = 32'h5556_0000;
  localparam logic [15:0] QUARTER_VALUE = 16'd23170;

  logic [11:0]        angle;
  logic               angle_valid;
  logic [2:0]         octant;
  logic [8:0]         remainder;
  logic               on_axis;
  logic [4:0]         fold_flags [3];
  logic [31:0]        table_data;
  logic               swap;
  logic               unit;
  logic               quarter;
  logic [15:0]        cosine_table;
  logic [15:0]        sine_table;
  logic [15:0]        cosine_word;
  logic [15:0]        sine_word;
  logic               cosine_negative;
  logic               sine_negative;
  logic [7:0]         cosine_one;
  logic [7:0]         cosine_two;
  logic [7:0]         cosine_neg;
  logic [7:0]         sine_one;
  logic [7:0]         sine_two;
  logic [7:0]         sine_neg;
  logic [16:0][31:0]  rows_re;
  logic [16:0][31:0]  rows_im;
  logic [1:0][31:0]   partial_re;
  logic [1:0][31:0]   partial_im;
  logic [6:2]         stage_valid;
  logic               product_enable;
  logic               product_clk;

  // Radix-4 Booth digit {neg, two, one} of three multiplier bits
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    logic neg;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    neg = bits[2] & ~(bits[1] & bits[0]);
    return {neg, two, one};
  endfunction

  // Booth row of digit i at 4^i, with the previous digit's +1 at 2i-2
  function automatic logic [31:0] booth_row(input logic [15:0] data,
                                            input logic one,
                                            input logic two,
                                            input logic neg,
                                            input logic previous_neg,
                                            input int digit);
    logic [16:0] select;
    logic [31:0] row;
    select = ({17{one}} & {data[15], data}) | ({17{two}} & {data, 1'b0});
    select = select ^ {17{neg}};
    row = 32'({~select[16], select[15:0]}) << (2 * digit);
    row = row | ((32'(previous_neg) << (2 * digit)) >> 2);
    return row;
  endfunction

  // Carry-save adder, {carry, sum}
  function automatic logic [63:0] compress(input logic [31:0] a,
                                           input logic [31:0] b,
                                           input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce 17 rows to 2 in six carry-save levels
  function automatic logic [1:0][31:0] reduce(input logic [16:0][31:0] rows);
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    logic [3:0][31:0]  level4;
    logic [2:0][31:0]  level5;
    logic [1:0][31:0]  level6;
    for (int group = 0; group < 5; group++) begin
      {level1[2 * group + 1], level1[2 * group]} =
        compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int group = 0; group < 4; group++) begin
      {level2[2 * group + 1], level2[2 * group]} =
        compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} =
        compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      {level4[2 * group + 1], level4[2 * group]} =
        compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    return level6;
  endfunction

  // Carry each twiddle's token down the product pipeline
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      angle_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      angle_valid <= twiddle_valid;
      stage_valid <= {stage_valid[5:2], angle_valid};
    end
  end

  // Clock the product pipeline only while a token or a table load is in it.
  // Pass 6 and the gaps between passes issue no token. The butterfly's pass
  // maximum still takes the held product in pass 6, but no pass uses that
  // maximum, and frame_start clears it.
  assign product_enable = group_enable & (twiddle_valid | angle_valid | (|stage_valid) | table_load);

  cpe_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_mode (scan_mode),
    .gated_clk (product_clk)
  );

  // Angle index m * k * 4^(p-1) mod 4096
  always_ff @(posedge product_clk) begin
    if (twiddle_valid) begin
      angle <= 12'(LEG) * {2'b0, twiddle_base};
    end
  end

  // Fold into the first octant
  // Angles on an axis (multiples of 1,024) and at odd multiples of 512 read
  // no table word, because their values are formed below.
  assign octant = angle[11:9];
  assign remainder = angle[8:0];
  assign on_axis = remainder == 9'd0;

  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= (angle_valid & ~on_axis) | table_load;
      table_write <= table_load;
    end
  end

  always_ff @(posedge product_clk) begin
    if (table_load) begin
      table_pin_address <= table_address;
    end else if (angle_valid) begin
      table_pin_address <= octant[0] ? 9'd0 - remainder : remainder;
    end
  end

  // Carry swap, cosine sign, sine sign, unit and quarter over the table read
  always_ff @(posedge product_clk) begin
    if (angle_valid) begin
      fold_flags[0] <= {octant[0] ^ octant[1],
                        octant[2] ^ octant[1],
                        octant[2],
                        on_axis & ~octant[0],
                        on_axis & octant[0]};
    end
    if (stage_valid[2]) begin
      fold_flags[1] <= fold_flags[0];
    end
    if (stage_valid[3]) begin
      fold_flags[2] <= fold_flags[1];
      table_data <= table_read_data;
    end
  end

  // Select cosine and sine
  // Table words are 16-bit two's complement C and S, recoded below with
  // their own signs, on which the octant's signs act. The unit twiddle
  // takes C = 32768 and S = 0: its word 0x8000 reads as -32768 and both of
  // its signs are inverted, so a multiple of 1,024 passes the data exactly
  // and unrounded.
  assign {swap, unit, quarter} = {fold_flags[2][4], fold_flags[2][1:0]};

  always_comb begin
    if (unit) begin
      cosine_table = 16'h8000;
      sine_table = 16'd0;
    end else if (quarter) begin
      cosine_table = QUARTER_VALUE;
      sine_table = QUARTER_VALUE;
    end else begin
      cosine_table = table_data[15:0];
      sine_table = table_data[31:16];
    end
  end

  always_ff @(posedge product_clk) begin
    if (stage_valid[4]) begin
      cosine_word <= swap ? sine_table : cosine_table;
      sine_word <= swap ? cosine_table : sine_table;
      cosine_negative <= fold_flags[2][3] ^ unit;
      sine_negative <= fold_flags[2][2] ^ unit;
    end
  end

  // Recode the words as signed radix-4 Booth digits
  always_comb begin
    logic [16:0] cosine_bits;
    logic [16:0] sine_bits;
    cosine_bits = {cosine_word, 1'b0};
    sine_bits = {sine_word, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      {cosine_neg[digit], cosine_two[digit], cosine_one[digit]} = booth_digit(cosine_bits[2 * digit + 2 -: 3]);
      {sine_neg[digit], sine_two[digit], sine_one[digit]} = booth_digit(sine_bits[2 * digit + 2 -: 3]);
    end
  end

  // Form the partial products
  // re = yr c + yi s and im = yi c - yr s, the signs applied to every digit
  always_comb begin
    logic [7:0] c_neg;
    logic [7:0] re_s_neg;
    logic [7:0] im_s_neg;
    logic [8:0] c_carry;
    logic [8:0] re_s_carry;
    logic [8:0] im_s_carry;
    logic [1:0] re_top;
    logic [1:0] im_top;
    c_neg = cosine_neg ^ {8{cosine_negative}};
    re_s_neg = sine_neg ^ {8{sine_negative}};
    im_s_neg = sine_neg ^ {8{~sine_negative}};
    c_carry = {c_neg, 1'b0};
    re_s_carry = {re_s_neg, 1'b0};
    im_s_carry = {im_s_neg, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      rows_re[digit] = booth_row(butterfly_in[15:0], cosine_one[digit], cosine_two[digit],
                                 c_neg[digit], c_carry[digit], digit);
      rows_re[digit + 8] = booth_row(butterfly_in[31:16], sine_one[digit], sine_two[digit],
                                     re_s_neg[digit], re_s_carry[digit], digit);
      rows_im[digit] = booth_row(butterfly_in[31:16], cosine_one[digit], cosine_two[digit],
                                 c_neg[digit], c_carry[digit], digit);
      rows_im[digit + 8] = booth_row(butterfly_in[15:0], sine_one[digit], sine_two[digit],
                                     im_s_neg[digit], im_s_carry[digit], digit);
    end
    // Add the top digits' +1 and the rounding 2^14 as 2^14 (1 + a + b)
    re_top = 2'd1 + 2'(c_neg[7]) + 2'(re_s_neg[7]);
    im_top = 2'd1 + 2'(c_neg[7]) + 2'(im_s_neg[7]);
    rows_re[16] = ROW_CORRECTION | {16'd0, re_top, 14'd0};
    rows_im[16] = ROW_CORRECTION | {16'd0, im_top, 14'd0};
  end

  // Reduce to two rows per part
  always_ff @(posedge product_clk) begin
    if (stage_valid[5]) begin
      partial_re <= reduce(rows_re);
      partial_im <= reduce(rows_im);
    end
  end

  // Final add, keeping bits 30 to 15
  function automatic logic [15:0] round_part(input logic [1:0][31:0] rows);
    return 16'((rows[0] + rows[1]) >> 15);
  endfunction

  always_ff @(posedge product_clk) begin
    if (stage_valid[6]) begin
      twiddle_out <= {round_part(partial_im), round_part(partial_re)};
    end
  end

endmodule
