# MWF engine timing constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow can name it in the environment as TIMING_MODE.
set sdc_mode func
if {[info exists ::env(TIMING_MODE)]} {
    set sdc_mode $::env(TIMING_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
    error "mwf_engine.sdc: unknown timing mode '$sdc_mode', expected func or shift"
}

# Mode figures
if {$sdc_mode eq "func"} {
    set clk_period 8.695
    set clk_setup_uncertainty 0.261
    set reg_period 50.0
    set reg_setup_uncertainty 1.5
    set test_pins 0
} else {
    set clk_period 40.0
    set clk_setup_uncertainty 1.2
    set reg_period 40.0
    set reg_setup_uncertainty 1.2
    set test_pins 1
}
set hold_uncertainty 0.05

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Register port clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks clk_reg]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Hold scan_mode at 0 in func mode, so that both reset synchronizers drive the resets and scan_out stays 0.
# Hold it at 1 in shift mode, where the reset pins drive the resets directly.
set_case_analysis $test_pins [get_ports scan_mode]
# Hold scan_en at 0 in func mode, where the clock gates follow their enables and every flop loads its data.
# Hold it at 1 in shift mode, where every clock gate is open and every flop loads its scan input.
set_case_analysis $test_pins [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
# The shift limits give the sample stream the common 20 fF in place of its own 10 fF.
if {$sdc_mode eq "func"} {
    set_load 0.010 [get_ports smp_ready]
} else {
    set_load 0.020 [get_ports smp_ready]
}
set_load 0.030 [get_ports {wgt_ready wgt_rvalid wgt_rdata* wgt_update}]
set_load 0.020 [get_ports {reg_ack reg_rdata* scan_out*}]

# Budgets from the mean clock arrival
# The hand-off names in ::handoff_reference_pins the registers of the release that the SoC times its ports against,
# by mode and clock, so that its budgets keep them when a new clock tree moves the mean. No other run sets it.
source /opt/signoff/sdc.tcl
if {[info exists ::handoff_reference_pins]} {
    set clk_outside [list -clock clk -reference_pin [get_pins [dict get $::handoff_reference_pins $sdc_mode clk]]]
    set reg_outside [list -clock clk_reg -reference_pin [get_pins [dict get $::handoff_reference_pins $sdc_mode clk_reg]]]
} else {
    set clk_outside [at_mean_arrival clk]
    set reg_outside [at_mean_arrival clk_reg]
}

# Sample stream
if {$sdc_mode eq "func"} {
    set smp_budget 3.5
} else {
    set smp_budget 10.0
}
set smp_inputs [get_ports {smp_valid smp_data* smp_bin* smp_frame_start smp_voice}]
set_input_delay {*}$clk_outside -max $smp_budget $smp_inputs
set_input_delay {*}$clk_outside -min 0.0 $smp_inputs
set_output_delay {*}$clk_outside -max $smp_budget [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports smp_ready]

# Weight port
if {$sdc_mode eq "func"} {
    set wgt_budget 4.3
} else {
    set wgt_budget 10.0
}
set wgt_inputs [get_ports {wgt_ren wgt_addr*}]
set wgt_outputs [get_ports {wgt_ready wgt_rvalid wgt_rdata* wgt_update}]
set_input_delay {*}$clk_outside -max $wgt_budget $wgt_inputs
set_input_delay {*}$clk_outside -min 0.0 $wgt_inputs
set_output_delay {*}$clk_outside -max $wgt_budget $wgt_outputs
set_output_delay {*}$clk_outside -min 0.0 $wgt_outputs

# Register port
if {$sdc_mode eq "func"} {
    set reg_budget 22.0
} else {
    set reg_budget 10.0
}
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Scan chains
# Chains 0 to 7 shift on clk and chain 8 on clk_reg. The shift budget holds in func mode too, where scan_en and
# scan_mode cut every path through the chains, so that every port of the stitched netlist has a delay.
set scan_budget 10.0
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]
# Drop the setup check from the scan inputs in func mode. The library states the SCD setup check only while SCE is
# high, and case analysis holds scan_en, which drives every SCE, at 0 here, but the timer does not apply that
# condition. The hold check stays.
if {$sdc_mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
}

# Crossings between clk and clk_reg
# The clocks have no fixed phase. The register request and the core acknowledge each pass a two-flop synchronizer,
# and the address, write data and read data that they qualify are held while the synchronized level is high.
# One core period is less than the cycle that the synchronizer adds, so qualified data has settled before it is loaded.
set crossing_bound $clk_period
# Bound core-to-register-port paths to one core period, whatever the clock latencies.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $crossing_bound
# Bound register-port-to-core paths to one core period, whatever the clock latencies.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $crossing_bound
# Drop the hold check from clk to clk_reg, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# Drop the hold check from clk_reg to clk for the same reason.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Resets
# rst_n and rst_reg_n assert asynchronously and release through a reset synchronizer on their own clock, and each
# reaches the other domain as a level through a two-flop synchronizer. In func mode they reach only these
# synchronizers. In shift mode the bypass takes them to every flop's clear.
set reset_pins [get_ports {rst_n rst_reg_n}]
# Bound the reset pins to one core period, so that a clear reaches every flop within one cycle of the pin.
set_max_delay -ignore_clock_latency -from $reset_pins $crossing_bound
# Drop their hold and removal checks, since the pins have no clock.
set_false_path -hold -from $reset_pins
