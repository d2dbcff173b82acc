# ======================================================================
# picture.tcl : routed table_partition picture from the final DEF
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(FINAL_DEF)
source flow/spare_marks.tcl

# The supply straps on M5 and M6 would hide the cells and signal wires.
# The spare groups are outlined on M8, which the partition leaves empty.
set options {}
foreach layer {M5 M6 V5} {
  lappend options -display_option [list Layers/$layer false]
}

save_image -resolution 0.25 {*}$options $::env(PICTURE)
