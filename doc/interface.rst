Balmhorn-TOU interface
======================

Balmhorn-TOU (level ``tou``) takes tile loads, stores and fences from the core's
matrix issue queue, holds each one until the older accesses it depends on have
completed, and moves its rows between the matrix unit, a 32 KB line buffer and
the core's L2 port. This document fixes what is seen at the pins and in the
registers. Everything here is what the testbench checks. The internals are in
the plan.

The table size is the parameter ``ENTRIES`` (24 in this revision, legal 16 to
32). A slot is one table entry, and slot numbers are 5 bits wide whatever
``ENTRIES`` is.


Clocks and resets
-----------------

``clk`` is the core clock, 1,111 ps (900 MHz). The register port runs on
``axi_clk``, which is ``clk`` passed by a clock gate inside the block. The gate
opens for one ``clk`` pulse after every cycle in which ``axi_clk_phase`` was
high: if ``axi_clk_phase`` is sampled high at rising edge *n* of ``clk``, then
edge *n* + 1 is a rising edge of ``axi_clk``. The clock controller drives
``axi_clk_phase`` high in every other ``clk`` cycle and keeps doing so through
both resets, so ``axi_clk`` runs at 450 MHz with its rising edges on alternate
``clk`` edges. The ``s_axi_`` ports are timed against ``axi_clk`` at the block
boundary.

Each domain has its own active-low reset, asynchronous at the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Ports
     - Minimum low time
   * - ``rst_n``
     - core (``clk``)
     - ``dsp_``, ``mx_``, ``l2_``
     - 3 ``clk`` cycles
   * - ``axi_rst_n``
     - register (``axi_clk``)
     - ``s_axi_``
     - 3 ``axi_clk`` cycles

Each reset pin passes a two-stage synchronizer in its own domain. The internal
reset is asserted from the second rising edge of the domain clock at which the
pin is sampled low, and released at the second rising edge at which it is
sampled high. Both the assertion and the release therefore happen on clock
edges, and logic that keeps running never sees a reset edge in the middle of a
cycle. While a domain's internal reset is asserted, none of its ports accepts
or offers a transfer: its ready and valid outputs are low, and its valid inputs
are ignored.

A core reset alone empties the table and the line buffer state, drops every
outstanding L2 request, and leaves the register port and every register as it
was. After the core reset is released, ``dsp_ready`` stays low for ``QUIET``
more cycles (see `Registers`_), so that every L2 response or acknowledgment to
a request sent before the reset has arrived before a slot can be allocated
again. Such late arrivals are dropped and counted in ``STALE_COUNT``. L2
responses that arrive while the core reset is asserted are ignored and not
counted.

The matrix issue queue and the matrix unit must be reset with ``rst_n``. Rows
of stores dispatched before the reset are not offered after it, because such a
row would fill the slot of a store dispatched after the reset, and no rows are
delivered for loads dispatched before it.

A register reset alone returns every configuration register to its reset value
and clears every counter, while the core goes on with its traffic. It sets
``ACCEPT`` and ``QUIET`` as a write at the first ``axi_clk`` edge after its
assertion edge would. A register
transaction that is open when ``axi_rst_n`` falls is lost, so the AXI master
must be reset with it.

In the first cycle after a reset is released, the ports of that domain work
normally. With ``QUIET`` set to 0 a dispatch offered in the first cycle after a
core reset is accepted in that cycle.


Ports
-----

Every output other than the L2 write request is driven by a register, and no
input reaches an output. The L2 write request outputs show the head of the
write queue while no refused request waits. Its data comes from a line buffer
bank's read register through the read crossbar, the line and tag come from
the queue entry, the byte enables are decoded from the entry's first and last
byte, and the valid is formed from the entry's flags and a compare of its read
parity. A refused request is held in the write request register and shown
from there until it is taken. The ready and valid outputs finally pass one AND
gate with the domain's internal reset, so they fall in the same cycle as the
reset is asserted. A valid output, once high, stays high with its payload
unchanged until the transfer takes place, unless a reset intervenes. A transfer
takes place at a rising edge of the port's clock at which valid and ready are
both high.

