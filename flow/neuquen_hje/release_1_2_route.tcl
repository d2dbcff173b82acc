# ======================================================================
# release_1_2_route.tcl : patch nets routed around held wiring
# ======================================================================

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set reports  $build/reports

set_thread_count 4

# ---------------------------------------------------------------- design
# The session reads the trimmed DEF, which holds every wire as the final
# layout keeps it.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $::env(FLAVOURS) {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $build/trimmed.def
file mkdir $reports

proc read_names {file} {
  set names [dict create]
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    dict set names $name 1
  }
  close $handle
  return $names
}

set block  [ord::get_db_block]
set patch  [read_names $build/patch_nets.txt]
set routed [read_names $build/route_nets.txt]

# ---------------------------------------------------------------- held wiring
# The router takes routed wires as a start and may move them to make
# way, clock trunks among them. Every routed net but those of the patch
# route is therefore made special, with its segments and vias as special
# wires, which the router takes as fixed shapes. The trimmed patch nets
# are held too.
set shape   [odb::dbShape]
set shapes  [odb::dbWireShapeItr]
set held    0
set pieces  0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr pieces
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "release 1.2 route: $held nets held as special wiring, $pieces pieces"

# ---------------------------------------------------------------- route
# The patch nets keep to M2 to M4, so that M5 and the layers above stay
# as release 1.1 has them.
set_routing_layers -signal M2-M4

global_route \
  -critical_nets_percentage 0 \
  -guide_file $build/patch.guide
detailed_route \
  -output_drc $reports/patch_drc.rpt \
  -verbose 1

# The router's last check also marks a few places of held wiring at the
# partitions' pins, which the patch leaves as they were. A marker on a
# patch net stops the stage.
set on_patch 0
set on_held  0
if {[file exists $reports/patch_drc.rpt]} {
  set handle [open $reports/patch_drc.rpt]
  set text [read $handle]
  close $handle
  regsub -all {violation type:} $text "\x01" text
  foreach marker [lrange [split $text "\x01"] 1 end] {
    set patch_marker 0
    foreach source [regexp -all -inline {net:\S+} $marker] {
      if {[dict exists $patch [string range $source 4 end]]} {
        set patch_marker 1
      }
    }
    if {$patch_marker} {
      incr on_patch
    } else {
      incr on_held
    }
  }
}
puts "release 1.2 route: $on_patch markers on patch nets, $on_held on held wiring"
if {$on_patch > 0} {
  error "release 1.2 route: $on_patch markers on patch nets"
}

write_def $build/patch_routed.def
