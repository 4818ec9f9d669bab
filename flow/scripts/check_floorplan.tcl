# Floorplan and scan targets on the placed database

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# Flow settings
set settings {}
foreach file [glob $::env(TOU_FLOW_DIR)/*.mk] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "flow setting $name is not $expected"
  } else {
    pass "flow setting $name = $expected"
  }
}
set utilization_target [dict get $settings TOU_UTILIZATION]
set channel_target [dict get $settings TOU_PIN_CHANNEL_WIDTH]
set chain_target [dict get $settings TOU_SCAN_CHAINS]

read_db $::env(TOU_PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]

# Cell area without taps, fill and decaps
proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Utilization and outline
# The outline was sized for the base netlist, which is the synthesized netlist
# after scan replacement and before placement adds buffers.
set tolerance 1.0
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(TOU_FLOORPLAN_ODB)
lassign [cell_area [[$floorplan_db getChip] getBlock]] base_cells base_macros
lassign [cell_area $block] placed_cells macro_area
set free_area [expr {$core_width * $core_height - $macro_area}]
set base_utilization [expr {100.0 * $base_cells / $free_area}]
set placed_utilization [expr {100.0 * $placed_cells / $free_area}]
set target [expr {100.0 * $utilization_target}]
if {abs($base_utilization - $target) > $tolerance} {
  fail [format "utilization of the base netlist %.2f %%, target %.1f +- %.1f" $base_utilization $target $tolerance]
} else {
  pass [format "utilization of the base netlist %.2f %% (%.0f um2 over %.0f um2)" $base_utilization $base_cells $free_area]
}
puts [format "info placed utilization %.2f %% (%.0f um2)" $placed_utilization $placed_cells]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 2.5 || $aspect > 3.5} {
  fail [format "core is %.1f x %.1f um, aspect %.2f, not about 3" $core_width $core_height $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.2f" $core_width $core_height $aspect]
}

# Macros
# Pair, column and depth follow from the name, as in macro_columns.tcl.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram_(low|high)_(\d)\.u_macro$} $name -> bank half depth]} {
    fail "macro $name is not a line buffer SRAM"
    continue
  }
  set pair [expr {($half eq "high" ? 2 : 0) + $bank / 2}]
  set column [expr {$bank % 2}]
  set box [$inst getBBox]
  dict set macros $pair,$column,$depth [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {[dict size $macros] != 16} {
  fail "[dict size $macros] line buffer macros placed, expected 16"
}
set macro_ok 1
dict for {key record} $macros {
  lassign $record inst left bottom right top
  lassign [split $key ,] pair column depth
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    set macro_ok 0
  }
  if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
    fail "macro $name lies outside the core"
    set macro_ok 0
  }
  set site_steps [expr {($left - $core_left) / 0.054}]
  set row_steps [expr {($bottom - $core_bottom) / 0.27}]
  if {abs($site_steps - round($site_steps)) > 1e-3 || abs($row_steps - round($row_steps)) > 1e-3} {
    fail "macro $name is off the site or row grid"
    set macro_ok 0
  }
  set expected [expr {$column == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], expected $expected in pair $pair column $column"
    set macro_ok 0
  }
  dict for {other_key other} $macros {
    if {$other_key eq $key} continue
    lassign $other other_inst other_left other_bottom other_right other_top
    if {$left < $other_right - 1e-6 && $other_left < $right - 1e-6 && $bottom < $other_top - 1e-6 && $other_bottom < $top - 1e-6} {
      fail "macro $name overlaps [$other_inst getName]"
      set macro_ok 0
    }
  }
}
if {[dict size $macros] == 16} {
  # Depth rows
  foreach pair {0 1 2 3} {
    foreach column {0 1} {
      lassign [dict get $macros $pair,$column,0] inst left bottom right top
      lassign [dict get $macros $pair,$column,1] upper upper_left upper_bottom
      if {abs($bottom - $core_bottom) > 1e-6} {
        fail "[$inst getName] is not flush with the south core edge"
        set macro_ok 0
      }
      if {abs($upper_left - $left) > 1e-6 || $upper_bottom < $top - 1e-6 || $upper_bottom > $top + 2.16} {
        fail "[$upper getName] is not stacked on [$inst getName]"
        set macro_ok 0
      }
    }
  }
  # Pairs and pin channels
  set previous_right $core_left
  foreach pair {0 1 2 3} {
    lassign [dict get $macros $pair,0,0] west west_left west_bottom west_right
    lassign [dict get $macros $pair,1,0] east east_left east_bottom east_right
    set channel [expr {$east_left - $west_right}]
    if {abs($channel - $channel_target) > 0.11 || $channel < 10.0} {
      fail [format "pin channel of pair %d is %.3f um, target %.1f" $pair $channel $channel_target]
      set macro_ok 0
    }
    if {$pair > 0 && abs($west_left - $previous_right) > 0.06} {
      fail [format "pair %d starts %.3f um from pair %d" $pair [expr {$west_left - $previous_right}] [expr {$pair - 1}]]
      set macro_ok 0
    }
    set previous_right $east_right
  }
  if {$core_right - $previous_right > 0.06} {
    fail [format "pair 3 ends %.3f um short of the east core edge" [expr {$core_right - $previous_right}]]
    set macro_ok 0
  }
  set control_width [expr {[lindex [dict get $macros 0,0,0] 1] - $core_left}]
  set band [expr {$core_top - [lindex [dict get $macros 0,0,1] 4]}]
  puts [format "info control region %.1f um wide, bus band %.1f um deep" $control_width $band]
}
if {$macro_ok} {
  pass "macros: 16 in four mirrored pairs, flush south and east, on grid, no overlap"
}

# Macro halos
set halo [dict get $settings MACRO_ROWS_HALO_X]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  dict for {key record} $macros {
    lassign $record macro macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $halo - 1e-6 && $right > $macro_left - $halo + 1e-6 &&
        $bottom < $macro_top + $halo - 1e-6 && $top > $macro_bottom - $halo + 1e-6} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells within macro halos"
} else {
  pass "no cell within $halo um of a macro"
}

# Control region density
if {[dict size $macros] == 16} {
  set control_right [lindex [dict get $macros 0,0,0] 1]
  set control_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    if {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 < $control_right} {
      set control_cells [expr {$control_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set control_density [expr {100.0 * $control_cells / (($control_right - $core_left) * $core_height)}]
  if {$control_density > 55.0} {
    fail [format "control region density %.1f %%, above 55 %%" $control_density]
  } else {
    pass [format "control region density %.1f %% (at most 55 %%)" $control_density]
  }
}

# Pins
# Lanes rise from west to east over their own pairs, and the mx_ and l2_
# fields follow east of lane 63.
set north {}
set pin_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    set pin_ok 0
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  if {[regexp {^(mx_st_data|mx_ld_data|l2_wr_req_data|l2_rd_rsp_data)\[(\d+)\]$} $name -> bus bit]} {
    set group [list lane [expr {$bit / 8}]]
  } elseif {[regexp {^l2_wr_req_be\[(\d+)\]$} $name -> bit]} {
    set group [list lane $bit]
  } elseif {[string match mx_* $name]} {
    set group {field 0}
  } elseif {[string match l2_* $name]} {
    set group {field 1}
  } else {
    set group west
  }
  if {$group eq "west"} {
    if {!$on_west || $layer ni {M4 M6}} {
      fail "port $name is not on the west edge on M4 or M6"
      set pin_ok 0
    }
    if {$name eq "clk"} {
      set clock_y $y
    }
  } else {
    if {!$on_north || $layer ni {M5 M7}} {
      fail "port $name is not on the north edge on M5 or M7"
      set pin_ok 0
    }
    lappend north [list $x $name {*}$group]
  }
}
set north [lsort -real -index 0 $north]
set rank {lane 0 field 1}
set previous {lane 0}
set previous_name {}
foreach item $north {
  lassign $item x name kind number
  set current [list $kind $number]
  set earlier [expr {[dict get $rank $kind] < [dict get $rank [lindex $previous 0]] ||
    ([dict get $rank $kind] == [dict get $rank [lindex $previous 0]] && $number < [lindex $previous 1])}]
  if {$earlier} {
    fail "north order: $name ($current) lies east of $previous_name ($previous)"
    set pin_ok 0
  }
  set previous $current
  set previous_name $name
  if {$kind eq "lane" && [dict size $macros] == 16} {
    set pairs [expr {$number < 32 ? {0 1} : {2 3}}]
    set span_left [lindex [dict get $macros [lindex $pairs 0],0,0] 1]
    set span_right [lindex [dict get $macros [lindex $pairs 1],1,0] 3]
    if {$x < $span_left || $x > $span_right} {
      fail "$name of lane $number is not over pairs $pairs"
      set pin_ok 0
    }
  }
}
if {![info exists clock_y] || abs($clock_y - ($core_bottom + $core_top) / 2.0) > 5.0} {
  fail "clk is not within 5 um of the middle of the west edge"
  set pin_ok 0
}
if {$pin_ok} {
  pass "pins: [llength $north] on the north edge in lane order, the rest on the west edge, clk at mid height"
}

# Scan chains
# Each link of the chain file is traced in the netlist through buffers and
# inverters.
proc follow {net depth} {
  set reached [dict create $net 1]
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inputs 0
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs != 1} continue
        foreach other [$inst getITerms] {
          set output [$other getNet]
          if {[$other isOutputSignal] && $output ne "NULL" && ![dict exists $reached $output]} {
            dict set reached $output 1
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

set chains {}
set chain_file [open $::env(TOU_SCAN_CHAINS_FILE)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
    dict set chains $chain [list $scan_in $scan_out $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set record [dict get $chains $chain]
    lset record 3 [concat [lindex $record 3] [list $flop]]
    dict set chains $chain $record
  }
}
close $chain_file

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_ok 1
if {[dict size $chains] != $chain_target} {
  fail "[dict size $chains] scan chains, expected $chain_target"
  set chain_ok 0
}
set lengths {}
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [follow $scan_enable 24]
set enable_misses 0
dict for {chain record} $chains {
  lassign $record scan_in scan_out length flops
  lappend lengths [llength $flops]
  set net [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $scan_flops $name]} {
      fail "chain $chain: $name is not a scan flop of the design"
      set chain_ok 0
      break
    }
    dict incr scan_flops $name
    if {![dict exists [follow $net 6] [[$inst findITerm SI] getNet]]} {
      fail "chain $chain: SI of $name is not reached from the previous link"
      set chain_ok 0
      break
    }
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      if {$enable_misses < 5} {
        fail "chain $chain: SE of $name is not on scan_en"
      }
      incr enable_misses
      set chain_ok 0
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$chain_ok && ![dict exists [follow $net 6] [[$block findBTerm $scan_out] getNet]]} {
    fail "chain $chain: $scan_out is not reached from the last flop"
    set chain_ok 0
  }
}
if {$enable_misses} {
  fail "$enable_misses scan flops with SE off scan_en"
}
dict for {name count} $scan_flops {
  if {$count != 1} {
    fail "scan flop $name is in $count chains"
    set chain_ok 0
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one: $lengths"
  set chain_ok 0
}

# No chain ends on a synchronizer first stage
foreach {prefix port} {u_core_reset_sync. rst_n u_axi_reset_sync. axi_rst_n} {
  set reached [follow [[$block findBTerm $port] getNet] 6]
  set found 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $reached [[$inst findITerm D] getNet]]} continue
    incr found
    dict for {chain record} $chains {
      set flops [lindex $record 3]
      if {[$inst getName] in [list [lindex $flops 0] [lindex $flops end]]} {
        fail "chain $chain ends on synchronizer first stage [$inst getName]"
        set chain_ok 0
      }
    }
  }
  if {$found != 1} {
    fail "found $found first stages for $port"
    set chain_ok 0
  }
}
if {$chain_ok} {
  pass "scan: [dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, linked, no synchronizer first stage at an end"
}

# Supplies and power layers
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      if {$unconnected < 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "grid check on $net_name: $message"
    incr unconnected
  }
}
set layers_used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set layers_used [[$box getTechLayer] getName] [$net getName] 1
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $layers_used $layer]} {
    fail "no power straps on $layer"
    incr unconnected
  } elseif {[lsort [dict keys [dict get $layers_used $layer]]] ne {VDD VSS}} {
    fail "$layer carries [dict keys [dict get $layers_used $layer]]"
    incr unconnected
  }
}
if {!$unconnected} {
  pass "supplies: every pin on VDD or VSS, grid connected, M8 and M9 for power only"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
