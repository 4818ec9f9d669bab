# Hold on the clk and axi_clk crossings, one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOU_FLOW_DIR)/scripts/route_slack.tcl
source $::env(TOU_FLOW_DIR)/scripts/hold_repair.tcl

set corner $::env(TOU_CORNER)
set scene [dict get {SS slow FF fast} $corner]
set input $::env(TOU_HOLD_INPUT)
set output $::env(TOU_HOLD_OUTPUT)
set parasitics $::env(TOU_HOLD_PARASITICS)
set stem $::env(RUN_LOG_NAME_STEM)

# One corner's libraries
# The flow's other sessions load both corners, and with both loaded axi_clk
# takes the slow corner's latency up to its gate at the fast corner as well.
# That is why they leave these crossings to this session (tou_flow.sdc).
define_corners $scene
foreach file $::env([string toupper $scene]_LIB_FILES) {
  read_liberty -corner $scene $file
}
read_db $::env(RESULTS_DIR)/$input
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOU_SDC_DIR)/tou_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The routed wires' extraction is written out and read back, as in the ECO,
# and the nets that repair changes are estimated from placement.
switch $parasitics {
  global_route {
    if {![grt::have_routes]} {
      utl::error FLW 130 "$input holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  extraction {
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stem.spef
    read_spef -corner $scene $::env(RESULTS_DIR)/$stem.spef
  }
  default {
    read_spef -corner $scene $::env(RESULTS_DIR)/$parasitics
  }
}

# Crossing slack
proc crossing_slack {side} {
  set slacks {}
  foreach from {clk axi_clk} to {axi_clk clk} {
    set paths [find_timing_paths -path_delay $side -scenes $::scene -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 131 "no timed path from $from to $to"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

proc report_crossings {label file_name} {
  set hold [crossing_slack min]
  set setup [crossing_slack max]
  utl::info FLW 132 "$label: $::corner crossings hold $hold ps, setup $setup ps;\
    all paths setup [format %.1f [worst_slack max $::scene]] ps"
  set stream [open $file_name w]
  foreach from {clk axi_clk} to {axi_clk clk} {
    foreach path [find_timing_paths -path_delay min -scenes $::scene -from [get_clocks $from] -to [get_clocks $to] \
        -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max 20] {
      puts $stream [format "%.1f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $stream
  return [list $hold $setup]
}

lassign [report_crossings loaded $::env(REPORTS_DIR)/${stem}_crossings.txt] hold setup

# Repair
# Without an output the session only checks.
if {$output ne ""} {
  # Hold inside each clock is left out, so that only the crossings are
  # repaired. The other paths are repaired with both corners loaded, and a
  # buffer added here could cost setup at the corner that is not loaded.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks axi_clk]

  if {$parasitics eq "extraction"} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets_before {}
    foreach net [$block getNets] {
      dict set nets_before [$net getName] 1
    }
  }

  set cells_before [llength [$block getInsts]]
  repair_hold
  utl::info FLW 133 "[expr {[llength [$block getInsts]] - $cells_before}] cells added on the crossings"

  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {$parasitics eq "global_route"} {
    global_route -start_incremental
    detailed_placement -max_displacement {150 80}
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
    estimate_parasitics -global_routing
  } else {
    # The global router's incremental mode stops on a routed database
    # (eco.tcl). The wires of every net on a changed instance are taken out
    # instead, so that a later extraction does not read them, and the changed
    # instances and new nets are listed for the ECO, which routes them.
    detailed_placement
    set stream [open $::env(RESULTS_DIR)/5_2_eco_hold_changed.txt a]
    set nets {}
    foreach inst [$block getInsts] {
      set entry [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $entry} continue
      puts $stream [list inst [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    dict for {name net} $nets {
      if {![dict exists $nets_before $name]} {
        puts $stream [list net $name]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    close $stream
    utl::info FLW 134 "[dict size $nets] nets left for the ECO to route"
  }
  check_placement -verbose
  global_connect

  lassign [report_crossings repaired $::env(REPORTS_DIR)/${stem}_crossings_repaired.txt] hold setup
  orfs_write_db $::env(RESULTS_DIR)/$output
}

# Check
if {$hold < 0} {
  utl::error FLW 135 "hold on the crossings misses by [expr {-$hold}] ps at $corner"
}
if {$setup < 0} {
  utl::error FLW 136 "setup on the crossings misses by [expr {-$setup}] ps at $corner"
}
