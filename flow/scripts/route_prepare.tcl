# Before global routing

set_routing_layers -signal M2-M7 -clock M4-M7

# Track reserve by layer
# The macros block M1 to M4, so over the macro field only M6 runs east to
# west, and the bank buses between each pair's channel and its lanes cross
# there. With the platform's 25 % reserve on every layer, global routing
# overflowed horizontally over pairs 0 and 1 and in the channels (run 011).
# M2 and M3 keep the reserve for pin access; M4 to M7 keep 10 %.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Clock nets without the tree builder's non-default rule
# With the rule on, the router's extra iterations ended by taking it off one
# clock net at a time and starting over for each (GRT-0273, run 018). The
# own trunk (cts_trunk.tcl) keeps its wide wires: it is a few nets in the
# band.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "tou_trunk"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 70 "non-default rule taken off $ndr_nets clock nets"
