Balmhorn-TOU design plan
========================

Balmhorn-TOU is the tile load/store ordering unit of one core's matrix
extension. It takes tile loads, stores and fences from the core's matrix issue
queue, holds each access in a table until the older accesses it depends on have
completed, and then moves its rows between the matrix unit, a 32 KB line buffer
and the core's L2 port. The block is hardened flat as level ``tou`` in ASAP7 at
900 MHz, with sixteen ``fakeram7_64x256`` macros as the line buffer. The table
holds ``ENTRIES`` accesses (parameter in ``rtl/tou_pkg.sv``, 24 planned, 16 to
32 allowed). A slot is one table entry.

The pins, registers and the behaviour seen at them are fixed in the
Balmhorn-TOU interface document, and this plan covers the inside of the block
and how it is sized.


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
     - skid register on dispatch, legality check, line span, byte enables
   * - entry table
     - ``tou_entry_table``, ``tou_dep_matrix``
     - slots in flops, allocation, dependency matrix and its set rule
   * - completion and issue
     - ``tou_picker``, ``tou_issue``
     - column clear, readiness, two oldest-first pickers, L2 request formation
   * - line buffer
     - ``tou_line_buffer``, ``tou_buffer_bank``
     - four banks of four macros, bank arbiter, write and read crossbars,
       read registers
   * - release and delivery
     - ``tou_release``, ``tou_delivery``
     - acknowledgment counters, completion flags, in-order release, load row
       delivery
   * - registers
     - ``tou_axi_regs``
     - AXI4-Lite slave, configuration, status and event counters
   * - wrappers
     - ``tou_clock_gate``, ``tou_reset_sync``, ``tou_sram_64x256``
     - the only places where an ICG, a reset synchronizer or a macro is
       instantiated

The control units (entry table, matrix and pickers) are the hard part for
timing. The line buffer is the hard part for routing.

Intake
^^^^^^

The intake takes one instruction per cycle. ``dsp_ready`` is driven by a
register, so a skid register catches the instruction offered in the cycle in
which the table fills up. In the next cycle the intake checks legality and
computes the last line of the span, ``(base >> 6) + dsp_rows * (stride >> 6)``.
This is a 4-by-26-bit multiply and a 42-bit add, and a carry out of bit 41
makes the access illegal. The intake also forms the 64-bit byte enable mask
from ``base[5:0]`` and ``dsp_bytes``.

Entry table and dependency matrix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slots are allocated at the tail of a circular order and released at its head,
so a slot's distance from the head is its age. Each slot holds the instruction
fields, the span, a next-row address and counter for requests, per-row bits for
requested, answered and delivered rows, an acknowledgment counter, a completion
flag and a generation bit.

The dependency matrix has one set-reset flop for each ordered pair of slots.
Bit E of row N is set when N must wait for E, and column E is cleared when E
completes. This is the bit-matrix scheduler discussed in *tomasulo algorithm
and reorder buffers for parallel vector engines / SIMD* (comp.arch, the posts
on the function-unit dependency matrix). At 24 entries it is 576 flops. We
leave its placement to the placer, because *coriolis2 experiment layout for
Dependency Matrices* (Libre-SOC bug 329, comment 11) found that hand-arraying
such a matrix gained little over automatic placement.

Completion and issue
^^^^^^^^^^^^^^^^^^^^

The load picker feeds the L2 read request channel and the store picker the
write request channel. The picked slot's next-row address is the previous one
plus the stride in lines, so there is no multiplier in the issue path. Details
are under `Completion and picking`_.

Line buffer
^^^^^^^^^^^

Four banks of four macros hold the rows of all slots. A store row stays there
from its arrival from the matrix unit until it has been written to L2, and a
load row from its arrival from L2 until it has been delivered. The bank
arbiter, the write crossbar (L2 response or store row into a bank) and the read
crossbar (bank to ``mx_ld_data`` or ``l2_wr_req_data``) are in this unit. See
`Line buffer organization`_.

Release and delivery
^^^^^^^^^^^^^^^^^^^^

