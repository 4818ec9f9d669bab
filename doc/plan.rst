Balmhorn-TOU design plan
========================

Balmhorn-TOU is the tile load/store ordering unit of one core's matrix
extension. It takes tile loads, stores and fences from the core's matrix issue
queue, holds each access in a table until the older accesses it depends on have
completed, and then moves its rows between the matrix unit, a 32 KB line buffer
and the core's L2 port. The block is hardened flat as level ``tou`` in ASAP7 at
900 MHz, with sixteen ``fakeram7_64x256`` macros as the line buffer. The table
holds ``ENTRIES`` accesses (parameter in ``rtl/tou_pkg.sv``, 24 in this
revision, 16 to 32 allowed). A slot is one table entry.

The pins, the registers and the behaviour seen at them are fixed in the
Balmhorn-TOU interface document. Here we cover the inside of the block as it is
built, and how it is sized.

The RTL of the base revision is frozen at commit ``588319d``. From there an
RTL change needs a reason from a report, a review or a failing test, and its
commit and run record give that reason. The one change since then feeds the
L2 write pins from the write queue head (commit ``bfaca17``), because
``l2_wr_req_ready`` to the write clock gates was the worst setup path on the
global route of run 040.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Unit
     - Modules
     - Job
   * - intake
     - ``tou_intake``
     - dispatch and allocation registers, legality, line span, stride class,
       quiet window
   * - entry table
     - ``tou_entry_table``, ``tou_dep_matrix``
     - slot fields, allocation and release order, span compare, dependency
       matrix
   * - issue
     - ``tou_picker``, ``tou_issue``
     - readiness, oldest-first load and store pickers, pick registers,
       next-row lines, L2 read request, store row steering
   * - line buffer
     - ``tou_line_buffer``, ``tou_buffer_bank``
     - four banks of four macros, bank arbiter, bus registers, read queues,
       write and read crossbars
   * - release and delivery
     - ``tou_release``, ``tou_delivery``
     - L2 answer check, completion flags, in-order release, load row delivery
   * - registers
     - ``tou_axi_regs``
     - AXI4-Lite slave, configuration, status and event counters
   * - wrappers
     - ``tou_clock_gate``, ``tou_reset_sync``, ``tou_sram_64x256``
     - the only places where an ICG, a reset synchronizer or a macro is
       instantiated

The control units (entry table, matrix and pickers) are the hard part for
timing. The line buffer is the hard part for routing.


Pipeline
--------

Cycle 0 is the cycle in which the event is at the pins. Each column is one
``clk`` cycle, and an entry names the work done in that cycle, ending in the
register it loads.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Path
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - dispatch to table
     - dispatch register
     - span, legality, early span compare, allocation register
     - late span compare, allocate, write matrix row
     - entry live, can be picked
     -
     -
     -
   * - answer to dependent load's request
     - input registers
     - answer check, count, completion register
     - column mask, readiness, load pick register
     - line formation, request register
     - at pins
     -
     -
   * - answer to dependent store's request
     - input registers
     - answer check, count, completion register
     - column mask, readiness, store pick register
     - bank arbitration, SRAM read
     - depth select, bank read register
     - queue head through the read crossbar at pins
     -
   * - read response to matrix unit
     - input registers, bank claim
     - answer check, bank write, row answered
     - delivery pick register
     - bank arbitration, SRAM read
     - depth select, bank read register
     - queue head, read crossbar, load row register
     - at pins
   * - store row to L2
     - store row register
     - bank write, row counted, store pick register
     - SRAM read
     - bank read register
     - at pins
     -
     -

The answer that completes an access may be a read response or a write
acknowledgment, and both take the same path to the completion register. A
dependent load's first request is at the pins in cycle 4 and a dependent
store's, with its data, in cycle 5, against the required 5 and 7. The
dependence may be direct or through a fence (see the row copy under
`Ordering`_). The interface document lists, under *Latency*, the conditions at
the pins under which these bounds hold, and the testbench asserts the bounds
under them. Inside the unit the store figure needs four things. Row 0 of the
store must be in the line buffer by cycle 1, the store pick register must be
free in cycle 2, bank 0 must not be taken by a read response in cycle 3, and
the write path must hold no row of another store that has to be read again
(see `Read queues`_). Each cycle that one of these is late costs the store a
cycle, and rows read again ahead of it cost about two cycles together (see
`Latency bounds`_).

An independent load offered at the dispatch pins in cycle 0 is live and picked
in cycle 3 and reaches the L2 pins in cycle 5. A store row taken from the
matrix unit in cycle 0 can be requested from L2 in cycle 4 at the earliest.

The stalls are the two L2 request readies, ``mx_ld_ready``, a store waiting for
its rows from the matrix unit, a full table or a full intake (``dsp_ready``
low, and also while ``CTRL.ACCEPT`` is clear or the quiet window runs), a full
read queue and the bank arbiter. There are three bypasses:

* Columns whose completion is registered are masked out of readiness, out of
  the set rule at allocation and out of the fence rows that a new entry copies.
* The early half of the span compare takes the entry being allocated in the
  same cycle from the allocation register rather than from its slot.
* Line formation takes the stepped line straight from the step adder when a
  row of the same slot left the pick register in the cycle before, and from
  the registered stepped line when one left two cycles before.


Intake
------

The intake is a two-entry buffer. At the edge that ends cycle 0 the dispatch
register takes the instruction from the pins. In cycle 1 the intake checks
legality and works out the last line of the span,
``(base >> 6) + dsp_rows * (stride >> 6)`` (``dsp_rows`` being rows minus 1),
and loads the allocation register. The span is a 4-by-26-bit multiply and a
42-bit add, and a carry out of bit 41 makes the access illegal. In the same
cycle the intake finds out whether ``stride >> 6`` is 2\ :sup:`k` with k of 1
or more, and k, which the span compare needs. The entry table allocates from the
allocation register in cycle 2. The first and last byte of the row are kept as
two 6-bit numbers up to the head of the write queue. The byte enable mask is
decoded from the head's byte range on the way to the L2 write pins, in each
lane group from that group's own copy of it (see `Scan and clock gating`_),
and the write request register keeps the decoded mask of a parked row.

``dsp_ready`` comes from a flop. It is computed for the next cycle and is low
only when both stages will hold an instruction and the table will have no free
slot, or while ``CTRL.ACCEPT`` is clear or the quiet window runs. So with the
table full two instructions can wait in the intake, and the next one waits at
the pins.

The quiet window counter is loaded from ``QUIET`` while the core reset is
asserted and counts down from the first cycle after it. ``dsp_ready`` stays low
until the count is 0 (see `QUIET window and generation bits`_).


Ordering
--------

Entry table and dependency matrix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slots are allocated at the tail of a circular order and released at its head,
so a slot's distance from the head is its age. Each slot keeps the fields of
its instruction (kind, legality, tag, first and last line, stride in lines and
its class, first and last byte, row count, and for a fence the two
younger-scope bits). These are written only at allocation, behind one clock
gate per slot. The generation bit lives here too. The per-slot state that
changes (next-row line, row counters, awaited and answered rows, completion
flag) lives in the units that change it.

The dependency matrix has one set-reset flop for each ordered pair of slots.
Bit E of row N is set when N must wait for E, and column E is cleared when E
completes. This is the bit-matrix scheduler discussed in *tomasulo algorithm
and reorder buffers for parallel vector engines / SIMD* (comp.arch, the posts
on the function-unit dependency matrix). The diagonal is never read, so
synthesis removes it and leaves 552 flops at 24 entries. We leave its
placement to the placer, because *coriolis2 experiment layout for Dependency
Matrices* (Libre-SOC bug tracker, comment 11) found that hand-arraying such a
matrix gained little over automatic placement.

Set rule
^^^^^^^^

At allocation (cycle 2) the new entry N is compared with every live older
entry E. Entries whose completion flag is set are skipped, and that includes an
entry whose completion was registered at the edge before. Illegal instructions
set no matrix bits, no other entry sets a bit against them, and fences do not
count them. An instruction with ``dsp_op`` of 3 enters the table as an illegal
fence with an empty scope, so its completion is registered in the cycle after
its allocation.

For two legal loads or stores, N sets bit E when at least one of them is a
store and their line spans may share a line. Two loads are never ordered. Spans
are compared as intervals, ``[base line, last line]``, with one refinement.
When both strides are the same power of two in lines (2\ :sup:`k` with k of 1
or more) and the two base lines differ in their low k bits, the accesses share
no line and no bit is set. This is exact, not just conservative. With the same
stride and equal low bits, the later of the two base lines is one of the other
access's lines whenever the spans overlap.

The compare is split over two cycles, so that the span adder and the compare do
not fall in the same cycle. In cycle 1 the new base line is compared with each
slot's last line, and the side-by-side refinement is checked, since both need
only the base line and the stride class. The result is registered. In cycle 2
each slot's base line is compared with the new last line, which the allocation
register now holds. The instruction ahead, which the table allocates in cycle
1, has no fields in its slot yet, so its early half is taken from the
allocation register instead.

A fence N sets bit E for older loads when scope bit 0 is set and for older
stores when scope bit 1 is set. It sets no bit for older fences.

An entry that a live older fence F covers does not set a bit for F. It ORs F's
row into its own instead. F covers younger loads when its scope bit 2 is set,
younger stores when bit 3 is set, and all younger fences. The entry then waits
for what F still waits for, plus its same-line bits, and F adds no registered
completion in between. Because a younger fence also copies the row, chains of
fences collapse in the same way. The copied row is masked by the completion
flags like the direct bits, so a set and a clear of one matrix bit never fall
in the same cycle.

Worked examples
^^^^^^^^^^^^^^^

All strides below are 1,024 bytes, 16 lines, so k = 4.

