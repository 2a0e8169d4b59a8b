// Run sequencer

module cpe_sequencer (
  input  logic         clk,
  input  logic         clk_reset_n,
  input  logic         scan_mode,
  input  logic         command_start,
  input  logic         command_table_write,
  input  logic [116:0] command_config,
  input  logic [8:0]   command_table_address,
  input  logic [31:0]  command_table_data,
  input  logic         frame_ready,
  input  logic [1:0]   frame_measurement,
  input  logic         frame_first,
  input  logic         frame_last,
  input  logic         frame_done,
  input  logic         peak_done,
  input  logic [17:0]  peak_line,
  input  logic         peak_pass,
  input  logic         stream_done,
  input  logic         saturation,
  input  logic [15:0]  dropped_samples,
  output logic         run_start,
  output logic [9:0]   frames_minus_one,
  output logic [3:0]   frames_log2,
  output logic         frame_start,
  output logic         table_write,
  output logic [8:0]   table_address,
  output logic [31:0]  table_data,
  output logic         peak_start,
  output logic [11:0]  peak_window_start,
  output logic [11:0]  peak_window_length_minus_one,
  output logic [15:0]  peak_threshold,
  output logic         stream_start,
  output logic         est_valid,
  output logic [63:0]  est_data,
  output logic [87:0]  status_bundle
);

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateRunning = 2'd1;
  localparam logic [1:0] StateDone = 2'd2;

  // Run state
  logic [1:0]  state;
  logic        start_during_run;
  logic        table_during_run;
  logic        run_toggle;
  logic        run_saturated;
  logic [12:0] estimate_count;

  // Configuration of the run
  logic [23:0] order2_window;
  logic [23:0] order4_window;
  logic [15:0] order2_threshold;
  logic [15:0] order4_threshold;
  logic [2:0]  stream_enable;

  // Frame and analysis tracking
  logic        fft_busy;
  logic        transform_last;
  logic [1:0]  transform_measurement;
  logic        analysis_pending;

  // Peak search results
  logic [17:0] rate_line;
  logic [17:0] carrier_offset;
  logic        order2_pass;
  logic        order4_pass;

  logic        running;
  logic        accept_start;
  logic        first_frame_blocked;
  logic        issue_frame;
  logic        analysis_start;
  logic        stream_wanted;
  logic        analysis_end;
  logic        run_end;
  logic        estimate_due;
  logic [3:0]  config_frames_log2;
  logic [17:0] offset_operand;
  logic [17:0] offset_rounded;
  logic [1:0]  order;
  logic [17:0] offset_field;
  logic        event_enable;
  logic        event_clk;

  assign running = state == StateRunning;
  assign accept_start = command_start & ~running;

  // Clock the run registers only at run events
  assign event_enable = command_start | command_table_write | analysis_start | peak_done | estimate_due;

  cpe_clock_gate u_sequencer_gate (
    .clk       (clk),
    .enable    (event_enable),
    .scan_mode (scan_mode),
    .gated_clk (event_clk)
  );

  // Find ceil(log2 N) as the bit length of N - 1
  always_comb begin
    config_frames_log2 = 4'd0;
    for (int b = 0; b < 10; b++) begin
      if (command_config[b]) begin
        config_frames_log2 = 4'(b + 1);
      end
    end
  end

  // Take a start and copy the configuration
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      run_start <= 1'b0;
    end else begin
      run_start <= accept_start;
    end
  end

  always_ff @(posedge event_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      run_toggle <= 1'b0;
      frames_minus_one <= 10'd0;
      frames_log2 <= 4'd0;
      order2_window <= 24'd0;
      order4_window <= 24'd0;
      order2_threshold <= 16'd0;
      order4_threshold <= 16'd0;
      stream_enable <= 3'd0;
    end else if (accept_start) begin
      run_toggle <= ~run_toggle;
      frames_minus_one <= command_config[9:0];
      frames_log2 <= config_frames_log2;
      order2_window <= command_config[57:34];
      order4_window <= command_config[81:58];
      order2_threshold <= command_config[97:82];
      order4_threshold <= command_config[113:98];
      stream_enable <= command_config[116:114];
    end
  end

  // Flag commands that arrive during a run
  always_ff @(posedge event_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      start_during_run <= 1'b0;
      table_during_run <= 1'b0;
    end else if (accept_start) begin
      start_during_run <= 1'b0;
      table_during_run <= 1'b0;
    end else if (running) begin
      if (command_start) begin
        start_during_run <= 1'b1;
      end
      if (command_table_write) begin
        table_during_run <= 1'b1;
      end
    end
  end

  // Forward table writes while no run is active
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= command_table_write & ~running;
    end
  end

  always_ff @(posedge event_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      table_address <= 9'd0;
      table_data <= 32'd0;
    end else if (command_table_write && !running) begin
      table_address <= command_table_address;
      table_data <= command_table_data;
    end
  end

  // Start a frame once the capture holds one and the FFT is free
  assign first_frame_blocked = frame_first & (frame_measurement != 2'd0) & analysis_pending;
  assign issue_frame = running & frame_ready & ~fft_busy & ~first_frame_blocked;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      frame_start <= 1'b0;
      fft_busy <= 1'b0;
      transform_last <= 1'b0;
      transform_measurement <= 2'd0;
    end else begin
      frame_start <= issue_frame;
      if (issue_frame) begin
        fft_busy <= 1'b1;
        transform_last <= frame_last;
        transform_measurement <= frame_measurement;
      end else if (frame_done) begin
        fft_busy <= 1'b0;
      end
    end
  end

  // Run the peak search after the last frame, then the stream if enabled
  assign analysis_start = frame_done & transform_last;
  assign stream_wanted = stream_enable[transform_measurement];
  assign analysis_end = (peak_done & ~stream_wanted) | stream_done;
  assign run_end = analysis_end & (transform_measurement == 2'd2);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      analysis_pending <= 1'b0;
      peak_start <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      peak_start <= analysis_start;
      stream_start <= peak_done & stream_wanted;
      if (analysis_start) begin
        analysis_pending <= 1'b1;
      end else if (analysis_end) begin
        analysis_pending <= 1'b0;
      end
    end
  end

  // Step the window and threshold as each peak search starts
  always_ff @(posedge event_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      peak_window_start <= 12'd0;
      peak_window_length_minus_one <= 12'd0;
      peak_threshold <= 16'd0;
    end else if (accept_start) begin
      peak_window_start <= command_config[21:10];
      peak_window_length_minus_one <= command_config[33:22];
      peak_threshold <= 16'd0;
    end else if (analysis_start && transform_measurement == 2'd1) begin
      peak_window_start <= order2_window[11:0];
      peak_window_length_minus_one <= order2_window[23:12];
      peak_threshold <= order2_threshold;
    end else if (analysis_start && transform_measurement == 2'd2) begin
      peak_window_start <= order4_window[11:0];
      peak_window_length_minus_one <= order4_window[23:12];
      peak_threshold <= order4_threshold;
    end
  end

  // Round the signed line by 2 for measurement 1 and by 4 for measurement 2. The
  // second is ((v >> 1) + 1) >> 1, which equals (v + 2) >> 2, so one adder serves both.
  assign offset_operand = (transform_measurement == 2'd1) ? peak_line : {peak_line[17], peak_line[17:1]};
  assign offset_rounded = 18'(($signed(offset_operand) + 19'sd1) >>> 1);

  // Keep the results of each peak search
  always_ff @(posedge event_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      rate_line <= 18'd0;
      carrier_offset <= 18'd0;
      order2_pass <= 1'b0;
      order4_pass <= 1'b0;
    end else if (accept_start) begin
      order2_pass <= 1'b0;
      order4_pass <= 1'b0;
    end else if (peak_done) begin
      if (transform_measurement == 2'd0) begin
        rate_line <= peak_line;
      end
      if (transform_measurement == 2'd1) begin
        order2_pass <= peak_pass;
        carrier_offset <= offset_rounded;
      end
      if (transform_measurement == 2'd2) begin
        order4_pass <= peak_pass;
        if (!order2_pass) begin
          carrier_offset <= offset_rounded;
        end
      end
    end
  end

  // Call the order
  assign order = order2_pass ? 2'd1 : (order4_pass ? 2'd2 : 2'd0);
  assign offset_field = (order == 2'd0) ? 18'd0 : carrier_offset;

  // Collect the saturation of the run
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      run_saturated <= 1'b0;
    end else if (accept_start) begin
      run_saturated <= 1'b0;
    end else if (saturation) begin
      run_saturated <= 1'b1;
    end
  end

  // Issue the estimate a cycle after the run ends, once the last results are stored
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      estimate_due <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      estimate_due <= running & run_end;
      est_valid <= estimate_due;
    end
  end

  always_ff @(posedge event_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      state <= StateIdle;
      est_data <= 64'd0;
      estimate_count <= 13'd0;
    end else if (accept_start) begin
      state <= StateRunning;
    end else if (estimate_due) begin
      state <= StateDone;
      est_data <= {estimate_count, frames_minus_one, order4_pass, order2_pass, run_saturated, order, offset_field, rate_line};
      estimate_count <= estimate_count + 13'd1;
    end
  end

  // Report saturation and order of the last finished run, as held in the estimate
  assign status_bundle = {dropped_samples, est_data, run_toggle, est_data[37:36], est_data[38], table_during_run, start_during_run, state};

endmodule
