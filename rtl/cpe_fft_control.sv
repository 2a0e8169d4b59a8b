// FFT pass control

module cpe_fft_control (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            clk_reset_n,

  input  logic            frame_start,
  input  logic [1:0]      frame_measurement,
  input  logic            frame_first,
  input  logic [14:0]     frame_max,
  input  logic            frame_done,
  input  logic            table_write,
  input  logic [14:12]    output_max,

  output logic            group_enable,
  output logic            table_load,

  output logic            capture_read_enable,
  output logic [9:0]      capture_read_address,
  output logic            capture_release,

  output logic            read_valid,
  output logic [1:0]      read_rotation,
  output logic [3:0][9:0] read_address,
  output logic            first_pass,
  output logic            write_valid,
  output logic [1:0]      write_rotation,
  output logic [3:0][9:0] write_address,

  output logic            twiddle_valid,
  output logic [9:0]      twiddle_base,
  output logic [3:0]      input_shift,
  output logic            max_clear,
  output logic            max_enable,

  output logic            pass6_start,
  output logic            pass6_leg_valid,
  output logic [4:0]      frame_exponent,
  output logic            frame_first_out,
  output logic            frame_nonzero,
  output logic [1:0]      frame_measurement_out
);

  // Last pass cycle: 1,024 issue cycles and 8 more until the last write
  localparam logic [10:0] PASS_LAST_CYCLE = 11'd1031;

  // Depth limit: 13 stages put the last write 1,036 cycles after the first read
  localparam int PASS_SPAN_LIMIT = 1023 + 13;

  logic            busy;
  logic            table_pending;
  logic            active;
  logic [10:0]     pass_cycle;
  logic [6:1]      pass_onehot;
  logic [7:0]      stage_valid;
  logic [9:0]      write_count;
  logic [9:0]      write_count_next;
  logic            issue;
  logic            pass_boundary;
  logic [1:0]      pass_shift;
  logic [10:0]     pass_span;

  // Shift max(0, b - 12) from the top three bits of a maximum
  function automatic logic [1:0] block_shift(input logic [14:12] maximum_top);
    logic [1:0] shift;
    shift = 2'd0;
    if (maximum_top[12]) begin
      shift = 2'd1;
    end
    if (maximum_top[13]) begin
      shift = 2'd2;
    end
    if (maximum_top[14]) begin
      shift = 2'd3;
    end
    return shift;
  endfunction

  // Digit sum mod 4, which rotates legs to banks
  function automatic logic [1:0] digit_sum(input logic [9:0] count);
    return count[1:0] + count[3:2] + count[5:4] + count[7:6] + count[9:8];
  endfunction

  // Address of leg m inside its bank: the element's digits 5 to 1 with m at
  // the pass's free digit
  function automatic logic [9:0] leg_address(input logic [9:0] count,
                                             input logic [1:0] leg,
                                             input logic [6:1] pass);
    logic [9:0] address;
    address = {10{pass[1]}} & {leg, count[9:2]};
    address = address | ({10{pass[2]}} & {count[9:8], leg, count[7:2]});
    address = address | ({10{pass[3]}} & {count[9:6], leg, count[5:2]});
    address = address | ({10{pass[4]}} & {count[9:4], leg, count[3:2]});
    address = address | ({10{pass[5]}} & {count[9:2], leg});
    address = address | ({10{pass[6]}} & count);
    return address;
  endfunction

  // Busy and table write, on the free clock
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      busy <= 1'b0;
      table_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
      table_pending <= table_load;
    end
  end

  assign table_load = table_write & ~busy;
  assign group_enable = frame_start | busy | table_write | table_pending;

  // Pass sequence
  // Pass 1 starts its counter at -1, because its capture reads lead the
  // common stages by two cycles.
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      active <= 1'b0;
      pass_cycle <= '0;
      pass_onehot <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      pass_cycle <= '1;
      pass_onehot <= 6'b000001;
    end else if (active) begin
      if (pass_cycle == PASS_LAST_CYCLE) begin
        pass_cycle <= '0;
        pass_onehot <= pass_onehot << 1;
        active <= ~pass_onehot[6];
      end else begin
        pass_cycle <= pass_cycle + 11'd1;
      end
    end
  end

  assign issue = active & ~pass_cycle[10];
  assign pass_boundary = active & (pass_cycle == 11'd0) & ~pass_onehot[1];
  assign first_pass = pass_onehot[1];

  // Stage tokens and the write count
  // The write rotation is registered with its count, so the write crossbar's
  // wide selects start at a flop.
  assign write_count_next = write_count + 10'd1;

  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      stage_valid <= '0;
      write_count <= '0;
      write_rotation <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], issue};
      if (frame_start) begin
        write_count <= '0;
        write_rotation <= '0;
      end else if (stage_valid[7]) begin
        write_count <= write_count_next;
        write_rotation <= digit_sum(write_count_next);
      end
    end
  end

  // Bank addresses and rotations
  assign read_valid = issue & ~pass_onehot[1];
  assign read_rotation = digit_sum(pass_cycle[9:0]);
  assign write_valid = stage_valid[7] & ~pass_onehot[6];

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      read_address[leg] = leg_address(pass_cycle[9:0], 2'(leg), pass_onehot);
      write_address[leg] = leg_address(write_count, 2'(leg), pass_onehot);
    end
  end

  // Capture reads of pass 1
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      capture_read_enable <= 1'b0;
      capture_read_address <= '0;
      capture_release <= 1'b0;
    end else begin
      if (frame_start) begin
        capture_read_enable <= 1'b1;
        capture_read_address <= '0;
      end else if (capture_read_enable) begin
        capture_read_enable <= capture_read_address != 10'd1023;
        capture_read_address <= capture_read_address + 10'd1;
      end
      capture_release <= capture_read_enable & (capture_read_address == 10'd1023);
    end
  end

  // Twiddle angle base, j * 4^(p-1) mod 1024
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      twiddle_valid <= 1'b0;
      twiddle_base <= '0;
    end else begin
      twiddle_valid <= issue & ~pass_onehot[6];
      twiddle_base <= ({10{pass_onehot[1]}} & pass_cycle[9:0])
                    | ({10{pass_onehot[2]}} & {pass_cycle[7:0], 2'b0})
                    | ({10{pass_onehot[3]}} & {pass_cycle[5:0], 4'b0})
                    | ({10{pass_onehot[4]}} & {pass_cycle[3:0], 6'b0})
                    | ({10{pass_onehot[5]}} & {pass_cycle[1:0], 8'b0});
    end
  end

  // Block exponent
  // Take the next pass's shift in the cycle of the previous pass's last
  // write, when its output maximum is complete. The shift goes out one-hot,
  // because its select fans out to all 128 input bits.
  assign pass_shift = block_shift(output_max);
  assign max_clear = frame_start | pass_boundary;
  assign max_enable = stage_valid[7];

  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      input_shift <= 4'b0001;
      frame_exponent <= '0;
    end else if (frame_start) begin
      input_shift <= 4'b0001 << block_shift(frame_max[14:12]);
      frame_exponent <= {3'b0, block_shift(frame_max[14:12])};
    end else if (pass_boundary) begin
      input_shift <= 4'b0001 << pass_shift;
      frame_exponent <= frame_exponent + {3'b0, pass_shift};
    end
  end

  // Pass 6 and frame tag
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      pass6_start <= 1'b0;
      pass6_leg_valid <= 1'b0;
      frame_first_out <= 1'b0;
      frame_nonzero <= 1'b0;
      frame_measurement_out <= '0;
    end else begin
      pass6_start <= active & (pass_cycle == 11'd0) & pass_onehot[6];
      pass6_leg_valid <= stage_valid[4] & pass_onehot[6];
      if (frame_start) begin
        frame_first_out <= frame_first;
        frame_nonzero <= frame_max != 15'd0;
        frame_measurement_out <= frame_measurement;
      end
    end
  end

  // Count cycles from each pass's first read, for the depth check only
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      pass_span <= '0;
    end else if (max_clear) begin
      pass_span <= 11'd1;
    end else begin
      pass_span <= pass_span + 11'd1;
    end
  end

  // Check that the last write of passes 1 to 5 (one cycle after its token
  // here) and of pass 6 (one cycle before frame_done) keep within 13 stages
  always_ff @(posedge gated_clk) begin
    if (write_valid && write_count == 10'd1023) begin
      assert (int'(pass_span) + 1 <= PASS_SPAN_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      assert (int'(pass_span) - 1 <= PASS_SPAN_LIMIT);
    end
  end

  // Check the sequencer's side of the handshake
  always_ff @(posedge clk) begin
    if (frame_start || table_write) begin
      assert (!busy);
    end
  end

endmodule
