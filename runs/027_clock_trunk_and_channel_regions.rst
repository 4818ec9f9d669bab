Run 027: an own clock trunk, and channel regions tried
======================================================

Run 024 showed that the tree builder's trunk did not survive global routing:
its long root and delay nets were detoured through the congested field, and
every register came out 144 to 584 ps later than the tree's estimate. This
run replaces the top of the tree with a trunk of our own in the bus band, and
tries fencing each bank's channel logic into its own pin channel during
global placement, since placement had mixed the two channels of a half.

Clock trunk
-----------

``cts_trunk.tcl`` places a root buffer at the west ``clk`` pin, two repeaters
to the middle of the band and a balanced binary trunk of BUFx24 buffers on
the line y = 111.24 um, ending in a register tap and a gate tap at the centre
of each 48 um slice. The trunk nets get double width and spacing on M4 to M7,
and the tree builder builds only below the 16 taps and the gates
(``-clk_nets``). ``cts_tap_balance.tcl`` then delays each register tap to the
90th percentile of the gated groups' means, before the group trim.

The first tree (on the placement with channel regions, commit ``93dd16d``)::

   [INFO FLW-0120] clock tap 1 at x 74.2 um: 822 sinks, 59 of them clock gates
   [INFO FLW-0123] tap balance round 3: goal 632.7 ps at SS, 0 delay buffers added, 18.9 ps each
   [INFO FLW-0077] gate trim: 47 of 760 groups more than 15 ps from the goal 634.0 ps,
                   group means from -14.7 to 74.7 ps of it, 1373 delay buffers of 19.0 ps

The late groups were the 24 slot field gates, 148 registers each with one
deep subtree, which set the trim's goal for every other group. Copying them
like the bus and bank gates (``TOU_SPLIT_GATES``, commit ``8c794a9``) gave::

   [INFO FLW-0072] 34 clock gates split into 522 more copies
   [INFO FLW-0077] gate trim: 26 of 1114 groups more than 15 ps from the goal 521.8 ps,
                   group means from -15.0 to 41.5 ps of it, 628 delay buffers of 21.1 ps

Channel regions
---------------

The placement of run 024 had put a bank's write multiplexers or read
registers in the other channel of its half whenever that shortened a shared
input: 396 of the 2,048 bank write data nets ran from one channel to the
other, over the macros, where M6 is the only free horizontal layer, and the
first five extra iterations of its global route left 1,113 gcells of
overflow, 1,099 of them horizontal. ``channel_groups.tcl`` fenced the cells
on each macro's pins, and the logic connected only to them, into their own
channel during global placement.

The global placer treats every region as a fence for all other cells. An
inclusive band region for the logic shared by two channels stopped it at
once (``GPL-0301 Utilization 256.289 % exceeds 100%``), and the detailed
placer could not legalize 966 buffers that timing-driven placement had added
inside the channels (``DPL-0036``), so the regions were released after
global placement. The crossing bank write data nets fell to 52. But the
cells that had served the channels without touching a macro pin were pushed
out: the write crossbar's registers moved into the band and the control
region, whose south half went from about 190 to about 800 um2 of cells, and the
write and load crossbar nets then ran up and across the field:

.. list-table::
   :header-rows: 1

   * - After five extra global-route iterations
     - run 024, tree F
     - channel regions (``93dd16d``)
   * - gcells with overflow
     - 879
     - 4,453
   * - overflow, horizontal and vertical
     - 1,099 and 14
     - 6,903 and 235
   * - nets most named in the overflowing gcells
     - ``bank_write_data`` 1,175
     - ``write_crossbar`` 1,049, ``load_crossbar`` 802
   * - overflow after ten extra iterations
     - 274
     - 3,910

That global route was stopped at its eleventh extra iteration. A second
placement that left the four-bank read multiplexers out of the channels
(``45526d3``) crossed about as many nets at placement (1,709 against 1,786
by our own count of nets that span more than 40 um with two pins in the
field, 2,400 in run 024), and its global route was stopped before its
first report. The regions were taken out again (``dba50e2``): fencing cells
by their macro pins cannot say which other cells belong in a channel, and
the placer already knew. The remaining cure for the crossing write data is
to place the drivers shared by two channels in the band, which this run
did not try.

The trunk on the placement of run 024
-------------------------------------

