# Clock trunk along the bus band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster $::env(TOU_TRUNK_BUFFER)]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Trunk buffer on the trunk line, snapped to sites and rows
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set width [$::trunk_master getWidth]
  set row_height [$::trunk_master getHeight]
  set site [expr {[microns_to_dbu 0.054]}]
  set left [expr {round(([microns_to_dbu $x] - $width / 2) / double($site)) * $site}]
  set core_bottom [[$block getCoreArea] yMin]
  set bottom [expr {$core_bottom + round(([microns_to_dbu $y] - $core_bottom) / double($row_height)) * $row_height}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Trunk line and slices
# The tree builder's own trunk detours through the congested field, so a
# balanced binary trunk is placed in the band with a tap at the centre of
# each of eight slices. The tree builder then builds only below the taps.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set trunk_y $::env(TOU_TRUNK_Y)
set slices 8
set slice_width [expr {($core_right - $core_left) / $slices}]

# Sinks on clk, by slice
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] ok x y
  set slice [expr {min($slices - 1, max(0, int(($x / double($dbu) - $core_left) / $slice_width)))}]
  dict lappend sinks $slice $iterm
}

# Feed from the pin to the trunk centre
# Two repeaters split the run of about 240 um from the west pin.
lassign [$clock_port getFirstPinLocation] ok pin_x pin_y
set pin_y [expr {$pin_y / double($dbu)}]
set center_x [expr {($core_left + $core_right) / 2}]
set net [trunk_buffer tou_clock_root [expr {$core_left + 1.0}] $pin_y $clock_net]
set net [trunk_buffer tou_clock_feed_0 [expr {$core_left + $center_x / 3}] $trunk_y $net]
set net [trunk_buffer tou_clock_feed_1 [expr {$core_left + 2 * $center_x / 3}] $trunk_y $net]

# Binary trunk: the centre buffer, then two, four and eight taps
set level [list [list $center_x [trunk_buffer tou_clock_trunk_0 $center_x $trunk_y $net]]]
set span [expr {($core_right - $core_left) / 4}]
set index 1
foreach depth {1 2 3} {
  set next {}
  foreach node $level {
    lassign $node x parent
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $span}]
      if {$depth == 3} {
        set tap [llength $next]
        lappend next [list $child_x [trunk_buffer tou_clock_tap_$tap $child_x $trunk_y $parent] \
          [trunk_buffer tou_clock_gate_tap_$tap [expr {$child_x + 2.0}] $trunk_y $parent] \
          [trunk_buffer tou_clock_input_tap_$tap [expr {$child_x - 2.0}] $trunk_y $parent]]
      } else {
        lappend next [list $child_x [trunk_buffer tou_clock_trunk_$index $child_x $trunk_y $parent]]
        incr index
      }
    }
  }
  set level $next
  set span [expr {$span / 2}]
}

# An ungated register that captures straight from an input pin, through at
# most the pin's buffer
proc captures_from_pin {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "axi_clk_phase"} {
      return 1
    }
  }
  return 0
}

# Sinks onto their taps
# Registers and clock gates get separate taps on the same trunk net. Below a
# shared tap the gates end up at leaf level and their registers arrive late.
# Registers that capture from the pins get a third tap, which
# cts_tap_balance.tcl places TOU_INPUT_ADVANCE ps ahead of the others,
# because their hold budget from the pins starts at the register mean.
set tap_nets {}
foreach node $level {
  lassign $node x register_net gate_net input_net
  set slice [expr {int(($x - $core_left) / $slice_width)}]
  lappend tap_nets [$register_net getName] [$gate_net getName]
  if {![dict exists $sinks $slice]} continue
  set gates 0
  set inputs 0
  foreach iterm [dict get $sinks $slice] {
    $iterm disconnect
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $gate_net
      incr gates
    } elseif {[captures_from_pin $inst]} {
      $iterm connect $input_net
      incr inputs
    } else {
      $iterm connect $register_net
    }
  }
  if {$inputs} {
    lappend tap_nets [$input_net getName]
  }
  utl::info FLW 120 "clock tap $slice at x [format %.1f $x] um: [llength [dict get $sinks $slice]] sinks, $gates of them clock gates, $inputs input registers"
}
# Input taps left without sinks are removed.
foreach node $level {
  set input_net [lindex $node 3]
  if {[llength [$input_net getITerms]] == 1} {
    set driver [[lindex [$input_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $input_net
  }
}

# Wide, widely spaced wires on the trunk
create_ndr -name tou_trunk -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if {[string match tou_clock_* [$net getName]] && ![string match tou_clock_*tap_* [$net getName]]} {
    assign_ndr -ndr tou_trunk -net [$net getName]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match tou_clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Nets for the tree builder
# A gated net left out of this list would get no tree.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree builder splits the names at spaces and looks each up as written,
# backslashes included, so they are passed as one plain string.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
utl::info FLW 121 "clock trunk built: [llength $tap_nets] taps, [llength $clock_nets] nets for the tree builder"
