// Proustite-CPE top level

module proustite_cpe #(
  parameter int POINTS_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  output logic        est_valid,
  output logic [63:0] est_data,

  output logic        spec_valid,
  output logic [31:0] spec_power,
  output logic [11:0] spec_bin,
  input  logic        spec_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Check the size: one butterfly a cycle is what is built
  initial assert (POINTS_PER_CYCLE == 4);

  // Scan chains are stitched by the flow, which takes these drivers over
  assign scan_out = 8'd0;

  // Resets
  logic clk_reset_n;
  logic ring_reset_n;

  cpe_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (clk_reset_n)
  );

  cpe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ring_reset_n)
  );

  // Ring node to crossing
  logic         command_launch;
  logic [1:0]   command_kind;
  logic [116:0] node_command_config;
  logic [8:0]   node_command_table_address;
  logic [31:0]  node_command_table_data;
  logic         command_busy;
  logic         crossing_blocked;
  logic         command_dropped;
  logic         status_update;
  logic         status_valid;
  logic [87:0]  ring_status_bundle;

  // Crossing to sequencer
  logic         command_start;
  logic         command_table_write;
  logic [116:0] command_config;
  logic [8:0]   command_table_address;
  logic [31:0]  command_table_data;
  logic [87:0]  status_bundle;

  cpe_ring_node u_ring_node (
    .ring_clk              (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .ring_in_data          (ring_in_data),
    .ring_in_strobe        (ring_in_strobe),
    .ring_out_data         (ring_out_data),
    .ring_out_strobe       (ring_out_strobe),
    .command_launch        (command_launch),
    .command_kind          (command_kind),
    .command_config        (node_command_config),
    .command_table_address (node_command_table_address),
    .command_table_data    (node_command_table_data),
    .command_busy          (command_busy),
    .crossing_blocked      (crossing_blocked),
    .command_dropped       (command_dropped),
    .status_update         (status_update),
    .status_valid          (status_valid),
    .status_bundle         (ring_status_bundle)
  );

  cpe_ring_sync u_ring_sync (
    .clk                        (clk),
    .clk_reset_n                (clk_reset_n),
    .rst_n                      (rst_n),
    .ring_clk                   (ring_clk),
    .ring_reset_n               (ring_reset_n),
    .ring_rst_n                 (ring_rst_n),
    .scan_mode                  (scan_mode),
    .command_launch             (command_launch),
    .command_kind               (command_kind),
    .ring_command_config        (node_command_config),
    .ring_command_table_address (node_command_table_address),
    .ring_command_table_data    (node_command_table_data),
    .command_busy               (command_busy),
    .crossing_blocked           (crossing_blocked),
    .command_dropped            (command_dropped),
    .status_update              (status_update),
    .status_valid               (status_valid),
    .ring_status_bundle         (ring_status_bundle),
    .command_start              (command_start),
    .command_table_write        (command_table_write),
    .command_config             (command_config),
    .command_table_address      (command_table_address),
    .command_table_data         (command_table_data),
    .status_bundle              (status_bundle)
  );

  // Sequencer outputs
  logic         run_start;
  logic [9:0]   frames_minus_one;
  logic [3:0]   frames_log2;
  logic         frame_start;
  logic         table_write;
  logic [8:0]   table_address;
  logic [31:0]  table_data;
  logic         peak_start;
  logic [11:0]  peak_window_start;
  logic [11:0]  peak_window_length_minus_one;
  logic [15:0]  peak_threshold;
  logic         stream_start;

  // Capture outputs
  logic         frame_ready;
  logic [1:0]   frame_measurement;
  logic         frame_first;
  logic         frame_last;
  logic [14:0]  frame_max;
  logic [31:0]  capture_read_data0;
  logic [31:0]  capture_read_data1;
  logic [31:0]  capture_read_data2;
  logic [31:0]  capture_read_data3;
  logic [15:0]  dropped_samples;

  // FFT outputs
  logic         capture_read_enable;
  logic [9:0]   capture_read_address;
  logic         capture_release;
  logic         pass6_start;
  logic         pass6_leg_valid;
  logic [31:0]  pass6_leg0;
  logic [31:0]  pass6_leg1;
  logic [31:0]  pass6_leg2;
  logic [31:0]  pass6_leg3;
  logic [4:0]   frame_exponent;
  logic         frame_first_out;
  logic         frame_nonzero;
  logic [1:0]   frame_measurement_out;

  // Accumulator, peak search and stream outputs
  logic [31:0]  read_data;
  logic         frame_done;
  logic         saturation;
  logic         peak_read_enable;
  logic [11:0]  peak_read_bin;
  logic         peak_done;
  logic [17:0]  peak_line;
  logic         peak_pass;
  logic         stream_read_enable;
  logic [11:0]  stream_read_bin;
  logic         stream_done;

  cpe_sequencer u_sequencer (
    .clk                          (clk),
    .clk_reset_n                  (clk_reset_n),
    .scan_mode                    (scan_mode),
    .command_start                (command_start),
    .command_table_write          (command_table_write),
    .command_config               (command_config),
    .command_table_address        (command_table_address),
    .command_table_data           (command_table_data),
    .status_bundle                (status_bundle),
    .run_start                    (run_start),
    .frames_minus_one             (frames_minus_one),
    .frames_log2                  (frames_log2),
    .frame_ready                  (frame_ready),
    .frame_measurement            (frame_measurement),
    .frame_first                  (frame_first),
    .frame_last                   (frame_last),
    .frame_start                  (frame_start),
    .frame_done                   (frame_done),
    .table_write                  (table_write),
    .table_address                (table_address),
    .table_data                   (table_data),
    .peak_start                   (peak_start),
    .peak_window_start            (peak_window_start),
    .peak_window_length_minus_one (peak_window_length_minus_one),
    .peak_threshold               (peak_threshold),
    .peak_done                    (peak_done),
    .peak_line                    (peak_line),
    .peak_pass                    (peak_pass),
    .stream_start                 (stream_start),
    .stream_done                  (stream_done),
    .saturation                   (saturation),
    .dropped_samples              (dropped_samples),
    .est_valid                    (est_valid),
    .est_data                     (est_data)
  );

  cpe_capture u_capture (
    .clk                  (clk),
    .clk_reset_n          (clk_reset_n),
    .scan_mode            (scan_mode),
    .smp_valid            (smp_valid),
    .smp_i                (smp_i),
    .smp_q                (smp_q),
    .run_start            (run_start),
    .frames_minus_one     (frames_minus_one),
    .capture_read_enable  (capture_read_enable),
    .capture_read_address (capture_read_address),
    .capture_release      (capture_release),
    .frame_ready          (frame_ready),
    .frame_measurement    (frame_measurement),
    .frame_first          (frame_first),
    .frame_last           (frame_last),
    .frame_max            (frame_max),
    .capture_read_data0   (capture_read_data0),
    .capture_read_data1   (capture_read_data1),
    .capture_read_data2   (capture_read_data2),
    .capture_read_data3   (capture_read_data3),
    .dropped_samples      (dropped_samples)
  );

  cpe_fft u_fft (
    .clk                   (clk),
    .clk_reset_n           (clk_reset_n),
    .scan_mode             (scan_mode),
    .frame_start           (frame_start),
    .frame_measurement     (frame_measurement),
    .frame_first           (frame_first),
    .frame_max             (frame_max),
    .capture_read_data0    (capture_read_data0),
    .capture_read_data1    (capture_read_data1),
    .capture_read_data2    (capture_read_data2),
    .capture_read_data3    (capture_read_data3),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_data            (table_data),
    .frame_done            (frame_done),
    .capture_read_enable   (capture_read_enable),
    .capture_read_address  (capture_read_address),
    .capture_release       (capture_release),
    .pass6_start           (pass6_start),
    .pass6_leg_valid       (pass6_leg_valid),
    .pass6_leg0            (pass6_leg0),
    .pass6_leg1            (pass6_leg1),
    .pass6_leg2            (pass6_leg2),
    .pass6_leg3            (pass6_leg3),
    .frame_exponent        (frame_exponent),
    .frame_first_out       (frame_first_out),
    .frame_nonzero         (frame_nonzero),
    .frame_measurement_out (frame_measurement_out)
  );

  cpe_accumulator u_accumulator (
    .clk                   (clk),
    .clk_reset_n           (clk_reset_n),
    .scan_mode             (scan_mode),
    .pass6_start           (pass6_start),
    .pass6_leg_valid       (pass6_leg_valid),
    .pass6_leg0            (pass6_leg0),
    .pass6_leg1            (pass6_leg1),
    .pass6_leg2            (pass6_leg2),
    .pass6_leg3            (pass6_leg3),
    .frame_exponent        (frame_exponent),
    .frame_first_out       (frame_first_out),
    .frame_nonzero         (frame_nonzero),
    .frame_measurement_out (frame_measurement_out),
    .frames_log2           (frames_log2),
    .peak_read_enable      (peak_read_enable),
    .peak_read_bin         (peak_read_bin),
    .stream_read_enable    (stream_read_enable),
    .stream_read_bin       (stream_read_bin),
    .read_data             (read_data),
    .frame_done            (frame_done),
    .saturation            (saturation)
  );

  cpe_peak_search u_peak_search (
    .clk                          (clk),
    .clk_reset_n                  (clk_reset_n),
    .scan_mode                    (scan_mode),
    .peak_start                   (peak_start),
    .peak_window_start            (peak_window_start),
    .peak_window_length_minus_one (peak_window_length_minus_one),
    .peak_threshold               (peak_threshold),
    .read_data                    (read_data),
    .peak_read_enable             (peak_read_enable),
    .peak_read_bin                (peak_read_bin),
    .peak_done                    (peak_done),
    .peak_line                    (peak_line),
    .peak_pass                    (peak_pass)
  );

  cpe_spectrum_output u_spectrum_output (
    .clk                (clk),
    .clk_reset_n        (clk_reset_n),
    .scan_mode          (scan_mode),
    .stream_start       (stream_start),
    .read_data          (read_data),
    .spec_ready         (spec_ready),
    .stream_read_enable (stream_read_enable),
    .stream_read_bin    (stream_read_bin),
    .spec_valid         (spec_valid),
    .spec_power         (spec_power),
    .spec_bin           (spec_bin),
    .stream_done        (stream_done)
  );

endmodule
