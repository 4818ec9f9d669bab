Trial: output registers for the ready inputs, and a later response write
========================================================================

The sign-off run on the quick-pass layout of run 023 found two setup misses at
SS that placement and repair cannot remove, because they come from the RTL's
structure. The worst paths (period 1,111 ps, 35 ps uncertainty) were::

   -201.9  u_entry_table.g_slot[0].load  (field gate, clocked at about 760 ps)
           -> OR5 / NOR2 / OR5 / OR5 -> AO21 -> 109 fF wire (337 ps)
           -> u_line_buffer.g_bank[0].u_bank.u_sram_low_1.u_macro/we_in
   -181.9  mx_ld_ready (390 ps outside) -> OA21 -> buffer
           -> u_line_buffer.g_lanes[0].u_load_gate.u_cell/ENA (setup 103 ps)
   -171.5  l2_wr_req_ready (600 ps outside)
           -> u_line_buffer.g_lanes[0].u_write_gate.u_cell_copy1/ENA
   -169.5  u_release.response_claim[3] -> a bank 3 macro

Cause
-----

The first path is the read response's answer check, which ran in the cycle
after the pins and gated the macro write enable in that same cycle. The macros
are clocked about 245 ps ahead of the registers, so the path lost that much,
and it crossed from the control region into bank 0's pin channel. The claim
register of bank 3 had the same shape. The RTL wrote the banks' write data
select as a copy of the claim with the same input function, so synthesis
merged the two, and the claim register drove the 512 write data multiplexers
of its bank as well.

The other two are the output ready inputs. Each output had one register,
loaded when it was empty or being taken, so the ready drove the enables of its
clock gates. The flow copies those gates so that none clocks more than 16
registers, and each ready then crossed the die to dozens of gate enables.

Fix
---

* Each output (``mx_ld``, ``l2_wr_req``) has two registers (commit
  ``eec21eb``). The queue head goes into whichever is free, which is known
  from flops, and the pins show the older one through a select. The ready
  moves only the read pointer and two occupancy flops, and the matrix unit's
  take reaches one more flop in the delivery count. The bank read register
  cannot serve as the second register, because no bank is reserved for a
  waiting row and a later read could change the pins while valid is high.
* The write queue counts as full with two rows while both write registers are
  taken, so the write path never holds more than four rows, as before.
  Without that, a store released behind a younger store's rows waited one row
  longer than the 6-cycle bound allows.
* The answer check stays in the cycle after the pins and is registered per
  bank with the claim and the row index. A read response now writes its bank
  two cycles after the pins, from those registers, and its data waits in a
  second 512-bit register (commit ``70130b3``). The data select is the claim
  registered again, apart from the write enable.
* A check made from the pins in cycle 0, which would have kept the bank cycle
  (commit ``7df8e89``, reverted), missed setup by 89.1 ps from
  ``l2_rd_rsp_tag[0]`` through 14 cells in the synthesized netlist with ideal
  clocks and no wires, since the L2 port keeps 600 ps outside the block.

Results
-------

``make synth BUILD=build/flow NUM_CORES=4``, against the same command on the
frozen RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``588319d``
     - This run
   * - cells
     - 67,461
     - 72,357
   * - cell area without macros (um\ :sup:`2`)
     - 9,084.8
     - 9,870.3
   * - flops
     - 12,287
     - 13,979
   * - clock gates
     - 47
     - 61
   * - ``l2_wr_req_ready`` reaches
     - 3 flops, 5 gate enables
     - 4 flops
   * - ``mx_ld_ready`` reaches
     - 27 flops, 5 gate enables
     - 4 flops

The cone of each ready in the synthesized netlist ends at ``write_out_any``,
``write_out_both``, ``write_out_read`` and ``u_release.write_taken``, and at
``load_out_any``, ``load_out_both``, ``load_out_read`` and
``u_delivery.row_taken``. Of the 1,692 new flops, 1,158 are the second output
registers (512 data bits each, the line, tag and byte enables of a write
request, and the tag, row, slot and last flag of a load row) and 527 the
response write registers.

