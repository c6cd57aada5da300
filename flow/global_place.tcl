# Global placement

source [file join [file dirname [info script]] setup.tcl]

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Stop on untimed endpoints
# A register or output that no clock or delay reaches would be placed blind.
# Pins on no net are left out: the scan inputs float until the chains are
# stitched after this stage. A pin that a maximum delay bounds is kept out as
# well, since the check counts only clocked paths as constraints, while the
# timer reports that path (the synchronizer of the register port's reset).
set report $::env(FLOW_TO).setup.rpt
check_setup -unconstrained_endpoints -verbose > $report
set untimed {}
foreach line [split [read [set file [open $report]]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  if {$pin ne "" && [llength [find_timing_paths -to $pin]] > 0} {
    continue
  }
  lappend untimed $name
}
close $file
puts "Unconstrained endpoints on a net: [llength $untimed]"
if {[llength $untimed] > 0} {
  error "unconstrained endpoints, first [lindex $untimed 0], see $report"
}

# Thin out the north-west region
# The memories block every vertical signal layer, so a net between the arm
# and the north-west region runs round a bank unless it takes one of the two
# openings. Left free, the placer fills the region with the solver and puts
# cells of one path on both sides of a bank. A density cap there leaves room
# for the sample input and the eigenvector bank's registers and little else.
# The cap guides this step only: the legalizer would take the area as closed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
set arm_top [expr {[$notch yMin] - ([$core yMin] - [$die yMin])}]
set region_east [expr {[$notch xMin] - ([$core xMin] - [$die xMin])}]
set cap [create_blockage -max_density $::env(PLACE_NORTH_WEST_DENSITY) -region [list \
  [expr {double([$core xMin]) / $dbu}] [expr {double($arm_top) / $dbu}] \
  [expr {double($region_east) / $dbu}] [expr {double([$core yMax]) / $dbu}]]]

# Keep the scan outputs' ties
# The chains are stitched in place of the ties and buffers that hold scan_out
# low, after this stage, so the placer's repairs leave them alone until then.
set scan_out_nets {}
foreach object [get_fanin -to [get_ports scan_out*] -flat -trace_arcs all] {
  set net [get_nets -quiet -of_objects $object]
  if {$net ni {"" NULL}} {
    lappend scan_out_nets $net
  }
}
set scan_out_cells {}
foreach cell [get_fanin -to [get_ports scan_out*] -flat -only_cells -trace_arcs all] {
  if {[get_full_name $cell] ne ""} {
    lappend scan_out_cells $cell
  }
}
set_dont_touch $scan_out_nets
set_dont_touch $scan_out_cells

# Keep each synchronizer's two stages together
# A first stage may drive only its second stage, so no buffer may split that
# net. The second stage also drives its clear or reset tree, and the placer
# can pull it far from the first towards those loads, so it is moved back.
set sync_pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {*_sync.first_q*} $name] && ![string match {*_reset.first_q*} $name]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set second ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "" || [llength [$net getITerms]] != 2} {
    error "synchronizer stage $name does not drive one second stage alone"
  }
  $net setDoNotTouch 1
  lappend sync_pairs $inst $second
}
puts "Synchronizers held together: [expr {[llength $sync_pairs] / 2}]"

# Keep the self-test controller in the bottom-row gap
# It takes its start from the register file there and broadcasts to all
# eight wrappers, so the placer would pull it to the middle of the channel.
# A region along the gap's north side, toward the channel, holds it beside
# the register file. The legalizer keeps other cells out of a region, so the
# region is only as large as the controller needs and leaves the rest of the
# gap to the register port and the register file.
set gap_west [[find_macro u_cov_nn0] getBBox]
set gap_east [[find_macro u_cov_nn1] getBBox]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set test_region [odb::dbRegion_create $block mem_test_gap]
odb::dbBox_create $test_region [expr {[$gap_west xMax] + $halo}] \
  [expr {[$gap_west yMax] - round($::env(TEST_REGION_DEPTH) * $dbu)}] \
  [expr {[$gap_east xMin] - $halo}] [$gap_west yMax]
