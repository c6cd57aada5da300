# Power of one testbench run

set run $::env(POWER_RUN)
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set result $::env(POWER_RESULT)
set corner typ_1p20V_25C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

proc fail {message} {
  puts "power $::run: FAIL $message"
  exit 1
}

# Check the inputs
if {$stage ni {synth placed routed}} {
  fail "unknown netlist stage '$stage', expected synth, placed or routed"
}
set inputs [list $activity $::env(POWER_WINDOW) $::env(POWER_SDC) $::env(POWER_NETLIST)]
if {$stage ne "synth"} {
  lappend inputs $::env(POWER_LAYOUT)
}
if {$stage eq "routed"} {
  lappend inputs $::env(POWER_SPEF)
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}
puts "power $run: $stage netlist $::env(POWER_NETLIST), activity $activity"

# Read the window
set window [dict create]
set channel [open $::env(POWER_WINDOW)]
while {[gets $channel line] >= 0} {
  dict set window [lindex [split $line] 0] [join [lrange [split $line] 1 end]]
}
close $channel
foreach key {run cycles frames period_ps note} {
  if {![dict exists $window $key]} {
    fail "no $key in the window file $::env(POWER_WINDOW)"
  }
}
if {[dict get $window run] ne $run} {
  fail "$::env(POWER_WINDOW) is the window of [dict get $window run]"
}

# Read the cells and memories at the typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach cell $sram_cells {
  read_liberty $kit/sg13g2_sram/lib/${cell}_$corner.lib
}

# Read the design
if {$stage eq "synth"} {
  read_verilog $::env(POWER_NETLIST)
  link_design mwf_engine
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach cell $sram_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
  }
  read_def $::env(POWER_LAYOUT)
}

set ::env(TIMING_MODE) func
read_sdc $::env(POWER_SDC)

# Load the parasitics
# The synthesized netlist has no wires, so its nets count pin loads only.
if {$stage eq "routed"} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  set wires "extracted from the routed layout"
} elseif {$stage eq "placed"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
} else {
  set wires "none, pin loads only"
}
puts "power $run: wires $wires"

# Give each net's activity to every pin on it
# The simulator writes activity by net, since it does not descend into the kit's cell models, so each pin on a net
# takes the net's toggle density and duty. read_saif is not used, because it annotates pins only and would reach
# no net of this flat netlist but the ports.
# Unknown time counts toward neither level. The duty is T1 over the known time (0.5 for a net unknown throughout),
# and the density is TC over the window, in which the simulator counts no change into or out of X. read_saif
# would take T1 over the whole window, which counts unknown time as low.
set channel [open $activity]
set duration 0
set saif_path {}
set nets 0
set missing {}
set matched [dict create]
set annotated [dict create]
set port_density [dict create]
set unknown_time 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend saif_path $name
    continue
  }
  if {[string trim $line] eq "(NET"} {
    lappend saif_path NET
    continue
  }
  if {[string trim $line] eq ")"} {
    set saif_path [lrange $saif_path 0 end-1]
    continue
  }
  if {[join $saif_path /] ne "$scope/NET"} {
    continue
  }
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
    fail "unreadable line of $activity: $line"
  }
  if {$duration == 0} {
    fail "$activity has no DURATION ahead of its nets"
  }
  set name [regsub -all {\\(.)} $name {\1}]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  incr nets
  dict set matched $name 1
  incr unknown_time $unknown
  set density [expr {$toggles / ($duration * 1e-3)}]
  set duty [expr {($low + $high) > 0 ? double($high) / ($low + $high) : 0.5}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
    foreach pin $pins {
      dict set annotated $pin 1
    }
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
    dict set port_density $name $density
  }
}
close $channel

# Check that the activity fits the design
if {$nets == 0} {
  fail "$activity has no nets under $scope"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] nets of $activity are not in the design, first [lrange $missing 0 4]"
}
set silent {}
foreach net [get_nets *] {
  if {![dict exists $matched [get_full_name $net]] && [llength [get_pins -quiet -of_objects $net]] > 0} {
    lappend silent [get_full_name $net]
  }
}
if {[llength $silent] > 0} {
  fail "[llength $silent] nets of the design have no activity in $activity, first [lrange $silent 0 4]"
}
set pin_count [llength [get_pins *]]
puts [format "power %s: %d nets over %.1f us, %d of %d pins annotated" $run $nets [expr {$duration * 1e-6}] \
  [dict size $annotated] $pin_count]
