// Sample capture

module cpe_capture (
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        run_start,
  input  logic [9:0]  frames_minus_one,
  input  logic        capture_read_enable,
  input  logic [9:0]  capture_read_address,
  input  logic        capture_release,
  output logic        frame_ready,
  output logic [1:0]  frame_measurement,
  output logic        frame_first,
  output logic        frame_last,
  output logic [14:0] frame_max,
  output logic [31:0] capture_read_data0,
  output logic [31:0] capture_read_data1,
  output logic [31:0] capture_read_data2,
  output logic [31:0] capture_read_data3,
  output logic [15:0] dropped_samples
);

  // Free-running control
  logic        active;
  logic        read_pending;
  logic        write_valid;

  // Gated clocks
  logic        group_clock_enable;
  logic        group_clk;
  logic        bank_clock_enable;
  logic        bank_clk;
  logic        write_clock_enable;
  logic        write_data_clk;
  logic        read_data_clk;

  // Pin registers
  logic        pin_valid;
  logic [11:0] pin_i;
  logic [11:0] pin_q;

  // Frame state
  logic        taking;
  logic [11:0] accept_count;
  logic [9:0]  frame_count;
  logic        accept;
  logic        drop;
  logic        last_of_run;
  logic        last_of_measurement;
  logic [9:0]  next_frame_count;

  // Write stage
  logic        result_valid;
  logic [31:0] result;
  logic [31:0] write_data;
  logic [11:0] write_address;
  logic [3:0]  bank_enable;
  logic [9:0]  bank_address;
  logic [14:0] word_magnitude;

  // Bank read data at the macros
  logic [31:0] bank_read_data0;
  logic [31:0] bank_read_data1;
  logic [31:0] bank_read_data2;
  logic [31:0] bank_read_data3;

  assign accept = pin_valid & taking;
  assign drop = pin_valid & active & ~taking;
  assign last_of_measurement = frame_count == frames_minus_one;
  assign last_of_run = frame_last & (frame_measurement == 2'd2);
  assign next_frame_count = last_of_measurement ? 10'd0 : frame_count + 10'd1;

  // Run the group while a run is active and one cycle after a bank read. The
  // write strobe stays on the free clock because it enables the bank clock gate.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      active <= 1'b0;
      read_pending <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_pending <= capture_read_enable;
      write_valid <= result_valid;
      if (run_start) begin
        active <= 1'b1;
      end else if (capture_release && last_of_run) begin
        active <= 1'b0;
      end
    end
  end

  assign group_clock_enable = active | run_start | read_pending;

  cpe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (group_clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (group_clk)
  );

  // Register the sample pins
  always_ff @(posedge group_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge group_clk) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
  end

  // Count accepted samples and step through the 3N frames
  always_ff @(posedge group_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      taking <= 1'b0;
      accept_count <= 12'd0;
      frame_count <= 10'd0;
      frame_measurement <= 2'd0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
    end else if (run_start) begin
      taking <= 1'b1;
      frame_count <= 10'd0;
      frame_measurement <= 2'd0;
      frame_first <= 1'b1;
      frame_last <= frames_minus_one == 10'd0;
    end else if (capture_release) begin
      taking <= ~last_of_run;
      frame_count <= next_frame_count;
      frame_first <= last_of_measurement;
      frame_last <= next_frame_count == frames_minus_one;
      if (last_of_measurement) begin
        frame_measurement <= frame_measurement + 2'd1;
      end
    end else if (accept) begin
      accept_count <= accept_count + 12'd1;
      if (accept_count == 12'd4095) begin
        taking <= 1'b0;
      end
    end
  end

  // Count dropped samples, saturating
  always_ff @(posedge group_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      dropped_samples <= 16'd0;
    end else if (run_start) begin
      dropped_samples <= 16'd0;
    end else if (drop && dropped_samples != 16'hffff) begin
      dropped_samples <= dropped_samples + 16'd1;
    end
  end

  // Feed the nonlinearity. Its measurement changes only at a release, when the
  // pipeline is empty, so the measurement is not carried with the samples.
  cpe_nonlinearity u_nonlinearity (
    .clk          (clk),
    .gated_clk    (group_clk),
    .clk_reset_n  (clk_reset_n),
    .scan_mode    (scan_mode),
    .group_enable (group_clock_enable),
    .measurement  (frame_measurement),
    .sample_valid (accept),
    .sample_i     (pin_i),
    .sample_q     (pin_q),
    .result_valid (result_valid),
    .result       (result)
  );

  // Register the bank write
  assign write_clock_enable = group_clock_enable & result_valid;

  cpe_clock_gate u_capture_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (result_valid) begin
      write_data <= result;
    end
  end

  always_ff @(posedge group_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      write_address <= 12'd0;
    end else if (write_valid) begin
      write_address <= write_address + 12'd1;
    end
  end

  // Mark the frame ready as its last word is written
  always_ff @(posedge group_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      frame_ready <= 1'b0;
    end else if (capture_release || run_start) begin
      frame_ready <= 1'b0;
    end else if (write_valid && write_address == 12'd4095) begin
      frame_ready <= 1'b1;
    end
  end

  // Gather the block maximum of the written words
  assign word_magnitude = (write_data[14:0] ^ {15{write_data[15]}}) | (write_data[30:16] ^ {15{write_data[31]}});

  always_ff @(posedge group_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      frame_max <= 15'd0;
    end else if (capture_release || run_start) begin
      frame_max <= 15'd0;
    end else if (write_valid) begin
      frame_max <= frame_max | word_magnitude;
    end
  end

  // Share one address between pass-1 reads and capture writes
  assign bank_address = capture_read_enable ? capture_read_address : write_address[9:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_enable[m] = capture_read_enable | (write_valid & (write_address[11:10] == 2'(m)));
    end
  end

  assign bank_clock_enable = capture_read_enable | write_valid;

  cpe_clock_gate u_capture_bank_gate (
    .clk       (clk),
    .enable    (bank_clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (bank_clk)
  );

  cpe_sram_sp1024x32 u_capture_bank0 (
    .clk        (bank_clk),
    .enable     (bank_enable[0]),
    .write      (write_valid),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (bank_read_data0)
  );

  cpe_sram_sp1024x32 u_capture_bank1 (
    .clk        (bank_clk),
    .enable     (bank_enable[1]),
    .write      (write_valid),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (bank_read_data1)
  );

  cpe_sram_sp1024x32 u_capture_bank2 (
    .clk        (bank_clk),
    .enable     (bank_enable[2]),
    .write      (write_valid),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (bank_read_data2)
  );

  cpe_sram_sp1024x32 u_capture_bank3 (
    .clk        (bank_clk),
    .enable     (bank_enable[3]),
    .write      (write_valid),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (bank_read_data3)
  );

  // Register read data beside the macros, only as a pass-1 read returns
  cpe_clock_gate u_capture_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_mode (scan_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read_pending) begin
      capture_read_data0 <= bank_read_data0;
      capture_read_data1 <= bank_read_data1;
      capture_read_data2 <= bank_read_data2;
      capture_read_data3 <= bank_read_data3;
    end
  end

  // Check the single-port banks and their clock gate. Each check fires only on a
  // known violation, so unknown values before the first reset edge stay quiet in
  // four-state simulation.
  always @(posedge clk) begin
    assert ((capture_read_enable && write_valid) !== 1'b1);
    assert ((bank_enable != 4'd0 && !bank_clock_enable) !== 1'b1);
    assert ((capture_read_enable && !frame_ready) !== 1'b1);
    assert ((run_start && (active || accept_count != 12'd0 || write_address != 12'd0)) !== 1'b1);
  end

endmodule
