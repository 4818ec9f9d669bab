Run 046: the flow rebuilt on a new machine, and a repair with a probe route's parasitics
========================================================================================

The machine was replaced after run 045, and every database went with it.
Both revisions were rebuilt from the committed files (commit ``fabe7f2``),
the base on eight threads and the final revision on six.

Rebuild
-------

The base came out as runs 044 and 045 left it, stage by stage, although
run 044's placement and tree ran on four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs 044 and 045
     - this run
   * - cells at synthesis, cell area
     - 68,930, 9,212.0 um\ :sup:`2`
     - 68,930, 9,212.0 um\ :sup:`2`
   * - global placer
     - reverted to overflow 0.177
     - reverted to overflow 0.177
   * - hold buffers of the tree, register spread at SS and FF
     - 2,605, 61.2 and 37.6 ps
     - 2,605, 61.2 and 37.6 ps
   * - gcells over capacity after 5, 10, 15 extra iterations
     - 602, 179, 39
     - 602, 179, 39
   * - second slew repair at global route
     - 222 buffers in 130 nets
     - 222 buffers in 130 nets
   * - ``make grt-timing``: setup at SS (TNS), at FF
     - -44.2 ps (-0.85 ns), +72.8 ps
     - -44.2 ps (-0.85 ns), +72.8 ps
   * - first detailed route iteration
     - 76,047 violations, 30.5 min on ten threads
     - 76,047 violations, 17.9 min on ten threads

This machine is faster. Synthesis to the end of the tree took 22 minutes
and the global route stage 40.

Probe route
-----------

Run 045's full route timed 92 ps worse at SS than its global route's
estimate, and its ECO, which reroutes, took the whole design through the
router again. The flow now makes a probe route of two detailed route
iterations after the global route, extracts its wires, and repairs the
global route with those parasitics before the full route starts from it
(commit ``c289af1``). The probe took 42 minutes on ten threads (76,047 and
26,096 violations after its two iterations, as in run 045), at a peak of
36.6 GB.

With both corners loaded, the repair stage printed::

   [INFO FLW-0080] global route estimate: slow setup -65.9 ps, hold -1.3 ps
   [INFO FLW-0080] global route estimate: fast setup 60.4 ps, hold -6.6 ps
   [INFO FLW-0080] probe route: slow setup -115.5 ps, hold -29.1 ps
   [INFO FLW-0080] probe route: fast setup 33.2 ps, hold -16.6 ps

Two iterations already show most of the loss that run 045 saw after twelve.
``flow/scripts/spef_compare.py`` held the global route's estimate (written
by ``make grt-timing``) against the probe's extraction, net by net:

.. list-table::
   :header-rows: 1

   * - Estimated net capacitance
     - Nets
     - Routed against estimate, median
     - Sum routed against sum estimated
   * - under 1 fF
     - 56,749
     - 0.662
     - 0.743
   * - 1 to 5 fF
     - 16,818
     - 1.106
     - 1.114
   * - 5 to 20 fF
     - 12,258
     - 1.212
     - 1.187
   * - 20 to 50 fF
     - 2,510
     - 1.183
     - 1.171
   * - all 88,340 nets
     -
     -
     - 1.136

Every net of some length carries 11 to 21 % more capacitance once routed
than the platform's layer values give it, and the largest increases (13 to
17 fF) are on the long nets of repair buffers, up to 40 % of their
estimate. The platform's values were fitted on designs of lower routing
density, and this block's M2 to M4 run at close to full use, where the
coupling to neighbouring wires adds up. The estimate is low everywhere,
not on a few detoured nets, so the loss cannot be mended net by net after
routing.

Repair with the probe's wires
-----------------------------

The repair stage loads the global route, estimates every net from it, then
reads the probe's extraction for each corner, so that a net keeps its
extracted wires until repair changes it. It repairs slew, setup (400 moves)
and hold in turn, each followed by detailed placement and an incremental
global route, and writes the database that the full route starts from. It
took 8 minutes on ten threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew
     - 272 misses, 353 buffers, 16 resized
   * - setup, 400 moves
     - 32 buffers, 955 resized (799 of them to a faster Vt), 57 pin swaps,
       13 clones
   * - hold
     - 611 endpoints, 186 hold buffers, some left within the 10 ps margin
   * - incremental global routes
     - no overflow after any of the three

