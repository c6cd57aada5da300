# ECO timing repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]

# Time the routed patch with extracted parasitics
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_TO).spef
read_spef $::env(FLOW_TO).spef
report_scenes

# Repair setup and hold at both corners and in both modes
# Only endpoints below the margins are repaired, so that the routed layout
# keeps every cell that meets timing.
set before [instance_names]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$::env(ECO_METAL_ONLY)} {
  puts "Metal-only change: no repair"
  report_worst_slack -max
  report_worst_slack -min
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# List what repair changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    puts "Repair added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    puts "Repair resized $name to [[$inst getMaster] getName]"
  }
}
puts "Repair changed [llength $changed] cells"

# Legalize and reroute what changed
# Unchanged cells are locked, so that only new and resized cells move.
set touched [dict create]
if {[llength $changed]} {
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(FLOW_TO).drc.rpt \
    -verbose 1
  puts "Router violations left: [detailed_route_num_drvs]"
}
puts "Nets rerouted by repair: [dict size $touched]"

write_db $::env(FLOW_TO).odb
