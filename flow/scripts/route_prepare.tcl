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
