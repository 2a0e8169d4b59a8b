// Spectrum sink

module cpe_tb_spectrum_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spec_valid,
  input  logic [31:0] spec_power,
  input  logic [11:0] spec_bin,
  output logic        spec_ready
);

  localparam int BINS = 4096;
  localparam int ERROR_LIMIT = 8;

  typedef enum int {
    ALWAYS,
    LOWS,
    STALLS
  } policy_t;

  // Entries carry a 33rd bit that marks words the case file did not fill
  logic [32:0] expected [3 * BINS];
  bit expected_loaded [3];

  policy_t policy;
  int low_percent;
  int stall_percent_tenths;
  int stall_min;
  int stall_max;
  int stall_left;
  int forced_stall_stream;
  int forced_stall_bin;
  int forced_stall_length;

  bit armed;
  int errors;
  int unsigned random_state;
  longint cycle;

  logic [2:0] stream_mask;
  int streams_done;
  int next_bin;
  int mismatches;
  longint stream_end_cycle [3];
  int saturated_bins [3];
  bit pending;
  logic [31:0] pending_power;
  logic [11:0] pending_bin;

  initial begin
    spec_ready = 1'b0;
    policy = ALWAYS;
    low_percent = 0;
    stall_percent_tenths = 0;
    stall_min = 0;
    stall_max = 0;
    stall_left = 0;
    forced_stall_stream = -1;
    forced_stall_bin = 0;
    forced_stall_length = 0;
    armed = 1'b0;
    errors = 0;
    cycle = 0;
    stream_mask = 3'b000;
    streams_done = 0;
    next_bin = 0;
    mismatches = 0;
    pending = 1'b0;
    pending_power = 32'h0;
    pending_bin = 12'h0;
    for (int m = 0; m < 3; m++) begin
      expected_loaded[m] = 1'b0;
      stream_end_cycle[m] = 0;
      saturated_bins[m] = 0;
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic setup(input int unsigned seed);
    random_state = seed ^ 32'hBB67_AE85;
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL [%0.1f ns] spectrum: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Load the expected spectrum of measurement m
  task automatic load(input int m, input string file, output bit ok);
    int handle;

    ok = 1'b0;
    expected_loaded[m] = 1'b0;
    for (int n = 0; n < BINS; n++)
      expected[m * BINS + n] = 33'h1_0000_0000;
    handle = $fopen(file, "r");
    if (handle == 0)
      return;
    $fclose(handle);
    $readmemh(file, expected, m * BINS, m * BINS + BINS - 1);
    ok = 1'b1;
    for (int n = 0; n < BINS; n++)
      if (expected[m * BINS + n][32] !== 1'b0)
        ok = 1'b0;
    expected_loaded[m] = ok;
  endtask

  // Prepare for the streams of one run
  task automatic expect_streams(input logic [2:0] mask);
    stream_mask = mask;
    streams_done = 0;
    next_bin = 0;
    mismatches = 0;
    for (int m = 0; m < 3; m++) begin
      stream_end_cycle[m] = 0;
      saturated_bins[m] = 0;
    end
  endtask

  task automatic forget_expected();
    for (int m = 0; m < 3; m++)
      expected_loaded[m] = 1'b0;
  endtask

  // Find the measurement of the stream that follows done streams
  function automatic int stream_measurement(input int done);
    int count;

    count = 0;
    for (int m = 0; m < 3; m++)
      if (stream_mask[m]) begin
        if (count == done)
          return m;
        count++;
      end
    return -1;
  endfunction

  // Decide spec_ready for the coming rising edge
  function automatic logic choose_ready();
    if (forced_stall_stream >= 0 && spec_valid && next_bin == forced_stall_bin
        && stream_measurement(streams_done) == forced_stall_stream) begin
      stall_left = forced_stall_length;
      forced_stall_stream = -1;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (policy)
      LOWS: return int'(next_random() % 100) >= low_percent;
      STALLS: begin
        if (int'(next_random() % 1000) < stall_percent_tenths) begin
          stall_left = stall_min + int'(next_random() % (stall_max - stall_min + 1));
          return 1'b0;
        end
        return int'(next_random() % 100) >= low_percent;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Check the stream at every falling edge
  // Outputs are stable here, and spec_ready set now decides the transfer at
  // the next rising edge.
  always @(negedge clk) begin
    logic ready;
    int m;

    cycle <= cycle + 1;
    ready = choose_ready();

    if (armed && !rst_n) begin
      if (spec_valid !== 1'b0)
        fail($sformatf("spec_valid high while rst_n is low (bin %0d, power %08h)", spec_bin, spec_power));
      pending = 1'b0;
      next_bin = 0;
    end else if (armed) begin
      if (pending) begin
        if (spec_valid !== 1'b1)
          fail($sformatf("spec_valid fell before bin %0d was taken", pending_bin));
        else if (spec_power !== pending_power || spec_bin !== pending_bin)
          fail($sformatf("word changed while not taken: bin %0d %08h -> bin %0d %08h", pending_bin,
                         pending_power, spec_bin, spec_power));
      end
      pending = 1'b0;
      if (spec_valid === 1'b1) begin
        m = stream_measurement(streams_done);
        if (m < 0)
          fail($sformatf("unexpected stream word, bin %0d", spec_bin));
        else if (32'(spec_bin) !== 32'(next_bin))
          fail($sformatf("bin %0d offered where bin %0d was due (measurement %0d)", spec_bin,
                         next_bin, m));
        if (ready) begin
          if (m >= 0 && expected_loaded[m] && spec_power !== expected[m * BINS + next_bin][31:0]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("measurement %0d bin %0d power %08h, expected %08h", m, next_bin,
                             spec_power, expected[m * BINS + next_bin][31:0]));
          end
          if (m >= 0 && spec_power === 32'hFFFF_FFFF)
            saturated_bins[m]++;
          next_bin = next_bin + 1;
          if (next_bin == BINS) begin
            if (m >= 0) begin
              stream_end_cycle[m] = cycle;
              $display("[%9.1f ns] stream of measurement %0d complete, %0d mismatches", $realtime, m,
                       mismatches);
            end
            streams_done++;
            next_bin = 0;
            mismatches = 0;
          end
        end else begin
          pending = 1'b1;
          pending_power = spec_power;
          pending_bin = spec_bin;
        end
      end
    end
    spec_ready <= ready;
  end

endmodule
