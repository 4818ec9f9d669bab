# Clock groups balanced by delay

source $::env(TOU_FLOW_DIR)/scripts/cts_arrival.tcl

set block [ord::get_db_block]
set tolerance [expr {$::env(TOU_GATE_TOLERANCE) * 1e-12}]
set ::trim_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Register clock pins below a net, through buffers and inverters
proc trim_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[trim_sinks [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend found [$inst getName]/CLK
    }
  }
  return $found
}

proc trim_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder's delay buffers in a chain that feeds only this entry,
# nearest first
proc trim_chain {entry} {
  set chain {}
  set net [$entry getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Own delay buffers in front of an entry, nearest first
proc trim_own {entry} {
  set own {}
  set net [$entry getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match tou_gate_delay_* [$inst getName]]} break
    lappend own $inst
    set net [[$inst findITerm A] getNet]
  }
  return $own
}

# Remove the first count buffers of a chain in front of an entry
proc trim_drop {entry chain count} {
  set source [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
  $entry disconnect
  $entry connect $source
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
}

set ::trim_index 0
proc trim_add {block master entry count} {
  lassign [[$entry getInst] getLocation] x y
  set source [$entry getNet]
  $entry disconnect
  for {set i 0} {$i < $count} {incr i} {
    # Names from an earlier trim (after the tree) stay taken.
    while {[$block findInst tou_gate_delay_$::trim_index] ne "NULL" \
        || [$block findNet tou_gate_delay_net_$::trim_index] ne "NULL"} {
      incr ::trim_index
    }
    set buffer [odb::dbInst_create $block $master tou_gate_delay_$::trim_index]
    set net [odb::dbNet_create $block tou_gate_delay_net_$::trim_index]
    incr ::trim_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $entry connect $source
}

# Gated groups {name entry pins}
# A group's latency is changed only at its entry, so no other group moves
# with it. The axi_clk gate is left to cts_axi_branch.tcl.
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getName] eq "u_axi_clock_gate.u_cell"} continue
  set output_net [[$inst findITerm GCLK] getNet]
  if {$output_net eq "NULL"} continue
  set pins [trim_sinks $output_net]
  if {![llength $pins]} continue
  lappend groups [list [$inst getName] [$inst findITerm CLK] $pins]
}
# Groups that capture from the pins
# An input's hold budget starts at the register mean (minimum input delay 0).
# A group of mostly input registers is placed TOU_INPUT_ADVANCE ps ahead of
# the goal, so its hold needs fewer buffers while it stays inside the 55.6 ps
# port skew window.
set input_registers {}
if {$::env(TOU_INPUT_ADVANCE) > 0} {
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] in {clk rst_n axi_rst_n scan_en scan_mode}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set input_registers [get_full_name $pin] 1
    }
  }
}
proc trim_input_share {pins registers} {
  if {![dict size $registers]} {
    return 0.0
  }
  set count 0
  foreach pin $pins {
    set data [string map {\\ {}} [regsub {/CLK$} $pin /D]]
    if {[dict exists $registers $data]} {
      incr count
    }
  }
  return [expr {double($count) / [llength $pins]}]
}

# Leaf groups of the ungated tree
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_tou_clock_*tap_* [$inst getName]]} continue
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} continue
  set pins [trim_sinks $output_net]
  if {![llength $pins]} continue
  lappend groups [list [$inst getName] [$inst findITerm A] $pins]
  incr leaves
}
if {$leaves < 100} {
  utl::error FLW 81 "only $leaves leaf buffers found on the ungated register tree"
}
set advance [expr {$::env(TOU_INPUT_ADVANCE) * 1e-12}]
set offsets {}
set input_groups 0
foreach group $groups {
  lassign $group name entry pins
  if {[trim_input_share $pins $input_registers] >= 0.8} {
    dict set offsets $name $advance
    incr input_groups
  } else {
    dict set offsets $name 0.0
  }
}
utl::info FLW 80 "$input_groups register groups capture from the pins and are placed $::env(TOU_INPUT_ADVANCE) ps ahead"

# Trim rounds
# Each group is trimmed to the 90th percentile of the group means at SS,
# because sign-off wants the registers on port paths within 55.6 ps (5 % of
# the period) of the mean. A late group drops delay buffers from a chain that
# feeds only its entry, and an early one gets a chain of its own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step 20e-12
foreach round {1 2 3} {
  set means {}
  foreach group $groups {
    lassign $group name entry pins
    dict set means $name [trim_mean $pins]
  }
  set sorted [lsort -real [dict values $means]]
  set goal [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  set dropped 0
  set added 0
  set off 0
  foreach group $groups {
    lassign $group name entry pins
    set deviation [expr {[dict get $means $name] - ($goal - [dict get $offsets $name])}]
    if {abs($deviation) <= $tolerance} continue
    incr off
    set own [trim_own $entry]
    if {$deviation > 0} {
      set count [expr {round($deviation / $step)}]
      if {[llength $own]} {
        set count [expr {min($count, [llength $own])}]
        if {$count > 0} {
          trim_drop $entry $own $count
          incr dropped $count
        }
      } else {
        set chain [trim_chain $entry]
        set count [expr {min($count, [llength $chain])}]
        if {$count > 0} {
          trim_drop $entry $chain $count
          incr dropped $count
        }
      }
    } else {
      set count [expr {max(1, round(-$deviation / $step))}]
      trim_add $block $::trim_delay_master $entry $count
      incr added $count
    }
  }
  utl::info FLW 76 [format "gate trim round %d: goal %.1f ps at SS, %d of %d groups off, %d buffers dropped, %d added" \
    $round [expr {$goal * 1e12}] $off [llength $groups] $dropped $added]
  estimate_parasitics -placement
  # Delay of one own buffer as placed, for the next round
  set measured [mean_buffer_delay tou_gate_delay_* slow]
  if {$measured ne ""} {
    set step $measured
  }
}

set off 0
set spread {}
foreach group $groups {
  lassign $group name entry pins
  set deviation [expr {[trim_mean $pins] - ($goal - [dict get $offsets $name])}]
  lappend spread $deviation
  if {abs($deviation) > $tolerance} {
    incr off
    utl::info FLW 79 [format "group %s %.1f ps from the goal" $name [expr {$deviation * 1e12}]]
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {[string match tou_gate_delay_* [$inst getName]]} {
    incr buffers
  }
}
utl::info FLW 77 [format "gate trim: %d of %d groups more than %s ps from the goal %.1f ps, group means from %.1f to %.1f ps of it, %d delay buffers of %.1f ps" \
  $off [llength $groups] $::env(TOU_GATE_TOLERANCE) [expr {$goal * 1e12}] \
  [expr {[tcl::mathfunc::min {*}$spread] * 1e12}] [expr {[tcl::mathfunc::max {*}$spread] * 1e12}] $buffers [expr {$step * 1e12}]]
