// Clock-gate enable activity

module enable_activity;

  proustite_cpe_tb bench ();

  localparam int Gates = 34;

  // Gate enables by instance
  logic [Gates-1:0] enable;
  string            name [Gates];

  assign enable[0] = bench.dut.u_capture.u_capture_gate.enable;
  assign enable[1] = bench.dut.u_capture.u_capture_bank_gate.enable;
  assign enable[2] = bench.dut.u_fft.u_control_gate.enable;
  assign enable[3] = bench.dut.u_fft.u_crossbar_gate.enable;
  assign enable[4] = bench.dut.u_fft.u_butterfly_gate.enable;
  assign enable[5] = bench.dut.u_fft.u_twiddle1_gate.enable;
  assign enable[6] = bench.dut.u_fft.u_twiddle2_gate.enable;
  assign enable[7] = bench.dut.u_fft.u_twiddle3_gate.enable;
  assign enable[8] = bench.dut.u_fft.u_work_gate.enable;
  assign enable[9] = bench.dut.u_fft.u_table_gate.enable;
  assign enable[10] = bench.dut.u_accumulator.u_lane_gate.enable;
  assign enable[11] = bench.dut.u_accumulator.u_bank_gate0.enable;
  assign enable[12] = bench.dut.u_accumulator.u_bank_gate1.enable;
  assign enable[13] = bench.dut.u_accumulator.u_bank_gate2.enable;
  assign enable[14] = bench.dut.u_accumulator.u_bank_gate3.enable;
  assign enable[15] = bench.dut.u_accumulator.u_data_gate0.enable;
  assign enable[16] = bench.dut.u_accumulator.u_data_gate1.enable;
  assign enable[17] = bench.dut.u_accumulator.u_data_gate2.enable;
  assign enable[18] = bench.dut.u_accumulator.u_data_gate3.enable;
  assign enable[19] = bench.dut.u_peak_search.u_peak_gate.enable;
  assign enable[20] = bench.dut.u_spectrum_output.u_stream_gate.enable;
  assign enable[21] = bench.dut.u_sequencer.u_sequencer_gate.enable;
  assign enable[22] = bench.dut.u_ring_sync.u_status_gate.enable;
  assign enable[23] = bench.dut.u_capture.u_nonlinearity.u_second_order_gate.enable;
  assign enable[24] = bench.dut.u_capture.u_nonlinearity.u_fourth_order_gate.enable;
  assign enable[25] = bench.dut.u_capture.u_capture_write_gate.enable;
  assign enable[26] = bench.dut.u_capture.u_capture_read_gate.enable;
  assign enable[27] = bench.dut.u_fft.u_twiddle1.u_product_gate.enable;
  assign enable[28] = bench.dut.u_fft.u_twiddle2.u_product_gate.enable;
  assign enable[29] = bench.dut.u_fft.u_twiddle3.u_product_gate.enable;
  assign enable[30] = bench.dut.u_fft.u_crossbar.u_bank_read_gate.enable;
  assign enable[31] = bench.dut.u_fft.u_crossbar.u_bank_write_gate.enable;
  assign enable[32] = bench.dut.u_fft.u_crossbar.u_capture_leg_gate.enable;
`ifdef ENABLE_ACTIVITY_MISSING
  // Name a gate that the design does not have, for the bad-input run
  assign enable[33] = bench.dut.u_capture.u_missing_gate.enable;
`else
  assign enable[33] = 1'b0;
`endif

  initial begin
    name[0] = "u_capture.u_capture_gate";
    name[1] = "u_capture.u_capture_bank_gate";
    name[2] = "u_fft.u_control_gate";
    name[3] = "u_fft.u_crossbar_gate";
    name[4] = "u_fft.u_butterfly_gate";
    name[5] = "u_fft.u_twiddle1_gate";
    name[6] = "u_fft.u_twiddle2_gate";
    name[7] = "u_fft.u_twiddle3_gate";
    name[8] = "u_fft.u_work_gate";
    name[9] = "u_fft.u_table_gate";
    name[10] = "u_accumulator.u_lane_gate";
    name[11] = "u_accumulator.u_bank_gate0";
    name[12] = "u_accumulator.u_bank_gate1";
    name[13] = "u_accumulator.u_bank_gate2";
    name[14] = "u_accumulator.u_bank_gate3";
    name[15] = "u_accumulator.u_data_gate0";
    name[16] = "u_accumulator.u_data_gate1";
    name[17] = "u_accumulator.u_data_gate2";
    name[18] = "u_accumulator.u_data_gate3";
    name[19] = "u_peak_search.u_peak_gate";
    name[20] = "u_spectrum_output.u_stream_gate";
    name[21] = "u_sequencer.u_sequencer_gate";
    name[22] = "u_ring_sync.u_status_gate";
    name[23] = "u_capture.u_nonlinearity.u_second_order_gate";
    name[24] = "u_capture.u_nonlinearity.u_fourth_order_gate";
    name[25] = "u_capture.u_capture_write_gate";
    name[26] = "u_capture.u_capture_read_gate";
    name[27] = "u_fft.u_twiddle1.u_product_gate";
    name[28] = "u_fft.u_twiddle2.u_product_gate";
    name[29] = "u_fft.u_twiddle3.u_product_gate";
    name[30] = "u_fft.u_crossbar.u_bank_read_gate";
    name[31] = "u_fft.u_crossbar.u_bank_write_gate";
    name[32] = "u_fft.u_crossbar.u_capture_leg_gate";
`ifdef ENABLE_ACTIVITY_MISSING
    name[33] = "u_capture.u_missing_gate";
`endif
  end

  // Count the cycles out of clk reset and, in each, the enables that are high
  longint cycles;
  longint high [Gates];

  initial begin
    cycles = 0;
    foreach (high[g]) high[g] = 0;
  end

  always @(posedge bench.dut.clk) begin
    if (bench.dut.clk_reset_n === 1'b1 && bench.dut.scan_mode === 1'b0) begin
      cycles++;
      for (int g = 0; g < Gates; g++) begin
        if (enable[g] === 1'b1) high[g]++;
      end
      if (cycles % 100000 == 0) $display("enable_activity: %0d cycles sampled", cycles);
    end
  end

  // Print the table once the bench has finished
  final begin
    $display("ENABLE_ACTIVITY cycles %0d", cycles);
    $display("ENABLE_ACTIVITY %-48s %8s  %s", "gate", "duty", "cycles high");
    for (int g = 0; g < Gates; g++) begin
      if (name[g] != "") begin
        $display("ENABLE_ACTIVITY %-48s %7.2f%%  %0d", name[g],
          cycles == 0 ? 0.0 : 100.0 * real'(high[g]) / real'(cycles), high[g]);
      end
    end
  end

endmodule
