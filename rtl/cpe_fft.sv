// FFT engine

module cpe_fft (
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        scan_mode,

  input  logic        frame_start,
  input  logic [1:0]  frame_measurement,
  input  logic        frame_first,
  input  logic [14:0] frame_max,
  input  logic [31:0] capture_read_data0,
  input  logic [31:0] capture_read_data1,
  input  logic [31:0] capture_read_data2,
  input  logic [31:0] capture_read_data3,

  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_data,

  input  logic        frame_done,

  output logic        capture_read_enable,
  output logic [9:0]  capture_read_address,
  output logic        capture_release,

  output logic        pass6_start,
  output logic        pass6_leg_valid,
  output logic [31:0] pass6_leg0,
  output logic [31:0] pass6_leg1,
  output logic [31:0] pass6_leg2,
  output logic [31:0] pass6_leg3,
  output logic [4:0]  frame_exponent,
  output logic        frame_first_out,
  output logic        frame_nonzero,
  output logic [1:0]  frame_measurement_out
);

  logic             group_enable;
  logic             control_clk;
  logic             crossbar_clk;
  logic             butterfly_clk;
  logic             twiddle1_clk;
  logic             twiddle2_clk;
  logic             twiddle3_clk;
  logic             work_enable;
  logic             work_clk;
  logic             table_gate_enable;
  logic             table_clk;
  logic             table_load;

  logic             read_valid;
  logic [1:0]       read_rotation;
  logic [3:0][9:0]  read_address;
  logic             first_pass;
  logic             write_valid;
  logic [1:0]       write_rotation;
  logic [3:0][9:0]  write_address;
  logic             twiddle_valid;
  logic [9:0]       twiddle_base;
  logic [3:0]       input_shift;
  logic             max_clear;
  logic             max_enable;
  logic [14:12]     output_max;

  logic             bank_read_enable;
  logic [3:0][9:0]  bank_read_address;
  logic [3:0][31:0] bank_read_data;
  logic             bank_write_enable;
  logic [3:0][9:0]  bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] read_leg;
  logic [3:0][31:0] butterfly_out;
  logic [3:1][31:0] twiddle_out;
  logic [31:0]      leg0_out;

  logic [3:1]       table_enable;
  logic [3:1]       table_write_enable;
  logic [3:1][8:0]  table_pin_address;
  logic [3:1][31:0] table_read_data;

  // Clock gates
  // The working banks and the octant tables each take the OR of their own
  // memory enables, so a table load reaches the tables while the FFT idles.
  assign work_enable = bank_read_enable | bank_write_enable;
  assign table_gate_enable = |table_enable;

  // Give each unit a group gate of its own on the same enable, so that each
  // gated subtree stays local instead of spanning S1
  cpe_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_mode (scan_mode),
    .gated_clk (control_clk)
  );

  cpe_clock_gate u_crossbar_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_mode (scan_mode),
    .gated_clk (crossbar_clk)
  );

  cpe_clock_gate u_butterfly_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_mode (scan_mode),
    .gated_clk (butterfly_clk)
  );

  cpe_clock_gate u_twiddle1_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_mode (scan_mode),
    .gated_clk (twiddle1_clk)
  );

  cpe_clock_gate u_twiddle2_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_mode (scan_mode),
    .gated_clk (twiddle2_clk)
  );

  cpe_clock_gate u_twiddle3_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_mode (scan_mode),
    .gated_clk (twiddle3_clk)
  );

  cpe_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_enable),
    .scan_mode (scan_mode),
    .gated_clk (work_clk)
  );

  cpe_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_gate_enable),
    .scan_mode (scan_mode),
    .gated_clk (table_clk)
  );

  // Check that every SRAM enable has its clock, and that the registers
  // holding it are clocked to clear it
  always_ff @(posedge clk) begin
    if (bank_read_enable || bank_write_enable) begin
      assert (work_enable && group_enable);
    end
    if (|table_enable) begin
      assert (table_gate_enable && group_enable);
    end
  end

  cpe_fft_control u_control (
    .clk                   (clk),
    .gated_clk             (control_clk),
    .clk_reset_n           (clk_reset_n),
    .frame_start           (frame_start),
    .frame_measurement     (frame_measurement),
    .frame_first           (frame_first),
    .frame_max             (frame_max),
    .frame_done            (frame_done),
    .table_write           (table_write),
    .output_max            (output_max),
    .group_enable          (group_enable),
    .table_load            (table_load),
    .capture_read_enable   (capture_read_enable),
    .capture_read_address  (capture_read_address),
    .capture_release       (capture_release),
    .read_valid            (read_valid),
    .read_rotation         (read_rotation),
    .read_address          (read_address),
    .first_pass            (first_pass),
    .write_valid           (write_valid),
    .write_rotation        (write_rotation),
    .write_address         (write_address),
    .twiddle_valid         (twiddle_valid),
    .twiddle_base          (twiddle_base),
    .input_shift           (input_shift),
    .max_clear             (max_clear),
    .max_enable            (max_enable),
    .pass6_start           (pass6_start),
    .pass6_leg_valid       (pass6_leg_valid),
    .frame_exponent        (frame_exponent),
    .frame_first_out       (frame_first_out),
    .frame_nonzero         (frame_nonzero),
    .frame_measurement_out (frame_measurement_out)
  );

  cpe_bank_crossbar u_crossbar (
    .clk                (clk),
    .gated_clk          (crossbar_clk),
    .clk_reset_n        (clk_reset_n),
    .scan_mode          (scan_mode),
    .group_enable       (group_enable),
    .read_valid         (read_valid),
    .read_rotation      (read_rotation),
    .read_address       (read_address),
    .first_pass         (first_pass),
    .capture_read_data  ({capture_read_data3, capture_read_data2,
                          capture_read_data1, capture_read_data0}),
    .bank_read_data     (bank_read_data),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .read_leg           (read_leg),
    .write_valid        (write_valid),
    .write_rotation     (write_rotation),
    .write_address      (write_address),
    .write_leg          ({twiddle_out, leg0_out}),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  cpe_butterfly u_butterfly (
    .clk           (butterfly_clk),
    .clk_reset_n   (clk_reset_n),
    .input_shift   (input_shift),
    .read_leg      (read_leg),
    .butterfly_out (butterfly_out),
    .twiddle_out   (twiddle_out),
    .leg0_out      (leg0_out),
    .max_clear     (max_clear),
    .max_enable    (max_enable),
    .output_max    (output_max)
  );

  // Pass 6 takes the butterfly outputs with the multipliers bypassed
  assign pass6_leg0 = butterfly_out[0];
  assign pass6_leg1 = butterfly_out[1];
  assign pass6_leg2 = butterfly_out[2];
  assign pass6_leg3 = butterfly_out[3];

  // Twiddle units and their octant tables
  cpe_twiddle #(
    .LEG (1)
  ) u_twiddle1 (
    .clk               (clk),
    .gated_clk         (twiddle1_clk),
    .clk_reset_n       (clk_reset_n),
    .scan_mode         (scan_mode),
    .group_enable      (group_enable),
    .twiddle_valid     (twiddle_valid),
    .twiddle_base      (twiddle_base),
    .table_load        (table_load),
    .table_address     (table_address),
    .table_read_data   (table_read_data[1]),
    .table_enable      (table_enable[1]),
    .table_write       (table_write_enable[1]),
    .table_pin_address (table_pin_address[1]),
    .butterfly_in      (butterfly_out[1]),
    .twiddle_out       (twiddle_out[1])
  );

  cpe_twiddle #(
    .LEG (2)
  ) u_twiddle2 (
    .clk               (clk),
    .gated_clk         (twiddle2_clk),
    .clk_reset_n       (clk_reset_n),
    .scan_mode         (scan_mode),
    .group_enable      (group_enable),
    .twiddle_valid     (twiddle_valid),
    .twiddle_base      (twiddle_base),
    .table_load        (table_load),
    .table_address     (table_address),
    .table_read_data   (table_read_data[2]),
    .table_enable      (table_enable[2]),
    .table_write       (table_write_enable[2]),
    .table_pin_address (table_pin_address[2]),
    .butterfly_in      (butterfly_out[2]),
    .twiddle_out       (twiddle_out[2])
  );

  cpe_twiddle #(
    .LEG (3)
  ) u_twiddle3 (
    .clk               (clk),
    .gated_clk         (twiddle3_clk),
    .clk_reset_n       (clk_reset_n),
    .scan_mode         (scan_mode),
    .group_enable      (group_enable),
    .twiddle_valid     (twiddle_valid),
    .twiddle_base      (twiddle_base),
    .table_load        (table_load),
    .table_address     (table_address),
    .table_read_data   (table_read_data[3]),
    .table_enable      (table_enable[3]),
    .table_write       (table_write_enable[3]),
    .table_pin_address (table_pin_address[3]),
    .butterfly_in      (butterfly_out[3]),
    .twiddle_out       (twiddle_out[3])
  );

  // Table word data comes straight from the sequencer, which holds it from
  // table_write until the write one cycle later
  cpe_sram_sp512x32 u_octant_table0 (
    .clk        (table_clk),
    .enable     (table_enable[1]),
    .write      (table_write_enable[1]),
    .address    (table_pin_address[1]),
    .write_data (table_data),
    .read_data  (table_read_data[1])
  );

  cpe_sram_sp512x32 u_octant_table1 (
    .clk        (table_clk),
    .enable     (table_enable[2]),
    .write      (table_write_enable[2]),
    .address    (table_pin_address[2]),
    .write_data (table_data),
    .read_data  (table_read_data[2])
  );

  cpe_sram_sp512x32 u_octant_table2 (
    .clk        (table_clk),
    .enable     (table_enable[3]),
    .write      (table_write_enable[3]),
    .address    (table_pin_address[3]),
    .write_data (table_data),
    .read_data  (table_read_data[3])
  );

  // Working banks
  cpe_sram_tp1024x32 u_work_bank0 (
    .read_clk      (work_clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_clk     (work_clk),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  cpe_sram_tp1024x32 u_work_bank1 (
    .read_clk      (work_clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_clk     (work_clk),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  cpe_sram_tp1024x32 u_work_bank2 (
    .read_clk      (work_clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_clk     (work_clk),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
  );

  cpe_sram_tp1024x32 u_work_bank3 (
    .read_clk      (work_clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_clk     (work_clk),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3])
  );

endmodule
