# Proustite-CPE, block level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this is a ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# ring clock, functional, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# sample input from the channelizer
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

# spectrum stream to the host interface
[[timing.port]]
name = ["spec_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# estimate bus to the acquisition controller
[[timing.port]]
name = ["est_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# register ring, in the ring clock's domain
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained frame period: at most 6 x (4096/P + 13) cycles, P from 2 to 4
[[goal]]
figure = "frame_cycles_margin"
value = "6 * (4096 / bench_points_per_cycle + 13) - bench_frame_cycles"
min = 0

[[goal]]
figure = "bench_points_per_cycle"
min = 2
max = 4

# outline fixed at RTL freeze: 3,130 x 2,408 um, 1.3 to 1 wide, for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7537040
