# Macro clock pins on the register tree, ahead of the registers

source $::env(TOU_FLOW_DIR)/scripts/cts_arrival.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set advance [expr {$::env(TOU_MACRO_CLOCK_ADVANCE) * 1e-12}]

proc pin_center {iterm dbu} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Ungated tree nets
# Every net reached from the clk port through buffers alone, with the
# place of its driver.
set tree_nets {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set output_net [$output getNet]
      if {$output_net eq "NULL"} continue
      dict set tree_nets [$output_net getName] [list $output_net $output]
      lappend next $output_net
    }
  }
  set frontier $next
}
utl::info FLW 44 "[dict size $tree_nets] ungated clock tree nets"

# Macro groups
# The two macros that face each other across a pin channel, in one row,
# share a buffer placed between their clock pins. Pins less than 40 um
# apart in x are in one channel.
set pins {}
foreach entry $::tou_macro_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm clk]
  lassign [pin_center $iterm $dbu] x y
  set row [expr {round([lindex [$inst getLocation] 1] / double($dbu))}]
  lappend pins [list $iterm $x $y $row]
}
set groups {}
set channel -1
set last_x -1e9
foreach pin [lsort -real -index 1 $pins] {
  if {[lindex $pin 1] - $last_x > 40.0} {
    incr channel
  }
  set last_x [lindex $pin 1]
  dict lappend groups "$channel,[lindex $pin 3]" [lrange $pin 0 2]
}
if {[dict size $groups] != 8} {
  utl::error FLW 45 "macro clock pins fall into [dict size $groups] groups, expected 8"
}

# Group buffers
# The two macros that face each other across a channel share a buffer
# placed between their clock pins.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set group_buffers {}
set index 0
dict for {key members} $groups {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1] / [llength $members]}]
    set y [expr {$y + [lindex $member 2] / [llength $members]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master tou_macro_clock_buffer_$index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block tou_macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [lindex $member 0] connect $net
  }
  # A second buffer sits at the source, so that the long wire to the group
  # hangs on it and not on a tree net that also clocks registers.
  set tap [odb::dbInst_create $block $buffer_master tou_macro_clock_tap_$index]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
  set feed [odb::dbNet_create $block tou_macro_clock_feed_$index]
  $feed setSigType CLOCK
  [$tap findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  dict set group_buffers $key [list $tap $x $y]
  incr index
}

# Source for each group
# The advance is set at FF, where it is smallest, as the tree net within
# reach whose arrival plus the group buffer and its input wire lands it
# ahead of the register mean. The estimate takes 20 ps for the two buffers and
# 1.6 fs/um2 for the wire on M5, and the measured error corrects it. A
# long wire would keep its delay at FF while the registers speed up, and
# the router detours it through the channels, so the reach is held to
# TOU_MACRO_FEED_REACH.
proc choose_source {tree_nets x y target dbu {tried {}}} {
  set best {}
  set best_error 1.0
  dict for {name entry} $tree_nets {
    lassign $entry net driver
    if {$name in $tried} continue
    lassign [pin_center $driver $dbu] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $::env(TOU_MACRO_FEED_REACH)} continue
    set arrival [clock_arrival [[$driver getInst] getName]/Y fast]
    set estimate [expr {$arrival + 20e-12 + 1.6e-15 * $distance * $distance}]
    set error [expr {abs($estimate - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 46 "no clock tree net within $::env(TOU_MACRO_FEED_REACH) um of macro group at $x $y"
  }
  return $best
}

proc connect_source {buffer net} {
  # The tap buffer moves next to the driver of its source net.
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      break
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set goal [expr {[mean_clock_arrival clk fast] * 1e-12 - $advance}]
dict for {key entry} $group_buffers {
  lassign $entry buffer x y
  connect_source $buffer [choose_source $tree_nets $x $y $goal $dbu]
  dict set group_targets $key $goal
  dict set group_tried $key {}
}

# Correction passes
# A source that lands late costs hold on the macro inputs, one that lands
# early costs the register-to-macro setup paths. The plan needs 60 ps at FF,
# so a source more than 6 ps behind the goal (TOU_MACRO_CLOCK_ADVANCE) is
# taken only when every tried source is; otherwise each group keeps the
# source nearest the goal. A group stops searching once it lands within 6 ps
# late to 10 ps early.
proc source_cost {late} {
  return [expr {$late > 6e-12 ? 1.0 + $late : abs($late)}]
}

set group_best {}
foreach pass {1 2 3 4 5 6} {
  estimate_parasitics -placement
  dict for {key entry} $group_buffers {
    lassign $entry buffer x y
    set member [lindex [dict get $groups $key] 0 0]
    set late [expr {[clock_arrival [[$member getInst] getName]/clk fast] - $goal}]
    set net [[$buffer findITerm A] getNet]
    dict lappend group_tried $key [$net getName]
    if {![dict exists $group_best $key] || [source_cost $late] < [lindex [dict get $group_best $key] 1]} {
      dict set group_best $key [list $net [source_cost $late]]
    }
    if {$pass == 6 || ($late < 6e-12 && $late > -10e-12)} continue
    set target [expr {[dict get $group_targets $key] - $late}]
    dict set group_targets $key $target
    connect_source $buffer [choose_source $tree_nets $x $y $target $dbu [dict get $group_tried $key]]
  }
}
dict for {key entry} $group_buffers {
  set buffer [lindex $entry 0]
  set best [lindex [dict get $group_best $key] 0]
  if {[[$buffer findITerm A] getNet] ne $best} {
    connect_source $buffer $best
  }
}
estimate_parasitics -placement

# Result
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach entry $::tou_macro_clock_pins {
    set name [lindex $entry 0]
    set arrival [expr {[clock_arrival $name/clk $corner] * 1e12}]
    utl::info FLW 47 [format "macro clock %s %s arrival %.1f ps, register mean %.1f ps, advance %.1f ps" \
      $corner $name $arrival $mean [expr {$mean - $arrival}]]
    if {$corner eq "fast" && $mean - $arrival < 60.0} {
      utl::warn FLW 48 "macro $name is only [format %.1f [expr {$mean - $arrival}]] ps ahead at FF"
    }
  }
}
