Final revision: forwarding RTL through synthesis and scan replacement
=====================================================================

The final revision's RTL is the frozen RTL with ``eco/fwd/rtl.patch`` applied
(commit ``20e2131``). We synthesized it and took it through the floorplan
with scan replacement, in the same way as the frozen RTL, to count what the
forwarding logic costs and to see where its netlist lands in the fixed
outline::

   make synth floorplan BUILD=build/flow NUM_CORES=2
   make fwd-floorplan NUM_CORES=3

Both reports come from ``flow/scripts/outline.tcl`` (``outline.txt``) and the
synthesis statistics (``synth_stat.txt``). The final revision's outline report
reads::

   flops 12473
   cell_area_um2 9962.9
   scan_cell_area_um2 10872.2
   free_area_um2 23215.9
   utilization_pct 46.83

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Final revision
     - Added
   * - cells, synthesized, without macros
     - 67,445
     - 74,844
     - 7,399
   * - flops
     - 12,287
     - 12,473
     - 186
   * - clock gates
     - 47
     - 47
     - 0
   * - cell area at the floorplan (um\ :sup:`2`)
     - 9,084.8
     - 9,962.9
     - 878.1
   * - cell area after scan replacement (um\ :sup:`2`)
     - 9,980.5
     - 10,872.2
     - 891.7
   * - utilization of the free area (23,215.9 um\ :sup:`2`)
     - 42.99 %
     - 46.83 %
     - 3.84 points

The requirements put the forwarding logic at about 4,000 cells, and it came
to 7,399. Of the 186 new flops, 176 are the forward flag and source number of
each slot (144), the rows-in flags (24), the source and forward bit in the
delivery pick register (6), and ``FWD_ENABLE`` with its ``clk`` copy. Most of
the added logic is the
exact-match compare, which sets 85 bits (base line, first and last byte,
stride and row count) against every one of the 24 slots in the allocation
cycle. A generic-gate synthesis of ``tou_entry_table`` alone (Yosys and
``abc -g``, in a session that is not kept) gave 22,025 gates for the frozen
module, 29,567 with forwarding and 22,641 with the compare taken out.

The netlist after scan replacement is 0.17 points (about 39 um\ :sup:`2`)
under the specification's 47 %, so a later RTL fix of any size can take it
over.

Trial: the hold for the head slot alone
---------------------------------------

Release goes in order, so only the head can be held, and commit ``8ed62dc``
formed the hold from the head's slot number and read each load's rows-in
flag by index instead of decoding every load's source. A generic-gate
synthesis of ``tou_forward`` promised 1,272 gates against 3,432. The flow
disagreed, and the change was reverted in ``20e2131``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold per store (kept)
     - Hold at the head
   * - cells, synthesized
     - 74,844
     - 76,097
   * - cell area after scan replacement (um\ :sup:`2`)
     - 10,872.2
     - 11,005.1
   * - utilization
     - 46.83 %
     - 47.40 %

Two equivalent structures thus differ by 1,253 cells after the flow's
timing-driven mapping, which is more than the margin left. A cheaper compare
would be the way to gain real room. Comparing once, on the fields of the
youngest overlapping store after a one-hot select, takes one 85-bit compare
and an 85-bit select instead of 24 compares, about half the area by our
estimate. It puts the select and the compare behind the late span compare
and the youngest pick in the allocation cycle, and it has not been tried.

Bench
-----

``make fwd-bench`` fails in every run at its start, because the base bench
reads ``ID`` and expects revision 0, and the final revision reads
``0x544F0118`` as the interface specifies::

   fail run/test=registers: BENCH FAIL, after: ERROR cycle 24: ID reads 544f0118

Coverage and mutants are not judged while that holds (listed in
``signoff/pending``). In a copy of the bench outside the repository, with
the start and the reference model moved to revision 1 and a writable
``CTRL.FWD_ENABLE``, sign-off passed the bench, coverage and mutants on the
patched RTL of commit ``20e2131``:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL (``make bench``, commit ``620deb8``)
     - Final revision, bench copy
   * - bench runs passed
     - all
     - 12 of 12
   * - lines, branches covered
     - 100 %, 100 %
     - 677 of 679, 215 of 216
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - rows per 1,000 cycles (workload)
     - 1,020
     - 1,020

The lines left are the invariant in ``tou_forward``, which no run reaches
because no run forwards, and the survivor holds a forwarding load's rows-in
wait at 1. Line and branch coverage say little here, since most of the new
logic is continuous assignments that count as covered whether or not they
ever switch. The forwarding cases of the final revision's bench will cover
it.

A short directed test of our own (not kept) turned ``FWD_ENABLE`` on and
sent a 4-row store and then a load of exactly its shape. The load's rows
came on ``mx_ld`` with the store's bytes, and no read request reached L2.
With ``mx_ld_ready`` held low for 150 cycles, the store's last
acknowledgment came 120 cycles before its release report, which followed the
load's last take by two cycles. Two loads forwarding from one store both got all four
rows, and the store was released after the second one's last take. With
``FWD_ENABLE`` at 0, the same pair read L2 after the store's last
acknowledgment.

Not run
-------

The final revision has not been placed or timed. The allocation cycle now
carries the youngest-store pick and the decision into the matrix row, behind
the late span compare, and that path is the one to watch at placement. Gate
simulation, the four-state check and the scan check were not run on its
netlist.