*Same tile, overlapping.* Store S at ``0x10000`` with 16 rows covers lines
``0x400``, ``0x410`` up to ``0x4F0``. Load L at ``0x10400`` with 4 rows covers
``0x410`` to ``0x440``. The spans overlap and the base lines agree in their low
4 bits, so L sets bit S. L's row 0 is S's row 1.

*Tiles side by side.* Stores S1 at ``0x10000`` and S2 at ``0x10040``, 16 rows
each, have spans ``[0x400, 0x4F0]`` and ``[0x401, 0x4F1]``. These overlap as
intervals, but the base lines differ in bit 0, so S2 sets no bit. Without the
refinement each store of such a run would wait a full L2 round trip for the
one before, about 0.04 rows per cycle.

*Different strides.* A store with a 1,024-byte stride and a load with a
2,048-byte stride whose spans overlap are ordered, even if they touch no common
line. We accept this, since the refinement only covers the common case of
equal strides.

*Through a fence.* Store S to line X, fence F with scope ``0b0110`` (older
stores, younger loads), then load L to line Y. F sets bit S. L is covered by F,
so it copies F's row and also has bit S, with no bit for F. If S's last
acknowledgment is at the pins in cycle 0, S's completion is registered in
cycle 1, L is picked in cycle 2 and its request is at the pins in cycle 4. Had
L waited for F, F would complete one cycle later and L's request would be at
the pins in cycle 5, using up the bound.

Stride 0
^^^^^^^^

A multi-row store with stride 0 writes one line once per row. Its rows are
requested in row order, but the L2 port may apply them in any order, so any
one of the rows may remain in the line. We do not order them, and the reference
model accepts each outcome.


Completion and picking
----------------------

A load completes when the read responses of all its rows have arrived, a store
when all its write acknowledgments have arrived, a fence when its row is empty,
an illegal store once its rows have been taken and discarded, and an illegal
load once its rows of zeros have been delivered. The completion is registered
in the flag of its slot. In the next cycle the slot's column is masked out of
all rows, readiness is recomputed from the masked rows and the pickers choose,
so a dependent released by that completion is picked in the same cycle. The
column flops themselves clear at the end of that cycle.

A legal load is a candidate for the load picker when its masked row is empty
and it has a row left to request. A legal store is a candidate for the store
picker when its masked row is empty and its next row has been written into the
line buffer. Each picker takes the candidate nearest the head of the circular
order. A slot whose only remaining row is already in its pick register is left
out, and a slot that is in the pick register offers the row after that one.

Pick registers
^^^^^^^^^^^^^^

Each picker loads a pick register with the slot, the row number and the
generation bit. The register moves on only when its row does, and while it
holds, the picker's choice is not taken, so no younger slot is picked ahead of
the held row:

* The load pick register moves into the L2 read request register, or into its
  skid register when the request register is stalled. It holds while the skid
  register is full. The pick stage therefore waits on a flop and not on
  ``l2_rd_req_ready``.
* The store pick register is the drain read. It holds while its bank is taken
  by a read response, while the write queue is full, or while its bank's read
  register holds a queued write row (see `Read queues`_). An older store that
  becomes ready meanwhile takes the register from the held row, which was not
  counted and is picked again later. The picker shows that the new slot is
  older when the held slot still has a row to offer, and only then does the
  register change hands, so a younger store never displaces an older one.

A slot's row counter steps when its row leaves the pick register. A store row
counts as written, for the store picker, already in the cycle of its write when
the line buffer knew of that write a cycle ahead, which it does whenever
neither a response nor a drain read was due in the row's bank. The row can
then be drained in the cycle after its write.

Next-row lines
^^^^^^^^^^^^^^

Each slot keeps the line of its next row, set to the base line at allocation.
While a row is in the pick register, line formation selects its slot's line
for the L2 read request or the store's write request, and the line is used in
the cycle in which the row leaves the pick register. One adder per channel
then adds the stride in lines in the following cycle into a register, which
is written back to the slot in the cycle after that, so there is no
multiplier and no per-slot adder in the issue path, and the adder drives only
the request, skid, step and stepped-line registers rather than all 24 slots.

Every step of this is keyed to the cycle in which a row leaves the pick
register, not to the cycle of its pick, since a held pick register puts the
two apart. When a row of the same slot left in the cycle before, its stepped
line has not reached the slot yet, and formation takes it from the adder.
When one left two cycles before, formation takes it from the stepped-line
register. Otherwise it takes the slot's own line. For example, let row 4 of
slot A be picked in cycle p and held in p + 1 while the skid register is
full. Row 3 left in cycle p, so in p + 1 the adder holds row 4's line, and in
p + 2 the stepped-line register does. Row 4 leaves in p + 2 with that line,
row 5 is picked at the end of p + 2, and in p + 3 the adder steps row 4's
line into row 5's.
The adder's first version wrote every slot directly and missed placed timing
by 216 ps at the slow corner (run 008); the register took the adder's fanout
from 26 loads a bit to four (run 009).

L2 read request
^^^^^^^^^^^^^^^

The request register drives the ``l2_rd_req_`` pins. A skid register takes a
formed request while the request register is stalled, and the request register
takes from the skid register first when it frees up. With
``l2_rd_req_ready`` low, three rows can stand in the read path (request, skid
and pick registers), and a stream continues at one row per cycle once ready
returns. Because the pick register holds while the skid register is full,
the skid register is empty from the cycle after the ready returns, so a
younger load's stream never keeps it full ahead of a dependent load.


L2 answers
----------

A row counts as requested once L2 has taken its request at the pins. Each slot
keeps a bit per row for a request taken and not yet answered, and a bit per row
for an answer applied. An answer to a row that was picked but not yet taken is
therefore stale. The request transfer is registered at the pins, so a row is
marked in the cycle after L2 takes it. That is early enough, because its
answer is at the pins one cycle after the transfer at the earliest and is
checked in the cycle after that.

Read responses and acknowledgments are registered at the pins with their
tags, and checked in cycle 1. An answer is applied when its tag names a live
slot of the right kind and generation and a row that the slot awaits. A match
applies the answer and counts it, and a miss drops it and counts it in
``STALE_COUNT``.

A read response also claims its bank, from the two low row bits of its tag at
the pins. The claim is registered in cycle 0 and takes the bank in cycle 1
before the check is known, so the bank arbiter works from flops alone. Only
the macro write enable waits for the check, and a stale response therefore
idles its bank for a cycle but never writes. A copy of the claim drives the
write data select of the banks, to keep the 512 multiplexers of each bank off
the control paths.

For example, let slot 5 be a load of generation 1 waiting for row 6, and L2
return tag ``0x0B6`` (slot 5, generation 1, row 6) in cycle 0. At the end of
cycle 0 the tag is registered and bank 2 is claimed. In cycle 1 we find slot 5
live, a load of generation 1 and awaiting row 6, so bank 2 writes index 21.
Had slot 5 already had its row 6, bank 2 would sit idle in cycle 1 and the
response would be counted as stale.


Line buffer
-----------

Organization
^^^^^^^^^^^^

A ``fakeram7_64x256`` is a single-port macro of 64 words of 256 bits,
33.25 um wide and 46.8 um deep, with all signal pins on its west edge on M4.
Its Liberty view is typical only, with 218 ps clock to output and 50 ps setup
and hold.

A bank is four macros, two side by side for bits 255:0 and 511:256 of a row
and two deep, giving 128 rows of 64 bytes. The four banks hold 512 rows, enough
for 32 slots of 16 rows. Row r of slot s is placed in bank r mod 4 at index
4s + r div 4. Index bits 5:0 address the macro and bit 6 selects the depth
macro. For example, row 6 of slot 5 is in bank 2 at index 21, and row 13 of
slot 20 is in bank 1 at index 83, which is address 19 of the second depth
macro. Consecutive rows of one access go to consecutive banks, so a stream of
one row per cycle visits each bank once in four cycles. Indices from 4 x
``ENTRIES`` up stay unused (96 to 127 at 24 entries).

Each bank's output is registered once, after the select between its two depth
macros and ahead of the read crossbars. That is 4 x 512 = 2,048 read register
bits, half of the 4,096 that a register per macro would take. A read in cycle
c shows in the read register from cycle c + 2 and stays there until the next
read of that bank replaces it.

The four 512-bit buses each have a register at the block edge: the store row
and read response inputs, and the L2 write request and load row outputs. Each
is clock-gated in four groups of 16 lanes.

Bank priority
^^^^^^^^^^^^^

Each bank does one access per cycle. The arbiter works per bank from flops
alone, and the requesters, in priority order, are:

1. L2 read response writes. The L2 port has no back-pressure, so a response
   takes its bank in the cycle after it arrives and needs no queue.
2. Store drain reads. These carry the store latency bound.
3. Store row writes from the matrix unit.
4. Re-reads of a row that a read queue lost, write queue first.
5. Load delivery reads.

Drain reads, and while no row is parked also load re-reads and delivery reads,
skip a bank whose read register holds a queued write row (see `Read
queues`_).

Store row writes come before delivery reads so that ``mx_st_ready`` can be
worked out a cycle ahead with a single 512-bit store row register. Only a
response or a drain read can hold back the held row's write, and both are
known a cycle early, the response from the pins and the drain read from the
store pick. ``mx_st_ready`` is therefore high in a cycle only when a store in
the table still waits for rows and any row held in that cycle will leave the
register at its end.
With delivery ahead of store writes, the prediction would need the delivery
decision as well, or a second store row register.

Store rows fill the oldest store in the table that still waits for rows. The
register holds the slot and row number with the data, and the row is written
in the next cycle unless a response or drain read takes its bank. An illegal
store's row is dropped from the register without a write.

At one row per cycle each row costs one write and one read, so the banks are
busy about half the time on average.

Read queues
^^^^^^^^^^^

