# ECO logic patch on a routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set max_loads 8
set added {}

# Find one instance by its name
proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] instances for $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Add a cell and its output net
# Every new cell is named for the change and its function, and its output net
# the same with _out. A spare cell may take its place later.
proc add_cell {name master inputs output_pin} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $::env(ECO_NAME)_$name]
  if {$inst eq "NULL"} {
    error "could not create $::env(ECO_NAME)_$name"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block $::env(ECO_NAME)_${name}_out]
  [$inst findITerm $output_pin] connect $net
  lappend ::added $inst
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc centre_of_loads {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [$load getPlacementStatus] eq "NONE" || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set location [$load getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] drives nothing placed"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Walk a buffer and inverter tree from its root net
# Delay cells count as buffers, since the clock tree delays its ungated flops
# with them.
# Returns pairs of net and polarity against the root.
proc buffer_tree {root} {
  set result {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set polarity [lindex $queue 1]
    set queue [lrange $queue 2 end]
    lappend result $net $polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
        continue
      }
      set next [output_net [$iterm getInst]]
      lappend queue $next [expr {[string match sg13g2_inv_* $master] ? 1 - $polarity : $polarity}]
    }
  }
  return $result
}

# Find the root of the buffer tree that a net belongs to
proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Pick the net of a tree, in a polarity, with room for one more load
# The nearest driver to the location wins.
proc net_with_room {tree polarity location} {
  set best ""
  set best_distance 0
  foreach {net net_polarity} $tree {
    if {$net_polarity != $polarity || [load_count $net] >= $::max_loads} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set at [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net with room for another load"
  }
  return $best
}

# Pick a leaf of the clock tree with room for one more register
# A leaf is a net of the ungated tree that drives registers.
proc clock_leaf {clock_port location} {
  set tree [buffer_tree [[$::block findBTerm $clock_port] getNet]]
  set leaves {}
  foreach {net polarity} $tree {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?dfr} $master]} {
        lappend leaves $net $polarity
        break
      }
    }
  }
  return [net_with_room $leaves 0 $location]
}

# Read and write the scan chain list
proc read_chains {path} {
  set chains {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lappend chains $line
  }
  close $stream
  return $chains
}

# Insert a new scan register into the shortest chain of its clock
# It goes ahead of the nearest register of that chain and takes over that
# register's scan input, so the chains stay balanced within one register.
proc stitch_near {register clock} {
  set lengths [dict create]
  set members [dict create]
  set current ""
  foreach line $::chains {
    if {[regexp {^chain (\d+) clock (\S+) } $line -> number chain_clock]} {
      set current [expr {$chain_clock eq $clock ? $number : ""}]
      if {$current ne ""} {
        dict set lengths $current 0
      }
    } elseif {$current ne "" && [string match "  *" $line]} {
      dict incr lengths $current
      dict set members [string trim $line] $current
    }
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set location [$register getLocation]
  set next ""
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $members $name] || [dict get $lengths [dict get $members $name]] != $shortest} {
      continue
    }
    set at [$inst getLocation]
    set distance [expr {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1])}]
    if {$next eq "" || $distance < $best} {
      set next $inst
      set best $distance
    }
  }

  [$register findITerm SCD] connect [pin_net $next SCD]
  [$register findITerm SCE] connect [net_with_room [buffer_tree [tree_root [pin_net $next SCE]]] \
    [scan_polarity $next] $location]
  move_pin $next SCD [pin_net $register Q]

  set name [string map {\\ {}} [$next getName]]
  set new_name [string map {\\ {}} [$register getName]]
  set lines {}
  foreach line $::chains {
    if {[string trim $line] eq $name} {
      lappend lines "  $new_name"
    }
    lappend lines $line
  }
  set ::chains $lines
  puts "Stitched $new_name ahead of $name in chain [dict get $members $name]"
}

proc scan_polarity {register} {
  set net [pin_net $register SCE]
  foreach {tree_net polarity} [buffer_tree [tree_root $net]] {
    if {$tree_net eq $net} {
      return $polarity
    }
  }
  error "scan enable of [$register getName] not found in its tree"
}

