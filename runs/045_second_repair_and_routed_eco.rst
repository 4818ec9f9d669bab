Run 045: a second repair at global route, the ECO on a routed database, and the final revision's area
=====================================================================================================

Run 044 left the write data selects at 684.7 ps of slew after the global
route stage, and its setup at SS at -191.4 ps. Its stage repaired slew
once, before its setup repair, and a second slew repair and setup round in
a session of our own had brought the worst path to -18.7 ps.

Second repair at global route
-----------------------------

The stage now runs ``repair_design`` and ``repair_timing -setup`` (400
moves) a second time after the first setup repair, each followed by
detailed placement and an incremental global route (commit ``15d1fee``).
The run started from run 044's tree (same RTL and settings, eight
threads).

.. list-table::
   :header-rows: 1

   * - Step of the stage
     - Result
   * - first slew repair
     - 388 nets, 742 buffers, 64 resized
   * - first setup repair (300 moves)
     - 34 buffers, 1,300 resized, 7 clones, 28 pin swaps
   * - second slew repair
     - 130 nets, 222 buffers, 7 resized
   * - second setup repair (400 moves)
     - 58 buffers, 367 resized, 7 clones, 30 pin swaps
   * - global route
     - no overflow after 19 extra iterations, 1,618,432 um, and none after
       any of the four incremental routes

``make grt-timing``, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 044
     - this run
   * - setup at SS (TNS)
     - -191.4 ps (-23.8 ns)
     - -44.2 ps (-0.85 ns)
   * - setup at FF
     - -52.7 ps
     - +72.8 ps
   * - hold at SS, FF
     - -0.8 ps, -10.5 ps
     - -0.8 ps, -10.5 ps
   * - register deviation at SS, FF
     - 11.6 ps, 8.0 ps
     - 11.7 ps, 8.0 ps
   * - port registers over 55.6 ps, worst at SS
     - none of 4,723, 47.3 ps
     - none of 4,723, 47.3 ps
   * - macro advance at FF
     - 63.9 to 87.2 ps
     - 63.9 to 87.2 ps

The worst paths at SS still run from lane group 3's and lane group 0's bank
copies to ``l2_wr_req_data``, now at -44.2 to -25.2 ps. Hold at FF is the
AXI event counters into the read data register (-10.5 ps), left to the
ECO.

ECO on the routed database
--------------------------

Before this run's route finished, the ECO stage was tried on run 042's
routed database (frozen RTL, 121 violations) in sessions of our own that
stopped before the router. The stage as it was stopped in its first setup
move::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Small sessions on the same database showed when the global router's
incremental mode fails there:

.. list-table::
   :header-rows: 1

   * - Inside one incremental window
     - Result
   * - ``repair_timing -setup``, 20 moves
     - passed
   * - ``repair_design``, then ``repair_timing``
     - GRT-0703 in the setup repair
   * - ``repair_design``, end of window, then ``repair_timing`` in a second
     - first window passed, GRT-0703 in the second
   * - ``repair_timing`` with buffering moves, then hold repair
     - RSZ-0074 (no tree from the global routes) in a rebuffer
   * - no repair inside; the changed instances moved out and back in it
     - passed, but new nets got no guides (631 of 7,148 rerouted nets)

The incremental mode builds its routes from the database's guides, and on
this database some of them do not reach every pin, so every repair that
asks the router for a net's route can stop. The ECO now repairs first
(slew, setup with sizing and buffering only, hold with delay cells), then
opens the incremental window and moves each changed instance out and back,
so that the router reroutes the nets it knows, and gives each new net the
box of its pins on the global route's cells as guides on M1 to M3 (commit
``8a56add``). Buffer removal, pin swaps and cloning are left out of its
setup repair, because they rewire instances that the ECO would not see as
changed. On run 042's route the repair part gave:

.. code-block:: text

   [INFO FLW-0090] routed: slow setup -162.5 ps, hold -4.0 ps
   [INFO FLW-0090] routed: fast setup -13.5 ps, hold -24.5 ps
   [INFO RSZ-0038] Inserted 225 buffers in 437 nets.
   [INFO RSZ-0032] Inserted 392 hold buffers.
   [INFO FLW-0091] 3608 instances added, resized or moved; 7148 nets rerouted
   [INFO FLW-0097] 631 new nets given guides; 0 nets without guides:

