# Channel logic kept in its own pin channel
# The write multiplexers, depth selects and read registers of the banks of one
# half share their data bits, so the placer mixed them between the two
# channels of that half. In run 024, 396 of the 2,048 bank write data nets
# and about 1,100 read-side nets ran from one channel to the other over the
# macros, where M6 is the only free horizontal layer, and global routing
# needed 22 extra iterations to clear the overflow there. Each bank's cells
# on its macro pins are therefore fenced into its own channel, and the
# logic that feeds two channels stays in the band above them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Channel boxes from the macro columns
set channels [dict create]
set field_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram_(low|high)_(\d)\.u_macro$} [$inst getName] -> bank half depth]} {
    utl::error FLW 110 "macro [$inst getName] is not a line buffer SRAM"
  }
  set pair [expr {($half eq "high" ? 2 : 0) + $bank / 2}]
  set box [$inst getBBox]
  dict set macro_pair $inst $pair
  if {[$box yMax] > $field_top} {
    set field_top [$box yMax]
  }
  # The west column is mirrored, so its pins face east.
  if {$bank % 2 == 0} {
    dict set channels $pair west [$box xMax]
  } else {
    dict set channels $pair east [$box xMin]
  }
}
# Regions keep 1 um from the macros, as their placement halo does.
set halo [expr {round(1.0 * $dbu)}]

# Cells on the macro pins
# The driver of every macro input, the loads of every macro output, and the
# registers that those loads feed directly.
set member [dict create]
proc add_member {inst group} {
  upvar member member
  if {[[$inst getMaster] isBlock] || [dict exists $member $inst]} return
  dict set member $inst $group
}
foreach inst [dict keys $macro_pair] {
  set pair [dict get $macro_pair $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        add_member $cell $pair
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        add_member $cell $pair
        foreach out [$cell getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
              add_member [$load getInst] $pair
            }
          }
        }
      }
    }
  }
}

# Logic of one channel only
# A cell whose connections reach one channel's cells and no other channel's
# (the two banks' read data multiplexed together, say) joins that channel
# too, two levels deep. Without this, the fenced channels pushed about
# 1,400 um2 of such logic into the control region and the band. A cell that
# would join one channel but takes an input from a cell joining the other
# stays out, since the net between them would cross the macros: the four
# banks' read data are combined in the band.
proc channel_neighbors {inst member} {
  set touched [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > 32} continue
    foreach other $others {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $member $cell]} {
        dict incr touched [dict get $member $cell]
      }
    }
  }
  return $touched
}
foreach level {1 2} {
  set joins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $member $inst]} continue
    set touched [channel_neighbors $inst $member]
    if {[dict size $touched] == 1 && [lindex [dict values $touched] 0] >= 2} {
      dict set joins $inst [lindex [dict keys $touched] 0]
    }
  }
  set crossing [dict create]
  dict for {inst pair} $joins {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $joins $source] && [dict get $joins $source] ne $pair} {
        dict set crossing $inst 1
      }
    }
  }
  dict for {inst pair} $joins {
    if {![dict exists $crossing $inst]} {
      dict set member $inst $pair
    }
  }
}

# Regions and groups
# Global placement keeps every other cell out of a region, so the channels
# hold only these cells. The regions are inclusive, so that the detailed
# placer can still put the tree's and the repair's buffers there.
set counts [dict create]
foreach pair {0 1 2 3} {
  set region [odb::dbRegion_create $block tou_channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[dict get $channels $pair west] + $halo}] [$core yMin] \
    [expr {[dict get $channels $pair east] - $halo}] [expr {$field_top - $halo}]
  set fence($pair) [odb::dbGroup_create $region tou_channel_$pair]
}
dict for {inst name} $member {
  $fence($name) addInst $inst
  dict incr counts $name
}
dict for {name count} $counts {
  utl::info FLW 111 "channel groups: $count cells in $name"
}
