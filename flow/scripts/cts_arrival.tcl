# Clock arrivals for the tree scripts

source /opt/signoff/sdc.tcl

# Clock arrival at a pin (s), midway between early and late, rising edge
proc clock_arrival {pin_name corner} {
  sta::find_timing
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 43 "no clk arrival at $pin_name at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Mean delay (s) of the buffers whose names match a pattern, from input to
# output arrival, or an empty string when there are none
proc mean_buffer_delay {pattern corner} {
  set total 0.0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set total [expr {$total + [clock_arrival [$inst getName]/Y $corner] - [clock_arrival [$inst getName]/A $corner]}]
    incr buffers
  }
  return [expr {$buffers ? $total / $buffers : ""}]
}