This unit counts acknowledgments and read responses per slot, sets the
completion flags, releases slots in allocation order and delivers load rows to
the matrix unit. See `Release and delivery rules`_.

Registers
^^^^^^^^^

The AXI4-Lite slave runs on ``axi_clk``. Its paths to and from the core logic
are ordinary paths within one clock tree (see `Clocks`_), so no synchronizer is
needed there. Core events can fall in both ``clk`` cycles of one ``axi_clk``
cycle, so each event counter must be able to add two in one ``axi_clk`` cycle.
``STALE_COUNT`` must add up to four, because a read response and an
acknowledgment can both be stale in the same ``clk`` cycle.


Pipeline
--------

Cycle 0 is the cycle in which the event is at the pins. Each column is one
``clk`` cycle.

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
     - pins, skid register
     - span, legality
     - compare, allocate, set row
     - entry live
     -
     -
     -
   * - acknowledgment to load request
     - input register
     - tag decode, count, completion register
     - column mask, ready, pick register
     - next-row address, request register
     - at pins
     -
     -
   * - acknowledgment to store request
     - input register
     - count, completion register
     - column mask, ready, pick register
     - bank arbitration, SRAM address
     - SRAM read, read register
     - read crossbar, request register
     - at pins
   * - read response
     - input register
     - bank write, count
     - row can be delivered
     -
     -
     -
     -

A read response that completes a load follows the acknowledgment rows from
cycle 1 on, so a store or load waiting on that load sees the same timing. A
dependent load's first request is at the pins in cycle 4 and a dependent
store's, with its data, in cycle 6, against the required 5 and 7. The
dependence may be direct or through a fence (see the row copy in
`Ordering`_). The conditions under which these bounds hold are listed in the
interface document, section *Latency*, and the testbench must assert the
bounds under them.

An independent load offered at the dispatch pins in cycle 0 is live and picked
in cycle 3 and reaches the L2 pins in cycle 5. A delivered load row takes the
same bank read, read register and crossbar steps as a store drain.

The only stalls are the ready inputs of the two request channels,
``mx_st_ready``, ``mx_ld_ready``, a full table (``dsp_ready`` low) and the bank
arbiter. The only bypass is the masking of columns whose completion is
registered, which applies both to readiness and to the set rule at allocation.
The set rule ignores such an entry in the fence rows that the new entry copies
too, so a set and a clear of one matrix bit never fall in the same cycle. A
drain or delivery read that loses its bank to a higher-priority requester holds
its picker, and no younger entry is picked ahead of it.


Ordering
--------

At allocation (cycle 2) the new entry N is compared with every live older
entry E. Entries that have completed are skipped, and so are those whose
completion is registered and being masked in this cycle. Illegal instructions
set no matrix bits, no other entry sets a bit against them, and fences do not
count them. An instruction with ``dsp_op`` of 3 counts as illegal here.

For two legal loads or stores, N sets bit E when at least one of them is a
store and their line spans may share a line. Two loads are never ordered. Spans
are compared as intervals, ``[base line, last line]``, with one refinement.
When both strides are the same power of two in lines (2\ :sup:`k` with k of 1
or more) and the two base lines differ in their low k bits, the accesses share
no line and no bit is set. This is exact, not just conservative. With the same
stride and equal low bits, the later of the two base lines is one of the other
access's lines whenever the spans overlap.

A fence N sets bit E for older loads when scope bit 0 is set and for older
stores when scope bit 1 is set. It sets no bit for older fences.

An entry that a live older fence F covers does not set a bit for F. It ORs F's
row (already masked by registered completions) into its row instead. F covers
younger loads when its scope bit 2 is set, younger stores when bit 3 is set,
and all younger fences. The entry then waits for what F still waits for, plus
its same-line bits, and F adds no registered completion in between. Because a
younger fence also copies the row, chains of fences collapse in the same way.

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
load once its rows of zeros have been delivered. The completion event is
registered and sets the slot's completion flag. In the next cycle the slot's
column is masked out of all rows, readiness is recomputed from the masked rows
and the pickers choose, so a dependent released by that completion is picked in
the same cycle. The column flops themselves clear at the end of that cycle.

