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

# Sources on the trunk
# A feed taps the trunk line straight above its group, so that its only long
# wire runs down the channel, and a chain of delay buffers at the tap sets
# the advance. A feed that took its delay from wire along the band kept that
# delay at FF and was detoured by the router.
set trunk_sources {}
dict for {name entry} $tree_nets {
  lassign $entry net driver
  set driver_name [[$driver getInst] getName]
  if {[string match tou_clock_* $driver_name] && ![string match tou_clock_*tap_* $driver_name]} {
    lappend trunk_sources [list $net $driver]
  }
}
if {![llength $trunk_sources]} {
  utl::error FLW 46 "no trunk nets to feed the macro groups from"
}

proc nearest_point {net x y dbu} {
  set box [$net getTermBBox]
  set px [expr {min(max($x, [$box xMin] / double($dbu)), [$box xMax] / double($dbu))}]
  set py [expr {min(max($y, [$box yMin] / double($dbu)), [$box yMax] / double($dbu))}]
  return [list $px $py]
}

# The estimate at FF takes 20 ps for the tap and group buffers and 1.6 fs/um2
# for the feed wire. Of the sources that land early, the latest is taken, so
# that the chain is shortest.
proc choose_source {sources x y target dbu} {
  set best {}
  set earliest {}
  foreach source $sources {
    lassign $source net driver
    lassign [nearest_point $net $x $y $dbu] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance > $::env(TOU_MACRO_FEED_REACH)} continue
    set estimate [expr {[clock_arrival [[$driver getInst] getName]/Y fast] + 20e-12 + 1.6e-15 * $distance * $distance}]
    set entry [list $net $estimate $px $py]
    if {$estimate <= $target && ($best eq "" || $estimate > [lindex $best 1])} {
      set best $entry
    }
    if {$earliest eq "" || $estimate < [lindex $earliest 1]} {
      set earliest $entry
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 49 "no trunk net within $::env(TOU_MACRO_FEED_REACH) um of macro group at $x $y"
  }
  return [expr {$best ne "" ? $best : $earliest}]
}

# Tap on its source net, behind a chain of delay buffers
proc feed_from {block index tap source count dbu} {
  lassign $source net estimate px py
  foreach inst [$block getInsts] {
    if {[string match tou_macro_clock_delay_${index}_* [$inst getName]]} {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
    }
  }
  set x [expr {round($px * $dbu)}]
  set y [expr {round($py * $dbu)}]
  $tap setLocation $x $y
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  for {set link 0} {$link < $count} {incr link} {
    set delay [odb::dbInst_create $block $::trim_delay_master tou_macro_clock_delay_${index}_$link]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block tou_macro_clock_delay_${index}_${link}_net]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
  }
  $input connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set goal [expr {[mean_clock_arrival clk fast] * 1e-12 - $advance}]
set step 12e-12
set feeds {}
set index 0
dict for {key entry} $group_buffers {
  lassign $entry tap x y
  set source [choose_source $trunk_sources $x $y $goal $dbu]
  set count [expr {max(0, round(($goal - [lindex $source 1]) / $step))}]
  feed_from $block $index $tap $source $count $dbu
  dict set feeds $key [list $index $source $count]
  incr index
}
detailed_placement

# Correction passes
# A group that lands late costs hold on the macro inputs, one that lands
# early costs the register-to-macro setup paths. The plan needs 60 ps at FF,
# so each chain is set until its group lands within 6 ps late to 10 ps early
# of the goal (TOU_MACRO_CLOCK_ADVANCE), with the delay of one chain buffer
# measured in each pass. A late group loses enough buffers to land early and
# an early one gains only as many as keep it early, so that a chain buffer
# longer than the window cannot swing a group from late to early and back.
# A group still late with no chain moves to an earlier trunk net.
foreach pass {1 2 3 4 5 6 7 8} {
  estimate_parasitics -placement
  # Delay of one chain buffer as placed, for this pass
  set measured [mean_buffer_delay tou_macro_clock_delay_* fast]
  if {$measured ne ""} {
    set step $measured
  }
  set changed 0
  dict for {key entry} $group_buffers {
    lassign $entry tap x y
    lassign [dict get $feeds $key] index source count
    set member [lindex [dict get $groups $key] 0 0]
    set late [expr {[clock_arrival [[$member getInst] getName]/clk fast] - $goal}]
    if {$late < 6e-12 && $late > -10e-12} continue
    if {$late > 0} {
      set new_count [expr {max(0, $count - int(ceil($late / $step)))}]
    } else {
      set new_count [expr {$count + int(floor(-$late / $step))}]
    }
    if {$late > 0 && $count == 0} {
      set source [choose_source $trunk_sources $x $y [expr {[lindex $source 1] - $late}] $dbu]
    } elseif {$new_count == $count} {
      continue
    }
    feed_from $block $index $tap $source $new_count $dbu
    dict set feeds $key [list $index $source $new_count]
    incr changed
  }
  if {!$changed} break
  detailed_placement
}
if {$changed} {
  utl::warn FLW 51 "macro clock chains still changed in the last correction pass"
}
dict for {key entry} $feeds {
  lassign $entry index source count
  utl::info FLW 50 "macro group $key fed from [[lindex $source 0] getName] through $count delay buffers"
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
