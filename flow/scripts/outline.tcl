# Block outline and the netlist's utilization in it

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell area as it will be after scan replacement
set cell_area 0.0
set scan_area 0.0
set flop_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set scan_area [expr {$scan_area + $area}]
}

# Core size, fixed at RTL freeze
# A later netlist changes only the utilization reported below.
set width $::env(TOU_CORE_WIDTH)
set height $::env(TOU_CORE_HEIGHT)
set step 2.16

# The core starts one step inside the die on every side.
set margin $step
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set free_area [expr {$width * $height - $macro_area}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
    flops $flop_count \
    macros $macro_count \
    cell_area_um2 [format %.1f $cell_area] \
    scan_cell_area_um2 [format %.1f $scan_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_width_um [format %.3f $width] \
    core_height_um [format %.3f $height] \
    aspect [format %.2f [expr {$width / $height}]] \
    free_area_um2 [format %.1f $free_area] \
    utilization_pct [format %.2f [expr {100.0 * $scan_area / $free_area}]] \
    die_area $::env(DIE_AREA) \
    core_area $::env(CORE_AREA)] {
  puts $report "$label $value"
  puts "outline: $label $value"
}
close $report
