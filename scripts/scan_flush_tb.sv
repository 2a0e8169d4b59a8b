// Scan shift testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk;
  logic        rst_n;
  logic        est_valid;
  logic [63:0] est_data;
  logic        spec_valid;
  logic [31:0] spec_power;
  logic [11:0] spec_bin;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_out_data;
  logic        ring_out_strobe;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  proustite_cpe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (1'b0),
    .smp_i           (12'd0),
    .smp_q           (12'd0),
    .est_valid       (est_valid),
    .est_data        (est_data),
    .spec_valid      (spec_valid),
    .spec_power      (spec_power),
    .spec_bin        (spec_bin),
    .spec_ready      (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (8'd0),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [7:0] stimulus [MAX_CYCLES];
  int cycles;
  int response;
  string stimulus_file;
  string response_file;

  // Shift at 40 ns on both clocks, scan_in set while the clocks are low
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = 8'd0;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_flush_tb: FAIL, +cycles, +stimulus and +response are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: FAIL, %0d cycles exceed the limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    $display("scan_flush_tb: shifting %0d cycles", cycles);

    // Let the clock gates open before the first edge
    #40;

    // Record scan_out ahead of each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #10;
      $fwrite(response, "%b\n", scan_out);
      clk = 1'b1;
      ring_clk = 1'b1;
      #20;
      clk = 1'b0;
      ring_clk = 1'b0;
      #10;
    end

    $fclose(response);
    $display("scan_flush_tb: done");
    $finish;
  end

endmodule
