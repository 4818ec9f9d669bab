Run 039: cell padding, a larger track reserve on M2 and M3, and delay cells for hold
====================================================================================

Three changes aimed at the detailed router's violations of run 037, which
were mostly M2 end-of-line keep-outs and shorts (78,093 after the first
iteration), each judged at the clock tree or at global route, from an empty
build folder on a new machine (commits ``32d49fc`` to ``f313ddf``, eight
threads; the track reserve trial on four).

Cell padding (commit ``32d49fc``)
---------------------------------

One site of padding on each side of every cell, at global and detailed
placement and at every later legalization, so that neighbouring cells do
not compete for the same M2 access to their M1 pins.

With the padding the global placer converged for the first time: it
finished at iteration 436 at an overflow of 0.098, where without it
(runs 037 and 038, and the same netlist again in this run) it diverges after
its second timing-driven step and goes back to a state at 0.172::

   [INFO GPL-1001] Global placement finished at iteration 436
   [INFO GPL-1014] Final placement area: 13540.78 (+6.26%)

The detailed placer then failed on one cell, a ``BUFx16f`` on the scan
enable that the placer had left 25 um inside a bank 3 macro, further than
the legalizer's default reach (500 sites, 27 um)::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire26894
   [ERROR DPL-0036] Detailed placement failed.

The reach at placement is now 150 by 80 um, as at global route (commit
``528db5d``). Placement then ended at
-7.6 ps of setup after repair (run 037: +1.2 ps).

The clock tree on that placement had 5,895 hold buffers and -73.9 ps of
setup after repair (run 037: 5,309 and -25.6 ps). The cell density after
the tree, cell area over the area outside the macros in 20 um bins, was
highest along the north edge (62 to 74 % in the strip above y 120 um,
where the input registers and their hold buffers sit) and in the control
region (54 to 61 %).

The global route did not converge:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - 5
     - 10
     - 15
     - 20
   * - gcells over capacity, run 037 (no padding)
     - 582
     - 124
     - 39
     - 1
   * - gcells over capacity, padding
     - 941
     - 517
     - 379
     - 445

The run was stopped in its 22nd extra iteration. After 20 the overflow was
all horizontal and lay in two narrow columns, x 156 to 160 um (302 of 562)
and x 180 to 182 um: the last four microns over the east edge of the bank 2
low macros and the first two over the west edge of the bank 3 low macros,
the two pin edges that face the pin channel x 160 to 180 um. Over a macro
only M6 runs east to west (capacity 8 a gcell), and the nets in those
gcells are the bank write data (241 of the named ones) and the bank read
data. This is the same column in which the final revision's global route
failed in run 038; both runs add cells to the channels (the padding by
spreading them, the final revision by its own cells), and both push the
wires to those pin edges out over the macros. Padding was taken out again
(commit ``0de0777``).

Track reserve on M2 and M3
--------------------------

On the padded tree, a global route with a reserve of 50 % on M2 and 35 % on
M3 (``TOU_GRT_ADJUST="M2 0.50 M3 0.35 M4-M7 0.10"``, against 25 % on both)
left 2,555, 1,655 and 1,110 gcells over capacity after 5, 10 and 15 extra
iterations, two to three times as many as the default reserve on the same
tree; it was stopped. The reserve is now a setting of ``route.mk``
(``TOU_GRT_ADJUST``), which a trial gives on the command line and which then
counts in the stage's hash, and stays at 25 % on M2 and M3.

Delay cells for hold, and the dispatch gate copied
--------------------------------------------------

The hold buffers of the padded tree, counted by the register that each
chain ends at:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - hold buffers (BUFx2)
     - with delay cells
   * - lanes' ``response_part`` (L2 response data inputs)
     - 512
     - 1,762
     - 570
   * - lanes' ``store_part`` (store data inputs)
     - 510
     - 1,647
     - 531
   * - banks' ``read_data``, scan inputs
     - 374
     - 408
     - 375
   * - intake's ``dispatch_*`` (dispatch inputs)
     - about 100
     - 826
     - 141
   * - all
     - 12,227
     - 5,895
     - 2,606

A hold path into a response register at FF, timed with placement
parasitics in a one-corner session, shows why the input registers need so
much: the input budget counts from the mean register's early arrival
(395.5 ps), the capture register's late arrival is 455.2 ps, and with 8 ps
of uncertainty and 6.7 ps of hold time, three BUFx2 of 12 ps and the input
buffer brought the path to -0.7 ps. The early and late derates (0.95 and
1.05) on a 400 ps insertion delay make up about 40 ps of that, and an input
budget against a register pin gets no reconvergence credit for them; the
input registers' own advance (30 ps at SS) leaves the rest. The
flow's clock wire model differs from that session's, so the figures are
indicative.

The dispatch registers were behind one clock gate whose group came out
73.1 ps behind the tree's goal (``FLW-0079``), which the gate trim cannot
mend, so each needed eight or nine buffers.

Commit ``f313ddf`` lets hold repair use the kit's delay cells (``HB1xp67``
to ``HB4xp67``, otherwise barred with every ``*xp*`` cell) and copies the
dispatch gate like the other large gates (seven copies). Hold repair then
chose ``HB4xp67_ASAP7_75t_R`` for every buffer, 2,606 in all, and the group
means lay from -15.9 to +27.7 ps of the goal. Setup after the tree was
-71.6 ps at SS. The global route of that tree, still padded, had 833 gcells
over capacity after five extra iterations (941 with BUFx2); it was stopped
with the padded main route. Both changes stay, and run 040 takes them
without the padding.
