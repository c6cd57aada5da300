# Clock trunk power at the typical corner

set corner typ_1p20V_25C
set supply 1.2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cells {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set activity [expr {[info exists ::env(CLOCK_ACTIVITY)] ? $::env(CLOCK_ACTIVITY) : ""}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set lines {}

proc fail {message} {
  puts "clock_power: FAIL $message"
  exit 1
}

proc line {text} {
  lappend ::lines $text
  puts $text
}

# Check the inputs
foreach input [list $::env(CLOCK_DB) $::env(CLOCK_SDC) {*}$activity {*}$spef] {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}

# Read the kit at the typical corner and the layout
puts "clock_power: reading $::env(CLOCK_DB)"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach cell $sram_cells {
  read_liberty $kit/sg13g2_sram/lib/${cell}_$corner.lib
}
read_db $::env(CLOCK_DB)
set ::env(TIMING_MODE) func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Load the parasitics
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted [file tail $spef]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Trace the trunk
set ::clock_report_library 1
source [file join [file dirname [info script]] .. .. scripts clock_report.tcl]
set trunk [clock_report::trace_trunk]
set nets [dict get $trunk nets]
puts "clock_power: [llength $nets] trunk nets, [llength [dict get $trunk buffers]] buffers"

# Give each net its activity
# With a run's activity, each pin on a net takes the net's toggle density and
# duty, as the power runs give them. Without one, the trunk toggles twice in
# every clock period.
set density [dict create]
if {$activity ne ""} {
  set scope $::env(CLOCK_SCOPE)
  set channel [open $activity]
  set duration 0
  set saif_path {}
  set matched [dict create]
  set missing {}
  while {[gets $channel text] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $text -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $text -> name]} {
      lappend saif_path $name
      continue
    }
    if {[string trim $text] eq "(NET"} {
      lappend saif_path NET
      continue
    }
    if {[string trim $text] eq ")"} {
      set saif_path [lrange $saif_path 0 end-1]
      continue
    }
    if {[join $saif_path /] ne "$scope/NET"} {
      continue
    }
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $text -> name low high unknown toggles]} {
      fail "unreadable line of $activity: $text"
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
    dict set matched $name 1
    set toggles_per_ns [expr {$toggles / ($duration * 1e-3)}]
    set duty [expr {($low + $high) > 0 ? double($high) / ($low + $high) : 0.5}]
    dict set density $name $toggles_per_ns
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $toggles_per_ns -duty $duty
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $toggles_per_ns -duty $duty
    }
  }
  close $channel
  if {[dict size $matched] == 0} {
    fail "$activity has no nets under $scope"
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] nets of $activity are not in the design, first [lrange $missing 0 4]"
  }
  set silent 0
  foreach net [get_nets *] {
    if {![dict exists $matched [get_full_name $net]] && [llength [get_pins -quiet -of_objects $net]] > 0} {
      incr silent
    }
  }
  if {$silent > 0} {
    fail "$silent nets of the design have no activity in $activity"
  }
  set source "[file tail $activity] over [format %.1f [expr {$duration * 1e-6}]] us"
} else {
  set period [get_property [get_clocks clk] period]
  set toggles_per_ns [expr {2.0 / $period}]
  foreach net $nets {
    set name [$net getName]
    dict set density $name $toggles_per_ns
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $toggles_per_ns -duty 0.5
    }
  }
  set_power_activity -input_ports [get_ports clk] -density $toggles_per_ns -duty 0.5
  set source "clk at full rate, [format %.4f $toggles_per_ns] toggles per ns"
}
line "power layout $::env(CLOCK_DB) corner $corner wires $wires activity $source"

# Read the power of a list of cells
proc cell_power {names} {
  set found [dict create]
  if {[llength $names] == 0} {
    return $found
  }
  with_output_to_variable text [list report_power -instances [get_cells $names] -format json -digits 8]
  foreach {-> name internal switching leakage total} [regexp -all -inline \
      {"name": "([^"]+)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": ([^\s,]+)} $text] {
    dict set found $name [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
  }
  if {[dict size $found] != [llength [lsort -unique $names]]} {
    fail "report_power gave [dict size $found] of [llength $names] cells"
  }
  return $found
}

proc add {sum values} {
  if {$sum eq ""} {
    return $values
  }
  lmap a $sum b $values {expr {$a + $b}}
}

# Sum the trunk buffers by role and cell
set buffer_names [lmap inst [dict get $trunk buffers] {$inst getName}]
set buffer_power [cell_power $buffer_names]
set parts [dict create]
set counts [dict create]
set buffers_total {0 0 0 0}
foreach inst [dict get $trunk buffers] {
  set key "[clock_report::buffer_role $trunk $inst] [[$inst getMaster] getName]"
  set values [dict get $buffer_power [$inst getName]]
  dict set parts $key [add [expr {[dict exists $parts $key] ? [dict get $parts $key] : ""}] $values]
  dict incr counts $key
  set buffers_total [add $buffers_total $values]
}
foreach key [lsort -dictionary [dict keys $parts]] {
  line [format "power buffers %s %s count %d internal %.5f switching %.5f leakage %.6f total %.5f mW" \
    {*}$key [dict get $counts $key] {*}[dict get $parts $key]]
}
line [format "power buffers all count %d internal %.5f switching %.5f leakage %.6f total %.5f mW" \
  [llength $buffer_names] {*}$buffers_total]