To judge the trunk apart from the regions, the tree was built again on the
placement of tree F of run 024 (same netlist and outline, placed before the
mesh was widened, which changes only M8 and M9), with the scripts of commit
``8c794a9`` (``dba50e2`` for the later stages)::

   [INFO FLW-0072] 34 clock gates split into 522 more copies
   [INFO FLW-0123] tap balance round 3: goal 501.2 ps at SS, 0 delay buffers added, 19.6 ps each
   [INFO FLW-0077] gate trim: 57 of 1113 groups more than 15 ps from the goal 506.1 ps,
                   group means from -16.1 to 46.1 ps of it, 469 delay buffers of 23.2 ps
   [INFO FLW-0053] axi_clk register mean 503.9 ps, clk register mean 503.1 ps at SS

.. list-table::
   :header-rows: 1

   * - After the tree, placement estimate
     - tree F (run 024)
     - trunk (this run)
   * - register spread at SS, at FF (flow report)
     - 86.6, 67.4 ps
     - 63.1, 59.6 ps
   * - register standard deviation at SS, at FF (own session)
     - 10.0, 9.0 ps
     - 11.1, 9.7 ps
   * - port registers over 55.6 ps from the mean
     - none (worst 41.0 ps)
     - none (worst 50.6 ps at SS, 37.1 at FF)
   * - macro clock advance at FF (own session)
     - 71.1 to 84.3 ps
     - 72.0 to 99.1 ps
   * - setup WNS at SS, flow report
     - -27.6 ps
     - -39.1 ps
   * - delay buffers (tap balance, trim, axi_clk)
     - 661
     - 39, 469, 5
   * - hold buffers after the tree's repair
     - 6,012
     - 8,089
   * - clock tree area (buffers, delay cells and loads)
     - 815.3 um2
     - 1,143.5 um2

Global route of the trunk
-------------------------

The negotiated global route of that tree (``make grt`` of ``dba50e2`` on
the copied placement, four threads) cleared its overflow as run 024's did::

   [INFO GRT-0096] Final congestion report:
   Total          5550458       2425638           43.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1621843 um
   [INFO GRT-0303] Global routing runtime = 00:58:09

with 23 extra iterations (22 in run 024). The route was saved before any
repair (``5_1_grt_route.odb``) and timed one corner at a time in our own
session, with global-route parasitics and the functional constraints, as in
run 024:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - tree F (run 024)
     - trunk (this run)
   * - register clock mean at SS, against the tree's estimate
     - 747.1 ps, about 190 ps later
     - 542.9 ps, 0.5 ps later
   * - register standard deviation at SS, at FF
     - 77.4 ps at SS
     - 20.5, 17.2 ps
   * - latest register at SS
     - 1,131.6 ps
     - 737.7 ps
   * - port registers over 55.6 ps from the mean, SS and FF
     - 623 at SS, worst 288.8 ps
     - 68 and 41, worst 171.2 and 177.0 ps
   * - hold WNS at SS, at FF
     - -377.5 ps at SS
     - -144.4, -174.9 ps
   * - setup WNS at SS
     - -547.0 ps
     - -504.6 ps

The trunk holds: the routed clock's mean is where the tree put it, and the
spread is a quarter of run 024's. What is left comes from leaf and macro
nets in the congested field. The worst port registers are lane group 0's
load and write parts (``g_lanes[0].load_part[13]``, 171 ps late at SS), and
four macro clock nets were detoured: the south macros of pair 0 arrive
172 ps after the register mean at FF instead of ahead of it, and those of
pair 1 13 ps after, while the other twelve keep 62.5 to 102.7 ps of advance.
The macro clock buffers hang on the tree after it is built and are routed
with the signals through the channels. Setup at SS before repair is led by
lane 1's load and write parts (-504.6 ps) and bank 3's read gate copies;
the global route's repair had not run on this database.

Not run
-------

No detailed route, ECO or sign-off run was made with the trunk, so the
figures above are the tree's estimates and the global route's. The hold
buffers after the tree rose from 6,012 to 8,089 and the clock cells from
815 to 1,143 um2; where they go is not yet analysed. The clock-first route
and the trim on routed clock wires are still in ``global_route.tcl``; the
trim ran on this route after it was saved, and its result was not read for
this record.
