# ======================================================================
# floorplan.tcl : table_partition outline, banks, taps, grid and pins
# ======================================================================

set design  table_partition
set macros  {fakeram_256x64}
set build   $::env(BUILD_DIR)

source flow/platform.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef

read_verilog $build/synth.v
link_design $design
read_sdc constraints/${design}_func.sdc

# ---------------------------------------------------------------- outline
# The core is derived from the netlist for 52% utilisation, macros
# included:
#
#   core = (cells + banks + growth) / (0.52 - taps)
#
# cells counts every flop as its scan twin. Growth is what the layout
# adds to the synthesized cells, and taps the share of the core that tap
# cells take; both were measured on the routed partition of d0ac516:
# 344.5 um2 of clock, repair and hold buffers over the floorplan's
# 3,616.5 um2 of cells, and 55.1 um2 of taps in a 12,009 um2 core
# (0.46%). The width stays at 2,145 sites (the pin edge is the east
# edge; the banks' two columns and the way compare between them fill
# it), and the rows follow from the area. The core is set in by four
# rows on every edge, and the die is 118 um wide.
set utilisation 0.52
set growth      344.5
set tap_share   0.0046
set site_width  0.054
set row_height  0.27
set core_sites  2145
set core_lx     1.08
set core_ly     1.08

set db         [ord::get_db]
set cell_area  0.0
set block_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area  [expr {($cell_area + $block_area + $growth) / ($utilisation - $tap_share)}]
set core_width [expr {$core_sites * $site_width}]
set core_rows  [expr {int(ceil($core_area / $core_width / $row_height))}]

set core_ux    [expr {$core_lx + $core_width}]
set core_uy    [expr {$core_ly + $core_rows * $row_height}]
set die_width  118.0
set die_height [expr {$core_uy + $core_ly}]

puts [format "outline: cells %.1f um2, banks %.1f um2, growth %.1f um2, core %.1f um2 (%d rows), die %.3f x %.3f um" \
  $cell_area $block_area $growth $core_area $core_rows $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
source flow/rules.tcl

# ---------------------------------------------------------------- banks
# Two columns face each other across the way compare: the west column is
# mirrored so that both columns have their pins on the inner edge. The
# channel between them keeps every read bus within 28 um of its middle,
# and the east strip holds the registers behind the pins. The west
# column is set in by 0.54 um, so that an M5 strap pair lands fully on
# its supply pins instead of on their ends. The two bank stacks stand in
# the middle of the core's height, their south edge 5 rows above a
# multiple of 8 rows (2.16 um, a whole number of M4 tracks), the phase
# at which the bank pins have been on track since the first layout.
set bank_width   16.72
set bank_height  42.0
set channel      56.16
set column_gap   8.1
set centred      [expr {($core_rows - (2 * $bank_height + $column_gap) / $row_height) / 2.0}]
set bottom_rows  [expr {5 + 8 * int(round(($centred - 5) / 8.0))}]

set west_x   [expr {$core_lx + 0.54}]
set east_x   [expr {$west_x + $bank_width + $channel}]
set bottom_y [expr {$core_ly + $bottom_rows * 0.27}]
set top_y    [expr {$bottom_y + $bank_height + $column_gap}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank_(\d)} [$inst getName] -> way]} {
    set bank($way) [$inst getName]
  }
}

place_macro -macro_name $bank(0) -location [list $west_x $bottom_y] -orientation MY
place_macro -macro_name $bank(1) -location [list $west_x $top_y]    -orientation MY
place_macro -macro_name $bank(2) -location [list $east_x $bottom_y] -orientation R0
place_macro -macro_name $bank(3) -location [list $east_x $top_y]    -orientation R0

# ---------------------------------------------------------------- taps
# Rows stop 2 um from the banks, which leaves the macro grid room.
set row_halo 2.0

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       25 \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo

# ---------------------------------------------------------------- hold buffer room
# Bank inputs need about 50 ps of hold at every corner, so room for about
# five buffers per input is kept in front of the write data, address and
# control pins: 74 pins take 370 BUFx2 (27 um2), 39 um2 at 70% density,
# a strip 1.7 um deep over the 23 um of pins. The blockages are soft, so
# global placement keeps out and later repair may use them.
set pins_low   19.0
set pins_high  42.0
set room       2.0

foreach bank_y [list $bottom_y $top_y] {
  set low  [expr {$bank_y + $pins_low}]
  set high [expr {$bank_y + $pins_high}]

  set west_edge [expr {$west_x + $bank_width + $row_halo}]
  create_blockage -soft -region [list $west_edge $low [expr {$west_edge + $room}] $high]

  set east_edge [expr {$east_x - $row_halo}]
  create_blockage -soft -region [list [expr {$east_edge - $room}] $low $east_edge $high]
}

# ---------------------------------------------------------------- power grid
source flow/table_partition/grid.tcl

# ---------------------------------------------------------------- scan flops
source flow/scan_swap.tcl

# ---------------------------------------------------------------- pins
# All pins are on the east edge, which faces the spine at the top:
# requests in the south part, results in the north part. Each pin takes
# every second M4 track, so that the top's V4 landings on two
# neighbouring pins stand 72 nm apart (V4 cut spacing 34 nm); on every
# track they stood 24 nm apart and the top's router left shorts and
# cut-spacing markers along the edge. The 628 request pins then need
# 60.3 um, more than half the edge: they get that with a tenth to spare,
# and the results keep the rest. Splitting the edge by pin count pushed
# the north partitions' results against the die's north edge, where the
# top's global route overflowed beside the output pins.
set track_pitch  0.048
set request_pins [get_ports {req_* clk rst_n mbist_* scan_*}]
set result_pins  [get_ports {rsp_*}]
set split        [expr {ceil([llength $request_pins] * 2 * $track_pitch * 1.1)}]
puts "pins: [llength $request_pins] request pins on 0-$split um, [llength $result_pins] result pins on $split-$die_height um"

set_io_pin_constraint -pin_names $request_pins -region right:0-$split
set_io_pin_constraint -pin_names $result_pins  -region right:$split-$die_height

# Pins reach 0.2 um into the edge. At 84 nm, the router could
# land a V3-V4 stack just inside a pin, and the via's M4 enclosure stood
# outside the pin shape, where the top's wire end keeps metal out
# (Lef58EolKeepOut on M4 at four partition pins).
set_pin_length -hor_length 0.2

place_pins \
  -hor_layers M4 \
  -ver_layers M5 \
  -min_distance 2 \
  -min_distance_in_tracks \
  -exclude top:* \
  -exclude bottom:* \
  -exclude left:*

# ---------------------------------------------------------------- results
report_design_area
write_db $build/floorplan.odb