set ranked [lmap inst [dict get $trunk buffers] {
  list [lindex [dict get $buffer_power [$inst getName]] 3] $inst
}]
foreach item [lsort -real -decreasing -index 0 $ranked] {
  lassign $item total inst
  line [format "power buffer %s %s %s %.5f mW" [$inst getName] [[$inst getMaster] getName] \
    [clock_report::buffer_role $trunk $inst] $total]
}

# Split the trunk nets' switching into wire and pins
# A buffer's switching power is that of the net it drives, so the wire's share
# follows the net's wire capacitance. The port's net has no driver and is
# priced from its capacitance, as the power runs price it.
set wire_mw 0.0
set pin_mw 0.0
set wire_um 0.0
foreach net $nets {
  set name [$net getName]
  set timer_net [get_nets $name]
  set total [get_property $timer_net capacitance]
  set wire [get_property $timer_net wire_capacitance]
  set driver [dict get $trunk drivers $net]
  if {$driver eq ""} {
    set switching [expr {0.5 * $total * 1e-12 * $supply * $supply * [dict get $density $name] * 1e9 * 1e3}]
    set port_mw $switching
  } else {
    set switching [lindex [dict get $buffer_power [$driver getName]] 1]
  }
  if {$total > 0} {
    set wire_mw [expr {$wire_mw + $switching * $wire / $total}]
    set pin_mw [expr {$pin_mw + $switching * (1 - $wire / $total)}]
  }
}
line [format "power trunk nets %d wire %.5f mW pins %.5f mW port net %.5f mW" [llength $nets] $wire_mw $pin_mw $port_mw]

# Sum the trunk's sinks by kind
# Their power needs the run's activity of their other pins too.
if {$activity ne ""} {
  foreach kind {gate flop memory other} {
    set names [lsort -unique [lmap sink [dict get $trunk sinks] {
      expr {[lindex $sink 0] eq $kind ? [[[lindex $sink 1] getInst] getName] : [continue]}
    }]]
    set sum {0 0 0 0}
    dict for {name values} [cell_power $names] {
      set sum [add $sum $values]
    }
    line [format "power sinks %s count %d internal %.5f switching %.5f leakage %.6f total %.5f mW" $kind [llength $names] {*}$sum]
  }
}
set trunk_mw [lindex $buffers_total 3]
line [format "power trunk buffers %.5f mW with their nets, port net %.5f mW outside the cells' figure" $trunk_mw $port_mw]

# Report the design's figures and its largest cells
if {$activity ne ""} {
  with_output_to_variable text {report_power -format json -digits 8}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp [format {"%s": \{[^\}]*"total": ([-+.e0-9]+)} $group] $text -> value]} {
      fail "no group $group in report_power"
    }
    set group_mw($group) [expr {$value * 1e3}]
  }
  set cells_mw [expr {$group_mw(Total) - $group_mw(Macro) - $group_mw(Pad)}]
  line [format "power design cells %.5f mW clock group %.5f mW sequential %.5f mW combinational %.5f mW macros %.5f mW" \
    $cells_mw $group_mw(Clock) $group_mw(Sequential) $group_mw(Combinational) $group_mw(Macro)]
  line [format "power trunk share %.1f%% of the cells" [expr {100.0 * $trunk_mw / $cells_mw}]]

  set kinds [dict create]
  foreach inst [dict get $trunk buffers] {
    dict set kinds [$inst getName] "trunk [clock_report::buffer_role $trunk $inst]"
  }
  foreach sink [dict get $trunk sinks] {
    dict set kinds [[[lindex $sink 1] getInst] getName] "sink [lindex $sink 0]"
  }
  with_output_to_variable text {report_power -highest_power_instances 40 -digits 8}
  set rank 0
  foreach item [split $text \n] {
    if {[regexp {^\s*([-+.e0-9]+)\s+([-+.e0-9]+)\s+([-+.e0-9]+)\s+([-+.e0-9]+)\s+(\S+)$} $item -> internal switching leakage total name]} {
      incr rank
      set cell [get_property [get_cells $name] ref_name]
      set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "other"}]
      line [format "power top %d %s %s %s %.5f mW" $rank $name $cell [string map {" " _} $kind] [expr {$total * 1e3}]]
    }
  }
  if {$rank != 40} {
    fail "read $rank of the 40 largest cells"
  }
}

# Estimate idle power from the trunk
# The rest of idle power is taken as release 2.0's.
if {[info exists ::env(CLOCK_IDLE_MW)] && $::env(CLOCK_IDLE_MW) ne ""} {
  set rest [expr {$::env(CLOCK_IDLE_MW) - $::env(CLOCK_IDLE_TRUNK_MW)}]
  line [format "estimate trunk %.4f mW, clk at full rate with wires %s" $trunk_mw $wires]
  line [format "estimate rest %.4f mW, assumed equal to release 2.0's idle after traffic (%.4f mW) less its trunk (%.4f mW)" \
    $rest $::env(CLOCK_IDLE_MW) $::env(CLOCK_IDLE_TRUNK_MW)]
  line [format "estimate idle %.4f mW of standard cells at the typical corner, port net %.4f mW besides" \
    [expr {$trunk_mw + $rest}] $port_mw]
}

set channel [open $::env(CLOCK_POWER_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts "clock_power: wrote $::env(CLOCK_POWER_REPORT)"
