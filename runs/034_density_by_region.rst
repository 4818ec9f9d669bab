Run 034: density limits by region, and a detailed route of them
===============================================================

Run 029 found the detailed router's violations on M2 and M3 where the cell
density had risen to 80 to 95 % by global route (the bus band's west half
and the north of the control region), and run 031 showed that a lower global
density target is not the cure: it spread the channels' logic across the
macro field and the global route did not converge. This run lowers the
density target only where the tree, hold and repair cells go.

Change
------

``place_density.tcl`` (``PRE_GLOBAL_PLACE_TCL``) makes a partial placement
blockage for each region of ``TOU_DENSITY_REGIONS``, at 77 % of the flow's
target of 0.65 (about 0.50): the control region's north part (x 0 to 42 um,
y 65 um to the top) and the band's west half (x 42 to 145 um, y 88 um to the
top). The global placer scales its density target by a blockage's maximum
density; a test on this design at 40 % brought the band's west half to 18 to
30 % against 55 to 66 % without it (non-timing-driven placement, our own
script). ``post_global_place.tcl`` removes the blockages before the scan
stitch, so the detailed placer and later stages never see them, and fails if
any blockage is left.

The trial ran on branch ``trial-density`` (commit ``7916ce1`` plus the
change), seven threads, from the synthesis and floorplan of ``main``; the
change is on ``main`` as commit ``905eb2b``.

Placement and tree
------------------

Placement ends with setup met at SS with ideal clocks (+1.2 ps, against
+0.01 ps for ``main``); the global placer stops at the same overflow of 0.172
after reverting a divergence, as on ``main``. Cell density in 10 um bins
(percent of the area not taken by macros), west part of the core:

.. list-table::
   :header-rows: 1

   * - Bins
     - ``main`` (runs 032, 033)
     - density limits (this run)
   * - band's west half (x 40 to 140, y 100 to 120 um): after placement
     - 62 to 69 %
     - 46 to 55 %
   * - same bins after the tree, hold and repair
     - 65 to 86 %
     - 50 to 73 %
   * - same bins after global route repair
     - 66 to 87 %
     - 51 to 74 %
   * - control region (x 0 to 40, y 70 to 120 um): after placement
     - 37 to 68 %
     - 35 to 53 %
   * - same bins after global route repair
     - 48 to 82 %
     - 35 to 60 %

The densest bin after the global route is now just east of the band's
region (x 140 to 160 um, up to 78 %).

The tree (``main``'s scripts of commit ``7916ce1``) inserts 6,490 hold
buffers (6,475 on ``main``'s placement), macro advance at FF 65.5 to
81.3 ps, setup -76.9 ps at SS after its repair (-22.3 ps), on the write
metadata gate's enable from ``l2_wr_req_ready``.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - ``main`` (run 033)
     - density limits
   * - extra iterations to no overflow
     - 28
     - 17
   * - gcells with overflow after 5 and 10 iterations
     - 771, 258
     - 679, 133
   * - routing time (machine shared)
     - 1:29:16
     - 0:40:12
   * - wire length
     - 1,605,818 um
     - 1,600,025 um
   * - repair_design
     - 1,060 buffers on 497 nets
     - 778 buffers on 372 nets
   * - setup after repair, flow's session (endpoints failing)
     - -31.3 ps (6)
     - -74.8 ps (22)

In our own one-corner sessions on the repaired route (global-route
parasitics, functional constraints):

.. list-table::
   :header-rows: 1

   * - After repair
     - ``main`` (run 033)
     - density limits
   * - setup WNS at SS (TNS), at FF
     - -145.4 ps (-2.13 ns), +151.8 ps
     - -111.1 ps (-0.40 ns), +33.2 ps
   * - hold WNS at SS, at FF
     - -99.9, -99.0 ps
     - -132.5, -161.0 ps
   * - register standard deviation at SS, FF
     - 15.4, 10.9 ps
     - 16.1, 12.5 ps
   * - port registers over 55.6 ps
     - 3 (worst 141.0 ps)
     - 16 (worst 118.5 ps)
   * - macro advance at FF
     - 60.9 to 86.2 ps
     - 67.6 to 95.0 ps

The worst setup paths here are the write metadata gate's enable from
``l2_wr_req_ready`` (-111.1 ps at SS, the structural path) and bank 0 and 1
macro write enables (-48 to -36 ps); on ``main`` the macro enables of banks
1 and 3 were worst. The hold misses are bank 3's read registers behind read
gate copy 5, which clocks registers in two channels; its second buffer stage
took 222.8 ps on the route, and the registers arrive 250 ps after the
register mean. Run 035's gap rule parts such copies.

Detailed route
--------------

The flow's detailed route on this database (eight threads, the global
route's guides) ended its first iteration after 65 minutes with 78,664
violations, against 136,419 for run 029 and 82,221 for run 023, in 33.5 GB
at the peak::

   [INFO DRT-0199]   Number of violations = 78664.

Of them, 16,053 were end-of-line keep-out and 7,524 shorts on M2, and 4,696
metal spacing on M3; the total wire length was 1,411,867 um. In the next
iteration the count had fallen to 53,322 at 60 % of the work, the last
figure read. The machine was then restarted and the run ended with it, so
this route has no final count, no violation map and no database. The router
log of that iteration and the count by layer for the other classes were
lost with the machine; the figures above are the ones read off the log
while it ran.

The density limits are on ``main`` (commit ``905eb2b``); run 037 routes
``main`` with them and the later tree changes.
