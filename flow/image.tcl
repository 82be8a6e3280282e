source $::env(FLOW_DIR)/$::env(DESIGN_NAME).cfg.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/placed.def

set options {}
foreach option [concat {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}} $image_options] {
  lappend options -display_option $option
}
save_image -width 600 {*}$options $::env(IMAGE)
