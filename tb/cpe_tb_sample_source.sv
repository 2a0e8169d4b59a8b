// Sample source

module cpe_tb_sample_source (
  input  logic        clk,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q
);

  localparam int MAX_SAMPLES = 15 * 4096;
  localparam real PI = 3.14159265358979;

  typedef enum int {
    IDLE,
    FRAME,
    NOISE,
    SIGNAL
  } mode_t;

  // Entries carry a 25th bit that marks words the case file did not fill
  logic [24:0] samples [MAX_SAMPLES];

  mode_t mode;
  int next_index;
  int end_index;
  int gap_percent;
  int noise_left;
  int unsigned random_state;

  // Generator state for the continuous signal
  int symbol_length;
  int symbol_phase;
  int symbol;
  real carrier_phase;
  real carrier_step;
  real amplitude;

  initial begin
    smp_valid = 1'b0;
    smp_i = 12'h000;
    smp_q = 12'h000;
    mode = IDLE;
    next_index = 0;
    end_index = 0;
    gap_percent = 0;
    noise_left = 0;
    symbol_length = 16;
    symbol_phase = 0;
    symbol = 0;
    carrier_phase = 0.0;
    carrier_step = 0.0;
    amplitude = 0.0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic setup(input int unsigned seed);
    random_state = seed ^ 32'h85EB_CA6B;
    if (random_state == 0)
      random_state = 1;
  endtask

  // Load a case's samples
  // Returns 0 when the file is missing or shorter than count words.
  task automatic load(input string file, input int count, output bit ok);
    int handle;

    ok = 1'b0;
    for (int n = 0; n < MAX_SAMPLES; n++)
      samples[n] = 25'h100_0000;
    handle = $fopen(file, "r");
    if (handle == 0)
      return;
    $fclose(handle);
    $readmemh(file, samples, 0, count - 1);
    ok = 1'b1;
    for (int n = 0; n < count; n++)
      if (samples[n][24] !== 1'b0)
        ok = 1'b0;
  endtask

  // Fill frames with uniform noise or with a tone
  task automatic fill_noise(input int first, input int count, input int peak);
    int value_i;
    int value_q;

    for (int n = first; n < first + count; n++) begin
      value_i = int'(next_random() % (2 * peak + 1)) - peak;
      value_q = int'(next_random() % (2 * peak + 1)) - peak;
      samples[n] = {1'b0, 12'(value_q), 12'(value_i)};
    end
  endtask

  task automatic fill_tone(input int first, input int count, input real peak, input real frequency);
    int value_i;
    int value_q;

    for (int n = 0; n < count; n++) begin
      value_i = int'(peak * $cos(2.0 * PI * frequency * n / 4096.0));
      value_q = int'(peak * $sin(2.0 * PI * frequency * n / 4096.0));
      samples[first + n] = {1'b0, 12'(value_q), 12'(value_i)};
    end
  endtask

  // Generate the next sample of the continuous signal
  // BPSK symbols of symbol_length samples with a raised-cosine dip at each
  // boundary, turned by the carrier offset.
  function automatic logic [23:0] generated_sample();
    real envelope;
    real angle;
    int value_i;
    int value_q;

    if (symbol_phase == 0)
      symbol = int'(next_random() % 2);
    envelope = 1.0 - 0.1 * (1.0 + $cos(2.0 * PI * (symbol_phase + 0.5) / symbol_length));
    angle = PI * symbol + carrier_phase;
    value_i = int'(amplitude * envelope * $cos(angle)) + int'(next_random() % 33) - 16;
    value_q = int'(amplitude * envelope * $sin(angle)) + int'(next_random() % 33) - 16;
    carrier_phase += carrier_step;
    if (carrier_phase > 2.0 * PI)
      carrier_phase -= 2.0 * PI;
    if (carrier_phase < 0.0)
      carrier_phase += 2.0 * PI;
    symbol_phase = (symbol_phase + 1) % symbol_length;
    return {12'(value_q), 12'(value_i)};
  endfunction

  // Drive one sample a cycle at the falling edge
  always @(negedge clk) begin
    logic [23:0] word;

    case (mode)
      FRAME: begin
        if (int'(next_random() % 100) < gap_percent) begin
          smp_valid <= 1'b0;
          word = 24'(next_random());
        end else begin
          smp_valid <= 1'b1;
          word = samples[next_index][23:0];
          next_index = next_index + 1;
          if (next_index == end_index)
            mode = IDLE;
        end
      end
      NOISE: begin
        smp_valid <= 1'b1;
        word = 24'(next_random());
        noise_left = noise_left - 1;
        if (noise_left == 0)
          mode = IDLE;
      end
      SIGNAL: begin
        smp_valid <= 1'b1;
        word = generated_sample();
      end
      default: begin
        smp_valid <= 1'b0;
        word = 24'(next_random());
      end
    endcase
    smp_i <= word[11:0];
    smp_q <= word[23:12];
  end

  // Play samples first to first + count - 1, with gap_percent idle cycles
  task automatic play(input int first, input int count, input int gaps);
    next_index = first;
    end_index = first + count;
    gap_percent = gaps;
    mode = FRAME;
    wait (mode == IDLE);
    @(negedge clk);
  endtask

  // Offer count random samples in consecutive cycles
  task automatic noise(input int count);
    noise_left = count;
    mode = NOISE;
    wait (mode == IDLE);
    @(negedge clk);
  endtask

  // Start and stop the continuous signal
  task automatic start_signal(input int samples_per_symbol, input real offset_bins, input real peak);
    symbol_length = samples_per_symbol;
    symbol_phase = 0;
    carrier_phase = 0.0;
    carrier_step = 2.0 * PI * offset_bins / 4096.0;
    amplitude = peak;
    mode = SIGNAL;
  endtask

  task automatic stop();
    mode = IDLE;
    @(negedge clk);
  endtask

endmodule
