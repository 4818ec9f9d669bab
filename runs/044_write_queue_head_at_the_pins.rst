Run 044: the L2 write queue head at the pins, to global route
=============================================================

Run 040's global route, timed one corner a session, had its 100 worst setup
paths at SS on one structure: ``l2_wr_req_ready`` (600 ps of the period kept
outside) through the write pop into the enables of lane 0's write gate
copies, -158.2 ps (TNS -1.75 ns). The pin sits at the east end of the north
edge and lane 0's gates at the west end, and a gate's clock leads the
register mean by 166 ps, so two long wires (98.5 and 165.8 ps) did not fit.
A ready input should reach one register stage, not a gate tree.

The change
----------

The write request register is now loaded whenever the queue head is ready
and the register holds no refused row, whatever the ready says, and that
is also the pop. While the register is empty the pins show the head itself:
its data from the bank read register through the crossbar, its line, tag
and byte enables from queue entry 0. A row that is shown and not taken sets
``write_parked``, and the pins show the register until the port takes it.
The ready reaches only ``write_parked`` and the release unit's count of rows
taken. The queue shifts in the cycle of its pop, and a dependent store's
first write request comes in cycle 5 instead of 6 (commits ``bfaca17`` and
``a856b3f``). The fourth design review (WR-1 to WR-5) found that the head's
bank field, byte range and the parked flag then cross the whole band into
about 640 output selects, so each lane group has its own copy of them
(``e8649c1``), and it found no fault in data, order, the hold while refused,
re-reads or resets. The bench expects the store in cycle 5, runs the new
``test=write_port`` and a case for WR-3, and both revisions pass bench,
coverage (662 and 702 lines, 221 and 232 branches, all covered) and mutants
(30 of 30, 20 of 20).

.. list-table::
   :header-rows: 1

   * - ``make synth`` and ``make floorplan``
     - frozen RTL (``588319d``)
     - this change (``e8649c1``)
   * - cells with the macros
     - 67,461
     - 68,930
   * - flops
     - 12,287
     - 12,325
   * - cell area without macros
     - 9,084.8 um\ :sup:`2`
     - 9,212.0 um\ :sup:`2`
   * - base utilization after scan replacement
     - 42.99 %
     - 43.55 %
   * - final revision's utilization after scan replacement
     - 46.83 % (run 028)
     - 47.80 % (commit ``dc0ada5``), over the 47 % limit

On the synthesized netlist with ideal clocks and no wires the ready's worst
path went from 362.6 to 406.5 ps of slack, and the new output paths had
150.7 ps (data), 131.1 ps (byte enables) and 68.6 ps (valid).

Layout
------

``main`` with this RTL and otherwise run 040's settings, on four threads
beside run 042's router.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 040
     - this run
   * - placement, setup at SS with ideal clocks after repair
     - +1.2 ps
     - -8.0 ps (TNS -45.9 ps), lane group 0's bank copy to
       ``l2_wr_req_data``; the ready to its flops +152.5 ps
   * - tree: hold buffers, setup at SS
     - 2,478, -28.5 ps
     - 2,605, -18.3 ps
   * - tree: register spread at SS and FF, macro advance at FF
     - 59.0 and 39.4 ps, 66.8 to 83.7 ps
     - 61.2 and 37.6 ps, 65.9 to 79.8 ps
   * - global route: gcells over capacity after 5, 10, 15 extra iterations
     - 597, 105, 4
     - 602, 179, 39
   * - global route: extra iterations to no overflow, wire length
     - 18, 1,576,088 um
     - 19, 1,618,432 um
   * - ``make grt-timing``: setup at SS (TNS), at FF
     - -158.2 ps (-1.75 ns), +7.7 ps
     - -191.4 ps (-23.8 ns), -52.7 ps
   * - hold at SS, FF
     - -4.2 ps, -6.4 ps
     - -0.8 ps, -10.5 ps
   * - register deviation at SS, FF
     - 11.2 ps, 8.3 ps
     - 11.6 ps, 8.0 ps
   * - port registers over 55.6 ps from the mean
     - none of 2,566, worst 41.3 ps
     - none of 4,723, worst 47.3 ps
   * - macro advance at FF
     - 71.9 to 86.9 ps
     - 63.9 to 87.2 ps

The bank read registers now start paths to the pins, so they count as port
registers (4,723 against 2,566). The ready path is gone from the worst
list. In its place the data outputs miss at global route, lane group 3's
bank copy to ``l2_wr_req_data[406]``::

      531.2  clock at the copy (register mean 509.2)
       49.1  write_bank_copy[1]/QN (SDFHx4)
       18.0  INVx4, 67.0 fF of load
      229.4  wire, 684.7 ps of slew at the next input
      212.3  OA211x2
       49.2  AO21x1, 32.2 BUFx6f, 66.1 OA21x2, 37.2 output buffer
     -191.4  slack against the 600 ps output budget

The select net of one copy runs 67 fF and arrives with more than twice the
320 ps slew limit, which the flow's repair after global routing left in
place, and the placement estimate had not shown it (-8.0 ps). The rest of
the path fits in the budget.

To see whether repair can mend it, a session of our own (not kept) loaded
this global route at SS alone, with the functional constraints, and ran
the flow's repairs once more with incremental global routing:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - TNS
   * - the flow's global route stage, as above
     - -191.4 ps
     - -23.8 ns
   * - ``repair_design`` again
     - -114.7 ps
     - -6.75 ns
   * - ``repair_timing -setup``, 400 moves
     - -18.7 ps
     - -0.10 ns

The worst paths then run from lane group 0's parked flag copy to its data
pins. The flow's stage repairs slew before its setup repair and not after,
and slew misses were left at its end. Whether its setup repair made them or
its first slew repair missed them was not looked into. A second slew repair
after the setup repair at global route is the change this points to, and it
was not made in this run.

Final revision
--------------

A single forwarding compare, on the fields of the youngest overlapping
store picked first, took the final revision's netlist to 46.55 % (10,806.5
um\ :sup:`2` after scan replacement, commit ``41e24d6``) and was proved equal
to the per-slot compare by an equivalence check of the entry table. With the
copies the same command gave 47.05 % (commit ``bb80384``): the timing-driven
mapping moved the area of unchanged logic by about 100 um\ :sup:`2`. Placed
in the base's floorplan its global placer diverged at the step of 1.03 and
was not caught (overflow 0.118 at iteration 720, then 0.42 and 20 m of
wire), and with the placer stopped at an overflow of 0.15 its placement
missed setup by 536.5 ps before repair and 269.5 ps after it, on 1,399
dependency matrix rows, because the 24 slots' fields now travel across the
entry table to one compare. It was taken out (``dc0ada5``). With the
per-slot compare the final revision's placer diverged and went back to
overflow 0.183, and its placement met setup after repair (+0.1 ps). The
stop at 0.15 stays in the final revision's settings.

Not run
-------

No detailed route of this RTL. Run 042's detailed route and ECO ran on run
040's global route of the frozen RTL.
