# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_report_library 1
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the clock gates between a gate and its clock port
# The count passes through clock buffers.
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      incr depth
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}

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

# Move the unit gates to the hub
# The update, bank, solver and reciprocal square-root gates stay open for
# whole frames. They sit at the hub above the clock pin, early on the trunk,
# so that their long runs into the arm go behind the gate, where the wire
# stands still between frames. They are held there while the tree is built,
# since the tree builder would move them back toward their registers.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [[$clock_pin getBBox] xCenter]
set pin_y [[$clock_pin getBBox] yCenter]
set hub_x $pin_x
set hub_y [expr {round($::env(CTS_HUB_Y) * $dbu)}]
set hub_gates {}
foreach name $::env(CTS_TRUNK_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set master [$gate getMaster]
  $gate setLocation [expr {$hub_x - [$master getWidth] / 2}] [expr {$hub_y - [$master getHeight] / 2}]
  lappend hub_gates $gate
}
detailed_placement
foreach gate $hub_gates {
  $gate setPlacementStatus FIRM
}
puts "Moved [llength $hub_gates] unit gates to the hub"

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

# Take the trunk down
# The tree builder balances every first-level gate and ungated flop on the
# trunk, with its padding ahead of the gates, where it toggles every cycle.
# The trees behind the gates stay, and the trunk is laid again below.
set clock_net [[$block findBTerm clk] getNet]
set trunk_buffers {}
set trunk_sinks {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend trunk_buffers $inst
      lappend queue [[$inst findITerm X] getNet]
    } else {
      lappend trunk_sinks $iterm
    }
  }
}
foreach iterm $trunk_sinks {
  $iterm disconnect
  $iterm connect $clock_net
}
foreach inst $trunk_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Took down the trunk: [llength $trunk_buffers] buffers ahead of [llength $trunk_sinks] sinks"
foreach gate $hub_gates {
  $gate setPlacementStatus PLACED
}

# Add a clock buffer at a place
proc add_clock_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Group the trunk's sinks
# Gates and ungated flops are grouped apart, so that the flops can be
# delayed to the registers' arrival ahead of their own leaves while the
# gates stay early. The unit gates at the hub share a tap of their own. A
# tap drives at most a leaf's count of gates, since the tree builder leaves
# a tap of gates as it is; the flops' taps get trees.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set kind [expr {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "flop"}]
  if {[[$iterm getInst] getName] in $::env(CTS_TRUNK_GATES)} {
    set kind hub
  }
  lappend sinks [list $iterm $x $y $kind]
}
set radius [dict create gate [expr {$::env(CTS_GATE_TAP_RADIUS) * $dbu}] flop [expr {$::env(CTS_FLOP_TAP_RADIUS) * $dbu}] \
  hub [expr {$::env(CTS_GATE_TAP_RADIUS) * $dbu}]]
set groups {}
foreach sink [lsort -integer -index 1 $sinks] {
  lassign $sink iterm x y kind
  set index 0
  set found -1
  foreach group $groups {
    lassign $group group_kind leader_x leader_y
    if {$group_kind eq $kind && abs($leader_x - $x) + abs($leader_y - $y) <= [dict get $radius $kind] &&
        ($kind eq "flop" || [llength [lindex $group 3]] < $::env(CTS_CLUSTER_SIZE))} {
      set found $index
      break
    }
    incr index
  }
  if {$found < 0} {
    lappend groups [list $kind $x $y [list $sink]]
  } else {
    set group [lindex $groups $found]
    lset groups $found 3 [concat [lindex $group 3] [list $sink]]
  }
}

