# Global placement

source [file join [file dirname [info script]] setup.tcl]

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Stop on untimed endpoints
# A register or output that no clock or delay reaches would be placed blind.
# Pins on no net are left out: the scan inputs float until the chains are
# stitched after this stage.
set report $::env(FLOW_TO).setup.rpt
check_setup -unconstrained_endpoints -verbose > $report
set untimed {}
foreach line [split [read [set file [open $report]]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  lappend untimed $name
}
close $file
puts "Unconstrained endpoints on a net: [llength $untimed]"
if {[llength $untimed] > 0} {
  error "unconstrained endpoints, first [lindex $untimed 0], see $report"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
