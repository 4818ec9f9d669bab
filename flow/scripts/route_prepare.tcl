# Before global routing

set_routing_layers -signal M2-M7 -clock M4-M7

# Track reserve by layer (TOU_GRT_ADJUST in route.mk: layers and reserve)
foreach {layers reserve} $::env(TOU_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layers $reserve
  utl::info FLW 71 "global route reserve $reserve on $layers"
}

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
