# Timing repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]

# Buffer the ports that meet logic
# Each port that switches needs a buffer between it and the logic. The new
# buffers are kept out of the repairs below, which would take them out again.
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net \
      -buffer_name port_buffer -net_name port_buffer]
  } else {
    lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $port \
      -buffer_name port_buffer -net_name port_buffer]
  }
}
set_dont_touch $port_buffers
puts "Buffered [llength $port_buffers] ports"

set test_ports [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# Both modes hold scan_en and scan_mode by case analysis, and repair leaves a
# net under case analysis with all its loads. The cases are lifted for the
# repair, so that scan_en keeps its own buffer tree to every scan flop and
# clock gate, and set again by reading the constraints.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
read_modes
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold at both corners and in both modes
# The shift mode's scenes carry the scan paths from each flop to the next
# one's scan input.
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_hold_cells $before

# Legalize
detailed_placement
check_placement

# Report timing
estimate_parasitics -placement
report_scenes
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).hold.rpt

write_db $::env(FLOW_TO).odb
