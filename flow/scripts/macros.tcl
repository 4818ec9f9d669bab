# Line buffer macro placement

source $::env(TOU_FLOW_DIR)/scripts/macro_columns.tcl

# Macros by bank, half and depth
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram_(low|high)_(\d)\.u_macro$} $name -> bank half depth]} {
    utl::error FLW 1 "macro $name is not a line buffer SRAM"
  }
  if {[dict exists $macros $bank,$half,$depth]} {
    utl::error FLW 2 "two macros for bank $bank, $half half, depth $depth"
  }
  dict set macros $bank,$half,$depth $inst
}
if {[dict size $macros] != 16} {
  utl::error FLW 3 "found [dict size $macros] line buffer macros, expected 16"
}

dict for {key inst} $macros {
  lassign [split $key ,] bank half depth
  set pair [expr {($half eq "high" ? 2 : 0) + $bank / 2}]
  set column [expr {$bank % 2}]
  set x [dict get $columns $pair $column]
  set y [lindex $rows $depth]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set report [open $::env(REPORTS_DIR)/macro_columns.txt w]
puts $report "control_region_um [format %.3f $core_left] [format %.3f $control_right]"
foreach pair {0 1 2 3} {
  puts $report "pair $pair west [format %.3f [dict get $columns $pair 0]] east [format %.3f [dict get $columns $pair 1]]"
}
puts $report "rows_um [format %.3f [lindex $rows 0]] [format %.3f [lindex $rows 1]]"
close $report
