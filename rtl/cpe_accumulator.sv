// Power accumulator

module cpe_accumulator (
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,

  input  logic        pass6_start,
  input  logic        pass6_leg_valid,
  input  logic [31:0] pass6_leg0,
  input  logic [31:0] pass6_leg1,
  input  logic [31:0] pass6_leg2,
  input  logic [31:0] pass6_leg3,
  input  logic [4:0]  frame_exponent,
  input  logic        frame_first_out,
  input  logic        frame_nonzero,
  input  logic [1:0]  frame_measurement_out,
  input  logic [3:0]  frames_log2,

  input  logic        peak_read_enable,
  input  logic [11:0] peak_read_bin,
  input  logic        stream_read_enable,
  input  logic [11:0] stream_read_bin,

  output logic [31:0] read_data,
  output logic        frame_done,
  output logic        saturation
);

  // Hold the reference exponent and the alignment
  logic       reference_set;
  logic [4:0] reference;
  logic       reference_set_next;
  logic [4:0] reference_next;
  logic [7:0] shift;
  logic [7:0] shift_minus_one;
  logic [7:0] shift_negated;
  logic       shift_right;
  logic [4:0] shift_amount_next;
  logic [29:0] overflow_mask_next;

  // Take the frame tag at pass6_start and set the modes one cycle later.
  // The tag comes from the FFT control across S1, and the lanes need the
  // modes only when the first leg arrives, five cycles after pass6_start.
  logic       tag_valid;
  logic       tag_first;
  logic       tag_nonzero;
  logic [4:0] tag_exponent;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_nonzero <= 1'b0;
      tag_exponent <= '0;
    end else begin
      tag_valid <= pass6_start;
      if (pass6_start) begin
        tag_first <= frame_first_out;
        tag_nonzero <= frame_nonzero;
        tag_exponent <= frame_exponent;
      end
    end
  end

  // Set the reference from the first frame of the measurement with data
  assign reference_set_next = tag_first ? tag_nonzero : (reference_set | tag_nonzero);
  assign reference_next = (tag_nonzero & (tag_first | ~reference_set)) ? tag_exponent + 5'd1 : reference;

  // Form r = L + 2 (E_ref - E), from -34 to 48
  assign shift = {4'b0000, frames_log2} + {2'b00, reference_next, 1'b0} - {2'b00, tag_exponent, 1'b0};
  assign shift_minus_one = shift - 8'd1;
  assign shift_negated = 8'd0 - shift;
  assign shift_right = ~shift[7] & (shift != 8'd0);

  // Pick the shift
  // While the reference is unset the lanes shift right by 31, which gives
  // zero for every power. A right shift of r is done as r - 1 in the lanes.
  always_comb begin
    if (!reference_set_next) begin
      shift_amount_next = 5'd31;
    end else if (shift_right) begin
      shift_amount_next = (shift_minus_one[7:5] != 3'd0) ? 5'd31 : shift_minus_one[4:0];
    end else begin
      shift_amount_next = shift_negated[4:0];
    end
  end

  // Mark the power bits that a left shift of s pushes past bit 31
  always_comb begin
    for (int position = 0; position < 30; position++) begin
      overflow_mask_next[position] = reference_set_next & ~shift_right & (shift_negated + 8'(position) >= 8'd32);
    end
  end

  logic        add_mode;
  logic        right_mode;
  logic [4:0]  shift_amount;
  logic [29:0] overflow_mask;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      reference_set <= 1'b0;
      reference <= '0;
      add_mode <= 1'b0;
      right_mode <= 1'b1;
      shift_amount <= 5'd31;
      overflow_mask <= '0;
    end else if (tag_valid) begin
      reference_set <= reference_set_next;
      reference <= reference_next;
      add_mode <= ~tag_first;
      right_mode <= shift_right | ~reference_set_next;
      shift_amount <= shift_amount_next;
      overflow_mask <= overflow_mask_next;
    end
  end

  // Check the frame tag
  // The lanes need no measurement number, because the first-frame flag
  // already restarts the reference.
  assert property (@(posedge clk) disable iff (!clk_reset_n) !pass6_start || frame_measurement_out != 2'd3);
  assert property (@(posedge clk) disable iff (!clk_reset_n) !tag_valid || !pass6_leg_valid);

  // Gate the lanes from pass6_start to the last write
  logic lane_clk;
  logic active;
  logic [3:0] lane_write_last;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      active <= 1'b0;
    end else if (pass6_start) begin
      active <= 1'b1;
    end else if (lane_write_last[0]) begin
      active <= 1'b0;
    end
  end

  cpe_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (active),
    .scan_mode (scan_mode),
    .gated_clk (lane_clk)
  );

  // Run one lane per bank
  logic [3:0]  lane_read_enable;
  logic [9:0]  lane_read_address [4];
  logic [3:0]  lane_write_enable;
  logic [9:0]  lane_write_address [4];
  logic [31:0] lane_write_data [4];
  logic [3:0]  lane_clamp;
  logic [31:0] bank_data [4];

  cpe_power_accumulate u_lane0 (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .clk_reset_n     (clk_reset_n),
    .pass6_leg_valid (pass6_leg_valid),
    .pass6_leg       (pass6_leg0),
    .add_mode        (add_mode),
    .right_mode      (right_mode),
    .shift_amount    (shift_amount),
    .overflow_mask   (overflow_mask),
    .old_sum         (bank_data[0]),
    .read_enable     (lane_read_enable[0]),
    .read_address    (lane_read_address[0]),
    .write_enable    (lane_write_enable[0]),
    .write_address   (lane_write_address[0]),
    .write_data      (lane_write_data[0]),
    .write_last      (lane_write_last[0]),
    .clamp           (lane_clamp[0])
  );

  cpe_power_accumulate u_lane1 (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .clk_reset_n     (clk_reset_n),
    .pass6_leg_valid (pass6_leg_valid),
    .pass6_leg       (pass6_leg1),
    .add_mode        (add_mode),
    .right_mode      (right_mode),
    .shift_amount    (shift_amount),
    .overflow_mask   (overflow_mask),
    .old_sum         (bank_data[1]),
    .read_enable     (lane_read_enable[1]),
    .read_address    (lane_read_address[1]),
    .write_enable    (lane_write_enable[1]),
    .write_address   (lane_write_address[1]),
    .write_data      (lane_write_data[1]),
    .write_last      (lane_write_last[1]),
    .clamp           (lane_clamp[1])
  );

  cpe_power_accumulate u_lane2 (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .clk_reset_n     (clk_reset_n),
    .pass6_leg_valid (pass6_leg_valid),
    .pass6_leg       (pass6_leg2),
    .add_mode        (add_mode),
    .right_mode      (right_mode),
    .shift_amount    (shift_amount),
    .overflow_mask   (overflow_mask),
    .old_sum         (bank_data[2]),
    .read_enable     (lane_read_enable[2]),
    .read_address    (lane_read_address[2]),
    .write_enable    (lane_write_enable[2]),
    .write_address   (lane_write_address[2]),
    .write_data      (lane_write_data[2]),
    .write_last      (lane_write_last[2]),
    .clamp           (lane_clamp[2])
  );

  cpe_power_accumulate u_lane3 (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .clk_reset_n     (clk_reset_n),
    .pass6_leg_valid (pass6_leg_valid),
    .pass6_leg       (pass6_leg3),
    .add_mode        (add_mode),
    .right_mode      (right_mode),
    .shift_amount    (shift_amount),
    .overflow_mask   (overflow_mask),
    .old_sum         (bank_data[3]),
    .read_enable     (lane_read_enable[3]),
    .read_address    (lane_read_address[3]),
    .write_enable    (lane_write_enable[3]),
    .write_address   (lane_write_address[3]),
    .write_data      (lane_write_data[3]),
    .write_last      (lane_write_last[3]),
    .clamp           (lane_clamp[3])
  );

  // Report the frame end and any clamp
  logic clamp_seen;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      clamp_seen <= 1'b0;
      frame_done <= 1'b0;
      saturation <= 1'b0;
    end else begin
      clamp_seen <= ~pass6_start & (clamp_seen | (|lane_clamp));
      frame_done <= lane_write_last[0];
      saturation <= lane_write_last[0] & (clamp_seen | (|lane_clamp));
    end
  end

  // Share the read port
  // The peak search and the stream never read during pass 6, so the lane
  // read enable alone selects the address.
  logic        port_enable;
  logic [11:0] port_bin;
  logic [3:0]  bank_read_enable;
  logic [9:0]  bank_read_address [4];
  logic [3:0]  bank_clock_enable;

  assign port_enable = peak_read_enable | stream_read_enable;
  assign port_bin = peak_read_enable ? peak_read_bin : stream_read_bin;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_enable[bank] = lane_read_enable[bank] | (port_enable & (port_bin[11:10] == 2'(bank)));
      bank_read_address[bank] = lane_read_enable[bank] ? lane_read_address[bank] : port_bin[9:0];
      bank_clock_enable[bank] = bank_read_enable[bank] | lane_write_enable[bank];
    end
  end

  // Check that every bank is clocked when it is asked to act
  assert property (@(posedge clk) disable iff (!clk_reset_n) ((bank_read_enable | lane_write_enable) & ~bank_clock_enable) == 4'd0);
  assert property (@(posedge clk) disable iff (!clk_reset_n) !pass6_leg_valid || active);
  assert property (@(posedge clk) disable iff (!clk_reset_n) lane_write_last == 4'd0 || lane_write_last == 4'hF);
  assert property (@(posedge clk) disable iff (!clk_reset_n) !(port_enable & active));

  // Gate the bank clocks
  logic [3:0] bank_clk;

  cpe_clock_gate u_bank_gate0 (
    .clk       (clk),
    .enable    (bank_clock_enable[0]),
    .scan_mode (scan_mode),
    .gated_clk (bank_clk[0])
  );

  cpe_clock_gate u_bank_gate1 (
    .clk       (clk),
    .enable    (bank_clock_enable[1]),
    .scan_mode (scan_mode),
    .gated_clk (bank_clk[1])
  );

  cpe_clock_gate u_bank_gate2 (
    .clk       (clk),
    .enable    (bank_clock_enable[2]),
    .scan_mode (scan_mode),
    .gated_clk (bank_clk[2])
  );

  cpe_clock_gate u_bank_gate3 (
    .clk       (clk),
    .enable    (bank_clock_enable[3]),
    .scan_mode (scan_mode),
    .gated_clk (bank_clk[3])
  );

  // Connect the banks
  logic [31:0] bank_read_data [4];

  cpe_sram_tp1024x32 u_accum_bank0 (
    .read_clk      (bank_clk[0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_clk     (bank_clk[0]),
    .write_enable  (lane_write_enable[0]),
    .write_address (lane_write_address[0]),
    .write_data    (lane_write_data[0])
  );

  cpe_sram_tp1024x32 u_accum_bank1 (
    .read_clk      (bank_clk[1]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_clk     (bank_clk[1]),
    .write_enable  (lane_write_enable[1]),
    .write_address (lane_write_address[1]),
    .write_data    (lane_write_data[1])
  );

  cpe_sram_tp1024x32 u_accum_bank2 (
    .read_clk      (bank_clk[2]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_clk     (bank_clk[2]),
    .write_enable  (lane_write_enable[2]),
    .write_address (lane_write_address[2]),
    .write_data    (lane_write_data[2])
  );

  cpe_sram_tp1024x32 u_accum_bank3 (
    .read_clk      (bank_clk[3]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_clk     (bank_clk[3]),
    .write_enable  (lane_write_enable[3]),
    .write_address (lane_write_address[3]),
    .write_data    (lane_write_data[3])
  );

  // Register read data beside each bank in the cycle after its read
  logic [3:0] read_pending;
  logic [3:0] data_clk;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_read_enable;
    end
  end

  cpe_clock_gate u_data_gate0 (
    .clk       (clk),
    .enable    (read_pending[0]),
    .scan_mode (scan_mode),
    .gated_clk (data_clk[0])
  );

  cpe_clock_gate u_data_gate1 (
    .clk       (clk),
    .enable    (read_pending[1]),
    .scan_mode (scan_mode),
    .gated_clk (data_clk[1])
  );

  cpe_clock_gate u_data_gate2 (
    .clk       (clk),
    .enable    (read_pending[2]),
    .scan_mode (scan_mode),
    .gated_clk (data_clk[2])
  );

  cpe_clock_gate u_data_gate3 (
    .clk       (clk),
    .enable    (read_pending[3]),
    .scan_mode (scan_mode),
    .gated_clk (data_clk[3])
  );

  logic [31:0] bank_data0;
  logic [31:0] bank_data1;
  logic [31:0] bank_data2;
  logic [31:0] bank_data3;

  always_ff @(posedge data_clk[0]) begin
    bank_data0 <= bank_read_data[0];
  end

  always_ff @(posedge data_clk[1]) begin
    bank_data1 <= bank_read_data[1];
  end

  always_ff @(posedge data_clk[2]) begin
    bank_data2 <= bank_read_data[2];
  end

  always_ff @(posedge data_clk[3]) begin
    bank_data3 <= bank_read_data[3];
  end

  assign bank_data[0] = bank_data0;
  assign bank_data[1] = bank_data1;
  assign bank_data[2] = bank_data2;
  assign bank_data[3] = bank_data3;

  // Select the bank of the port request two cycles back
  logic [1:0] port_bank_delayed;
  logic [1:0] port_bank;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      port_bank_delayed <= '0;
      port_bank <= '0;
    end else begin
      port_bank_delayed <= port_bin[11:10];
      port_bank <= port_bank_delayed;
    end
  end

  assign read_data = bank_data[port_bank];

endmodule
