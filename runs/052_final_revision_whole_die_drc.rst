Run 052: the final revision's layout rebuilt, and its whole-die DRC
===================================================================

Run 051 rebuilt only the base's layout on the new machine, so the whole-die
DRC (``make check-drc-final``) had not run on the final revision's. Run 052
rebuilds the final revision's layout as it stands at commit ``ba9d0e6``
(RTL, constraints and flow of run 049), runs the check on its GDS, and
runs the sign-off DRC again, whose ``tool:`` rows stand in
``signoff/pending``. No RTL, constraint, flow setting or stage input
changed.

Bench
-----

``make bench`` and ``make fwd-bench`` at commit ``ba9d0e6`` pass (1 min 40 s
and 1 min 49 s): every run ``BENCH PASS``, 30 of 30 and 20 of 20 mutants,
692 of 692 lines and 232 of 232 branches on the base, and 30, 20, 732 and
242 of the same on the final revision. ``test=latency`` runs 4,404 cycles and
judges 29 store latencies at 5 to 7 cycles, the figures that the
verification document's results table now gives.

Sign-off DRC again
------------------

``signoff run signoff/tou.toml --only drc`` (sign-off 1.6d) on run 051's
base GDS took 464 s. It read 102 of the die's 507 windows ("the deck ran on
102 of the die's 507 windows; --seed draws others"), as before, and gave
the figures of its pending row: 12 rules over, among them ``V1.M2.EN.2``
26,494, ``M3.S.6`` 4,922 and ``M2.S.6`` 1,126, and 19 database wires missing
from the GDS. The tool reads a sample of the die as it did, so the
``tou:drc`` row stays a ``tool:`` row.

Base final checks
-----------------

The base's own checks on run 051's final netlist and database (``make
check-xprop-final check-scan-final check-vt-final check-util-final
check-util-fails``, 3 min) pass with run 050's figures::

   XPROP PASS: no unknown output in 108 judged cycles
   SCAN PASS: 16 chains, 12326 flops, 770 to 771 long, 2529 shifts
   VT PASS: SLVT on 7517 of 84939 cells (8.8 %), limit 35 %
   UTILIZATION PASS: 43.91 %, limit 47 %
   UTILIZATION REPORT: 52.50 % (cells other than those added: 42.83 %)

Final revision's layout
-----------------------

``make fwd-final`` ran with only the short runs above beside its global
route, from the final revision's clock tree, whose stage stamps run 051
had left in the build folder with unchanged input hashes: six threads to
the global route, twelve for the route. The global route repeated run
049's figures:

.. list-table::
   :header-rows: 1

   * - Figure (``make fwd-grt-timing``)
     - Run 049
     - This run
   * - slew repair buffers, first and second round
     - 1,130 (51 min) and 281 (13 min)
     - 1,130 (69 min) and 281 (21 min)
   * - setup repair rounds, end of round (in the session)
     - -137.8 ps, -51.7 ps
     - -137.75 ps (19 min), -51.65 ps (16 min)
   * - SS setup (TNS); FF setup
     - -64.3 ps (-1.14 ns); +80.0 ps
     - the same
   * - hold at SS and FF
     - -81.6 ps, -74.4 ps
     - the same
   * - port registers over 55.6 ps at SS; register spread at SS
     - 216 of 4,726; 176.3 ps
     - the same

The stages from the tree's end to the route's start took 3 h 34 min.

The detailed route, on twelve threads to the end of its eighth iteration,
repeated run 049's violation counts iteration by iteration (99,012, 37,273,
35,941, 9,572, 5,390, 3,853, 3,071 and 2,705), in 2 h 16 min at a peak of
40.6 GB, against 1 h 40 min and 39.8 GB in run 049. The final stage ended
at 19:34, 6 h 10 min after the start. ``6_final.v`` and ``6_final.odb``
have run 049's MD5 (``562447c8...``, ``9d221600...``).

Whole-die DRC of the final revision
-----------------------------------

``make -j5 fwd-final-checks`` ran the final revision's own checks on that
layout, with ``signoff run signoff/tou_fwd.toml --only drc`` beside them.
The four-state, scan, Vt and utilization checks pass::

   XPROP PASS: no unknown output in 108 judged cycles
   SCAN PASS: 16 chains, 12512 flops, 782 to 782 long, 2562 shifts
   VT PASS: SLVT on 9224 of 89947 cells (10.3 %), limit 35 %
   UTILIZATION PASS: 46.42 %, limit 47 %
   UTILIZATION REPORT: 56.21 % (cells other than those added: 45.12 %)

``make check-drc-final`` (commit ``ba9d0e6``) fails, and with it the
target, in 30 min 28 s beside the other runs (the base's took 17 min 36 s
in run 051)::

    DRC deck M3.S.6: 12776 markers, at (378.666, 120.850) ...
    DRC deck M4.S.5: 10274 markers, at (192.803, 120.816) ...
    DRC deck M4.W.5: 2 markers, at (159.756, 70.368) (159.797, 70.392) um
    DRC deck V1.M2.EN.2: 73675 markers, at (338.076, 121.806) ...
    DRC deck V6.S.1-2-3: 3 markers, at (154.176, 104.352) ...
    DRC gaps M2.S.any: 84 markers, at (154.834, 112.158) ...
    DRC gaps M3.S.any: 148 markers, at (253.620, 95.021) ...
    DRC gaps M4.S.any: 57 markers, at (155.661, 111.336) ...
    DRC gaps M5.S.any: 13 markers, at (155.940, 114.987) ...
    DRC gaps M6.S.any: 4 markers, at (155.989, 106.624) ...
    DRC gaps M7.S.any: 2 markers, at (154.176, 104.363) ...
    DRC FAIL: 217161 markers of 34 rules on tou (141 deck rules of which 4 stock, 9 gap rules)

Against the base's 201,948 markers of 28 rules, the final revision adds
six rules: ``M3.S.2``, ``M4.W.5``, ``M5.S.1``, ``M7.S.2``,
``V5.S.1-2-3`` and gaps on M7, 16 markers, 11 of them around the bin west
of channel B's mouth (x = 150 to 165 um, y = 100 to 116 um), where most of
its 2,705 route violations lie.

Each place of the faults found in this layout is among its markers. The
markers within 50 nm of each place were read from the two reports:

.. list-table::
   :header-rows: 1

   * - Fault (place in um)
     - Check's marker
   * - M2 edges closer than 18 nm at (89.883, 77.373) and (155.907,
       110.781)
     - ``M2.S.any`` at each; no M2 rule of the deck marks them
   * - M3 edges closer than 18 nm at (154.594, 115.266), (23.193,
       104.895), (180.584, 101.274), (155.241, 109.215) and (155.457,
       110.763)
     - ``M3.S.any`` at each of the five; no M3 rule of the deck marks them
   * - ``M4.W.5`` at (159.756, 70.380)
     - ``M4.W.5`` on the edge from (159.756, 70.368) to (159.756, 70.392),
       and ``M4.S.5`` beside it

The check marked every place, so it needed no mend.

Sign-off's DRC on the final revision's GDS (sign-off 1.6d, 726 s) read
102 of 507 windows and gave run 049's figures: 17 rules over, among them
``V1.M2.EN.2`` 28,015, ``M3.S.6`` 5,741 and ``M2.S.6`` 1,423, and 12
database wires missing from the GDS. ``tou-fwd:drc`` stays a ``tool:``
row.

Not run
-------

- A repair of any fault; the faults are listed in ``signoff/pending``.
- The whole sign-off run, since no stage's inputs changed.
