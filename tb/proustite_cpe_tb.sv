// Proustite-CPE testbench

module proustite_cpe_tb;

  // Register map and response codes
  localparam logic [7:0] NODE_ADDRESS = 8'h3C;
  localparam logic [5:0] IDENTITY = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] FRAMES = 6'h02;
  localparam logic [5:0] RATE_WINDOW = 6'h03;
  localparam logic [5:0] ORDER2_WINDOW = 6'h04;
  localparam logic [5:0] ORDER4_WINDOW = 6'h05;
  localparam logic [5:0] THRESHOLDS = 6'h06;
  localparam logic [5:0] STREAM = 6'h07;
  localparam logic [5:0] TABLE_DATA = 6'h08;
  localparam logic [5:0] TABLE_ADDRESS = 6'h09;
  localparam logic [5:0] STATUS = 6'h0A;
  localparam logic [5:0] ESTIMATE_LOW = 6'h0B;
  localparam logic [5:0] ESTIMATE_HIGH = 6'h0C;
  localparam logic [5:0] DROPPED = 6'h0D;
  localparam logic [31:0] IDENTITY_VALUE = 32'h4350_4531;

  localparam logic [7:0] NO_ANSWER = 8'h00;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] REFUSED_RESET = 8'h03;
  localparam logic [7:0] NOT_ALLOWED = 8'h04;

  localparam logic [31:0] STATUS_VALID = 32'h0000_0004;
  localparam logic [31:0] STATUS_DROPPED = 32'h0000_0008;
  localparam logic [31:0] STATUS_ABORTED = 32'h0000_0010;
  localparam logic [31:0] STATUS_START_IN_RUN = 32'h0000_0020;
  localparam logic [31:0] STATUS_TABLE_IN_RUN = 32'h0000_0040;
  localparam logic [31:0] STATUS_LOADED = 32'h0000_0400;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0078;

  localparam int STATE_IDLE = 0;
  localparam int STATE_RUNNING = 1;
  localparam int STATE_DONE = 2;

  // Worst-case times in clk cycles, used to feed frames only into free banks
  localparam int FRAME_CYCLES = 6222;
  localparam int PASS1_CYCLES = 1100;
  localparam int PEAK_CYCLES = 4200;
  localparam int MARGIN_CYCLES = 200;

  // Reset pins are held for exactly 8 ring_clk cycles
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_MINIMUM = 8.0 * RING_PERIOD;

  localparam int ERROR_LIMIT = 8;

  // Ports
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

  cpe_tb_ring_host u_ring (
    .ring_clk        (ring_clk),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe)
  );

  cpe_tb_sample_source u_source (
    .clk       (clk),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  cpe_tb_spectrum_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .spec_valid (spec_valid),
    .spec_power (spec_power),
    .spec_bin   (spec_bin),
    .spec_ready (spec_ready)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real clk_period;
  real clk_half;
  real ring_phase;
  int unsigned random_state;
  int errors;
  longint cycle;
  bit armed;

  // Case data
  logic [32:0] octant [512];
  logic [32:0] case_config [6];
  logic [64:0] case_estimate [1];
  string case_name;
  int case_frames;
  logic [2:0] case_stream;
  logic [63:0] expected_estimate;

  // Estimate monitor
  longint estimate_total;
  longint estimate_cycle;
  logic [63:0] last_estimate;
  logic [63:0] held_estimate;
  logic previous_est_valid;
  int estimates_since_reset;
  bit estimate_held_known;

  // Frame feeding
  longint frame_end_cycle [15];
  longint start_cycle;
  bit feed_abort;
  logic [7:0] first_response;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    test_name = "workload";
    seed = 1;
    clk_period = 10.0;
    clk_half = 5.0;
    ring_phase = 0.0;
    random_state = 32'h5F37_59DF;
    errors = 0;
    cycle = 0;
    armed = 1'b0;
    case_name = "";
    case_frames = 1;
    case_stream = 3'b000;
    expected_estimate = 64'h0;
    estimate_total = 0;
    estimate_cycle = 0;
    last_estimate = 64'h0;
    held_estimate = 64'h0;
    previous_est_valid = 1'b0;
    estimates_since_reset = 0;
    estimate_held_known = 1'b0;
    start_cycle = 0;
    feed_abort = 1'b0;
    first_response = 8'h00;
    for (int f = 0; f < 15; f++)
      frame_end_cycle[f] = 0;

    // Read the plusargs
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = clk_period / 2.0;
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;

    // Vary the ring clock phase by seed, away from the clk edges
    ring_phase = 1.3 + real'((seed * 7919) % 3700) / 100.0;
    if (ring_phase - 5.0 * $floor(ring_phase / 5.0) < 0.5)
      ring_phase += 1.7;
    u_ring.setup(seed);
    u_source.setup(seed);
    u_sink.setup(seed);

    fork
      forever begin
        #(clk_half);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      main();
      watchdog();
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Common tasks

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic note(input string text);
    $display("[%9.1f ns] %s", $realtime, text);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL [%0.1f ns] %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic int total_errors();
    return errors + u_ring.errors + u_sink.errors;
  endfunction

  task automatic finish_test();
    repeat (4)
      @(negedge ring_clk);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  endtask

  task automatic watchdog();
    real limit_us;

    case (test_name)
      "workload": limit_us = 2000.0;
      "registers": limit_us = 800.0;
      "qpsk": limit_us = 1800.0;
      "tones": limit_us = 3000.0;
      "levels": limit_us = 3500.0;
      "noise": limit_us = 2500.0;
      "stream": limit_us = 1600.0;
      "errors": limit_us = 4500.0;
      "resets": limit_us = 7500.0;
      "reset_sweep": limit_us = 600.0;
      "start_sweep": limit_us = 9000.0;
      "signed_table": limit_us = 1200.0;
      "start_config": limit_us = 3500.0;
      default: limit_us = 1200.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  function automatic bit file_exists(input string file);
    int handle;

    handle = $fopen(file, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string response_name(input logic [7:0] response);
    case (response)
      NO_ANSWER: return "0x00 no answer";
      DONE: return "0x01 done";
      BUSY: return "0x02 busy";
      REFUSED_RESET: return "0x03 refused (reset)";
      NOT_ALLOWED: return "0x04 not allowed";
      default: return $sformatf("0x%02h unknown", response);
    endcase
  endfunction

  // Watch the estimate
  // est_data must hold between strobes, except that a clk reset may clear it.
  always @(negedge clk) begin
    if (armed) begin
      if (!rst_n) begin
        if (est_valid !== 1'b0)
          fail("est_valid high while rst_n is low");
        estimates_since_reset = 0;
        estimate_held_known = 1'b0;
      end else begin
        if (est_valid === 1'b1) begin
          if (previous_est_valid)
            fail("est_valid high for more than one cycle");
          if (est_data[63:51] !== 13'(estimates_since_reset))
            fail($sformatf("estimate count %0d, expected %0d", est_data[63:51], estimates_since_reset));
          estimates_since_reset++;
          estimate_total++;
          estimate_cycle = cycle;
          last_estimate = est_data;
          held_estimate = est_data;
          estimate_held_known = 1'b1;
          note($sformatf("estimate %016h (line %0d/64, offset %0d/64, order code %0d)", est_data,
                         est_data[17:0], $signed(est_data[35:18]), est_data[37:36]));
        end else if (est_valid !== 1'b0) begin
          fail("est_valid unknown");
        end else if (estimate_held_known && est_data !== held_estimate) begin
          fail($sformatf("est_data changed without est_valid: %016h -> %016h", held_estimate, est_data));
          held_estimate = est_data;
        end else if (!estimate_held_known) begin
          held_estimate = est_data;
          estimate_held_known = 1'b1;
        end
      end
      previous_est_valid = est_valid;
    end
  end

  // Resets

  task automatic power_on();
    int order;

    note($sformatf("test %s, seed %0d, clk %0.2f ns, ring_clk phase %0.2f ns", test_name, seed,
                   clk_period, ring_phase));

    // Give both reset pins a falling edge, whatever state the run starts in
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(2.0 * RING_PERIOD);
    armed = 1'b1;
    u_ring.armed = 1'b1;
    u_sink.armed = 1'b1;
    #(RESET_MINIMUM + real'(random_range(0, 400)) / 10.0);

    // Release in a seeded order
    order = random_range(0, 2);
    if (order == 0) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else if (order == 1) begin
      rst_n = 1'b1;
      #(real'(random_range(1, 200)));
      ring_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b1;
      #(real'(random_range(1, 200)));
      rst_n = 1'b1;
    end
    ring_cycles(4);
    wait_status(STATUS_VALID, STATUS_VALID, 200);
    expect_status_exact(STATUS_VALID, "after power-on reset");
  endtask

  // Pulse either reset or both, starting now
  task automatic pulse_reset(input bit clock_domain, input bit ring_domain, input real length);
    if (clock_domain)
      rst_n = 1'b0;
    if (ring_domain)
      ring_rst_n = 1'b0;
    #(length);
    if (clock_domain)
      rst_n = 1'b1;
    if (ring_domain)
      ring_rst_n = 1'b1;
  endtask

  // Register access

  task automatic ring_access(input logic write, input logic [5:0] index, input logic [31:0] data,
                             output logic [7:0] response, output logic [31:0] value);
    bit unchanged;

    u_ring.access(NODE_ADDRESS, write, index, data, 7, response, value, unchanged);
  endtask

  task automatic register_read(input logic [5:0] index, output logic [31:0] value);
    logic [7:0] response;

    ring_access(1'b0, index, 32'h0, response, value);
    if (response !== DONE)
      fail($sformatf("read of index %02h answered %s", index, response_name(response)));
  endtask

  // Write and repeat while busy
  task automatic register_write(input logic [5:0] index, input logic [31:0] data);
    logic [7:0] response;
    logic [31:0] value;

    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b1, index, data, response, value);
      if (response === DONE)
        return;
      if (response !== BUSY) begin
        fail($sformatf("write of %08h to index %02h answered %s", data, index, response_name(response)));
        return;
      end
      ring_cycles(2);
    end
    fail($sformatf("write to index %02h never taken", index));
  endtask

  task automatic write_expect(input logic [5:0] index, input logic [31:0] data, input logic [7:0] expected,
                              input string what);
    logic [7:0] response;
    logic [31:0] value;

    ring_access(1'b1, index, data, response, value);
    if (response !== expected)
      fail($sformatf("%s: answered %s, expected %s", what, response_name(response),
                     response_name(expected)));
  endtask

  task automatic expect_register(input logic [5:0] index, input logic [31:0] expected, input string what);
    logic [31:0] value;

    register_read(index, value);
    if (value !== expected)
      fail($sformatf("%s: index %02h reads %08h, expected %08h", what, index, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(STATUS, status);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int attempts);
    logic [31:0] status;

    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_status(status);
      if ((status & mask) === value)
        return;
    end
    fail($sformatf("STATUS %08h never matched %08h under mask %08h", status, value, mask));
  endtask

  task automatic expect_status_exact(input logic [31:0] expected, input string what);
    logic [31:0] status;

    read_status(status);
    if (status !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h", what, status, expected));
  endtask

  task automatic wait_state(input int state, input int attempts);
    wait_status(32'h0000_0007, STATUS_VALID | 32'(state), attempts);
  endtask

  // Case files

  task automatic load_octant(input string name = "octant_table");
    string file;

    file = {"tests/cases/", name, ".hex"};
    for (int a = 0; a < 512; a++)
      octant[a] = 33'h1_0000_0000;
    if (!file_exists(file)) begin
      fail($sformatf("missing %s", file));
      finish_test();
    end
    $readmemh(file, octant);
    for (int a = 0; a < 512; a++)
      if (octant[a][32] !== 1'b0) begin
        fail($sformatf("%s holds fewer than 512 words", file));
        finish_test();
      end
  endtask

  task automatic load_case(input string name);
    string file;
    bit ok;

    case_name = name;
    file = {"tests/cases/", name, "_config.hex"};
    for (int n = 0; n < 6; n++)
      case_config[n] = 33'h1_0000_0000;
    if (!file_exists(file)) begin
      fail($sformatf("missing %s", file));
      finish_test();
    end
    $readmemh(file, case_config);
    for (int n = 0; n < 6; n++)
      if (case_config[n][32] !== 1'b0) begin
        fail($sformatf("%s holds fewer than 6 words", file));
        finish_test();
      end
    case_frames = int'(case_config[0][9:0]) + 1;
    case_stream = case_config[5][2:0];
    if (case_frames > 5) begin
      fail($sformatf("case %s has N = %0d, more than the bench holds", name, case_frames));
      finish_test();
    end

    file = {"tests/cases/", name, "_estimate.hex"};
    case_estimate[0] = 65'h1_0000_0000_0000_0000;
    if (!file_exists(file)) begin
      fail($sformatf("missing %s", file));
      finish_test();
    end
    $readmemh(file, case_estimate);
    if (case_estimate[0][64] !== 1'b0) begin
      fail($sformatf("%s holds no estimate", file));
      finish_test();
    end
    expected_estimate = case_estimate[0][63:0];

    file = {"tests/cases/", name, "_samples.hex"};
    u_source.load(file, 3 * case_frames * 4096, ok);
    if (!ok) begin
      fail($sformatf("missing or short %s", file));
      finish_test();
    end

    u_sink.forget_expected();
    for (int m = 0; m < 3; m++)
      if (case_stream[m]) begin
        file = $sformatf("tests/cases/%s_spectrum%0d.hex", name, m);
        u_sink.load(m, file, ok);
        if (!ok) begin
          fail($sformatf("missing or short %s", file));
          finish_test();
        end
      end
    note($sformatf("case %s: N = %0d, stream %03b, expected estimate %016h", name, case_frames,
                   case_stream, expected_estimate));
  endtask

  // Configuration

  function automatic logic [31:0] register_mask(input logic [5:0] index);
    case (index)
      FRAMES: return 32'h0000_03FF;
      RATE_WINDOW, ORDER2_WINDOW, ORDER4_WINDOW: return 32'h0FFF_0FFF;
      THRESHOLDS: return 32'hFFFF_FFFF;
      STREAM: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  task automatic configure(input logic [31:0] frames, input logic [31:0] rate_window,
                           input logic [31:0] order2_window, input logic [31:0] order4_window,
                           input logic [31:0] thresholds, input logic [31:0] stream);
    logic [31:0] values [6];

    values = '{frames, rate_window, order2_window, order4_window, thresholds, stream};
    for (int n = 0; n < 6; n++)
      register_write(FRAMES + 6'(n), values[n]);
    for (int n = 0; n < 6; n++)
      expect_register(FRAMES + 6'(n), values[n] & register_mask(FRAMES + 6'(n)), "configuration read-back");
  endtask

  task automatic configure_case();
    configure(case_config[0][31:0], case_config[1][31:0], case_config[2][31:0], case_config[3][31:0],
              case_config[4][31:0], case_config[5][31:0]);
  endtask

  // Load all 512 octant words
  task automatic load_tables();
    note("loading the octant tables");
    for (int a = 0; a < 512; a++)
      register_write(TABLE_DATA, octant[a][31:0]);
    expect_register(TABLE_ADDRESS, 32'h0001_0200, "after 512 table words");
  endtask

  // Start a run and wait until STATUS shows it running
  task automatic start_run(input logic [2:0] stream_mask);
    logic [7:0] response;
    logic [31:0] value;

    u_sink.expect_streams(stream_mask);
    ring_access(1'b1, CONTROL, 32'h1, response, value);
    start_cycle = cycle;
    if (response !== DONE) begin
      fail($sformatf("start answered %s", response_name(response)));
      finish_test();
    end
    wait_state(STATE_RUNNING, 20);
  endtask

  // Feed the case's 3N frames, each only when the banks are surely free
  task automatic feed_frames(input int frames, input logic [2:0] stream_mask, input int gap_percent,
                             input int extra_dropped, input int extra_frame);
    longint target;
    longint total;
    int previous_measurement;

    total = estimate_total;
    for (int f = 0; f < 3 * frames; f++) begin
      if (feed_abort)
        return;
      if (estimate_total != total) begin
        fail($sformatf("estimate before frame %0d of %0d was fed", f + 1, 3 * frames));
        return;
      end
      if (f > 0) begin
        target = frame_end_cycle[f - 1] + FRAME_CYCLES + PASS1_CYCLES + MARGIN_CYCLES;
        previous_measurement = (f - 1) / frames;
        if ((f - 1) % frames == 0 && previous_measurement >= 1) begin
          target += PEAK_CYCLES;
          if (stream_mask[previous_measurement - 1]) begin
            while (u_sink.stream_end_cycle[previous_measurement - 1] == 0 && !feed_abort
                   && estimate_total == total)
              @(negedge clk);
            if (u_sink.stream_end_cycle[previous_measurement - 1] + PASS1_CYCLES + MARGIN_CYCLES > target)
              target = u_sink.stream_end_cycle[previous_measurement - 1] + PASS1_CYCLES + MARGIN_CYCLES;
          end
        end
        while (cycle < target && !feed_abort)
          @(negedge clk);
        if (feed_abort)
          return;
      end
      u_source.play(f * 4096, 4096, gap_percent);
      if (feed_abort)
        return;
      frame_end_cycle[f] = cycle;
      note($sformatf("frame %0d of %0d fed (measurement %0d)", f + 1, 3 * frames, f / frames));

      // Offer samples into full banks after one frame
      if (f == extra_frame && extra_dropped > 0) begin
        u_source.noise(extra_dropped);
        note($sformatf("%0d samples offered into full banks", extra_dropped));
      end
    end
  endtask

  // Wait for the next estimate
  task automatic wait_estimate(input longint timeout_cycles, output bit arrived);
    longint total;
    longint limit;

    total = estimate_total;
    limit = cycle + timeout_cycles;
    arrived = 1'b0;
    while (cycle < limit) begin
      @(negedge clk);
      if (estimate_total != total) begin
        arrived = 1'b1;
        return;
      end
    end
    fail($sformatf("no estimate within %0d cycles", timeout_cycles));
    abort_feeding();
  endtask

  function automatic longint run_timeout(input int frames, input logic [2:0] stream_mask);
    return longint'(3 * frames) * (FRAME_CYCLES + 4096 + PASS1_CYCLES) + 3 * PEAK_CYCLES
           + longint'($countones(stream_mask)) * 12000 + 20000;
  endfunction

  // Compare the estimate and the registers after a bit-exact run
  task automatic check_case_result(input int dropped);
    logic [31:0] expected_status;

    if (last_estimate[50:0] !== expected_estimate[50:0])
      fail($sformatf("case %s: estimate %013h, expected %013h (count field masked)", case_name,
                     last_estimate[50:0], expected_estimate[50:0]));
    if (u_sink.streams_done != $countones(case_stream))
      fail($sformatf("case %s: %0d streams complete, expected %0d", case_name, u_sink.streams_done,
                     $countones(case_stream)));

    // Wait for the status that carries the estimate across
    expected_status = STATUS_LOADED | 32'(last_estimate[37:36]) << 8 | 32'(last_estimate[38]) << 7
                      | STATUS_VALID | 32'(STATE_DONE);
    wait_status(32'hFFFF_FFFF, expected_status, 8);
    expect_register(ESTIMATE_LOW, last_estimate[31:0], "ESTIMATE_LOW after the run");
    expect_register(ESTIMATE_HIGH, last_estimate[63:32], "ESTIMATE_HIGH after the run");
    expect_register(DROPPED, 32'(dropped), "DROPPED after the run");
  endtask

  // Run one case bit-exact
  task automatic run_case(input string name, input int gap_percent, input int extra_dropped);
    load_case(name);
    configure_case();
    run_loaded_case(gap_percent, extra_dropped);
  endtask

  // Start on the configuration the node holds and check the loaded case
  task automatic run_loaded_case(input int gap_percent, input int extra_dropped);
    bit arrived;
    string name;

    name = case_name;
    start_run(case_stream);
    note($sformatf("run of case %s started", name));
    fork
      feed_frames(case_frames, case_stream, gap_percent, extra_dropped, 0);
      wait_estimate(run_timeout(case_frames, case_stream), arrived);
    join
    if (!arrived)
      finish_test();
    check_case_result(extra_dropped);
    note($sformatf("case %s checked", name));
  endtask

  // Check the order code of the last estimate
  task automatic check_order(input int code, input string what);
    if (int'(last_estimate[37:36]) != code)
      fail($sformatf("%s: order code %0d, expected %0d", what, last_estimate[37:36], code));
  endtask

  // Tests

  task automatic main();
    power_on();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "bpsk": test_case_run("bpsk");
      "qpsk": test_case_run("qpsk");
      "tones": test_case_run("tones");
      "noise": test_case_run("noise");
      "levels": test_case_run("levels");
      "stream": test_stream();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "start_sweep": test_start_sweep();
      "signed_table": run_signed_table();
      "start_config": test_start_config();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask

  // Measure the frame period at the full sample rate
  // Runs of N = 1 and N = 2 differ by exactly three frames, one in each
  // measurement, so a third of the difference in run time is the sustained
  // frame period.
  task automatic test_workload();
    bit arrived;
    longint run_cycles [2];
    longint difference;
    int frame_cycles;
    int points_per_cycle;
    logic [31:0] dropped;
    int rate_error;
    int offset_error;
    real power_from;
    real power_to;

    load_octant();
    load_case("bpsk");
    load_tables();
    u_sink.forget_expected();
    u_sink.policy = u_sink.ALWAYS;
    u_source.start_signal(16, 37.3, 1400.0);
    for (int run = 0; run < 2; run++) begin
      configure(32'(run), case_config[1][31:0], case_config[2][31:0], case_config[3][31:0],
                case_config[4][31:0], 32'h1);
      start_run(3'b001);
      if (run == 0)
        power_from = $realtime;
      note($sformatf("workload run with N = %0d started", run + 1));
      wait_estimate(run_timeout(run + 1, 3'b001) * 2, arrived);
      if (!arrived)
        finish_test();
      run_cycles[run] = estimate_cycle - start_cycle;
      register_read(DROPPED, dropped);
      note($sformatf("N = %0d took %0d cycles from the start command, %0d samples dropped", run + 1,
                     run_cycles[run], dropped));
      check_order(1, "workload BPSK");
      if (int'(last_estimate[50:41]) != run)
        fail($sformatf("estimate says N - 1 = %0d, expected %0d", last_estimate[50:41], run));
      rate_error = int'(last_estimate[17:0]) - 16384;
      offset_error = int'($signed(last_estimate[35:18])) - 2387;
      if (rate_error < -64 || rate_error > 64)
        fail($sformatf("symbol rate line %0d/64 bin, expected 16384 within one bin", last_estimate[17:0]));
      if (offset_error < -64 || offset_error > 64)
        fail($sformatf("carrier offset %0d/64 bin, expected 2387 within one bin",
                       $signed(last_estimate[35:18])));
      if (u_sink.streams_done != 1)
        fail($sformatf("%0d streams in the workload run, expected 1", u_sink.streams_done));
      wait_state(STATE_DONE, 8);
    end
    power_to = $realtime;
    u_source.stop();

    difference = run_cycles[1] - run_cycles[0];
    frame_cycles = int'((difference + 1) / 3);
    if (frame_cycles <= 78) begin
      fail($sformatf("frame period of %0d cycles cannot be right", frame_cycles));
      return;
    end
    points_per_cycle = $rtoi(4096.0 / (real'(frame_cycles) / 6.0 - 13.0) + 0.5);
    note($sformatf("frame period %0d cycles (difference %0d over three frames), %0d points a cycle",
                   frame_cycles, difference, points_per_cycle));
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE points_per_cycle %0d", points_per_cycle);

    // Mark the two runs as the window for power
    $display("FIGURE power_from_ns %0d", $rtoi(power_from));
    $display("FIGURE power_to_ns %0d", $rtoi(power_to));
    if (6 * (4096 / points_per_cycle + 13) < frame_cycles)
      fail($sformatf("frame period %0d cycles exceeds 6 x (4096/%0d + 13)", frame_cycles, points_per_cycle));
  endtask

  // Run one model case bit-exact
  // Two cases load the tables with clk at another period, so that the
  // crossing samples the held table word at other points of the ring cycle.
  task automatic test_case_run(input string name);
    int gaps;
    int order_code;

    load_octant();
    if (name == "tones")
      clk_half = 13.5;
    if (name == "qpsk")
      clk_half = 6.65;
    load_tables();
    clk_half = clk_period / 2.0;
    gaps = 0;
    order_code = -1;
    case (name)
      "bpsk": begin
        u_sink.policy = u_sink.LOWS;
        u_sink.low_percent = 10;
        order_code = 1;
      end
      "qpsk": begin
        gaps = 12;
        order_code = 2;
      end
      "noise": begin
        gaps = 5;
        order_code = 0;
      end
      default: ;
    endcase
    run_case(name, gaps, 0);
    if (order_code >= 0)
      check_order(order_code, $sformatf("case %s", name));

    // Follow the tones with the window-edge and signed-table cases, and the
    // noise with the threshold case
    if (name == "tones") begin
      run_case("edges", 0, 0);
      run_signed_table();
    end
    if (name == "noise") begin
      run_case("margins", 0, 0);
      check_order(1, "case margins");
    end
  endtask

  // Stall the stream with single-cycle lows and long stalls
  // The stall of stream 0 outlasts a whole frame, so the next measurement's
  // frame must wait for the accumulator.
  task automatic test_stream();
    load_octant();
    load_tables();
    u_sink.policy = u_sink.STALLS;
    u_sink.low_percent = 25;
    u_sink.stall_percent_tenths = 2;
    u_sink.stall_min = 20;
    u_sink.stall_max = 700;
    u_sink.forced_stall_stream = 0;
    u_sink.forced_stall_bin = random_range(1, 4000);
    u_sink.forced_stall_length = 9000;
    run_case("bpsk", 0, 0);
    for (int m = 0; m < 3; m++)
      if (u_sink.stream_end_cycle[m] == 0 || u_sink.stream_end_cycle[m] > estimate_cycle)
        fail($sformatf("stream of measurement %0d did not end before the estimate", m));
    check_order(1, "case bpsk with stalls");
  endtask

  // Check the register map, the responses and the table load
  task automatic test_registers();
    logic [7:0] response;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [55:0] packet_in;
    logic [55:0] packet_out;
    logic [5:0] index;
    bit unchanged;
    logic [7:0] other_addresses [6];

    load_octant();

    // Check reset values
    note("reset values");
    for (int n = 0; n < 14; n++) begin
      if (n == STATUS)
        continue;
      expect_register(6'(n), n == IDENTITY ? IDENTITY_VALUE : 32'h0, "reset value");
    end
    expect_status_exact(STATUS_VALID, "STATUS after reset");

    // Check unmapped indices
    note("indices outside the map");
    for (int n = 0; n < 6; n++) begin
      index = n == 0 ? 6'h0E : n == 1 ? 6'h0F : n == 2 ? 6'h3F : 6'(random_range(16, 62));
      ring_access(1'b0, index, 32'h0, response, value);
      if (response !== NOT_ALLOWED || value !== 32'h0)
        fail($sformatf("read of unmapped index %02h: %s, data %08h", index, response_name(response), value));
      ring_access(1'b1, index, next_random(), response, value);
      if (response !== NOT_ALLOWED)
        fail($sformatf("write to unmapped index %02h: %s", index, response_name(response)));
    end

    // Write patterns to the configuration registers
    note("configuration registers");
    for (int n = FRAMES; n <= STREAM; n++) begin
      for (int k = 0; k < 4; k++) begin
        pattern = k == 0 ? 32'hFFFF_FFFF : k == 1 ? 32'h0 : next_random();
        register_write(6'(n), pattern);
        expect_register(6'(n), pattern & register_mask(6'(n)), "read-back");
      end
    end
    for (int n = FRAMES; n <= STREAM; n++)
      register_write(6'(n), 32'h5A5A_5A5A ^ 32'(n));
    for (int n = FRAMES; n <= STREAM; n++)
      expect_register(6'(n), (32'h5A5A_5A5A ^ 32'(n)) & register_mask(6'(n)), "read-back of all six");

    // Write to read-only and write-only registers
    note("read-only and write-only registers");
    for (int n = 0; n < 6; n++) begin
      index = n == 0 ? IDENTITY : 6'(TABLE_ADDRESS + n - 1);
      ring_access(1'b1, index, next_random(), response, value);
      if (response !== DONE && response !== NOT_ALLOWED)
        fail($sformatf("write to read-only index %02h answered %s", index, response_name(response)));
    end
    expect_register(IDENTITY, IDENTITY_VALUE, "IDENTITY after a write");
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after a write");
    expect_register(ESTIMATE_LOW, 32'h0, "ESTIMATE_LOW after a write");
    expect_register(ESTIMATE_HIGH, 32'h0, "ESTIMATE_HIGH after a write");
    expect_register(DROPPED, 32'h0, "DROPPED after a write");
    expect_status_exact(STATUS_VALID, "STATUS after a write");
    register_write(CONTROL, 32'h4);
    expect_register(CONTROL, 32'h0, "CONTROL reads 0");
    expect_register(TABLE_DATA, 32'h0, "TABLE_DATA reads 0");

    // Pass packets for other nodes unchanged
    note("packets for other nodes");
    other_addresses = '{8'h00, 8'h3B, 8'h3D, 8'hBC, 8'hFF, 8'h1C};
    for (int n = 0; n < 6; n++) begin
      u_ring.access(other_addresses[n], 1'b1, FRAMES, 32'h0000_0155, 7, response, value, unchanged);
      if (!unchanged)
        fail($sformatf("write packet for node %02h was changed", other_addresses[n]));
      u_ring.access(other_addresses[n], 1'b0, IDENTITY, 32'h0, 7, response, value, unchanged);
      if (!unchanged)
        fail($sformatf("read packet for node %02h was changed", other_addresses[n]));
    end
    packet_in = {8'h01, 32'hDEAD_BEEF, 8'h0A, 8'h3D};
    u_ring.send(packet_in, 7, packet_out);
    if (packet_out !== packet_in)
      fail($sformatf("answered packet for node 3D changed: %014h -> %014h", packet_in, packet_out));
    expect_register(FRAMES, (32'h5A5A_5A5A ^ 32'(FRAMES)) & 32'h3FF, "FRAMES after packets for other nodes");

    // Drop the strobe before byte 6
    note("packets cut short");
    for (int length = 1; length < 7; length++) begin
      u_ring.access(NODE_ADDRESS, 1'b1, FRAMES, 32'h0000_0100 + 32'(length), length, response, value,
                    unchanged);
      expect_register(FRAMES, (32'h5A5A_5A5A ^ 32'(FRAMES)) & 32'h3FF, "FRAMES after a cut write");
    end
    u_ring.access(NODE_ADDRESS, 1'b1, TABLE_DATA, octant[0][31:0], 6, response, value, unchanged);
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after a cut table write");

    // Refuse a start before the tables are loaded
    note("table load");
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start with no table loaded");
    register_write(TABLE_DATA, octant[0][31:0]);
    expect_register(TABLE_ADDRESS, 32'h1, "TABLE_ADDRESS after one word");
    register_write(CONTROL, 32'h2);
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after a restart");
    for (int a = 0; a < 300; a++)
      register_write(TABLE_DATA, octant[a][31:0]);
    expect_register(TABLE_ADDRESS, 32'd300, "TABLE_ADDRESS after 300 words");
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start with 300 table words");
    expect_status_exact(STATUS_VALID, "STATUS after a refused start");

    // Answer busy while a transfer waits on a slow clk
    note("busy with a slow clk");
    clk_half = 500.0;
    @(posedge clk);
    write_expect(TABLE_DATA, octant[300][31:0], DONE, "table write with a slow clk");
    write_expect(TABLE_DATA, octant[301][31:0], BUSY, "second table write while the first is open");
    clk_half = clk_period / 2.0;
    ring_cycles(8);
    expect_register(TABLE_ADDRESS, 32'd301, "TABLE_ADDRESS after a busy answer");
    for (int a = 301; a < 511; a++)
      register_write(TABLE_DATA, octant[a][31:0]);
    expect_register(TABLE_ADDRESS, 32'd511, "TABLE_ADDRESS after 511 words");

    // Drop a transfer that is open when rst_n arrives
    // The reset outlasts 24 cycles of the slow clk, which the minimum length
    // stands for, and ends on the normal clk.
    note("rst_n while a transfer is open");
    clk_half = 500.0;
    @(posedge clk);
    write_expect(TABLE_DATA, octant[511][31:0], DONE, "last table word with a slow clk");
    rst_n = 1'b0;
    #(30000.0);
    clk_half = clk_period / 2.0;
    #(RESET_MINIMUM);
    rst_n = 1'b1;
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    expect_status_exact(STATUS_VALID | STATUS_DROPPED, "STATUS after a dropped transfer");
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after a dropped transfer");
    register_write(CONTROL, 32'h4);
    expect_status_exact(STATUS_VALID, "STATUS after clearing the sticky flags");

    // Refuse commands for clk while rst_n is low
    note("commands while rst_n is low");
    rst_n = 1'b0;
    ring_cycles(4);
    write_expect(TABLE_DATA, octant[0][31:0], REFUSED_RESET, "table write while rst_n is low");
    expect_register(IDENTITY, IDENTITY_VALUE, "IDENTITY while rst_n is low");
    read_status(value);
    if (value[2] !== 1'b0)
      fail($sformatf("STATUS %08h claims valid while rst_n is low", value));
    rst_n = 1'b1;
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after a refused write");

    // Load all 512 words, then refuse one more
    load_tables();
    expect_status_exact(STATUS_VALID | STATUS_LOADED, "STATUS with the tables loaded");
    write_expect(TABLE_DATA, octant[0][31:0], NOT_ALLOWED, "table word 513");
    expect_register(TABLE_ADDRESS, 32'h0001_0200, "TABLE_ADDRESS after word 513");
  endtask

  // Send conflicting commands and samples around runs
  task automatic test_errors();
    bit arrived;
    logic [31:0] noise_config [6];
    logic [31:0] value;

    load_octant();
    load_case("noise");
    for (int n = 0; n < 6; n++)
      noise_config[n] = case_config[n][31:0];
    load_tables();
    load_case("tones");
    configure_case();

    // Offer samples outside a run
    note("samples before the start");
    u_source.noise(3000);
    expect_register(DROPPED, 32'h0, "DROPPED after samples outside a run");

    // Commands during the run, and samples into full banks
    start_run(case_stream);
    fork
      feed_frames(case_frames, case_stream, 0, 700, 0);
      wait_estimate(run_timeout(case_frames, case_stream), arrived);
      begin
        ring_cycles(200);
        note("start, table write and configuration during the run");
        write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start during a run");
        write_expect(TABLE_DATA, octant[0][31:0], NOT_ALLOWED, "table write during a run");
        expect_register(TABLE_ADDRESS, 32'h0001_0200, "TABLE_ADDRESS after a refused write");
        configure(noise_config[0], noise_config[1], noise_config[2], noise_config[3], noise_config[4],
                  noise_config[5]);
        wait_state(STATE_RUNNING, 2);
      end
    join
    if (!arrived)
      finish_test();
    check_case_result(700);

    // Offer samples after the run
    note("samples after the run");
    u_source.noise(2000);
    expect_register(DROPPED, 32'd700, "DROPPED after samples outside a run");

    // Start again with the configuration written during the first run
    load_case("noise");
    start_run(case_stream);
    fork
      feed_frames(case_frames, case_stream, 0, 0, 0);
      wait_estimate(run_timeout(case_frames, case_stream), arrived);
    join
    if (!arrived)
      finish_test();
    check_case_result(0);
    check_order(0, "case noise");

    // Saturate the accumulator and the drop counter
    // Each measurement takes a quiet frame and then a loud tone, which
    // aligns far above 2^32. A stall of stream 0 keeps the first x^2 frame
    // in the banks while 70,000 more samples are offered.
    note("run with a loud frame after a quiet one");
    u_sink.forget_expected();
    for (int f = 0; f < 6; f += 2) begin
      u_source.fill_noise(f * 4096, 4096, 60);
      u_source.fill_tone((f + 1) * 4096, 4096, 1800.0, 100.25);
    end
    register_write(FRAMES, 32'h1);
    register_write(STREAM, 32'h1);
    u_sink.forced_stall_stream = 0;
    u_sink.forced_stall_bin = 1;
    u_sink.forced_stall_length = 80000;
    start_run(3'b001);
    fork
      feed_frames(2, 3'b001, 0, 70000, 2);
      wait_estimate(run_timeout(2, 3'b001) + 80000, arrived);
    join
    if (!arrived)
      finish_test();
    if (last_estimate[38] !== 1'b1 || last_estimate[50:41] !== 10'd1)
      fail($sformatf("estimate %016h: expected the saturation flag and N - 1 = 1", last_estimate));
    if (u_sink.saturated_bins[0] == 0)
      fail("no bin of measurement 0 reached 2^32 - 1");
    wait_status(32'hFFFF_FCFF, STATUS_VALID | STATUS_LOADED | 32'h80 | 32'(STATE_DONE), 8);
    expect_register(DROPPED, 32'h0000_FFFF, "DROPPED after 70,000 samples into full banks");

    // Restart the table load
    register_write(CONTROL, 32'h2);
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after a restart");
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start after a table restart");
    read_status(value);
    if (value !== (STATUS_VALID | 32'(STATE_DONE) | 32'(last_estimate[37:36]) << 8 | 32'(last_estimate[38]) << 7))
      fail($sformatf("STATUS %08h after a refused start", value));
  endtask

  // Reset tasks

  // Pick a delay after a falling edge of ring_clk, so that a reset pin
  // moves between the edges of both clocks
  function automatic real reset_delay();
    return 2.0 + real'(random_range(0, 150)) / 10.0;
  endfunction

  task automatic load_words(input int first, input int count);
    for (int a = first; a < first + count; a++)
      register_write(TABLE_DATA, octant[a][31:0]);
  endtask

  // Write in the first cycle after a reset and repeat until taken
  // No answer is acceptable while the node is still in reset, and 0x03 while
  // the crossing is still cleared.
  task automatic write_after_reset(input logic [5:0] index, input logic [31:0] data, input string what);
    logic [7:0] response;
    logic [31:0] value;
    bit unchanged;

    for (int attempt = 0; attempt < 12; attempt++) begin
      u_ring.access(NODE_ADDRESS, 1'b1, index, data, 7, response, value, unchanged);
      if (attempt == 0)
        first_response = response;
      if (response === DONE)
        return;
      if (!(response === REFUSED_RESET || response === BUSY || (response === NO_ANSWER && unchanged))) begin
        fail($sformatf("%s: write answered %s", what, response_name(response)));
        return;
      end
    end
    fail($sformatf("%s: write never taken", what));
  endtask

  // Read in the first cycle after a reset and repeat until answered
  task automatic read_after_reset(input logic [5:0] index, output logic [31:0] value, input string what);
    logic [7:0] response;
    bit unchanged;

    for (int attempt = 0; attempt < 6; attempt++) begin
      u_ring.access(NODE_ADDRESS, 1'b0, index, 32'h0, 7, response, value, unchanged);
      if (attempt == 0)
        first_response = response;
      if (response === DONE)
        return;
      if (!(response === NO_ANSWER && unchanged)) begin
        fail($sformatf("%s: read answered %s with %08h", what, response_name(response), value));
        return;
      end
    end
    fail($sformatf("%s: read never answered", what));
  endtask

  // Pulse a reset and begin an access whose byte 0 is taken at the first
  // rising edge of ring_clk after the release. Call these less than half a
  // ring cycle after a falling edge.
  task automatic reset_then_write(input bit clock_domain, input bit ring_domain, input logic [5:0] index,
                                  input logic [31:0] data, input string what);
    fork
      pulse_reset(clock_domain, ring_domain, RESET_MINIMUM);
      begin
        ring_cycles(7);
        write_after_reset(index, data, what);
      end
    join
  endtask

  task automatic reset_then_read(input bit clock_domain, input bit ring_domain, input logic [5:0] index,
                                 output logic [31:0] value, input string what);
    fork
      pulse_reset(clock_domain, ring_domain, RESET_MINIMUM);
      begin
        ring_cycles(7);
        read_after_reset(index, value, what);
      end
    join
  endtask

  task automatic expect_ring_registers_cleared(input string what);
    for (int n = CONTROL; n <= DROPPED; n++)
      if (n != STATUS)
        expect_register(6'(n), 32'h0, what);
  endtask

  // Wait until the stream with this index has passed the given bin
  task automatic wait_stream_point(input int stream_index, input int bin);
    while (u_sink.streams_done < stream_index
           || (u_sink.streams_done == stream_index && u_sink.next_bin < bin))
      @(negedge clk);
  endtask

  task automatic abort_feeding();
    feed_abort = 1'b1;
    u_source.stop();
  endtask

  task automatic expect_no_estimate(input longint total, input int cycles, input string what);
    clk_cycles(cycles);
    if (estimate_total != total)
      fail($sformatf("%s: an estimate appeared", what));
  endtask

  // Reset each domain in mid-traffic
  task automatic test_resets();
    logic [7:0] response;
    logic [7:0] start_response;
    logic [7:0] table_response;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] expected_status;
    bit unchanged;
    bit arrived;
    int words;
    int stream_index;
    longint total;

    load_octant();
    load_case("tones");

    // Reset the ring alone during the table load
    words = random_range(3, 400);
    note($sformatf("ring_rst_n alone during the table load, after %0d words", words));
    load_words(0, words);
    fork
      u_ring.access(NODE_ADDRESS, 1'b1, TABLE_DATA, octant[words][31:0], 7, response, value, unchanged);
      begin
        ring_cycles(random_range(1, 7));
        #(reset_delay());
        reset_then_read(1'b0, 1'b1, IDENTITY, value, "IDENTITY after ring_rst_n");
      end
    join
    if (value !== IDENTITY_VALUE)
      fail($sformatf("IDENTITY reads %08h after ring_rst_n", value));
    expect_ring_registers_cleared("after ring_rst_n");
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    expect_status_exact(STATUS_VALID, "STATUS after ring_rst_n");

    // Check that the node answers nothing in reset
    note("packets while ring_rst_n is low");
    ring_rst_n = 1'b0;
    ring_cycles(1);
    u_ring.access(NODE_ADDRESS, 1'b0, IDENTITY, 32'h0, 7, response, value, unchanged);
    if (!unchanged)
      fail("read answered while ring_rst_n is low");
    u_ring.access(NODE_ADDRESS, 1'b1, FRAMES, 32'h3, 7, response, value, unchanged);
    if (!unchanged)
      fail("write answered while ring_rst_n is low");
    ring_rst_n = 1'b1;
    read_after_reset(FRAMES, value, "FRAMES after ring_rst_n");
    if (value !== 32'h0)
      fail($sformatf("write taken while ring_rst_n was low: FRAMES %08h", value));

    // Reset clk alone during the table load
    words = random_range(3, 400);
    note($sformatf("rst_n alone during the table load, after %0d words", words));
    load_words(0, words);
    fork
      u_ring.access(NODE_ADDRESS, 1'b1, TABLE_DATA, octant[words][31:0], 7, response, value, unchanged);
      begin
        ring_cycles(random_range(1, 12));
        #(reset_delay());
        reset_then_write(1'b1, 1'b0, TABLE_DATA, octant[0][31:0], "first table word after rst_n");
      end
    join
    expect_register(TABLE_ADDRESS, 32'h1, "TABLE_ADDRESS after rst_n and one word");
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    read_status(status);
    if ((status & ~STATUS_DROPPED) !== STATUS_VALID)
      fail($sformatf("STATUS %08h after rst_n during the table load", status));
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start before the reload");
    load_words(1, 511);
    expect_register(TABLE_ADDRESS, 32'h0001_0200, "TABLE_ADDRESS after the reload");
    register_write(CONTROL, 32'h4);

    // Reset the ring alone during a run; the run goes on
    stream_index = random_range(0, 2);
    note($sformatf("ring_rst_n alone during the stream of measurement %0d", stream_index));
    configure_case();
    start_run(case_stream);
    start_response = NO_ANSWER;
    table_response = NO_ANSWER;
    fork
      feed_frames(case_frames, case_stream, 0, 0, 0);
      wait_estimate(run_timeout(case_frames, case_stream), arrived);
      begin
        wait_stream_point(stream_index, random_range(1, 4000));
        @(negedge ring_clk);
        #(reset_delay());

        // Slow clk from the release, so that the clk side needs over 2 us to
        // see it. The next packets then meet a node that has no status yet.
        fork
          begin
            pulse_reset(1'b0, 1'b1, RESET_MINIMUM);
            clk_half = 500.0;
          end
          begin
            ring_cycles(7);
            u_ring.access(NODE_ADDRESS, 1'b1, CONTROL, 32'h1, 7, start_response, value, unchanged);
          end
        join
        u_ring.access(NODE_ADDRESS, 1'b0, STATUS, 32'h0, 7, response, status, unchanged);
        u_ring.access(NODE_ADDRESS, 1'b1, TABLE_DATA, octant[0][31:0], 7, table_response, value, unchanged);
        clk_half = clk_period / 2.0;
        note($sformatf("after ring_rst_n: start answered %s, STATUS read %s with %08h, table write %s",
                       response_name(start_response), response_name(response), status,
                       response_name(table_response)));

        // Check the reset value of STATUS and the table write that reaches clk in the run
        if (response !== DONE || status !== 32'h0)
          fail($sformatf("STATUS read before the status arrived: %s with %08h, expected 0x01 with 0",
                         response_name(response), status));
        if (table_response !== DONE)
          fail($sformatf("table write before the status arrived answered %s, expected 0x01",
                         response_name(table_response)));
        for (int n = FRAMES; n <= STREAM; n++)
          expect_register(6'(n), 32'h0, "configuration after ring_rst_n in a run");
        wait_status(STATUS_VALID, STATUS_VALID, 20);
        read_status(status);
        if (status[1:0] != 2'(STATE_RUNNING) && status[1:0] != 2'(STATE_DONE))
          fail($sformatf("STATUS %08h after ring_rst_n during a run", status));
      end
    join
    if (!arrived)
      finish_test();
    if (last_estimate[50:0] !== expected_estimate[50:0])
      fail($sformatf("estimate %013h after ring_rst_n in the run, expected %013h", last_estimate[50:0],
                     expected_estimate[50:0]));
    if (u_sink.streams_done != 3)
      fail($sformatf("%0d streams after ring_rst_n in the run, expected 3", u_sink.streams_done));
    expected_status = STATUS_VALID | 32'(STATE_DONE) | 32'(last_estimate[37:36]) << 8
                      | 32'(last_estimate[38]) << 7;
    if (start_response === DONE)
      expected_status |= STATUS_START_IN_RUN;
    if (table_response === DONE)
      expected_status |= STATUS_TABLE_IN_RUN;
    wait_status(32'hFFFF_FFFF, expected_status, 8);
    expect_register(ESTIMATE_LOW, last_estimate[31:0], "ESTIMATE_LOW after ring_rst_n in the run");
    expect_register(ESTIMATE_HIGH, last_estimate[63:32], "ESTIMATE_HIGH after ring_rst_n in the run");
    register_write(CONTROL, 32'h4);
    wait_status(STATUS_STICKY, 32'h0, 4);

    // Reset clk alone during a run; the run is aborted
    stream_index = random_range(0, 2);
    note($sformatf("rst_n alone during the stream of measurement %0d", stream_index));
    register_write(CONTROL, 32'h2);
    load_tables();
    configure_case();
    start_run(case_stream);
    total = estimate_total;
    fork
      feed_frames(case_frames, case_stream, 0, 0, 0);
      begin
        wait_stream_point(stream_index, random_range(1, 4000));
        @(negedge ring_clk);
        #(reset_delay());
        reset_then_read(1'b1, 1'b0, STATUS, value, "STATUS after rst_n");
        abort_feeding();
      end
    join
    feed_abort = 1'b0;
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    expect_status_exact(STATUS_VALID | STATUS_ABORTED, "STATUS after rst_n during a run");
    expect_register(ESTIMATE_LOW, 32'h0, "ESTIMATE_LOW after rst_n");
    expect_register(ESTIMATE_HIGH, 32'h0, "ESTIMATE_HIGH after rst_n");
    expect_register(DROPPED, 32'h0, "DROPPED after rst_n");
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS after rst_n");
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start after rst_n before the reload");
    expect_no_estimate(total, 30000, "after rst_n during a run");
    register_write(CONTROL, 32'h4);
    expect_status_exact(STATUS_VALID, "STATUS after clearing the sticky flags");

    // Reset both during the capture
    note("rst_n and ring_rst_n together during the capture");
    load_tables();
    configure_case();
    start_run(case_stream);
    total = estimate_total;
    fork
      feed_frames(case_frames, case_stream, 0, 0, 0);
      begin
        clk_cycles(random_range(100, 4000));
        @(negedge ring_clk);
        #(reset_delay());
        reset_then_read(1'b1, 1'b1, IDENTITY, value, "IDENTITY after both resets");
        abort_feeding();
      end
    join
    feed_abort = 1'b0;
    expect_ring_registers_cleared("after both resets");
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    read_status(status);
    if ((status & ~STATUS_ABORTED) !== STATUS_VALID)
      fail($sformatf("STATUS %08h after both resets during a run", status));
    expect_no_estimate(total, 30000, "after both resets during a run");

    // Run to the end after the resets
    note("full run after the resets");
    register_write(CONTROL, 32'h4);
    load_tables();
    run_case("tones", 0, 0);

    // Start on configurations that were not written again
    check_start_config();
  endtask

  // Sweep each reset over every ring cycle of a table write and of the
  // status transfer that follows a reset
  task automatic test_reset_sweep();
    logic [7:0] response;
    logic [31:0] value;
    logic [31:0] status;
    bit unchanged;
    bit may_drop;

    load_octant();
    for (int domain = 0; domain < 2; domain++)
      for (int extra = 0; extra < 2; extra++) begin
        note($sformatf("%s over a table write, %0d extra transfer", domain == 0 ? "rst_n" : "ring_rst_n", extra));
        for (int offset = 0; offset < 16; offset++) begin
          if (extra == 1)
            register_write(TABLE_DATA, octant[1][31:0]);
          fork
            u_ring.access(NODE_ADDRESS, 1'b1, TABLE_DATA, octant[2][31:0], 7, response, value, unchanged);
            begin
              ring_cycles(offset + 1);
              #(reset_delay());
              reset_then_write(domain == 0, domain == 1, TABLE_DATA, octant[0][31:0],
                               $sformatf("table write after the reset at cycle %0d", offset));
            end
          join
          expect_register(TABLE_ADDRESS, 32'h1, $sformatf("TABLE_ADDRESS after the reset at cycle %0d", offset));
          wait_status(STATUS_VALID, STATUS_VALID, 20);
          read_status(status);
          // The extra write just before may still be open at an early reset
          may_drop = domain == 0 && ((response === DONE && offset < 13) || (extra == 1 && offset < 6));
          if ((status & ~STATUS_DROPPED) !== STATUS_VALID || (status[3] && !may_drop))
            fail($sformatf("STATUS %08h after the reset at cycle %0d (write answered %s)", status, offset,
                           response_name(response)));
          note($sformatf("reset at cycle %0d: write answered %s, first access after release %s, STATUS %08h",
                         offset, response_name(response), response_name(first_response), status));
          if (status[3])
            register_write(CONTROL, 32'h4);
        end
      end

    for (int first = 0; first < 2; first++)
      for (int second = 0; second < 2; second++) begin
        note($sformatf("%s over the status transfer after %s", second == 0 ? "rst_n" : "ring_rst_n",
                       first == 0 ? "rst_n" : "ring_rst_n"));
        for (int offset = 0; offset < 10; offset++) begin
          #(reset_delay());
          pulse_reset(first == 0, first == 1, RESET_MINIMUM);
          ring_cycles(offset + 1);
          #(reset_delay());
          reset_then_write(second == 0, second == 1, TABLE_DATA, octant[0][31:0],
                           $sformatf("table write after the second reset at cycle %0d", offset));
          expect_register(TABLE_ADDRESS, 32'h1, "TABLE_ADDRESS after two resets");
          wait_status(STATUS_VALID, STATUS_VALID, 20);
          expect_status_exact(STATUS_VALID, $sformatf("STATUS after the second reset at cycle %0d", offset));
        end
      end
  endtask

  // Sweep each reset over every ring cycle of a start and of the status
  // transfer that it causes
  task automatic test_start_sweep();
    logic [7:0] response;
    logic [31:0] value;
    logic [31:0] status;
    bit unchanged;
    longint total;

    load_octant();
    total = estimate_total;
    for (int domain = 0; domain < 2; domain++) begin
      note($sformatf("%s over a start", domain == 0 ? "rst_n" : "ring_rst_n"));
      for (int offset = 0; offset < 18; offset++) begin
        if (offset % 2 == 1) begin
          register_write(TABLE_DATA, octant[0][31:0]);
          register_write(CONTROL, 32'h2);
        end
        load_tables();
        fork
          u_ring.access(NODE_ADDRESS, 1'b1, CONTROL, 32'h1, 7, response, value, unchanged);
          begin
            ring_cycles(offset + 1);
            #(reset_delay());
            reset_then_read(domain == 0, domain == 1, STATUS, value,
                            $sformatf("STATUS after the reset at cycle %0d", offset));
          end
        join
        wait_status(STATUS_VALID, STATUS_VALID, 20);
        read_status(status);
        note($sformatf("reset at cycle %0d: start answered %s, first access after release %s, STATUS %08h",
                       offset, response_name(response), response_name(first_response), status));
        if (domain == 0) begin
          if (response !== DONE && response !== REFUSED_RESET && response !== NOT_ALLOWED)
            fail($sformatf("start answered %s during rst_n", response_name(response)));
          if ((status & ~(STATUS_DROPPED | STATUS_ABORTED)) !== STATUS_VALID)
            fail($sformatf("STATUS %08h after rst_n at cycle %0d of a start", status, offset));
          if (response === DONE && (status & (STATUS_DROPPED | STATUS_ABORTED)) == 0)
            fail($sformatf("start taken at cycle %0d but neither run nor reported", offset));
          if (response !== DONE && (status & (STATUS_DROPPED | STATUS_ABORTED)) != 0)
            fail($sformatf("start refused at cycle %0d but STATUS %08h", offset, status));
        end else begin
          if ((status & ~32'h3) !== STATUS_VALID || status[1:0] > 2'(STATE_RUNNING))
            fail($sformatf("STATUS %08h after ring_rst_n at cycle %0d of a start", status, offset));
          if (status[1:0] == 2'(STATE_RUNNING)) begin
            #(reset_delay());
            pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
            wait_status(STATUS_VALID, STATUS_VALID, 20);
            read_status(status);
            if ((status & ~STATUS_ABORTED) !== STATUS_VALID)
              fail($sformatf("STATUS %08h after aborting the swept run", status));
          end
        end

        // Check that nothing starts late
        ring_cycles(30);
        read_status(status);
        if (status[1:0] != 2'(STATE_IDLE))
          fail($sformatf("STATUS %08h: a run started after the reset at cycle %0d", status, offset));
        register_write(CONTROL, 32'h4);
      end
    end
    if (estimate_total != total)
      fail("an estimate appeared during the start sweep");
  endtask

  // Reload the tables with the signed-table case's own table and run it
  // About a fifth of its words hold a negative C or S, and the run fails
  // unless the twiddle units read both halves as two's complement.
  task automatic run_signed_table();
    int signed_words;

    load_octant("signed_table_table");
    signed_words = 0;
    for (int a = 0; a < 512; a++)
      if (octant[a][15] || octant[a][31])
        signed_words++;
    note($sformatf("table of case signed_table: %0d words with C or S below 0", signed_words));
    if (signed_words == 0)
      fail("the table of case signed_table holds no negative C or S");
    register_write(CONTROL, 32'h2);
    expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS before the signed table");
    load_tables();
    run_case("signed_table", 0, 0);
  endtask

  // Read back the configuration of the loaded case
  task automatic expect_configuration(input string what);
    for (int n = 0; n < 6; n++)
      expect_register(FRAMES + 6'(n), case_config[n][31:0] & register_mask(FRAMES + 6'(n)), what);
  endtask

  // Load the octant tables and check the starts alone
  task automatic test_start_config();
    load_octant();
    load_tables();
    check_start_config();
  endtask

  // Start without writing the configuration again after rst_n, after a run
  // during which it was rewritten, and after a run that rst_n cut short.
  // Call it with the octant tables loaded and no run going.
  task automatic check_start_config();
    logic [31:0] tones_config [6];
    bit arrived;
    longint total;

    load_case("tones");
    for (int n = 0; n < 6; n++)
      tones_config[n] = case_config[n][31:0];

    // Reset clk alone between the configuration and the start
    load_case("bpsk");
    configure_case();
    ring_cycles(random_range(1, 20));
    #(reset_delay());
    note("rst_n alone with the configuration of case bpsk written and no transfer open");
    pulse_reset(1'b1, 1'b0, RESET_MINIMUM + real'(random_range(0, 400)) / 10.0);
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    expect_status_exact(STATUS_VALID, "STATUS after rst_n with no transfer open");
    expect_configuration("configuration after rst_n");
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start after rst_n before the reload");
    load_tables();

    // Start on it and write the configuration of case tones during the run
    start_run(case_stream);
    note("run of case bpsk started on the configuration written before rst_n");
    fork
      feed_frames(case_frames, case_stream, 0, 0, 0);
      wait_estimate(run_timeout(case_frames, case_stream), arrived);
      begin
        ring_cycles(random_range(50, 400));
        note("configuration of case tones written during the run");
        configure(tones_config[0], tones_config[1], tones_config[2], tones_config[3], tones_config[4],
                  tones_config[5]);
        wait_state(STATE_RUNNING, 2);
      end
    join
    if (!arrived)
      finish_test();
    check_case_result(0);
    note("case bpsk checked");

    // Start on the configuration written during the previous run
    load_case("tones");
    expect_configuration("configuration after the run");
    run_loaded_case(0, 0);

    // Cut a run short with rst_n, then start again on the same configuration
    load_case("edges");
    configure_case();
    start_run(case_stream);
    total = estimate_total;
    fork
      feed_frames(case_frames, case_stream, 0, 0, 0);
      begin
        clk_cycles(random_range(1000, 30000));
        @(negedge ring_clk);
        #(reset_delay());
        note("rst_n alone during the run of case edges");
        pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
        abort_feeding();
      end
    join
    feed_abort = 1'b0;
    if (estimate_total != total)
      fail("an estimate appeared before rst_n cut the run short");
    wait_status(STATUS_VALID, STATUS_VALID, 20);
    expect_status_exact(STATUS_VALID | STATUS_ABORTED, "STATUS after rst_n during the run");
    register_write(CONTROL, 32'h4);
    expect_configuration("configuration after rst_n during the run");
    write_expect(CONTROL, 32'h1, NOT_ALLOWED, "start after rst_n during the run, before the reload");
    load_tables();
    run_loaded_case(0, 0);
  endtask

endmodule
