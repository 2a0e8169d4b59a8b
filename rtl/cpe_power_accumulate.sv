// Accumulator lane

module cpe_power_accumulate (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        clk_reset_n,

  input  logic        pass6_leg_valid,
  input  logic [31:0] pass6_leg,

  input  logic        add_mode,
  input  logic        right_mode,
  input  logic [4:0]  shift_amount,
  input  logic [29:0] overflow_mask,

  input  logic [31:0] old_sum,

  output logic        read_enable,
  output logic [9:0]  read_address,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic        write_last,
  output logic        clamp
);

  // Track the stages, cycles j+6 to j+10 of butterfly j
  logic [4:0] stage_valid;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], pass6_leg_valid};
    end
  end

  // Drive the bank enables
  // The first frame of a measurement writes without reading the old sum.
  assign read_enable = stage_valid[1] & add_mode;
  assign write_enable = stage_valid[4];
  assign write_last = stage_valid[4] & ~stage_valid[3];

  // Count butterflies for the read and the write
  logic [9:0] read_count;
  logic [9:0] write_count;

  always_ff @(posedge lane_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      read_count <= '0;
      write_count <= '0;
    end else begin
      read_count <= stage_valid[1] ? read_count + 10'd1 : 10'd0;
      write_count <= stage_valid[4] ? write_count + 10'd1 : 10'd0;
    end
  end

  // Reverse the five base-4 digits for the bin address
  assign read_address = {read_count[1:0], read_count[3:2], read_count[5:4], read_count[7:6], read_count[9:8]};
  assign write_address = {write_count[1:0], write_count[3:2], write_count[5:4], write_count[7:6], write_count[9:8]};

  // Take the magnitudes, cycle j+5
  logic [14:0] magnitude_real;
  logic [14:0] magnitude_imag;

  // Check that both parts lie within -16384 and +16384, so a magnitude fits 15 bits
  assert property (@(posedge clk) disable iff (!clk_reset_n) !pass6_leg_valid || ($signed(pass6_leg[15:0]) >= -16'sd16384 && $signed(pass6_leg[15:0]) <= 16'sd16384));
  assert property (@(posedge clk) disable iff (!clk_reset_n) !pass6_leg_valid || ($signed(pass6_leg[31:16]) >= -16'sd16384 && $signed(pass6_leg[31:16]) <= 16'sd16384));

  always_ff @(posedge lane_clk) begin
    magnitude_real <= pass6_leg[15] ? 15'd0 - pass6_leg[14:0] : pass6_leg[14:0];
    magnitude_imag <= pass6_leg[31] ? 15'd0 - pass6_leg[30:16] : pass6_leg[30:16];
  end

  // Sum both squares in one adder tree, cycle j+6
  // Each square takes only the upper triangle of its partial products, with
  // the cross terms doubled, which halves the tree of a plain multiplier.
  // Bit 14 of a magnitude is set only for 16384, when the lower bits are
  // zero, so it enters as bit 28 of the first row without a product.
  logic [29:0] rows [28];
  logic [29:0] power_sum;
  logic [29:0] power;

  always_comb begin
    for (int row = 0; row < 14; row++) begin
      rows[row] = '0;
      rows[row + 14] = '0;
      rows[row][2 * row] = magnitude_real[row];
      rows[row + 14][2 * row] = magnitude_imag[row];
      for (int column = 0; column < 14; column++) begin
        if (column > row) begin
          rows[row][row + column + 1] = magnitude_real[row] & magnitude_real[column];
          rows[row + 14][row + column + 1] = magnitude_imag[row] & magnitude_imag[column];
        end
      end
    end
    rows[0][28] = magnitude_real[14];
    rows[14][28] = magnitude_imag[14];
    power_sum = '0;
    for (int row = 0; row < 28; row++) begin
      power_sum = power_sum + rows[row];
    end
  end

  always_ff @(posedge lane_clk) begin
    power <= power_sum;
  end

  // Carry the power towards the bank, cycle j+7
  logic [29:0] power_moved;

  always_ff @(posedge lane_clk) begin
    power_moved <= power;
  end

  // Align, cycle j+8
  // One right shifter serves both directions: a left shift runs on the
  // bit-reversed word. A right shift by r is done as r - 1, and the last
  // bit shifted out becomes the carry into the add, which rounds half up.
  logic [31:0] power_wide;
  logic [31:0] shifter_in;
  logic [31:0] shifter_out;
  logic [31:0] shifter_in_reversed;
  logic [31:0] shifter_out_reversed;
  logic [31:0] aligned;
  logic        round_up;
  logic        align_clamped;

  assign power_wide = {2'b00, power_moved};

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      shifter_in_reversed[position] = power_wide[31 - position];
      shifter_out_reversed[position] = shifter_out[31 - position];
    end
  end

  assign shifter_in = right_mode ? power_wide : shifter_in_reversed;
  assign shifter_out = shifter_in >> shift_amount;

  always_ff @(posedge lane_clk) begin
    aligned <= right_mode ? {1'b0, shifter_out[31:1]} : shifter_out_reversed;
    round_up <= right_mode & shifter_out[0];
    align_clamped <= |(power_moved & overflow_mask);
  end

  // Add to the old sum with saturation, cycle j+9
  logic [31:0] old_term;
  logic [32:0] total;

  assign old_term = add_mode ? old_sum : 32'd0;
  assign total = {1'b0, old_term} + {1'b0, aligned} + {32'd0, round_up};

  always_ff @(posedge lane_clk) begin
    write_data <= (total[32] | align_clamped) ? 32'hFFFF_FFFF : total[31:0];
  end

  always_ff @(posedge lane_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      clamp <= 1'b0;
    end else begin
      clamp <= stage_valid[3] & (total[32] | align_clamped);
    end
  end

endmodule