# Put a tap at the middle of each group
set taps {}
set index 0
foreach group $groups {
  lassign $group kind leader_x leader_y members
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set cell [expr {[llength $members] > $::env(CTS_CLUSTER_SIZE) ? $::env(CTS_TAP_BUFFER) : $::env(CTS_SMALL_TAP_BUFFER)}]
  set tap [add_clock_buffer $cell clock_${kind}_tap_$index $x $y]
  set net [[$tap findITerm X] getNet]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps [list $tap $kind $x $y [llength $members]]
  puts [format "Tap %-22s %4s %3d sinks at (%.0f, %.0f)" [$tap getName] $kind [llength $members] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}

# Lay the trunk
# A stem runs from the clock pin up to the hub in the arm's channel, and the
# unit gates' tap hangs on the root buffer beside it, since their registers
# are the latest of the tree. The other taps join the stem farthest first, each at the nearest buffer of the trunk laid so
# far, over an L with a buffer each step, so that nearer taps share the
# runs of the far ones.
set step [expr {$::env(CTS_TRUNK_STEP) * $dbu}]
set trunk_cell $::env(CTS_TRUNK_BUFFER)
set root [add_clock_buffer $::env(CTS_ROOT_BUFFER) clock_trunk_root $pin_x [expr {$pin_y + 10 * $dbu}]]
[$root findITerm A] connect $clock_net
set nodes [list [list $root $pin_x [expr {$pin_y + 10 * $dbu}]]]
set links [expr {max(1, int(($hub_y - $pin_y) / $step))}]
set driver $root
for {set link 1} {$link <= $links} {incr link} {
  set y [expr {$pin_y + ($hub_y - $pin_y) * $link / $links}]
  set node [add_clock_buffer $trunk_cell clock_trunk_stem_$link $pin_x $y]
  [$node findITerm A] connect [[$driver findITerm X] getNet]
  lappend nodes [list $node $pin_x $y]
  set driver $node
}
set ranked {}
foreach item $taps {
  lassign $item tap kind x y
  lappend ranked [list [expr {abs($x - $hub_x) + abs($y - $hub_y)}] $item]
}
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  lassign [lindex $entry 1] tap kind x y
  if {$kind eq "hub"} {
    [$tap findITerm A] connect [[$root findITerm X] getNet]
    continue
  }
  set nearest {}
  set distance {}
  foreach node $nodes {
    lassign $node inst node_x node_y
    set way [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance eq "" || $way < $distance} {
      set distance $way
      set nearest $node
    }
  }
  lassign $nearest driver node_x node_y
  set count [expr {int($distance / $step)}]
  for {set link 1} {$link <= $count} {incr link} {
    lassign [along $node_x $node_y $x $y [expr {double($link) / ($count + 1)}] 1] link_x link_y
    set node [add_clock_buffer $trunk_cell clock_trunk_[$tap getName]_$link $link_x $link_y]
    [$node findITerm A] connect [[$driver findITerm X] getNet]
    lappend nodes [list $node $link_x $link_y]
    set driver $node
  }
  [$tap findITerm A] connect [[$driver findITerm X] getNet]
}
global_connect
detailed_placement
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
puts "Laid the trunk with [llength $trunk_cells] buffers and taps"

# Keep each synchronizer's stages on one leaf
# The net between the stages is held from repair, so the stages share a
# buffer of their own and see the same edge.
foreach synchronizer $::env(CTS_SYNCHRONIZERS) {
  set pins [get_pins -quiet [list $synchronizer.first_q*/CLK $synchronizer.second_q*/CLK]]
  if {[llength $pins] != 2} {
    error "found [llength $pins] clock pins of synchronizer $synchronizer, expected 2"
  }
  lappend trunk_cells [get_full_name [insert_buffer -buffer_cell $::env(CTS_SYNCHRONIZER_BUFFER) -load_pins $pins -load_pins_on_diff_nets \
    -buffer_name clock_sync_leaf -net_name clock_sync_leaf]]
}
set_dont_touch [get_cells $trunk_cells]

