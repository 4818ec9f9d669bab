# Utilization of a database, or of a DEF read with the kit's LEFs, as the plan
# defines it: standard-cell area without fill, taps and decaps, over the core
# area minus the macros' area. The requirements let the final netlist land at
# 47 % or below. With TOU_REPORT_ONLY set the figure is reported and not held
# to the limit, with the area that placement, the tree and repair added.

set utilization_limit_pct 47.0
set report_only [expr {[info exists ::env(TOU_REPORT_ONLY)] && $::env(TOU_REPORT_ONLY)}]

if {[info exists ::env(TOU_DEF)]} {
  foreach lef $::env(TOU_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOU_DEF)
  set source $::env(TOU_DEF)
} elseif {[info exists ::env(TOU_ODB)]} {
  read_db $::env(TOU_ODB)
  set source $::env(TOU_ODB)
} else {
  puts "UTILIZATION FAIL: give TOU_ODB or TOU_DEF"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UTILIZATION FAIL: $source holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# The core is the rows' extent; a DEF without rows counts its die.
set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  set core [$block getDieArea]
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  puts "UTILIZATION FAIL: $source has no core area"
  exit 1
}

# Cells that the flow adds, by the names that the tools give them
set added_kinds {
  clock {clkbuf_* clkload* delaybuf_* tou_clock_* tou_gate_delay_* tou_tap_delay_* tou_macro_clock_*}
  hold {hold*}
  ports {input* output* tou_port_*}
  repair {place* rebuffer* wire* load_slew* clone* split*}
  scan {scan_enable_buffer*}
}
set added_area [dict create]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
    incr physical
  } elseif {[string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    foreach {kind patterns} $added_kinds {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set added_area $kind [expr {[dict exists $added_area $kind] ? [dict get $added_area $kind] + $area : $area}]
          break
        }
      }
    }
  } else {
    puts "UTILIZATION FAIL: [$inst getName] is a [$master getName] of type $type"
    exit 1
  }
}
if {$cells == 0} {
  puts "UTILIZATION FAIL: no standard cells in $source"
  exit 1
}
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  puts "UTILIZATION FAIL: the macros cover the core of $source"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts "Utilization of $source"
puts [format "core %.1f um2, %d macros %.1f um2, free %.1f um2" $core_area $macros $macro_area $free_area]
puts [format "%d standard cells %.1f um2; %d fill, tap and decap cells left out" $cells $cell_area $physical]
set netlist_area $cell_area
dict for {kind area} $added_area {
  puts [format "added by %s: %.1f um2, %.2f points" $kind $area [expr {100.0 * $area / $free_area}]]
  set netlist_area [expr {$netlist_area - $area}]
}
if {$report_only} {
  puts [format "UTILIZATION REPORT: %.2f %% (cells other than those added: %.2f %%)" $utilization [expr {100.0 * $netlist_area / $free_area}]]
  exit 0
}
if {$utilization > $utilization_limit_pct} {
  puts [format "UTILIZATION FAIL: %.2f %%, over the limit of %.0f %%" $utilization $utilization_limit_pct]
  exit 1
}
puts [format "UTILIZATION PASS: %.2f %%, limit %.0f %%" $utilization $utilization_limit_pct]