# Add a scan register with the reset and clock of its neighbours
proc add_register {name reset_of clock_location} {
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] $name]
  set reset_net [pin_net $reset_of RESET_B]
  set reset_polarity 0
  set reset_tree [buffer_tree [tree_root $reset_net]]
  foreach {net polarity} $reset_tree {
    if {$net eq $reset_net} {
      set reset_polarity $polarity
    }
  }
  [$inst findITerm RESET_B] connect [net_with_room $reset_tree $reset_polarity $clock_location]
  [$inst findITerm CLK] connect [clock_leaf clk $clock_location]
  set net [odb::dbNet_create $::block [lindex [split $name $] 0]]
  [$inst findITerm Q] connect $net
  lappend ::added $inst
  dict set ::register_places $inst $clock_location
  return $inst
}

set chains [read_chains $::env(SCAN_CHAINS_IN)]
set touched {}

# Route the changes incrementally
# The global router follows every edit from here on and reroutes only the
# nets that they touch.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the change
# The change adds cells and registers and moves pins by the procedures above,
# finding every object by query.
set register_places [dict create]
puts "Applying $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# Find the free spare cells of a master
# A spare is free while its output drives nothing but the scan chain and its
# logic inputs sit on its group's tie nets, directly or through buffers.
proc free_spares {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || [dict exists $::used_spares $inst]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
        set free 0
      }
      if {[[$iterm getMTerm] getName] in {A B B_N D} && ($net eq "NULL" || ![string match spare_*_low* [[tree_root $net] getName]])} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest {insts location} {
  set best NULL
  foreach inst $insts {
    set at [$inst getLocation]
    set distance [expr {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne "NULL" && $best_distance > $::spare_reach} {
    return NULL
  }
  return $best
}

# Move a new cell's connections onto a spare and delete the new cell
# The spare's tie or clock net loses a load and is rerouted with the rest.
proc take_spare {inst spare} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      set leaf [clock_leaf clk [$spare getLocation]]
      move_pin $spare CLK $leaf
      lappend ::touched $leaf
    } elseif {$pin eq "RESET_B"} {
      if {[tree_root $net] ne [tree_root [pin_net $spare RESET_B]]} {
        move_pin $spare RESET_B $net
        lappend ::touched $net
      }
    } else {
      move_pin $spare $pin $net
      lappend ::touched $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set new_net [$iterm getNet]
    set spare_iterm [$spare findITerm [[$iterm getMTerm] getName]]
    set spare_net [$spare_iterm getNet]
    $iterm disconnect
    if {$spare_net eq "NULL"} {
      $spare_iterm connect $new_net
      lappend ::touched $new_net
    } else {
      foreach load [$new_net getITerms] {
        move_pin [$load getInst] [[$load getMTerm] getName] $spare_net
      }
      lappend ::touched $spare_net
      set ::touched [lsearch -all -inline -not -exact $::touched $new_net]
      odb::dbNet_destroy $new_net
    }
  }
  puts "Spare [$spare getName] at [$spare getLocation] takes the place of [$inst getName]"
  dict set ::used_spares $spare 1
  lappend ::spared [list [$inst getName] [$spare getName] [[$spare getMaster] getName]]
  set ::added [lsearch -all -inline -not -exact $::added $inst]
  odb::dbInst_destroy $inst
}

