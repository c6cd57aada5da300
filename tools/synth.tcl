# MWF engine synthesis

set top mwf_engine
set out_dir $::env(SYNTH_DIR)
set sources $argv
set corner slow_1p08V_125C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synth: $top with SOLVER_MULTS=$::env(SOLVER_MULTS), [llength $sources] sources, into $out_dir"

# Read the cells and macros
# The macros come last, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach size {256x32 512x64 256x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib
}

# Read the wires of the process
# Without the LEF the library's wire load model is taken, which overstates the loads of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells
# The kit's flow bars the clock gates, the bus keeper and the large flop. The RTL places its own clock gates.
# The scan flops are barred too, so that scan insertion finds every flop as a plain one.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Read the design
read_rtl -top $top -parameter SOLVER_MULTS=$::env(SOLVER_MULTS) {*}$sources
set_reset_inputs {rst_n rst_reg_n}

# Keep registers for equivalence
# Every register keeps its name and stores its own value, never the complement, and constant or equal registers
# stay, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart
# Logic is still optimized across the units, then grouped back into them for the counts.
set_keep_hierarchy -all -across
set_thread_count $::env(SYNTH_THREADS)

# Read the functional constraints
set ::env(TIMING_MODE) func
read_sdc -read_dir /opt/signoff constraints/mwf_engine.sdc

# Keep the clock gates as placed
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates in the RTL"
set_dont_touch $clock_gates

# Keep the reset synchronizers' test bypass as placed
set bypass_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
puts "synth: [llength $bypass_muxes] reset bypass multiplexers in the RTL"
set_dont_touch $bypass_muxes

# Note the units
set units {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} {
        lappend units [get_full_name $cell]
    }
}

# Synthesize
synthesize -stages $out_dir/stages

# Write the netlist
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# Report the whole
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 40 > $out_dir/paths.rpt
report_check_types > $out_dir/design_rules.rpt

# Find the clock gate, if any, behind a clock pin
# Buffers and inverters on the way are passed; gatesyn leaves clock nets to layout, so there are seldom any.
proc clock_source {pin} {
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return port
        }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {$ref eq "sg13g2_slgcp_1"} {
            return gate
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return other
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Sort each cell into its unit
proc unit_of {name units} {
    foreach unit $units {
        if {[string first "$unit/" $name] == 0 || $name eq $unit} {
            return $unit
        }
    }
    return top
}
set columns {cells logic buffers ties area flops gated macros}
foreach unit [concat $units top total] {
    foreach column $columns {
        set count($unit,$column) 0
    }
}
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell] $units]
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr count($unit,macros)
        continue
    }
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
    if {[string match sg13g2_buf_* $ref]} {
        incr count($unit,buffers)
    } elseif {[string match sg13g2_tie* $ref]} {
        incr count($unit,ties)
    } else {
        incr count($unit,logic)
    }
}

# Count flops and gated flops
set domains {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        continue
    }
    set unit [unit_of [get_full_name $cell] $units]
    set source [clock_source $pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    incr count($unit,flops)
    if {$source eq "gate"} {
        incr count($unit,gated)
    }
    dict incr domains "$clock $source"
}

# Add up the units
foreach unit [concat $units top] {
    foreach column $columns {
        set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}]
    }
}

# Write the unit table
set table [open $out_dir/units.rpt w]
set layout "%-16s %8s %8s %8s %6s %12s %7s %7s %6s"
puts $table [format $layout unit {*}$columns]
foreach unit [concat $units top total] {
    set row [lmap column $columns { set count($unit,$column) }]
    lset row 4 [format %.1f [lindex $row 4]]
    puts $table [format $layout $unit {*}$row]
}
puts $table ""
puts $table "cells and area count standard cells only; logic is cells without buffers and tie cells"
puts $table ""
puts $table "flops by clock and clock source"
dict for {key number} $domains {
    puts $table "  $key $number"
}
if {$count(total,flops) > 0} {
    puts $table [format "gated share %.1f%%" [expr {100.0 * $count(total,gated) / $count(total,flops)}]]
}
close $table
puts "synth: $count(total,cells) cells, $count(total,logic) without buffers and ties, $count(total,flops) flops, $count(total,gated) gated"
puts "synth: worst slack [worst_slack], netlist $out_dir/$top.v"
