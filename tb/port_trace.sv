// Port trace of the bench

module port_trace;

  proustite_cpe_tb bench ();

  // Print every output port, tagged with the cause and the time
  task automatic trace(string cause);
    $display("PORT_TRACE %s %0t %b %h %b %h %h %h %b %h", cause, $time,
             bench.dut.est_valid, bench.dut.est_data, bench.dut.spec_valid, bench.dut.spec_power,
             bench.dut.spec_bin, bench.dut.ring_out_data, bench.dut.ring_out_strobe, bench.dut.scan_out);
  endtask

  // Trace output changes
  always @(bench.dut.est_valid or bench.dut.est_data or bench.dut.spec_valid or bench.dut.spec_power or
           bench.dut.spec_bin or bench.dut.ring_out_data or bench.dut.ring_out_strobe or bench.dut.scan_out)
    trace("change");

  // Trace both clocks
  always @(posedge bench.dut.clk) trace("clk");
  always @(posedge bench.dut.ring_clk) trace("ring_clk");

endmodule