::

   [INFO FLW-0080] after repair: slow setup -62.6 ps, hold 5.3 ps
   [INFO FLW-0080] after repair: fast setup 72.7 ps, hold -10.4 ps

These figures are from the stage's own session with both corners loaded, in
which the estimate read -65.9 ps against -44.2 ps one corner at a time.

Full route from the repaired global route
-----------------------------------------

The full route (``TOU_DRT_END_ITERATION=11``, ten threads) started from the
repaired database and converged far more slowly than run 045's from the
unrepaired one:

.. list-table::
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
   * - run 045, violations
     - 76,047
     - 26,096
     - 25,546
     - 5,881
     - 3,095
     - 2,059
     - 1,639
     - 1,319
   * - this run, violations
     - 110,318
     - 46,097
     - 44,443
     - 9,465
     - 8,423
     - 7,863
     - 6,572
     - 5,763

The repair changed the global routes of 14,787 of the 88,351 nets it kept
(17 %), and added 1,004 nets. Against the probe's own violations after its
second iteration (the unrepaired route), the markers after the full route's
second iteration rose from 24,078 to 35,278 in ``drc_map.py``'s count:
1,928 on new nets, 5,870 to 9,054 on nets whose routes changed, and 18,208
to 24,296 on nets whose routes did not. They rose most at channel B's
mouth (x 160 to 200 um, y 80 to 120 um: 2,335 to 6,872) and west of it, in
channel C and east of channel D, where the repair's buffers and the cells
that legalization moved for them landed among nets that were already hard
to route. The repair's 571 cells are fewer than the 964 buffers of the
global route stage's own slew repairs, but those were placed before the
global router's congestion iterations, and these after them, with only an
incremental route of the nets they touched.

Final revision to global route
------------------------------

The final revision's global route stage stopped in its last line on the
first try::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Its route still had congestion after the repairs, and ``repair_antennas``,
which found nothing to mend (the kit has no diode cell, GRT-0246), had
dropped the global routes. The stage now repairs antennas only when the
check finds a violation (commit ``67d93cc``), and the second try ran
through. The base's route had no congestion and no antenna violation, so
its stage does the same work either way, but this run's base layout was
built with the earlier script, and make will run its global route again.

.. list-table::
   :header-rows: 1

   * - ``make fwd-grt`` and ``make fwd-grt-timing`` (six threads)
     - Result
   * - gcells over capacity after 5, 10, 15, 20, 25, 30 extra iterations
     - 719, 229, 79, 77, 5, 2; one left after the last
   * - repairs
     - slew 1,000 and 410 buffers, setup 300 and 400 moves (the two slew
       repairs took 10 and 19 minutes)
   * - setup at SS (TNS), at FF
     - -220.5 ps (-14.1 ns), -22.7 ps
   * - hold at SS, at FF
     - -30.6 ps, -19.7 ps
   * - register deviation at SS, FF
     - 11.6 ps, 7.3 ps
   * - port registers over 55.6 ps
     - none of 4,724, worst 44.7 ps at SS
   * - macro advance at FF
     - 47.7 to 86.7 ps, under the plan's 60 ps on some macros

Its worst paths are the base's, from the bank read registers and lane
group 0's write copies to ``l2_wr_req_data``, 176 ps worse than in the
base, because its bus band and channels are fuller: the global route needs
30 extra iterations and still leaves one gcell over capacity. The final
revision is not closed at global route, and it has not been routed.

Iteration 8, the ninth, ended with 4,211 violations (run 045: 991 after its
ninth) and each iteration took 15 to 20 minutes. The route was stopped in
its tenth iteration for the session's landing, before it wrote a database,
so this run has no routed timing, no final database and no sign-off run.
Whether the repair's timing survives the route is therefore not known: the
probe measured the loss that it was made for, and the repair's own session
put setup at SS at -62.6 ps against -115.5 ps on the probe's wires, but at
a cost in routing that run 045's route did not pay.

Next
----

The estimate is low on every net of some length, so the repairs that the
placement, tree and global route stages already make could see the routed
delays if their layer capacitance were raised to match the extraction
(about 1.18 times the platform's values on nets above 5 fF). Their buffers
would then go in before the global router's congestion iterations, which
make room for them, instead of after. The figures above give the factor.
That change, the routing pocket west of channel B's mouth and a route run
to the router's own end are the next runs.
