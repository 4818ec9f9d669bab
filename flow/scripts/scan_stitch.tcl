# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(TOU_SCAN_CHAINS)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The input net of a buffer or inverter, NULL for any other cell
proc single_input_net {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [[lindex $inputs 0] getNet]
}

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 30 "scan flop [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
}

# Synchronizer first stages
# No chain may start or end on one, since the stage would then take or give
# a second outside signal. The first stage is the synchronizer flop whose D
# is not fed, through buffers or inverters, by a flop of the same one.
set first_stages {}
foreach prefix {u_core_reset_sync. u_axi_reset_sync.} {
  set members {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[string first $prefix [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  if {[llength $members] < 2} {
    utl::error FLW 31 "synchronizer $prefix has [llength $members] flops"
  }
  foreach inst $members {
    set net [[$inst findITerm D] getNet]
    set fed_by_stage 0
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      if {[lsearch -exact $members [$driver getInst]] >= 0} {
        set fed_by_stage 1
        break
      }
      set net [single_input_net [$driver getInst]]
    }
    if {!$fed_by_stage} {
      lappend first_stages [$inst getName]
    }
  }
}
if {[llength $first_stages] != 2} {
  utl::error FLW 32 "expected two synchronizer first stages, found: $first_stages"
}

# Order
# Flops are chained one clock group at a time, because a link between two
# branches of the tree loses its hold margin to skew. Groups go west to east,
# and within a group a serpentine over 5.4 um columns keeps the chain local.
# lsort is stable, so four sorts from the last key to the first suffice.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 34 "scan flop [$inst getName] has no clock"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

set column_width 5.4
set group_x {}
set flops_in_group {}
foreach flop $flops {
  lassign $flop inst x y
  set group [clock_group $inst]
  dict incr flops_in_group $group
  dict set group_x $group [expr {([dict exists $group_x $group] ? [dict get $group_x $group] : 0.0) + $x}]
}
set group_rank {}
set ranked {}
dict for {group total} $group_x {
  lappend ranked [list $group [expr {$total / [dict get $flops_in_group $group]}]]
}
set rank 0
foreach item [lsort -real -index 1 [lsort -index 0 $ranked]] {
  dict set group_rank [lindex $item 0] $rank
  incr rank
}
utl::info FLW 35 "[dict size $group_rank] clock groups of scan flops"

set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set column [expr {int($x / $column_width)}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list [dict get $group_rank [clock_group $inst]] $column $along [$inst getName] $inst]
}
set keyed [lsort -index 3 $keyed]
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# Chains of equal length, within one flop
set total [llength $keyed]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  foreach item [lrange $keyed $start [expr {$start + $length - 1}]] {
    lappend members [lindex $item 4]
  }
  incr start $length

  # Move a synchronizer first stage off either end
  foreach {end inner} [list 0 1 end end-1] {
    if {[[lindex $members $end] getName] in $first_stages} {
      set outer [lindex $members $end]
      lset members $end [lindex $members $inner]
      lset members $inner $outer
    }
  }
  foreach end {0 end} {
    if {[[lindex $members $end] getName] in $first_stages} {
      utl::error FLW 33 "chain $chain still ends on a synchronizer first stage"
    }
  }
  lappend chains $members
}

# Net behind an input port, past any port buffer
proc port_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[single_input_net $inst] eq $net} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Remove the tie cell that drives a net
proc remove_tie {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 34 "[$net getName] is driven by [$tie getName], not a tie cell"
  }
  if {[llength [$net getITerms]] > 1} {
    utl::error FLW 35 "tie [$tie getName] on [$net getName] drives other cells"
  }
  odb::dbInst_destroy $tie
}

# Scan outputs
# The RTL ties scan_out low. The tie is removed and the last flop drives the
# port, through its port buffer if it has one.
proc connect_scan_output {block name source} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [single_input_net [$driver getInst]] ne "NULL"} {
    set buffer [$driver getInst]
    set tie_net [single_input_net $buffer]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    remove_tie $tie_net
    odb::dbNet_destroy $tie_net
  } else {
    remove_tie $net
    $bterm connect $source
    odb::dbNet_destroy $net
  }
}

# Stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_input_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  connect_scan_output $block "scan_out\[$chain\]" $previous
}

# Scan enable
# One BUFx4 for every 32 flops along the chain order, next to the middle one,
# so that resizing starts from a tree instead of one 10,000-pin net.
set enable_net [port_input_net $block scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_size 32
set group_count 0
for {set first 0} {$first < $total} {incr first $group_size} {
  set group [lrange $keyed $first [expr {$first + $group_size - 1}]]
  set net [odb::dbNet_create $block "scan_enable_$group_count"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$group_count"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  foreach item $group {
    [[lindex $item 4] findITerm SE] connect $net
  }
  set middle [lindex $group [expr {[llength $group] / 2}] 4]
  $buffer setLocation {*}[$middle getLocation]
  $buffer setPlacementStatus PLACED
  incr group_count
}

# Chain description
# Each SDFH stage inverts (SI to QN), so a value shifted through a chain of
# N flops comes out inverted N times.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain scan_in scan_out length, then one flop a line from scan_in to scan_out; every stage inverts"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $file "  [$inst getName]"
  }
}
close $file
utl::info FLW 36 "stitched $total scan flops into $chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}]"
