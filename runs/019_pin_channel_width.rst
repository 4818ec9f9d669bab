Pin channel width
=================

The build machine was replaced, so the committed flow was run again from a
clean build folder (commit ``d7a1170``, eight threads). Placement and the
clock tree came out as in runs 016 and 017, to the last figure of the clock
report (clk mean 484.2 ps at SS, setup −95.5 ps after the tree).

To judge floorplans without a clock tree, each placed database was given a
short global route of its own: pin access, then ``global_route`` with five
extra iterations and congestion allowed, the same layer reserve as the flow,
four to six threads. That takes about 25 minutes against 2 hours for the
flow's route after the tree.

Cause
-----

On the committed floorplan (14 um channels) the short route left 1,850
overflowed tracks, 1,806 of them horizontal. Sorted by place, about 1,300
lay over the macros within 6 um of a pin channel, in tiles whose only
horizontal layer is M6 (capacity 8 a tile)::

   violation type: Horizontal congestion
        srcs: net:_007075_ net:_023588_ ... net:u_line_buffer.bank_write_data\[1033\] ...
        comment: capacity:8 usage:9 overflow:1
        bbox = (172.7100, 54.7200) - (173.2800, 55.2900) on Layer -

Each column sends about 512 nets past the north row (the south macro's write
data and the depth-selected read data), so a channel carries about 1,000
vertical nets, against about 700 vertical tracks on M3, M5 and M7 in 14 um.
The rest stepped out over the macros on M6. Pair 1 was worst (802 of the
1,300) because the placer had put 76 of the write multiplexers of each of
banks 2 and 3 (low half) in the channel of pair 0, 80 um away, whose outputs
then crossed the macro field on M6.

Trials
------

All at the same outline (384.05 x 125.28 um, 42.99 %), since the control
region gives up what the channels gain:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Control region
     - M4 overflow
     - M6 overflow
     - Total overflow
     - Wire length (um)
   * - 14 um channels (committed)
     - 62.0 um
     - 529
     - 997
     - 1,850
     - 1,445,667
   * - 17.5 um channels
     - 48.0 um, 33.6 %
     - 247
     - 358
     - 772
     - 1,406,305
   * - 17.5 um, write multiplexers held in their channel during global
       placement
     - 48.0 um
     - 31,739
     - 31,111
     - 96,435
     - 2,202,809
   * - 20 um channels
     - 37.8 um, 30.9 %
     - 147
     - 208
     - 410
     - 1,402,853

Holding the 4,096 write multiplexer cells in regions over their channels
(the regions of run 013, again taken off before detailed placement) put every
multiplexer in its own channel, but the rest of the line buffer was pulled
apart around them and the wire length grew by half, so that was dropped.

The 17.5 um floorplan was taken through the clock tree (setup −97.0 ps at SS
on the same L2 write gate enables as run 017, clock spread 150.6 ps) and the
flow's global route. Its overflow after the tree was 1,591, 635 and 191
tracks at extra iterations 5, 10 and 15, but each later iteration took
several minutes.

The flow now plans 20 um channels and a 36 um control region
(``TOU_PIN_CHANNEL_WIDTH`` and ``TOU_CONTROL_WIDTH``). The placed control
region is 37.8 um wide at 30.9 % density, under its 55 %, and the floorplan
check passes. The channel range in ``check_floorplan.tcl`` now follows the
target alone, and the macro clock groups in ``cts_macro_clock.tcl`` take pins
up to 40 um apart, since the two clock pins across a 20 um channel are 20 um
apart.
