# ======================================================================
# run_hook.tcl : router-specific settings sourced by name
# ======================================================================

# The make include names the hook folder; without it a stage runs with
# plain commands alone.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}
