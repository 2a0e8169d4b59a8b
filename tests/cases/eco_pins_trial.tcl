# ECO pin move on a copy of the start

# Move the sample pins of the ECO revision on the base's final database,
# as the ECO stage does before its repair, and keep the result
read_db $::env(ECO_START)
source flow/eco_pins.tcl
write_db $::env(TRIAL_ODB)
puts "eco_pins_trial: wrote $::env(TRIAL_ODB)"
