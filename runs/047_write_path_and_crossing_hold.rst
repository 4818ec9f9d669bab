Run 047: the write path change laid out, and hold on the clock crossings
========================================================================

A dependent store reached the L2 port in cycles 15 to 18 behind a younger
store's write rows that load deliveries had overwritten while the port
refused writes (WR-6 of the design review). Commits ``cf6f43d`` and
``63e0ba2`` change the line buffer and issue unit, and the final revision
takes the change through its patch. This run lays out both revisions again
on the new RTL (base on eight threads, route on twelve; final revision on
six), with two flow changes: hold on the ``clk`` and ``axi_clk`` crossings is
repaired in a stage of its own after the global route, with one corner
loaded (``make grt-hold``), and the full route starts from the global route
rather than from the probe route's repair.

Write path
----------

The cause was in three places. A lost write row was read again only at the
head of the queue, one at a time and below store row writes, so each cost
three or four cycles. The younger store's next row held the store pick
register while the queue was full. A re-read could replace the dependent
store's own drained row. Now, while no row is parked, a bank whose read
register holds a queued write row takes no other read until the row can
leave, every lost row is read again in the first cycle with no parked row,
and an older ready store takes the pick register from a younger held row.
A store row also counts as written in the cycle of its write when the write
was known a cycle ahead, which gains a cycle behind read responses.

.. list-table:: First write request of the dependent store (``+test=latency``)
   :header-rows: 1

   * - Round
     - commit ``43e0251``
     - commit ``63e0ba2``
   * - WR-6, 13 rounds
     - 15 to 18
     - 5 to 7
   * - CR-1, two rounds
     - 10 and 12
     - 6 and 6
   * - CR-2
     - 7
     - 5
   * - CR-3, four rounds
     - 7, 6, 5 and 8
     - 6, 5, 5 and 7
   * - CR-3 with six responses (listed miss)
     - not run
     - 8

The workload still moves 1,020 rows per 1,000 cycles and the write port
1,000. Bench, coverage and mutants pass for both revisions (30 of 30 and 20
of 20 caught). The first version of the issue change gave 70,851 cells at
synthesis, 1,921 more than before, mostly an adder per slot for the store
count; the second counts the row being written without one.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 046 (commit ``fabe7f2``)
     - this run, base
     - this run, final revision
   * - cells at synthesis
     - 68,930 (final revision 73,115)
     - 69,595
     - 74,620
   * - utilization after scan replacement (limit 47 %)
     - 43.55 % (46.16 %)
     - 43.79 %
     - 46.58 %
   * - hold buffers of the tree
     - 2,605 (2,418)
     - 2,486
     - 2,454
   * - global route
     - no overflow after 19 extra iterations (one gcell over after 30)
     - no overflow after 20 extra iterations (24 min)
     - two gcells over after 30 (56 min)
   * - ``make grt-timing``, SS setup (TNS)
     - -44.2 ps (-0.85 ns)
     - -112.9 ps (-17.4 ns)
     - -70.7 ps (-0.57 ns)
   * - FF setup, FF hold
     - +72.8 ps, -10.5 ps
     - +95.8 ps, -7.9 ps
     - +80.6 ps, -47.1 ps
   * - crossings' hold at FF and SS
     - -10.5 ps, -0.8 ps
     - +10.2 ps, +32.9 ps
     - +10.1 ps, +47.5 ps
   * - register deviation at SS, port registers over 55.6 ps
     - 11.7 ps, none
     - 9.8 ps, none of 4,720 (worst 42.7 ps)
     - 11.6 ps, none of 4,727 (FF worst 34.3 ps)
   * - macro advance at FF
     - 63.9 to 87.2 ps
     - 63.0 to 82.7 ps
     - 64.8 to 87.6 ps

The base's worst setup paths at SS run from the intake's ``new_load`` flop
into the dependency matrix rows (-112.9 ps), a path that the write path
change does not touch, so the loss against run 046 comes with the new
synthesis and placement; its cause has not been traced. The final revision's worst paths
at SS run from the release unit's response registers into the macros' write
enables and data (-70.7 ps), and it comes out 150 ps better than in run 046.
The hold misses left in both revisions are scan inputs inside ``clk`` (-7.9
ps at FF in the base, -22.4 ps at SS and -47.1 ps at FF in the final
revision), which are for the ECO's hold repair.

The crossings' stage found 1.1 ps of hold at FF in the base, on the AXI event
counters into the read data register, added 15 cells for its 10 ps margin,
and left 10.2 ps at FF and 32.9 ps at SS. In the final revision it found
-28.0 ps at FF and added 43 cells (10.1 ps after).

Detailed route
--------------