Each output, the L2 write request and the matrix unit load row, keeps a
three-entry queue of its reads in read order. A read pushes an entry with the
row's bank, index and the rest of its request (line, tag and byte range for a
write, load tag, row number and last flag for a load). The row itself waits in
its bank's read register until it leaves the queue through the read crossbar.
A drain or delivery read is made only when its queue has room. Three entries
keep a stream at one row per cycle, since a row read in cycle c leaves the
queue at the end of cycle c + 2 at the earliest.

The two queues differ in how a row leaves. The L2 write pins show the head of
the write queue straight from its bank's read register, with the line, tag
and byte enables of entry 0. The head leaves the queue in the cycle in which
it is shown, whether L2 takes it or not, and the write request register loads
it at the end of that cycle. If ``l2_wr_req_ready`` was low, the row is
parked. A flag set from valid and not ready switches the pins over to the
register until L2 takes the row, and no row leaves the queue while it is set.
``l2_wr_req_ready`` thus reaches only that flag and the release unit's
transfer register, and no clock gate or queue entry waits for it. Because the
pop does not depend on the ready, the write queue shifts in the cycle of its
pop, and it is full only with three entries. A parked row and three queue
entries are the most that the write path holds.

The load row register takes the head of its queue when it is empty or being
taken, so ``mx_ld_ready`` reaches the pop of the load queue. That pop is
registered, the entries shift a cycle later, and until the shift the next row
is taken from entry 1. ``mx_ld_ready`` therefore reaches only the load row
register, its clock gates and the pop flop. The queue counts a registered pop
as room when it decides whether a read may be made, so the delay costs no
throughput.

While the port takes rows, a bank whose read register holds a queued write row
takes no other read until the row can leave. That is the cycle of the pop for a
landed head, and the cycle of the read for an entry that is due to be the head
when it lands, since a read lands two cycles after it is made. Drain reads
always wait so, and no two write entries share a bank unless a refusal came
between them. Load reads wait only while no row is parked, so a port that
refuses for a long time never holds up the loads, and the write rows that they
overwrite meanwhile are read again afterwards. Load queue rows reserve nothing.

A lost row is found by parity. Each read flips a parity bit of
its bank, every queue entry keeps the parity that its own read gave, and the
bank remembers the parity of the last read that reached its read register. When
the two differ, a later read of the same bank has overwritten the row, and the
entry is marked lost. An entry read in cycle c compares in every cycle from
c + 2, when its own row is in the read register, and the mark stays until the
entry is read again. The compare acts in the cycle in which it is made. A
queue head is ready, and the write queue's head valid at the pins, only while
its parity matches in that same cycle, and the mark only carries a mismatch
into later cycles (``write_head_ready`` takes the compare directly).
Comparing only at the head would miss a row whose bank was read twice since,
because the parity is then back at its old value. A lost load head is read
again once the load row register is empty, and lost load entries behind it as
they reach the head. In the write queue every lost entry that is the oldest
queued row of its bank is read again as soon as no row is parked, all in the
same cycle if their banks are free, so three lost rows cost about two cycles
together rather than three each. Rows of an illegal load read no bank and are
never lost.

For example, store row 5 (bank 1) is read for the write channel while
``l2_wr_req_ready`` is low and row 4 is parked, and it waits in bank 1's read
register. A delivery read of bank 1 two cycles later replaces it, so the write
queue marks the entry lost. In the cycle after L2 has taken the parked row,
the entry is read again together with any other lost entry, and it is at the
pins two cycles later.

The same-cycle compare matters when the replacing read lands just as the head
could be shown. Row 5 waits at the head while row 4 is parked, and L2 takes
row 4 in cycle t. A delivery read of bank 1 made in cycle t − 1 reaches the
read register in cycle t + 1, the first cycle in which row 5 could be shown.
Row 5's compare fails in that cycle, so it is not valid and is read again. A
mark registered from the compare would have let the load row go out as row
5's data.


Delivery and release
--------------------

Load rows are delivered per load. The delivery picker takes the oldest load
whose next row to deliver has been answered, and registers the slot, row, tag
and last flag in the delivery pick register. That register is the delivery
read. It holds while its bank is taken by a higher requester or the load queue
is full, and the picker's choice waits with it. An illegal load's rows count as
answered and go into the queue as zeros without a bank read. ``mx_ld_tag``
names the load, so rows of different loads may interleave, and a load that
waits for a store does not hold back another load. The matrix unit's take is
registered before the row is counted, so ``mx_ld_ready`` meets a flop. A load
whose last row was taken at the edge before is already treated as delivered,
so release is not held back by the extra register.

Slots are released in allocation order, at most one per cycle, when the slot
at the head has completed and, for a legal load, all its rows have been
delivered. The release report (``dsp_done_valid`` with the tag and the error
bit) is at the pins in the next cycle, and the slot is free again in that same
cycle, so an instruction waiting in the allocation register takes it then and
is live in the cycle after.

Why delivery is per load
^^^^^^^^^^^^^^^^^^^^^^^^

