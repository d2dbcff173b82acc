# ======================================================================
# grid.tcl : neuquen_hje power grid from the M1 rails to M9
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell grid
# Rails follow the rows of the spine and the channels. M7 takes them up
# by stacked vias and crosses the partitions' M6 supply pins, with a
# strap of each rail every 5.4 um: at 10.8 um the partitions and the
# context memories dropped 0.3% more, and M7 still keeps 80% of its
# tracks for signals. M8 and M9 carry power only, so their straps are
# wide and dense: 1.6 um (under the 1.8 um at which M8 asks for two
# cuts) every 2.6 um, alternating VDD and VSS, with the 1.0 um that
# straps of the die's length need between them. A 20 um bump pad then
# covers about four straps of its own rail in each direction. At 3.2 um
# from rail to rail sign-off read 2.01% on VSS at the partitions, over
# the top's 1.9% share; the floorplan's IR run read a fifth less drop on
# both rails at 2.6 um. Twice the M7 straps over the partitions took
# their drop down by under 1% of itself, so M7 stays as it is.
# The bumps land on M9, whose straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 5.2  -offset 1.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 5.2  -offset 1.7

# The deck wants V6 cuts 45 nm apart, and pdngen's arrays put them at
# 34 nm, so V6 gets a 78 nm cut pitch wherever it is made. M8 to M9
# takes 114 nm, or the wide-via arrays fail the GDS check.
set v6_pitch 0.078
set v8_pitch 0.114

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_pitch

# ---------------------------------------------------------------- partition grid
# Each partition brings its supply out on M6 straps across its width.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells table_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_pitch

# ---------------------------------------------------------------- memory grid
# The memories' supply pins are M4 bars across their width, 0.768 um
# apart on each rail. Pairs of M5 straps up and M6 straps across, every
# 2.7 um, take them to the M7 straps, and leave three quarters of M5 and
# M6 over the memories to signals. Stacks from M4 straight to M7 at
# every pin under every strap had closed M5 and M6 there, so that
# global route found no way across the spine at the output buffer banks
# (34 wires for 28 tracks at one bank's west edge), and where a strap
# ended on a pin their five-cut arrays broke M5.W.3. At 5.4 um, as in
# the partition, the floorplan's IR run read 2.15% at the context
# memories; at 2.7 um it reads 0.78%, level with the partitions. The
# straps begin 1.5 um in from the memory's west edge, clear of the
# signal pins at either edge.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_pitch

pdngen

# pdngen also makes pins of the rails and M8 straps where they meet the
# die edge. The supply enters from the bumps only, so M9 keeps the pins.
foreach rail {VDD VSS} {
  foreach term [[[ord::get_db_block] findNet $rail] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
