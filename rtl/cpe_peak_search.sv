// Peak search

module cpe_peak_search (
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,

  input  logic        peak_start,
  input  logic [11:0] peak_window_start,
  input  logic [11:0] peak_window_length_minus_one,
  input  logic [15:0] peak_threshold,
  input  logic [31:0] read_data,

  output logic        peak_read_enable,
  output logic [11:0] peak_read_bin,
  output logic        peak_done,
  output logic [17:0] peak_line,
  output logic        peak_pass
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] NEIGHBOUR = 3'd2;
  localparam logic [2:0] HORNER = 3'd3;
  localparam logic [2:0] ROOT = 3'd4;
  localparam logic [2:0] DIVIDE = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic [2:0] phase;
  logic [4:0] step;

  // Gate the search from peak_start to its last cycle
  logic busy;
  logic peak_clk;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      busy <= 1'b0;
      peak_done <= 1'b0;
    end else begin
      busy <= peak_start | (busy & (phase != FINISH));
      peak_done <= busy & (phase == FINISH);
    end
  end

  cpe_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_mode (scan_mode),
    .gated_clk (peak_clk)
  );

  // Hold the search state
  logic [31:0] sample;
  logic [61:0] acc;
  logic [31:0] line_power;
  logic [11:0] line_bin;
  logic [11:0] scan_bin;
  logic [11:0] count;
  logic [31:0] neighbour;
  logic        side;
  logic [43:0] floor_sum;
  logic [15:0] root;
  logic [16:0] remainder;
  logic [15:0] line_root;
  logic        no_offset;
  logic        line_passes;

  // Track reads in flight, data two cycles after the request
  logic [11:0] remaining;
  logic [1:0]  pending;
  logic        sample_valid;
  logic        scan_drained;

  assign scan_drained = ~peak_read_enable & ~pending[0] & ~pending[1] & ~sample_valid;

  // Test the neighbours against the window
  logic [11:0] line_offset;
  logic        full_window;
  logic        minus_inside;
  logic        plus_inside;

  assign line_offset = line_bin - peak_window_start;
  assign full_window = &peak_window_length_minus_one;
  assign minus_inside = full_window | (line_offset != 12'd0);
  assign plus_inside = full_window | (line_offset != peak_window_length_minus_one);

  // Share one adder for the sum, the floor, the threshold test and the divide
  // The threshold test runs Horner's rule over the bits of H and c together,
  // so acc ends at H * F - 256 * c * P[k] and its sign gives the result.
  logic [61:0] operand;
  logic        subtract;
  logic        double;
  logic [3:0]  bit_index;
  logic        threshold_bit;
  logic        count_bit;
  logic [15:0] count_wide;
  logic [61:0] acc_base;
  logic [61:0] acc_sum;

  assign bit_index = step[4:1];
  assign threshold_bit = peak_threshold[bit_index];
  assign count_wide = {4'd0, count};
  assign count_bit = count_wide[bit_index];

  always_comb begin
    operand = '0;
    subtract = 1'b0;
    double = 1'b0;
    case (phase)
      SCAN: begin
        operand = {30'd0, sample};
      end
      NEIGHBOUR: begin
        subtract = 1'b1;
        operand = (step == 5'd0) ? {30'd0, line_power} : {30'd0, sample};
      end
      HORNER: begin
        if (step[0]) begin
          double = 1'b1;
          operand = threshold_bit ? {18'd0, floor_sum} : 62'd0;
        end else begin
          subtract = 1'b1;
          operand = count_bit ? {22'd0, line_power, 8'd0} : 62'd0;
        end
      end
      DIVIDE: begin
        subtract = 1'b1;
        operand = {18'd0, floor_sum};
      end
      default: begin
        operand = '0;
      end
    endcase
  end

  assign acc_base = double ? {acc[60:0], 1'b0} : acc;
  assign acc_sum = acc_base + (operand ^ {62{subtract}}) + {61'd0, subtract};

  // Take one root digit a cycle from the top of line_power
  logic [18:0] remainder_shifted;
  logic [18:0] trial;
  logic [19:0] root_difference;
  logic        root_fits;
  logic [16:0] remainder_next;
  logic [15:0] root_next;

  assign remainder_shifted = {remainder, line_power[31:30]};
  assign trial = {1'b0, root, 2'b01};
  assign root_difference = {1'b0, remainder_shifted} - {1'b0, trial};
  assign root_fits = ~root_difference[19];
  assign remainder_next = root_fits ? root_difference[16:0] : remainder_shifted[16:0];
  assign root_next = {root[14:0], root_fits};

  // Check that the remainder fits its 17 bits
  assert property (@(posedge peak_clk) phase != ROOT || (root_fits ? root_difference[18:17] : remainder_shifted[18:17]) == 2'd0);

  // Form 129 a + b and 2 (a + b) for the offset
  logic [16:0] root_sum;
  logic [23:0] numerator;

  assign root_sum = {1'b0, root} + {1'b0, line_root};
  assign numerator = {1'b0, root, 7'd0} + {7'd0, root_sum};

  // Place the line
  logic [6:0]  offset;
  logic [17:0] offset_signed;

  assign offset = no_offset ? 7'd0 : root[6:0];
  assign offset_signed = side ? {11'd0, offset} : 18'd0 - {11'd0, offset};

  // Issue the reads
  // The read request runs on the free clock because it enables the bank
  // clock gates. It holds whenever the search is idle.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      peak_read_enable <= 1'b0;
      peak_read_bin <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (busy) begin
            peak_read_enable <= 1'b1;
            peak_read_bin <= peak_window_start;
          end
        end
        SCAN: begin
          if (peak_read_enable) begin
            if (remaining == 12'd0) begin
              peak_read_enable <= 1'b0;
            end else begin
              peak_read_bin <= peak_read_bin + 12'd1;
            end
          end
        end
        NEIGHBOUR: begin
          if (step == 5'd0) begin
            peak_read_enable <= 1'b1;
            peak_read_bin <= line_bin - 12'd1;
          end
          if (step == 5'd1) begin
            peak_read_bin <= peak_read_bin + 12'd2;
          end
          if (step == 5'd2) begin
            peak_read_enable <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Sequence the search
  always_ff @(posedge peak_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      phase <= IDLE;
      step <= '0;
      remaining <= '0;
      pending <= '0;
      sample_valid <= 1'b0;
      peak_line <= '0;
      peak_pass <= 1'b0;
    end else begin
      pending <= {pending[0], peak_read_enable};
      sample_valid <= pending[1];
      case (phase)
        IDLE: begin
          if (busy) begin
            phase <= SCAN;
            remaining <= peak_window_length_minus_one;
          end
        end
        SCAN: begin
          if (peak_read_enable & (remaining != 12'd0)) begin
            remaining <= remaining - 12'd1;
          end
          if (scan_drained) begin
            phase <= NEIGHBOUR;
            step <= 5'd0;
          end
        end
        NEIGHBOUR: begin
          step <= step + 5'd1;
          if (step == 5'd6) begin
            phase <= HORNER;
            step <= 5'd31;
          end
        end
        HORNER: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            phase <= ROOT;
            step <= 5'd31;
          end
        end
        ROOT: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            phase <= DIVIDE;
            step <= 5'd7;
          end
        end
        DIVIDE: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          peak_line <= {line_bin, 6'd0} + offset_signed;
          peak_pass <= line_passes;
        end
      endcase
    end
  end

  // Compute the line, floor, roots and offset
  // The neighbour k - 1 arrives at step 4 and k + 1 at step 5.
  always_ff @(posedge peak_clk) begin
    sample <= read_data;
    case (phase)
      IDLE: begin
        acc <= '0;
        line_power <= '0;
        line_bin <= peak_window_start;
        scan_bin <= peak_window_start;
        count <= peak_window_length_minus_one;
      end
      SCAN: begin
        if (sample_valid) begin
          acc <= acc_sum;
          scan_bin <= scan_bin + 12'd1;
          if (sample > line_power) begin
            line_power <= sample;
            line_bin <= scan_bin;
          end
        end
      end
      NEIGHBOUR: begin
        if (step == 5'd0) begin
          acc <= acc_sum;
        end
        if (step == 5'd4) begin
          neighbour <= sample;
          if (minus_inside) begin
            acc <= acc_sum;
            count <= count - 12'd1;
          end
        end
        if (step == 5'd5) begin
          if (plus_inside) begin
            acc <= acc_sum;
            count <= count - 12'd1;
          end
          if (sample >= neighbour) begin
            neighbour <= sample;
          end
          side <= sample >= neighbour;
        end
        if (step == 5'd6) begin
          floor_sum <= acc[43:0];
          acc <= '0;
        end
      end
      HORNER: begin
        acc <= acc_sum;
        if (step == 5'd0) begin
          line_passes <= acc_sum[61];
          root <= '0;
          remainder <= '0;
        end
      end
      ROOT: begin
        if (step == 5'd16) begin
          line_root <= root_next;
          root <= '0;
          remainder <= '0;
          line_power <= neighbour;
        end else begin
          root <= root_next;
          remainder <= remainder_next;
          line_power <= {line_power[29:0], 2'b00};
        end
      end
      DIVIDE: begin
        if (step == 5'd7) begin
          acc <= {38'd0, numerator};
          floor_sum <= {20'd0, root_sum, 7'd0};
          root <= '0;
          no_offset <= root_sum == 17'd0;
        end else begin
          if (!acc_sum[61]) begin
            acc <= acc_sum;
          end
          root <= {root[14:0], ~acc_sum[61]};
          floor_sum <= {1'b0, floor_sum[43:1]};
        end
      end
      default: begin
      end
    endcase
  end

endmodule
