# Scan flop replacement

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_flop_pattern {sg13g2_sdf*}
set latch_pattern {sg13g2_dl[hl][qr]*}
set gate_with_test_enable sg13g2_slgcp_1
set gate_without_test_enable sg13g2_lgcp_1

# Follow a net back through buffers and clock gates to its port
proc scan_net_source {net} {
    set gated 0
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "undriven:[$net getName]" $gated $inverted]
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
                set gated 1
                set net [[$inst findITerm CLK] getNet]
            }
            default { return [list "[$inst getName]:$master" $gated $inverted] }
        }
        if {$net eq "NULL"} {
            return [list "open:[$inst getName]" $gated $inverted]
        }
    }
}

# Find the scan enable
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "scan: no design is loaded"
}
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
    error "scan: the design has no connected scan_en port"
}
set scan_en_net [$scan_en_term getNet]

# Find flops, scan flops, latches and clock gates by master
set plain_flops {}
set scan_flops {}
set faults {}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend plain_flops $inst
    } elseif {[string match $scan_flop_pattern $master]} {
        lappend scan_flops $inst
    } elseif {[string match $latch_pattern $master]} {
        lappend faults "latch without a scan twin: [$inst getName] ($master)"
    } elseif {$master eq $gate_without_test_enable} {
        lappend faults "clock gate without a test enable: [$inst getName] ($master)"
    } elseif {$master eq $gate_with_test_enable} {
        incr gates
        set source [lindex [scan_net_source [[$inst findITerm SCE] getNet]] 0]
        if {$source ne "scan_en"} {
            lappend faults "clock gate [$inst getName] has its test enable on $source, not scan_en"
        }
    }
}
puts "scan: $gates clock gates, [llength $plain_flops] plain flops, [llength $scan_flops] scan flops already"

# Replace each plain flop by its twin under the same name
# The database swaps a master in place only for one with the same pins, so
# each flop is created anew with its old connections and the old one removed.
foreach old $plain_flops {
    set name [$old getName]
    set twin [$db findMaster [dict get $scan_twins [[$old getMaster] getName]]]
    set connections {}
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [list $net [$iterm isSpecial]]
        }
    }
    set origin [$old getOrigin]
    set orient [$old getOrient]
    set status [$old getPlacementStatus]
    set group [$old getGroup]
    set keep [$old isDoNotTouch]

    $old rename "${name}.scan_old"
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin connection} $connections {
        lassign $connection net special
        set iterm [$new findITerm $pin]
        $iterm connect $net
        if {$special} {
            $iterm setSpecial
        }
    }
    [$new findITerm SCE] connect $scan_en_net
    $new setOrient $orient
    $new setOrigin {*}$origin
    $new setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $new
    }
    if {$keep} {
        $new setDoNotTouch 1
    }
    odb::dbInst_destroy $old
    lappend scan_flops $new
}

# Count flops by clock root and gating
set counts [dict create]
foreach inst $scan_flops {
    lassign [scan_net_source [[$inst findITerm CLK] getNet]] root gated inverted
    if {$inverted} {
        lappend faults "falling-edge flop [$inst getName] on $root"
    }
    dict incr counts "$root [expr {$gated ? "gated" : "ungated"}]"
}
foreach key [lsort [dict keys $counts]] {
    puts [format "scan: %-24s %6d flops" $key [dict get $counts $key]]
}
puts "scan: [llength $plain_flops] flops replaced by scan flops, SE on scan_en"

# Stop on anything that breaks scan
foreach fault $faults {
    puts "scan: $fault"
}
if {[llength $faults] > 0} {
    error "scan: [llength $faults] cells break scan"
}
