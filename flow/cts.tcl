# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the clock gates between a gate and its clock port
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set gate [$driver getInst]
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      break
    }
    incr depth
    set net [[$gate findITerm CLK] getNet]
  }
  return $depth
}

# Place each clock gate beside its registers
# A gate goes to the median of the pins that it clocks, inner gates first, so
# that a unit's gate follows its register-group gates. The subtree below a gate
# then stays inside its unit, and the enable register, which sits in the same
# unit, reaches the gate over a short wire.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
foreach item [lsort -integer -decreasing -index 0 $gates] {
  set gate [lindex $item 1]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  set master [$gate getMaster]
  $gate setLocation \
    [expr {[lindex [lsort -integer $xs] $middle] - [$master getWidth] / 2}] \
    [expr {[lindex [lsort -integer $ys] $middle] - [$master getHeight] / 2}]
}
puts "Placed [llength $gates] clock gates beside their registers"
detailed_placement
check_placement

# Take the memories' clock pins off the tree
# The tree builder would balance the memories with the registers. They hang
# on an early tap of their own branch once the tree stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend memory_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# Build the tree
# The library's fanout limit of 8 holds on clock nets too, so no leaf buffer
# drives more than 8 registers.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
report_cts

# Time the ports from the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# List the nets of a clock branch down to its gates and registers
proc branch_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[branch_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# Find the driving pin of a clock net and where it stands
proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [get_ports [$bterm getName]] [$box xCenter] [$box yCenter]]
  }
  lassign [$driver getAvgXY] found x y
  return [list [get_pins [$driver getName]] $x $y]
}

# Read the late rising arrival at a pin in one scene
proc rise_arrival {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $report match late]} {
    error "no rising arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# Find the point a share of the way along an L from one point to another
# The L runs along x first, which keeps a chain from the channel's middle in
# the channel until it turns toward a memory's pin edge.
proc along {x0 y0 x1 y1 share dbu} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set run [expr {$share * $length}]
  if {$run <= abs($x1 - $x0)} {
    set x [expr {$x0 + ($x1 > $x0 ? $run : -$run)}]
    set y $y0
  } else {
    set x $x1
    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - abs($x1 - $x0))}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Hang the memories on early taps
# The memories' inputs need about 1 ns of hold at the slow corner, so each
# memory is clocked ahead of the registers by the lead below. The read paths
# gain the lead, and the input paths pay it out of their setup slack. Each
# memory takes a net of its own branch (its gate's, where it has one), led to
# the pin by a chain of buffers a fixed step apart. The tap is the one whose
# arrival, with the chain's buffers, comes latest without passing the aim.
# Memories on one tap share the chain's first buffer, since the unit gates
# that drive some taps are weak.
set lead $::env(CTS_MEMORY_LEAD)
set aim [expr {[mean_clock_arrival clk slow] - $lead}]
set buffer_cell $::env(CTS_MEMORY_BUFFER)
set buffer_delay $::env(CTS_MEMORY_BUFFER_DELAY)
set step [expr {$::env(CTS_MEMORY_BUFFER_STEP) * $dbu}]
puts [format "Memory clock aim %.3f ns at the slow corner, %.3f ns ahead of the registers' mean" $aim $lead]
set branch_cells {}
set heads [dict create]
foreach item $memory_clocks {
  lassign $item memory root
  set name [$memory getName]
  set iterm [$memory findITerm A_CLK]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set taps {}
  foreach net [branch_nets $root] {
    lassign [net_source $net] source x y
    set buffers [expr {1 + (abs($x - $pin_x) + abs($y - $pin_y)) / $step}]
    set arrival [rise_arrival $source slow]
    lappend taps [list [expr {$arrival + $buffers * $buffer_delay}] $net $x $y $buffers $arrival]
  }
  set taps [lsort -real -index 0 $taps]
  set chosen [lindex $taps 0]
  foreach tap $taps {
    if {[lindex $tap 0] <= $aim} {
      set chosen $tap
    }
  }
  lassign $chosen expected tap x y buffers arrival
  if {[dict exists $heads [$tap getName]]} {
    $iterm connect [dict get $heads [$tap getName]]
  } else {
    $iterm connect $tap
    lappend branch_cells [insert_buffer -buffer_cell $::env(CTS_MEMORY_HEAD) -load_pins [get_pins $name/A_CLK] \
      -location [along $x $y $pin_x $pin_y 0.0 $dbu] -buffer_name clock_tap -net_name clock_tap]
    dict set heads [$tap getName] [$iterm getNet]
  }
  for {set index 1} {$index < $buffers} {incr index} {
    lappend branch_cells [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/A_CLK] \
      -location [along $x $y $pin_x $pin_y [expr {double($index) / ($buffers - 1)}] $dbu] \
      -buffer_name ${name}_clock_chain -net_name ${name}_clock_chain]
  }
  puts [format "%-24s tap %-28s at %.3f ns, %d buffers" $name [$tap getName] $arrival $buffers]
}
repair_clock_nets
detailed_placement

# Delay the memories that come ahead of the aim
estimate_parasitics -placement
foreach item $memory_clocks {
  set name [[lindex $item 0] getName]
  set pin [get_pins $name/A_CLK]
  lassign [[[lindex $item 0] findITerm A_CLK] getAvgXY] found pin_x pin_y
  set padding 0
  while {[rise_arrival $pin slow] < $aim - $buffer_delay / 2 && $padding < 8} {
    lappend branch_cells [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    incr padding
    estimate_parasitics -placement
  }
  if {$padding > 0} {
    puts [format "%-24s %d delay buffers" $name $padding]
  }
}
set_dont_touch $branch_cells
detailed_placement
check_placement

# Report the tree
estimate_parasitics -placement
report_clock_latency -clocks clk
foreach scene {slow fast} {
  puts [format "Mean clk arrival at the %s corner: %.3f ns" $scene [mean_clock_arrival clk $scene]]
  foreach item $memory_clocks {
    set name [[lindex $item 0] getName]
    puts [format "  %-24s %.3f ns" $name [rise_arrival [get_pins $name/A_CLK] $scene]]
  }
}

write_db $::env(FLOW_TO).odb