Timed at SS with ideal clocks and no wires, and without the macros' clock
advance (OpenSTA on the synthesized netlist, in a session of our own that is
not kept), the worst slack on these paths was, in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - ``588319d``
     - This run
   * - registers to a macro ``we_in``
     - 378.9 (through the check)
     - 539.7
   * - registers to a macro ``ce_in``
     - 275.0 (through the check)
     - 413.6
   * - registers to a macro ``addr_in``
     - 457.9
     - 352.3
   * - ``l2_wr_req_ready`` to a register or gate enable
     - 362.6
     - 370.9
   * - ``mx_ld_ready`` to a register or gate enable
     - 519.3
     - 581.8

The macro address path now starts at the write queue's head bank and runs
through the re-read test into the index select. It lost about 105 ps in this
synthesis and is the one to watch at placement.

``make bench`` fails. With the testbench unchanged, six of its eleven runs
stop on a store's latency, for example::

   ERROR cycle 1367: #5 store ... first request in cycle 7, completion of its
   last predecessor in cycle 1360, the interface gives 6

In that case a load completed with its last row in cycle 0 and the next load's
row 0 came in cycle 1. That response now writes bank 0 in cycle 3, the cycle
of the store's first read, so the store's first request comes in cycle 7,
within the required 7. The interface's condition names cycle 1 now, and the
testbench still names cycle 2. The run ``test=random +seed=1`` also stopped,
before the response write moved, on a load that had been accepted while all
24 slots were live and waited for the head's release::

   ERROR cycle 42131: #521 load ... first request missing, completion of its
   last predecessor in cycle 42125, bound 5

The frozen RTL waits the same way and passes only because its timing does not
bring this case up. The interface now asks for fewer than ``ENTRIES`` older
unreleased instructions in cycle 1. Coverage and mutants are not judged while
a run fails. The testbench was not changed. With both conditions put into its
latency judgment in a copy outside the repository, ``signoff run --only
lock,design,bench,coverage,mutants`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ``588319d``
     - This run, testbench with the new conditions
   * - bench runs passed
     - 11 of 11
     - 11 of 11
   * - lines, branches covered
     - 639 of 639, 205 of 205
     - 659 of 659, 202 of 202
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - rows per 1,000 cycles (workload)
     - 1,020
     - 1,020

The one survivor inverts the constant in ``rows_given[slot] + 1'b1`` for
slot 22, so a load in that slot is released a cycle late when its last row
was taken at the edge before. The interface does not fix the release cycle,
so no check sees it directly. On the frozen RTL the run ``test=random
+seed=1`` caught it through a store latency of 7 cycles, also with the slot
condition added, and with the timing of this RTL that case no longer comes up.

The random test was also run by hand with L2 answers one cycle after the
request and every fourth answer sent twice, in a modified copy of the
testbench that is not kept. Data and counts matched on eight seeds. In the
same copy the first version of the response write, whose store row write
yielded only to a checked response, wrote response data into store rows when
a stale response arrived, and the write data select was changed to match.

Not run
-------

The RTL has not been placed, so none of the paths above has been timed with
wires or a clock tree. The outputs' payload now passes a select after its
registers. The estimated utilization of the base netlist rises from 42.99 % to
46.9 %, which leaves the final revision over the 47 % limit (see the plan's
outline and utilization section). Gate-level simulation, the scan check and
the flow past synthesis were not run. ``make check-xprop check-xprop-synth``
passed on this RTL and its synthesized netlist.

Decision
--------

The change is not taken into the base revision. It costs 1,692 flops and
785 um\ :sup:`2` of cells, which takes the base netlist from 42.99 % to
about 46.9 % of the fixed outline's free area. The requirements start the
base netlist at 43 % and hold the final drop's netlist to 47 %, and the
final revision adds 1.2 to 2.6 points more, so that target would be missed
by design. The response write a cycle later also costs a store the seventh
cycle in a common case (a bank 0 response at the pins in cycle 1), and the
interface's 6-cycle promise would have to be narrowed.

The three paths stay open in the base revision, to be judged on the routed
layout with the new clock trunk, where the slot field registers are no
longer clocked 245 ps after the macros' pins and the write enable's driver
sits in its channel (run 027). A cheaper structure for the ready inputs,
such as a register stage that holds only the row's control and lets the
data wait in the bank read registers with a bank reserved, is the next
thing to try. The free-slot case that this trial met on ``test=random
+seed=1`` exists in the frozen RTL too. The interface's latency conditions
now require the dependent's allocation by cycle -1 (third review, CR-1),
which covers it.
