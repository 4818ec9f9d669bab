Run 029: the trunk's global route repaired without the trim, and detailed routing
=================================================================================

Run 027 saved the negotiated global route of the trunk tree before any repair
(``5_1_grt_route.odb``, tree I on the placement of run 024's tree F). This
run takes that database through the rest of the global-route stage without
the trim on routed clocks, and on to detailed routing, to see whether the
trunk's route holds its timing through repair and how far the router gets
on it. It is a trial on a copied database, not a build of ``main``: the
repair is the part of ``global_route.tcl`` after the route, run by a short
script that loads the saved route, and the later stages are the flow's own.

Repair at global route
----------------------

The route was loaded back with its guides, and repair ran on global-route
parasitics, as the stage does, in the flow's session with both corners::

   worst slack max -504.64
   [INFO RSZ-0034] Found 488 slew violations.
   [INFO RSZ-0038] Inserted 1036 buffers in 488 nets.
   Took 280 seconds: repair_design -verbose
   worst slack max -116.84
   Took 386 seconds: repair_timing ... -setup -max_iterations 300 -verbose
   worst slack max -34.03

Most of the 504.6 ps was slew: 488 long nets without buffers, which the
placement estimate had not flagged. The stage took 14 minutes at eight
threads. Without the trim, no clock delay buffers were added here (the trim's
first round added 4,200 in run 024).

One-corner sessions on the repaired route, with global-route parasitics and
the functional constraints:

.. list-table::
   :header-rows: 1

   * - Global route
     - before repair (run 027)
     - after repair, no trim (this run)
   * - setup WNS at SS (TNS)
     - -504.6 ps (-54.1 ns)
     - -43.4 ps (-0.70 ns)
   * - setup WNS at FF
     -
     - +126.3 ps
   * - hold WNS at SS, at FF
     - -144.4, -174.9 ps
     - -145.0, -174.9 ps
   * - register clock standard deviation at SS, at FF
     - 20.5, 17.2 ps
     - 20.8, 17.2 ps
   * - port registers over 55.6 ps from the mean, SS and FF
     - 68 and 41
     - 70 and 44, worst 172.2 and 178.2 ps

The 53 setup misses at SS fall into four groups: the entry table's full flag
to the issue stage's next line (22), ``l2_wr_req_ready`` to the write gate
enables of the lanes and of the write metadata (24, the structural path
that run 026 tried to cut in the RTL), the intake's new-store flag to the
dependency matrix rows (5), and two paths from the release stage. The hold
misses at FF are the write data inputs of the south macros of pair 0, whose
clock arrives 172 ps after the register mean instead of ahead of it (run
030 moves those feeds).

Detailed routing
----------------

The flow's detailed route (eleven threads, with the global route's guides)
ended its first iteration after 70 minutes with 136,419 violations, against
82,221 for run 023's first iteration::

   [INFO DRT-0199]   Number of violations = 136419.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
   Short                0  16485   1170  10569    195   6133    164   2887
   eolKeepOut           0  23496      0  11916      0  12591      0   3235
   Metal Spacing      211   3399      0   7345      0   2670      0    596
   [INFO DRT-0267] cpu time = 11:10:35, elapsed time = 01:10:05, memory = 31340.16 (MB)

At that density of violations the full route would take many hours, so it
was stopped early in the second iteration.

Where the violations come from
------------------------------

Most violations are on M2 and M3 (end-of-line keep-out and shorts), which is
where pins are reached, so we measured the cell density in 10 um bins, cell
area over the area not taken by macros. In the bus band's west half (x 10
to 140 um, y 100 to 120 um) the placement left 60 to 69 %, and by global
route it had risen to 80 to 95 %; the control region reached 73 to 92 %,
while the south half of the control region and the bottom of the channels
stayed under 10 %::

   y     x:  0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 ...
   110      53  75  80  78  81  90  89  93  81  81  74  90  87  93  72 ...
   100      71  77  81  84  91  91  95  88  83  70  68  69  74  84  77 ...
    90      73  87  92  81  59  55  60  73  79  46  52  54  60  58  55 ...

In the band between x 40 and 140 um the cell area grew from 1,510 to
1,923 um2 between placement and global route. Of the 413 um2 added, 297
are clock cells, 65 hold buffers and 25 repair buffers. The largest part is
the tree builder's root buffer: it puts a BUFx24 (0.44 um2) at the top of
every gated net it builds, two of them even for a gate copy of 16 sinks,
so the design holds 1,971 BUFx24, 861 um2 or 7 % of the cell area, 1,219
of them in the band. Runs 031 and 032 take these up.

Not run
-------

The detailed route was not finished, so no ECO, GDS or sign-off run was
made on this database, and signoff/pending keeps run 023's figures. The
database carries run 027's macro clock feeds (run 030 replaces them) and
the trim-free repair only as a trial; the same repair now runs in
``global_route.tcl`` on ``main``.
