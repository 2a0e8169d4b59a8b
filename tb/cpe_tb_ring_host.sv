// Ring host

module cpe_tb_ring_host (
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_strobe,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_strobe
);

  localparam logic [7:0] NODE_ADDRESS = 8'h3C;
  localparam int ERROR_LIMIT = 8;

  int unsigned random_state;
  int errors;
  bit armed;
  longint ring_cycle;
  int position;
  logic [7:0] packet_address;
  logic [7:0] packet_command;
  logic [7:0] expected_data;
  logic expected_strobe;
  logic replaceable;
  int expected_position;

  initial begin
    ring_in_data = 8'h00;
    ring_in_strobe = 1'b0;
    errors = 0;
    armed = 1'b0;
    ring_cycle = 0;
    position = 0;
    packet_address = 8'h00;
    packet_command = 8'h00;
    expected_data = 8'h00;
    expected_strobe = 1'b0;
    replaceable = 1'b0;
    expected_position = -1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic setup(input int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL [%0.1f ns] ring: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Check forwarding of every byte
  // The node takes ring_in at the rising edge, and ring_out is stable at the
  // falling edge that follows, so expectations are formed at the rising edge.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    expected_data <= ring_in_data;
    expected_strobe <= ring_in_strobe;
    replaceable <= ring_in_strobe && ((position == 6 && packet_address == NODE_ADDRESS)
                   || (position >= 2 && position <= 5 && packet_address == NODE_ADDRESS && !packet_command[7]));
    expected_position <= ring_in_strobe ? position : -1;
    if (ring_in_strobe) begin
      if (position == 0)
        packet_address <= ring_in_data;
      if (position == 1)
        packet_command <= ring_in_data;
      position <= position + 1;
    end else begin
      position <= 0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 2 && armed) begin
      if (ring_out_strobe !== expected_strobe)
        fail($sformatf("strobe not forwarded: in %b out %b", expected_strobe, ring_out_strobe));
      else if (!replaceable && ring_out_data !== expected_data)
        fail($sformatf("byte not forwarded: in %02h out %02h (position %0d)", expected_data,
                       ring_out_data, expected_position));
    end
  end

  // Send one packet and collect what the node passed on
  // Byte i is driven after falling edge i and seen on ring_out at falling
  // edge i + 1. The line is left idle with a random byte.
  task automatic send(input logic [55:0] packet_in, input int length, output logic [55:0] packet_out);
    packet_out = '0;
    for (int i = 0; i <= length; i++) begin
      @(negedge ring_clk);
      if (i > 0)
        packet_out[8 * (i - 1) +: 8] = ring_out_data;
      if (i < length) begin
        ring_in_data <= packet_in[8 * i +: 8];
        ring_in_strobe <= 1'b1;
      end else begin
        ring_in_data <= 8'(next_random());
        ring_in_strobe <= 1'b0;
      end
    end
  endtask

  // Idle the line for some cycles with random data
  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      ring_in_data <= 8'(next_random());
      ring_in_strobe <= 1'b0;
    end
  endtask

  // Run one register access
  // unchanged is set when every byte came back as sent (no node answered).
  task automatic access(input logic [7:0] address, input logic write, input logic [5:0] index,
                        input logic [31:0] data, input int length, output logic [7:0] response,
                        output logic [31:0] value, output bit unchanged);
    logic [55:0] packet_in;
    logic [55:0] packet_out;

    packet_in = {8'h00, write ? data : 32'h0, write, 1'b0, index, address};
    send(packet_in, length, packet_out);
    response = packet_out[55:48];
    value = packet_out[47:16];
    unchanged = 1'b1;
    for (int i = 0; i < length; i++)
      if (packet_out[8 * i +: 8] !== packet_in[8 * i +: 8])
        unchanged = 1'b0;
    if (length == 7 && write && address == NODE_ADDRESS && value !== data)
      fail($sformatf("data bytes of a write to index %02h changed: %08h -> %08h", index, data, value));
  endtask

endmodule
