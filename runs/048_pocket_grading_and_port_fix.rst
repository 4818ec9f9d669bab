Run 048: the port-buffer fix laid out, a graded band edge, and the ECO's router
==============================================================================

Run 047's layout carried a flow defect: the port buffers left 13 ``scan_out``
nets under their ports' names, so the written netlist merged them with the
ports and sign-off's structure, equivalence and final-netlist checks failed.
Commit ``3ecc9ef`` fixed the script. This run lays the base out again from
the clock tree with that fix, with one placement change (commit
``0077a8a``), and tries the ECO's repair on run 047's routed database
(commit ``1912a55``). The RTL, synthesis and floorplan are those of run 047
(commit ``63e0ba2``). Synthesis to the global route ran on eight threads, the
route on twelve, the final revision on six.

Placement: the edge of the band's west region
---------------------------------------------

Run 047's route left 816 of its 1,065 violations in one 20 by 10 um bin at
x = 140 to 160 um, y = 100 to 110 um, west of channel B's mouth, and runs 042
and 045 had their largest pockets there too. ``flow/scripts/density_map.tcl``
on run 047's placement shows why the bin is crowded: the density region that
holds the band's west half (x 42 to 145 um) to 77 % of the target ends
there, and the cells it keeps out piled up at its edge, at 57 to 67 % of each
10 by 5 um bin as placed (y = 100 to 125 um) against 44 to 55 % inside the
region and 42 to 66 % further east, most of them 55 to 65 %, and 59 to 76 %
once the tree's buffers were in. Two trial
placements were made in a folder of their own: the region taken on to
x = 160 um (the pile moved to the channel's mouth, 58 to 61 % at x 160 to
170 um), and a third region at 88 % of the target from x = 145 to 180 um,
which grades the edge (47 to 58 % in the pocket's bins, 49 to 57 % at the
channel's mouth, and no bin of the band's rows from y = 100 um up above
66 % but one at 71 %).
The second is the one committed (``flow/place.mk``). The base's placement
with it is the same as the trial's.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 047
     - this run
   * - hold buffers of the tree
     - 2,486
     - 2,586
   * - global route
     - no overflow after 20 extra iterations (24 min)
     - no overflow after 20 extra iterations (29 min)
   * - ``make grt-timing``, SS setup (TNS)
     - -112.9 ps (-17.4 ns)
     - -118.7 ps (-1.36 ns)
   * - FF setup; hold at SS and FF
     - +95.8 ps; -7.9 ps at FF
     - +100.1 ps; -4.6 ps and -18.3 ps (scan inputs)
   * - crossings' hold at FF and SS
     - 1.1 -> 10.2 ps with 15 cells, 32.9 ps
     - -13.8 -> 10.7 ps with 38 cells, 41.6 ps
   * - register deviation at SS and FF, port registers over 55.6 ps
     - 9.8 and 6.9 ps, none of 4,720
     - 11.8 and 8.7 ps, none of 4,724 (worst 45.8 ps at SS)
   * - macro advance at FF
     - 63.0 to 82.7 ps
     - 71.8 to 83.7 ps

The worst setup path at SS is one outlier, from the line buffer's
``load_entry_row[4]`` register into lane 1's load data registers
(-118.7 ps, the next from the same register -52.0 ps); the release unit's
response tag into bank 0's write enables follows at -61.0 ps. The intake's
``new_load`` paths into the dependency matrix, run 047's worst (TNS
-17.4 ns), are no longer among them: total negative slack fell to -1.36 ns.
The port buffers' check (FLW-0074) did not fire.

Detailed route
--------------

The route ran from the global route with the crossings' cells, on twelve
threads, to the end of its twelfth iteration (``TOU_DRT_END_ITERATION=11``),
in 1 h 50 min at a peak of 38.3 GB:

.. list-table:: Violations at the end of each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - run 047
     - 75,674
     - 26,929
     - 26,445
     - 6,174
     - 3,323
     - 2,297
     - 1,837
     - 1,469
     - 1,247
     - 1,065
     -
     -
   * - this run
     - 75,890
     - 27,777
     - 25,952
     - 5,384
     - 2,775
     - 1,872
     - 1,435
     - 1,054
     - 826
     - 587
     - 259
     - 220

