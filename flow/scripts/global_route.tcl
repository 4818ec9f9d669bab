# Global route with setup repair

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE

pin_access

# Clock nets first (TOU_GRT_CLOCK_FIRST)
# Routed with the signals, the clock nets detour around congested gcells and
# lose the balance the tree had at placement. The router takes a net into an
# incremental route only when the net is created, so each signal net is taken
# apart for the clock route and rebuilt with its own name and pins after it.
set block [ord::get_db_block]
if {$::env(TOU_GRT_CLOCK_FIRST)} {
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 95 "signal net [$net getName] carries a property that rebuilding it would lose"
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    lappend iterms $iterm
  }
  set bterms {}
  foreach bterm [$net getBTerms] {
    lappend bterms $bterm
  }
  lappend signal_nets [list [$net getName] $iterms $bterms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
}
set signal_pins 0
foreach entry $signal_nets {
  incr signal_pins [llength [lindex $entry 1]]
  incr signal_pins [llength [lindex $entry 2]]
}
utl::info FLW 96 "[llength $signal_nets] signal nets with $signal_pins pins set aside for the clock route"

global_route -congestion_iterations $::env(TOU_GRT_ITERATIONS) -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt

global_route -start_incremental
set rebuilt_pins 0
foreach entry $signal_nets {
  lassign $entry name iterms bterms
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 97 "could not rebuild signal net $name"
  }
  $net setSigType SIGNAL
  foreach iterm $iterms {
    $iterm connect $net
    incr rebuilt_pins
  }
  foreach bterm $bterms {
    $bterm connect $net
    incr rebuilt_pins
  }
}
if {$rebuilt_pins != $signal_pins} {
  utl::error FLW 98 "rebuilt $rebuilt_pins signal pins, expected $signal_pins"
}
utl::info FLW 99 "[llength $signal_nets] signal nets rebuilt with $rebuilt_pins pins"
global_route -end_incremental -allow_congestion -verbose -congestion_iterations $::env(TOU_GRT_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
} else {
# Congestion is allowed and reported, because the flow's step stops at the
# first route that leaves any overflow (GRT-0116).
global_route -congestion_iterations $::env(TOU_GRT_ITERATIONS) -congestion_report_iter_step 5 \
  -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
}

# The route before any change, for timing the clock one corner at a time
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_route.odb

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Clock groups trimmed again on the routed clock nets
if {$::env(TOU_GRT_GATE_TRIM)} {
  set ::trim_global_route 1
  source $::env(TOU_FLOW_DIR)/scripts/cts_gate_trim.tcl
  global_connect
}
estimate_parasitics -global_routing

# Repair with global route parasitics
# Hold is left to the ECO on the routed database, because this session with
# both corners loaded shows hold misses that timing one corner at a time
# does not.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup repair is capped, because each move takes over a second and detailed
# routing shifts the slack again (run 022).
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(TOU_GRT_SETUP_ITERATIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