set test_group [odb::dbGroup_create $test_region mem_test]
set test_cells 0
foreach inst [$block getInsts] {
  if {[string match u_mem_test.* [$inst getName]]} {
    $test_group addInst $inst
    incr test_cells
  }
}
if {$test_cells == 0} {
  error "no cell of u_mem_test found"
}
puts "Self-test controller: $test_cells cells held in the bottom-row gap"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Move each wrapper's compare to its memory's pin row
# The compare reads the read data registers at the pins, but its expected-word
# registers and fail flag are pulled toward the controller, and the read data
# registers toward their readers. The compare registers are moved to the
# strip just outside the pin edge, at the read data registers' centre along
# it, and legalization finds them room there. The broadcast registers of the
# distant wrappers stay where they are, since a source right at the pins
# would need more delay cells for hold.
set strip_offset [expr {round(($::env(MACRO_HALO) + $::env(TEST_STRIP_OFFSET)) * $dbu)}]
set held {}
foreach wrapper {u_smp_buf0 u_smp_buf1 u_cov_yy0 u_cov_yy1 u_cov_nn0 u_cov_nn1 u_wgt_bank u_eig_bank} {
  set macro [find_macro $wrapper]
  set box [$macro getBBox]
  set pins [odb::Rect]
  $pins mergeInit
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $pins merge [$iterm getBBox]
    }
  }
  set read_x 0
  set read_y 0
  set reads 0
  set reads_list {}
  set compare {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "${wrapper}.rdata_q*" $name]} {
      lassign [$inst getLocation] x y
      incr read_x $x
      incr read_y $y
      incr reads
      lappend reads_list $inst
    } elseif {[regexp "^${wrapper}\\.(check\[12\]_q|even\[12\]_q|odd\[12\]_q|fail_q)" $name]} {
      lappend compare $inst
    }
  }
  if {$reads == 0 || [llength $compare] == 0} {
    error "$wrapper has $reads read data registers and [llength $compare] compare registers"
  }
  set along_x [expr {min(max($read_x / $reads, [$box xMin]), [$box xMax])}]
  set along_y [expr {min(max($read_y / $reads, [$box yMin]), [$box yMax])}]
  if {[$pins yMax] == [$box yMax] && [$pins dy] < [$box dy] / 10} {
    set target [list $along_x [expr {[$box yMax] + $strip_offset}]]
  } elseif {[$pins yMin] == [$box yMin] && [$pins dy] < [$box dy] / 10} {
    set target [list $along_x [expr {[$box yMin] - $strip_offset}]]
  } elseif {[$pins xMax] == [$box xMax] && [$pins dx] < [$box dx] / 10} {
    set target [list [expr {[$box xMax] + $strip_offset}] $along_y]
  } else {
    error "$wrapper has its pins on no single edge"
  }
  foreach inst $compare {
    $inst setLocation {*}$target
    lappend held $inst
  }
  puts [format "%s: %d compare registers moved to %.1f %.1f, beside its pin edge" $wrapper [llength $compare] \
    [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]]

  # Bring the read data registers back toward the pin edge
  # Their readers pull them away from the memory. Each one farther than
  # READ_STRIP_DISTANCE from the strip is moved along the line to its place
  # on the strip, in front of the output pin that it loads from, until it is
  # that far, which leaves its output wire as short as the bound allows. One
  # behind or beside the memory goes to the strip.
  set reach [expr {round($::env(READ_STRIP_DISTANCE) * $dbu)}]
  set moved 0
  foreach inst $reads_list {
    lassign [$inst getLocation] x y
    set along_x [expr {min(max($x, [$pins xMin]), [$pins xMax])}]
    set along_y [expr {min(max($y, [$pins yMin]), [$pins yMax])}]
    set source [[[$inst findITerm D] getNet] getFirstOutput]
    if {$source ne "NULL" && [$source getInst] eq $macro} {
      set along_x [[$source getBBox] xCenter]
      set along_y [[$source getBBox] yCenter]
    }
    if {[lindex $target 1] > [$box yMax]} {
      set spot [list $along_x [lindex $target 1]]
      set front [expr {$y > [$box yMax]}]
    } elseif {[lindex $target 1] < [$box yMin]} {
      set spot [list $along_x [lindex $target 1]]
      set front [expr {$y < [$box yMin]}]
    } else {
      set spot [list [lindex $target 0] $along_y]
      set front [expr {$x > [$box xMax]}]
    }
    lassign $spot spot_x spot_y
    set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$distance > $reach} {
      set share [expr {$front ? double($reach) / $distance : 0.0}]
      $inst setLocation [expr {round($spot_x + ($x - $spot_x) * $share)}] [expr {round($spot_y + ($y - $spot_y) * $share)}]
      lappend held $inst
      incr moved
    }
  }
  puts "$wrapper: $moved of $reads read data registers moved toward its pin edge"
}

# Let the logic follow the moved registers
# The read data registers' input logic stays where the first placement put
# it, between the memory and the readers. The moved registers are held while
# placement goes on from the present places, so that their logic joins them.
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach {first second} $sync_pairs {
  [[$first findITerm Q] getNet] setDoNotTouch 0
  set box [$first getBBox]
  set other [$second getBBox]
  set gap [expr {abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])}]
  if {$gap > 20 * $dbu} {
    $second setLocation [$box xMax] [$box yMin]
    puts "Moved [$second getName] beside [$first getName] from [expr {$gap / $dbu}] um"
  }
}

unset_dont_touch $scan_out_nets
unset_dont_touch $scan_out_cells
odb::dbBlockage_destroy $cap

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