A legal load is eligible for the load picker when its masked row is empty and
it has rows left to request. A legal store is eligible for the store picker
when its masked row is empty and its next row is in the line buffer. Each
picker takes the eligible slot nearest the head of the circular order, one per
cycle. The picked slot sends its next row, so the rows of one access go out in
row order and usually back to back.


Line buffer organization
------------------------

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
macros and ahead of the read crossbar. That is 4 x 512 = 2,048 read register
bits, half of the 4,096 that a register per macro would take. The select uses
index bit 6 of the read, delayed one cycle to line up with the macro output.

Each bank does one access per cycle. The requesters, in priority order:

1. L2 read response writes. The L2 port has no back-pressure, so a response is
   written in the cycle after it arrives and needs no queue.
2. Store drain reads. These carry the store latency bound, and only a response
   written to the same bank in the same cycle can displace one.
3. Load delivery reads.
4. Store row writes from the matrix unit. These can wait, because
   ``mx_st_ready`` holds the matrix unit back.

At one row per cycle each row costs one write and one read, so the banks are
busy about half the time on average. A requester that loses arbitration tries
again in the next cycle. ``mx_st_ready`` is a register output, so it is
computed a cycle ahead from the room left in the store row input buffer
rather than from the arbiter's decision.


Release and delivery rules
--------------------------

Slots are released in allocation order, at most one per cycle, when the slot
at the head has completed and, for a load, all its rows have been delivered.
The release report (``dsp_done_valid`` with the tag and the error bit) goes out
for one cycle. A slot whose release is registered in cycle t can be allocated
again in cycle t + 1 at the earliest.

Load rows are delivered per load. In each cycle the delivery unit offers the
oldest load whose next row to deliver is in the buffer. ``mx_ld_tag`` names the
load, so rows of different loads may interleave and a load that waits for a
store does not hold back another load.

Store rows come from the matrix unit in the dispatch order of the stores,
illegal stores included, and fill the oldest store slot that still waits for
rows. A store row can be requested once it is in the buffer.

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

The phase register has no reset, so ``axi_clk`` keeps following its phase input
through both resets. In shift mode the ICG's test enable passes all ``clk``
edges.

Resets
^^^^^^

Each reset pin has a ``tou_reset_sync`` of two flops in its domain. Both
flops are plain D flops, so the internal reset is asserted at the second edge
at which the pin is sampled low and released at the second edge at which it is
sampled high. Assertion and release both happen on clock edges (review SR-3),
and the domain clock must run while its reset is held. The other functional
flops reset synchronously from the synchronizer output, so they are all plain
D flops that scan can replace. The phase register is the one flop without a
reset. The ready and valid outputs of a domain pass an AND gate with its
internal reset after their output registers, so they fall in the cycle in which
the reset is asserted rather than at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect of this reset alone
     - First cycle after release
   * - ``rst_n`` (core)
     - Table, matrix, counters, flags, intake and delivery state are cleared
       and the generation bits go to 0. Outstanding L2 requests are
       forgotten. Macro contents are left, since the row bits are cleared.
       Registers, the register port and ``axi_clk`` run on.
     - The QUIET counter starts from the ``QUIET`` register and holds
       ``dsp_ready`` low until it expires. With ``QUIET`` at 0 a dispatch in
       that cycle is accepted. The ``mx_`` and ``l2_`` ports work normally.
   * - ``axi_rst_n`` (register)
     - Configuration registers return to their reset values (``ACCEPT`` 1,
       ``QUIET`` 1,024) and the counters clear. An open AXI transaction is
       lost. The core keeps its traffic going.
     - The register port accepts a transfer at the first ``axi_clk`` edge.

L2 responses that arrive while the core reset is asserted are ignored. Those
that arrive during the QUIET window find their slot free, so they are dropped
and counted in ``STALE_COUNT``.

