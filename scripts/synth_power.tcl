# Idle and full-load power estimate

set top mwf_engine
set out_dir $::env(POWER_DIR)
set corner typ_1p20V_25C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sizes {256x32 512x64 256x64}

# Read the cells and macros at the typical corner
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size $sizes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach size $sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib
}

# Read the netlist and the functional constraints
read_verilog $::env(POWER_NETLIST)
link_design $top
set ::env(TIMING_MODE) func
read_sdc $::env(POWER_SDC)
puts "power: [llength [get_cells *]] cells of $::env(POWER_NETLIST) at $corner"

# Report one case and return its standard-cell power
# The macros' share is taken off, since the targets count standard cells only.
proc report_case {name} {
    set file $::out_dir/$name.json
    report_power -format json > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {"Macro": \{[^\}]*"total": ([-+.e0-9]+)} $text -> macro
    regexp {"Total": \{[^\}]*"total": ([-+.e0-9]+)} $text -> total
    report_power > $::out_dir/$name.rpt
    set cells [expr {$total - $macro}]
    puts [format "power: %-12s standard cells %.3e W, macros %.3e W" $name $cells $macro]
    return $cells
}

# Full load
# Every input toggles 0.1 times a cycle and every clock gate passes the clock.
set_power_activity -global -activity 0.1 -duty 0.5
set_power_activity -input -activity 0.1 -duty 0.5
set full [report_case full]

# Find the clock gates
set all_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set unit_gates [get_cells {u_update_gate.u_cell u_solver_gate.u_cell u_rsqrt_gate.u_cell u_bank_gate.u_cell}]
puts "power: [llength $unit_gates] unit gates of [llength $all_gates] clock gates"

# Idle with the unit clocks stopped
# Data stands still and the unit gates' enables are held low by case analysis, which stops their clocks and those
# of the gates behind them. An activity set on a gated clock net is overridden by the clock that the timer
# propagates there. The other gates pass the clock.
set_power_activity -global -activity 0.0 -duty 0.0
set_power_activity -input -activity 0.0 -duty 0.0
set_case_analysis 0 [get_pins -of_objects $unit_gates -filter "name == GATE"]
set idle_units [report_case idle_units]

# Idle with every gate shut
# With no traffic every enable is low, so only the ungated flops and the clock pins of the gates see the clock.
set_case_analysis 0 [get_pins -of_objects $all_gates -filter "name == GATE"]
set idle_all [report_case idle_all]

# Note the clock net from the port
# Without a clock tree the port drives the clock net, and no cell counts its switching power.
report_net clk > $out_dir/clock_net.rpt

# Write the ratios
set summary [open $out_dir/summary.txt w]
puts $summary [format "full load          %.3e W" $full]
puts $summary [format "idle, units shut   %.3e W  %.1f%% of full load" $idle_units [expr {100.0 * $idle_units / $full}]]
puts $summary [format "idle, all gates    %.3e W  %.1f%% of full load" $idle_all [expr {100.0 * $idle_all / $full}]]
close $summary
puts "power: ratios in $out_dir/summary.txt"
