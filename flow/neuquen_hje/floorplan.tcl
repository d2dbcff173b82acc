# ======================================================================
# floorplan.tcl : neuquen_hje spine, partitions, memories, pins and grid
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)

source flow/platform.tcl
if {[info exists ::env(PARTITION_VIEW)] && [file exists $::env(PARTITION_VIEW)]} {
  read_liberty $::env(PARTITION_VIEW)
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
read_lef $::env(PARTITION_LEF)

read_verilog $build/synth.v
link_design $design

# ---------------------------------------------------------------- outline
# The die is two partition columns with the spine between them and a
# channel on each side of it across, and two partition rows with one
# channel between them up. The partitions sit flush with the die edges,
# so the height is that of the stack, and the spine is sized from the
# netlist's cell area, every flop outside the TAP counted as its scan
# twin, at 45% of the top's own area (spine and channels):
#
#   die area = 4 partitions + 4 memories + cell area / 0.45
#   spine    = die area / stack height - 2 partitions - 2 channels
#
# The 43,926-cell netlist has 7,683 um2 of cells once scanned, so
# 54,672 + 3,674 + 7,683 / 0.45 = 75,419 um2 over 241.92 um of height
# gives a 55.8 um spine and a die of 311.8 x 241.92 um (1.29:1, 3.3%
# under 4:3). At 55% (on the 222.2 um die of an earlier outline) the
# spine came to 48.7 um, and the global route then failed after hold
# repair: the request and result buses of the east partitions crowd the
# channel mouths at their pins. The spine stays 40 um or wider, where
# the output buffer banks fit one above the other. SPINE_WIDTH sets it
# by hand.
set site_width  0.054
set row_height  0.27
set channel     10.0
set utilisation 0.45
set least_spine 40.0

set db               [ord::get_db]
set partition_master [$db findMaster table_partition]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set cell_area  0.0
set block_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match u_tap.* [$inst getName]] &&
      [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The north row starts on a multiple of 0.192 um, where the M4 and M6
# tracks of the top and the partition agree, so its pins are on track.
set track_step 0.192
set north_y    [expr {ceil(($partition_height + $channel) / $track_step) * $track_step}]
set die_height [expr {int(ceil(($north_y + $partition_height) / $row_height)) * $row_height}]

set stack_width [expr {2 * $partition_width + 2 * $channel}]
set die_area    [expr {$block_area + $cell_area / $utilisation}]
if {[info exists ::env(SPINE_WIDTH)] && $::env(SPINE_WIDTH) ne ""} {
  set spine $::env(SPINE_WIDTH)
} else {
  set spine [expr {max($die_area / $die_height - $stack_width, $least_spine)}]
}
set die_width [expr {int(ceil(($stack_width + $spine) / $site_width)) * $site_width}]

puts [format "outline: cells %.0f um2, blocks %.0f um2, die %.0f um2 at %.0f%%, spine %.2f um" \
  $cell_area $block_area $die_area [expr {100 * $utilisation}] $spine]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
source flow/rules.tcl

# The top routes on M7 as well, which is how its wires cross partitions.
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- partitions
# The east column is mirrored so that every partition's pin edge faces
# the spine.
set east_x [expr {$die_width - $partition_width}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $partition_master && [regexp {u_partition_(\d)$} [$inst getName] -> index]} {
    set partition($index) [$inst getName]
  }
}

place_macro -macro_name $partition(0) -location [list 0 0]                -orientation R0 -exact
place_macro -macro_name $partition(2) -location [list 0 $north_y]         -orientation R0 -exact
place_macro -macro_name $partition(1) -location [list $east_x 0]          -orientation MY -exact
place_macro -macro_name $partition(3) -location [list $east_x $north_y]   -orientation MY -exact

