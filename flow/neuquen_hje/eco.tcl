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
unset_dont_use {SDFH*}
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

# ---------------------------------------------------------------- round procedures
# A cell's state is its master and place; a net's pins are its cells'
# names and pin names, sorted.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
}

# Each cell's state and each net's pins are kept, so that only the nets
# that a repair touched lose their wires.
proc take_snapshot {block} {
  global before pins_before
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Cells that kept master and place are locked while the new and resized
# ones are legalized, so that none of the routed cells moves. The nets
# whose pins changed or moved lose their wires, and so do those named in
# the given report of router violations.
proc legalize_and_unroute {block drc_report} {
  global before pins_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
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

  set stuck {}
  if {$drc_report ne "" && [file exists $drc_report]} {
    set handle [open $drc_report]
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
  return [list [expr {[llength [$block getInsts]] - [dict size $before]}] $touched]
}

# The route is held to ten minutes, after which its violations stand.
proc route_again {build reports} {
  global guards
  global_route -end_incremental -guide_file $build/eco.guide
  source flow/neuquen_hje/pin_guard.tcl
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_time_limit 600 \
    -verbose 1
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
}

# A driver that the new wires leave too weak is taken up within its
# family, to the first size at least twice its own, keeping its place.
# Buffers that the design repair adds at this point are placed where
# the rows have room, which in the spine was up to 47 um from their
# driver, and their own inputs then missed the limit.
proc upsize_drivers {block report} {
  set handle [open $report]
  set text [read $handle]
  close $handle

  set masters [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set masters [$master getName] $master
    }
  }

  set done {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$pin_object eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin_object] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [lsearch -exact $done [$inst getName]] >= 0} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_(L|SL)$} $name -> family size flavour] ||
        [regexp {^(SDF|DFF|ICG|DLL)} $family]} {
      continue
    }

    set best ""
    set best_size 0
    dict for {candidate master} $masters {
      if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_${flavour}\$" $candidate -> candidate_size] ||
          $candidate_size < 2 * $size} {
        continue
      }
      if {$best eq "" || $candidate_size < $best_size} {
        set best $master
        set best_size $candidate_size
      }
    }
    if {$best ne ""} {
      puts "eco: [$inst getName] $name to [$best getName] for $pin"
      $inst swapMaster $best
      lappend done [$inst getName]
    }
  }
  return [llength $done]
}

proc slew_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

# ---------------------------------------------------------------- routed timing
# Shorts that the router left only warn here: the route below goes on
# from these wires.
read_extraction $build eco_start $corners -allow_connection_faults
slack_line "routed" $corners
slew_misses $reports/eco_start_electrical.txt

# ---------------------------------------------------------------- first round
# Setup ends left, and hold with the same 10 ps in hand as at global
# route, then slew and capacitance, last so that the repair sees the
# hold buffers' loads too. Nets that the route stage left with
# violations are routed anew rather than from where it stopped.
source flow/run_hook.tcl
run_hook repair_settings

# The fill comes out as FILLER cells alone: remove_fillers would take the
# decaps as well.
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill $inst
  }
}
foreach inst $fill {
  odb::dbInst_destroy $inst
}
take_snapshot $block

global_route -start_incremental
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10

lassign [legalize_and_unroute $block $reports/route_drc.rpt] added touched
puts "eco round 1: $added cells added, $touched nets to route again"
route_again $build $reports

# ---------------------------------------------------------------- later rounds
# The rerouted wires can leave a few slew misses, on the new buffers'
# nets among others. Up to five more rounds repair them on the new
# wires: their drivers are upsized, or where none can be, the design
# repair runs with a fifth of each limit in hand; hold is repaired again
# where that broke it. A design repair in every round added some 130
# buffers a round and left new misses on their own nets. Those are
# misses at the new buffers' inputs, which the next round's upsizing
# mends: with four rounds, a design repair in the last one once left
# six, on buffers 50 um from their loads across the spine.
for {set round 2} {$round <= 6} {incr round} {
  read_extraction $build eco_round $corners -allow_connection_faults
  set misses [slew_misses $reports/eco_round_${round}_electrical.txt]
  puts "eco round $round: $misses slew or capacitance misses on the routed wires"
  if {$misses == 0} {
    break
  }

  take_snapshot $block
  global_route -start_incremental
  set upsized [upsize_drivers $block $reports/eco_round_${round}_electrical.txt]
  puts "eco round $round: $upsized drivers upsized"
  if {$upsized == 0} {
    repair_design -slew_margin 20
  }
  repair_timing -hold -hold_margin 10

  lassign [legalize_and_unroute $block ""] added touched
  puts "eco round $round: $added cells added, $touched nets to route again"
  route_again $build $reports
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
