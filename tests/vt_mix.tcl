# Vt mix of the standard cells in a database, or in a DEF read with the kit's LEFs

# The specification allows SLVT on at most 35 % of the cells, and LVT freely.
set slvt_limit_pct 35.0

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
  puts "VT FAIL: give TOU_ODB or TOU_DEF"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "VT FAIL: $source holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Count
# Fill and decap cells are CORE SPACER in the kit's LEF, taps CORE WELLTAP.
set flavours {SL L R}
foreach flavour $flavours {
  set count($flavour) 0
  set area($flavour) 0.0
}
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![string match CORE* $type]} {
    puts "VT FAIL: [$inst getName] is a [$master getName] of type $type"
    exit 1
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    puts "VT FAIL: [$inst getName] is a [$master getName], which has no Vt flavour"
    exit 1
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cells 0
set cell_area 0.0
foreach flavour $flavours {
  incr cells $count($flavour)
  set cell_area [expr {$cell_area + $area($flavour)}]
}
if {$cells == 0} {
  puts "VT FAIL: no standard cells in $source"
  exit 1
}

# Report
puts "Vt mix of $source"
puts "$cells standard cells, $physical fill, tap and decap cells and $macros macros left out"
puts [format "%-6s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach flavour $flavours name {SLVT LVT RVT} {
  set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
  puts [format "%-6s %8d %7.1f%% %12.2f %7.1f%%" $name $count($flavour) $share($flavour) \
    $area($flavour) [expr {100.0 * $area($flavour) / $cell_area}]]
}

if {$share(SL) > $slvt_limit_pct} {
  puts [format "VT FAIL: SLVT on %d of %d cells (%.1f %%), over the limit of %.0f %%" \
    $count(SL) $cells $share(SL) $slvt_limit_pct]
  exit 1
}
puts [format "VT PASS: SLVT on %d of %d cells (%.1f %%), limit %.0f %%" \
  $count(SL) $cells $share(SL) $slvt_limit_pct]
