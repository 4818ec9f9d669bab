Balmhorn-TOU design review
==========================

This table keeps the findings of the two reviews of the plan, one row per
failing case. The IDs OP (ordinary operation), LE (limits, errors and mode
changes) and BU (budgets) come from the first review, and SR from the second.
No covering test or run exists yet, so each is marked planned, with the bench
case ID it will carry.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
     - Planned: bench case OP-1 in run test=directed, asserting 4 and 6
       cycles through a fence.
   * - OP-2
     - Stores at X and X + 64, 16 rows each, stride 1 KB. Their spans overlap
       as intervals though the tiles share no line, so each store waited a
       full round trip for the one before (about 0.04 rows per cycle).
     - serious
     - With equal power-of-two strides, base lines that differ below the
       stride set no bit.
     - Planned: bench case OP-2 in run test=directed (side-by-side stores and
       an in-place update), and the same pattern in run test=workload.
   * - OP-3
     - Final revision. A forwarding load sent nothing to L2, but loads
       completed only on read responses, so release stopped behind it and the
       table filled.
     - serious
     - A forwarding load stays out of the load picker and completes when its
       last row has been read from the store's slot. Not built in this
       revision.
     - Planned: bench case OP-3 on the final revision (store, matching load,
       younger store to the same tile, through release).
   * - OP-4
     - Eight macro columns and four channels left 19 to 39 um of a 345 um
       core for about 5,400 scan flops plus comparators and pickers, 60 to
       150 % local density.
     - serious
     - The outline is derived from the measured netlist, the control region
       is about 60 um wide, and each region is sized from its units.
     - Planned: density map of the control region in the first placement run
       record.
   * - OP-5
     - The throughput cost of one cycle of slot life was given as 16 /
       ``ENTRIES`` percent.
     - minor
     - Corrected to 1 / (L + 24), 0.27 % at L = 350. A wording fix, so no
       test of its own.
     - Planned: run test=workload measures the throughput itself.
   * - LE-1
     - An illegal store completed at once, so its rows filled the next
       store's slot and all later stores drained the wrong data. An illegal
       load delivered no rows and blocked delivery.
     - serious
     - An illegal store takes and discards its rows, an illegal load delivers
       rows of zeros, and both report ``dsp_done_error``.
     - Planned: bench case LE-1, with illegal loads and stores in mid-stream
       followed by legal ones whose data is checked.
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
     - Planned: bench case LE-2 (core reset in mid-traffic, stale L2 answers
       afterwards, dispatch in the first cycle after the reset).
   * - LE-3
     - The flop holding ``axi_clk_phase`` for the clock gate was reset with
       the core, so ``axi_clk`` stopped or ran at 900 MHz during a core reset
       and hung the register port. Reset by ``axi_rst_n``, it stopped the
       clock of its own synchronizer.
     - serious
     - The phase register has no reset.
     - Planned: bench case LE-3 (core reset alone with register traffic,
       register reset alone with core traffic).
   * - LE-4
     - Dispatch S (store to B, data computed from L'), L (load from B), L'
       (load from A). With in-order delivery L' waited behind L, L for S, and
       S for L'.
     - serious
     - Loads are delivered per load, oldest deliverable first, and the
       contract says a store is dispatched after every load its rows depend
       on.
     - Planned: bench case LE-4, with the testbench's matrix unit holding S's
       rows until L' is delivered. Planned: the message protocol model
       (``make model``).
   * - LE-5
     - An access at base ``0xFFFF_FFFF_FFC0`` with stride 64 and 2 rows
       wrapped its row 1 to line 0, so a younger store to line 0 missed its
       hazard. In the final revision a stride-0 load could forward rows that
       memory no longer holds.
     - serious
     - A span that carries past the last line is illegal. A stride-0 load does
       not forward.
     - Planned: bench case LE-5 (the wrap on the base revision, stride-0
       forwarding on the final revision).
   * - BU-1
     - About 12,700 flops (4,630 um\ :sup:`2`) and 35,000 other cells made
       about 7,100 um\ :sup:`2`, 48 % of the free area of the 345 x 115 um
       core before the final revision.
     - serious
     - The outline is sized from the first synthesized netlist after scan
       replacement, and bank outputs are registered after the depth select
       (2,048 flops instead of 4,096).
     - Planned: first synthesis run record, with the cell area and the outline
       derived from it.
   * - BU-2
     - The macros block M1 to M4, so the rails in each pin channel were
       isolated, and M5 straps were kept out of the channels. The channel
       cells had no supply.
     - serious
     - At least two M5 strap pairs in each channel, with the bus descents
       between strap positions.
     - Planned: sign-off grid check, and the flow's unconnected-supply check
       at floorplan in CI.
   * - BU-3
     - A 50 ps macro clock advance at SS is about 28 ps at FF. With 50 ps
       hold, 8 ps uncertainty and 30 to 36 ps clock to output, hold at the
       macro inputs had about 0 ps of slack, worth up to five buffers on each
       of about 4,200 inputs.
     - serious
     - At least 60 ps of advance at FF (about 110 ps at SS), and room for one
       buffer per macro input.
     - Planned: clock tree run record with macro and register arrivals at
       both corners, and hold at FF on the macro inputs.
   * - BU-4
     - About 60 to 65 mW on 0.04 mm\ :sup:`2`, fed at one point per 50 um
       bump site, gave about 2.9 % static drop against the 3 % limit.
     - minor
     - Feed points run along the straps under each pad footprint, and the
       integration notes split the limit between chip and block.
     - Planned: sign-off IR check after the workload power run.
   * - SR-1
     - Final revision. Store S, a fence ordering younger loads after older
       stores, then load L matching S. L forwarded S's rows and so passed the
       fence, which orders it after S completes.
     - serious
     - A load does not forward from a store that a live older fence covering
       it has in its row. It keeps the normal bit and reads L2. Not built in
       this revision.
     - Planned: bench case SR-1 on the final revision.
   * - SR-2
     - One generation bit did not reject pre-reset L2 answers after a core
       reset. After the reset 24 fences pass through and a load takes slot 0
       with its old generation, or two resets fall within one round trip.
     - serious
     - The L2 port's longest response is stated (1,000 cycles), and the QUIET
       window (register, default 1,024 cycles) holds dispatch after each core
       reset. The generation bits are then reset with the core.
     - Planned: bench case SR-2 (both sequences, with the L2 model answering
       as late as its limit allows). Planned: the message protocol model
       (``make model``).
   * - SR-3
     - The reset synchronizers asserted asynchronously, so a reset edge could
       reach synchronous logic and the port gating in mid-cycle while
       neighbouring blocks kept running.
     - serious
     - Synchronizers assert and release on clock edges, and their output
       drives both the synchronous resets and the port gating.
     - Planned: bench case SR-3 (each reset asserted in mid-traffic, ports
       checked at the asserting edge).
   * - SR-4
     - Dispatch load P, store Q computed from P, and load R into the tile
       register that Q stores from. With the matrix unit holding R's row
       until Q had read that register, R's row blocked the only load port
       while Q waited for P.
     - serious
     - The contract now says a load is dispatched only when its destination
       may be overwritten, and ``mx_ld_ready`` does not wait for another
       load's delivery or for store rows.
     - Planned: bench case SR-4 (that dispatch order, with a testbench matrix
       unit that keeps the contract, run to release).
   * - SR-5
     - Final revision. A load compared in the cycle in which a matching older
       store's completion was registered could forward from that store's slot
       while it was released in the same cycle and reallocated.
     - serious
     - A load forwards only from a store whose completion is not yet
       registered in its compare cycle. Not built in this revision.
     - Planned: bench case SR-5 on the final revision.
   * - SR-6
     - A multi-row store with stride 0 had no stated result, since the L2
       port may apply its rows in any order.
     - minor
     - The interface states that any one of its rows may remain in the line,
       and the reference model accepts each.
     - Planned: bench case SR-6.
