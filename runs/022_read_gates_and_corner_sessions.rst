Read gates and the hold misses at global route
==============================================

The hold misses of run 021 (3,632 read registers, up to 260 ps) were seen
only in the flow's global route step. Timed in sessions of our own, with
global route parasitics, the same registers meet hold, and the cause is not
found yet.

Check
-----

A script of our own read the tree of run 021 with one corner's Liberty,
the flow SDC and propagated clocks, ran pin access and a global route
without extra iterations, and timed with global route parasitics. The worst
endpoint of the flow's hold repair met hold at FF::

   222.2 ^ u_line_buffer.g_bank[1].u_bank.u_sram_low_1.u_macro/clk
   418.4 v u_line_buffer.g_bank[1].u_bank.u_sram_low_1.u_macro/rd_out[194]
   375.0 ^ u_line_buffer.g_bank[1].u_bank.read_data[194]$_DFF_P_/CLK
    75.5   slack (MET)          (the flow's session: -260.0)

The same check at SS on the tree of run 017 gave a hold WNS of −4.8 ps and
a TNS of −5.9 ps. The flow's session loads both corners, so the check was
repeated on the tree below with both corners loaded in one session of our
own: the same endpoint kept +77.1 ps at SS and +99.4 ps at FF, and the worst
hold was −19.9 ps at SS. Loading both corners is therefore not the cause by
itself. What our checks leave out is the flow's converged route (ours had no
extra iterations, so its wires are shorter and less detoured) and the
changes made before hold repair in the flow's session (912 buffers for slew,
and setup repair, which removed 20 buffers and resized 635 cells). The
global route report of the next run times the converged route without any
hold repair, which will tell the two apart.

Changes
-------

* ``global_route.tcl`` takes the place of the flow's global route step. It
  runs the same steps, repairs slew and setup but not hold, and lets every
  incremental route finish with congestion, reporting what is left. Hold is
  repaired on the routed database, with extracted parasitics, where the
  flow's hold repair at global route added about three buffers a minute
  against 3,632 endpoints.
* ``gate_split.tcl`` now also copies the banks' read gates, and groups a
  gate's registers by halving them across their longer side, so that each
  copy clocks registers of one channel. The 10 split gates got 162 copies.

Clock tree with the read gates split (``make cts``, eight threads):

.. list-table::
   :header-rows: 1

   * - After the tree (ps)
     - Run 020
     - This run
   * - setup WNS and TNS at SS
     - −41.4, −254.3
     - −67.1, −299.4
   * - hold WNS at SS and FF
     - +10.3, +5.9
     - +6.8, +4.9
   * - register spread at SS and FF
     - 170.8, 95.8
     - 135.1, 89.9
   * - macro advance at FF
     - 64.7 to 81.4
     - 67.6 to 78.6
   * - hold at FF on macro inputs
     - +50.4
     - +44.1
   * - hold buffers
     - 6,410
     - 6,633

The worst setup paths are again the enables of the lane group 0 L2 write
gates (−83.3 ps in our report), which vary by some tens of picoseconds
from one tree to the next. With global route parasitics at SS, one corner
loaded, this tree has a setup WNS of −64.6 ps (``u_issue.store_pick_row``)
and a hold WNS of −19.9 ps (TNS −29.9 ps, on ``u_release.response_tag``).

Global route with the new script
--------------------------------

``make grt`` on this tree (twelve threads, commit ``f297323``) routed with
no overflow after 23 extra iterations::

   iteration      5      10     15     20     23
   overflow   1,099     259     55      7      0

   Total          5551071       2403788           43.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1603171 um
   [INFO GRT-0303] Global routing runtime = 01:05:24

``repair_design`` then added 945 buffers in 448 nets (16 minutes), and the
incremental route after it kept no overflow. Setup repair started from
−103.5 ps on 673 endpoints and had reached −90.1 ps (TNS −20.5 ns) after
850 iterations, 20 minutes in, when the run was stopped at the end of the
working session::

   850* | 9 | 614 | 15 | 0 | 14 | +0.0% | -90.062 | -47066.6 | -20490.5 | 673 | u_line_buffer.g_lanes\[1\].load_part\[82\]$_DFF_P_/D

So no global route database was written, and the timing of the converged
route without hold repair is still to be read. Detailed routing, the ECO,
GDS and the whole sign-off run have not been run.
