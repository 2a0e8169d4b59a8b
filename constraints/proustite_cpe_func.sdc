# Proustite-CPE functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The chip holds scan_mode low in functional operation, so every clock gate
# and reset synchroniser works as in the application.
set_case_analysis 0 [get_ports scan_mode]
# The chip holds scan_en low in functional operation, so every flop
# captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Pick the sample and spectrum budgets of the revision
# CPE_REVISION, a Tcl or an environment variable, selects the ECO
# revision's budgets. Without it the base revision's apply.
if {[info exists ::CPE_REVISION]} {
  set budget_revision $::CPE_REVISION
} elseif {[info exists ::env(CPE_REVISION)]} {
  set budget_revision $::env(CPE_REVISION)
} else {
  set budget_revision base
}
switch $budget_revision {
  base {
    set sample_input_delay 4.5
    set spectrum_output_delay 4.0
  }
  eco {
    set sample_input_delay 5.5
    set spectrum_output_delay 5.0
  }
  default {
    error "CPE_REVISION is $budget_revision, not base or eco"
  }
}

# Sample input and spectrum ready
set main_clock [at_mean_arrival clk]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$main_clock -max $sample_input_delay $sample_inputs
set_input_delay {*}$main_clock -min 0.0 $sample_inputs
set_input_delay {*}$main_clock -max 4.5 [get_ports spec_ready]
set_input_delay {*}$main_clock -min 0.0 [get_ports spec_ready]

# Estimate and spectrum outputs
set estimate_outputs [get_ports {est_valid est_data[*]}]
set spectrum_outputs [get_ports {spec_valid spec_power[*] spec_bin[*]}]
set_output_delay {*}$main_clock -max 4.0 $estimate_outputs
set_output_delay {*}$main_clock -min 0.0 $estimate_outputs
set_output_delay {*}$main_clock -max $spectrum_output_delay $spectrum_outputs
set_output_delay {*}$main_clock -min 0.0 $spectrum_outputs

# Register ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Reset inputs
# Both resets assert asynchronously and are released through a synchroniser
# in their own domain. Bound the port to the synchroniser at one clk period
# so that assertion reaches every first stage within a cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchroniser takes the release, so no hold check applies at the port.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Each crossing is a toggle handshake whose data is held stable until the
# acknowledge returns. Bound the data and the request to one clk period so
# that both settle before the two-flop synchroniser passes the request.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound for status and acknowledge, which travel back to ring_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same for the paths back to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports
# The scan data pins stay timed in this mode, so the chain ends get the
# 5 ns budget of shift mode, although they carry no functional data.
set main_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main_clock -max 5.0 $main_scan
set_input_delay {*}$main_clock -min 0.0 $main_scan
set_output_delay {*}$main_clock -max 5.0 $main_scan_out
set_output_delay {*}$main_clock -min 0.0 $main_scan_out
set_input_delay {*}$ring_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]
