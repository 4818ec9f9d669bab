Balmhorn-TOU design review
==========================

These tables keep the findings of the four reviews of the plan, one row per
failing case. The IDs OP (ordinary operation), LE (limits, errors and mode
changes) and BU (budgets) come from the first review, SR from the second, FR
and CR from the third, and WR from the fourth.

The last column names what covers each finding. Testbench runs are named as
the bench's plusargs name them, and their results are in the verification
document. Model runs are those of ``make model``, and run records are in
``runs/``. A finding that nothing covers yet says so, with the test that is
planned for it. The cases of ``test=forwarding`` belong to the final
revision's bench. They pass on the forwarding RTL and are listed, with
their results, in the verification document.


First and second reviews
------------------------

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
     - The model run ``forwarding``, and case ``shapes`` of
       ``test=forwarding`` in the final revision's bench.
   * - OP-4
     - Eight macro columns and four channels left 19 to 39 um of a 345 um
       core for about 5,400 scan flops plus comparators and pickers, 60 to
       150 % local density.
     - serious
     - The outline is derived from the measured netlist, the control region
       is about 38 um wide, and each region is sized from its units. The
       density limit is checked on the placed design, since a partial
       blockage stalled detailed placement.
     - Runs 003 and 004 (37.2 % with ``check_floorplan.tcl`` passing)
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
       illegal). The stride-0 part is case ``shapes`` of
       ``test=forwarding`` in the final revision's bench.
   * - BU-1
     - About 12,700 flops (4,630 um\ :sup:`2`) and 35,000 other cells made
       about 7,100 um\ :sup:`2`, 48 % of the free area of the 345 x 115 um
       core before the final revision.
     - serious
     - The outline is sized from the first synthesized netlist after scan
       replacement, and bank outputs are registered after the depth select
       (2,048 flops instead of 4,096).
     - Run 001 (cell area and the outline derived from it)
   * - BU-2
     - The macros block M1 to M4, so the rails in each pin channel were
       isolated, and M5 straps were kept out of the channels. The channel
       cells had no supply.
     - serious
     - At least two M5 strap pairs in each channel, with the bus descents
       between strap positions. The grid places M5 pairs every 4.32 um, so
       every 20 um channel has at least four.
     - Supply connectivity in run 004. The sign-off grid and IR checks have
       not been run.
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
     - The model run ``forwarding-past-fence`` (error without the rule), and
       case ``fence`` of ``test=forwarding`` in the final revision's bench
       (all 16 scopes).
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
       registered in its allocation cycle (made precise by FR-5).
     - The model run ``forwarding-decided-early``, and case
       ``release_race`` of ``test=forwarding`` in the final revision's
       bench.
   * - SR-6
     - A multi-row store with stride 0 had no stated result, since the L2
       port may apply its rows in any order.
     - minor
     - The interface states that any one of its rows may remain in the line,
       and the reference model accepts each.
     - ``test=tiles`` (16-row stride-0 stores in four rounds with random
       acknowledgment order, and a partial one)


Third review: forwarding and the base revision changes
------------------------------------------------------

