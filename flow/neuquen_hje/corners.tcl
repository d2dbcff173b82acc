# ======================================================================
# corners.tcl : neuquen_hje timing views per corner
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count 8

set flavours {L}
if {[info exists ::env(FLAVOURS)]} {
  set flavours $::env(FLAVOURS)
}

# Repair sees the slow and the fast corner together; the routed timing
# adds the typical one.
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

  # The memories have a typical view only, derated in the constraints.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  set partition_view [string map [list _ss.lib _${corner}.lib] $::env(PARTITION_VIEW)]
  if {[file exists $partition_view]} {
    read_liberty -corner $corner $partition_view
  }
}