# Build the leaves of the taps
# Taps with more sinks than a leaf may drive get a tree of their own. The
# trunk and the trees behind the gates stay as they are.
set leaf_nets {}
foreach item $taps {
  if {[lindex $item 4] > $::env(CTS_CLUSTER_SIZE)} {
    lappend leaf_nets [[[[lindex $item 0] findITerm X] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -buf_list $::env(CTS_TAP_TREE_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# Time the ports from the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Find the register clock pins below a clock net
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm X] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Delay the registers to their arrival
# The trunk reaches its sinks early. The delay goes behind each first-level
# gate, where it stands still while the gate is closed, and ahead of the
# leaves of the ungated flops, so that every register keeps the arrival that
# the port budgets and the memories' lead were set against. The ungated flops
# take delay cells first, which toggle for less than a chain of buffers, and
# a last pass trims every group with single buffers.
set register_aim $::env(CTS_REGISTER_ARRIVAL)
set pad_groups {}
foreach iterm $trunk_sinks {
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend pad_groups [list [$inst findITerm GCLK] [registers_below [[$inst findITerm GCLK] getNet]]]
  }
}
foreach item $taps {
  lassign $item tap kind
  if {$kind eq "flop"} {
    lappend pad_groups [list [$tap findITerm X] [registers_below [[$tap findITerm X] getNet]]]
  }
}
set pad_cells {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set added 0
  foreach group $pad_groups {
    lassign $group driver pins
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [rise_arrival $pin slow]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {$pass < 3 && ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      set cell $::env(CTS_FLOP_PAD_BUFFER)
      set count [expr {int(($register_aim - $mean) / $::env(CTS_FLOP_PAD_DELAY))}]
    } else {
      set cell $::env(CTS_PAD_BUFFER)
      set count [expr {int(($register_aim - $mean) / $::env(CTS_PAD_DELAY) + ($pass == 3 ? 0.5 : 0.0))}]
    }
    lassign [$driver getAvgXY] found x y
    unset_dont_touch [get_cells [[$driver getInst] getName]]
    unset_dont_touch [get_nets [[$driver getNet] getName]]
    for {set index 0} {$index < $count} {incr index} {
      lappend pad_cells [insert_buffer -buffer_cell $cell -net [get_nets [[$driver getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_pad -net_name clock_pad]
    }
    if {[string match clock_* [[$driver getInst] getName]]} {
      set_dont_touch [get_cells [[$driver getInst] getName]]
    }
    set added [expr {$added + max($count, 0)}]
    if {$pass == 3} {
      puts [format "%-48s %5d registers at %.3f ns" [[$driver getInst] getName] [llength $pins] $mean]
    }
  }
  puts "Delay pass $pass added $added buffers"
  detailed_placement
  estimate_parasitics -placement
}
set_dont_touch $pad_cells

# Take out the delay buffer next to a driver
# Returns 1 if the driver's only load was a delay buffer of this stage.
proc remove_first_pad {driver} {
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match clock_pad* [[[lindex $loads 0] getInst] getName]]} {
    return 0
  }
  set pad [[lindex $loads 0] getInst]
  set out [[$pad findITerm X] getNet]
  $pad setDoNotTouch 0
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
  return 1
}

# Put a delay buffer next to a driver
proc insert_pad {driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found x y
  unset_dont_touch [get_cells [[$driver getInst] getName]]
  unset_dont_touch [get_nets [[$driver getNet] getName]]
  set pad [insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -net [get_nets [[$driver getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_pad -net_name clock_pad]
  if {[string match clock_* [[$driver getInst] getName]]} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
  }
  return $pad
}

# Trim the ports' registers to release 2.0's arrival
# The SoC balanced its tree to each port group's insertion delay in release
# 2.0. Where a group comes in early, its gates and flop taps with the most
# registers take one more buffer each, as many as the gap needs, and where it
# comes in late they give up their first delay buffer, until the group's
# mean is within CTS_PORT_TRIM of its aim: release 2.0's figure at the tree
# stage, moved by CTS_PORT_OFFSETS for the difference that routing makes on
# this trunk. A step that overshoots by more than the gap before it is taken
# back.
set release [clock_report::read_description $::env(CTS_CLOCK_DESCRIPTION)]
set drivers [dict create]
foreach group $pad_groups {
  lassign $group driver pins
  foreach pin $pins {
    dict set drivers [get_full_name $pin] $driver
  }
}
foreach {name clock inputs outputs} $clock_report::port_groups {
  if {$clock ne "clk"} {
    continue
  }
  set target [lindex [dict get $release group $name slow] 1]
  if {[dict exists $::env(CTS_PORT_OFFSETS) $name]} {
    set target [expr {$target + [dict get $::env(CTS_PORT_OFFSETS) $name]}]
  }
  set pins {}
  foreach register [clock_report::group_registers $inputs $outputs] {
    set pin [get_pins -of_objects $register -filter "direction == input && is_clock == 1"]
    if {[dict exists $drivers [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set sum 0.0
    set shares [dict create]
    foreach pin $pins {
      set sum [expr {$sum + [rise_arrival $pin slow]}]
      dict incr shares [dict get $drivers [get_full_name $pin]]
    }
    set mean [expr {$sum / [llength $pins]}]
    puts [format "Port group %s: %d registers at %.3f ns, aim %.3f ns" $name [llength $pins] $mean $target]
    set need [expr {$target - $mean}]
    if {abs($need) <= $::env(CTS_PORT_TRIM)} {
      break
    }
    if {$round > 0 && $need * $last_need < 0} {
      if {abs($last_need) < abs($need)} {
        foreach driver $picked {
          if {$last_need < 0} {
            insert_pad $driver
          } else {
            remove_first_pad $driver
          }
        }
        detailed_placement
        estimate_parasitics -placement
        puts [format "Port group %s: back to %.3f ns off the aim" $name $last_need]
      }
      break
    }
    set last_need $need
    set picked {}
    set shift 0.0
    foreach {driver count} [lsort -stride 2 -index 1 -integer -decreasing $shares] {
      if {$need < 0 && ![string match clock_pad* [[[lindex [lmap iterm [[$driver getNet] getITerms] \
          {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}] 0] getInst] getName]]} {
        continue
      }
      lappend picked $driver
      set shift [expr {$shift + $::env(CTS_PAD_DELAY) * $count / [llength $pins]}]
      if {$shift >= abs($need) - $::env(CTS_PORT_TRIM)} {
        break
      }
    }
    if {[llength $picked] == 0} {
      break
    }
    foreach driver $picked {
      if {$need < 0} {
        remove_first_pad $driver
      } else {
        insert_pad $driver
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
set_dont_touch [get_cells clock_pad*]

# Hang the memories on early taps
# The memories' inputs need about 1 ns of hold at the slow corner, so each
# memory is clocked ahead of the registers by the lead below. The read paths
# gain the lead, and the input paths pay it out of their setup slack. Each
# memory takes a net of its own branch (its gate's, where it has one), led to
# the pin by a chain of buffers a fixed step apart. The tap is the nearest
# one whose arrival, with the chain's buffers, does not pass the aim, the
# latest of those equally near, so that no chain runs beside the trunk. A
# memory on the trunk takes the nearest trunk buffer or tap, whatever its
# arrival, since a chain of its own along the trunk would toggle every cycle,
# and never a net behind the delay buffers, which would clock it late, nor a
# trunk net that already drives a leaf's count of pins.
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
    set driver [$net getFirstOutput]
    if {$root eq $clock_net && ($driver eq "NULL" || ![regexp {^clock_(trunk_|gate_tap|flop_tap|hub_tap)} [[$driver getInst] getName]])} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      incr loads [expr {[$load getIoType] eq "INPUT"}]
    }
    if {$root eq $clock_net && $loads >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [net_source $net] source x y
    set buffers [expr {1 + (abs($x - $pin_x) + abs($y - $pin_y)) / $step}]
    set arrival [rise_arrival $source slow]
    lappend taps [list [expr {$arrival + $buffers * $buffer_delay}] $net $x $y $buffers $arrival]
  }
  set taps [lsort -integer -index 4 [lsort -real -decreasing -index 0 $taps]]
  set chosen [lindex $taps 0]
  if {$root ne $clock_net} {
    set chosen [lindex [lsort -real -index 0 $taps] 0]
    foreach tap $taps {
      if {[lindex $tap 0] <= $aim} {
        set chosen $tap
        break
      }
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

# Report the trunk, the synchronizers and the port groups
# A synchronizer whose stages differ by more than 0.1 ns at the fast corner
# stops the flow.
set status [clock_report::run $::env(FLOW_TO).clock.rpt "estimated from the placement" \
  $::env(CTS_REFERENCE_PINS) $::env(CTS_CLOCK_DESCRIPTION)]
if {$status == 1} {
  error "the clock report failed, see $::env(FLOW_TO).clock.rpt"
}

write_db $::env(FLOW_TO).odb