With delivery in allocation order the unit can deadlock. Dispatch S (store to
line B, its data computed from L'), then L (load from B), then L' (load from
A). L waits for S through the matrix, S waits for its rows, the matrix unit
needs L' to compute them, and L' would only be delivered after L. Per-load
delivery lets L' pass L. It cannot help when L' is itself ordered after S (if
it also reads B, or a fence orders it), which is why the dispatch contract
below exists. With both in place, a load that waits for a store does not delay
the delivery of any other load, and no wait cycle is left between the table and
the matrix unit.

The matrix unit contract is stated in the interface document. In short:

* A store is dispatched only after every load whose result its rows depend
  on, so the loop above cannot form through the matrix.
* ``mx_st_valid`` for a store's rows may wait only for the delivery of loads
  dispatched before that store.
* ``mx_ld_ready`` does not wait for the delivery of another load or for the
  unit to take store rows, and a load is dispatched only when its destination
  may be overwritten. Dispatch load P, then store Q whose data is computed
  from P, then load R into the tile register that Q stores from. If the matrix
  unit held ``mx_ld_ready`` low for R's row until Q had read that register,
  R's row would block the only load port while Q waits for P, whose rows
  cannot get past R's (review SR-4).


Registers
---------

The AXI4-Lite slave runs on ``axi_clk``. Its paths to and from the core logic
are ordinary paths within one clock tree (see `Clocks`_), so no synchronizer is
needed there. The handshake and the configuration registers are clocked by
``axi_clk``. The event counters are clocked by ``clk``, because an event lasts
one ``clk`` cycle and ``axi_clk`` sees only every other edge. Each counter adds
at most one per ``clk`` cycle, except ``STALE_COUNT``, which adds two when a
read response and an acknowledgment are both stale in one cycle. A counter
clear is a flop on ``axi_clk`` that lasts a whole ``axi_clk`` cycle, so it
holds the counter at 0 over both ``clk`` edges of that cycle.


Clocks and resets
-----------------

Clocks
^^^^^^

``clk`` enters on the west edge. ``axi_clk`` is ``clk`` passed by one ICG whose
enable is ``axi_clk_phase`` registered once. The clock controller drives
``axi_clk_phase`` high in alternate ``clk`` cycles, and a high sample at
``clk`` edge n makes edge n + 1 a rising edge of ``axi_clk``. The register
domain is thus a gated branch of the core clock tree. Its crossings to the core
are ordinary synchronous paths of one tree, timed at one ``clk`` period with no
timing exception.

Inside the flow the crossings need sessions of their own. The flow's repair
sessions load both corners, and with both loaded the timer gives ``axi_clk``
the slow corner's latency up to its gate at the fast corner as well, so hold
on the crossings reads up to 300 ps short at FF. The flow's constraints
therefore leave hold on the crossings out of those sessions. It is repaired
instead with one corner loaded and the functional constraints, as sign-off
times it, in a stage after the global route (``make grt-hold``), and, when
the repairing ECO runs (``TOU_ECO_REPAIR=1``), again on the routed wires ahead
of the ECO's own repair; that ECO's router does not fit in 47 GB on this
design (run 048), so by default the crossings are repaired at global route
only, and sign-off's crossings group judges them on the routed layout. Each
repair runs at FF and then at SS, and a crossing that is still short of hold
or setup at either corner stops the flow. Only the crossings are repaired
there, because a buffer placed with FF alone loaded cannot be held against
setup at SS. On the base's global route of run 049 the crossings had
-5.7 ps of hold at FF, and the stage added 45 cells for the 10 ps margin,
after which they keep 9.7 ps at FF and 39.7 ps at SS.

The phase register has no reset, so ``axi_clk`` keeps following its phase input
through both resets. In shift mode the ICG's test enable passes all ``clk``
edges.

Resets
^^^^^^

Each reset pin has a ``tou_reset_sync`` of two flops in its domain. Neither
flop has an asynchronous clear, so the internal reset is asserted at the second
edge at which the pin is sampled low and released at the second edge at which
it is sampled high. Assertion and release both happen on clock edges (review
SR-3), and the domain clock must run while its reset is held. The control
flops of each domain reset synchronously from the synchronizer output, so every
flop is a plain D flop that scan can replace. Data and field registers (slot
fields, bus registers, pick and queue payloads) have no reset, and neither has
the phase register. The ready and valid outputs of a domain pass an AND gate
with its internal reset after their output registers (``l2_wr_req_valid``
after its select between the write queue head and the parked row), so they
fall in the cycle in which the reset is asserted rather than at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect of this reset alone
     - First cycle after release
   * - ``rst_n`` (core)
     - Table, matrix, counters, flags, intake, issue, read queues and delivery
       state are cleared and the generation bits go to 0. Outstanding L2
       requests are forgotten. Macro contents are left, since the row bits are
       cleared. In the final revision the hold on a forwarded store's slot
       ends with the live bits it is formed from. Registers, the register
       port and ``axi_clk`` run on.
     - The quiet window counter starts from the ``QUIET`` register and holds
       ``dsp_ready`` low until it expires. With ``QUIET`` at 0 a dispatch in
       that cycle is accepted. The ``mx_`` and ``l2_`` ports work normally.
   * - ``axi_rst_n`` (register)
     - Configuration registers return to their reset values (``ACCEPT`` 1,
       ``QUIET`` 1,024, ``FWD_ENABLE`` 0) and the counters clear. An open AXI
       transaction is lost. The core keeps its traffic going, and loads that
       already forward keep doing so.
     - The register port sees a request at the first ``axi_clk`` edge after
       the release edge and transfers it at the next one.

L2 answers that arrive while the core reset is asserted are ignored. Those
that arrive during the quiet window find their slot free, so they are dropped
and counted in ``STALE_COUNT``.

QUIET window and generation bits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The L2 tag carries a generation bit per slot, toggled at each allocation. One
bit cannot tell an old response from a new one after a core reset, which is why
the quiet window exists (review SR-2). In one example, 24 fences pass through
the table straight after a reset and a load then takes slot 0 with the
generation it had before the reset. In another, two resets fall within one L2
round trip. The ``QUIET`` register (default 1,024 cycles) must be at least the
L2 port's longest response time of 1,000 cycles. Dispatch is then held until
all answers to requests made before the reset have arrived and been dropped,
and only then can a slot be allocated again. With that guarantee the generation
bits are reset with the rest of the core state, and the L2 tags after a reset
are known.


Scan and clock gating
---------------------

The design is full scan. After synthesis the flow replaces each functional
flop by the ASAP7 ``SDFH`` flop of the same size and threshold voltage, and
leaves its SE and SI pins open. After global placement it stitches the flops
into 16 chains of equal length, within one flop, and drives SE from
``scan_en`` through one ``BUFx4_ASAP7_75t_L`` for every 32 flops. The flops
are taken clock group by clock group (the flops behind one clock gate, and
those on the bare clock), groups west to east by their mean position, and by
location within a group, so that a scan link seldom crosses between branches
of the clock tree. Stitched by location alone, the links between branches
left 2,600 hold misses at FF after the tree (run 010); stitched by group, hold
repair needed 4,926 buffers where it had used 9,890 without finishing
(runs 011 and 012). An ``SDFH``
cell has only an inverting output, so a chain stitched from QN to SI inverts
the shifted data at each flop, and the expected ``scan_out`` pattern depends on
the parity of the chain length. A reset synchronizer's first stage is at
neither end of a chain, so that a flop sampling an asynchronous pin does not
also take ``scan_in`` or drive ``scan_out`` directly. Shift runs on ``clk`` at
100 MHz.

There are 47 clock gates in the RTL, all through ``tou_clock_gate``. Before
the tree the flow copies 10 of them (the L2 write data and payload gates and
the bank read gates) into 162 more, so the placed netlist has 209 (run record *Read gates and
the hold misses at global route*).
The 47 are:

* one per slot on the slot fields, which are written only at allocation
* one each on the dispatch and allocation registers
* four on each of the store row, L2 write data and load row registers, one
  per group of 16 lanes. The L2 read response register has no gate: it takes
  the data pins every cycle, since a response is written to its bank in the
  next cycle, and a gate enabled from ``l2_rd_rsp_valid`` missed setup by
  16 ps after the tree (run 012), because a gate's clock pin is ahead of its
  registers by its own subtree. The L2 write data gates open with every
  pop of the write queue, which does not wait for ``l2_wr_req_ready`` (see
  `Read queues`_). Before the tree, the flow copies
  the L2 write gates and the bank read gates by place so that no copy clocks
  more than 16 registers, which puts each copy at leaf level near its
  registers (runs 020 and 022). A gate's registers are parted first where
  they lie more than 15 um apart, so that no copy clocks registers in two
  channels: halved by count alone, such a copy got a long clock wire that
  the global route detoured, and its registers came up to 250 ps late
  (runs 033 to 035).
* one each on the payload of the L2 write request and the load row registers
* one on each bank's read register
* one each on the L2 read request and skid registers
* the ``axi_clk`` gate

Until the write pins were fed from the queue head, the L2 write gates took
``l2_wr_req_ready`` into their enables, because a gate had to open in the
cycle in which the port took the register. That input path keeps 476 ps
inside the block at SS (1,111 − 600 − 35), it crossed the band to the gate
copies of lane group 0 at the west end, and the copies' clock pins led the
register mean by about 166 ps. On the global route of run 040 it was the
worst setup path at SS, 158.2 ps short. A second register on each output
(run 026) took the ready off the gates but cost 1,692 flops and about four
points of the outline's free area, and it was not taken. Parking costs a
select per output bit, about 124 um\ :sup:`2` of cells in the synthesized
netlist, and the ready now ends at two flops.

The budget moves to the outputs. A row shown from the queue goes from its
bank read register through the read crossbar and the parked row's select to
the pins, and its line, tag and byte enables come from entry 0, all within
the same 476 ps. The bank read registers therefore start port paths, and
sign-off's 55.6 ps port window applies to them as well.

With one register each, entry 0's bank field would select all 512 crossbar
multiplexers, its byte range would drive all 64 byte enables, and the parked
flag would select about 630 outputs, all spread along the 384 um band. On
run 040's route the ready took about 264 ps of buffered wire to cross that
band. So each group of 16 lanes has its own copy of the parked flag and of
entry 0's bank, first byte and last byte (15 flops a group, 60 in all),
loaded by the same terms as the original. A copy drives only its group's 128
data and 16 byte enable outputs, and the band is crossed on the copies'
inputs, in a whole cycle for the entry copies and on the ready's input path
for the flag copies. The original flag still selects the line and tag, forms
the valid and holds the pop and the re-read. Entry 0's own byte range has no
load left, and synthesis removes it. Yosys merges equal registers, so the
copies, the original flag and the entry bank fields carry a ``keep``
attribute, and the RTL asserts that every copy equals its original.

The table gives the worst slack of these paths, timed with ``tou_func.sdc``
at SS on the netlist of ``make synth``, with ideal clocks and no wires
(OpenSTA outside the flow), before the copies (commit ``bfaca17``) and with
them (commit ``e8649c1``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Slack before (ps)
     - Slack with copies (ps)
   * - to ``l2_wr_req_data``
     - 93.6
     - 150.7
   * - to ``l2_wr_req_be``
     - 113.6
     - 131.1
   * - to ``l2_wr_req_valid``
     - 146.0
     - 68.6
   * - from a parked flag to any write request pin
     - 160.2
     - 199.1
   * - from ``l2_wr_req_ready``
     - 418.8
     - 406.5

The data and byte enables now start at a copy in their own group. The valid
has lost 77 ps although its logic is unchanged. The head's ready also feeds
the pop's enables, which the entry copies have grown by 42 loads, and ABC now
takes the valid from the second level of the buffer tree on that net. ABC
maps against the whole period and does not see the output budget, and the
floorplan's repair step, which finds no setup violation, leaves the tree as
it is. No placement has been run with the copies, so none of these figures
includes wires, and the output paths with wires remain to be measured.

The test enable of every gate is ``scan_en``, so all gates pass all edges
during shift and work as in functional use during capture. ``scan_mode`` is
held high with ``scan_en`` in shift mode, and no logic reads it in this
revision.


Floorplan and clocking
----------------------

The core is a rectangle about three times as wide as deep, sized so that the
base netlist after scan replacement fills 43 % of the core area outside the
macros. Utilization here always means standard-cell area (without fill, taps
and decaps) over core area minus macro area. The outline was derived from the
frozen netlist, as worked out under `Outline and utilization`_, and is fixed
from then on for both revisions: ``flow/scripts/outline.tcl`` sets it and
reports the utilization of whatever netlist it is given.

::

                         lanes 0 to 31           lanes 32 to 63    mx_, l2_
   +-------+---------------------------------------------------------------+
   |       | north band: bus registers, read queues, read crossbars        |
   |control+---------------+---------------+---------------+---------------+
   |region |  0L  ||  1L   |  2L  ||  3L   |  0H  ||  1H   |  2H  ||  3H   |
   |       |      ||       |      ||       |      ||       |      ||       |
   |       |  0L  ||  1L   |  2L  ||  3L   |  0H  ||  1H   |  2H  ||  3H   |
   +-------+---------------+---------------+---------------+---------------+
     west        pair 0          pair 1          pair 2          pair 3

   nL, nH: low or high 256 bits of bank n, one depth macro in each row
   ||: pin channel shared by the two columns of a pair

The sixteen macros stand in two rows of eight along the south edge, flush with
it, as four pairs of columns. A column holds the two depth macros of one bank
half. The south row sits on the core edge and the north row on the first
2.16 um step clear of it, since rows and M4 tracks meet again every 2.16 um,
so the macro field is 94.32 um deep. In each pair the west column is mirrored
(``MY``), so the pins of both columns face a shared 20 um channel, which holds
that pair's write multiplexers, depth selects and read registers. The pairs
abut one another, and pair 3 ends at the east core edge. Pairs 0 and 1 (west)
hold the low 256 bits (lanes 0 to 31) of banks 0 and 1 and of banks 2 and 3.
Pairs 2 and 3 hold the high 256 bits (lanes 32 to 63). Lanes are placed over
their pairs, so a lane's bits descend into two channels about 80 um apart and
do not cross the die.

The channel width is set by routing, not by cells. Each column sends about
512 nets up or down past the north row (the write data of the south macro
and the depth-selected read data), so a channel carries about 1,000 vertical
nets. A 14 um channel holds about 700 vertical tracks on M3, M5 and M7 after
the reserve, and the rest had to step out over the macros on M6, the only
layer that runs east to west there. Global routing then overflowed on M6
just over the macro edges beside the channels. At 20 um the channels took
the vertical load and the overflow of a short global route fell from 1,850 to
410 tracks (run 019).

The band between the macro field and the north edge holds the bus registers
under their lanes, the read queues and the read crossbars. The ``mx_`` and
``l2_`` handshake, tag and address pins sit at the east end of the north edge,
over pair 3. The control units are placed at the west end next to the
dispatch and register pins. The control region west of the macro field is
about 38 um wide, and at 55 % it holds about 2,600 um\ :sup:`2` of cells,
less than the entry table, matrix and pickers need (about 2,800 um\ :sup:`2`
in the first complete placement). The final revision adds 878 um\ :sup:`2`
of synthesized cells (run 028), most of them in the entry table's compare
against every slot. The placer is given no region or blockage for the
control units, because the detailed placer treats a partial blockage as full
(run 003), so they spill from the control region into the west end of the
north band, and the region's density check on the placed design passes only
because they do. The global placer does honour a partial blockage's
density, so the flow makes two at 77 % of the density target (about 0.50)
over the control region's north part and the band's west half for global
placement alone, and removes them before detailed placement. The tree, hold
and repair cells, which go there, then find room: by global route the
densest of those 10 um bins reached 87 % at the uniform target and 74 % with
the limits, and the global route converges in 17 extra iterations instead of 28
(run 034). The completion, readiness and pick loop is therefore no
longer held within the 100 um first planned. Its timing is judged at
sign-off on the routed design of each revision, and it stays an open point
until the final revision passes there.

Signals are routed on M2 to M7 and clock nets on M4 to M7. The buses cross the
macro field on M5 to M7, which the macros do not block, and M8 and M9 carry
only power. The grid is M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9
mesh. The macros block M1 to M4, so the rails in a pin channel reach the grid
only from above. The M5 straps are therefore placed every 4.32 um, which puts
at least four pairs in every 20 um channel, and the same straps pick up the
macros' M4 supply stripes. The bus descents use the M5 to M7 tracks between
strap positions. The M8 and M9 mesh has 1.8 um straps at a 10.8 um pitch,
1 um apart, so that every 22 um bump pad covers two straps of its rail. It is
sized from the measured power under `IR drop`_, and since no signal uses M8
or M9 its width costs no tracks.

The clock tree is built in steps (``flow/scripts/cts_prepare.tcl`` and
``flow/scripts/post_cts.tcl``). Its top is a trunk of our own
(``cts_trunk.tcl``), laid out before the tree builder runs:

* a root buffer at the west ``clk`` pin and two repeaters carry the clock
  to the middle of the bus band, at y = 111.24 um;
* from there a balanced binary trunk of BUFx24 buffers on that line splits
  into two, four and eight branches, so that its eight ends stand at the
  centres of eight 48 um slices of the core, each about 240 + 96 + 48 + 24
  um of wire from the pin;
* each end drives three taps, one for the slice's clock gates, one for its
  registers that capture straight from an input pin (through at most the
  pin's buffer), and one for its other registers, and every sink of ``clk``
  moves to its slice's tap;
* the trunk nets get twice the width and spacing on M4 to M7, and the tree
  builder builds only below the taps and below each gate (``-clk_nets``),
  with BUFx8 as its root buffer, since a BUFx24 at the top of each of the
  gated nets took 7 % of the cell area (run 029).

The trunk stays in the band, where the router has horizontal room, so its
routes follow their placement and its delay does not depend on how the
field's congestion is negotiated. Below the taps, the tree builder's
subtrees are local to a slice. Then:

* the register taps are delayed by delay buffers at their inputs until
  their registers' mean arrival at SS reaches the 90th percentile of the
  gated groups' means, since a gated register is one gate and one subtree
  further from the trunk, and the input taps until they are 30 ps ahead of
  it (``cts_tap_balance.tcl``);
* a register more than 40 um from its leaf buffer moves to the nearest
  other leaf buffer below the taps (``cts_leaf_outliers.tcl``);
* the registers are taken in groups, those under each clock gate and those
  under each leaf buffer below a register tap, and each group's mean arrival
  at SS is brought within 15 ps of the 90th percentile of the group means,
  by delay buffers at the group's entry or by dropping the tree builder's
  delay buffers where they feed only that entry (``cts_gate_trim.tcl``).
  Sign-off holds every register on a port path within 5 % of the period of
  the mean, and the registers under one gate already lie close together, so
  the groups' means are what is balanced. A group whose registers mostly
  capture straight from input pins is placed 30 ps ahead of the others: an
  input's hold budget starts at the register mean, so this saves hold
  buffers, and the group stays inside the 55.6 ps window;
* the ``axi_clk`` gate gets a delay chain that brings its registers to the
  ``clk`` register mean (``cts_axi_branch.tcl``);
* the macros hang on the trunk, ahead of the registers
  (``cts_macro_clock.tcl``): the two macros that face each other across a
  channel share a buffer between their clock pins, fed from a buffer that
  taps the trunk net passing nearest above the channel, with a chain of
  delay buffers that sets the advance, so that the only long macro clock
  wire runs straight down the channel (run 030). The chains aim at 70 ps
  ahead at FF and are corrected in up to eight passes until each group
  lands between 6 ps late and 10 ps early of that: a late group loses as
  many whole buffers as bring it early, an early one gains only as many as
  keep it early, so that a buffer longer than the window cannot swing a
  group back and forth (six macros ended 55 to 58 ps ahead in run 036
  before this rule, 65.4 to 79.2 ps after it in run 037);
* every switching port gets a buffer of its own (``port_buffers.tcl``).

The tree builder's own tree, routed together with the signals, took
detours of up to 2.8 times its nets' length through congested gcells, and
the routed tree lost the balance that it was built with (run 024). That is
why the trunk is our own. On the same placement, the trunk's global route
keeps the register clock mean within 0.5 ps of the estimate at SS, with a
standard deviation of 20.5 ps (77.4 ps before), and what is left comes from
leaf and macro clock nets routed through the channels (run 027). With the
macro feeds on the trunk every macro keeps its advance after global routing
(run 030). The clock gates placed in the channels, the bank read gate copies
above all, still come late there, since their subtrees run through the
crowded channels (runs 030 and 032). The lanes' store and load gates are
copied like the write and read gates, so that the store parts, which
capture from the pins, can sit ahead of the mean (run 031).

The macro clock pins are planned to arrive at least 60 ps before the mean of
the register tree at the fast corner, which is about 110 ps at the slow
corner. This meets the macros' 50 ps hold without buffer chains. Room for one
hold buffer per macro input is kept in the channels. The arithmetic is under
`Macro clock advance and hold`_.


Sizes and margins
-----------------

Outline and utilization
^^^^^^^^^^^^^^^^^^^^^^^

The outline is fixed for both revisions, with a die of 388.368 x 129.6 um
and a core of 384.048 x 125.28 um one 2.16 um step inside it on every side.
It was derived from the frozen netlist at 43 % as below, and a later netlist
only changes the utilization. A wider control region, which the final
revision's control units would need to stay within it at 55 %, is therefore
not available.

The width was planned as a 36 um control region, eight 33.25 um macro columns
and four 20 um pin channels, 382 um. The channels were first planned at 14 um
with a 60 um control region, and were widened for routing at the same
outline (see `Floorplan and clocking`_). The core area is the cell area after scan
replacement over 0.43, plus the macro area of 16 x 33.25 x 46.8 =
24,898 um\ :sup:`2`. The depth is that area over the planned width, rounded
down to the 2.16 um step, and the width is then taken again from the area.
Rounding down keeps the control region at least as wide as planned. Rounded
to the nearer step, the netlist of run 013 got a core of 379.5 x 127.4 um and
a 57.4 um control region at 55.1 % density, over its 55 %. The macro
columns are laid out from the east edge on the site grid, so the control region
takes what is left at the west end.

For the netlist placed in run 004 the cell area after scan replacement is
9,837.7 um\ :sup:`2` (run 001):

* core area = 9,837.7 / 0.43 + 24,897.6 = 47,776 um\ :sup:`2`
* depth = 47,776 / 382 = 125.1 um, rounded to 125.28 um (the nearer step, as
  the rule then was)
* width = 47,776 / 125.28 = 381.40 um
* free area = 381.40 x 125.28 − 24,897.6 = 22,884 um\ :sup:`2`, so 42.99 %

That leaves 59.4 um for the control region and 125.28 − 94.32 = 31.0 um for
the north band, at an aspect ratio of 3.04. The plan had estimated
7,100 um\ :sup:`2` of cells and a core near 382 x 108 um. The netlist came out
about 40 % larger, and since the width is fixed by the floorplan, the extra
went into the depth of the north band.

The control region at 59.4 x 125.28 um and 55 % holds about
4,090 um\ :sup:`2` of cells. In the first complete placement it is at 37.2 %,
with its units in the northern two thirds (run 004).
With the frozen netlist and 20 um channels the core is 384.05 x 125.28 um, the
control region 37.8 um wide, and its placed density 30.9 % (run 019), since
the placer spreads the control units along the band.

The outline that came out of this rule for the frozen netlist is a core of
384.048 x 125.28 um in a die of 388.368 x 129.6 um (50,332.5 um\ :sup:`2`),
with 23,215.9 um\ :sup:`2` of free area and the netlist at 42.99 %. It is
fixed there for both revisions, and a later netlist changes only the
utilization.

The requirements' two utilization figures are both figures of a netlist in
this outline, measured the same way: the synthesized netlist after scan
replacement, before placement adds anything. The base netlist starts at
43 %, and the final drop's netlist must land at 47 % or below. The
requirements estimated the forwarding logic at about 4,000 cells, 280 to
600 um\ :sup:`2` at 0.07 to 0.15 um\ :sup:`2` each, which would have been 1.2
to 2.6 points of the free area and put the final revision at 44.2 to 45.6 %.
Run 028 measured 7,399 more cells and 891.7 um\ :sup:`2` more after scan
replacement, or 3.84 points, which put the final revision's netlist at
46.83 % and left 0.17 points (about 39 um\ :sup:`2`) for any later RTL fix.
Feeding the L2 write pins from the queue head took more than that. After
scan replacement the base netlist is at 43.52 % (10,104.2 um\ :sup:`2`) and
the final revision's at 47.51 % (11,028.9 um\ :sup:`2`), over the limit
(``make floorplan`` and ``make fwd-floorplan`` on commit ``bfaca17``). The
write head copies raise the base netlist to 43.55 % (10,110.5 um\ :sup:`2`,
``make floorplan`` on commit ``e8649c1``), and the final revision's to
47.80 % (11,097.6 um\ :sup:`2`, ``make fwd-floorplan`` on commit
``dc0ada5``), 0.8 points over the limit. The copies themselves add about
3 um\ :sup:`2`. The rest of the step from 47.51 % is the timing-driven
mapping, which moves the area of the same logic by about 100 um\ :sup:`2`
either way when the netlist around it changes. Comparing only the youngest
overlapping store's fields, instead of every slot's, took the final
revision to 46.55 % (commit ``41e24d6``, without the copies), but its
placement then missed setup by 269.5 ps at SS after repair on every
dependency matrix row, and it was taken out again (run 044). A select in
groups of eight slots saved only 63 um\ :sup:`2`.

The per-slot compare was then kept, but moved into the span stage and
narrowed (see `Decision at allocation`_), and two parts of the forwarding
logic were trimmed. That took the final revision's netlist to 46.16 %
(10,716.2 um\ :sup:`2` after scan replacement), 0.84 points under the limit.
The figure comes from ``make fwd-floorplan NUM_CORES=2`` on commit
``56a0305`` and ``tests/utilization.tcl`` on its floorplan database, which
``make check-util`` reads. Each step was measured the same way on the
patched sources of its commit:

.. list-table::
   :header-rows: 1
   :widths: 58 22 20

   * - Final revision's forwarding logic
     - After scan replacement (um\ :sup:`2`)
     - Utilization
   * - per-slot compare in the allocation cycle
     - 11,097.6
     - 47.80 %
   * - compare in the span stage, sharing the base line's difference
     - 10,955.0
     - 47.19 %
   * - 30 base line bits and 4 row count bits compared
     - 10,872.5
     - 46.83 %
   * - hold formed for the head slot alone
     - 10,744.7
     - 46.28 %
   * - rows-in flags from the written-row counts
     - 10,716.2
     - 46.16 %

On the synthesized netlist at SS with ideal clocks the allocation cycle gained
slack, because its compare is gone. The forward flags went from 211.8 to
358.9 ps, the source numbers from 260.6 to 280.0 ps and the matrix rows from
259.7 to 288.9 ps. The registered matches have 419.4 ps in the span stage.
The placement of this netlist has not been run yet.
``make check-util-final`` holds the final drop's netlist (its floorplan
database, after scan replacement) to 47 %.

The routed utilization is larger, because placement, the clock tree and
timing repair add cells. It is reported beside the netlist figure for each
revision, with the area that the tree, the port and repair buffers and the
hold buffers added, but it is an engineering figure and not held to 47 %.
In the quick-pass layout of run 023 it reached 51.6 %, most of it from about
6,700 hold buffers and 7,600 repair buffers (see `Measured figures`_).

Table size and cell count
^^^^^^^^^^^^^^^^^^^^^^^^^

The specification expects about 48,000 cells. The synthesized netlist of the
frozen RTL has 67,445 cells without the 16 macros (run 014), 47 of them
clock gates. The synthesis statistics of run 026 count the macros too and
give 67,461. Placement adds its buffers to that (see `Measured figures`_).
Trial syntheses with ``ENTRIES`` at 16, 24 and 32 cost about 1,840 cells and
250 um\ :sup:`2` per entry (run 001), and even 16 entries gave 51,487
cells. This revision keeps 24 entries, which is what hides a 350-cycle
round trip (see below).

Throughput against round trip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At one 64-byte row per cycle a 16-row access must be replaced every 16
cycles, so the table needs one slot for every 16 cycles of slot life. We count
a slot's life from its allocation to the cycle in which it can be allocated
again. With an L2 round trip of L cycles, from a request taken to its answer
at the pins, a 16-row access holds its slot for:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Step (cycles)
     - Load
     - Store
   * - allocation to first request at the pins
     - 3
     - 6 (row 0 taken from the matrix unit in the next cycle, then 5 to the
       pins)
   * - remaining 15 rows, one per cycle
     - 15
     - 15
   * - round trip of the last row
     - L
     - L
   * - last response to last row taken by the matrix unit
     - 6
     -
   * - to the release report, when the slot is free again
     - 2
     - 3
   * - total
     - L + 26
     - L + 24

The store column assumes that the matrix unit sends a row in every cycle from
the one after allocation. Twenty-four slots carry one row per cycle while the
slot life is at most 24 x 16 = 384 cycles, so up to L = 358 for loads and
L = 360 for stores. That is about 350 cycles with 8 to spare. With 16 entries
the limit is about L = 230, and with 32 about L = 486. The workload run must
sustain 1,000 rows per 1,000 cycles with an L2 round trip of at least
350 x ``ENTRIES`` / 24 cycles, and of 230 (16 x 16 − 26) at 16 entries.

When the slots are the limit, throughput is 16 x ``ENTRIES`` / (L + 26) rows
per cycle for loads, so each added cycle of slot life costs about 1 / (L + 26)
of it, or 0.27 % at L = 350. Delivery and release must therefore stream, with
no wait cycles between rows. In the workload run every store is released
right after the load before it, so both kinds hold their slot for L + 26. At
L = 350 that gives 384 / 376, or 1,021 rows per 1,000 cycles, and the run
measures 1,020.

Latency bounds
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From completion at the pins to
     - Built
     - Required
     - Spare
   * - a dependent load's first request
     - 4
     - 5
     - 1
   * - a dependent store's first request with data
     - 5
     - 7
     - 2

The built figures hold under the conditions that the interface document
lists under *Latency*. One spare cycle is kept for a register on the answer
path between the L2 pins at the east end of the north edge and the west
control region, about 300 um, if the placed design needs one. With that
register the load bound is met exactly under the same conditions, and a store
still has one cycle for contention.

The load figure needs nothing beyond an empty pick path, which the skid rule
gives. The store figure depends on the banks and the write path, and under
contention it comes later (the review rounds of ``test=latency``):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Contention (cycle 0 is the completing answer at the pins)
     - First write request
     - Design review
   * - read responses to the bank of a younger store's row held in the store
       pick register, at the pins in cycles 1 and 2
     - cycle 5, since the store takes the pick register from the held row
     - CR-2
   * - read responses with row fields 0, 4, 8 and 12 at the pins in cycles
       −2 to 1, holding back the store's row 0 write
     - cycle 6, one more for each further response (7 in cycles −2 to 2)
     - CR-3
   * - rows of a younger store lost in the write path while
       ``l2_wr_req_ready`` was low, read again ahead of the store
     - cycle 6
     - CR-1
   * - the same with the port taking one write in four to six cycles from
       cycle −12 and three or eight loads delivering from cycle −10
     - cycle 5 to 7
     - WR-6

A sixth response in CR-3, in cycle 3, holds the row 0 write to cycle 5 and the
first write request to cycle 8, past the required 7. A response cannot wait,
so each bank write it takes delays the store row, and no bound holds for an
unbroken run of responses to one bank. That round is a listed miss of ``make
check-review-latency``.

Macro clock advance and hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These figures are estimates until the clock tree run.

At the fast corner a flop's clock to output is about 30 to 36 ps, and the hold
check at a macro input needs 50 ps of hold plus 8 ps of uncertainty. With the
macro clock A ps ahead of the register clock, the slack is about
A + 30 − 58 ps. With A = 0 the slack is −28 ps on all 4,224 macro inputs
(16 x 264). With A = 60 ps it is +32 ps before derates. The derates (10 % on
the macro clock, which has a typical view only, and 5 % on the register clock)
cost about 10 ps at fast-corner insertion delays near 100 ps, which leaves
about 20 ps.

Tree delays scale by about 0.55 from the slow corner to the fast one, so the
advance has to be 60 / 0.55, about 110 ps, at the slow corner. It costs setup
only on the register-to-macro paths. With about 70 ps clock to output at the
slow corner these keep 1,111 − 110 − 50 − 35 − 70, about 850 ps, for bank
arbitration, address, write multiplexers and wire. The macro-to-read-register
path gains the same 110 ps, which covers the 10 % derate on the typical-only
218 ps clock to output.

One register-to-macro path does not fit this budget. The answer check runs
from the tag register at the east end of the north edge to the slot state in
the west control region and back east to the macro write enables, about
300 um each way. With ideal clocks it was 4.9 ps short after repair (run record *Timing
repair after placement*),
so it needs about 1,030 ps for clock to output, logic and wire, against the
916 ps (1,111 − 110 − 50 − 35) that the budget leaves. With the measured
advance of 88 to 103 ps at SS, and the tag register in an input group 30 ps
ahead, it would be about 60 to 80 ps short after the tree. The trial of
run 026 also registered the check per bank and wrote the response to its
bank a cycle later. It was measured and not merged, because its 1,692 flops
would take the base netlist to about 46.9 % of the outline's free area. This
setup path remains open, to be judged on the routed layout with the trunk
tree.

Input hold
^^^^^^^^^^

A register that captures from a pin sees the pin's data at the register
mean's early arrival (the input budget counts from a register pin, so the
path gets no reconvergence credit), and its own clock at its late arrival.
At FF, with about 400 ps of insertion, the early and late derates (0.95 and
1.05) make about 40 ps of that difference; the hold time (about 7 ps), the
8 ps of uncertainty and the flow's 10 ps hold margin come on top, and the
input registers' place 30 ps ahead of the mean at SS (about 20 ps at FF)
takes some of it back. What is left, about 30 to 40 ps on each of the
1,022 store and response data inputs, is delay that the pin path has to
add. Hold repair may therefore use the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the flow otherwise bars with every ``*xp*`` cell: one
``HB4xp67`` does what three or four ``BUFx2`` did, and the tree's hold
buffers fell from 5,895 to 2,606 (run 039). The delay cells are allowed in
the hold repair steps only. The dispatch inputs' registers sit behind one
clock gate, which is copied like the other large gates; as one group it
came out 73 ps behind the tree's goal and needed eight or nine buffers a
register.

IR drop
^^^^^^^

The specification allows 3 % static drop per rail at SS, and the integration
notes give 2.5 % of it to the block, 15.8 mV at 0.63 V. Sign-off counts each
macro at 2.5 mW on top of its Liberty power.

**Power.** The workload power run on the quick-pass layout of run 023
measured 116.08 mW at TT, of which 81.0 mW is in the macros (41.0 mW from
their Liberty model and 40 mW counted). The first estimate of 68 to 75 mW had
counted the macros at 2.5 mW alone. On the core's 0.0481 mm\ :sup:`2` the
average is 2.4 W/mm\ :sup:`2`, about 3.3 W/mm\ :sup:`2` over the macro field
and 1.5 W/mm\ :sup:`2` over the logic. We size the grid for 124 mW, which
leaves 8 mW for the final revision's 4,000 cells, drawn at the SS supply.
That is 197 mA per rail. The same activity at SS gives 110.5 mW, so this is
on the safe side for the base revision.

The 8 mW allowance was set for the 4,000 cells that the requirements
estimated for forwarding. Run 028 synthesized 7,399, so the allowance may be
short, and the final revision's power and drop have not been measured yet.
Scaled by cell count at the allowance's rate of 2 uW a cell, the forwarding
logic would draw about 15 mW and the block about 131 mW at TT, over the
124 mW that the grid was sized for. That is an estimate only, until a power
run of the final revision replaces it.

**Feed.** The mesh is fed at the chip's bump sites, one 22 um pad per rail
every 50 um. In this outline VDD has 14 sites and VSS 16, so a VDD site
carries about 14 mA.

**Where the drop is.** On the run 023 grid the drop at SS was 4.41 % on VSS
(27.8 mV, at a bank 3 macro) and 3.37 % on VDD. Setting the resistance of
some layers to zero in turn shows where it builds up:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Drop at the bank 3 macro, VSS, SS
   * - M8, M9 and V8 (mesh)
     - 21.8 mV
   * - M5 to M7 and V5 to V7
     - 5.1 mV
   * - rails, V1 to V4 and the macro pins
     - 0.9 mV
   * - total
     - 27.8 mV (4.41 %)

So the mesh held 78 % of the drop, and the M5 to M7 straps and the rails stay
as they are. Widening M5 to M7 would also cost signal tracks where the buses
descend. Their strap pairs already take about 7 % of the tracks on each of
the three layers.

**Mesh.** Straps of width w at pitch p conduct along their direction like a
sheet of R\ :sub:`sq` p / w. Sign-off takes M8 and M9 at 0.401 ohm/sq, the
value of M7, because the kit gives them none. The extraction rules give 8.45
and 8.89 ohm/um at their 40 nm width, or 0.34 and 0.36 ohm/sq, so the sign-off figure is
the higher one. The old 1.6 um straps at 21.6 um made a 5.4 ohm/sq sheet in
each direction. Each pad covered one strap of its rail, so a site's whole
current entered the mesh through one strap.

Scaled to 124 mW, the path below the mesh takes 6.8 mV of the 15.8 mV, which
leaves 9.0 mV for the mesh against the 24.5 mV it had. The mesh must
therefore conduct about 2.7 times better. The kit bounds the straps. M8 and M9
may be at most 2 um wide, and straps 1 um wide or more need 1 um spacing
(M8.S.8 and M9.S.8). The old 0.4 um gap broke these in 22 places in the
windows that sign-off checked on run 023. We take 1.8 um straps,
1 um apart, at a 10.8 um pitch:

* The sheet falls to 0.401 x 10.8 / 1.8 = 2.4 ohm/sq, 2.25 times lower.
* Every 22 um pad now covers two straps of its rail (the pad is wider than
  two pitches). Each feed strap carries half of a site's current away from
  the pad, and the site has twice the feed points.

The sheet alone would leave the mesh at about 10.9 mV, over its 9.0 mV. The
second strap under each pad has to make up the rest, and since that part
cannot be worked out reliably by hand, the run decides. At the two worst
points of the old grid the mesh part fell from 21.8 to 2.9 mV (VSS, bank 3
macro) and from 12.9 to 3.2 mV (VDD, north band). At the same bank 3 macro
on VDD it fell only from 8.1 to 5.9 mV, because that macro lies 25 um east of
the last VDD pad column and is fed from one side. A 7.2 um pitch was also
tried and gained only about 0.15 points at TT, because most of what is left lies
below the mesh.

**Result.** With this grid, sign-off finds a drop at SS on the layout of run
023 of 1.64 % on VDD (10.3 mV, at the same bank 3 macro) and 1.51 % on VSS
(9.5 mV, at two clock delay buffers at 264.4, 49.7 um). At the bank 3 macro the mesh now
takes 5.9 mV of VDD's 10.3 mV. At the delay buffers only 2.1 mV of VSS's
9.5 mV is in the mesh, and the rest is local to the rails and M5 to M7 under
that cluster. The method and the figures are in the record of run 025.

For the final revision we only have scaled figures. Taking the drop in
proportion to the power at SS (110.5 mW), the 8 mW allowance brings VDD to
about 1.76 %, and the 15 mW of the cell-count estimate to about 1.86 %, both
within the 2.5 %. Neither has been run.


Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - Figure
     - Planned
     - Measured
     - Source
   * - cells, synthesized, without macros
     - about 48,000
     - 67,445
     - ``signoff --only size``, RTL of ``588319d``
   * - cells as placed, without macros, taps and end caps
     -
     - 72,581
     - run 014
   * - flops, all replaced by scan flops
     - about 12,700
     - about 12,280, in chains of 767 and 768
     - run 014
   * - cell area after scan replacement
     - about 7,100 um\ :sup:`2`
     - 9,981 um\ :sup:`2`
     - run 014
   * - SLVT share of cells, placed
     - at most 35 %
     - 5.8 %
     - run 014
   * - core outline and utilization
     - about 382 x 108 um, 43 %
     - 384.05 x 125.28 um, 42.99 % (45.27 % as placed)
     - run 014
   * - control region density, placed
     - at most 55 %
     - 30.9 % (37.8 um wide, 20 um channels)
     - run 019
   * - setup WNS at SS, placed, ideal clocks
     - 0 ps or more
     - −4.9 ps after the repair step, −147.0 ps before it
     - runs 016 and 014
   * - setup and hold WNS after the clock tree
     - 0 ps or more
     - −28.5 ps at SS (TNS −0.20 ns); hold +19.4 ps at SS, +8.3 ps at FF,
       with 2,478 hold buffers
     - run 040
   * - global route overflow
     - none
     - none after 18 extra iterations (21 minutes)
     - run 040
   * - slot life, 16-row load and store
     - L + 24 and L + 31
     - L + 26 and L + 24
     - testbench trace (``+trace``) of ``test=workload`` for loads. The
       store figure is the table's under `Throughput against round trip`_.
       It was traced at L + 25 in ``test=latency`` before the write pins took
       the queue head, and that run now stops at its first store case
   * - rows per 1,000 cycles at L = 350, 24 entries
     - 1,000 or more
     - 1,020
     - testbench, ``test=workload``
   * - dependent load and store latency
     - 4 and 6 cycles
     - 4 and 5 cycles
     - testbench, ``test=latency`` and ``test=fences``, which still expect
       6 cycles for a store and fail on 5
   * - register mean of the clock tree, SS and FF
     -
     - 517.5 and 340.0 ps, spread 86.6 and 67.4 ps with the input groups
       30 ps ahead (493.7 and 327.1 ps, spread 135 and 90 ps, before the
       group trim)
     - runs 024 and 022
   * - registers on port paths within 55.6 ps of the mean
     - all, at SS and FF
     - global route after repair, one corner a session: none of 2,566 over,
       worst 41.3 ps at SS and 26.6 ps at FF; register arrival standard
       deviation 11.2 and 8.3 ps
     - run 040
   * - macro clock advance over the register mean, FF and SS
     - 60 ps or more at FF, about 110 ps at SS
     - global route after repair, one corner a session: 71.9 to 86.9 ps at
       FF and 96.5 to 127.9 ps at SS; the tree's estimate 66.8 to 83.7 ps at
       FF
     - run 040
   * - block power, workload run
     - 124 mW with the final revision
     - base revision 116.08 mW at TT, 110.5 mW at SS. The final revision is
       not measured
     - sign-off on the layout of run 023, and run 025
   * - cells added by forwarding, synthesized
     - about 4,000
     - 7,399 (74,844 against 67,445), 186 of them flops
     - run 028
   * - final revision's utilization after scan replacement
     - 47 % or less
     - 46.16 % (10,716.2 um\ :sup:`2`) with the compare in the span stage,
       47.80 % before it with the L2 write change
     - ``make fwd-floorplan`` on commits ``56a0305`` and ``dc0ada5``
   * - static IR drop at SS, VDD and VSS
     - 2.5 % or less
     - 1.64 % and 1.51 % (3.37 % and 4.41 % with the earlier mesh), on the
       layout of run 023
     - sign-off, run 025

With ideal clocks the worst paths of the frozen RTL's placement are the
answer's tag check into the macro enables and the store row ready, 4.9 and
0.6 ps short after the flow's repair step. After the tree the L2 write gate
enables miss setup by up to 67 ps (run 022). Global routing converges on the
20 um channels (run 021). On the quick-pass layout of run 023, sign-off
finds setup at SS 202 ps short and hold 378 ps short at SS, the hold misses
behind the clock tree's delay nets, each of which drives leaf buffers spread
over about 100 um.


Final revision: store-to-load forwarding
----------------------------------------

The final revision adds store-to-load forwarding behind ``CTRL.FWD_ENABLE``,
which reads as 0 in the base revision. It is built as a patch on the frozen
RTL (see `Building the final revision`_), and its bench, coverage and mutant
checks pass with ``test=forwarding`` (Balmhorn-TOU verification, *Final
revision bench*). Run 028 took it through synthesis and scan replacement.
The requirements estimated the forwarding logic at about 4,000 cells, and
it came to 7,399 (74,844 against 67,445 for the base revision), which puts
the netlist at 46.83 % of the outline. It adds no pins, and the outline,
pins, macro placement and grid stay as the base revision placed them. Run
038 placed it in the base's floorplan (50.04 % as placed, setup met at SS
with ideal clocks) and built its clock tree and global route with the
base's scripts. Run 049 routed it in detail. It is not signed off.

