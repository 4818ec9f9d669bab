# Register taps delayed to the gated registers

source $::env(TOU_FLOW_DIR)/scripts/cts_arrival.tcl

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Register clock pins below a net, through buffers, stopping at gates
proc tap_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[tap_registers [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend found [$inst getName]/CLK
    }
  }
  return $found
}

proc tap_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Taps {inst pins offset}: the input taps of cts_trunk.tcl are placed
# TOU_INPUT_ADVANCE ps ahead of the goal.
set taps {}
set register_taps 0
foreach inst [$block getInsts] {
  if {[string match tou_clock_tap_* [$inst getName]]} {
    set offset 0.0
  } elseif {[string match tou_clock_input_tap_* [$inst getName]]} {
    set offset [expr {$::env(TOU_INPUT_ADVANCE) * 1e-12}]
  } else {
    continue
  }
  set pins [tap_registers [[$inst findITerm Y] getNet]]
  if {[llength $pins]} {
    lappend taps [list $inst $pins $offset]
    if {$offset == 0.0} {
      incr register_taps
    }
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_axi_clock_gate.u_cell"} continue
  set pins [tap_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $pins]} {
    lappend gates $pins
  }
}
if {$register_taps != 8 || ![llength $gates]} {
  utl::error FLW 122 "found $register_taps register taps and [llength $gates] gated groups"
}

# Delay chains at the register taps
# The ungated registers of a slice arrive one gate and one gated subtree
# before the gated ones. Each tap is delayed to the 90th percentile of the
# gated groups' means, and the group trim corrects what is left.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step 30e-12
set index 0
foreach round {1 2 3} {
  set gate_means [lsort -real [lmap pins $gates {tap_mean $pins}]]
  set goal [lindex $gate_means [expr {int(0.9 * ([llength $gate_means] - 1))}]]
  set added 0
  foreach tap $taps {
    lassign $tap inst pins offset
    set count [expr {round(($goal - $offset - [tap_mean $pins]) / $step)}]
    if {$count <= 0} continue
    set entry [$inst findITerm A]
    set source [$entry getNet]
    $entry disconnect
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $delay_master tou_tap_delay_$index]
      set net [odb::dbNet_create $block tou_tap_delay_net_$index]
      incr index
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $net
    }
    $entry connect $source
    incr added $count
  }
  detailed_placement
  estimate_parasitics -placement
  set total 0.0
  foreach inst [$block getInsts] {
    if {[string match tou_tap_delay_* [$inst getName]]} {
      set total [expr {$total + [clock_arrival [$inst getName]/Y slow] - [clock_arrival [$inst getName]/A slow]}]
    }
  }
  if {$index} {
    set step [expr {$total / $index}]
  }
  utl::info FLW 123 [format "tap balance round %d: goal %.1f ps at SS, %d delay buffers added, %.1f ps each" \
    $round [expr {$goal * 1e12}] $added [expr {$step * 1e12}]]
}
foreach tap $taps {
  lassign $tap inst pins offset
  utl::info FLW 124 [format "register tap %s: mean %.1f ps at SS" [$inst getName] [expr {[tap_mean $pins] * 1e12}]]
}