# Take spare cells for the new cells where a group has one nearby
# Registers go first, at the place that the change gave them. Gates follow
# from the last of each fix back to the first, each at the centre of what it
# drives. Where no spare of the master lies within reach the new cell stays,
# unless the change must be made in metal alone.
set spare_reach [expr {round($::env(ECO_SPARE_REACH) * [$block getDbUnitsPerMicron])}]
set used_spares [dict create]
set spared {}
set new_registers {}
foreach inst $added {
  if {[dict exists $register_places $inst]} {
    lappend new_registers $inst
  }
}
foreach inst [list {*}$new_registers {*}[lreverse [lmap cell $added {expr {$cell in $new_registers ? [continue] : $cell}}]]] {
  set master [[$inst getMaster] getName]
  if {[dict exists $register_places $inst]} {
    set location [dict get $register_places $inst]
  } else {
    set location [centre_of_loads $inst]
  }
  set spare [nearest [free_spares $master] $location]
  if {$spare ne "NULL"} {
    take_spare $inst $spare
  } elseif {$::env(ECO_METAL_ONLY)} {
    error "no free $master spare within $::env(ECO_SPARE_REACH) um of [$inst getName]; the change can't be made in metal alone"
  } else {
    puts "No free $master spare near [$inst getName]; a new cell is placed"
  }
}
puts "Spare cells taken: [llength $spared], new cells: [llength $added]"

# Place the new registers and stitch them into the scan chains
# Each register stands on the register whose logic it joins until
# legalization.
# A metal-only change places nothing, so the rest of placement is skipped.
foreach register $new_registers {
  if {$register in $added} {
    $register setLocation {*}[dict get $register_places $register]
    $register setPlacementStatus PLACED
    stitch_near $register clk
  }
}