The rules below were settled by the third review and checked with the
forwarding model (Protocol models, *Forwarding model*) before any RTL.

Decision at allocation
^^^^^^^^^^^^^^^^^^^^^^

The decision is taken in the allocation cycle (cycle 2), with the same
completion mask as the set rule, so a completion registered at the edge
before counts. Only the exact match of the fields is worked out earlier (see
below), since the fields do not change between the two cycles. A legal load L
forwards when all of these hold:

* the core's copy of ``FWD_ENABLE`` is set in that cycle;
* S, the youngest live older legal store whose span overlaps L's by the set
  rule (completed or not), has L's base (all 48 bits), stride, row count and
  bytes per row, and the stride is not 0 (review LE-5);
* S's completion flag is clear, mask included (review SR-5). A store whose
  completion shows in this cycle can be released in this same cycle, so L
  reads L2, which already holds S's data;
* no live older fence that covers L has S in its row (review SR-1). The fence
  orders L after S's completion, so L keeps its bit and reads L2.

If any of these fails, L is an ordinary load. In particular a load with
stride 0 never forwards, and a younger overlapping store that does not match
exactly (a different row count, bytes per row or stride, or a partial overlap
of the span) blocks forwarding from an older match, since it is the youngest
overlap. Counting completed stores in the search makes no difference, because
a store that overlaps L also overlaps S and waits for it, so a completed
younger overlap means S has completed too.

