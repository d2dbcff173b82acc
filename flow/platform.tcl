# ======================================================================
# platform.tcl : ASAP7 timing views at SS and thread count
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count 8

# LVT first, as in synthesis; another flavour only where slack needs it
set flavours {L}
if {[info exists ::env(FLAVOURS)]} {
  set flavours $::env(FLAVOURS)
}

foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_2*.lib]
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