if {[llength $added] > 0} {
  # Place the new gates
  # Each gate stands at the centre of the cells that it drives, placed from the
  # last gate of each fix back to the first, so that the input of a timed path
  # travels and the gate's output stays short. The old cells are locked while
  # the new ones are legalized, and the fillers make room.
  foreach inst [lreverse $added] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation {*}[centre_of_loads $inst]
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  proc fill_count {} {
    set count 0
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr count
      }
    }
    return $count
  }
  puts "Fill cells before removal: [fill_count]"
  remove_fillers
  puts "Fill cells after removal: [fill_count]"

  set status [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # Keep the new cells clear of other nets' Metal2 wires
  # A pin under another net's vertical Metal2 wire makes the router jog that
  # wire aside. Each new cell that such a wire crosses moves to the nearest free
  # place in the rows around it that no such wire crosses, or else to the
  # nearest one where each of its pins has a free Metal2 track.
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set rerouted_names [dict create]
  foreach net $touched {
    dict set rerouted_names [$net getName] 1
  }
  set metal2 [[$db getTech] findLayer Metal2]
  set metal2_tracks [[$block findTrackGrid $metal2] getGridX]
  set metal2_clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
  set bin_width 10000
  set metal2_shapes [dict create]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $rerouted_names [$net getName]]} {
      continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal2} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set bin [expr {[$shape xMin] / $bin_width}]} {$bin <= [$shape xMax] / $bin_width} {incr bin} {
        dict lappend metal2_shapes $bin $box
      }
    }
  }

  # Report whether a place is free of other nets' Metal2 wires
  # A wire across the cell's footprint covers pin access and is jogged aside by
  # the router, even where each pin still has a free track.
  proc footprint_clear {inst x y} {
    set master [$inst getMaster]
    set xmax [expr {$x + [$master getWidth]}]
    set ymax [expr {$y + [$master getHeight]}]
    for {set bin [expr {$x / $::bin_width}]} {$bin <= $xmax / $::bin_width} {incr bin} {
      if {![dict exists $::metal2_shapes $bin]} {
        continue
      }
      foreach other [dict get $::metal2_shapes $bin] {
        lassign $other other_xmin other_ymin other_xmax other_ymax
        if {$other_xmin < $xmax + $::metal2_clearance && $other_xmax > $x - $::metal2_clearance &&
            $other_ymin < $ymax && $other_ymax > $y} {
          return 0
        }
      }
    }
    return 1
  }

  # Report whether every signal pin of a cell has a free Metal2 track
  # Pins are read from the master and placed by the row's orientation, N or FS.
  proc pins_clear {inst x y orient} {
    set height [[$inst getMaster] getHeight]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set clear 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set xmin [expr {$x + [$box xMin]}]
          set xmax [expr {$x + [$box xMax]}]
          if {$orient eq "R0"} {
            set ymin [expr {$y + [$box yMin]}]
            set ymax [expr {$y + [$box yMax]}]
          } else {
            set ymin [expr {$y + $height - [$box yMax]}]
            set ymax [expr {$y + $height - [$box yMin]}]
          }
          foreach track $::metal2_tracks {
            if {$track < $xmin || $track > $xmax} {
              continue
            }
            set free 1
            foreach other [dict get [dict merge [dict create [expr {$track / $::bin_width}] {}] $::metal2_shapes] [expr {$track / $::bin_width}]] {
              lassign $other other_xmin other_ymin other_xmax other_ymax
              if {$other_xmin < $track + $::metal2_clearance && $other_xmax > $track - $::metal2_clearance &&
                  $other_ymin < $ymax && $other_ymax > $ymin} {
                set free 0
                break
              }
            }
            if {$free} {
              set clear 1
              break
            }
          }
          if {$clear} {
            break
          }
        }
        if {$clear} {
          break
        }
      }
      if {!$clear} {
        return 0
      }
    }
    return 1
  }

  # List the free intervals of the rows near a place
  proc free_places {inst x y reach} {
    set width [[$inst getMaster] getWidth]
    set places {}
    foreach row [$::block getRows] {
      set origin [$row getOrigin]
      set row_y [lindex $origin 1]
      if {abs($row_y - $y) > $reach} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set row_x [lindex $origin 0]
      set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
      set row_height [[$row getSite] getHeight]
      set taken {}
      foreach other [$::block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other getBBox]
        if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
      foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
      set start [expr {max($row_x, $row_x + (($x - $reach - $row_x) / $site_width) * $site_width)}]
      for {set place_x $start} {$place_x + $width <= min($row_end, $x + $reach)} {incr place_x $site_width} {
        set free 1
        foreach interval $taken {
          if {[lindex $interval 0] < $place_x + $width && [lindex $interval 1] > $place_x} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend places [list $place_x $row_y [$row getOrient]]
        }
      }
    }
    return $places
  }

  set reach 40000
  foreach inst $added {
    lassign [$inst getLocation] x y
    if {[footprint_clear $inst $x $y]} {
      continue
    }
    set places [free_places $inst $x $y $reach]
    set best ""
    foreach test {footprint_clear pins_clear} {
      foreach place $places {
        lassign $place place_x place_y orient
        set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        if {($test eq "footprint_clear" && [footprint_clear $inst $place_x $place_y]) ||
            ($test eq "pins_clear" && [pins_clear $inst $place_x $place_y $orient])} {
          set best $place
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts "No place with free Metal2 tracks near [$inst getName]; it stays"
      continue
    }
    $inst setOrient [lindex $best 2]
    $inst setLocation [lindex $best 0] [lindex $best 1]
    puts "Moved [$inst getName] by [expr {$best_distance / 1000.0}] um ([string map {_ { }} $test])"
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Reroute the touched nets
# Their detailed wires are destroyed, so that the router draws them again.
set rerouted [dict create]
foreach net $touched {
  if {![dict exists $rerouted [$net getName]]} {
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
global_connect
puts "Nets to reroute: [dict size $rerouted]"
foreach name [lsort [dict keys $rerouted]] {
  puts "  $name"
}

foreach inst $added {
  puts "Added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
puts "Added [llength $added] cells"

# Write the chains with their new lengths
set stream [open $::env(SCAN_CHAINS_OUT) w]
set headers {}
set lengths [dict create]
foreach line $chains {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set current $number
    dict set lengths $number 0
  } elseif {[string match "  *" $line]} {
    dict incr lengths $current
  }
}
foreach line $chains {
  if {[regexp {^chain (\d+) clock (\S+) length \d+ (.*)$} $line -> number clock rest]} {
    set line "chain $number clock $clock length [dict get $lengths $number] $rest"
  } elseif {[string match "# Scan chains*" $line]} {
    set line "# Scan chains of mwf_engine, written by flow/scan_stitch.tcl and flow/eco_patch.tcl"
  }
  puts $stream $line
}
close $stream

write_db $::env(FLOW_TO).odb