L writes S's slot number as its source, with its matrix row, at the end of
cycle 2. The release logic sees the source from cycle 3, which is the first
cycle in which a completion of S that the decision let through can show.

Each slot's match is compared in cycle 1, while L is in the span stage, and
registered beside the early half of the span compare. The slot that the
instruction ahead takes in cycle 1 is compared with the allocation register
instead, as for the early half. The compare shares the base line's difference
with the early half's side-by-side test, so cycle 2 only picks the youngest
overlapping store and reads its registered match. The match counts only for an
overlapping store, and two legal spans that overlap start at most 15 strides,
less than 2\ :sup:`30` lines, apart. The compare therefore takes the low 30
bits of the base line, and the low 4 bits of the row count, which is 1 to 16.
A SAT check of the bound on legal overlapping spans passes at 30 bits and
fails at 29. A k-induction proof over the intake and a four-slot copy of the
entry table shows that each registered match equals the compare of that
slot's fields with the allocation register whenever the register holds an
instruction. At 24 slots the solver had not finished after 28 minutes. An
earlier trial compared a single set of fields selected by the youngest pick
in cycle 2, and its placement missed setup on the matrix rows (run 044).

Waiting and delivery
^^^^^^^^^^^^^^^^^^^^

L sets its ordinary bits against every other entry, including stores older
than S that overlap it and the rows of covering fences, but no bit against S.
It waits for S's rows instead. Each slot has a rows-in flag, which is its
store's written-row count against its row count, so it is set from the cycle
after the last row is written into the line buffer. It is read only while a
forwarding load holds S, so it is not cleared at release. The wait is a level
on this flag, not a bit that an event clears,
because S's rows are usually all in long before L is allocated, and then no
event would ever come.

