# ECO on the routed database

# The router's result stays as it is, so the stage can run again from it.
# A repairing ECO starts from the copy that carries the crossings' hold
# buffers (crossing_hold.tcl), whose wires it routes with its own.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(TOU_ECO_REPAIR)} {
  load_design 5_2_eco_hold.odb 5_1_grt.sdc
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
}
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
source $::env(TOU_FLOW_DIR)/scripts/hold_repair.tcl
proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 90 [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
}

# Parasitics of the routed wires
# Repair estimates the nets it changes from placement, so that estimate is
# set up first. With both corners loaded the extraction alone does not reach
# timing, so it is written out and read back for each corner.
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
# Worst hold paths before repair
set report [open $::env(REPORTS_DIR)/5_2_eco_hold_before.txt w]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    puts $report [format "%s %.1f %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# TOU_ECO_REPAIR 0, the default (backend.mk), leaves only fill
if {$::env(TOU_ECO_REPAIR)} {
  set before [snapshot $block]

  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }

  # Instances that the crossings' hold repair changed, whose nets it left
  # without wires, and the nets it made
  set hold_changed {}
  set stream [open $::env(RESULTS_DIR)/5_2_eco_hold_changed.txt]
  while {[gets $stream line] >= 0} {
    lassign $line kind name
    if {$kind eq "net"} {
      dict unset nets_before $name
    } else {
      dict set hold_changed $name 1
    }
  }
  close $stream

  # Repair
  # The global router's incremental mode stops on this routed database
  # (GRT-0703, RSZ-0074) once repair works inside it, so the edits are made
  # first and replayed to it afterwards. Moves that rewire an unchanged
  # instance (buffer removal, pin swaps, cloning) are left out, because the
  # wires of its nets would not be found and torn up.
  repair_design_helper
  set ::env(SKIP_BUFFER_REMOVAL) 1
  set ::env(SKIP_PIN_SWAP) 1
  set ::env(SKIP_GATE_CLONING) 1
  # Setup repair is bounded as at global route (about 1.4 s a move).
  set setup_moves 300
  repair_timing_helper -setup -max_iterations $setup_moves
  # Hold repair is skipped when the worst miss is beyond the bound. Such a
  # miss comes from a late clock wire, which hold buffers cannot mend and
  # would only crowd the channels.
  set hold_bound -100.0
  set hold_worst [expr {min([worst_slack min slow], [worst_slack min fast])}]
  if {$hold_worst >= $hold_bound} {
    repair_hold
  } else {
    utl::warn FLW 93 [format "hold repair skipped: routed hold WNS %.1f ps is beyond %.1f ps" $hold_worst $hold_bound]
  }
  # Cells that the repair left as they were are locked while the new and
  # resized ones are legalized, so that only those move and only their nets
  # are routed again (1,111 instances and 2,508 nets on run 047's route,
  # against 5,092 and 10,069 with every cell free on run 045's). Where they
  # cannot fit among locked cells, every cell may move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 98 "legalizing among locked cells failed ($message); every cell may move"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of the nets whose pins changed or moved
  set after [snapshot $block]
  set changed {}
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry || [dict exists $hold_changed $name]} {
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

  # Changed instances are moved out and back, so that the global router
  # marks their nets for rerouting. The global routes kept from before
  # detailed routing may still count overflow that the detailed router
  # cleared, so congestion is allowed here.
  global_route -start_incremental
  foreach name $changed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    $inst setLocation $x $y
  }
  global_route -end_incremental -allow_congestion

  # Guides for new nets
  # The incremental global route leaves out nets made before it started, so
  # each new net gets the box of its pins, on the global route's cells, as
  # its guide on M1 to M3.
  set grid_x [[$block getGCellGrid] getGridX]
  set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set tech [ord::get_db_tech]
  set guide_layers [list [$tech findLayer M1] [$tech findLayer M2] [$tech findLayer M3]]
  set guided 0
  dict for {name net} $nets {
    if {[dict exists $nets_before $name] || [llength [$net getGuides]] > 0} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set rect [odb::new_Rect \
      [expr {([tcl::mathfunc::min {*}$xs] / $pitch) * $pitch}] [expr {([tcl::mathfunc::min {*}$ys] / $pitch) * $pitch}] \
      [expr {([tcl::mathfunc::max {*}$xs] / $pitch + 1) * $pitch}] [expr {([tcl::mathfunc::max {*}$ys] / $pitch + 1) * $pitch}]]
    lassign $guide_layers m1 m2 m3
    odb::dbGuide_create $net $m1 $m2 $rect 0
    odb::dbGuide_create $net $m2 $m2 $rect 0
    odb::dbGuide_create $net $m3 $m3 $rect 0
    incr guided
  }
  set unguided {}
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  utl::info FLW 97 "$guided new nets given guides; [llength $unguided] nets without guides: [lrange $unguided 0 9]"

  # Route what changed, and what the router left
  # A route stopped at its last iteration (TOU_DRT_END_ITERATION) leaves its
  # violations in the database, and the router carries on from its wires.
  # Without the route's violation report the router runs as if it had left some.
  # The router takes every wire of the design again, not only the torn-up
  # nets: on run 047's route, in a session of its own without the timing
  # graph and on four threads, its first iteration held 34.7 GB at 20 % of
  # its work, against the route's 19.9 GB at that point on twelve, and it
  # was stopped before it ran out of the machine's 47 GB (run 048).
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set route_violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
    utl::info FLW 96 "$route_violations violations left by the detailed route"
  } else {
    set route_violations -1
    utl::warn FLW 95 "no violation report from the detailed route: $drc_report"
  }
  if {[llength $changed] || $route_violations != 0} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty TOU_ECO_DRT_END_ITERATION]} {
      lappend arguments -droute_end_iter $::env(TOU_ECO_DRT_END_ITERATION)
    }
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
# In place of the flow's fill step
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