# ---------------------------------------------------------------- spine memories
# The output buffer banks (33.25 um) fit a spine of 40 to 66 um only one
# above the other, so they fill its north end, and the context memories sit
# below them, back to back on the spine's axis, at the height of the
# channel between the partition rows. Every pin edge faces a column of
# logic: bank 0 and context memory 0 face west (R0), bank 1 and context
# memory 1 east (MY). A band across the north end keeps the m_axis
# registers next to their pins (derived below). Macro origins are on
# whole sites in x and on M4 tracks in y, so the macro pins are on track.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [regexp {u_outbuf_(\d)} [$inst getName] -> index]} {
    set outbuf($index) $inst
  }
  if {$master eq "fakeregfile_128x64" && [regexp {u_context_(\d)} [$inst getName] -> index]} {
    set context($index) $inst
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set m4_pitch   0.048
set macro_gap  4.0
set spine_axis [expr {$die_width / 2.0}]

# Output band: 292 m_axis flops (SDFHx1, 0.36 um2) with a source mux
# each (about 0.1 um2) fill 134 um2. At 60% density across at least
# 60 um of spine and channels that is 3.7 um or less, rounded up to
# 5.4 um (20 rows) to leave room for the output drivers.
set output_band 5.4

lassign [macro_size $outbuf(0)] bank_width bank_height
set bank_x   [snap_down [expr {$spine_axis - $bank_width / 2.0}] $site_width]
set bank1_y  [snap_down [expr {$die_height - $output_band - $bank_height}] $m4_pitch]
set bank0_y  [snap_down [expr {$bank1_y - $macro_gap - $bank_height}] $m4_pitch]

place_macro -macro_name [$outbuf(0) getName] -location [list $bank_x $bank0_y] -orientation R0 -exact
place_macro -macro_name [$outbuf(1) getName] -location [list $bank_x $bank1_y] -orientation MY -exact

# The context memories stand a macro gap under bank 0, across the
# channel between the partition rows.
lassign [macro_size $context(0)] context_width context_height
set back_gap   0.54
set context_y  [snap_down [expr {$bank0_y - $macro_gap - $context_height}] $m4_pitch]
set context0_x [snap_down [expr {$spine_axis - $back_gap / 2.0 - $context_width}] $site_width]

# The mirrored memory's pin edge is put where the tracks meet its pins
# as they meet memory 0's from the other side: an M5 track 18 nm in
# from the edge, and an M3 track 3 nm outside it. Tracks lie at
# 0.012 + 0.048 k on M5 and 0.009 + 0.036 k on M3, so the edge goes to
# 0.078 + 0.144 k. With an M5 track over the middle of each pin the
# router dropped V4 vias on the pins, 13 nm from the memory's own M4
# supply straps, and left 480 violations along that edge. The route
# also keeps M5 off both memories' pin columns (pin_guard.tcl).
set pin_step   0.144
set pin_phase  0.078
set pin_edge   [expr {$context0_x + 2 * $context_width + $back_gap}]
set pin_edge   [expr {$pin_phase + ceil(($pin_edge - $pin_phase) / $pin_step - 1e-6) * $pin_step}]
set context1_x [expr {$pin_edge - $context_width}]

place_macro -macro_name [$context(0) getName] -location [list $context0_x $context_y] -orientation R0 -exact
place_macro -macro_name [$context(1) getName] -location [list $context1_x $context_y] -orientation MY -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- taps
# Rows stop 2 um from every macro and partition, room for the macro
# grid's vias and for the router to reach the partition pins.
set row_halo 2.0

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       25 \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo

# ---------------------------------------------------------------- hold buffer room
# Memory inputs need about 50 ps of hold at every corner, about five
# BUFx2 an input. The band in front of each pin edge holds them at 70%
# density: 264 inputs x 5 x 0.073 um2 / 0.7 over 46.8 um gives 2.9 um at
# a bank, 144 inputs over 33.6 um gives 2.2 um at a context memory. The
# blockages are soft, so global placement keeps out and repair may use
# them.
set buffer_area [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * $row_height}]

foreach inst [concat $outbuf(0) $outbuf(1) $context(0) $context(1)] {
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box    [$inst getBBox]
  set low_x  [ord::dbu_to_microns [$box xMin]]
  set high_x [ord::dbu_to_microns [$box xMax]]
  set low_y  [ord::dbu_to_microns [$box yMin]]
  set high_y [ord::dbu_to_microns [$box yMax]]
  set room   [expr {$inputs * 5 * $buffer_area / 0.7 / ($high_y - $low_y)}]

  if {[$inst getOrient] eq "R0"} {
    set edge [expr {$low_x - $row_halo}]
    create_blockage -soft -region [list [expr {$edge - $room}] $low_y $edge $high_y]
  } else {
    set edge [expr {$high_x + $row_halo}]
    create_blockage -soft -region [list $edge $low_y [expr {$edge + $room}] $high_y]
  }
  puts [format "hold room %-44s %3d inputs %.2f um" [$inst getName] $inputs $room]
}

# ---------------------------------------------------------------- power grid
source flow/neuquen_hje/grid.tcl

# ---------------------------------------------------------------- scan flops
source flow/neuquen_hje/scan.tcl

# The constraints name the synchronizers' scan flops, so they are read
# once the flops are swapped.
read_sdc constraints/${design}_func.sdc

# ---------------------------------------------------------------- pins
# The streams enter and leave within the spine's width (spine and both
# channels), s_axis at the south end and m_axis at the north end. The
# test pins come in on the west edge through the channel between the
# west partitions. Every pin stands where release 1.0 placed it, on M4
# or M5: pins.tcl is written from that release's final DEF by
# pin_file.py, because the pin placer follows the netlist, and the same
# RTL synthesized against a later partition view moved most of them.
source flow/neuquen_hje/pins.tcl

# ---------------------------------------------------------------- results
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, north row at y %.3f um" \
  $die_width $die_height $partition_width $partition_height $north_y]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-44s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
report_design_area

write_db  $build/floorplan.odb
write_def $build/floorplan.def
