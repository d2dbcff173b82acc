# ======================================================================
# handoff_readback.tcl : hand-off netlist timed with its SPEF and SDC
# ======================================================================

set design   $::env(DESIGN)
set corner   $::env(CORNER)
set modes    $::env(MODES)
set handoff  $::env(HANDOFF_DIR)
set macros   $::env(MACROS)
set flavours $::env(FLAVOURS)
set blocks   $::env(BLOCK_VIEWS)
set summary  $::env(SUMMARY)

set netlist  $handoff/${design}.v
set spef     $handoff/${design}_${corner}.spef

proc fail {message} {
  puts "READBACK FAIL $::design $::corner: $message"
  exit 1
}

# Reads a view and stops on any object that it names and the netlist
# lacks, which the timer only warns about.
proc read_view {command path} {
  with_output_to_variable text {$command $path}
  puts -nonewline $text
  if {[regexp -line {^.*(not found|does nothing).*$} $text line]} {
    fail "[file tail $path]: $line"
  }
}

# ---------------------------------------------------------------- views of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit     [string toupper $corner]

set libraries {}
foreach flavour $flavours {
  foreach pattern [list {*}[lmap group {INVBUF SIMPLE AO OA} {string cat $group _ $flavour VT_ $kit _nldm_2*.lib.gz}] \
                        SEQ_${flavour}VT_${kit}_nldm_2*.lib] {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_$pattern]
    if {[llength $found] != 1} {
      fail "[llength $found] cell libraries match asap7sc7p5t_$pattern"
    }
    lappend libraries {*}$found
  }
}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
lappend libraries {*}$blocks

set inputs [concat $libraries [list $netlist $spef]]
foreach mode $modes {
  lappend inputs $handoff/${design}_${mode}.sdc
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

source checks/link_check.tcl
set_thread_count 4
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist

# ---------------------------------------------------------------- parasitics
# A driver without parasitics is allowed only where its net has no load
# and no port, such as an unused adder carry, which the router leaves
# without a wire.
proc annotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  puts -nonewline $text

  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no parasitic annotation report"
  }
  if {$partial > 0} {
    fail "$partial drivers with part of their net unannotated"
  }

  set open 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      fail "driver $name has no parasitics"
    }
    incr open
  }
  if {$open != $unannotated} {
    fail "$unannotated unannotated drivers, $open of them listed"
  }
  return $open
}

# ---------------------------------------------------------------- modes
# Linking again clears the constraints and the parasitics, so each mode
# starts from the netlist.
set results {}
foreach mode $modes {
  link_design $design
  set missing [unlinked_cells]
  if {[llength $missing] > 0} {
    fail "[llength $missing] cell types of $netlist have no Liberty view, such as [lindex $missing 0]"
  }
  read_view read_spef $spef
  set open [annotated]

  set ::clock_tree_built 1
  read_view read_sdc $handoff/${design}_${mode}.sdc

  # The timer passes no clock edge through an ICG whose SE is held at 1,
  # which would leave every gated register untimed in shift. The level is
  # moved from the port to the scan flops' SE pins, so the gates stay free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  }

  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no constrained path in mode $mode"
  }
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  lappend results [format "%-16s %-6s %-6s %10.1f %10.1f %8d" $design $corner $mode $setup $hold $open]
}

# ---------------------------------------------------------------- summary
set handle [open $summary w]
foreach line $results {
  puts $handle $line
}
close $handle
puts "READBACK PASS $design $corner: [llength $modes] modes"