From iteration 3 on the route stays 13 to 45 % below run 047's. Of the 220
left, 40 lie in the bin west of channel B's mouth (816 in run 047 after
iteration 9, 463 here after iteration 6) and 141 at channel C's mouth
(x = 260 to 280 um, y = 100 to 120 um); by type they are end-of-line
keep-outs 79, metal spacing 41, shorts 40, end-of-line spacing 19, and on
M2 99, M3 70, M4 22. The grading thinned the pocket but did not clear it:
its markers after iteration 6 sit in a 6 by 2 um spot (x 146 to 152 um,
y 106 to 108 um) over a cluster of 31 ``OA33x2`` gates, six-input cells fed
by the entry table's ``fence``, ``live`` and ``head`` fields among others,
packed among the band's registers. A cell padding for such pin-dense gates is the next change to
try there; it has not been tried.

ECO repair on the routed wires
------------------------------

The ECO's repair was run once, in a trial folder, on run 047's routed
database (with its fill taken out), to learn whether its router fits in
memory when it runs in a session of its own, without the repair's timing
graph:

.. code-block:: text

   crossings, FF: hold 7.7 ps loaded, 3 cells, 10.3 ps after; SS 29.4 ps, none
   [INFO FLW-0090] routed: slow setup -201.7 ps, hold 1.0 ps
   [INFO FLW-0090] routed: fast setup 47.7 ps, hold -12.7 ps
   repair_design: 165 buffers on 292 slew misses
   repair_timing -setup: -201.678 -> -59.657 ps (686 resized, 20 buffers)
   repair_timing -hold: 240 hold buffers, +10.0 ps
   [INFO FLW-0091] 1111 instances added, resized or moved; 2508 nets rerouted
   [INFO FLW-0097] 427 new nets given guides; 0 nets without guides:

Locking the cells that the repair left as they were while the new ones were
legalized cut the changed instances from 5,092 (run 045, every cell free) to
1,111 and the torn-up nets from 10,069 to 2,508; the legalizer placed every
cell. The router, on four threads, then spent 10 min 31 s on pin access and
started its first iteration over the whole design: 18.4 GB at 10 % of its
work and 34.7 GB at 20 %, against the route's 12.3 and 19.9 GB at those
points on twelve threads. It was stopped before it could run out of the
machine's 47 GB. The router takes every wire again, not only the torn-up
nets, so an ECO that routes costs more memory than a route on this design.
The lock is kept (commit ``1912a55``); the session split was not, since it
did not lower the router's memory, and the repairing ECO is now off by
default (``TOU_ECO_REPAIR=0`` in ``flow/backend.mk``). The layout below went
to GDS with the ECO as fill only.

Final revision
--------------

The final revision was placed again with the same regions (its placer
stopped at an overflow of 0.149, as set) and taken to global route on six
threads, beside the base's route, in about three hours:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 047
     - this run
   * - hold buffers of the tree
     - 2,454
     - 2,563
   * - global route
     - two gcells over after 30 extra iterations (56 min)
     - eight over after 30 (1 h 0 min)
   * - setup repair rounds at global route (WNS before and after)
     - -506.2 -> -93.0 ps, -385.6 -> -59.4 ps
     - -399.8 -> -698.9 ps (-812.0 ps from iteration 341 on for a while);
       -314.5 -> -413.1 ps
   * - ``make grt-timing``, SS setup (TNS); FF setup
     - -70.7 ps (-0.57 ns); +80.6 ps
     - -388.7 ps (-45.2 ns); -247.5 ps
   * - hold at SS and FF
     - -22.4 ps, -47.1 ps
     - -8.0 ps, -12.0 ps
   * - crossings' hold at FF
     - -28.0 -> 10.1 ps with 43 cells
     - -11.9 -> 10.3 ps with 34 cells; 46.8 ps at SS
   * - port registers over 55.6 ps, macro advance at SS
     - none of 4,727
     - none of 4,722 (worst 42.6 ps at SS), 82.4 to 124.9 ps

