# Before the clock tree

# Clock wires go on M5 and above, so the tree is timed at M5's resistance
# rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Macro clock pins off clk
# The tree builder would give the macros a tree of their own, timed apart
# from the registers. cts_macro_clock.tcl connects them again.
set ::tou_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 40 "macro [$inst getName] has no connected clk pin"
  }
  lappend ::tou_macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::tou_macro_clock_pins] != 16} {
  utl::error FLW 41 "took [llength $::tou_macro_clock_pins] macro clock pins off the tree, expected 16"
}
utl::info FLW 42 "16 macro clock pins taken off the tree"

source $::env(TOU_FLOW_DIR)/scripts/gate_split.tcl
detailed_placement

source $::env(TOU_FLOW_DIR)/scripts/cts_trunk.tcl
