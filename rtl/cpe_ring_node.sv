// Register ring node

module cpe_ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_strobe,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_strobe,
  output logic         command_launch,
  output logic [1:0]   command_kind,
  output logic [116:0] command_config,
  output logic [8:0]   command_table_address,
  output logic [31:0]  command_table_data,
  input  logic         command_busy,
  input  logic         crossing_blocked,
  input  logic         command_dropped,
  input  logic         status_update,
  input  logic         status_valid,
  input  logic [87:0]  status_bundle
);

  localparam logic [7:0]  NODE_ADDRESS = 8'h3C;
  localparam logic [31:0] IDENTITY = 32'h4350_4531;

  localparam logic [2:0] POSITION_IDLE = 3'd7;

  localparam logic [6:0] INDEX_IDENTITY = 7'h00;
  localparam logic [6:0] INDEX_CONTROL = 7'h01;
  localparam logic [6:0] INDEX_FRAMES = 7'h02;
  localparam logic [6:0] INDEX_RATE_WINDOW = 7'h03;
  localparam logic [6:0] INDEX_ORDER2_WINDOW = 7'h04;
  localparam logic [6:0] INDEX_ORDER4_WINDOW = 7'h05;
  localparam logic [6:0] INDEX_THRESHOLDS = 7'h06;
  localparam logic [6:0] INDEX_STREAM = 7'h07;
  localparam logic [6:0] INDEX_TABLE_DATA = 7'h08;
  localparam logic [6:0] INDEX_TABLE_ADDRESS = 7'h09;
  localparam logic [6:0] INDEX_STATUS = 7'h0A;
  localparam logic [6:0] INDEX_ESTIMATE_LOW = 7'h0B;
  localparam logic [6:0] INDEX_ESTIMATE_HIGH = 7'h0C;
  localparam logic [6:0] INDEX_DROPPED = 7'h0D;

  localparam logic [2:0] RESPONSE_DONE = 3'd1;
  localparam logic [2:0] RESPONSE_BUSY = 3'd2;
  localparam logic [2:0] RESPONSE_IN_RESET = 3'd3;
  localparam logic [2:0] RESPONSE_REFUSED = 3'd4;

  localparam logic [1:0] STATE_RUNNING = 2'd1;

  // Packet framing
  logic [2:0]  position;
  logic [2:0]  next_position;
  logic        addressed;
  logic [7:0]  command;
  logic [31:0] data_shift;

  // Register file
  logic [9:0]  frames_minus_one;
  logic [23:0] rate_window;
  logic [23:0] order2_window;
  logic [23:0] order4_window;
  logic [31:0] thresholds;
  logic [2:0]  stream;
  logic [9:0]  table_address;
  logic        dropped_flag;
  logic        aborted_flag;
  logic        hide_start_during_run;
  logic        hide_table_during_run;

  // Run tracking
  logic        start_pending;
  logic        expected_toggle;
  logic        run_active;
  logic        run_was_active;

  // Decode and response
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] write_word;
  logic [6:0]  index;
  logic        is_write;
  logic        in_map;
  logic        writable;
  logic        tables_loaded;
  logic        clock_command;
  logic        command_refused;
  logic [2:0]  response;
  logic        replace;
  logic [7:0]  replacement;
  logic        take_write;
  logic        write_control;
  logic        launch_start;
  logic        launch_table;
  logic        clear_sticky;

  // Find the position of the incoming byte, assuming its strobe is high.
  // After a reset inside a packet the framing is unknown until the strobe drops.
  always_comb begin
    if (!ring_out_strobe || position == 3'd6) begin
      next_position = 3'd0;
    end else if (position == POSITION_IDLE) begin
      next_position = POSITION_IDLE;
    end else begin
      next_position = position + 3'd1;
    end
  end

  // Track the packet position
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      position <= POSITION_IDLE;
    end else if (ring_in_strobe) begin
      position <= next_position;
    end else begin
      position <= POSITION_IDLE;
    end
  end

  // Match the node address in byte 0
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      addressed <= 1'b0;
    end else if (position == 3'd0) begin
      addressed <= ring_out_data == NODE_ADDRESS;
    end
  end

  // Keep the command byte
  always_ff @(posedge ring_clk) begin
    if (position == 3'd1) begin
      command <= ring_out_data;
    end
  end

  // Shift read data out and write data in.
  // The read value is sampled while byte 1 sits in the output register.
  always_ff @(posedge ring_clk) begin
    if (position == 3'd1) begin
      data_shift <= {ring_out_data, read_value[31:8]};
    end else begin
      data_shift <= {ring_out_data, data_shift[31:8]};
    end
  end

  // Assemble the status register
  assign tables_loaded = table_address[9];
  assign status_word = {
    21'd0,
    tables_loaded,
    status_bundle[6:5],
    status_bundle[4],
    status_bundle[3] && !hide_table_during_run,
    status_bundle[2] && !hide_start_during_run,
    aborted_flag,
    dropped_flag,
    status_valid,
    status_bundle[1:0]
  };

  // Read the register named by byte 1
  always_comb begin
    case (ring_out_data[6:0])
      INDEX_IDENTITY: read_value = IDENTITY;
      INDEX_FRAMES: read_value = {22'd0, frames_minus_one};
      INDEX_RATE_WINDOW: read_value = {4'd0, rate_window[23:12], 4'd0, rate_window[11:0]};
      INDEX_ORDER2_WINDOW: read_value = {4'd0, order2_window[23:12], 4'd0, order2_window[11:0]};
      INDEX_ORDER4_WINDOW: read_value = {4'd0, order4_window[23:12], 4'd0, order4_window[11:0]};
      INDEX_THRESHOLDS: read_value = thresholds;
      INDEX_STREAM: read_value = {29'd0, stream};
      INDEX_TABLE_ADDRESS: read_value = {15'd0, tables_loaded, 6'd0, table_address};
      INDEX_STATUS: read_value = status_word;
      INDEX_ESTIMATE_LOW: read_value = status_bundle[39:8];
      INDEX_ESTIMATE_HIGH: read_value = status_bundle[71:40];
      INDEX_DROPPED: read_value = {16'd0, status_bundle[87:72]};
      default: read_value = 32'd0;
    endcase
  end

  // Decode the kept command
  assign index = command[6:0];
  assign is_write = command[7];
  assign in_map = index <= INDEX_DROPPED;
  assign writable = index >= INDEX_CONTROL && index <= INDEX_TABLE_DATA;
  assign write_word = {ring_out_data, data_shift[31:8]};

  // Check whether a start or table write may go to clk now
  assign run_active = start_pending || (status_valid && status_bundle[1:0] == STATE_RUNNING);
  assign clock_command = is_write && ((index == INDEX_CONTROL && write_word[0]) || index == INDEX_TABLE_DATA);
  assign command_refused = run_active || (index == INDEX_CONTROL ? !tables_loaded : tables_loaded);

  // Choose the response code for byte 6
  always_comb begin
    if (!in_map || (is_write && !writable)) begin
      response = RESPONSE_REFUSED;
    end else if (clock_command && crossing_blocked) begin
      response = RESPONSE_IN_RESET;
    end else if (clock_command && command_refused) begin
      response = RESPONSE_REFUSED;
    end else if (clock_command && command_busy) begin
      response = RESPONSE_BUSY;
    end else begin
      response = RESPONSE_DONE;
    end
  end

  // Replace the data bytes of a read and the response byte
  always_comb begin
    replace = 1'b0;
    replacement = data_shift[7:0];
    if (addressed) begin
      case (next_position)
        3'd2: begin
          replace = !ring_out_data[7];
          replacement = read_value[7:0];
        end
        3'd3, 3'd4, 3'd5: begin
          replace = !is_write;
        end
        3'd6: begin
          replace = 1'b1;
          replacement = {5'd0, response};
        end
        default: begin
          replace = 1'b0;
        end
      endcase
    end
  end

  // Forward every byte one cycle later.
  // These registers have no reset because the node forwards during its own reset.
  always_ff @(posedge ring_clk) begin
    ring_out_strobe <= ring_in_strobe;
    if (ring_in_strobe && replace) begin
      ring_out_data <= replacement;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Act on a write when its byte 6 arrives
  assign take_write = addressed && position == 3'd5 && ring_in_strobe && is_write && response == RESPONSE_DONE;
  assign write_control = take_write && index == INDEX_CONTROL;
  assign launch_start = write_control && write_word[0];
  assign launch_table = take_write && index == INDEX_TABLE_DATA;
  assign clear_sticky = write_control && write_word[2];

  // Write the configuration registers
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frames_minus_one <= 10'd0;
      rate_window <= 24'd0;
      order2_window <= 24'd0;
      order4_window <= 24'd0;
      thresholds <= 32'd0;
      stream <= 3'd0;
    end else if (take_write) begin
      if (index == INDEX_FRAMES) begin
        frames_minus_one <= write_word[9:0];
      end
      if (index == INDEX_RATE_WINDOW) begin
        rate_window <= {write_word[27:16], write_word[11:0]};
      end
      if (index == INDEX_ORDER2_WINDOW) begin
        order2_window <= {write_word[27:16], write_word[11:0]};
      end
      if (index == INDEX_ORDER4_WINDOW) begin
        order4_window <= {write_word[27:16], write_word[11:0]};
      end
      if (index == INDEX_THRESHOLDS) begin
        thresholds <= write_word;
      end
      if (index == INDEX_STREAM) begin
        stream <= write_word[2:0];
      end
    end
  end

  // Launch a transfer to clk
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_launch <= 1'b0;
      command_kind <= 2'd0;
    end else begin
      command_launch <= launch_start || launch_table;
      command_kind <= {launch_table, launch_start};
    end
  end

  assign command_config = {stream, thresholds, order4_window, order2_window, rate_window, frames_minus_one};
  assign command_table_address = table_address[8:0];
  assign command_table_data = data_shift;

  // Count table words.
  // The address steps after the launch cycle, so the launch carries the old one.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      table_address <= 10'd0;
    end else if (crossing_blocked || (write_control && write_word[1])) begin
      table_address <= 10'd0;
    end else if (command_kind[1]) begin
      table_address <= table_address + 10'd1;
    end
  end

  // Track the run from the start sent until run_toggle shows it was taken
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      start_pending <= 1'b0;
      expected_toggle <= 1'b0;
      run_was_active <= 1'b0;
    end else begin
      run_was_active <= run_active && !crossing_blocked;
      if (crossing_blocked) begin
        start_pending <= 1'b0;
      end else if (launch_start) begin
        start_pending <= 1'b1;
        expected_toggle <= !status_bundle[7];
      end else if (status_update && status_bundle[7] == expected_toggle) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Set and clear the sticky flags.
  // Bits 5 and 6 are held on the clk side, so a clear only hides them until clk drops them.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      dropped_flag <= 1'b0;
      aborted_flag <= 1'b0;
      hide_start_during_run <= 1'b0;
      hide_table_during_run <= 1'b0;
    end else begin
      if (command_dropped) begin
        dropped_flag <= 1'b1;
      end else if (clear_sticky) begin
        dropped_flag <= 1'b0;
      end
      if (crossing_blocked && run_was_active) begin
        aborted_flag <= 1'b1;
      end else if (clear_sticky) begin
        aborted_flag <= 1'b0;
      end
      if (clear_sticky) begin
        hide_start_during_run <= status_bundle[2];
      end else if (status_update && !status_bundle[2]) begin
        hide_start_during_run <= 1'b0;
      end
      if (clear_sticky) begin
        hide_table_during_run <= status_bundle[3];
      end else if (status_update && !status_bundle[3]) begin
        hide_table_during_run <= 1'b0;
      end
    end
  end

  // Check the handshake with the crossing
  always_ff @(posedge ring_clk) begin
    if (ring_reset_n && command_launch) begin
      assert (!command_busy);
    end
  end

endmodule
