# Wide clock gates split by place

set block [ord::get_db_block]

# Groups of sinks
# A group is cut where its sinks lie furthest apart along either side, if
# that gap is over TOU_GATE_GAP um, so that no copy clocks registers in two
# channels or strays far from its group; otherwise a group over the limit is
# halved across its longer side.
proc sink_groups {sinks limit gap} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set best_gap -1
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $sinks]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set distance [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$distance > $best_gap} {
        set best_gap $distance
        set best_sorted $sorted
        set best_cut $i
      }
    }
  }
  if {$best_gap > $gap} {
    return [concat [sink_groups [lrange $best_sorted 0 [expr {$best_cut - 1}]] $limit $gap] \
      [sink_groups [lrange $best_sorted $best_cut end] $limit $gap]]
  }
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $gap] \
    [sink_groups [lrange $sorted $half end] $limit $gap]]
}

proc group_center {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set gates {}
foreach inst [$block getInsts] {
  foreach pattern $::env(TOU_SPLIT_GATES) {
    if {[string match $pattern [$inst getName]]} {
      lappend gates $inst
      break
    }
  }
}

# Copies of each gate
# A gate that clocks hundreds of registers sits high in the tree and its
# registers arrive late. Each gate in TOU_SPLIT_GATES is copied so that no
# copy clocks more than TOU_GATE_SINKS registers and each sits beside them.
set copies 0
foreach inst $gates {
  set name [$inst getName]
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks $::env(TOU_GATE_SINKS) \
    [expr {round($::env(TOU_GATE_GAP) * [$block getDbUnitsPerMicron])}]]

  # The original keeps the first group.
  $inst setLocation {*}[group_center [lindex $groups 0]]
  set part 0
  foreach members [lrange $groups 1 end] {
    incr part
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy$part]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$part]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[group_center $members]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 72 "[llength $gates] clock gates split into $copies more copies"
