# Far sinks of the register tree's leaf nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TOU_LEAF_REACH) * $dbu}]

proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_tou_clock_*tap_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  lappend leaves [list $inst $net {*}[leaf_center $inst] [string match *_input_tap_* [$inst getName]]]
}

# Registers moved to a nearer leaf
# The tree builder's last few leaf nets can have sinks far apart and a large
# clock slew. A register more than TOU_LEAF_REACH um from its leaf buffer
# moves to the nearest other one of its kind (input tap or register tap), and
# the group trim then balances the leaves.
set moved 0
foreach leaf $leaves {
  lassign $leaf driver net x y kind
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkload* [$sink getName]]} continue
    lassign [leaf_center $sink] sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $reach} continue
    set best ""
    set best_distance 1e18
    foreach other $leaves {
      lassign $other other_driver other_net ox oy other_kind
      if {$other_net eq $net || $other_kind != $kind} continue
      set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$distance < $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      utl::warn FLW 74 [format "register %s is %.1f um from its leaf buffer and has no nearer one" \
        [$sink getName] [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
utl::info FLW 75 "$moved registers moved to a nearer leaf buffer of the register tree"