Both setup rounds of the global route's repair ended worse than they began:
in the first, one move put a macro address input of bank 1 at -812.0 ps and
the round ended at -698.9 ps on it; the second round's slew repair cleared
that, and its setup round went from -314.5 to -413.1 ps. The
worst paths at SS and FF now run from lane 0's ``write_parked_copy``
register to the L2 write data outputs (-372.3 ps at SS, -247.5 ps at FF) and
from an entry's ``rows`` field to the intake's ``ready_q`` (-388.7 ps at SS).
Which part of this comes from the graded band edge and which from the repair
has not been separated; the base's global route with the same edge lost
nothing (-118.7 ps against -112.9 ps, and a fifteenth of the TNS). The final
revision was not routed.

Sign-off
--------

``signoff run signoff/tou.toml --out build/signoff -j 8`` on the final
database (commit ``1912a55``; the route's violations and the ECO as fill
only), after ``make sources``, which left ``signoff/tou.sources.toml`` as it
was:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, placement, size, grid,
       macros, crossings, parasitics, corners, clocks, constrained, sdc,
       exceptions, goals
     - pass
   * - structure, equiv, rtl, gatesim, power, ir
     - every check passes; each group failed only because nothing failed
       under its pending row any more, so the rows are removed. Power
       111.24 mW at SS in the workload; drop 10.4 mV on VDD (1.65 %) and
       9.5 mV on VSS (1.50 %) at the bump sites
   * - slack
     - open: setup -213.1 ps at SS (482 of 29,567 endpoints, TNS -18.65 ns,
       ``load_entry_row[4]`` into lane 1's load data), L2 write data outputs
       -119.5 ps at SS (426 of 1,273) and -30.7 ps at TT (13), hold -16.3 ps
       at SS, -19.4 ps at TT and -26.2 ps at FF (141 endpoints, the L2
       acknowledgment tag and read response inputs into their registers, and
       scan inputs), shift-mode hold -117.6 ps at SS, -88.2 ps at TT and
       -76.7 ps at FF (``s_axi_awaddr`` into ``count_clear``)
   * - electrical
     - open: 1,023 pins over the 320 ps slew limit at SS (worst 1.012 ns),
       456 at FF
   * - drc
     - open: 10 rules over on the 102 windows drawn (V1 enclosure by M2
       26,021, M3 corner spacing 5,017, M2 corner spacing 1,228 and others,
       spread over the bus band: no 20 by 10 um bin holds more than 951 of
       the 32,340), 25 database wires missing from the GDS
   * - lvs
     - open: 29 shorts, the same 25 missing wires
   * - routing
     - open: corner-spacing markers on M2 (2,466), M3 (12,640), M4 (7,562)
       and M5 (1,743), among 34 failing items
   * - record
     - open: ``runs/signoff.csv`` held run 023's figures

The run ended ``SIGNOFF FAIL tou-base (not signed off): 17 passed; failed:
gatesim, equiv, rtl, structure, power, ir; open: routing, drc, lvs, slack,
electrical, record`` after 35 minutes. With the six rows removed, a second
run, ``signoff run signoff/tou.toml --out build/signoff_rec -j 8 --record``,
ended ``SIGNOFF OPEN tou-base (not signed off): 23 passed; open: routing,
drc, lvs, slack, electrical`` with the same figures, and wrote them to
``runs/signoff.csv`` (its record group does not apply in a recording run).

``make final-checks`` on the same database passes: the four-state check of
the final netlist, the scan shift simulation (16 chains, 12,326 flops, 770 to
771 long), SLVT on 8.8 % of cells, and utilization 43.79 % after scan
replacement (52.61 % in the final netlist with the tree, hold and repair
cells).

.. image:: tou_routed_048.png

The layout is rebuilt by ``make final NUM_CORES=12 TOU_DRT_END_ITERATION=11``
at commit ``1912a55`` (synthesis to the global route ran on eight threads).

Not run
-------

The final revision's detailed route, ECO, final stage and sign-off: its
route cannot run beside the base's in this machine's memory, and the base's
took the working day. No repair after routing ran on either revision. The
cell padding for the pocket's ``OA33x2`` cluster, the layer-capacitance
calibration of the global route's estimate, and a route to the router's own
end were not tried. The cost note (*What the final revision costs*) keeps
run 046's figures.
