// Working bank crossbar

module cpe_bank_crossbar (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             clk_reset_n,
  input  logic             scan_mode,
  input  logic             group_enable,

  input  logic             read_valid,
  input  logic [1:0]       read_rotation,
  input  logic [3:0][9:0]  read_address,
  input  logic             first_pass,
  input  logic [3:0][31:0] capture_read_data,
  input  logic [3:0][31:0] bank_read_data,
  output logic             bank_read_enable,
  output logic [3:0][9:0]  bank_read_address,
  output logic [3:0][31:0] read_leg,

  input  logic             write_valid,
  input  logic [1:0]       write_rotation,
  input  logic [3:0][9:0]  write_address,
  input  logic [3:0][31:0] write_leg,
  output logic             bank_write_enable,
  output logic [3:0][9:0]  bank_write_address,
  output logic [3:0][31:0] bank_write_data
);

  logic [1:0]       rotation_read;
  logic [1:0]       rotation_data;
  logic [3:0][4:0]  leg_source;
  logic [3:0][31:0] bank_data;
  logic [3:0][31:0] capture_transport;
  logic [3:0][31:0] capture_leg;
  logic             read_data_valid;
  logic             read_clock_enable;
  logic             read_clk;
  logic             write_clock_enable;
  logic             write_clk;
  logic             capture_clock_enable;
  logic             capture_clk;

  // Register the enables shared by the four banks, and mark the read data
  always_ff @(posedge gated_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      bank_read_enable <= 1'b0;
      bank_write_enable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      bank_read_enable <= read_valid;
      bank_write_enable <= write_valid;
      read_data_valid <= bank_read_enable;
    end
  end

  // Clock the read, write and capture paths only while they carry data.
  // Pass 1 reads the capture banks alone and pass 6 writes nothing.
  assign read_clock_enable = group_enable & (read_valid | read_data_valid);
  assign write_clock_enable = group_enable & write_valid;
  assign capture_clock_enable = group_enable & first_pass;

  cpe_clock_gate u_bank_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (read_clk)
  );

  cpe_clock_gate u_bank_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (write_clk)
  );

  cpe_clock_gate u_capture_leg_gate (
    .clk       (clk),
    .enable    (capture_clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (capture_clk)
  );

  // Route leg addresses to banks
  // Leg m of a butterfly lies in bank (m + rotation) mod 4, where the
  // rotation is the digit sum of the butterfly count.
  always_ff @(posedge read_clk) begin
    if (read_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_address[bank] <= read_address[2'(bank) - read_rotation];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_write_address[bank] <= write_address[2'(bank) - write_rotation];
        bank_write_data[bank] <= write_leg[2'(bank) - write_rotation];
      end
    end
  end

  // Register read data beside the macros
  always_ff @(posedge gated_clk) begin
    rotation_read <= read_rotation;
    rotation_data <= rotation_read;
  end

  always_ff @(posedge read_clk) begin
    if (read_data_valid) begin
      bank_data <= bank_read_data;
    end
  end

  // Decode each leg's source one cycle ahead
  // The one-hot selects take the rotation adder and its fanout out of the
  // read stage, which also carries the long wires from the banks.
  always_ff @(posedge gated_clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      for (int bank = 0; bank < 4; bank++) begin
        leg_source[leg][bank] <= ~first_pass & (2'(bank) == 2'(leg) + rotation_data);
      end
      leg_source[leg][4] <= first_pass;
    end
  end

  // Carry pass 1's capture data over two transport stages
  always_ff @(posedge capture_clk) begin
    if (first_pass) begin
      capture_transport <= capture_read_data;
      capture_leg <= capture_transport;
    end
  end

  // Route bank data to legs
  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      read_leg[leg] = {32{leg_source[leg][4]}} & capture_leg[leg];
      for (int bank = 0; bank < 4; bank++) begin
        read_leg[leg] = read_leg[leg] | ({32{leg_source[leg][bank]}} & bank_data[bank]);
      end
    end
  end

endmodule
