# ======================================================================
# level_views.tcl : one level's routed layout with its views at a corner
# ======================================================================

# Shared by port_clock.tcl and gate_clock_slew.tcl. Environment: DEF and
# SPEF of the level; for the top also PARTITION_LEF and PARTITION_LIB
# (the partition's timing view at the same corner); FLAVOURS, the Vt
# flavours of the level's cells (default L).

# inputs that must exist before the level is read
proc level_inputs {level} {
  set inputs [list $::env(DEF) $::env(SPEF) constraints/${level}_func.sdc]
  if {$level eq "neuquen_hje"} {
    lappend inputs $::env(PARTITION_LEF) $::env(PARTITION_LIB)
  }
  return $inputs
}

# reads the kit's cells and the level's macros at CORNER (SS, TT or FF),
# the layout and its parasitics, and the func SDC with propagated clocks
proc read_level {level corner} {
  set macro_names(table_partition) {fakeram_256x64}
  set macro_names(neuquen_hje)     {fakeregfile_128x64 fakeram7_64x256}

  set platform $::env(FLOW_HOME)/platforms/asap7
  set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "L"}]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_2*.lib]
  }
  foreach macro $macro_names($level) {
    read_lef     $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "neuquen_hje"} {
    read_lef     $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB)
  }

  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
}
