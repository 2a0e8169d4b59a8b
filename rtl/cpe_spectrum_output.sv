// Spectrum stream

module cpe_spectrum_output (
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,

  input  logic        stream_start,
  input  logic [31:0] read_data,
  input  logic        spec_ready,

  output logic        stream_read_enable,
  output logic [11:0] stream_read_bin,
  output logic        spec_valid,
  output logic [31:0] spec_power,
  output logic [11:0] spec_bin,
  output logic        stream_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic [1:0] phase;

  // Decode the handshake
  // spec_ready is used unregistered, so it steers the output register, the
  // skid buffer and the read credit in the cycle in which it is sampled.
  logic taken;
  logic load;
  logic last_taken;

  assign taken = spec_valid & spec_ready;
  assign load = ~spec_valid | spec_ready;
  assign last_taken = taken & (&spec_bin);

  // Gate the stream from stream_start to the last word taken
  logic busy;
  logic stream_clk;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      busy <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      busy <= stream_start | (busy & ~last_taken);
      stream_done <= last_taken;
    end
  end

  cpe_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_mode (scan_mode),
    .gated_clk (stream_clk)
  );

  // Count room in the skid buffer
  // Four words fit in the output register and the buffer. A read is issued
  // only when the words held, buffered and in flight leave room for it,
  // so a stall never loses the two cycles of read latency.
  logic [31:0] skid [3];
  logic [1:0]  skid_count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  pending;
  logic        arrival;
  logic        skid_empty;
  logic        pop;
  logic        push;
  logic [2:0]  occupancy;
  logic        room;
  logic        last_issue;
  logic        issue;

  assign arrival = pending[1];
  assign skid_empty = skid_count == 2'd0;
  assign pop = load & ~skid_empty;
  assign push = arrival & ~(load & skid_empty);

  assign occupancy = {2'd0, spec_valid & ~spec_ready} + {1'b0, skid_count} + {2'd0, stream_read_enable} + {2'd0, pending[0]} + {2'd0, pending[1]};
  assign room = occupancy <= 3'd3;
  assign last_issue = stream_read_enable & (&stream_read_bin);
  assign issue = (phase == ISSUE) & ~last_issue & room;

  // Issue the reads
  // The read request runs on the free clock because it enables the bank
  // clock gates. It holds whenever the stream is idle.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      stream_read_enable <= 1'b0;
      stream_read_bin <= '0;
    end else begin
      stream_read_enable <= issue;
      if ((phase == IDLE) & busy) begin
        stream_read_bin <= '0;
      end else begin
        stream_read_bin <= stream_read_bin + {11'd0, stream_read_enable};
      end
    end
  end

  // Sequence the output register
  always_ff @(posedge stream_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      phase <= IDLE;
      pending <= '0;
      skid_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      spec_valid <= 1'b0;
      spec_power <= '0;
      spec_bin <= '0;
    end else begin
      pending <= {pending[0], stream_read_enable};
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (load) begin
        spec_valid <= ~skid_empty | arrival;
      end
      if (load & (~skid_empty | arrival)) begin
        spec_power <= skid_empty ? read_data : skid[read_pointer];
      end
      if (taken) begin
        spec_bin <= spec_bin + 12'd1;
      end
      case (phase)
        IDLE: begin
          if (busy) begin
            phase <= ISSUE;
            spec_bin <= '0;
          end
        end
        ISSUE: begin
          if (last_issue) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (last_taken) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Write the skid buffer
  always_ff @(posedge stream_clk) begin
    if (push) begin
      skid[write_pointer] <= read_data;
    end
  end

endmodule
