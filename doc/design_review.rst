Balmhorn-TOU design review
==========================

This table keeps the findings of the two reviews of the plan, one row per
failing case. The IDs OP (ordinary operation), LE (limits, errors and mode
changes) and BU (budgets) come from the first review, and SR from the second.

The last column names what covers each finding. Testbench runs are named as
the bench's plusargs name them, and their results are in the verification
document. Model runs are those of ``make model``, and run records are in
``runs/``. A finding that nothing covers yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - OP-1
     - Store S, fence F (older stores, younger loads), load L. S's last
       acknowledgment in cycle 0 completed S in cycle 1 and F in cycle 2, so
       L's request reached the pins in cycle 5 and a store behind F in cycle
       7, with no cycle left for an acknowledgment transport register.
     - serious
     - An entry covered by a live older fence copies the fence's row instead
       of waiting for the fence.
     - ``test=latency`` (pairs through one and two fences, exactly 4 and 6
       cycles), ``test=fences`` (covered accesses of all 16 scopes) and
       ``test=models`` (a load behind two fences)
   * - OP-2
     - Stores at X and X + 64, 16 rows each, stride 1 KB. Their spans overlap
       as intervals though the tiles share no line, so each store waited a
       full round trip for the one before (about 0.04 rows per cycle).
     - serious
     - With equal power-of-two strides, base lines that differ below the
       stride set no bit.
     - ``test=tiles`` (16 side-by-side stores within 656 cycles, in-place
       updates within 778) and ``test=workload``
   * - OP-3
     - Final revision. A forwarding load sent nothing to L2, but loads
       completed only on read responses, so release stopped behind it and the
       table filled.
     - serious
     - A forwarding load stays out of the load picker and completes when its
       last row has been read from the store's slot.
     - Not covered. Forwarding is not built in this revision.
   * - OP-4
     - Eight macro columns and four channels left 19 to 39 um of a 345 um
       core for about 5,400 scan flops plus comparators and pickers, 60 to
       150 % local density.
     - serious
     - The outline is derived from the measured netlist, the control region
       is about 38 um wide, and each region is sized from its units. The
       density limit is checked on the placed design, since a partial
       blockage stalled detailed placement.
     - ``runs/003_placement_density.rst`` and
       ``runs/004_first_placement.rst`` (37.2 % with
       ``check_floorplan.tcl`` passing)
   * - OP-5
     - The throughput cost of one cycle of slot life was given as 16 /
       ``ENTRIES`` percent.
     - minor
     - Corrected to 1 / (L + 26), 0.27 % at L = 350. A wording fix, so no
       test of its own.
     - ``test=workload`` measures the throughput itself (1,020 rows per
       1,000 cycles).
   * - LE-1
     - An illegal store completed at once, so its rows filled the next
       store's slot and all later stores drained the wrong data. An illegal
       load delivered no rows and blocked delivery.
     - serious
     - An illegal store takes and discards its rows, an illegal load delivers
       rows of zeros, and both report ``dsp_done_error``.
     - ``test=illegal``
   * - LE-2
     - After a core reset alone, responses to requests from before the reset
       matched re-allocated slots and wrote their data and counts. Registered
       ``dsp_ready`` and ``l2_rd_req_valid`` stayed high for one edge after
       the reset asserted.
     - serious
     - A generation bit per slot in the L2 tag, with stale answers dropped
       and counted. Ready and valid outputs are gated by the internal reset
       after their registers. The generation bit alone proved too weak
       (SR-2).
     - ``test=resets`` (core reset in mid-traffic, late answers dropped and
       counted, dispatch in the first cycle after the reset)
   * - LE-3
     - The flop holding ``axi_clk_phase`` for the clock gate was reset with
       the core, so ``axi_clk`` stopped or ran at 900 MHz during a core reset
       and hung the register port. Reset by ``axi_rst_n``, it stopped the
       clock of its own synchronizer.
     - serious
     - The phase register has no reset.
     - ``test=resets`` (core reset with register traffic running, register
       reset with core traffic running)
   * - LE-4
     - Dispatch S (store to B, data computed from L'), L (load from B), L'
       (load from A). With in-order delivery L' waited behind L, L for S, and
       S for L'.
     - serious
     - Loads are delivered per load, oldest deliverable first, and the
       contract says a store is dispatched after every load its rows depend
       on.
     - ``test=contract`` (a store fed by a younger load), ``test=models``
       (the bench's matrix unit breaking the contract), and the model runs
       ``messages`` (no deadlock) and ``messages-store-waits-younger``
       (deadlock when the contract is broken)
   * - LE-5
     - An access at base ``0xFFFF_FFFF_FFC0`` with stride 64 and 2 rows
       wrapped its row 1 to line 0, so a younger store to line 0 missed its
       hazard. In the final revision a stride-0 load could forward rows that
       memory no longer holds.
     - serious
     - A span that carries past the last line is illegal. A stride-0 load does
       not forward.
     - ``test=tiles`` (accesses at the top of the address space, legal and
       illegal). The stride-0 part is not covered, since forwarding is not
       built.
   * - BU-1
     - About 12,700 flops (4,630 um\ :sup:`2`) and 35,000 other cells made
       about 7,100 um\ :sup:`2`, 48 % of the free area of the 345 x 115 um
       core before the final revision.
     - serious
     - The outline is sized from the first synthesized netlist after scan
       replacement, and bank outputs are registered after the depth select
       (2,048 flops instead of 4,096).
     - ``runs/001_first_synthesis.rst`` (cell area and the outline derived
       from it)
   * - BU-2
     - The macros block M1 to M4, so the rails in each pin channel were
       isolated, and M5 straps were kept out of the channels. The channel
       cells had no supply.
     - serious
     - At least two M5 strap pairs in each channel, with the bus descents
       between strap positions. The grid places M5 pairs every 4.32 um, so
       every 20 um channel has at least four.
     - Supply connectivity in ``runs/004_first_placement.rst``. The sign-off
       grid and IR checks have not been run.
   * - BU-3
     - A 50 ps macro clock advance at SS is about 28 ps at FF. With 50 ps
       hold, 8 ps uncertainty and 30 to 36 ps clock to output, hold at the
       macro inputs had about 0 ps of slack, worth up to five buffers on each
       of about 4,200 inputs.
     - serious
     - At least 60 ps of advance at FF (about 110 ps at SS), and room for one
       buffer per macro input.
     - Not covered yet. The clock tree has not been built.
   * - BU-4
     - About 60 to 65 mW on 0.04 mm\ :sup:`2`, fed at one point per 50 um
       bump site, gave about 2.9 % static drop against the 3 % limit.
     - minor
     - Feed points run along the straps under each pad footprint, and the
       integration notes split the limit between chip and block.
     - Not covered yet. No power or IR run has been made.
   * - SR-1
     - Final revision. Store S, a fence ordering younger loads after older
       stores, then load L matching S. L forwarded S's rows and so passed the
       fence, which orders it after S completes.
     - serious
     - A load does not forward from a store that a live older fence covering
       it has in its row. It keeps the normal bit and reads L2.
     - Not covered. Forwarding is not built in this revision.
   * - SR-2
     - One generation bit did not reject pre-reset L2 answers after a core
       reset. After the reset 24 fences pass through and a load takes slot 0
       with its old generation, or two resets fall within one round trip.
     - serious
     - The L2 port's longest response is stated (1,000 cycles), and the QUIET
       window (register, default 1,024 cycles) holds dispatch after each core
       reset. The generation bits are then reset with the core.
     - ``test=resets`` (a late answer while 24 fences and a load reuse its
       slot and generation, and one across two resets), ``test=models`` (a
       late answer with ``QUIET`` at its reset value), and the model run
       ``messages-quiet-short`` (error with a short window)
   * - SR-3
     - The reset synchronizers asserted asynchronously, so a reset edge could
       reach synchronous logic and the port gating in mid-cycle while
       neighbouring blocks kept running.
     - serious
     - Synchronizers assert and release on clock edges, and their output
       drives both the synchronous resets and the port gating.
     - ``test=resets`` (each reset asserted in mid-traffic with valid outputs
       held up, ports checked at the asserting edge)
   * - SR-4
     - Dispatch load P, store Q computed from P, and load R into the tile
       register that Q stores from. With the matrix unit holding R's row
       until Q had read that register, R's row blocked the only load port
       while Q waited for P.
     - serious
     - The contract now says a load is dispatched only when its destination
       may be overwritten, and ``mx_ld_ready`` does not wait for another
       load's delivery or for store rows.
     - ``test=contract`` (a tile stored from one load and reloaded while
       another load fills its register)
   * - SR-5
     - Final revision. A load compared in the cycle in which a matching older
       store's completion was registered could forward from that store's slot
       while it was released in the same cycle and reallocated.
     - serious
     - A load forwards only from a store whose completion is not yet
       registered in its compare cycle.
     - Not covered. Forwarding is not built in this revision.
   * - SR-6
     - A multi-row store with stride 0 had no stated result, since the L2
       port may apply its rows in any order.
     - minor
     - The interface states that any one of its rows may remain in the line,
       and the reference model accepts each.
     - ``test=tiles`` (16-row stride-0 stores in four rounds with random
       acknowledgment order, and a partial one)

Each counterexample of the protocol models is also a case of
``test=models``.


Changes not yet reviewed
------------------------

The RTL work changed the design after the second review, and these changes
have not been through a review of their own yet. The plan describes each of
them.

* Store row writes come before load delivery reads in the bank priority.
* Rows read for the L2 write channel and the matrix unit wait in their bank's
  read register behind a three-entry queue per output, and a row that a later
  read of its bank overwrote is read again.
* A read response claims its bank from the pins, a cycle before its answer
  check, and only the macro write enable waits for the check.
* The span compare is split over the span and allocation cycles.
* The L2 read request has a skid register, and the pick registers carry the
  row.
* The next-row line is stepped into a register and reaches its slot a cycle
  later, with a second bypass for a slot picked again two cycles after
  (run 009).
* The L2 read response register has no clock gate and takes the data pins in
  every cycle.
* A dropped L2 answer is counted in ``STALE_COUNT`` two cycles after it is at
  the pins, not one.
* The pin channels are 20 um wide instead of 14 um, and the control region
  shrinks from about 60 to about 38 um at the same outline
  (``runs/019_pin_channel_width.rst``).
* Each L2 write data and address gate and each bank read gate is copied so
  that no copy clocks more than 16 registers, and input port buffers more
  than 10 um from their pins are moved to the pins before timing repair
  after the clock tree (``runs/020_write_gates_and_port_buffers.rst`` and
  ``runs/022_read_gates_and_corner_sessions.rst``).
