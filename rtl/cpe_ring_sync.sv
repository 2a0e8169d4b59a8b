// Crossings between ring_clk and clk

module cpe_ring_sync (
  input  logic         clk,
  input  logic         clk_reset_n,
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_mode,
  input  logic         command_launch,
  input  logic [1:0]   command_kind,
  input  logic [116:0] ring_command_config,
  input  logic [8:0]   ring_command_table_address,
  input  logic [31:0]  ring_command_table_data,
  output logic         command_busy,
  output logic         crossing_blocked,
  output logic         command_dropped,
  output logic         status_update,
  output logic         status_valid,
  output logic [87:0]  ring_status_bundle,
  output logic         command_start,
  output logic         command_table_write,
  output logic [116:0] command_config,
  output logic [8:0]   command_table_address,
  output logic [31:0]  command_table_data,
  input  logic [87:0]  status_bundle
);

  // Ring half
  logic         ring_alive;
  logic         clock_running;
  logic         command_acknowledge_seen;
  logic         status_request_seen;
  logic [2:0]   ring_hold;
  logic         ring_clear;
  logic         command_request;
  logic         command_taken;
  logic         command_loaded;
  logic         status_acknowledge;
  logic         status_taken;
  logic [1:0]   held_kind;
  logic [116:0] held_config;
  logic [8:0]   held_table_address;
  logic [31:0]  held_table_data;

  // Clk half
  logic         clock_alive;
  logic         ring_running;
  logic         command_request_seen;
  logic         status_acknowledge_seen;
  logic [23:0]  clock_hold;
  logic         clock_clear;
  logic         command_acknowledge;
  logic         command_arrived;
  logic         status_request;
  logic         status_send;
  logic         status_loaded;
  logic         resend;
  logic [87:0]  status_sent;
  logic         status_clk;

  // Synchronise into ring_clk.
  // The pin synchroniser has no reset so that it keeps watching rst_n during a ring reset.
  cpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_clock_running_sync (
    .clk     (ring_clk),
    .reset_n (1'b1),
    .d       (rst_n),
    .q       (clock_running)
  );

  cpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_command_acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (command_acknowledge),
    .q       (command_acknowledge_seen)
  );

  cpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_status_request_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (status_request),
    .q       (status_request_seen)
  );

  // Mark the ring half out of reset
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  // Count four ring_clk cycles of ring reset before the ring half lets go
  always_ff @(posedge ring_clk) begin
    if (ring_alive) begin
      ring_hold <= 3'd0;
    end else begin
      ring_hold <= {ring_hold[1:0], 1'b1};
    end
  end

  assign ring_clear = !clock_running || ring_hold[2];
  assign crossing_blocked = !clock_running;

  // Open a command transfer.
  // The bundle is held at the edge after the launch, from node registers that
  // ring_reset_n clears, and the request toggles one edge later, only if
  // command_loaded has not been cleared by that reset in between. A reset that
  // reached any register of the bundle before the load reaches command_loaded
  // before the toggle, since the reset's spread is under a ring_clk period, so
  // a transfer that opens carries the bundle whole.
  // The request has no reset, so that a ring reset leaves it standing until clk has stopped.
  assign command_taken = command_launch && !ring_clear;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_loaded <= 1'b0;
    end else begin
      command_loaded <= command_taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      command_request <= 1'b0;
    end else if (command_loaded) begin
      command_request <= !command_request;
    end
  end

  // Hold the command bundle for clk
  always_ff @(posedge ring_clk) begin
    if (command_launch) begin
      held_kind <= command_kind;
      held_config <= ring_command_config;
      held_table_address <= ring_command_table_address;
      held_table_data <= ring_command_table_data;
    end
  end

  // Track the open transfer and report a dropped one
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_busy <= 1'b0;
      command_dropped <= 1'b0;
    end else begin
      command_dropped <= !clock_running && (command_launch || command_loaded
                                            || (command_busy && command_acknowledge_seen != command_request));
      if (!clock_running) begin
        command_busy <= 1'b0;
      end else if (command_taken) begin
        command_busy <= 1'b1;
      end else if (!command_loaded && command_acknowledge_seen == command_request) begin
        command_busy <= 1'b0;
      end
    end
  end

  // Take a status from clk
  assign status_taken = ring_alive && !ring_clear && status_request_seen != status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      status_acknowledge <= 1'b0;
    end else if (status_taken) begin
      status_acknowledge <= !status_acknowledge;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_status_bundle <= 88'd0;
      status_valid <= 1'b0;
      status_update <= 1'b0;
    end else begin
      status_update <= status_taken;
      if (status_taken) begin
        ring_status_bundle <= status_sent;
      end
      if (!clock_running) begin
        status_valid <= 1'b0;
      end else if (status_taken) begin
        status_valid <= 1'b1;
      end
    end
  end

  // Synchronise into clk
  cpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_running_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (ring_rst_n),
    .q       (ring_running)
  );

  cpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_command_request_sync (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .d       (command_request),
    .q       (command_request_seen)
  );

  cpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_status_acknowledge_sync (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .d       (status_acknowledge),
    .q       (status_acknowledge_seen)
  );

  // Mark the clk half out of reset
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      clock_alive <= 1'b0;
    end else begin
      clock_alive <= 1'b1;
    end
  end

  // Count 24 clk cycles of clk reset before the clk half lets go.
  // A shift register rather than a counter, so that its state is known after
  // 24 edges of reset whatever it powered up with.
  always_ff @(posedge clk) begin
    if (clock_alive) begin
      clock_hold <= 24'd0;
    end else begin
      clock_hold <= {clock_hold[22:0], 1'b1};
    end
  end

  assign clock_clear = !ring_running || clock_hold[23];

  // Take a command from the ring.
  // Acknowledge in the cycle in which the sequencer samples the pulse, so the ring keeps the
  // bundle until it has been read, and a pulse cut short by a clk reset is never acknowledged.
  assign command_arrived = clock_alive && !clock_clear && command_request_seen != command_acknowledge && !command_start && !command_table_write;

  always_ff @(posedge clk) begin
    if (clock_clear) begin
      command_acknowledge <= 1'b0;
    end else if (command_start || command_table_write) begin
      command_acknowledge <= !command_acknowledge;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      command_start <= 1'b0;
      command_table_write <= 1'b0;
    end else begin
      command_start <= command_arrived && held_kind[0];
      command_table_write <= command_arrived && held_kind[1];
    end
  end

  assign command_config = held_config;
  assign command_table_address = held_table_address;
  assign command_table_data = held_table_data;

  // Send the status when it changes, and again after every crossing reset.
  // The status is held at the send, from sequencer registers that clk_reset_n
  // clears, and the request toggles one edge later, only if status_loaded has
  // not been cleared by that reset in between, as for the command above.
  assign status_send = clock_alive && !clock_clear && !status_loaded && status_request == status_acknowledge_seen
                       && (resend || status_bundle != status_sent);

  // Clock the held status only as it is sent
  cpe_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_send),
    .scan_mode (scan_mode),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_send) begin
      status_sent <= status_bundle;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      status_loaded <= 1'b0;
    end else begin
      status_loaded <= status_send;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_clear) begin
      status_request <= 1'b0;
    end else if (status_loaded) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      resend <= 1'b1;
    end else if (!ring_running) begin
      resend <= 1'b1;
    end else if (status_send) begin
      resend <= 1'b0;
    end
  end

endmodule
