# L2 write gates split by place
# The L2 write data, address and tag registers are gated by write_pop, which
# comes from l2_wr_req_ready at the east end of the north edge. A gate that
# clocks a whole lane group sits high in the tree, about 160 ps ahead of its
# registers, and its enable missed setup by 97 ps after the tree (run 019).
# Each gate is copied so that no copy drives more than TOU_GATE_SINKS
# registers, grouped from west to east, and every copy then sits at leaf
# level. The copies share the enable, test enable and clock of the original.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copies 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_write_gate.u_cell $name] && ![string match *u_write_meta_gate.u_cell $name]} continue
  set output [$inst findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set count [expr {int(ceil([llength $sinks] / double($::env(TOU_GATE_SINKS))))}]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  for {set part 1} {$part < $count} {incr part} {
    set members [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy$part]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$part]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  set members [lrange $sinks 0 [expr {$size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
utl::info FLW 72 "$copies copies of the L2 write gates"
