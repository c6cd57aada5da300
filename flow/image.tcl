# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins
# A pixel is just under a row high: the viewer leaves out cells smaller than a
# pixel. The supply nets are left out, since their straps would hide the cells.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_PNG)