The third review covered the final revision's store-to-load forwarding (FR)
and the ten changes that the RTL work made to the base revision after the
second review (CR): store row writes ahead of delivery reads, the read queues
with their re-reads, the early bank claim of read responses, the split span
compare, the skid register and the pick registers that carry the row, the
stepped-line register and its second bypass, the ungated read response
register, the later count of dropped answers, the 20 um pin channels, and the
copied write and read gates with input buffers moved to their pins. The base
revision's RTL stays frozen, since the timing change tried for CR-7 and CR-9
in run 026 was not merged. A CR fix therefore states what the design does
and what the plan and the interface now promise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FR-1
     - Store S complete at the head of a full table, load L forwarding from
       it with ``mx_ld_ready`` low. L's last rows waited in the load queue and
       were overwritten in their banks' read registers. The hold ended at L's
       last read, so S was released, its slot went to the next store, and the
       re-read delivered that store's rows.
     - serious
     - S's slot is held until every load that forwards from it has had its
       last row taken on ``mx_ld``. L still completes at its last read.
     - The model run ``forwarding-hold-at-read``, and case ``lost_row`` of
       ``test=forwarding`` in the final revision's bench. That a row was
       read again is not visible at the pins.
   * - FR-2
     - Loads L1 and L2 both forwarded from S. A hold kept per store and ended
       by L1 let S go while L2 still read its slot.
     - serious
     - The hold is formed in every cycle from the live loads that name S as
       their source and have rows left to take.
     - The model run ``forwarding-hold-first-load``, and case ``two_loads``
       of ``test=forwarding``.
   * - FR-3
     - L was allocated after S's last row was written, which is the usual
       case, or in that cycle. Its bit against S waited for the event of S's
       rows coming in, which never came, so L, S and the table stopped.
     - serious
     - L sets no bit against S. It waits for S's rows-in flag, a level set in
       the cycle after S's last row is written and cleared at release.
     - The model run ``forwarding-rows-in-event`` (deadlock without the
       rule), and case ``rows_in`` of ``test=forwarding``.
   * - FR-4
     - Only L2 responses answered a row, so a forwarding load's rows were
       never deliverable.
     - serious
     - Its rows count as answered once its masked row is empty and S's
       rows-in flag is set. Row r is read from bank r mod 4 at index
       4 x source + r div 4.
     - The model run ``forwarding``, and case ``paced_rows`` of
       ``test=forwarding``.
   * - FR-5
     - With the span compare split over cycles 1 and 2, SR-5 read in cycle 1
       let L forward from S whose completion showed in cycle 2, the cycle of
       S's release, and S's slot was reused.
     - minor, wrong data under one reading
     - The whole decision is taken in the allocation cycle with the set
       rule's mask. The source is written with the matrix row, and release
       sees it from the next cycle.
     - The model run ``forwarding-decided-early``, and case
       ``release_race`` of ``test=forwarding``.
   * - FR-6
     - The interface gave no outcome for a forwarded row's bytes outside the
       byte range, no exception for its missing L2 request, and no cycle from
       which a write of ``FWD_ENABLE`` applies.
     - minor
     - The interface has a forwarding section (all 64 bytes of the store row,
       no request, outside the latency figures), defines the allocation cycle,
       and applies a write to loads allocated from the cycle after its
       transfer edge.
     - Case ``bytes_and_enable`` of ``test=forwarding``.
   * - FR-7
     - A hold formed from slot fields without the live bit would keep S's slot
       after a core reset. The reset table did not list the forwarding state.
     - minor
     - The hold is formed only from live loads, and the reset table lists the
       rows-in flags and ``FWD_ENABLE``. A register reset clears only the
       enable, and loads already allocated keep their decision.
     - Case ``resets`` of ``test=forwarding``.
   * - CR-1
     - Store B waited for A. Three rows of a younger store were lost in the
       write path while ``l2_wr_req_ready`` was low in cycles −20 to −1, and
       their re-reads put B's first write request after cycle 12, with every
       interface condition met.
     - serious
     - Fixed with WR-6. A queued write row keeps its bank from other reads
       while the port takes rows, and rows lost during a refusal are read
       again together. B reaches the pins in cycle 6. The interface's store
       conditions still need B allocated by cycle −1, which a full table can
       delay.
     - ``test=latency``, the CR-1 rounds (cycle 6 in both).
   * - CR-2
     - A younger store's drain read was held in the store pick register by
       read responses to its bank at the pins in cycles 1 and 2. B waited
       behind it and reached the pins in cycle 8.
     - serious
     - Fixed with WR-6 and the store pick change that followed it. An older
       store that becomes ready takes the store pick register from a younger
       row whose drain read waits, also when that row is the younger store's
       last written row and its slot no longer requests, so B reaches the
       pins in cycle 5.
     - ``test=latency``, the CR-2 rounds (cycle 5 in all three).
   * - CR-3
     - B's row 0 was taken in cycle −2, and read responses for rows 0, 4, 8
       and 12 at the pins in cycles −2 to 1 held its write to cycle 3. B
       reached the pins in cycle 8, and in cycle 7 with three responses.
     - serious
     - A store row counts as written for the store picker in the cycle of its
       write when the write was known a cycle ahead, so the interface needs
       row 0 written by cycle 2, that is one of cycles −2 to 1 without a read
       response for bank 0. Each further response costs a cycle.
     - ``test=latency``, the CR-3 rounds (cycles 6, 5, 5 and 7). A sixth
       response, in cycle 3, gives cycle 8, a listed miss of ``make
       check-review-latency``.
   * - CR-4
     - A younger load's row filled the skid register in cycle −3, and a
       stream was taken to keep it full, putting B's read request in cycle 5.
     - none
     - Not a fault. The load pick register holds while the skid register is
       full, so the skid register empties in the first cycle with the ready
       high, and B is still at the pins in cycle 4. The plan now says so.
     - Not covered yet: a case of ``test=latency`` with the ready low in each
       of cycles −3 to −1.
   * - CR-5
     - Row 4 of slot A was held in the load pick register for a cycle. Keyed
       to the pick cycle, the bypass sent row 5 with row 4's line.
     - serious (wording)
     - The plan keys formation, the step and the write-back to the cycle in
       which a row leaves the pick register, which is what the RTL does.
     - Not covered yet: ``test=review_cr5``.
   * - CR-6
     - A write queue entry whose bank was read twice while it waited showed
       its own parity again when compared only at the head, and would send a
       load row as store data.
     - minor
     - Each entry compares in every cycle from the second after its read, and
       the lost mark stays until the re-read, as the RTL does. The plan says
       so.
     - ``test=tiles`` covers one lost entry. A bank read twice is not covered
       yet: ``test=review_cr1``, whose ready-low stretch reads every bank
       several times.
   * - CR-7
     - The answer check from the tag register to the macro write enables
       needs about 1,030 ps against the 916 ps of the register-to-macro
       budget, about 60 to 80 ps short after the tree.
     - minor
     - The plan gives the path's budget and figure. The RTL change tried for
       it in run 026 was not merged, so the path stays open.
     - Not covered yet: the path's setup at SS on the routed layout with the
       trunk tree.
   * - CR-8
     - The 37.8 um control region holds about 2,600 um\ :sup:`2` at 55 %,
       less than the control units' 2,800 um\ :sup:`2`, to which the final
       revision adds 280 to 600 um\ :sup:`2`. The units spread into the band,
       and the 100 um bound on their loop was not shown.
     - serious
     - The outline is fixed for both revisions (die 388.368 x 129.6 um, core
       384.048 x 125.28 um) and cannot be widened. The control units spill
       into the west end of the bus band, the plan drops the 100 um bound,
       and the loop's timing is judged at sign-off. This stays open.
     - Not covered yet: sign-off setup at SS of the completion to pick paths
       on each revision's routed design.
   * - CR-9
     - The L2 write gate enables missed setup by 67 ps after the tree, with no
       budget showing closure, and the plan gave 47 clock gates where the
       placed netlist has 209.
     - serious
     - The plan gives the budget (about 360 ps for the port buffer, gating
       and 300 um of wire) and two steps within the existing rules, and the
       gate count in the RTL and after copying. The RTL change tried for it
       in run 026 was not merged, so the path stays open.
     - Not covered yet: the ready to gate enable paths at SS and FF on the
       routed layout with the trunk tree.
   * - CR-10
     - A dropped answer counted around the release of a register reset alone
       had no stated outcome.
     - minor
     - The interface states that an event counted in a cycle of the register
       reset is lost, and which cycles those are at each edge.
     - Not covered yet: a case of ``test=resets`` with dropped answers in each
       of the four cycles around the release.

