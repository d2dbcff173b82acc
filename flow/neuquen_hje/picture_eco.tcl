# ======================================================================
# picture_eco.tcl : the release 1.2 patch on the routed top
# ======================================================================

# A close view of the patch: its nets and the spare cells that drive
# them are highlighted on the release 1.2 final DEF, with the spare
# groups outlined. The view is the patch's patch_extent with a margin.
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

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- patch
set stream [open $::env(PATCH_NETS)]
set names  [split [string trim [read $stream]] "\n"]
close $stream

# Cells on the patch nets, a spare group's tie net aside: it only lost
# pins, and its other cells stay spare.
set cells {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: patch net $name is not in the final DEF"
  }
  gui::highlight_net $name 0
  if {[regexp {^spare_\d+_tie$} $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
}
if {$cells eq {}} {
  error "picture: the patch nets have no pins"
}

# The cells fall into clusters apart by more than 20 um in y; each gets
# a view of its own, with a margin of 4 um.
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cells [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $cells]
set clusters {}
set cluster  {}
set last_y   {}
foreach inst $cells {
  set y [centre_y $inst]
  if {$last_y ne {} && $y - $last_y > 20 * $micron} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $inst
  set last_y $y
}
lappend clusters $cluster

# Spare cells taken by the patch are highlighted and named, the names of
# one group's cells a line apart.
foreach inst $cells {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    gui::highlight_inst $name 1
    set line [incr labels($group)]
    set box [$inst getBBox]
    gui::add_label [expr {double([$box xMax]) / $micron + 0.3}] \
                   [expr {double([$box yMin]) / $micron - 1.2 * ($line - 1)}] $name
  }
}

# Only the highlighted nets are drawn: the supply straps and the other
# nets would hide the patch.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $nets false]
}

set margin [expr {4 * $micron}]
set index  0
foreach cluster $clusters {
  set x0 {}
  foreach inst $cluster {
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set area [list [expr {double($x0 - $margin) / $micron}] [expr {double($y0 - $margin) / $micron}] \
                 [expr {double($x1 + $margin) / $micron}] [expr {double($y1 + $margin) / $micron}]]
  set picture [file rootname $::env(PICTURE)]_$index.png
  puts "picture: view $index, [llength $cluster] cells, area $area um, $picture"
  save_image -area $area -resolution 0.02 {*}$options $picture
  incr index
}
puts "picture: [llength $names] patch nets, [llength $cells] cells, $index views"
