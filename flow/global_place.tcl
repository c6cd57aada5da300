# Global placement

source [file join [file dirname [info script]] setup.tcl]

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Stop on untimed endpoints
# A register or output that no clock or delay reaches would be placed blind.
check_setup -unconstrained_endpoints -verbose > $::env(FLOW_TO).setup.rpt
set untimed [regexp -all -line {^ *\S} [read [open $::env(FLOW_TO).setup.rpt]]]
if {$untimed > 0} {
  error "unconstrained endpoints, see $::env(FLOW_TO).setup.rpt"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