The route ran from the global route with the crossings' cells, on twelve
threads, to the end of its tenth iteration (``TOU_DRT_END_ITERATION=9``,
chosen so that the run could reach a final database and sign-off within the
working day). It took 1 h 48 min at a peak of 38.5 GB:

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
   * - run 045
     - 76,047
     -
     -
     -
     -
     -
     -
     -
     - 991
     -
   * - this run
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

It converges as run 045 did, and unlike run 046's route from the probe
repair (4,211 after iteration 8). ``flow/scripts/drc_map.py`` on the last
report puts 816 of the 1,065 markers in the one 20 by 10 um bin at x = 140 to
160 um, y = 100 to 110 um, west of channel B's mouth, where run 045 had 272
of its 400. Most are end-of-line keep-outs and shorts on M2 to M4 between
unnamed signal nets, with the entry table's copied field clocks among the
named sources. The ECO ran as fill only (``TOU_ECO_REPAIR=0``), because its
repairing router takes every wire again in twice the route's memory (run
045), so neither the crossings' repair on the routed wires nor the ECO's
setup and hold repair ran. The layout went to GDS with the violations left.

Sign-off
--------

``signoff run signoff/tou.toml --out build/signoff -j 8`` on the final
database (commit ``a4ef40b`` with the flow as it ran):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, placement, size, grid,
       macros, crossings, parasitics, corners
     - pass
   * - slack
     - open: setup -201.7 ps at SS (1,029 of 29,518 endpoints, TNS -59.1 ns,
       ``u_intake.new_load`` into ``u_dep_matrix`` row bits), outputs
       -106.1 ps at SS (``l2_wr_req_data``), hold -3.4 ps at SS and -12.7 ps
       at FF (56 endpoints, scan inputs), shift-mode hold -119.4 ps at SS
       (``s_axi_awaddr`` into ``count_clear``)
   * - electrical
     - open: 915 pins over the 320 ps slew limit at SS (worst 614.9 ps), 220
       at FF
   * - drc
     - open: 16 rules over on the 102 windows drawn, most of them in the
       pocket west of channel B's mouth (M3 corner spacing 5,079, M2 1,296,
       V1 enclosure by M2 25,902), and 18 database wires missing from the GDS
   * - lvs
     - open: 75 shorts, the same 18 missing wires
   * - structure, equiv, rtl
     - fail: 13 combinational loops and fighting drivers on ``scan_out``
       nets; 4 outputs, 534 registers and 40 macro inputs differ from the RTL
   * - gatesim
     - fail: 11 of 22 runs of the final netlist fail on write data and on
       write requests that match no access
   * - power, ir
     - error: the workload fails on the final netlist, so no activity
   * - clocks, constrained, sdc
     - pass (clock skew, slew and port registers within their limits on the
       routed clock, so the pending row of run 023's 368.3 ps skew is gone)
   * - routing
     - open: the sign-off router check counts 2,493 corner-spacing markers on
       M2, 12,648 on M3 and 7,257 on M4, among others
   * - goals, exceptions
     - pass
   * - record
     - fail: ``runs/signoff.csv`` holds run 023's figures and was not
       rewritten for this layout, which is not signed off

The run ended ``SIGNOFF FAIL tou-base (not signed off): 16 passed; failed:
gatesim, equiv, rtl, structure, power, ir, clocks, record; open: routing,
drc, lvs, slack, electrical`` after 38 minutes. The clocks group failed only
because nothing failed any more under its pending row, which is removed.

The structure, equivalence and final-netlist failures have a known cause in the
flow. ``port_buffers.tcl`` gave each unbuffered output port a buffer by moving
the port to a new net, which left the old net, still driven by the logic,
under the port's name. The netlist written from the database then merges
that net with the port, so the port has two drivers and a loop through its
buffer. Run 047 has 13 such ``scan_out`` nets. Commit ``3ecc9ef`` keeps each
port on its own net, moves the logic to the new one, and stops the stage
with FLW-0074 if a net carries a port's name; on run 047's placed database
the old script leaves 13 such nets (the check fires) and the new one none.
Whether the merged nets explain every register that differs has not been
checked, and no layout has been made with the fix.


.. image:: tou_routed_047.png


The layout is rebuilt by ``make final NUM_CORES=12 TOU_DRT_END_ITERATION=9
TOU_ECO_REPAIR=0`` on commit ``a4ef40b`` (synthesis to the tree and the
global route ran on eight threads, which the content stamps do not record;
the route's twelve threads are what its figures repeat at).

Not run
-------

The final revision was not routed. Its route cannot run beside the base's in
this machine's memory (38.5 GB at the peak of one), and the base's route,
ECO and sign-off took the rest of the working day. The ECO's repair (setup,
hold and the crossings on the routed wires) did not run on either revision,
because its router takes every wire again in twice the route's memory (run
045). The cost note (*What the final revision costs*) keeps run 046's
figures. ``make ci`` passed on a clone of commit ``a4ef40b`` in 41 min 22 s,
at low priority beside the route.
