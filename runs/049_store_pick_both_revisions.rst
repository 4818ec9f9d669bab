Run 049: the store pick change, both revisions laid out and through sign-off
============================================================================

A dependent store could reach the L2 port in cycle 8, against the
interface's 5, behind a younger store's last written row held in the store
pick register by read responses to its bank. The younger slot no longer
requested once that row was in the register, so the older store's grant
did not count as proof that it was older, and it could not take the
register. Commit ``c1479a7`` adds a second oldest-first picker over the
store requests and the held slot; its grant to another slot lets that slot
take the register. The bench's CR-2 case gained two rounds that miss at 8
cycles on the RTL before the change and give 5 after it (Balmhorn-TOU
verification, *Review rounds*). Both revisions were then laid out from
synthesis with this RTL (commits ``c1479a7`` to ``2d18783``), routed one
after the other, and taken through a whole sign-off run each; neither is
signed off. The run was started twice: the first machine was shut down
during the routes, and on a second machine synthesis to the global route
gave the same figures, stage by stage, at the same thread counts.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - cells at synthesis (run 048)
     - 69,938 (69,595)
     - 74,005 (74,620)
   * - utilization after scan replacement (limit 47 %)
     - 43.91 %
     - 46.42 %
   * - utilization as placed
     - 46.66 %
     - 49.51 %
   * - global placer
     - reverted to overflow 0.178
     - stopped at 0.149, as set
   * - hold buffers of the tree (run 048)
     - 2,576 (2,586)
     - 2,466 (2,563)

The second picker adds about 340 cells to the base. The final revision's
synthesis came out 615 cells smaller than run 048's from the same patch.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (the tree stage's report, ``4_cts_clock.txt``)
     - Base
     - Final revision
   * - clock gate copies
     - 622
     - 631
   * - insertion delay of ``clk`` at SS, FF
     - 509.7 ps, 328.0 ps
     - 513.5 ps, 330.4 ps
   * - register arrival spread at SS, FF
     - 58.6 ps, 37.1 ps
     - 58.6 ps, 41.8 ps
   * - macro clock advance at FF
     - 65.7 to 79.6 ps
     - 66.0 to 79.9 ps
   * - setup at SS, FF (estimate, before the global route)
     - -4.3 ps, +132.6 ps
     - -18.4 ps, +160.6 ps

Global route
------------

Synthesis to the global route ran on eight threads for the base and six
for the final revision, side by side. The final revision's setup repair at
global route now removes no buffers (commit ``4284ce6``): in run 048 its
first round went from -347.6 to -812.0 ps at SS at the move that removed
one buffer ahead of a macro's address input, and kept the result.

.. list-table::
   :header-rows: 1

   * - Figure (``make grt-timing``, one corner a session)
     - Base, run 048
     - Base, this run
   * - global route
     - no overflow after 20 extra iterations (29 min)
     - no overflow after 23 extra iterations (33 min)
   * - setup repair rounds (WNS before and after, in the session)
     - -300.8 -> -96.3 ps, -297.9 -> -70.4 ps
     - -431.2 -> -56.8 ps, -87.9 -> -19.9 ps
   * - SS setup (TNS); FF setup
     - -118.7 ps (-1.36 ns); +100.1 ps
     - -28.8 ps (-0.48 ns); +113.7 ps
   * - hold at SS and FF
     - -4.6 ps, -18.3 ps
     - -8.0 ps, -11.9 ps
   * - crossings' hold at FF and SS
     - -13.8 -> 10.7 ps with 38 cells, 41.6 ps
     - -5.7 -> 9.7 ps with 45 cells, 39.7 ps
   * - register deviation at SS and FF, port registers over 55.6 ps
     - 11.8 and 8.7 ps, none of 4,724
     - 11.0 and 8.1 ps, none of 4,724 (worst 46.0 ps at SS)
   * - macro advance at FF
     - 71.8 to 83.7 ps
     - 66.4 to 84.0 ps

