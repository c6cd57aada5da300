# Parasitics of the routed layout

set layout $::env(POWER_LAYOUT)
set spef $::env(POWER_SPEF)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {![file readable $layout]} {
  puts "extract: FAIL missing layout $layout"
  exit 1
}

# Read the kit and the layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach size {256x32 512x64 256x64} {
  read_lef $sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $layout

# Extract with the platform's rules
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef
puts "extract: wrote $spef from $layout"
