Run 038: the final revision placed in the base's floorplan
===========================================================

The first layout run of the final revision (store-to-load forwarding): the
frozen RTL with ``eco/fwd/rtl.patch``, taken by ``make fwd-place`` and
``make fwd-grt`` through the base's floorplan, placement, clock tree and
global route scripts, in its own build folder, on six threads beside run
037 (commit ``0ce16ab`` and the thread pin of the next commit).

Floorplan
---------

The final revision's floorplan equals the base's. ``make check-frozen``
compares the two placed databases line by line: die and core, 2,475 pin
shapes, the 16 macros with their places and orientations, and 100,000 or
so shapes and vias of the supply nets, 103,854 lines each, with no line
apart. With one of the final revision's macros moved one site east
(``check-frozen-fails``) the comparison fails on that macro's line::

   > macro u_line_buffer.g_bank\[0\].u_bank.u_sram_high_0.u_macro fakeram7_64x256 213138 2160 MY FIRM

Placement
---------

At the flow's step coefficient (``MAX_PLACE_STEP_COEF`` 1.05) the global
placer diverged after its second timing-driven step (iteration 379, overflow
0.194) and did not notice: 2,200 iterations later the overflow stood at 0.42
and the wire length at 19 m (1.1 m before), with the density penalty still
rising. That run was stopped. The base's placement diverges at the same
point too, but the placer catches it there and goes back to its best state::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  386 overflow: 0.172 HPWL: 938211994

With a step coefficient of 1.03 the final revision's placer diverged later
and caught it::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0917526, HPWL increase: 26.4303%.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  657 overflow: 0.190 HPWL: 1082261081

The final revision's stages therefore run at 1.03 (``FWD_PLACE_STEP``) and
on six threads, the count at which this was seen; the base keeps 1.05. Why
both revisions diverge after the second timing-driven step was not
examined; in both, the placement that detailed placement legalizes is a
state at an overflow of 0.17 to 0.19, not the placer's target of 0.10.

.. list-table::
   :header-rows: 1

   * - Placement
     - base (run 037)
     - final revision
   * - cells placed (with taps)
     - 72,507
     - 82,261
   * - global placer's utilization
     - 52.8 %
     - 57.5 %
   * - utilization of the scan netlist (``check-util``)
     - 42.99 %
     - 46.83 %
   * - utilization as placed (``check-util``)
     - 45.20 %
     - 50.04 %
   * - setup at SS with ideal clocks, before and after repair
     - -23.3 ps (3 endpoints), +1.2 ps
     - -112.8 ps (651 endpoints), +0.8 ps

The forwarding logic's worst paths before repair ended at the dependency
matrix's row bits (``u_entry_table.u_dep_matrix.g_row[7].row_bits[10]``);
repair resized 167 cells and added 9 buffers.

Tree
----

The base's tree scripts, unchanged: 44 gates into 610 copies, 613 trim
buffers, 5,002 hold buffers (5,309 for the base), register spread 69.0 ps
at SS and 41.9 ps at FF, macro advance 65.7 to 82.2 ps at FF, hold +4.4 ps
at SS and +4.1 ps at FF by estimate. Setup after the tree's repair is
-69.2 ps at SS with a TNS of -12.0 ns (base: -25.6 ps, -0.20 ns).

Global route
------------

The global route did not converge. Gcells with overflow after 5, 10, 15, 20
and 25 extra iterations: 2,422, 2,299, 2,021, 1,984 and 2,175 (base, run
037: 582, 124, 39, 1, none after 20). After the 30th the router took the
trunk's non-default rule off one trunk net (``GRT-0273``) and started its
extra iterations again; the run was stopped in the sixth of those, so there
is no repaired global route and no timing of it.

The overflow is horizontal and lies in one column of 40 um bins, x 120 to
160 um, over the whole height of the core (after 25 iterations, by
``congestion_map.py``; the base's overflow after 5 was spread over four
columns)::

   y\x      40     80    120    160    240    320
    120      0      0    132      9      1      0
    100      0     12    302      8     10      0
     80      0     33    265      2     17      0
     60      0     38    334      0     19      0
     40      2     31    427      4     28      4
     20      0     11    496     86      4      0
      0      0      0    539     51      0      0

Of the named nets in those gcells, the bank write data bus
(``bank_write_data``, 1,235) and bank read data (``low_1_data``, 491) lead.
That column holds the pin channel between the first two macro pairs; why
the final revision fills it where the base did not was not examined in this
run. It is the next item for the final revision's layout.
