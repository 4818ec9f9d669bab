# Before global routing

set_routing_layers -signal M2-M7 -clock M4-M7

# Track reserve by layer
# M2 and M3 keep the platform's 25 % for pin access. M4 to M7 keep 10 %, so
# that the bank buses fit over the macros, where only M6 runs east to west.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Clock nets without the tree builder's non-default rule
# With the rule on, the router's congestion iterations take it off one clock
# net at a time and start over for each (GRT-0273). The trunk keeps its own
# rule, because it is only a few nets in the band.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "tou_trunk"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 70 "non-default rule taken off $ndr_nets clock nets"
