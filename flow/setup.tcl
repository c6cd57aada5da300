# Kit and design

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# Read the kit
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $sram_dir/lef/$cell.lef
}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}

# Read the design
if {[info exists ::env(FLOW_FROM)]} {
  puts "Reading $::env(FLOW_FROM)"
  read_db $::env(FLOW_FROM)
} else {
  puts "Reading $::env(FLOW_NETLIST)"
  read_verilog $::env(FLOW_NETLIST)
  link_design mwf_engine
}

source $platform_dir/setRC.tcl

# Connect supplies
# The SRAMs' array supply is tied to the core supply.
clear_global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Find a memory by its wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] memories for $wrapper"
  }
  return [lindex $found 0]
}
