# Timing scenes and reports

# Read the fast corner
# The slow views are read by the setup script, the fast ones here from the
# same folders.
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
  read_liberty $lib
}

# Time both modes at both corners
# The scenes stand before the constraints are read, so that the port budgets
# find the clock arrivals of every scene.
set_mode func
set_mode shift
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs

# Read the constraints of both modes
proc read_modes {} {
  foreach mode {func shift} {
    set ::env(TIMING_MODE) $mode
    read_sdc -mode $mode $::env(FLOW_SDC)
  }
  set ::env(TIMING_MODE) func
  set_mode func
}
read_modes

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Report the worst setup and hold slack of each scene
proc report_scenes {} {
  foreach scene [get_scenes] {
    set line [format "%-12s" [get_name $scene]]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : "inf"}]
      append line [format "  %s %8.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
    puts $line
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
}

# List the names of the instances
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Report the cells that hold repair added since a list of names was taken
# A cell counts against the memories when a memory input is among the
# endpoints that it reaches.
proc report_hold_cells {before} {
  set memories [dict create]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set memories [$inst getName] 1
    }
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set at_memories 0
  foreach inst $added {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
      if {[dict exists $memories [get_full_name [get_cells -of_objects $endpoint]]]} {
        incr at_memories
        break
      }
    }
  }
  puts "Hold repair added [llength $added] cells, $at_memories of them ahead of memory inputs"
}
