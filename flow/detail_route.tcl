# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Route the nets
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(FLOW_TO).drc.rpt \
  -verbose 1

# Check the wires
check_antennas -report_file $::env(FLOW_TO).antenna.rpt
puts "Router violations left: [detailed_route_num_drvs]"

write_db $::env(FLOW_TO).odb