The base's worst paths at SS now run from lane 1's ``write_bank_copy[0]``
to the L2 write data outputs (-28.8 ps) and from ``mx_st_valid`` into lane
0's store clock gate enables (-28.6 ps); run 048's outlier from
``load_entry_row[4]`` is gone, and the new picker's path into
``store_pick_row``, the worst after the first repair round (-56.8 ps) and at
the start of the second (-87.9 ps), is no longer among the worst five. The worst hold paths at both corners are scan inputs from the
release unit's ``response_tag`` into the issue unit (-11.8 ps at FF) and
``mx_ld_ready`` into ``load_out_valid`` (-11.9 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure (``make fwd-grt-timing``, one corner a session)
     - Final revision, run 048
     - Final revision, this run
   * - global route (gcells over capacity after 30 extra iterations, and
       after the repairs' incremental routes)
     - eight after 30 extra iterations (1 h 0 min)
     - 64 after 30 extra iterations (about 1 h), 5 at the end
   * - slew repair buffers, first and second round
     - -
     - 1,130 (51 min) and 281 (13 min)
   * - setup repair rounds (WNS before and after, in the session)
     - -399.8 -> -698.9 ps (-812.0 on the way), -314.5 -> -413.1 ps
     - -475.3 -> -137.8 ps, -271.9 -> -51.7 ps
   * - SS setup (TNS); FF setup
     - -388.7 ps (-45.2 ns); -247.5 ps
     - -64.3 ps (-1.14 ns); +80.0 ps
   * - hold at SS and FF
     - -12.0 ps at FF (scan inputs)
     - -81.6 ps, -74.4 ps
   * - crossings' hold at FF and SS
     - -11.9 -> 10.3 ps with 34 cells
     - -14.9 -> 10.3 ps with 36 cells, 45.3 ps
   * - register deviation at SS and FF, spread at SS
     - -
     - 18.2 and 14.1 ps, 176.3 ps (58.6 ps after the tree)
   * - port registers over 55.6 ps
     - none
     - 216 of 4,726, worst 130.1 ps at SS
   * - macro advance at FF
     - -
     - 61.7 to 87.5 ps

Without buffer removal both setup repair rounds of the final revision end
better than they begin, and it ends at -64.3 ps at SS, against -388.7 ps
in run 048. Its worst paths at SS run from the release unit's
``response_claim[2]`` into bank 2's macro write data (-64.3 ps), and at FF
from bank 2's read registers to the L2 write data outputs (+80.0 ps).

Its clock, however, did not survive the global route. The register spread at
SS grew from 58.6 ps after the tree to 176.3 ps, 216 port registers lie more
than 55.6 ps from the mean, and hold misses by 81.6 ps at SS on the macros'
read data into bank 2's ``read_data`` registers. One such register
(bank 1's ``read_data[162]``, timed at SS in a session of its own on
``5_1_grt.odb``) is clocked at 681.7 ps, against 541.6 ps for
``read_data[0]`` of the same bank: its leaf of the gate tap's tree,
``clkbuf_3_0__f_tou_clock_gate_tap_3_net``, drives 19 loads and 45.5 fF and
takes 169.5 ps, although its 20 pins lie within 7 by 21 um. That points to
a long global route around the congested gcells, but the net's route has
not been read, so the cause is not established. The base, routed without
overflow, kept its spread at 80.8 ps. Routing the clock nets first, or
keeping their gcells free, has not been tried.

Base detailed route
-------------------

The route ran from the global route with the crossings' cells, on twelve
threads, to the end of its eighth iteration (``TOU_DRT_END_ITERATION=7``,
now the default), in 1 h 16 min at a peak of 37.8 GB. The ECO stage is
fill only, as before.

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
   * - run 048
     - 75,890
     - 27,777
     - 25,952
     - 5,384
     - 2,775
     - 1,872
     - 1,435
     - 1,054
   * - this run
     - 72,380
     - 24,453
     - 23,801
     - 4,422
     - 2,087
     - 1,479
     - 872
     - 606

Each iteration ends 5 to 43 % below run 048's. Of the 606 left
(``flow/scripts/drc_map.py`` on ``5_route_drc.rpt``), 157 lie in the bin
west of channel B's mouth (x = 140 to 160 um, y = 100 to 110 um), 324 at
channel C's mouth (x = 240 to 280 um, y = 90 to 120 um) and 34 south of it;
by type they are end-of-line keep-outs 253, metal shorts 157, metal spacing 69,
end-of-line spacing 65, cut spacing 30 and cut shorts 9, and on M2 273, M3 152, M4 105.

Final revision's detailed route
-------------------------------

The final revision was routed once the base's route had ended (the two do
not fit in the machine's memory side by side), from its global route with
the crossings' cells, on twelve threads, to the end of its eighth
iteration, in 1 h 40 min at a peak of 39.8 GB. It is its first detailed
route.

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
   * - base, this run
     - 72,380
     - 24,453
     - 23,801
     - 4,422
     - 2,087
     - 1,479
     - 872
     - 606
   * - final revision
     - 99,012
     - 37,273
     - 35,941
     - 9,572
     - 5,390
     - 3,853
     - 3,071
     - 2,705

Its route converges more slowly from iteration 4 on. Of the 2,705 left,
2,406 lie at x = 140 to 180 um, y = 90 to 120 um, around the bin west of
channel B's mouth (1,294 in the bin at x = 140 to 160 um, y = 100 to
110 um), and 265 at channel C's mouth; by layer they are M2 971, M3 690,
M4 601. The pocket west of channel B's mouth, which held 157 of the base's
606, holds most of them. Its routed wire is 1.557 m with 1.53 million
vias, against the base's 1.403 m and 1.34 million.

.. image:: tou_routed_049.png
   :alt: Run 049's routed base: control region at the west end, macros in mirrored pairs, bus band along the north edge

.. image:: tou_fwd_routed_049.png
   :alt: Run 049's routed final revision in the same floorplan

Sign-off
--------

Each revision's final database went through a whole ``signoff run`` with
``--record`` (``-j 5``), which wrote their figures to ``runs/signoff.csv``,
and through the project's own checks on the final database and netlist.
The base's sign-off run completed at its third start. Before the first, a
``make sources`` without the route's iteration count took the route's hash
for a route to the router's end, deleted ``5_2_route.odb`` and began to
route again until it was stopped (``6_final.odb`` and its GDS were
untouched, and the count is now the flow's default); the first two starts
were then stopped by a memory guard that protected the final revision's
route. The figures below are the third start's.

.. list-table::
   :header-rows: 1

   * - Group or figure
     - Base (``signoff/tou.toml``)
     - Final revision (``signoff/tou_fwd.toml``)
   * - verdict
     - ``SIGNOFF OPEN tou-base``: 23 passed; open: routing, drc, lvs,
       slack, electrical
     - ``SIGNOFF FAIL tou-fwd``: 23 passed; failed: routing, drc, lvs,
       slack, clocks, electrical (no pending rows for it then)
   * - setup at SS
     - -128.4 ps, 605 of 29,545 endpoints, TNS -16.02 ns, from the
       intake's ``new_valid`` into a slot's field clock gate enable
     - -207.7 ps, 1,206 of 29,926, TNS -34.03 ns, from the release unit's
       ``response_claim[2]`` into bank 2's macro write data; -13.9 ps at TT
   * - L2 write data outputs at SS
     - -93.6 ps (304 of 1,273)
     - -86.8 ps (318 of 1,273)
   * - hold at SS, TT, FF (endpoints)
     - -13.8 (4), -19.6 (54), -27.9 ps (136)
     - -76.9 (158), -64.6 (183), -68.8 ps (170)
   * - shift-mode hold at SS
     - -111.7 ps, ``s_axi_awaddr`` into ``count_clear``
     - -108.2 ps, the same
   * - port register skew at SS
     - 53.2 ps worst, none of 4,723 over 55.6 ps
     - 138.1 ps worst, 229 of 4,725 over
   * - pins over the slew limit at SS, TT, FF
     - 1,038, 263, 246 (worst 0.677 ns)
     - 1,432, 572, 567 (worst 1.027 ns)
   * - router check, DRC, LVS
     - 38 of 41 items fail; 12 rules over and 19 wires missing from the
       GDS; 77 shorts
     - 45 of 48 items fail; 17 rules over and 12 wires missing; 179 shorts
   * - power at SS in the workload, IR drop on VDD and VSS
     - 110.7 mW, 1.65 % and 1.41 %
     - 111.8 mW, 1.65 % and 1.38 %
   * - own checks on the final netlist (four-state, scan shift, Vt mix,
       utilization)
     - pass: 108 cycles judged, 16 chains of 12,326 flops in 2,529 shifts,
       SLVT 8.8 % (7,517 of 84,939 cells), 52.50 % routed
     - pass: 108 cycles judged, 16 chains of 12,512 flops in 2,562 shifts,
       SLVT 10.3 % (9,224 of 89,947 cells), 56.21 % routed

Against run 048 the base gains at setup at SS (-213.1 to -128.4 ps, TNS
-18.65 to -16.02 ns) and the L2 write data outputs (-119.5 to -93.6 ps);
hold at FF is 1.7 ps worse (-26.2 to -27.9 ps), the slew misses stay about
the same (1,023 to 1,038 at SS), and LVS shorts rose from 29 to 77 with
606 route violations left against 220. The final
revision's misses follow from its route and its clock: the hold misses at
SS are on the macros' read data into the read registers of bank 2, whose
clock the global route delayed (*Global route* above), and its 2,406 route
violations around channel B's mouth give most of its 179 shorts and DRC
markers (the DRC's first markers of most rules lie at x = 150 to 160 um).
The final revision's misses were listed in ``signoff/pending`` after its
run, under ``tou-fwd``.

Not run
-------

- A route to the router's own end, for either revision.
- The repairing ECO (``TOU_ECO_REPAIR=1``), whose router does not fit in
  the machine's memory (run 048).
- A whole sign-off run of the final revision with its pending rows listed.
- The hand-off views of either revision.
- Power of the final revision with loads forwarding.
