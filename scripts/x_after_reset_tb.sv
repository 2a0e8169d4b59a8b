// Four-state check after reset

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam realtime CLOCK_HALF = 5.0;
  localparam realtime RING_HALF = 20.0;
  localparam realtime RING_OFFSET = 7.3;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam logic [7:0] NODE_ADDRESS = 8'h3C;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        est_valid;
  logic [63:0] est_data;
  logic        spec_valid;
  logic [31:0] spec_power;
  logic [11:0] spec_bin;
  logic        spec_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_strobe;
  logic [7:0]  ring_out_data;
  logic        ring_out_strobe;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  proustite_cpe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .est_valid       (est_valid),
    .est_data        (est_data),
    .spec_valid      (spec_valid),
    .spec_power      (spec_power),
    .spec_bin        (spec_bin),
    .spec_ready      (spec_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Drive every input from time zero
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    spec_ready = 1'b1;
    ring_in_data = 8'd0;
    ring_in_strobe = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
  end

  // Run both clocks, ring_clk offset because the two are asynchronous
  always #(CLOCK_HALF) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Checking phases
  localparam int PHASE_OFF = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_IDLE = 2;

  int phase = PHASE_OFF;
  int unknown_count [2][5];
  int reported = 0;
  string output_names [5] = '{"est_valid", "spec_valid", "ring_out_strobe", "ring_out_data", "scan_out"};
  string phase_names [2] = '{"in reset", "after reset"};

  // Look for unknown bits in the control outputs
  task automatic sample(input string edge_name);
    logic [4:0] unknown;
    unknown[0] = (^est_valid) === 1'bx;
    unknown[1] = (^spec_valid) === 1'bx;
    unknown[2] = (^ring_out_strobe) === 1'bx;
    unknown[3] = (^ring_out_data) === 1'bx;
    unknown[4] = (^scan_out) === 1'bx;
    for (int index = 0; index < 5; index++) begin
      if (unknown[index]) begin
        unknown_count[phase - 1][index]++;
        if (reported < REPORT_LIMIT) begin
          $display("x_after_reset_tb: %s unknown %s at %0t (%s edge): est_valid=%b spec_valid=%b ring_out_strobe=%b ring_out_data=%b scan_out=%b",
                   output_names[index], phase_names[phase - 1], $time, edge_name,
                   est_valid, spec_valid, ring_out_strobe, ring_out_data, scan_out);
          reported++;
        end
      end
    end
  endtask

  // Sample at the falling edge of either clock
  always @(negedge clk) begin
    if (phase != PHASE_OFF) begin
      sample("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (phase != PHASE_OFF) begin
      sample("ring_clk");
    end
  end

  // Idle traffic on the sample and spectrum ports
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    int unsigned value;
    if (phase == PHASE_IDLE) begin
      value = next_random();
      smp_valid <= #1 value[0];
      smp_i <= #1 value[12:1];
      smp_q <= #1 value[24:13];
      spec_ready <= #1 value[25] | value[26];
      scan_in <= #1 value[31:24];
    end
  end

  // Send one ring packet, or a cut one when length is below seven
  task automatic send_packet(input logic [7:0] address, input logic [7:0] command,
                             input logic [31:0] data, input int length);
    logic [7:0] bytes [7];
    bytes = '{address, command, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    for (int index = 0; index < length; index++) begin
      @(posedge ring_clk);
      ring_in_data <= #1 bytes[index];
      ring_in_strobe <= #1 1'b1;
    end
    @(posedge ring_clk);
    ring_in_data <= #1 8'h00;
    ring_in_strobe <= #1 1'b0;
    repeat (2) @(posedge ring_clk);
  endtask

  // Reset, settle, then idle traffic
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("x_after_reset_tb: resets low for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (2) @(posedge ring_clk);
    phase = PHASE_RESET;
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);
    #3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    $display("x_after_reset_tb: resets released at %0t", $time);
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    phase = PHASE_IDLE;

    $display("x_after_reset_tb: idle traffic from %0t for %0d clk cycles", $time, IDLE_CYCLES);
    fork
      begin
        repeat (IDLE_CYCLES) @(posedge clk);
      end
      begin
        forever begin
          send_packet(NODE_ADDRESS, 8'h00, 32'd0, 7);
          send_packet(NODE_ADDRESS, 8'h0A, 32'd0, 7);
          send_packet(NODE_ADDRESS, 8'h82, 32'd5, 7);
          send_packet(NODE_ADDRESS, 8'h02, 32'd0, 7);
          send_packet(8'h11, 8'h81, 32'hA5A5_5A5A, 7);
          send_packet(NODE_ADDRESS, 8'h09, 32'd0, 3);
        end
      end
    join_any
    disable fork;
    phase = PHASE_OFF;

    report();
    $finish;
  end

  // Collect the node's answers to IDENTITY reads
  logic [7:0] answer [7];
  int answer_length = 0;
  int identity_answers = 0;
  int identity_wrong = 0;

  always @(negedge ring_clk) begin
    if (ring_out_strobe === 1'b1) begin
      if (answer_length < 7) begin
        answer[answer_length] = ring_out_data;
      end
      answer_length++;
    end else begin
      if (answer_length == 7 && answer[0] == NODE_ADDRESS && answer[1] == 8'h00 && phase == PHASE_IDLE) begin
        if ({answer[5], answer[4], answer[3], answer[2], answer[6]} === {32'h4350_4531, 8'h01}) begin
          identity_answers++;
        end else begin
          identity_wrong++;
        end
      end
      answer_length = 0;
    end
  end

  // Summarise by output and phase
  task automatic report();
    int failures = 0;
    for (int stage = 0; stage < 2; stage++) begin
      for (int index = 0; index < 5; index++) begin
        $display("x_after_reset_tb: %-16s %-12s %0d unknown samples", output_names[index],
                 phase_names[stage], unknown_count[stage][index]);
        failures += unknown_count[stage][index];
      end
    end
    if ((^{est_data, spec_power, spec_bin}) === 1'bx) begin
      $display("x_after_reset_tb: note, est_data, spec_power or spec_bin holds unknown bits at the end (not a control output)");
    end
    $display("x_after_reset_tb: %0d IDENTITY reads answered, %0d answered wrongly", identity_answers, identity_wrong);
    if (identity_answers == 0 || identity_wrong != 0) begin
      $display("x_after_reset_tb: the ring node did not answer IDENTITY as specified, so the traffic did not reach the design");
      failures++;
    end
    if (failures == 0) begin
      $display("x_after_reset_tb: PASS, no control output unknown in reset or during %0d idle cycles", IDLE_CYCLES);
    end else begin
      $display("x_after_reset_tb: FAIL, %0d unknown samples or missing answers", failures);
    end
  endtask

endmodule
