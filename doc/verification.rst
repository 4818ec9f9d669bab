Balmhorn-TOU verification
=========================

The testbench ``tou_tb`` drives ``tou`` only at its pins and checks every
transfer against the interface specification. A transaction-level reference
model (``model/tou_reference.sv``) knows the legality rules, the two kinds of
order, the memory contents a load must see and the register file. Around it the
bench has an agent for each interface, and a scoreboard that matches what the
agents see against the model, cycle by cycle. Stimulus comes from the bench
itself, from a seed, so the bench reads no input files.


Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Job
   * - ``model/tou_reference.sv``
     - Reference model: legality, line spans, same-line and fence order, the
       memory image in dispatch order, register reset values and masks
   * - ``tb/tou_tb_pkg.sv``
     - Shared state, instruction records, the random generator and the
       traffic generator
   * - ``tb/tou_dispatcher.sv``
     - Offers queued instructions on ``dsp_``, holding each until it is taken
   * - ``tb/tou_mx_model.sv``
     - Matrix unit: sends store rows in the dispatch order of stores and takes
       load rows
   * - ``tb/tou_l2_model.sv``
     - L2 port: takes requests, answers each once in random order after a set
       round trip, and keeps the memory image
   * - ``tb/tou_axi_master.sv``
     - AXI4-Lite master, one read and one write open at a time
   * - ``tb/tou_scoreboard.sv``
     - Checks on every core-side transfer, and the latency assertions
   * - ``tb/tou_tests.sv``
     - The cases, one per run
   * - ``tb/tou_tb.sv``
     - Top: clock, ``axi_clk_phase``, both resets and the design under test

Every bench action happens at the falling edge of ``clk``. We call the period
that ends with a rising edge cycle *n*, so an input driven and an output seen
at the falling edge inside it are what that rising edge samples. This keeps the
bench free of races with the design's own gated clocks, in RTL and in netlists.
The register port works the same way, with its inputs changed only between two
``axi_clk`` edges. ``axi_clk_phase`` is high in every other cycle from time 0,
through both resets.

The model applies stores to its memory image at dispatch. A legal load then
expects, row by row, the line as it stands after every older store, which is
what the ordering rules guarantee at the L2 port. A multi-row store with a
stride of 0 leaves a set of possible lines, one for each row, and the model
accepts any of them. The bench's L2 applies a write when it acknowledges it and
reads a line when it answers, so a request sent too early returns stale data as
well as tripping the order check.


What every run checks
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Checks
   * - Dispatch
     - Release reports in dispatch order, one per instruction, with the
       instruction's tag and error flag. A load is released only after its last
       response and its last delivered row, a store after its last
       acknowledgment, a fence after everything it orders, an illegal store
       after its rows were taken. ``dsp_ready`` follows ``QUIET`` exactly after
       each core reset and stays low while ``CTRL.ACCEPT`` is clear.
   * - Matrix unit
     - Each load row names a live load, comes in row order with the right
       ``mx_ld_last``, carries the line that L2 returned for that row and that
       the model allows, and is delivered only after its response arrived. An
       illegal load delivers zeros. Rows of one load on one line are equal.
       ``mx_st_ready`` is high only while a store dispatched in an earlier
       cycle still waits for rows.
   * - L2 port
     - Every request belongs to a live legal access, comes in row order with
       the tag format of the interface (slot below ``ENTRIES``, one slot and
       generation per access, row field equal to the row), the row's line, and
       for a write the row as the matrix unit sent it with the access's byte
       enables. No request of B is presented before every A it is ordered
       after has completed. No write is outstanding together with another
       request to its line, except rows of one store.
   * - Registers
     - Read data of ``ID``, ``CTRL``, ``QUIET`` and unmapped addresses at the
       edge where the read is taken, a read taken with a write returning the
       old value, ``OKAY`` responses, ``awready`` equal to ``wready``, and no
       response without an open request. Counters are compared when the unit
       is idle, so that no event lies near the read.
   * - All outputs
     - A valid output holds its payload until taken, unless its reset takes
       hold. While a domain's synchronized reset is asserted its ready and
       valid outputs are low.

A run also fails when nothing moves for 3,000 cycles while instructions are
live or waiting, when it passes its cycle limit, or when the unit is not idle
at the end. The first failed check prints its message and ``BENCH FAIL`` and
then calls ``$error``, which ends a Verilator run at once.


Latency assertions
------------------

When the response or acknowledgment that completes the last predecessor of a
legal access B is at the pins in cycle 0, the scoreboard measures the cycle in
which B's first request is presented. It asserts at most 5 cycles for a load
and 7 for a store wherever the conditions of the interface hold, and it prints
the range of measured values at the end of each run. Two of the conditions
name state inside the unit, so the bench uses these readings of them:

* B was dispatched in cycle -4 or earlier.
* Every older access of B's kind had sent all its requests by cycle 3 (load)
  or 5 (store), and the request channel's ready was high from then on.
* For a store, the matrix unit sent row 0 in cycle -8 or earlier, and no read
  response was at the pins in cycles 1 to 3.

The run ``test=latency`` and the fence cases of ``test=fences`` assert the
interface's own figures, exactly 4 and 6 cycles, and fail if fewer checks ran
than they set up.


Runs
----

Each run is one entry of the bench's ``plusargs`` in ``design.json``. Ten of
the twelve allowed runs are used. One is kept for the counterexamples of the
protocol models.

.. list-table::
   :header-rows: 1
   :widths: 20 54 26

   * - Run
     - What it checks
     - Covers
   * - ``test=registers``
     - Reset values, write strobes, ignored address bits, read-only and
       unmapped addresses, every counter after a batch of each instruction
       kind, dropped responses (a response and an acknowledgment in one
       cycle), clears with and without byte enables, a read and a write of one
       register at one edge, ``CTRL.ACCEPT`` timing at both edges, ``STATUS``
       live entries (loads and fences), core reset and quiet window, and a
       counter cleared during a stream of releases. ``bready`` and ``rready``
       are random.
     - registers
   * - ``test=latency``
     - Store then load, load then store and store then store of one line,
       one-row and 16-row, fence-chained pairs through one and two fences, and
       a five-link chain of one line. Each measures exactly 4 or 6 cycles.
     - OP-1, dependence chains
   * - ``test=fences``
     - All 16 scopes, each with an older load and store completing in both
       orders. The model's order sets are compared with the scope, uncovered
       younger accesses must not wait, covered ones must measure 4 and 6
       cycles. Also a fence covering a younger fence, the reserved op and 48
       back-to-back fences.
     - fences of every scope
   * - ``test=tiles``
     - 16 side-by-side 16-row stores (1 KB stride, 200-cycle round trip) must
       overlap and finish within 656 cycles. The interface's ordered example.
       Four in-place updates of side-by-side tiles must each wait for their
       own load only and finish within 778 cycles. Stride-0 stores of 16 rows
       (four rounds, random acknowledgment order) and a partial one. Accesses
       at the top of the address space, legal and illegal.
     - OP-2, case 6, LE-5
   * - ``test=illegal``
     - Illegal stores and loads of every kind (reserved op, stride not a
       multiple of 64, bytes past the line, span past the top line) between
       legal ones whose data are checked, with store rows offered before
       dispatch and ``mx_ld_ready`` random. A fence must not wait for an
       illegal store whose rows have not come.
     - LE-1
   * - ``test=resets``
     - Core reset in mid-traffic with L2, load and store valids held up and
       register traffic running, late responses dropped and counted, ``STATUS``
       during the reset and the quiet window. Responses to rows that are not
       outstanding (duplicate, wrong generation, row never requested,
       acknowledgment to a load, response to a store, free slot). ``QUIET`` at
       0 with a dispatch in the first cycle after the reset. A late response
       from before the reset while 24 fences and a load reuse its slot and
       generation, and the same response across two resets. Register reset
       with ``bvalid`` and ``rvalid`` held up while the core dispatches and
       sends requests, a read offered in the first cycle after it, and
       configuration and counters back at their reset values.
     - LE-2, LE-3, case 2, case 3
   * - ``test=contract``
     - A store fed by a younger load and a load of the stored tile, a tile
       stored from one load and reloaded while another load fills its
       register, a load that must be delivered while an older one waits, and
       240 random instructions in which every store waits for a load
       dispatched before it.
     - LE-4, case 4
   * - ``test=random +seed=1``, ``test=random +seed=2``
     - 500 random instructions in a 48-line region with every ready random,
       store rows offered early and L2 round trips of 2 to 150 cycles, then
       100 with round trips of 200 to 500 cycles to fill the table, then
       twelve rounds in which each ready and the store rows stop in turn.
       Register reads and writes run throughout.
     - back-pressure, random traffic
   * - ``test=workload``
     - Alternating 16-row tile loads and side-by-side 16-row tile stores,
       every ready high, round trip ``350 * ENTRIES / 24`` cycles. After 3,000
       cycles it counts rows for 12,000 and prints ``rows_per_kcycle``,
       ``l2_latency_cycles``, ``entries`` and the window in ns. No reset falls
       in the window, which also gives the activity for power.
     - throughput, power

