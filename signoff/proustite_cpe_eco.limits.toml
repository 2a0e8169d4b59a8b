# Proustite-CPE, ECO revision: the budgets that change

kind = "block"
kit = "ihp-sg13g2"

# sample input from the channelizer, north of the block in this revision
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]

# spectrum stream to the host interface
[[timing.port]]
name = ["spec_*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
