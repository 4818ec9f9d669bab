# ECO on the routed database
#
# Repairs the setup and hold misses left after detailed routing, with
# parasitics extracted from the routed wires, then places and routes only
# what changed, and fills. Reads 5_2_route.odb (the router's result, which
# stays as it is) and writes 5_3_fillcell.odb in place of the flow's fill
# step, so that the stage can be run again from the same start.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Instances with their master and place
proc snapshot {block} {
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $result
}

source $::env(TOU_FLOW_DIR)/scripts/route_slack.tcl
proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 90 [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
}

# Parasitics of the routed wires. Repair estimates the nets it changes from
# placement, so that estimate is set up first. With both corners loaded, the
# extraction alone did not replace that estimate in timing (run 023: the
# stage printed -47.5 ps of hold at FF where sign-off found -378 ps at SS),
# so the extracted parasitics are written and read back for each corner.
estimate_parasitics -placement
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics 5_2_eco_routed
report_slack "routed"
# The worst hold path of each corner, as read before any repair
set report [open $::env(REPORTS_DIR)/5_2_eco_hold_before.txt w]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    puts $report [format "%s %.1f %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# TOU_ECO_REPAIR = 0 keeps the stage to fill, for a quick pass whose router
# was stopped early (see backend.mk).
if {$::env(TOU_ECO_REPAIR)} {
  set before [snapshot $block]

  # Repair
  global_route -start_incremental
  # Setup repair is bounded as at global route (about 1.4 s a move).
  set setup_moves 300
  repair_timing_helper -setup -max_iterations $setup_moves
  # Hold repair runs only where buffers can mend the misses. A routed hold
  # miss beyond the bound comes from a late clock wire (the tree's wide delay
  # nets added up to 265 ps to one stage in run 023), and thousands of hold
  # buffers would not mend it but crowd the channels; the stage then leaves
  # hold as routed and says so.
  set hold_bound -100.0
  set hold_worst [expr {min([worst_slack min slow], [worst_slack min fast])}]
  if {$hold_worst >= $hold_bound} {
    repair_timing_helper -hold
  } else {
    utl::warn FLW 93 [format "hold repair skipped: routed hold WNS %.1f ps is beyond %.1f ps" $hold_worst $hold_bound]
  }
  detailed_placement
  check_placement -verbose

  # Wires of the nets whose pins changed or moved
  set after [snapshot $block]
  set changed {}
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
      lappend changed $name
    }
  }
  set nets {}
  foreach name $changed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 91 "[llength $changed] instances added, resized or moved; [dict size $nets] nets rerouted"
  # The global routes kept from before detailed routing may still count
  # overflow that the detailed router cleared, so congestion is allowed here.
  global_route -end_incremental -allow_congestion

  # Route what changed
  if {[llength $changed]} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
      lappend arguments -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$arguments
    # Rerouted long nets can break the antenna rules again.
    set round 0
    while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$arguments
      incr round
    }
  }
} else {
  utl::warn FLW 94 "no repair: TOU_ECO_REPAIR is 0"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 92 "the ECO left unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics 5_2_eco_final
report_slack "after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
