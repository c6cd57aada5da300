# Global route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Leave room on the crowded layers
# Metal2 carries most pin access and Metal3 the short horizontal hops, so
# their global capacity is cut furthest, which speeds up detailed routing.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the nets
global_route -congestion_report_file $::env(FLOW_TO).congestion.rpt

# Repair antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_antennas -report_file $::env(FLOW_TO).antenna.rpt

# Repair timing on the global routes
# The routes of changed nets are updated at the end of the edits.
estimate_parasitics -global_routing
report_scenes
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_hold_cells $before
detailed_placement
global_route -end_incremental
global_connect
check_placement

# Report timing
estimate_parasitics -global_routing
report_scenes
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).hold.rpt

write_db $::env(FLOW_TO).odb
