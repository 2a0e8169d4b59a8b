// Crossing reset race bench

`timescale 1ns/1ps

module cpe_ring_sync_race;

  localparam logic [116:0] CONFIG_FIRST = {9{13'h1ACE}};
  localparam logic [116:0] CONFIG_RACED = {9{13'h0B5F}};
  localparam logic [116:0] CONFIG_AFTER = {9{13'h1357}};
  localparam logic [116:0] CONFIG_CLEARED_PART = {{58{1'b1}}, {59{1'b0}}};
  localparam logic [87:0]  STATUS_FIRST = {11{8'hA5}};
  localparam logic [87:0]  STATUS_RACED = {11{8'h3C}};
  localparam logic [87:0]  STATUS_CLEARED_PART = {{44{1'b1}}, {44{1'b0}}};
  localparam real          RESET_LAGS [4] = '{0.2, 1.0, 3.0, 8.0};

  logic         clk;
  logic         ring_clk;
  logic         clk_reset_n;
  logic         ring_reset_n;
  logic         rst_n;
  logic         ring_rst_n;
  logic         command_launch;
  logic [1:0]   command_kind;
  logic [116:0] ring_command_config;
  logic [8:0]   ring_command_table_address;
  logic [31:0]  ring_command_table_data;
  logic         command_busy;
  logic         crossing_blocked;
  logic         command_dropped;
  logic         status_update;
  logic         status_valid;
  logic [87:0]  ring_status_bundle;
  logic         command_start;
  logic         command_table_write;
  logic [116:0] command_config;
  logic [8:0]   command_table_address;
  logic [31:0]  command_table_data;
  logic [87:0]  status_bundle;

  int errors;
  int starts;
  int status_takes;
  int command_toggles;
  int status_toggles;
  logic checking;

  cpe_ring_sync dut (
    .clk                        (clk),
    .clk_reset_n                (clk_reset_n),
    .ring_clk                   (ring_clk),
    .ring_reset_n               (ring_reset_n),
    .rst_n                      (rst_n),
    .ring_rst_n                 (ring_rst_n),
    .scan_mode                  (1'b0),
    .command_launch             (command_launch),
    .command_kind               (command_kind),
    .ring_command_config        (ring_command_config),
    .ring_command_table_address (ring_command_table_address),
    .ring_command_table_data    (ring_command_table_data),
    .command_busy               (command_busy),
    .crossing_blocked           (crossing_blocked),
    .command_dropped            (command_dropped),
    .status_update              (status_update),
    .status_valid               (status_valid),
    .ring_status_bundle         (ring_status_bundle),
    .command_start              (command_start),
    .command_table_write        (command_table_write),
    .command_config             (command_config),
    .command_table_address      (command_table_address),
    .command_table_data         (command_table_data),
    .status_bundle              (status_bundle)
  );

  // Clocks of 10 ns and 40 ns with an offset phase
  initial begin
    clk = 1'b0;
    forever #5.0 clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #20.0 ring_clk = !ring_clk;
  end

  function automatic bit whole_config(input logic [116:0] value);
    return value == CONFIG_FIRST || value == CONFIG_RACED || value == CONFIG_AFTER;
  endfunction

  function automatic bit whole_status(input logic [87:0] value);
    return value == STATUS_FIRST || value == STATUS_RACED || value == 88'd0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("RACE FAIL [%0.1f ns] %s", $realtime, message);
  endtask

  // Sample the clears between edges
  // A clear also changes the request, and the other side ignores it, so
  // only a change without a clear opens a transfer.
  logic ring_clear_seen;
  logic clock_clear_seen;

  always @(negedge ring_clk)
    ring_clear_seen = dut.ring_clear;

  always @(negedge clk)
    clock_clear_seen = dut.clock_clear;

  // Check the bundle at every request toggle
  always @(dut.command_request) begin
    if (checking && !ring_clear_seen) begin
      command_toggles++;
      if (!whole_config(dut.held_config))
        fail($sformatf("command request toggled with held configuration %h", dut.held_config));
    end
  end

  always @(dut.status_request) begin
    if (checking && !clock_clear_seen) begin
      status_toggles++;
      if (!whole_status(dut.status_sent))
        fail($sformatf("status request toggled with held status %h", dut.status_sent));
    end
  end

  // Check what each side takes
  always @(posedge clk) begin
    if (checking && command_start) begin
      starts++;
      if (!whole_config(command_config))
        fail($sformatf("clk took a start with configuration %h", command_config));
    end
  end

  always @(posedge ring_clk) begin
    if (checking && status_update) begin
      status_takes++;
      if (!whole_status(ring_status_bundle))
        fail($sformatf("ring took status %h", ring_status_bundle));
    end
  end

  task automatic release_resets();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    #0.1 clk_reset_n = 1'b1;
    repeat (2)
      @(posedge ring_clk);
    #0.1 ring_reset_n = 1'b1;
    repeat (12)
      @(posedge ring_clk);
  endtask

  // Send one start whose transfer completes
  task automatic clean_start(input logic [116:0] value);
    int starts_before;

    starts_before = starts;
    wait (!command_busy);
    @(posedge ring_clk);
    #0.1;
    ring_command_config = value;
    command_launch = 1'b1;
    command_kind = 2'b01;
    @(posedge ring_clk);
    #0.1;
    command_launch = 1'b0;
    command_kind = 2'b00;
    repeat (8)
      @(posedge ring_clk);
    if (starts != starts_before + 1 || command_config != value)
      fail($sformatf("clean start not taken whole (%0d starts, configuration %h)", starts - starts_before, command_config));
  endtask

  // Race a ring reset against a start
  // The reset clears part of the node's configuration just before the
  // edge after the launch, and reaches the launch flop and the crossing
  // just after it.
  task automatic command_race(input real lag);
    $display("- command race, reset %0.1f ns after the load edge", lag);
    clean_start(CONFIG_FIRST);
    ring_command_config = CONFIG_RACED;
    @(posedge ring_clk);
    #0.1;
    command_launch = 1'b1;
    command_kind = 2'b01;
    #39.4;
    ring_command_config = CONFIG_RACED & CONFIG_CLEARED_PART;
    @(posedge ring_clk);
    #(lag);
    ring_rst_n = 1'b0;
    ring_reset_n = 1'b0;
    command_launch = 1'b0;
    command_kind = 2'b00;
    ring_command_config = '0;
    repeat (10)
      @(posedge ring_clk);
    release_resets();
    clean_start(CONFIG_AFTER);
  endtask

  // Race a clk reset against a status send
  // The reset clears part of the sequencer's status just before the edge
  // at which the change is first seen, and reaches the crossing just after.
  task automatic status_race(input real lag);
    $display("- status race, reset %0.1f ns after the load edge", lag);
    status_bundle = STATUS_FIRST;
    wait (ring_status_bundle == STATUS_FIRST && status_valid);
    repeat (4)
      @(posedge ring_clk);
    @(posedge clk);
    #0.1;
    status_bundle = STATUS_RACED;
    #9.4;
    status_bundle = STATUS_RACED & STATUS_CLEARED_PART;
    @(posedge clk);
    #(lag);
    rst_n = 1'b0;
    clk_reset_n = 1'b0;
    status_bundle = '0;
    repeat (40)
      @(posedge clk);
    release_resets();
    wait (status_valid);
    repeat (4)
      @(posedge ring_clk);
    if (ring_status_bundle != 88'd0)
      fail($sformatf("status after the reset is %h, expected 0", ring_status_bundle));
  endtask

  initial begin
    errors = 0;
    starts = 0;
    status_takes = 0;
    command_toggles = 0;
    status_toggles = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    command_launch = 1'b0;
    command_kind = 2'b00;
    ring_command_config = '0;
    ring_command_table_address = '0;
    ring_command_table_data = '0;
    status_bundle = '0;

    // Bring both halves out of reset
    repeat (30)
      @(posedge clk);
    release_resets();
    wait (status_valid);
    checking = 1'b1;

    foreach (RESET_LAGS[n])
      command_race(RESET_LAGS[n]);
    foreach (RESET_LAGS[n])
      status_race(RESET_LAGS[n]);

    $display("- %0d starts taken, %0d command toggles, %0d status toggles, %0d status takes",
             starts, command_toggles, status_toggles, status_takes);
    if (starts < 2 * $size(RESET_LAGS))
      fail("fewer clean starts than races, so the bench proves nothing");
    if (errors == 0)
      $display("RACE PASS");
    else
      $display("RACE FAIL %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("RACE FAIL watchdog");
    $finish;
  end

endmodule
