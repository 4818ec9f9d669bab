# Hold repair with the kit's delay cells

# The platform bars every *xp* cell, the delay cells among them, so they are
# allowed around hold repair only and barred again after it, also on error.
proc repair_hold {args} {
  set hold_cells [get_lib_cells $::env(TOU_HOLD_CELLS)]
  unset_dont_use $hold_cells
  set failed [catch {repair_timing_helper -hold {*}$args} message]
  set_dont_use $hold_cells
  if {$failed} {
    return -code error $message
  }
}