QUIET window and generation bits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The L2 tag carries a generation bit per slot, toggled at each allocation. One
bit cannot tell an old response from a new one after a core reset, which is why
the QUIET window exists (review SR-2). In one example, 24 fences pass through
the table straight after a reset and a load then takes slot 0 with the
generation it had before the reset. In another, two resets fall within one L2
round trip. The ``QUIET`` register (default 1,024 cycles) must be at least the
L2 port's longest response time of 1,000 cycles. Dispatch is then held until
all responses to requests made before the reset have arrived and been dropped,
and only then can a slot be allocated again. With that guarantee the generation
bits can be reset with the rest of the core state, and the L2 tags after a
reset are known.


Scan and clock gating
---------------------

The design is full scan. After synthesis each functional flop is replaced by
a scan flop of the ASAP7 ``SDFH`` family, and the flops are stitched by
placement location into 16 chains of equal length, within one flop. An ``SDFH``
cell has only an inverting output, so a chain stitched from QN to SI inverts
the shifted data at each flop, and the expected ``scan_out`` pattern depends on
the parity of the chain length. A reset synchronizer's first stage is at
neither end of a chain, so that a flop sampling an asynchronous pin does not
also take ``scan_in`` or drive ``scan_out`` directly.
Shift runs on ``clk`` at 100 MHz.

Clock gates, all through ``tou_clock_gate``:

* one gate per slot on the entry fields, which are written only at allocation
* gates on the wide data registers (bus input and output registers, request
  data and read registers), enabled by their load condition
* the ``axi_clk`` gate

Each gate has a test enable that is high when ``scan_en`` or ``scan_mode`` is
high, so all gates pass all edges in test mode.


Floorplan and clocking
----------------------

The core is a rectangle about three times as wide as deep, sized so that the
base netlist after scan replacement fills 43 % of the core area outside the
macros. Utilization here always means standard-cell area (without fill, taps
and decaps) over core area minus macro area. Each region is sized from the cell
area of its units in the first synthesized netlist.

::

                        lanes 0 to 31            lanes 32 to 63     mx_, l2_
   +-------+---------------------------------------------------------------+
   |       | north band: bus registers, read crossbar        |  L2 corner  |
   |control+---------------+---------------+---------------+---------------+
   |region |  0L  ||  1L   |  2L  ||  3L   |  0H  ||  1H   |  2H  ||  3H   |
   |       |      ||       |      ||       |      ||       |      ||       |
   |       |  0L  ||  1L   |  2L  ||  3L   |  0H  ||  1H   |  2H  ||  3H   |
   +-------+---------------+---------------+---------------+---------------+
     west        pair 0          pair 1          pair 2          pair 3

   nL, nH: low or high 256 bits of bank n, one macro in each row
   ||: pin channel shared by the two columns of a pair

The sixteen macros stand in two rows of eight along the south edge, flush with
it, as four pairs of columns. A column holds the two depth macros of one bank
half. In each pair the west column is mirrored, so the pins of both columns
face a shared channel of about 10 to 15 um, which holds that pair's write
multiplexers, depth selects and read registers. Pairs 0 and 1 (west) hold the
low 256 bits (lanes 0 to 31) of banks 0 and 1 and of banks 2 and 3. Pairs 2
and 3 hold the high 256 bits (lanes 32 to 63). Lanes are placed over their
pairs, so a lane's bits descend into two channels about 80 um apart and do not
cross the die.

A band of about 15 to 20 um between the macro field and the north edge, set by
the final cell area, holds the bus input and output registers under their lanes
and the last level of the read crossbar. Each port is registered next to its
pins, so the port budgets are spent on wire. The L2 request, tag and
acknowledgment registers sit in the north-east corner under their pins. The
control units sit at the west end next to the dispatch and register pins, in a
region about 60 um wide that holds the entry table, matrix and pickers at no
more than about 55 % local density. This keeps the completion, readiness and
pick loop within about 100 um.

