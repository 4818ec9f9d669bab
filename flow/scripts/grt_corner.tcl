# One-corner timing of the global route
#
# The flow's sessions load both corners, and with both loaded a clock's
# latency mixes them; sign-off times one corner at a time. This session loads
# one corner's libraries (TOU_CORNER = SS or FF), the global route's database,
# whose routes it holds, and the functional constraints, and prints the figures that the
# runs/ records give for a global route. The clock figures follow sign-off's
# rules as the specification states them: every register that a port path
# starts or ends at within 55.6 ps (5 % of the period) of the register mean,
# and each macro clock pin at least 60 ps ahead of it at FF.
#
#   TOU_CORNER=FF TOU_RESULTS=build/flow/results/asap7/tou/base \
#     openroad -no_init -exit flow/scripts/grt_corner.tcl
#
# TOU_GRT_ODB names another database of the folder, such as the global route
# before its crossings' hold repair (5_1_grt_setup.odb).

set corner $::env(TOU_CORNER)
set results $::env(TOU_RESULTS)
set database 5_1_grt.odb
if {[info exists ::env(TOU_GRT_ODB)] && $::env(TOU_GRT_ODB) ne ""} {
  set database $::env(TOU_GRT_ODB)
}
set scene [dict get {SS slow FF fast} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners $scene
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $scene [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty -corner $scene $library_dir/fakeram7_64x256.lib
read_db $results/$database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file dirname [info script]]/cts_arrival.tcl
source [file dirname [info script]]/route_slack.tcl
if {![grt::have_routes]} {
  error "$results/$database holds no global routes"
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/tou_func.sdc
set_propagated_clock [all_clocks]

# The estimate is kept as SPEF, to hold it against the routed extraction
estimate_parasitics -global_routing -spef_file $results/[file rootname $database]_[string tolower $corner].spef

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Slack
puts "GRT $corner setup [format %.1f [worst_slack max $scene]] ps, functional [format %.1f [functional_slack max $scene]] ps"
puts "GRT $corner hold [format %.1f [worst_slack min $scene]] ps, functional [format %.1f [functional_slack min $scene]] ps"
puts "GRT $corner setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    puts "GRT $corner worst $side [format %.1f [get_property $path slack]] ps [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# Crossings between clk and axi_clk, and their endpoints below zero
foreach side {max min} {
  set worst {}
  set misses 0
  foreach from {clk axi_clk} to {axi_clk clk} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -from [get_clocks $from] -to [get_clocks $to] \
      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    incr misses [llength $paths]
    if {![llength $paths]} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    }
    if {![llength $paths]} {
      error "no timed path from $from to $to"
    }
    lappend worst [get_property [lindex $paths 0] slack]
  }
  puts "GRT $corner crossings [dict get {max setup min hold} $side] [format %.1f [tcl::mathfunc::min {*}$worst]] ps, $misses endpoints below zero"
}

# Register clock arrivals (clk registers, clock gates and macros left out)
set mean [expr {[mean_clock_arrival clk $scene] * 1e-12}]
set times {}
set arrival {}
foreach pin [sta::all_registers -clock_pins] {
  set cell_name [[[$pin instance] cell] name]
  if {[string match ICG* $cell_name] || [string match fakeram* $cell_name]} continue
  set name [sta::get_full_name $pin]
  if {[catch {clock_arrival $name $scene} time]} continue
  lappend times $time
  dict set arrival [string map {\\ {}} [sta::get_full_name [$pin instance]]] $time
}
if {![llength $times]} {
  error "no register clock arrivals"
}
set sum 0.0
foreach time $times { set sum [expr {$sum + ($time - $mean) ** 2}] }
puts "GRT $corner registers [llength $times] mean [ps $mean] ps deviation [ps [expr {sqrt($sum / [llength $times])}]] ps\
  spread [ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] ps"

# Registers on port paths: the first registers from each input and the last
# ones before each output, found through the netlist's combinational cells
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}
proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}
set block [ord::get_db_block]
set port_registers {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en scan_mode}} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
      } elseif {![is_stop $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
  }
  set frontier $next
}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
      } elseif {![is_stop $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
  }
  set frontier $next
}
foreach name [dict keys $port_registers] {
  if {![dict exists $arrival $name]} {
    dict unset port_registers $name
  }
}
if {![dict size $port_registers]} {
  error "no registers on port paths"
}
set over 0
set worst 0.0
set worst_name ""
dict for {name _} $port_registers {
  set off [expr {abs([dict get $arrival $name] - $mean)}]
  if {$off > 55.6e-12} {
    incr over
  }
  if {$off > $worst} {
    set worst $off
    set worst_name $name
  }
}
puts "GRT $corner port registers [dict size $port_registers], $over over 55.6 ps from the mean, worst [ps $worst] ps at $worst_name"

# Macro clock advance
set advances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  lappend advances [expr {$mean - [clock_arrival [$inst getName]/clk $scene]}]
}
puts "GRT $corner macro advance [ps [tcl::mathfunc::min {*}$advances]] to [ps [tcl::mathfunc::max {*}$advances]] ps"