After the repair, with the placement estimate for the changed nets, setup
was -51.0 ps at SS and hold +8.1 and +1.7 ps. The router was not run on it.

Final revision's area
---------------------

The final revision's netlist was 47.80 % after scan replacement. A
synthesis with the hierarchy kept put 477 um\ :sup:`2` of the forwarding
change into the per-slot exact-match compare (24 slots by 85 bits). Four
changes to the patch took it to 46.16 % (plan, *Final revision*): the
compare moved into the span stage and shares the base line's difference
with the side-by-side test; it takes 30 base line bits and 4 row count
bits, which a SAT check of the bound on legal overlapping spans allows;
the source hold is formed for the head slot alone; and the rows-in flags
are the written-row counts against the row counts. The bench passes 12 of
12 runs, with 100 % of 702 lines and 231 branches covered and 30 of 30
mutants caught.

``make check-util-fwd`` (commit ``99f2544``, six threads) placed it in the
base's floorplan: 46.16 % after scan replacement, 49.16 % as placed. The
global placer stopped at overflow 0.194 after its timing-driven steps. With
ideal clocks after repair setup at SS was -25.3 ps, on ``l2_rd_rsp_tag[0]``
into the line buffer's store ready, a path of the base, and the dependency
matrix rows had +0.6 ps. The single compare of run 044 had missed them by
269.5 ps.

Detailed route
--------------

The detailed route ran on this global route with its end at the twelfth
iteration (``TOU_DRT_END_ITERATION=11``), on ten threads (run 042: eight),
so that the ECO could carry on from it within one working session.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 9
     - 10
     - 11
   * - run 042, violations
     - 74,071
     - 27,635
     - 26,173
     - 5,889
     - 2,166
     - 1,528
     - 1,039
     - 676
     - 550
   * - this run, violations
     - 76,047
     - 26,096
     - 25,546
     - 5,881
     - 2,059
     - 1,319
     - 836
     - 577
     - 400

The twelve iterations took 2 h 49 min (run 042: 2 h 57 min on eight
threads), with a peak of 38.2 GB. Iteration 0 took 30.5 min against 36.5,
and the later ones gained little from the two threads more. Of the 400
violations left, 272 lie in one 20 by 10 um window at x 140 to 160 um and
y 100 to 110 um, west of channel B's mouth, the pocket of run 042; by type
161 end-of-line keep-out, 80 shorts and 64 spacing, on M2 (168), M3 (96)
and M4 (96).

ECO
---

Extracted and timed one corner at a time in the ECO's session, the route
gave::

   [INFO FLW-0090] routed: slow setup -136.3 ps, hold -41.3 ps
   [INFO FLW-0090] routed: fast setup 30.0 ps, hold -27.3 ps

Setup at SS is 92 ps worse than the global route's estimate, and hold at SS
40 ps worse. The ECO mended 296 slew misses with 166 buffers, inserted 794
hold buffers, and left some setup and hold misses (RSZ-0062, RSZ-0064). It
changed 5,092 instances, tore up 10,069 nets and guided 1,016 new ones. The
router then started on the whole design, not only on the changed nets: it
assigned tracks to all 846,387 wires again, and its iteration 0 held
37.8 GB at 20 % of its work, twice the route's figure at that point
(19.2 GB). It would have run out of the machine's 47 GB, and it was
stopped. An ECO that reroutes costs a whole route on this design, so the
timing that the ECO was to mend has to be met before the detailed route
instead, with margin for the 92 ps (setup) and 40 ps (hold at SS) that
routing took here.

The layout went on to GDS with the ECO cut to fill (``TOU_ECO_REPAIR=0``),
so its 400 routing violations and its timing misses are in the database
that sign-off read below.

Sign-off
--------

The sign-off command was started on this run's final database in four
partial runs (timing, layout, decks, logic), beside the project's own
checks on the final database. The machine was replaced while they ran, and
none of them finished; the run's databases went with the machine. No
sign-off figure of this run exists. The layout pictures in ``runs/`` are of
this run: ``tou_placed_045.png`` (placement) and ``tou_routed_045.png``
(final database, reduced).
