Run 037: ``main`` from a clean build to detailed route, with the macro step corrected
===================================================================================

``make place``, ``make grt`` and ``make route`` on ``main`` on eight threads,
from an empty build folder on a new machine (commits ``64ee247`` to
``db5c7a2``): run 034's density limits, run 035's input taps and gate gaps,
and the macro clock step's new correction rule. Run 038 (the final
revision, six threads) shared the machine.

Placement
---------

The placement repeats run 034's: setup -23.3 ps at SS with ideal clocks on 3
endpoints before repair, +1.2 ps after, and the global placer goes back to
its best state at overflow 0.172 after a divergence, as before.

Tree
----

The tree matches run 036's (600 gate copies, 801 trim buffers, 5,309 hold
buffers against 5,296, register spread 57.5 ps at SS and 39.4 ps at FF,
setup -25.6 ps at SS), apart from the macro feeds. The correction passes of
``cts_macro_clock.tcl`` now drop whole buffers from a late group and add to
an early one only what keeps it early; the eighth pass still changed a
chain (``FLW-0051``), but every group ends inside the plan's bound::

   macro advance fast least 65.4 most 79.2     (run 036: 55.0 to 76.5)
   macro advance slow least 87.2 most 118.9

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - run 033 (``main`` before the density limits)
     - run 034 (density limits, older tree)
     - this run
   * - extra iterations to no overflow
     - 28
     - 17
     - 20
   * - gcells with overflow after 5, 10, 15 and 20 iterations
     - 771, 258, 73, 6
     - 679, 133, 44, -
     - 582, 124, 39, 1
   * - routing time
     - 1:29:16 (machine shared)
     - 0:40:12
     - 0:42:16
   * - wire length
     - 1,605,818 um
     - 1,600,025 um
     - 1,593,210 um
   * - repair_design
     - 1,060 buffers on 497 nets
     - 778 buffers on 372 nets
     - 801 buffers on 390 nets
   * - setup after repair, flow's session (endpoints failing)
     - -31.3 ps (6)
     - -74.8 ps (22)
     - -106.5 ps (7)

Layer usage after the route: M2 54.8 %, M3 55.9 %, M4 51.8 %, M5 42.4 %,
M6 43.0 %, M7 21.5 %. No antenna violation after repair.

``make grt-timing`` times the repaired route one corner at a time
(``flow/scripts/grt_corner.tcl``, functional constraints, global-route
parasitics):

.. list-table::
   :header-rows: 1

   * - After repair, one corner at a time
     - run 033
     - run 034
     - this run
   * - setup WNS at SS (TNS), at FF
     - -145.4 ps (-2.13 ns), +151.8 ps
     - -111.1 ps (-0.40 ns), +33.2 ps
     - -103.7 ps (-0.37 ns), +145.4 ps
   * - hold WNS at SS, at FF
     - -99.9, -99.0 ps
     - -132.5, -161.0 ps
     - -8.9, -32.4 ps
   * - register arrival, standard deviation at SS, FF
     - 15.4, 10.9 ps
     - 16.1, 12.5 ps
     - 10.3, 7.6 ps
   * - port registers over 55.6 ps (of 2,566)
     - 3 (worst 141.0 ps)
     - 16 (worst 118.5 ps)
     - none (worst 45.2 ps at SS, 29.0 ps at FF)
   * - macro advance at FF
     - 60.9 to 86.2 ps
     - 67.6 to 95.0 ps
     - 67.0 to 83.3 ps

Runs 033 and 034 were timed with a script of the same purpose that was not
committed and was lost with the earlier machine; ``grt_corner.tcl`` is its
committed successor, and the figures of the three runs are therefore from
two scripts.

This is the first global route on which every clock target of the issue
holds: register deviation under 20 ps, every port register inside the
window, and every macro 60 ps or more ahead at FF. The hold misses left are
small and on pin-capture paths (``l2_wr_ack_tag`` into the release unit's
acknowledgment registers, -35.7 ps at SS) and scan inputs (-32.3 ps at SS,
-24.5 ps at FF); they are for the ECO's hold repair.

The worst setup paths at SS::

   -103.7 ps  u_line_buffer.write_pop_q -> u_line_buffer.g_lanes[1].write_part[61] (D)
    -59.0 ps  u_release.response_tag[8] -> bank 0 macro ce_in
    -37.2 ps  u_release.response_tag[8] -> bank 0 macro we_in
    -18.3 ps  l2_wr_req_ready -> lane 1 write gate copy 1 (ENA)

The worst path is one long wire, not logic depth. ``write_pop_q`` fans out
through a buffer tree to every lane's write parts; on lane 1's bit 61 the
last ``OA211x2`` of the selection drives a single load that sits about
0.4 mm away (77 fF, 298 ps of slew, 357.9 ps of wire delay at SS), so half
the path's data time is that wire::

   1134.9 v _074197_/Y (OA211x2_ASAP7_75t_SL)      fanout 1, 77.0 fF, slew 298.0
   1492.8 v _074198_/B (AO21x2_ASAP7_75t_SL)       wire 357.9 ps
   1645.9 v u_line_buffer.g_lanes[1].write_part[61]$_DFF_P_/D

The slew stays under the 320 ps limit, so ``repair_design`` left the net
alone, and the capped setup repair at global route ended before it. The
ECO's repair on the routed database is where such a net gets a buffer; the
placement of that gate was not examined.

Detailed route
--------------

Eight threads (``make route NUM_CORES=8``), each iteration's violations
written by ``-drc_report_iter_step 1``. The first iteration ended with
78,093 violations after 1:09:54, at a peak of 33.2 GB and 1,401,197 um of
wire (run 034: 78,664). By layer and type, from the router's summary of the
first iteration:

=====  ===================================================================
Layer  Largest classes
=====  ===================================================================
M2     eolKeepOut 15,762; Short 7,361; Recheck 5,931; EOL 3,540; Metal spacing 1,919
M3     eolKeepOut 5,272; Metal spacing 4,704; Recheck 4,564; Short 2,323
M4     eolKeepOut 6,870; Short 3,317
V3/V4  cut spacing 1,570 and 1,166
=====  ===================================================================

The second iteration (the first optimization) stood at 39,649 at 80 to
90 % of its work, the third at 29,837 at 40 % of its work when the run was
stopped with the session, about 2.5 hours in. At that rate the route would
not reach zero within the three hours that the flow allows it; most of the
violations are on M2 and M3, where the cells' pins are reached, so pin
access in the crowded regions is the next thing to examine. The machine
that held the build was replaced afterwards, so the violation reports of
this run were not mapped by ``drc_map.py``.
