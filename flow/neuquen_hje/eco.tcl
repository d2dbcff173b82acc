# ======================================================================
# eco.tcl : neuquen_hje repair on the routed wires and final database
# ======================================================================

set design  neuquen_hje
set macros  {fakeregfile_128x64 fakeram7_64x256}
set build   $::env(BUILD_DIR)
set reports $build/reports

source flow/neuquen_hje/corners.tcl
read_db $build/route.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source flow/neuquen_hje/layout_modes.tcl
set_propagated_clock [all_clocks]

source flow/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $reports

set block [ord::get_db_block]

proc read_extraction {build name corners args} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$args
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

proc slack_line {label corners} {
  foreach corner $corners {
    puts [format "%s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# ---------------------------------------------------------------- routed timing
# Shorts that the router left only warn here: the route below goes on
# from these wires.
read_extraction $build eco_start $corners -allow_connection_faults
slack_line "routed" $corners
report_check_types -max_slew -max_capacitance -violators > $reports/eco_start_electrical.txt

# ---------------------------------------------------------------- snapshot
# Each cell's master and place, and each net's pins, are kept, so that
# only the nets that the repair touched lose their wires.
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
}

# ---------------------------------------------------------------- repair
# Slew and capacitance on the extracted wires, then setup ends left and
# hold with the same 10 ps in hand as at global route.
source flow/run_hook.tcl
run_hook repair_settings

global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 10

# Cells that kept master and place are locked while the new and resized
# ones are legalized, so that none of the routed cells moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- touched nets
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [$inst getName]
      if {![dict exists $before $name] ||
          [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}

# Nets that the route stage left with violations lose their wires too,
# so that the router takes them anew rather than from where it stopped.
set stuck {}
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set stuck [lsort -unique [regexp -all -inline {net:[^\s]+} [read $handle]]]
  close $handle
}
foreach name $stuck {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"

global_route -end_incremental -guide_file $build/eco.guide

# ---------------------------------------------------------------- detailed route
# The route is held to ten minutes, after which its violations stand.
source flow/neuquen_hje/pin_guard.tcl

detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_time_limit 600 \
  -verbose 1

foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
source flow/table_partition/taps.tcl

# ---------------------------------------------------------------- results
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build/final.odb
write_def $build/final.def

# Shorts left by the route only warn here, so that the hand-off views
# and the GDS still follow; the routing check of sign-off counts them.
read_extraction $build final $corners -allow_connection_faults
report_design_area
slack_line "final" $corners
report_check_types -max_slew -max_capacitance -violators > $reports/eco_final_electrical.txt