Signals use M1 to M7. The buses cross the macro field on M5 to M7, which the
macros do not block, and M8 and M9 carry only power. The grid is M1 and M2
rails, M5, M6 and M7 straps and an M8 and M9 mesh. The macros block M1 to M4,
so the rails in a pin channel reach the grid only from above. Each pin channel
therefore gets at least two M5 strap pairs, and M5 straps over the macros pick
up the macros' M4 supply stripes. The bus descents use the M5 to M7 tracks
between strap positions. The M8 and M9 straps are sized for the power density
estimated under `IR drop`_ rather than left at the stock pitch.

The macro clock pins are planned to arrive at least 60 ps before the mean of
the register tree at the fast corner, which is about 110 ps at the slow
corner. This meets the macros' 50 ps hold without buffer chains. Room for one
hold buffer per macro input is kept in the channels. The arithmetic is under
`Macro clock advance and hold`_.


Sizes and margins
-----------------

Outline and utilization (estimate)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These figures are estimates until the first synthesized netlist gives the
cell area.

The width is set by the floorplan. The macro field is 8 x 33.25 = 266 um of
macro columns plus four channels of 10 to 15 um, so 306 to 326 um, and the
control region adds 60 um, giving 366 to 386 um. The depth is at least the two
macro rows, 2 x 46.8 = 93.6 um (94.3 um on the 2.16 um row step), plus the
north band. The macros take 16 x 33.25 x 46.8 = 24,898 um\ :sup:`2`.

The netlist is estimated at about 12,700 flops and 35,000 other cells, about
48,000 in all. As ``SDFHx1`` (0.3645 um\ :sup:`2`) the flops take
4,630 um\ :sup:`2`, and the other cells at about 0.07 um\ :sup:`2` take
2,450 um\ :sup:`2`, so 7,100 um\ :sup:`2` in total. At 43 % that needs
16,500 um\ :sup:`2` of free area and a core of 41,400 um\ :sup:`2`.

A strict 3:1 core of that area is 352 x 117 um. With 14 um channels the macro
field takes 322 um of it, which leaves about 30 um for the control region,
the failure of review OP-4. So the ratio gives way rather than the control
region. At 382 um (60 um control region, 14 um channels) the core is about
108 um deep, a ratio of about 3.5, and the north band is about 14 um. That
band still holds the roughly 2,100 bus and request flops (770 um\ :sup:`2`)
and the last crossbar level in 4,500 um\ :sup:`2`. A netlist of
8,100 um\ :sup:`2` would give a 114 um core with a 20 um band and a ratio of
3.3.

The control region at 60 x 108 um and 55 % holds about 3,600 um\ :sup:`2` of
cells. Its units have about 5,400 flops (1,970 um\ :sup:`2`) plus the
comparators and pickers, so it is the first region to check in the placed
density map.

The final revision adds about 4,000 cells, 280 to 600 um\ :sup:`2` at 0.07 to
0.15 um\ :sup:`2` each. That is 1.7 to 3.6 points of the 16,500 um\ :sup:`2`
free area, which keeps it at or below the 47 % allowed.

Throughput against round trip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At one 64-byte row per cycle a 16-row access must be replaced every 16
cycles, so the table needs one slot for every 16 cycles of slot life. With an
L2 round trip of L cycles, a 16-row access holds its slot for:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Step (cycles)
     - Load
     - Store
   * - allocation to first row ready to send
     - 1
     - 9 (4 at the earliest, the rest is time for the matrix unit to
       produce row 0)
   * - first row to its request at the pins
     - 2
     - 4
   * - remaining 15 rows, one per cycle
     - 15
     - 15
   * - round trip of the last row
     - L
     - L
   * - last answer to slot free (write, deliver, release for a load)
     - 6
     - 3
   * - total
     - L + 24
     - L + 31

Twenty-four slots carry one row per cycle while the slot life is at most
24 x 16 = 384 cycles, so up to L = 360 for loads and L = 353 for stores. That
is about 350 cycles, with only a few cycles to spare on the store side. With 16
entries the limit is about L = 225, and with 32 about L = 481. The workload run
must sustain 1,000 rows per 1,000 cycles with an L2 round trip of at least
350 x ``ENTRIES`` / 24 cycles.

