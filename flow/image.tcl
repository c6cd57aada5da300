# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the outlines of cells and macros, and the pins
# A pixel is just under a row high: the viewer leaves out cells smaller than a
# pixel. The supply straps and the shapes inside the cells are left out, since
# they would hide the placement and double the file.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} \
  $::env(IMAGE_PNG)
