# Proustite-CPE, base revision
include = "signoff/proustite_cpe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/proustite_cpe/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/proustite_cpe/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/proustite_cpe/base/6_final.gds"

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