When the slots are the limit, throughput is 16 x ``ENTRIES`` / (L + 24) rows
per cycle, so each added cycle of slot life costs about 1 / (L + 24) of it, or
0.27 % at L = 350. Delivery and release must therefore stream, with no wait
cycles between rows.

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
     - 6
     - 7
     - 1

The spare cycle is kept for a register on the acknowledgment path between the
north-east L2 corner and the west control region, about 300 um, if the placed
design needs one.

Macro clock advance and hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the fast corner a flop's clock to output is about 30 to 36 ps, and the hold
check at a macro input needs 50 ps of hold plus 8 ps of uncertainty. With the
macro clock A ps ahead of the register clock, the slack is about
A + 30 − 58 ps. With A = 0 the slack is −28 ps on all 4,224 macro inputs
(16 x 264). With A = 60 ps it is +32 ps before derates. The derates (10 % on
the macro clock, which has a typical view only, and 5 % on the register clock)
cost about 10 ps at fast-corner insertion delays near 100 ps, which leaves
about 20 ps (estimate until the clock tree run).

Tree delays scale by about 0.55 from the slow corner to the fast one, so the
advance has to be 60 / 0.55, about 110 ps, at the slow corner. It costs setup
only on the register-to-macro paths. With about 70 ps clock to output at the
slow corner these keep 1,111 − 110 − 50 − 35 − 70, about 850 ps, for bank
arbitration, address, write multiplexers and wire. The macro-to-read-register
path gains the same 110 ps, which covers the 10 % derate on the typical-only
218 ps clock to output.

IR drop
^^^^^^^

The sixteen macros are counted at 2.5 mW each, 40 mW in all. The cells are
estimated at 20 to 25 mW, so the block draws about 60 to 65 mW on about
0.041 mm\ :sup:`2`, a density of about 1.5 W/mm\ :sup:`2` (estimate until the
workload power run). At the slow-corner supply of 0.63 V that is about 100 mA
per rail. With one pad footprint per rail every 50 um, the core has about 16
feed sites per rail, about 6 mA each. The limit of 3 % per rail and its split
between the chip grid and the block are given in the integration notes.


Measured figures
----------------

This table takes the measured values once the runs exist. Until then the
figures above are planning estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning value
     - Measured
   * - cells after scan replacement
     - about 48,000
     - to come (first synthesis)
   * - flops
     - about 12,700
     - to come (first synthesis)
   * - standard-cell area
     - about 7,100 um\ :sup:`2`
     - to come (first synthesis)
   * - ``ENTRIES``
     - 24
     - to come (after trial synthesis)
   * - core outline and utilization
     - about 382 x 108 um, 43 %
     - to come (first floorplan)


Final revision: store-to-load forwarding
----------------------------------------

The final revision adds store-to-load forwarding behind ``CTRL.FWD_ENABLE``.
It is not built in this revision, where that bit reads as 0. It adds about
4,000 cells and no pins, and the outline, pins, macro placement and grid stay
as the base revision placed them.

A load forwards when its base, stride, rows and bytes per row equal those of
the youngest older store that overlaps it, and the stride is not 0. It takes
its rows from that store's slot instead of from L2. Its matrix bit against that
store is cleared when the store's rows are all in the buffer rather than at the
store's completion. A forwarding load does not enter the load picker and sends
nothing to L2, and it completes when its last row has been read from the
store's slot. The store's slot is not released, and so not allocated again,
until then. The enable bit is sampled at allocation, so changing it affects
only later loads. All other rules stay as above.

Two further rules settle review cases:

* A load does not forward from a store that a live older fence covering the
  load has in its row (review SR-1). The fence orders the load after the
  store's completion, so the load keeps its normal bit and reads L2.
* A load forwards only from a store whose completion is not yet registered in
  the load's compare cycle (review SR-5). A store whose completion is
  registered in that cycle can be released in the same cycle, before the
  load's hold on the slot takes effect, and the slot can then be reused. The
  load takes no bit against such a store and reads L2, which already holds the
  data.

A load with stride 0 does not forward, since a stride-0 store may leave any one
of its rows in the line (review LE-5).