Clocking, reset and test (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``axi_clk_phase``
     - in
     - 1
     - high in every other ``clk`` cycle, marks the next ``axi_clk`` edge
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - register reset, active low
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, without function in functional use

Dispatch (west edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dsp_valid``
     - in
     - 1
     - an instruction is offered
   * - ``dsp_ready``
     - out
     - 1
     - the unit can take an instruction
   * - ``dsp_op``
     - in
     - 2
     - 0 load, 1 store, 2 fence, 3 reserved (illegal)
   * - ``dsp_tag``
     - in
     - 8
     - the core's own label, returned with the release report and load rows
   * - ``dsp_base``
     - in
     - 48
     - byte address of row 0
   * - ``dsp_stride``
     - in
     - 32
     - byte distance between rows, unsigned
   * - ``dsp_rows``
     - in
     - 4
     - number of rows minus 1 (0 means 1 row, 15 means 16)
   * - ``dsp_bytes``
     - in
     - 6
     - bytes per row minus 1 (0 means 1 byte, 63 means 64)
   * - ``dsp_scope``
     - in
     - 4
     - fence scope: bit 0 older loads, bit 1 older stores, bit 2 younger loads,
       bit 3 younger stores
   * - ``dsp_done_valid``
     - out
     - 1
     - release report, one per instruction, no back-pressure
   * - ``dsp_done_tag``
     - out
     - 8
     - ``dsp_tag`` of the released instruction
   * - ``dsp_done_error``
     - out
     - 1
     - the released instruction was illegal

Matrix unit (north edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mx_st_valid``
     - in
     - 1
     - a store row is offered
   * - ``mx_st_ready``
     - out
     - 1
     - the unit takes the store row
   * - ``mx_st_data``
     - in
     - 512
     - store row, byte *L* on bits 8\ *L* + 7 to 8\ *L*
   * - ``mx_ld_valid``
     - out
     - 1
     - a load row is offered
   * - ``mx_ld_ready``
     - in
     - 1
     - the matrix unit takes the load row
   * - ``mx_ld_data``
     - out
     - 512
     - load row, byte *L* on bits 8\ *L* + 7 to 8\ *L*
   * - ``mx_ld_tag``
     - out
     - 8
     - ``dsp_tag`` of the load
   * - ``mx_ld_row``
     - out
     - 4
     - row number within the load, from 0
   * - ``mx_ld_last``
     - out
     - 1
     - this is the load's last row

L2 port (north edge, ``clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_rd_req_valid``
     - out
     - 1
     - read request
   * - ``l2_rd_req_ready``
     - in
     - 1
     - L2 takes the read request
   * - ``l2_rd_req_addr``
     - out
     - 42 (47:6)
     - line address
   * - ``l2_rd_req_tag``
     - out
     - 10
     - request tag
   * - ``l2_wr_req_valid``
     - out
     - 1
     - write request
   * - ``l2_wr_req_ready``
     - in
     - 1
     - L2 takes the write request
   * - ``l2_wr_req_addr``
     - out
     - 42 (47:6)
     - line address
   * - ``l2_wr_req_tag``
     - out
     - 10
     - request tag
   * - ``l2_wr_req_be``
     - out
     - 64
     - byte enables, bit *L* for byte *L* of the line
   * - ``l2_wr_req_data``
     - out
     - 512
     - write data, byte *L* on bits 8\ *L* + 7 to 8\ *L*
   * - ``l2_rd_rsp_valid``
     - in
     - 1
     - read response, no back-pressure
   * - ``l2_rd_rsp_tag``
     - in
     - 10
     - tag of the request it answers
   * - ``l2_rd_rsp_data``
     - in
     - 512
     - the line
   * - ``l2_wr_ack_valid``
     - in
     - 1
     - write acknowledgment, no back-pressure
   * - ``l2_wr_ack_tag``
     - in
     - 10
     - tag of the request it answers

Register port (west edge, ``axi_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An AXI4-Lite slave with a 12-bit address and 32-bit data: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The protection signals are left
out, since the slave does not use them.


Instructions
------------

Fields and legality
^^^^^^^^^^^^^^^^^^^

An instruction is transferred when ``dsp_valid`` and ``dsp_ready`` are both
high. Every instruction is accepted, legal or not, and gets exactly one release
report. Tags need not be unique, since the unit never looks them up.

A row is one 64-byte line. Row *r* (0 to rows − 1) of a load or store covers the
bytes ``base[5:0]`` to ``base[5:0] + bytes − 1`` of line
``(base >> 6) + r * (stride >> 6)``. Byte *L* of a row always travels on lane
*L*, in every bus, and the unit never rotates data.

A load or store is illegal when any of these holds:

* ``dsp_op`` is 3;
* ``stride[5:0]`` is not 0;
* ``base[5:0] + bytes`` is more than 64;
* the last row's line, ``(base >> 6) + (rows − 1) * (stride >> 6)``, is more
  than 2\ :sup:`42` − 1 (the span would carry past the top of the address
  space).

A fence is always legal, and only its ``dsp_op``, ``dsp_tag`` and
``dsp_scope`` are read. An instruction with ``dsp_op`` of 3 has no rows, orders
nothing, is ordered after nothing, completes at once and is reported with
``dsp_done_error``.

An illegal load or store keeps the row streams in step and never reaches the
L2 port. An illegal store still takes its rows from ``mx_st`` and discards them.
An illegal load still delivers its rows on ``mx_ld``, each with all 512 data
bits 0. Neither orders, nor is ordered by, any other instruction, and a fence
does not wait for them.

Ordering
^^^^^^^^

The core is weakly ordered. The unit keeps only two kinds of order between an
older instruction *A* and a younger instruction *B*, both legal.

*Same-line order.* A load and a store (in either order), or two stores, are
ordered when their line spans overlap. The line span of an access is the
interval from ``base >> 6`` to the last row's line. The spans are taken as not
overlapping, and the pair is not ordered, when both strides are the same power
of two in lines (``stride >> 6`` equal to 2\ :sup:`k`, *k* ≥ 1) and the two base
lines differ in their low *k* bits, because such tiles lie side by side and
share no line. Two loads are never ordered. For example, two 16-row stores at
``0x10000`` and ``0x10040`` with a stride of 1,024 bytes are not ordered, while
a store at ``0x10000`` and a load at ``0x10400`` with the same stride are.

*Fence order.* A fence *F* orders, after itself, the older loads (scope bit 0)
and older stores (scope bit 1). A
younger load (bit 2) or younger store (bit 3) is covered by *F*, and so is every
younger fence. A covered instruction *B* is ordered after every instruction
that *F* is ordered after, including those that *F* is ordered after through
older fences. *F* itself adds no wait: it completes as soon as
every instruction it waits for has completed.

When *B* is ordered after *A*, no L2 request of *B* is presented before *A* has
completed. A fence completes when everything it waits for has completed. A
load completes when the read responses of all its rows have arrived. A store
completes when the write acknowledgments of all its rows have arrived. An
illegal store completes when its rows have been taken, and an illegal load when
its rows have been delivered.

Between instructions that are not ordered, the order of L2 requests is free.
Within one load or store, rows are requested in row order, but the L2 port
answers them in any order.

Latency
^^^^^^^

Cycle 0 is the cycle in which the acknowledgment or read response that
completes *A* is at the pins, and a transfer in cycle *c* is the one at the
edge that ends cycle *c*. If that completion leaves an ordered load *B* with
nothing left to wait for, ``l2_rd_req_valid`` carries *B*'s first row in cycle
4. For an ordered store *B*, ``l2_wr_req_valid`` carries its first row, with
data, in cycle 5. The specification requires at most 5 and 7 cycles. The same
figures apply when *B* waits on *A* through a fence. They hold when all of
these hold:

* *B* was allocated in cycle −1 or earlier (see `Allocation`_), which needs
  its dispatch transfer in cycle −3 or earlier and a free slot;
* the request channel's ready is high in cycles 0 to 4 (load) or 0 to 5
  (store);
* every request of the older loads (for a load *B*) or older stores (for a
  store *B*) was taken by the L2 port in cycle −1 or earlier.

For a store *B* the line buffer banks and the write path must also be free
when *B* needs them. Here the row of a read response is the row field of its
tag, and dropped responses count too.

* *B*'s row 0 was taken on ``mx_st`` in cycle −2 or earlier, and in at least
  one of cycles −2 to 1 no read response whose row is a multiple of 4 is at
  the pins, so that the row is written into the line buffer by cycle 2.
* No read response whose row is a multiple of 4 is at the pins in cycle 2.
* No write request was refused (``l2_wr_req_valid`` high and
  ``l2_wr_req_ready`` low) in any cycle from the last cycle, up to cycle 0, in
  which every row taken on ``mx_st`` for a legal store had been presented on
  ``l2_wr_req``, through cycle 0.

Outside these conditions the request comes later. Each read response that
holds back *B*'s row 0 write past cycle 2 costs one cycle, so responses with
rows 0, 4, 8 and 12 in cycles −2 to 1 put *B*'s first write request in cycle
6, in cycles −2 to 2 in cycle 7, and in cycles −2 to 3 in cycle 8, which
misses the specification's 7. A response whose row is a multiple of 4 in
cycle 2 costs one cycle. Refused write requests before cycle 0 leave rows of
younger stores waiting in the write path, and some of them can be overwritten
in the line buffer by load deliveries. These rows are read again together as
soon as the port has taken the refused row, and an older store that becomes
ready takes the store pick from a younger store's waiting row, so that *B*'s
first write request comes in cycle 5 to 7 in the cases of the design review
(CR-1 and WR-6), with ``l2_wr_req_ready`` high from cycle 0 on. A load has no
such cases. In particular a younger load's row in the read request path never
delays *B* once ``l2_rd_req_ready`` is high.

A load that forwards (see `Forwarding`_) sends no request and is outside
these figures.

Allocation
^^^^^^^^^^

An instruction is allocated to a slot two cycles after its dispatch transfer
if a slot is free, and otherwise in the first later cycle in which one is. A
slot is free again in the cycle in which its release report is at
``dsp_done_valid``. Instructions are allocated in dispatch order, at most one
per cycle, so instruction *k* is allocated in the first cycle that is at
least two after its dispatch transfer, later than the allocation of
instruction *k* − 1, and in which fewer than ``ENTRIES`` earlier instructions
have no release report at ``dsp_done_valid`` in that cycle or before. The
allocation cycle decides forwarding.

While ``CTRL.ACCEPT`` is seen as set and no quiet window runs, ``dsp_ready``
is high in a cycle exactly when fewer than ``ENTRIES`` + 2 instructions
transferred in earlier cycles have no release report at ``dsp_done_valid`` in
that cycle or before. With a free slot the unit therefore takes an instruction
in every cycle, and with the table full two more instructions wait in the
intake.

Release
^^^^^^^

Instructions are released in dispatch order, at most one per cycle. A load is
released when it has completed and all its rows have been delivered. Other
instructions are released when they have completed. At release the unit
presents ``dsp_done_valid`` for one cycle with the instruction's tag and
``dsp_done_error``. The slot is free again in the cycle in which its release
report is at the pins, so an instruction waiting at dispatch can be allocated
to it in that cycle and is live in the next.

A legal load is released, with its release report at ``dsp_done_valid``, no
later than the later of two cycles: the second cycle after the cycle in which
its last row is taken on ``mx_ld``, and the cycle after the release report of
the instruction dispatched before it. Any other instruction is released no
later than the later of the third cycle after it completes (its allocation,
for one that waits for nothing) and the cycle after the release report of the
instruction dispatched before it. A store that loads forward from counts as
complete here once the last row of every such load has been taken on
``mx_ld``, if that is later. For the first instruction dispatched after a
core reset only the first of the two applies. For example, if the matrix unit
takes a load's last row in cycle 100, the load is reported in cycle 102 at the
latest, or in cycle 106 if the store dispatched before it is reported in
cycle 105.


Row streams
-----------

Store rows
^^^^^^^^^^

The matrix unit sends the rows of stores in the dispatch order of the stores,
legal and illegal alike, and each store's rows in row order, exactly rows beats
per store. ``mx_st_ready`` is high only when a dispatched store is still
waiting for rows and the line buffer can take the row. A row offered before its
store has been dispatched waits. Bytes outside the store's byte range are
carried through the buffer but masked off by ``l2_wr_req_be``.

A store with a stride of 0 and more than one row writes one line several times.
Its rows are requested in row order, but the L2 port does not promise to apply
them in that order, so the line ends up holding any one of the rows. The
reference model accepts each of them.

Load rows
^^^^^^^^^

Each load's rows are delivered in row order, each exactly once, with
``mx_ld_row`` counting from 0 and ``mx_ld_last`` on the last. ``mx_ld_data``
carries the whole line as L2 returned it, including bytes outside the load's
byte range. A forwarded row is the exception (see `Forwarding`_). A row becomes deliverable once it and every earlier row of the same
load are in the buffer. The delivery picker prefers the oldest load, but the
pins promise no order between loads, so rows of different loads can interleave
and one load that waits never holds back another.

Matrix unit contract
^^^^^^^^^^^^^^^^^^^^

The matrix unit and the core must keep these rules, or the unit can deadlock:

* a store is dispatched only after every load whose result its rows depend on;
* ``mx_st_valid`` for a store's rows may wait for the delivery of loads
  dispatched before that store, and for nothing else that this unit does;
* ``mx_ld_ready`` never waits for the delivery of another load or for the
  unit to take store rows. A load is dispatched only when the matrix unit can
  accept its destination being overwritten.


Forwarding
----------

Store-to-load forwarding exists only in the final revision (``ID`` revision
1). There a legal load *L* forwards when ``CTRL.FWD_ENABLE`` applies to it
(see `Registers`_) and, in its allocation cycle *a*:

* the youngest older legal store *S* whose line span overlaps *L*'s, in the
  sense of the ordering rule, has *L*'s ``dsp_base``, ``dsp_stride``,
  ``dsp_rows`` and ``dsp_bytes``, and the stride is not 0;
* the answer that completes *S* was at the pins in cycle *a* − 1 or later, or
  has not come yet;
* *L* is not ordered after *S* by a fence (see `Ordering`_).

Otherwise *L* is an ordinary load. A store with stride 0 is never forwarded
from, and a younger store that overlaps *L* without matching it exactly
blocks forwarding from an older one. For example, after a 16-row store *S*
and a 4-row store to *S*'s first lines, a 16-row load matching *S* reads L2
once both have completed.

A forwarding load sends no L2 request. It gets its rows from *S*: each
forwarded row is *S*'s row as the matrix unit sent it on ``mx_st``, all 64
bytes, including bytes outside the byte range, and it is delivered on
``mx_ld`` under the same rules as any load row. A forwarded row becomes
deliverable once *S*'s last row has been taken on ``mx_st`` and everything
else that *L* is ordered after has completed. For the ordering rule, *L*
completes when its last row has been read from the line buffer, which lies
after *S*'s last row was taken on ``mx_st`` and before *L*'s last row is
first offered on ``mx_ld``. A request ordered after *L* alone may therefore
be presented anywhere in that interval. A store that overlaps *L* also
overlaps *S*, so it still waits for *S*'s acknowledgments.

Any number of loads can forward from one store, and each gets all of *S*'s
rows. *S*'s release report comes after the cycle in which the last row of
every load that forwards from it was taken on ``mx_ld``, even when *S* has
completed long before. Release stays in dispatch order, so the instructions
behind *S* wait too.

A core reset drops a forwarding load like any other load: no rows are
delivered for it after the reset, and no slot stays held. A register reset
clears ``FWD_ENABLE`` as a write of 0 at the edge at which the reset is
asserted would, and loads already allocated keep their decision.


L2 port
-------

A read request asks for one line and a write request writes the enabled bytes
of one line. Each request carries a 10-bit tag:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:5
     - slot
   * - 4
     - generation, 0 after a core reset and toggled at every allocation of
       the slot
   * - 3:0
     - row

The L2 port answers every read request with exactly one response and every
write request with exactly one acknowledgment, in any order, each carrying the
request's tag, at most 1,000 cycles after the request was taken. The unit takes
every response and acknowledgment in the cycle it arrives.

A response or acknowledgment whose tag names a row that is not outstanding (a
free slot, a wrong generation, a row already answered or never requested, or a
read response to a store and an acknowledgment to a load) is dropped. It leaves
the line buffer and the counters of every slot untouched, and adds one to
``STALE_COUNT``. A read response and an acknowledgment in the same cycle are
both taken.

``l2_wr_req_be`` has bit *L* set for bytes ``base[5:0]`` to
``base[5:0] + bytes − 1`` and clear for all others. ``l2_wr_req_data`` carries
the whole row as the matrix unit sent it.

The unit never has a write and another request to the same line outstanding
at once, except for the rows of one store. Loads to one line can be
outstanding together. This holds across a core reset only while ``QUIET`` is at
least the L2 port's longest response time. The generation bit does not make a
shorter ``QUIET`` safe, because a slot that is allocated twice within the
response time has its old generation again.


Registers
---------

Registers are 32 bits at word addresses; ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` are ignored. A write takes effect only for the bytes that
``s_axi_wstrb`` enables. Addresses that are not listed read as 0 and ignore
writes. Every response is OKAY (``bresp`` and ``rresp`` of 0).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544F_00\ *nn* in the base revision, 0x544F_01\ *nn* in the final
       revision
     - 31:16 0x544F, 15:8 revision (0 base, 1 forwarding), 7:0 ``ENTRIES``
       (*nn*, 0x18 at 24 entries)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - 0 ``ACCEPT``: dispatch is accepted while set, 1 ``FWD_ENABLE``: loads
       may forward while set (reset 0). It reads as 0 and ignores writes in
       the base revision
   * - 0x008
     - ``QUIET``
     - RW
     - 0x0000_0400
     - 15:0 cycles that ``dsp_ready`` stays low after a core reset is released
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 5:0 live entries (0 from the cycle after the one in which the core
       reset is asserted), 8 quiet window running (0 while the core reset is
       asserted), 9 core in reset
   * - 0x010
     - ``ILLEGAL_COUNT``
     - RW, clear
     - 0
     - illegal instructions released
   * - 0x014
     - ``STALE_COUNT``
     - RW, clear
     - 0
     - L2 responses and acknowledgments dropped
   * - 0x018
     - ``LOAD_COUNT``
     - RW, clear
     - 0
     - legal loads released
   * - 0x01C
     - ``STORE_COUNT``
     - RW, clear
     - 0
     - legal stores released
   * - 0x020
     - ``FENCE_COUNT``
     - RW, clear
     - 0
     - fences (``dsp_op`` of 2) released

``QUIET`` must be at least the L2 port's longest response time, 1,000 cycles.
It may be set to 0 only when no L2 request can be outstanding at a core reset.
Bits that no field names read as 0 and ignore writes. The whole 12-bit address
is decoded, so 0x404 does not alias ``CTRL``.

The counters count up by one for each event and wrap at 2\ :sup:`32`. No
counter counts in a ``clk`` cycle in which the core reset is asserted. A write
of any value with at least one byte enabled clears a counter at the write's
``axi_clk`` edge, and the counter stays 0 through the following ``axi_clk``
cycle. An event in the ``clk`` cycle that ends at that edge, or in either
``clk`` cycle of the following ``axi_clk`` cycle, is not counted. A write with
no byte enabled changes nothing. The events are counted in the cycle in which
their release report is at ``dsp_done_valid``, and a dropped L2 answer two
cycles after it is at the pins.

An event whose counting cycle falls while the register reset is asserted is
not counted either. For the counters the register reset lasts from the
``clk`` cycle that begins at the ``axi_clk`` edge at which it is asserted to
the ``clk`` cycle that ends at the edge at which it is released. For example,
with the release at ``clk`` edge *n*, a dropped answer at the pins in the
cycle that ends at edge *n* − 2 is lost, and one in the cycle after it is
counted.

A read returns ``STATUS`` as it was in the ``clk`` cycle that ends at the
read's transfer edge, and a counter as it was before that edge, so an event in
that cycle shows only in a later read. A write to ``CTRL.ACCEPT`` is seen at
``dsp_ready`` at most 4 ``clk`` cycles after the write's transfer edge, and an
instruction already accepted is never taken back. A write to
``CTRL.FWD_ENABLE`` that transfers at ``clk`` edge *w* applies to every load
whose allocation cycle begins at edge *w* + 1 or later, and a load allocated
in a cycle that begins at edge *w* or earlier keeps the old value.

One read and one write can be open at once. The slave sees a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high at an ``axi_clk`` edge and
no write response is waiting (or the waiting one is taken at that edge). It
then raises ``s_axi_awready`` and ``s_axi_wready`` together for the next
cycle, so the transfer takes place at the following edge, the write takes
effect at that edge, and ``s_axi_bvalid`` is high from it on. A read works the
same way with ``s_axi_arvalid``, ``s_axi_arready`` and ``s_axi_rvalid``. At
best, one read and one write complete every two ``axi_clk`` cycles. When a read
and a write of the same register transfer at the same ``axi_clk`` edge, the
read returns the value from before the write. ``s_axi_bresp`` and
``s_axi_rresp`` are tied to 0, the only outputs of the block that no register
drives.
