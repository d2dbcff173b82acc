# ======================================================================
# link_check.tcl : cells that linked to no Liberty cell
# ======================================================================

# The timer links a cell that it has no Liberty view of as an empty box
# and only warns, which would leave every path through it untimed.
# Fill and tap cells have no function and are left out.
proc unlinked_cells {} {
  set missing {}
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $reference]} {
      continue
    }
    if {[get_property $cell is_hierarchical] || [llength [get_lib_cells -quiet */$reference]] > 0} {
      continue
    }
    lappend missing $reference
  }
  return [lsort -unique $missing]
}

# Stops the check, through its own error handler, when any cell is left
# unlinked.
proc require_linked_cells {} {
  set missing [unlinked_cells]
  if {[llength $missing] > 0} {
    error "[llength $missing] cell types have no Liberty view, such as [lindex $missing 0]"
  }
}
