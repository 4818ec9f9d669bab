# Channel logic kept in its own pin channel
# The write multiplexers, depth selects and read registers of the banks of one
# half share their data bits, so the placer mixed them between the two
# channels of that half. In run 024, 396 of the 2,048 bank write data nets
# and about 1,100 read-side nets ran from one channel to the other over the
# macros, where M6 is the only free horizontal layer, and global routing
# needed 22 extra iterations to clear the overflow there. Each bank's cells
# on its macro pins are therefore fenced into its own channel, and a cell
# that feeds the channels of two banks is fenced into the bus band, so that
# the bits spread sideways above the macros and descend straight down.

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
  if {[[$inst getMaster] isBlock]} return
  if {[dict exists $member $inst] && [dict get $member $inst] ne $group} {
    dict set member $inst band
  } else {
    dict set member $inst $group
  }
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

# Cells that feed the channel cells of two pairs
dict for {inst group} [dict create {*}$member] {
  if {$group eq "band"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set pairs {}
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[dict exists $member [$other getInst]]} {
        lappend pairs [dict get $member [$other getInst]]
      }
    }
    if {$driver ne {} && ![dict exists $member $driver] && [llength [lsort -unique $pairs]] > 1
        && ![[$driver getMaster] isSequential]} {
      dict set member $driver band
    }
  }
}

# Regions and groups
# The regions are inclusive: their cells must stay inside, and other cells
# may use the space left.
set counts [dict create]
foreach pair {0 1 2 3} {
  set region [odb::dbRegion_create $block tou_channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[dict get $channels $pair west] + $halo}] [$core yMin] \
    [expr {[dict get $channels $pair east] - $halo}] [expr {$field_top - $halo}]
  set fence($pair) [odb::dbGroup_create $region tou_channel_$pair]
}
set region [odb::dbRegion_create $block tou_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$field_top + $halo}] [$core xMax] [$core yMax]
set fence(band) [odb::dbGroup_create $region tou_band]
dict for {inst name} $member {
  $fence($name) addInst $inst
  dict incr counts $name
}
dict for {name count} $counts {
  utl::info FLW 111 "channel groups: $count cells in $name"
}
