# Share of flops behind clock gates

set netlist $::env(GATED_NETLIST)
set report $::env(GATED_REPORT)
set top mwf_engine
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set min_share 90.0

proc fail {message} {
  puts "gated share: FAIL $message"
  exit 1
}

if {![file readable $netlist]} {
  fail "missing netlist $netlist"
}
puts "gated share: reading $netlist"

# Read the netlist with the cells' and memories' timing models
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {256x32 512x64 256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design $top

# Trace a clock net back to its port
# The result is the port, whether a clock gate was passed, and what stopped the trace if no port was reached.
# Buffers and inverters are passed through, a gate is passed from GCLK to CLK, and any other driver stops it.
set sources [dict create]
proc clock_source {net} {
  global sources gate_cells
  set name [get_full_name $net]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] == 1 && [llength $drivers] == 0} {
    set result [list [get_full_name $ports] 0 ""]
  } elseif {[llength $ports] + [llength $drivers] != 1} {
    set result [list "" 0 "net $name has [expr {[llength $ports] + [llength $drivers]}] drivers"]
  } else {
    set cell [get_cells -of_objects $drivers]
    set ref [get_property $cell ref_name]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$ref in $gate_cells} {
      set upstream [clock_source [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]
      set result [lreplace $upstream 1 1 1]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set result [clock_source [get_nets -of_objects $input]]
    } else {
      set result [list "" 0 "$ref [get_full_name $cell] drives $name"]
    }
  }
  dict set sources $name $result
  return $result
}

# Count the flops by clock
# Memories have clock arcs too and are left out, since only flops count.
set counts [dict create]
set ungated {}
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    continue
  }
  incr flops
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "clock pin [get_full_name $pin] is not connected"
  }
  lassign [clock_source $net] port gated stop
  if {$port eq ""} {
    set port "(no port: $stop)"
  }
  dict incr counts "$port flops"
  if {$gated} {
    dict incr counts "$port gated"
  } else {
    lappend ungated "[get_full_name $cell] $port"
  }
}
if {$flops == 0} {
  fail "no flops in $netlist"
}

# Report each clock and the whole
set channel [open $report w]
puts $channel "Flops behind clock gates in $netlist"
puts $channel ""
set total_gated 0
foreach key [lsort [dict keys $counts "* flops"]] {
  set port [string range $key 0 end-6]
  set count [dict get $counts $key]
  set gated [expr {[dict exists $counts "$port gated"] ? [dict get $counts "$port gated"] : 0}]
  incr total_gated $gated
  set line [format "%-10s %6d flops %6d gated %6.1f%%" $port $count $gated [expr {100.0 * $gated / $count}]]
  puts $channel $line
  puts "gated share: $line"
}
set share [expr {100.0 * $total_gated / $flops}]
set line [format "%-10s %6d flops %6d gated %6.1f%%" all $flops $total_gated $share]
puts $channel $line
puts $channel ""
puts $channel "Ungated flops"
foreach entry [lsort $ungated] {
  puts $channel "  $entry"
}
close $channel
puts "gated share: $line, ungated flops listed in $report"

if {$share < $min_share} {
  fail [format "%.1f%% of flops behind clock gates, at least %.0f%% needed" $share $min_share]
}
puts [format "gated share: PASS %.1f%% of %d flops behind clock gates" $share $flops]
