# ======================================================================
# corners.tcl : table_partition timing views at SS, FF and TT
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count 8

set flavours {L}
if {[info exists ::env(FLAVOURS)]} {
  set flavours $::env(FLAVOURS)
}

# Repair sees the slow and the fast corner together. A view is written
# with one corner alone, because with several loaded every corner gets
# the slow clock-to-output.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners

foreach corner $corners {
  set kit [string toupper $corner]
  foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${kit}_nldm_2*.lib]
  }

  # The banks have a typical view only, derated in the constraints.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
