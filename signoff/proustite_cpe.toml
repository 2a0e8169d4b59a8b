# Proustite-CPE, base revision
include = ["signoff/proustite_cpe.limits.toml", "signoff/proustite_cpe.power.toml"]
design = "design.json"
patience = 4

# The final layout is the timing ECO's (variant repair) on the routed base
# variant. '-D variant=base' judges, or extracts, the routed base itself.
[vars]
variant = "repair"

[files]
synth = "build/orfs/results/ihp-sg13g2/proustite_cpe/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/proustite_cpe/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/proustite_cpe/$variant/6_final.gds"

# Power at the workload, at least 10 percent below release 1.0 (46.55 mW)
[[goal]]
figure = "power_mw"
max = 41.9

# Scan ports, timed in both modes against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The functional budgets hold in scan shift too, where the locked limits name only func
[[timing.port]]
name = ["smp_*", "spec_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["est_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/proustite_cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/proustite_cpe_shift.sdc"]

# Scan chains are stitched after placement onto the RTL's scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches eight chains after global placement"

# Crossings between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.command_request", "u_ring_sync.command_acknowledge", "u_ring_sync.status_request", "u_ring_sync.status_acknowledge"]
reason = "toggle request and acknowledge of the command and status handshakes, each into a two-flop cpe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.command_config", "u_ring_sync.command_table_data", "u_ring_sync.command_table_address", "u_ring_sync.held_kind"]
reason = "the ring half loads the command one ring_clk edge before its request toggle and holds it until the acknowledge returns; clk takes it only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.status_sent"]
reason = "the clk half loads the status one clk edge before its request toggle and holds it until the acknowledge returns; ring_clk copies it only on the synchronised toggle"

# Each reset pin feeds its own reset synchroniser and a two-flop synchroniser in the other domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assert, release through cpe_reset_sync; the other domain sees the pin through cpe_sync to stop its half of the crossings"

# Committed pin order, which make signoff writes again from the final layout before this run
[[rebuilt]]
committed = "doc/pins/proustite_cpe.csv"
built = "build/views/proustite_cpe/proustite_cpe_pins.csv"