L stays out of the load picker and sends nothing to L2. Its rows count as
answered from the first cycle in which its masked row is empty and S's
rows-in flag is set. The delivery picker then treats it like any other load,
and reads its row r from bank r mod 4 at index 4 x source + r div 4. The
rows take the normal load path, including the re-read of a row that its
queue lost. A forwarded row carries all 64 bytes of S's row as the matrix
unit sent them, so bytes outside the byte range are S's bytes, not memory.

L completes in the cycle after its last row is read, which clears its column
for younger entries. A younger store that overlaps L also overlaps S, so it
still waits for S's acknowledgments.

Hold on the source slot
^^^^^^^^^^^^^^^^^^^^^^^

S is not released while any live load names it as source and has not had its
last row taken on ``mx_ld``. The take is the registered take that release
already uses. The hold is worked out every cycle from the loads' own live
bit, source and delivery count, not kept as a flag per store, so any number
of loads can forward from one store and nothing is held after a core reset.
Release goes in order, so the hold is formed for the head slot alone, from
each load's source against the head's slot number.

The hold must run to the take and not to the last read, because a read row
can still be lost in its bank's read register and read again from the slot.
For example, S in slot 6 is complete at the head of a full table and L is
reading its last rows while ``mx_ld_ready`` is low. Delivery reads of other
loads overwrite the rows that wait in the load queue. Had S been released at
L's last read, slot 6 would go to the store waiting at dispatch, and the
re-read would deliver that store's rows. With two loads L1 and L2 forwarding
from S, S stays at the head until L2's last row is taken, even when L1 is
done long before.

