# Scan chain stitching

set chain_clocks {clk clk clk clk clk clk clk clk clk_reg}
set sync_instance_patterns {*_sync *_reset}
set scan_flop_pattern {sg13g2_sdf*}
set output_gate_master sg13g2_and2_1

# Follow a net back through buffers and clock gates to its port
proc scan_net_source {net} {
    set gate ""
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "undriven:[$net getName]" $gate $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            sg13g2_buf_* -
            sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_slgcp_* -
            sg13g2_lgcp_* {
                if {$gate eq ""} {
                    set gate [$inst getName]
                }
                set net [[$inst findITerm CLK] getNet]
            }
            default { return [list "[$inst getName]:$master" $gate $inverted] }
        }
        if {$net eq "NULL"} {
            return [list "open:[$inst getName]" $gate $inverted]
        }
    }
}

# Split units {name x y weight} into parts of equal weight by cuts across the longer side
proc scan_bisect {units parts} {
    if {$parts == 1} {
        return [list $units]
    }
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $units]
    set total 0
    foreach unit $sorted {
        incr total [lindex $unit 3]
    }
    set low_parts [expr {$parts / 2}]
    set target [expr {double($total) * $low_parts / $parts}]
    set weight 0
    set cut 0
    foreach unit $sorted {
        if {$weight + [lindex $unit 3] / 2.0 > $target} {
            break
        }
        incr weight [lindex $unit 3]
        incr cut
    }
    return [concat \
        [scan_bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
        [scan_bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Free a port net from the tie that drives it, removing the tie and its buffers
# Repair may have turned the tie's buffer into a tie of the other value and an
# inverter, so inverters are taken as buffers.
proc scan_release_port {block bterm} {
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    if {$loads > 1} {
        $bterm disconnect
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $bterm connect $net
        return $net
    }
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set passes [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
        if {!$passes && ![string match sg13g2_tie* $master]} {
            error "scan: [$bterm getName] is driven by [$inst getName] ($master), not by a tie"
        }
        $driver disconnect
        set input_net "NULL"
        if {$passes} {
            set input_net [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        set driver "NULL"
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
            set driver [$input_net getFirstOutput]
            if {$driver ne "NULL"} {
                $driver disconnect
            }
            odb::dbNet_destroy $input_net
        }
    }
    return $net
}

set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "scan: no design is loaded"
}

# Collect scan flops with their clock root and branch
set flops [dict create]
set faults {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_net_source [[$inst findITerm CLK] getNet]] root gate inverted
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        lappend faults "flop [$inst getName] is stitched already"
    }
    if {$inverted} {
        lappend faults "falling-edge flop [$inst getName] on $root"
    }
    if {[lsearch -exact $chain_clocks $root] < 0} {
        lappend faults "flop [$inst getName] is clocked from $root"
    }
    set box [$inst getBBox]
    dict set flops [$inst getName] [list $inst $root $gate \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pair each synchronizer's first stage with the stage it feeds
# A first stage may feed nothing but its second stage, so the second stage
# always follows it in a chain and no chain ends on a first stage.
set sync_groups [dict create]
dict for {name flop} $flops {
    set path [split [string map {\\ {}} $name] /.]
    if {[llength $path] < 2} {
        continue
    }
    foreach pattern $sync_instance_patterns {
        if {[string match $pattern [lindex $path end-1]]} {
            dict lappend sync_groups [join [lrange $path 0 end-1] /] $name
            break
        }
    }
}
set follower [dict create]
dict for {parent names} $sync_groups {
    set links {}
    foreach first $names {
        set q [[[lindex [dict get $flops $first] 0] findITerm Q] getNet]
        foreach second $names {
            if {$second ne $first && $q ne "NULL"
                    && [[[lindex [dict get $flops $second] 0] findITerm D] getNet] eq $q} {
                lappend links $first $second
            }
        }
    }
    if {[llength $names] != 2 || [llength $links] != 2} {
        lappend faults "synchronizer $parent is not two linked flops: $names"
        continue
    }
    dict set follower {*}$links
}
puts "scan: [dict size $flops] scan flops, [dict size $follower] synchronizers kept in order"

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "scan: $fault"
    }
    error "scan: [llength $faults] flops can't be stitched"
}

# Form units by clock, a synchronizer's two stages making one unit
set units [dict create]
set seconds [dict values $follower]
dict for {name flop} $flops {
    if {[lsearch -exact $seconds $name] >= 0} {
        continue
    }
    lassign $flop inst root gate x y
    set weight 1
    if {[dict exists $follower $name]} {
        set second [dict get $flops [dict get $follower $name]]
        set x [expr {($x + [lindex $second 3]) / 2}]
        set y [expr {($y + [lindex $second 4]) / 2}]
        set weight 2
    }
    dict lappend units $root [list $name $x $y $weight $gate]
}

# Share each clock's units among its chains by location
set chain_units {}
foreach clock [lsort -unique $chain_clocks] {
    set parts [llength [lsearch -all -exact $chain_clocks $clock]]
    set clock_units {}
    if {[dict exists $units $clock]} {
        set clock_units [dict get $units $clock]
    }
    if {[llength $clock_units] < $parts} {
        error "scan: [llength $clock_units] flops on $clock for $parts chains"
    }
    dict set chain_units $clock [scan_bisect $clock_units $parts]
}

# Order each chain from its scan input by nearest neighbour
# A step onto another clock branch counts as a longer one, so that a chain
# crosses between gated and ungated flops, and the hold risk in shift that
# their skew brings, no more often than the placement asks for.
set branch_penalty [expr {50 * [$block getDbUnitsPerMicron]}]
set chains {}
set part_index [dict create]
set die [$block getDieArea]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    dict incr part_index $clock
    set remaining [lindex [dict get $chain_units $clock] [dict get $part_index $clock]-1]

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [$die yMin]
    if {[$in_term getFirstPinPlacementStatus] ne "NONE"} {
        set pin [$in_term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }

    set branch ""
    set order {}
    while {[llength $remaining] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $remaining {
            set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
            if {[lindex $unit 4] ne $branch} {
                set distance [expr {$distance + $branch_penalty}]
            }
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $remaining $best] name x y weight branch
        set remaining [lreplace $remaining $best $best]
        lappend order $name
        if {[dict exists $follower $name]} {
            lappend order [dict get $follower $name]
        }
    }
    lappend chains $order
}

# Connect the scan data pins along each chain
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
    error "scan: the design has no connected scan_mode port"
}
set output_master [$db findMaster $output_gate_master]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $net
    }
    foreach name [lindex $chains $chain] {
        set inst [lindex [dict get $flops $name] 0]
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$block makeNewNetName]]
            $q connect $net
        }
    }

    set out_net [scan_release_port $block [$block findBTerm "scan_out\[$chain\]"]]
    set gate [odb::dbInst_create $block $output_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $out_net
    set last [lindex [dict get $flops $name] 0]
    if {[$last isPlaced]} {
        $gate setOrigin {*}[$last getOrigin]
        $gate setPlacementStatus PLACED
    }
}

# Report chains and the changes of clock branch along them
# Every branch is a gated or ungated copy of the chain's own clock, so all
# flops shift on the same edge, and the changes are left to hold repair.
set chain_file build/flow/scan_chains.txt
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
}
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set clock [lindex $chain_clocks $chain]
    puts $out "chain $chain clock $clock length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
    set changes 0
    set branches [dict create]
    set wire 0
    foreach name $order {
        puts $out "  [string map {\\ {}} $name]"
        lassign [dict get $flops $name] inst root gate x y
        if {[dict size $branches] > 0} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            if {$gate ne $last_gate} {
                incr changes
            }
        }
        dict set branches $gate 1
        set last_gate $gate
        set last_x $x
        set last_y $y
    }
    puts [format "scan: chain %d on %-7s %5d flops, %6.0f um flop to flop, %3d clock branches, %4d branch changes" \
        $chain $clock [llength $order] [expr {double($wire) / [$block getDbUnitsPerMicron]}] \
        [dict size $branches] $changes]
}
close $out
puts "scan: chains written to $chain_file"
