# Timing model of one mode at one corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Read the kit at this corner only
# A second corner in the session gives this one's model the slow
# clock-to-output.
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_liberty $platform_dir/lib/$cell_lib($corner).lib
foreach cell $sram_cells {
  read_liberty $sram_dir/lib/${cell}_$sram_corner($corner).lib
}

# Read the routed block
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints
# The copy has no set_driving_cell, whose cell would otherwise add its delay
# to every arc of the model.
set ::clock_tree_built 1
set ::env(TIMING_MODE) $mode
read_sdc $::env(HANDOFF_SDC)

# Write the model
set name mwf_engine_${mode}_$corner
write_timing_model -library_name $name -cell_name mwf_engine $::env(HANDOFF_DIR)/$name.lib
puts "Wrote the $mode model at the $corner corner"

# Record the clock insertion delays with the derates
set figures [open $::env(HANDOFF_FIGURES) w]
proc insertion {label} {
  with_output_to_variable text {report_clock_latency -digits 4}
  set found {}
  foreach block [lrange [split [string map {"\nClock " \x01} "\n$text"] \x01] 1 end] {
    set clock [lindex $block 0]
    set rise [string first "rise -> rise" $block]
    if {$rise < 0 || ![regexp -start $rise {([0-9.]+)\s+([0-9.]+) latency} $block -> min max]} {
      error "no rising latency of $clock in report_clock_latency"
    }
    puts $::figures "latency $clock $label $min $max"
    puts "Insertion delay of $clock $label: $min to $max ns"
    lappend found $clock
  }
  return [lsort $found]
}
set derated [insertion derated]

# Take the derates off
# The model's arcs and clock tree paths carry no derate, so they are compared
# with the routed timing without one.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set nominal [insertion nominal]
if {$derated ne {clk clk_reg} || $nominal ne {clk clk_reg}} {
  error "found the insertion delays of $derated and $nominal, expected clk and clk_reg"
}

# Record the routed clock-to-output of every output
proc late_rise {pin} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set found {}
  foreach {-> clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    lappend found $clock $late
  }
  return $found
}
set outputs 0
foreach port [get_ports -filter "direction == output" *] {
  foreach {clock late} [late_rise $port] {
    puts $figures "output [get_full_name $port] $clock $late"
    incr outputs
  }
}
close $figures
puts "Recorded $outputs clock-to-output times"
