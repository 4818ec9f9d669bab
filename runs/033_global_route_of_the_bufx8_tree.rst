Run 033: global route of main's tree with the BUFx8 root
========================================================

``make grt`` on ``main`` at commit ``7916ce1``, eight threads: the tree of
run 032's last row (BUFx8 root buffer, lanes' store and load gates copied,
macro feeds from the trunk) taken through the flow's global route and its
repair. Other runs shared the machine for most of it (runs 034 and 035), so
the times below are longer than the same route alone would take.

Global route
------------

The route needed 28 of its 30 extra iterations and left no overflow::

   gcells with overflow after  5: 771   10: 258   15: 73   20: 6   25: 1
   [INFO GRT-0018] Total wirelength: 1605818 um
   [INFO GRT-0303] Global routing runtime = 01:29:16

Repair on the route: ``repair_design`` buffered 497 nets with 1,060 buffers
(19 minutes) and ``repair_timing`` ended at -31.3 ps with 6 endpoints failing
in the flow's session with both corners loaded (13 minutes). The whole stage
took 149 minutes.

One corner at a time
--------------------

Our own sessions on ``5_1_grt.odb`` with global-route parasitics and the
functional constraints, one corner loaded each:

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - SS
     - FF
   * - setup WNS (TNS)
     - -145.4 ps (-2.13 ns)
     - +151.8 ps
   * - hold WNS (TNS)
     - -99.9 ps (-1.93 ns)
     - -99.0 ps (-2.04 ns)
   * - register clock mean, standard deviation
     - 554.6, 15.4 ps
     - 348.6, 10.9 ps
   * - latest register
     - 710.5 ps
     - 482.6 ps
   * - port registers over 55.6 ps from the mean
     - 3 (worst 141.0 ps)
     - 3 (worst 124.5 ps)
   * - macro advance
     -
     - 60.9 to 86.2 ps

The setup misses at SS are macro write and chip enables of banks 1 and 3
(-145.4 ps at bank 1's ``we_in``), the entry table to macro enable path that
the plan lists as structural. The hold misses are bank 1's read registers,
clocked up to about 150 ps after the register mean. The worst (read data
bits 461 and 269) hang on read gate copy 28, whose sixteen registers span
74.4 x 42.1 um; bank 1's copy 11 clocks eight registers in channel 0 and
eight in channel 1, 70 um apart, and was already 69.6 ps behind the goal
after the tree. Run 035 parts such copies at gaps.

Cell density after the route, in 10 um bins (cell area over the area not
taken by macros): the bus band's west half and the control region's north
part at 70 to 87 %, as after the tree, since the route's repair adds little
there::

   y     x:  0  10  20  30  40  50  60  70  80  90 100 110 120 130 140
   110      52  70  75  71  72  78  75  82  73  76  72  83  80  87  70
   100      67  72  74  74  82  83  86  80  76  66  66  67  70  78  74
    90      69  78  82  73  57  54  58  69  75  49  52  55  60  58  54

Not run
-------

The detailed route of this database was not started: run 034's density
limits make the same stage converge in 17 iterations, and the session's
detailed route went to that placement instead.