Each counterexample of the protocol models is also a case of ``test=models``,
or, for the forwarding model, of ``test=forwarding``.


Fourth review: the L2 write request output
------------------------------------------

The fourth review covered the change that feeds the L2 write pins from the
head of the write queue (commits ``bfaca17`` and ``a856b3f``). While
``write_parked`` is low the pins show entry 0, with its row taken from its
bank read register through the read crossbar. The head leaves the queue
whenever it is ready and no row is parked, whatever ``l2_wr_req_ready`` says,
and the write request register loads it. A row shown and not taken sets
``write_parked``, and the pins then show the register until L2 takes it.

These cases were worked through without finding a fault. A row refused in its
first cycle and taken in the next keeps its payload, because the register loads
exactly what the pins showed, and the stream loses one cycle. With the ready
toggling every cycle during a 16-row store, every cycle with the ready high
takes a row. The queue fills to three entries after each refusal and skips one
drain read, and no row of the store is lost, since its next read of the same
bank comes four rows later. A row is shown from its bank read register for one
cycle at most, because it leaves the queue in that cycle, so a read that
replaces the register at the end of that cycle does no harm. The release unit
needs only ``write_taken``, because in the cycle after a transfer the write
request register holds the row that was at the pins, shown from the queue or
parked. Holding re-reads while a row is parked leaves no gap. A lost head is
not valid, so no row can be parked while it waits for its re-read, and the
re-read row leaves the queue in the cycle in which it arrives, before another
read can replace it. A core reset with ``write_parked`` high or with the head
shown drops the row at the asserting edge. The valid passes the reset gate
after the select, the flag and the queue are cleared with the core, and no
request is outstanding for that row. The store path keeps the banks' two-cycle
read latency (drain read in cycle 3, read register from cycle 5, pins in cycle
5), and the slot life of L + 24 and both spare cycles follow from it. The write data gates now open
with the pop, which has a whole cycle less the copies' clock lead. Scan shift
and capture are unchanged, since every gate takes ``scan_en`` and
``write_parked`` is an ordinary scan flop.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - WR-1
     - Three new port paths cross the band within the 476 ps that an L2
       output has inside the block. Entry 0's bank field selects 512 crossbar
       multiplexers, its byte range drives the 64 byte enable pins in their
       lanes, and ``write_parked`` selects about 630 outputs. Before wires
       they keep 93.6 ps (select) and 160.2 ps (flag). Entry 0 also drives the
       address and tag pins at the east end, and from there to lane 0 the
       ready took 98.5 and 165.8 ps of buffered wire on run 040's route. With
       entry 0 and the flag placed there, the select comes out about 170 ps
       short and the flag about 100 ps short. Placed mid-band, the select is
       still about 40 ps short. The 2,048 bank read registers in the
       channels now start port paths too, with no figure given for their
       data paths, and run 040's count of port registers within 55.6 ps of
       the mean did not include them.
     - serious
     - Fixed in commit ``e8649c1``. Each group of 16 lanes has its own copy
       of ``write_parked`` and of entry 0's bank field and byte range (60
       flops), loaded by the same terms as the original, and each copy
       selects only its group's data and byte enable pins. The copies carry
       a ``keep`` attribute, and the synthesized netlist has four of each.
       The band crossing moves to the copies' inputs, a whole cycle for the
       entry copies and the ready's input path for the flag copies. The plan
       (*Scan and clock gating*) describes them.
     - On the netlist of ``make synth``, at SS with ideal clocks and no
       wires, the worst slack to ``l2_wr_req_data`` went from 93.6 to
       150.7 ps, to ``l2_wr_req_be`` from 113.6 to 131.1 ps and from the
       parked flags from 160.2 to 199.1 ps. The ready keeps 406.5 ps to the
       flag copies. ``l2_wr_req_valid`` fell from 146.0 to 68.6 ps, because
       ABC now takes it from a buffer tree on the head's ready. Placement has
       not been run with the copies. The output paths with wires, and the
       port register check with the bank read registers counted, are not
       covered yet.
   * - WR-2
     - Parking took about 124 um\ :sup:`2` of cells. After scan replacement
       the final revision's netlist is at 47.51 % (11,028.9 um\ :sup:`2`) of
       the frozen outline's free area, about 117 um\ :sup:`2` over the
       specification's 47 %, to which ``make check-util-final`` holds it.
       The list of pending sign-off misses does not carry it.
     - serious
     - Not fixed in the plan. The final revision needs about 120 um\ :sup:`2`
       back before its drop, more with the copies of WR-1. The forwarding
       logic, measured at 891.7 um\ :sup:`2` against the specification's
       estimate of 280 to 600 um\ :sup:`2`, is the first place to look. Until
       then the miss is listed with its figure.
     - ``make check-util-final`` on the final revision (fails at 47.51 %).
   * - WR-3
     - A younger store's row 5 (bank 1) waits at the head while row 4 is
       parked. L2 takes row 4 in cycle t, and a delivery read of bank 1 in
       cycle t − 1 reaches the read register in cycle t + 1, the first cycle
       in which row 5 may be shown. The plan marks an entry lost when the
       parities differ, but does not say that the mark acts in the cycle of
       the compare. With a registered mark the load row goes out as row 5's
       data.
     - minor (wording)
     - Fixed. The plan (*Read queues*) states that the head is valid only
       while its parity matches in that same cycle, with this case as its
       example. The RTL forms ``write_head_ready`` that way, since
       ``write_entry_gone`` takes the parity compare without a register, so
       the compare lies on the valid output path and within its 476 ps.
     - ``test=tiles``, the parked row case. A two-row store has row 0
       parked and row 1 at the head, and the ready returns 0 to 8 cycles
       after a four-row load's held answer is let go. From 5 cycles on row
       1 is read again and taken 3 cycles after row 0, and the 5-cycle
       round is the one in which the load's row 1 read lands in the first
       cycle after the take. Every write carries its own row.
   * - WR-4
     - The plan says that only CR-1's lost rows, or a further response in
       CR-2, take a store past 7 cycles. A fifth response in CR-3, with a row
       that is a multiple of 4 at the pins in cycle 2, holds B's row 0 write
       to cycle 4 and B's first write request to cycle 8. In CR-1 with the
       younger store's row 1 parked and rows 2 to 4 (banks 2, 3 and 0) lost,
       in place of rows 0 to 3, B's drain read of bank 0 in cycle 4 is
       overwritten by the re-read of row 4 in cycle 7. B's own row is then
       read again, and B reaches the pins in cycle 12, not 10.
     - minor
     - Both cases lie outside the interface's conditions, so no promise is
       broken. The plan says instead that any third response that holds a
       step takes a store past 7 cycles, and the plan and the interface add
       that a re-read in B's bank after B's drain read makes B read its own
       row again.
     - ``test=latency``, a round of CR-3 with a fifth response in cycle 2
       (cycle 7) and a round of CR-1 with the younger store's row 1 parked
       and rows 2 to 4 lost (cycle 6), both within the required 7 cycles
       since the fixes of WR-6.
   * - WR-5
     - Three statements still describe the registered output. The plan's
       *Intake* forms the byte enable mask only at the L2 write request
       register, but the pins take it from entry 0. The plan's *Pipeline*
       gives about four cycles for each row read again, where *Latency
       bounds* and the interface now give three. The interface's *Ports* has
       the write request outputs pass a select between registers, but the
       valid is the head's readiness, formed from entry 0's flags and its
       parity compare, and the byte enables are decoded from entry 0's byte
       range.
     - minor (wording)
     - Fixed. The plan's *Intake* has the mask decoded on the way to the
       pins from each lane group's copy of the head's byte range, and its
       *Pipeline* gives the cost of rows read again (since WR-6, about two
       cycles for all of them together). The
       interface's *Ports* describes how each write request output is
       formed from the queue head or the parked register.
     - A wording fix, so no test of its own.
   * - WR-6
     - The port takes one write in about five cycles from cycle −12 while a
       younger 16-row store Y streams its rows and three loads deliver from
       cycle −10, and it takes every write from cycle 0. The deliveries
       overwrite Y's queued rows in their banks' read registers. Lost rows
       were read again one at a time at the head and below store row writes,
       Y's next row held the store pick register while the queue was full,
       and a re-read could replace B's own drained row. B reached the pins in
       cycles 15 to 18 over twelve rounds, and 18 with eight loads.
     - serious
     - Fixed. While no row is parked, a bank whose read register holds a
       queued write row takes no other read until that row can leave, so
       rows are lost only around a refusal. Every lost write row that is the
       oldest queued row of its bank is read again in the first cycle with
       no parked row. An older ready store takes the store pick register from
       a younger held row. Load reads still pass a reserved bank while a row
       is parked, so a port that refuses never holds up the loads.
     - ``test=latency``, the WR-6 rounds (cycles 5 to 7).

The bench now expects a dependent store in cycle 5, and all twelve runs
pass on commit ``799ffad`` (``signoff run signoff/tou.toml --only
lock,design,bench,coverage,mutants -j 3``). Coverage and mutants are given
in the verification document under *Results*, with the final revision's
under *Final revision bench*.

Before that, on commit ``e8649c1``, the other ten runs passed, with the
assertions that each lane group copy equals its original checked in every
cycle, while ``test=latency`` and ``test=fences`` still expected 6 cycles
and failed on the new 5. The same mutant draw then left one survivor, which
inverts a constant bit in the delivery unit's row count (line 140 of
``rtl/tou_delivery.sv``), and no mutant of that draw falls on the copies.