A store that is forwarded from keeps its slot until its loads are delivered,
which lengthens its slot life. Loads and stores of the workload run never
overlap, so its throughput is unchanged.

Enable and resets
^^^^^^^^^^^^^^^^^

``FWD_ENABLE`` resets to 0 with the register domain. The core takes a copy at
every ``clk`` edge, so the cycle-2 decision does not wait for the register
port, and a load uses the copy as it stands in its allocation cycle. A change,
or a register reset, therefore affects only loads allocated after it. Loads
already allocated keep their decision, and a store that they forward from
keeps its hold.

A core reset clears the live bits and delivery counts from which the hold is
formed. A forwarding
load has no L2 request, so no late answer can come back for it, and its
store's late acknowledgments are dropped in the quiet window like those of
any other store.

Building the final revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The base revision's RTL and scripts stay as they are, so ``make`` still
rebuilds the base revision. The forwarding change is kept as a unified diff
against ``rtl/`` in ``eco/fwd/rtl.patch``. ``make fwd-sources`` copies
``rtl/``, ``model/`` and ``tb/`` into ``build/fwd/`` and applies that patch.
It then applies the bench's patch, ``eco/fwd/tb.patch``, which adds
forwarding to the reference model and the ``test=forwarding`` run. A hunk
that does not apply exactly stops the build. ``eco/fwd/design.json`` names the
patched copies, and ``signoff/tou_fwd.toml`` judges them against the same
locked limits as the base revision. ``make fwd-bench`` runs the bench,
coverage and mutants on them and passes, and ``make ci`` has run it beside
the base revision's bench since commit ``b361cf1``. ``make fwd-synth`` and
``make fwd-floorplan`` take the patched RTL through synthesis and scan
replacement in ``build/fwd_flow/``, as in run 028, and ``make fwd-place``,
``fwd-cts``, ``fwd-grt`` and ``fwd-route`` go on with the base's scripts in
the same folder. Two settings differ from the base's, both for the global
placer's sake: the step coefficient is 1.03 against the flow's 1.05, at
which the placer diverged on this netlist without noticing (run 038), and
the stages run on six threads, the count at which the placement was seen.
``make check-frozen`` holds the placed floorplan (outline, pins, macros and
supply shapes) to the base's line by line, and the final revision's
sign-off configuration holds pins, pin order and outline to the base's
final database under ``[frozen]``.

The patch changes these modules:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Change
   * - ``tou_axi_regs``
     - ``CTRL.FWD_ENABLE`` and its ``clk`` copy, ``ID`` revision 1
   * - ``tou_intake``
     - the span stage's byte range, stride and row count for the compare
   * - ``tou_entry_table``, ``tou_dep_matrix``
     - exact-match compare against every slot in the span stage, youngest
       overlapping store, the decision, and the forward flag and source in the
       slot fields. The matrix passes out the copied fence rows for the SR-1
       test.
   * - ``tou_issue``
     - rows-in flags from the written-row counts, and forwarding loads kept
       out of the load picker
   * - ``tou_delivery``
     - forwarding rows answered from the rows-in flag, read index from the
       source slot, completion at the last read
   * - ``tou_forward`` (new)
     - the rows-in wait per load, and the hold on the head slot from each
       load's source
   * - ``tou_release``, ``tou``
     - completion and hold at release, and the wiring

To change the RTL of the final revision, we edit a copy of ``build/fwd/rtl/``
and write its difference from ``rtl/`` back into ``eco/fwd/rtl.patch``, with
``a/rtl/`` and ``b/rtl/`` as the paths, so that it applies with ``patch -p1``.
