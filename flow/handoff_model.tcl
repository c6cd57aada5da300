# Timing model of one corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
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

# Read the functional constraints
# The copy has no set_driving_cell, whose cell would otherwise add its delay
# to every arc of the model.
set ::clock_tree_built 1
set ::env(TIMING_MODE) func
read_sdc $::env(HANDOFF_SDC)

# Write the model
write_timing_model -library_name mwf_engine_$corner -cell_name mwf_engine \
  $::env(HANDOFF_DIR)/mwf_engine_$corner.lib
puts "Wrote the $corner model"
