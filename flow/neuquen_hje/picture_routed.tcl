# ======================================================================
# picture_routed.tcl : routed neuquen_hje picture from the final DEF
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(FINAL_DEF)
source flow/spare_marks.tcl

# The supply straps from M5 up would hide the cells and signal wires.
# M8 stays on for the spare groups' outlines, with the supply nets off.
set options {}
foreach layer {M5 M6 M7 M9 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Nets/Power Nets/Ground} {
  lappend options -display_option [list $nets false]
}

save_image -resolution 0.5 {*}$options $::env(PICTURE)
