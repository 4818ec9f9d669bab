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

``make fwd-final`` from the final revision's clock tree, whose stamps were
left in the build folder by run 051, on six threads to the global route and
twelve for the route.
