# Spare cell groups

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {$pitch / 2}]

# Read the group's cells
# Each entry is the cell's name in the group and its master. The flop comes
# first, and a tie cell is added to hold the group's inputs low.
set members {}
foreach {name master} $::env(SPARE_CELLS) {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  lappend members $name [$db findMaster $master]
}
# The group's inputs are shared among tie cells of at most eight loads each,
# the library's fanout limit, so that repair puts no buffer on a tie net.
set tie [$db findMaster $::env(SPARE_TIE)]
set inputs 0
foreach {name master} $members {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {SCD SCE RESET_B}} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + 7) / 8}]
set group_width [expr {$ties * [$tie getWidth]}]
foreach {name master} $members {
  incr group_width [$master getWidth]
}
puts [format "spares: a group is %d cells, %d inputs and %d tie cells, %.2f um wide" \
  [expr {[llength $members] / 2}] $inputs $ties [expr {double($group_width) / $dbu}]]

# Find the nets of the spare flops
# The clock is the self-test's gated clock, closed in the function, and the
# reset is that of the self-test's registers. Both are found from the
# registers of u_mem_test.
set clock_nets [dict create]
set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_CLOCK_REGISTERS) [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  dict set clock_nets [[$inst findITerm CLK] getNet] 1
  dict set reset_nets [[$inst findITerm RESET_B] getNet] 1
}
if {[dict size $clock_nets] != 1 || [dict size $reset_nets] != 1} {
  error "spares: the self-test's registers have [dict size $clock_nets] clock and [dict size $reset_nets] reset nets, expected one each"
}
set clock_net [dict keys $clock_nets]
set reset_net [dict keys $reset_nets]
if {"NULL" in [list $clock_net $reset_net]} {
  error "spares: the self-test's registers have an open clock or reset"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "spares: clock [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable_net getName]"

# Collect what the groups must avoid
# Every placed cell is kept clear. Macros and the notch are kept clear by
# SPARE_CLEARANCE as well: the channels beside the memories' pin edges hold
# their wrappers' logic, and the openings at the notch's corner and between
# the arm and the north-west region carry most of the wires between them, so
# a group there would crowd the routing where it is tightest.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
    lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc is_free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

# Find the free place nearest a grid node
# Candidates are site positions in the rows within half a pitch of the node,
# with room for the whole group in one row.
proc nearest_place {node_x node_y} {
  set best ""
  set best_distance 0
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    if {abs($row_y - $node_y) > $::reach} {
      continue
    }
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set first [expr {$row_x + max(0, ($node_x - $::reach - $row_x) / $site_width) * $site_width}]
    set last [expr {min($row_end - $::group_width, $node_x + $::reach)}]
    for {set x $first} {$x <= $last} {incr x $site_width} {
      set distance [expr {abs($x + $::group_width / 2 - $node_x) + abs($row_y - $node_y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[is_free $x $row_y [expr {$x + $::group_width}] [expr {$row_y + $row_height}]]} {
        set best [list $x $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Place one group at each node of the grid
# Nodes on a macro, its halo or the notch have no row within reach and get
# no group.
set core [$block getCoreArea]
set groups {}
set group 0
for {set node_y [expr {[$core yMin] + $pitch / 2}]} {$node_y < [$core yMax]} {incr node_y $pitch} {
  for {set node_x [expr {[$core xMin] + $pitch / 2}]} {$node_x < [$core xMax]} {incr node_x $pitch} {
    set place [nearest_place $node_x $node_y]
    if {$place eq ""} {
      puts [format "spares: no room near node %.0f %.0f" [expr {double($node_x) / $dbu}] [expr {double($node_y) / $dbu}]]
      continue
    }
    lassign $place x y orient
    set cells {}
    set lows {}
    for {set index 0} {$index < $ties} {incr index} {
      set low [odb::dbNet_create $block spare_${group}_low$index]
      set tie_inst [odb::dbInst_create $block $tie spare_${group}_tie$index]
      [$tie_inst findITerm L_LO] connect $low
      lappend cells $tie_inst
      lappend lows $low
    }
    set tied 0
    foreach {name master} $members {
      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- $pin {
          CLK { [$inst findITerm $pin] connect $clock_net }
          RESET_B { [$inst findITerm $pin] connect $reset_net }
          SCE { [$inst findITerm $pin] connect $scan_enable_net }
          SCD { }
          default {
            [$inst findITerm $pin] connect [lindex $lows [expr {$tied / 8}]]
            incr tied
          }
        }
      }
      if {[$inst findITerm Q] ne "NULL"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block spare_${group}_${name}_q]
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    lappend taken [list [lindex $place 0] $y $x [expr {$y + [[[lindex $cells 0] getMaster] getHeight]}]]
    lappend groups [list $group [lindex $place 0] $y]
    incr group
  }
}
global_connect

# Report the groups
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    incr cell_count
  }
}
puts [format "spares: %d groups of %d cells, %d spare cells against %d other cells (%.2f%%)" \
  [llength $groups] [expr {[llength $members] / 2}] [expr {[llength $groups] * [llength $members] / 2}] \
  $cell_count [expr {100.0 * [llength $groups] * [llength $members] / 2 / $cell_count}]]
set out [open $::env(FLOW_TO).groups w]
puts $out "# group x_um y_um"
foreach entry $groups {
  lassign $entry number x y
  puts $out [format "spare_%d %.2f %.2f" $number [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