set unknown_share [expr {100.0 * $unknown_time / (double($nets) * $duration)}]
puts [format "power %s: nets unknown for %.3f%% of the window" $run $unknown_share]

# Estimate the clock port nets
# No cell drives a net from a port, so the report leaves out its switching power. Until the clock tree is built,
# the port drives every unit gate and ungated flop directly.
set supply 1.2
set clock_port_mw 0.0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {![dict exists $port_density $name]} {
      fail "$activity has no activity for the clock port $name"
    }
    set load [get_property [get_nets $name] capacitance]
    set mw [expr {0.5 * $load * 1e-12 * $supply * $supply * [dict get $port_density $name] * 1e9 * 1e3}]
    set clock_port_mw [expr {$clock_port_mw + $mw}]
    puts [format "power %s: clock port net %s, %.4f pF, %.4f mW not in the report" $run $name $load $mw]
  }
}

# Report the power
set report [file rootname $result]
report_power -digits 4 > $report.rpt
report_power -highest_power_instances 40 -digits 4 > $report.instances.rpt
report_power -format json -digits 6 > $report.report.json
set channel [open $report.report.json]
set text [read $channel]
close $channel

# Read each group's figures
set groups {Sequential Combinational Clock Macro Pad Total}
set kinds {internal switching leakage total}
set figures [dict create]
foreach group $groups {
  if {![regexp [format {"%s": \{([^\}]*)\}} $group] $text -> body]} {
    fail "no group $group in $report.report.json"
  }
  foreach kind $kinds {
    if {![regexp [format {"%s": ([-+.e0-9]+)} $kind] $body -> value]} {
      fail "no $kind figure of $group in $report.report.json"
    }
    dict set figures $group $kind [expr {$value * 1e3}]
  }
}

# Take the macros off
foreach kind $kinds {
  dict set figures Cells $kind [expr {[dict get $figures Total $kind] - [dict get $figures Macro $kind] \
    - [dict get $figures Pad $kind]}]
}

# Write the result
set netlist_hash [lindex [exec sha256sum $::env(POWER_NETLIST)] 0]
set channel [open $result w]
puts $channel "\{"
puts $channel "  \"run\": \"$run\","
puts $channel "  \"stage\": \"$stage\","
puts $channel "  \"netlist\": \"$::env(POWER_NETLIST)\","
puts $channel "  \"netlist_sha256\": \"$netlist_hash\","
puts $channel "  \"wires\": \"$wires\","
puts $channel "  \"activity\": \"$activity\","
puts $channel "  \"duration_ns\": [expr {$duration * 1e-3}],"
puts $channel "  \"window_cycles\": [dict get $window cycles],"
puts $channel "  \"window_frames\": [dict get $window frames],"
puts $channel "  \"period_ps\": [dict get $window period_ps],"
puts $channel "  \"window_note\": \"[dict get $window note]\","
puts $channel "  \"corner\": \"$corner\","
puts $channel "  \"annotated_pins\": [dict size $annotated],"
puts $channel "  \"pins\": $pin_count,"
puts $channel [format "  \"unknown_pct\": %.4f," $unknown_share]
puts $channel [format "  \"clock_port_mw\": %.6f," $clock_port_mw]
puts $channel "  \"mw\": \{"
set lines {}
foreach group {Sequential Combinational Clock Macro Cells} {
  set values {}
  foreach kind $kinds {
    lappend values [format "\"%s\": %.6f" $kind [dict get $figures $group $kind]]
  }
  lappend lines "    \"$group\": \{[join $values {, }]\}"
}
puts $channel [join $lines ",\n"]
puts $channel "  \}"
puts $channel "\}"
close $channel

puts [format "power %s: standard cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f), macros %.4f mW" \
  $run [dict get $figures Cells total] [dict get $figures Cells internal] [dict get $figures Cells switching] \
  [dict get $figures Cells leakage] [dict get $figures Macro total]]
