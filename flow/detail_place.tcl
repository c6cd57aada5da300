# Detailed placement

source [file join [file dirname [info script]] setup.tcl]

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, capacitance and fanout
# The slew limit is kept well under the library's 2.5 ns, which lets long
# datapath nets through with over a nanosecond of edge. The func constraints
# hold scan_en and scan_mode at 0, and repair leaves a net under case analysis
# with all its loads, over the fanout limit. The case analysis is lifted for
# the repair and set again, as the constraints set it, for the reports.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 $test_ports
global_connect

# Legalize
detailed_placement
improve_placement
check_placement

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).paths.rpt

# Name the unit of a pin or port
# Flattened instance names join the levels with a dot or a slash.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set split [string last / $name]
  if {$split < 0} {
    return port
  }
  set path [split [string range $name 0 [expr {$split - 1}]] ./]
  if {[llength $path] == 1} {
    return top
  }
  return [lindex $path 0]
}

# Report the late paths by unit
# Each endpoint within a nanosecond of failing counts once, under the units of
# its start and end, so that units short of a pipeline stage show before they
# fail.
set near 1.0
set by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $near] {
  set key "[unit_of [get_full_name [$path_end startpoint]]] -> [unit_of [get_full_name [$path_end pin]]]"
  set slack [expr {[$path_end slack] * 1e9}]
  if {[dict exists $by_unit $key]} {
    lassign [dict get $by_unit $key] count worst example
    dict set by_unit $key [list [incr count] [expr {min($worst, $slack)}] \
      [expr {$slack < $worst ? [get_full_name [$path_end pin]] : $example}]]
  } else {
    dict set by_unit $key [list 1 $slack [get_full_name [$path_end pin]]]
  }
}
set report [open $::env(FLOW_TO).units.rpt w]
puts $report [format "%-40s %8s %10s  %s" "from unit -> to unit" endpoints "worst ns" "worst endpoint"]
foreach key [lsort -command {apply {{a b} {
    upvar by_unit by_unit
    expr {[lindex [dict get $by_unit $a] 1] < [lindex [dict get $by_unit $b] 1] ? -1 : 1}
  }}} [dict keys $by_unit]] {
  lassign [dict get $by_unit $key] count worst example
  puts $report [format "%-40s %8d %10.3f  %s" $key $count $worst $example]
}
close $report
puts "Endpoints under $near ns of slack by unit:"
puts [read [set file [open $::env(FLOW_TO).units.rpt]]]
close $file

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
