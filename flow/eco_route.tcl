# ECO detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Route the nets that the patch touched
# The router keeps every other wire and works only where guides changed.
proc route {report} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report \
    -verbose 1
}
route $::env(FLOW_TO).drc.rpt

# Repair antennas on the new wires
# Each round puts diodes on the nets that break the rule and routes again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(FLOW_TO).antenna.rpt]
  puts "Antenna round $round: $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  route $::env(FLOW_TO).drc.rpt
}
puts "Router violations left: [detailed_route_num_drvs]"

write_db $::env(FLOW_TO).odb
