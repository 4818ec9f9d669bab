# axi_clk branch trimmed to the register mean

source $::env(TOU_FLOW_DIR)/scripts/cts_arrival.tcl

set block [ord::get_db_block]
set gate [$block findInst u_axi_clock_gate.u_cell]
if {$gate eq "NULL"} {
  utl::error FLW 50 "no u_axi_clock_gate.u_cell"
}

# Tree builder's delay chain ahead of the gate
# The tree builder pads the gate as if its branch were as deep as the slot
# and bus gates, which leaves the axi_clk registers late. The gate is moved up
# the chain in up to three rounds, because the delay per buffer is only an
# estimate.
proc delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach round {1 2 3} {
  set chain [delay_chain $gate]
  if {![llength $chain]} break
  set late [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}]
  set chain_delay [expr {([clock_arrival [[lindex $chain 0] getName]/Y slow] \
    - [clock_arrival [[lindex $chain end] getName]/A slow]) * 1e12}]
  set step [expr {$chain_delay / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, round($late / $step)))}]
  utl::info FLW 52 [format "axi_clk registers %.1f ps behind clk, %d delay buffers of %.1f ps, %d dropped" \
    $late [llength $chain] $step $count]
  if {$count == 0} break

  # The gate moves to the input of the buffer count places up the chain,
  # and the buffers below that point are removed.
  set source [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $source
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  estimate_parasitics -placement
}

# Own delay chain when the branch is early
# Behind the trunk's gate tap the axi_clk registers can arrive ahead of the
# clk registers instead.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set step 20.0
set index 0
foreach round {1 2 3} {
  set early [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set count [expr {round($early / $step)}]
  if {$count <= 0} break
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $delay_master tou_axi_delay_$index]
    set net [odb::dbNet_create $block tou_axi_delay_net_$index]
    incr index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $clock_pin connect $source
  detailed_placement
  estimate_parasitics -placement
  set total 0.0
  foreach inst [$block getInsts] {
    if {[string match tou_axi_delay_* [$inst getName]]} {
      set total [expr {$total + [clock_arrival [$inst getName]/Y slow] - [clock_arrival [$inst getName]/A slow]}]
    }
  }
  set step [expr {$total * 1e12 / $index}]
  utl::info FLW 54 [format "axi_clk registers %.1f ps ahead of clk, %d delay buffers added" $early $count]
}
utl::info FLW 53 [format "axi_clk register mean %.1f ps, clk register mean %.1f ps at SS" \
  [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]
