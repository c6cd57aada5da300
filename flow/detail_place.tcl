# Detailed placement

source [file join [file dirname [info script]] setup.tcl]

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
improve_placement
check_placement

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).paths.rpt

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
