# Final layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Check the layout
check_placement
check_antennas -report_file $::env(FLOW_TO).antenna.rpt

# Count the hold cells
# Hold repair names its cells hold and a number, in every stage.
set others [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    dict set others [$inst getName] 1
  }
}
report_hold_cells $others

# Write the layout
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_TO).v

# Time the extracted layout
# One set of extraction rules serves both corners here. Sign-off extracts its
# own parasitics with the slow corner's resistance and capacitance at their
# maximum and the fast corner's at their minimum.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_TO).spef
read_spef $::env(FLOW_TO).spef
report_scenes
report_design_area
report_clock_latency -clocks clk
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $::env(FLOW_TO).hold.rpt