Cases 2, 3, 4 and 6 are the findings SR-2, SR-3, SR-4 and SR-6 of the second
review of the plan. The final revision's store-to-load forwarding is not built
in this revision, so OP-3 (a forwarding load completing and releasing) has no
run yet.


Results
-------

All runs were made with ``signoff run signoff/tou.toml --only design,bench``
on the RTL in ``rtl/``. The design check passes, and the bench check is open
with one failing run, listed in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Run
     - Result
     - Cycles
     - Notes
   * - ``test=registers``
     - pass
     - 2,304
     -
   * - ``test=latency``
     - pass
     - 1,822
     - loads 4 cycles, stores 6 cycles, 13 checks
   * - ``test=fences``
     - pass
     - 4,588
     - loads 4 cycles, stores 6 cycles, 25 checks
   * - ``test=tiles``
     - pass
     - 4,016
     -
   * - ``test=illegal``
     - pass
     - 1,516
     -
   * - ``test=resets``
     - pass
     - 20,006
     - 26 late responses dropped after the mid-traffic core reset
   * - ``test=contract``
     - pass
     - 12,162
     -
   * - ``test=random +seed=1``
     - pass
     - 54,190
     - 101 load latencies at 4 cycles, 166 store latencies at 6 or 7
   * - ``test=random +seed=2``
     - fail
     - 27,208
     - see below
   * - ``test=workload``
     - pass
     - 16,562
     - 1,020 rows per 1,000 cycles

The runs together took 3.3 s of simulation. ``test=random +seed=2`` fails in
cycle 27208. Store #429 (tag ``ad``) waits for load #428, whose last response
arrives in cycle 27200. From cycle 27195 the younger store #433 sends its rows
as fast as the random ``l2_wr_req_ready`` allows, and #429's first request is
still missing 7 cycles after the response. #429 is the oldest store with rows
left to request and the write channel is ready from cycle 5 on, so the bound of
the interface applies. The one store latency of 7 cycles in
``test=random +seed=1`` (#346, freed in cycle 23641) has the same cause, a
younger store's rows going out first.

The workload moved 1,020 rows per 1,000 cycles with a 350-cycle round trip and
24 entries, against the required 1,000, in the window from 4,516 ns to
17,896 ns.


Checks seen to fail
-------------------

Each kind of check was made to fail once by a scratch copy of the top that
corrupts one signal between the unit and the bench. None of this is kept in
the project.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Fault
     - Run
     - First failure
   * - ``mx_ld_data`` bit 0 inverted on row 2
     - latency
     - row data differs from the L2 response
   * - ``dsp_done_tag`` bit 0 inverted on the sixth release
     - latency
     - release of the wrong tag
   * - ``l2_wr_req_be`` bit 63 inverted
     - latency
     - byte enables
   * - ``l2_rd_req_addr`` bit 6 inverted on row 1
     - tiles
     - row requested at the wrong line
   * - ``mx_st_ready`` forced high
     - latency
     - ``mx_st_ready`` high with no store waiting
   * - ``dsp_ready`` high inside the quiet window
     - latency
     - ``dsp_ready`` high before ``QUIET`` ran out
   * - ``s_axi_rdata`` bit 0 inverted on ``QUIET``
     - registers
     - read data
   * - acknowledgments reach the unit 5 cycles late
     - latency
     - first request missing after 5 cycles
   * - an early acknowledgment the bench never sent
     - latency
     - request before its predecessor completed, release before completion,
       and a read of a line with a write outstanding


Not run
-------

The bench has not yet run on netlists, and coverage and mutant checks have not
been run. The counterexamples of the protocol models are not yet cases.


Readings of the specification
-----------------------------

Where the interface leaves a choice, the bench takes these readings.

* A covered instruction is ordered after everything the fence is ordered
  after, including what the fence inherits from an older fence that covers it.
* The reserved op counts in ``ILLEGAL_COUNT`` only, not in ``FENCE_COUNT``.
* Register bits that no field names read as 0 and ignore writes.
* A counter clear wins over events released in the ``axi_clk`` cycle after the
  edge that takes the write (the two ``clk`` cycles after it). Events released
  up to that edge are cleared.
* After a core reset whose last cycle is *r* - 1, ``dsp_ready`` is low in
  cycles *r* to *r* + ``QUIET`` - 1 and high in cycle *r* + ``QUIET``.
* In ``test=contract`` the store fed by a younger load (LE-4) lies outside the
  matrix unit contract. The bench runs it to show that per-load delivery keeps
  it from deadlocking.
