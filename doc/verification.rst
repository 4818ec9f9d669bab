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
     - Matrix unit: sends store rows in the dispatch order of stores, takes
       load rows, and checks its own side of the contract
   * - ``tb/tou_l2_model.sv``
     - L2 port: takes requests, answers each once in random order after a set
       round trip, and keeps the memory image
   * - ``tb/tou_axi_master.sv``
     - AXI4-Lite master, one read and one write open at a time
   * - ``tb/tou_scoreboard.sv``
     - Checks on every core-side transfer, the latency assertions and the
       release timing
   * - ``tb/tou_tests.sv``
     - The cases, one per run. The cases of the third review can also be
       given as a list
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
       after its rows were taken. A legal load is reported in time (see
       *Release timing*). ``dsp_ready`` follows ``QUIET`` exactly after
       each core reset and stays low while ``CTRL.ACCEPT`` is clear.
   * - Matrix unit
     - Each load row names a live load, comes in row order with the right
       ``mx_ld_last``, carries the line that L2 returned for that row and that
       the model allows, and is delivered only after its response arrived. An
       illegal load delivers zeros. Rows of one load on one line are equal.
       ``mx_st_ready`` is high only while a store dispatched in an earlier
       cycle still waits for rows. The matrix unit model keeps its own side of
       the contract: a store's rows wait only for loads dispatched before the
       store, and a run fails when a case breaks this without saying so.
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
which B's first request is presented. It then checks the conditions of the
interface, all of which are seen at the pins:

* B was dispatched in cycle -3 or earlier.
* The ready of B's request channel was high in every cycle from 0 up to the
  cycle in which the request is due.
* Every older legal access of B's kind had all its requests taken by cycle 0.
* For a store, row 0 was taken on ``mx_st`` in cycle -2 or earlier, and no read
  response whose tag carries a row that is a multiple of 4 was at the pins in
  cycle 2.
* For a store, at least one of cycles -2 to 0 had no such response at the
  pins, and no read response was at the pins in cycle 1 while a younger legal
  store had a row taken on ``mx_st`` and not yet presented. A row first
  presented in cycle 1 still counts as not presented.
* For a store, the write channel was not marked as refused in any cycle from
  0 up to the one in which the request is due. The scoreboard marks it from a
  refused write request (``l2_wr_req_valid`` high and ``l2_wr_req_ready``
  low) in a cycle in which some row taken on ``mx_st`` for a legal store has
  not been presented, until the first cycle in which every such row has been
  presented.

Where they hold, a first request after cycle 5 (load) or 7 (store) fails the
run as a miss of the required bound. A request after cycle 4 or 5 also fails
it, because these are the figures that the interface gives for the unit under
the same conditions.

The cases of the third review break the read response and refusal items on
purpose, including the one for cycle 2, so they are judged without them.
Each case instead hands the scoreboard the cycle that the interface gives
for its own traffic, and that figure takes the place of 5 (see *Cases of the
third review*). Each limit is judged on the conditions up to its own
cycle, since nothing that happens later can move a request due in that cycle.

A case can take the verdict over for one access, as the cases of the third
review do. The scoreboard then keeps watching until the request arrives, for up
to 64 cycles, and hands the case the same verdict and the measured figure
instead of failing the run at once.

Every run prints how many latencies it checked, their range, and how many were
left unjudged because a condition failed. With ``+trace`` the bench also names
the condition that failed for each unjudged one (for example
``l2_wr_req_ready low in cycle 3``). ``test=latency``, the fence cases of
``test=fences`` and the first protocol-model case expect exactly 4 and 5
cycles, and fail if fewer checks ran than they set up.


Release timing
--------------

The interface gives the latest cycle for a legal load's release report. If
the load's last row is taken on ``mx_ld`` in cycle *t*, the report must be at
``dsp_done_valid`` by cycle *t* + 2, or by the cycle after the previous
release report if that is later. The scoreboard checks this at every release
of a legal load. It forgets the previous report at a core reset, because the
instruction dispatched before the first one after the reset is dropped. A
late report fails the run with a message that gives the cycle of the report,
the cycle it was due, the cycle of the last row and that of the report before
it.

Every run prints how many loads it judged and how many of them were reported
exactly two cycles after their last row. Illegal loads are left out, as in the
interface. In this RTL an illegal load completes only once its last row has
been counted, so its report can come a cycle later.


Runs
----

Each run is one entry of the bench's ``plusargs`` in ``design.json``. All
twelve allowed runs are used. ``test=tiles`` ends with CR-5 of the third
review, which also runs alone as ``test=review_cr5``, and the last run is
``test=write_port``. CR-1 and two rounds added for the fourth review miss the
store latency bound on this RTL, so CR-1 to CR-3 are run by our own check
``make check-review-latency``, with the misses listed, and not from
``design.json`` (see *Cases of the third review*).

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
       a five-link chain of one line. Each measures exactly 4 or 5 cycles.
     - OP-1, dependence chains
   * - ``test=fences``
     - All 16 scopes, each with an older load and store completing in both
       orders. The model's order sets are compared with the scope, uncovered
       younger accesses must not wait, covered ones must measure 4 and 5
       cycles. Also a fence covering a younger fence, the reserved op and 48
       back-to-back fences.
     - fences of every scope
   * - ``test=tiles``
     - 16 side-by-side 16-row stores (1 KB stride, 200-cycle round trip) must
       overlap and finish within 656 cycles. The interface's ordered example.
       Four in-place updates of side-by-side tiles must each wait for their
       own load only and finish within 778 cycles. Stride-0 stores of 16 rows
       (four rounds, random acknowledgment order) and a partial one. Accesses
       at the top of the address space, legal and illegal. The three
       read-queue cases described below, then CR-5.
     - OP-2, case 6, LE-5, read queues, WR-3, CR-5
   * - ``test=illegal``
     - Illegal stores and loads of every kind (reserved op, stride not a
       multiple of 64, bytes past the line, span past the top line) between
       legal ones whose data are checked, with store rows offered before
       dispatch and ``mx_ld_ready`` random. An illegal store at the head of a
       full table whose row is taken during a burst of 92 read responses to
       rows 0, 4, 8 and 12 of 23 loads, while the store waiting at dispatch
       takes over its slot. A fence must not wait for an illegal store whose
       rows have not come.
     - LE-1
   * - ``test=resets``
     - Core reset in mid-traffic with L2, load and store valids held up and
       register traffic running, late responses dropped and counted, ``STATUS``
       during the reset and the quiet window. Responses to rows that are not
       outstanding (duplicate, wrong generation, row never requested,
       acknowledgment to a load, response to a store, free slot), then, with
       every slot holding a load and then a store, a response and an
       acknowledgment to every row that is not outstanding. ``QUIET`` at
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
   * - ``test=models``
     - The six counterexamples of the protocol models, described below.
     - protocol models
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
   * - ``test=write_port``
     - The write request channel under back-pressure, described below.
     - ``l2_wr_req`` back-pressure, write throughput

Cases 2, 3, 4 and 6 are the findings SR-2, SR-3, SR-4 and SR-6 of the second
review of the plan.

The final revision's store-to-load forwarding has its own bench, a patch on
this one with the run ``test=forwarding`` (see *Final revision bench*).

Protocol-model cases
--------------------

``test=models`` plays each counterexample of the protocol models at the ports,
in the order below. Every access has one row of 64 bytes unless stated. The L2
port answers after 20 cycles except where a case holds an answer back, and
every other ready is high.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Case
     - Model run
     - What the bench does and checks
   * - ``models 1``, fence order
     - ``messages-fence-literal``
     - Store S (line 0x000), fence with scope 0b0010, load L1 (line 0x040),
       fence with scope 0b0101, load L2 (line 0x080), with the answers to S
       and L1 held. L1's response is released and L2 must not be requested in
       the next 30 cycles. S's acknowledgment is then released in cycle *U*,
       and L2's read must come in cycle *U* + 4. The reference orders L2 and
       the second fence after both S and L1.
   * - ``models 2``, matrix unit reset
     - ``messages-mx-keeps-rows``
     - A two-row store at line 0x000 has row 0 taken, and row 1 is held back
       when the core reset falls. The matrix unit model drops the row it still
       owes. A store to line 0x100 after the quiet window must be written with
       its own row.
   * - ``models 3``, quiet window
     - ``messages-quiet-short``
     - With ``QUIET`` read back at its reset value, a load of line 0x001 is
       requested and its answer held. A core reset follows, and a store to line
       0x001 waits at dispatch from then on. The answer comes 900 cycles after
       the request. The store must be taken exactly 1,024 cycles after the
       reset ends and write after the late answer, and ``STALE_COUNT`` must
       count that answer alone.
   * - ``models 4``, contract broken
     - ``messages-store-waits-younger``
     - A store to line 0x0C0 whose rows wait for the younger load of the same
       line, a breach of the matrix unit contract. The case marks it, and the
       matrix unit model must report it. After 300 cycles the case lets the
       rows go and the run must end idle. Both waited in this revision, as the
       contract predicts. This case checks the bench, not the unit.
   * - ``models 5``, fence row copy
     - ``pipeline-copy-unmasked``
     - Load of line 0x000 with its response held, fence with scope 0b1001,
       and a store to line 0x040 dispatched in each cycle from -3 to 3 of the
       load's response. The store must write and be released within 600
       cycles, and the bench checks that the dispatch landed in the intended
       cycle.
   * - ``models 6``, set rule
     - ``pipeline-set-unmasked``
     - Two-row store to lines 0x000 and 0x001, the first acknowledgment
       released early. A fence with scope 0b0110, and in a second sweep a load
       of line 0x000, is dispatched in each cycle from -3 to 3 of the last
       acknowledgment, and must be released within 600 cycles.


Read-queue cases
----------------

Before CR-5, ``test=tiles`` runs three cases for the read queues of the line
buffer, with a 20-cycle round trip and every ready high unless stated.

In the first, a 16-row load of line 0x5000 has the answer to row 0 held until
the other 15 rows are answered, so the whole load is in the buffer when its
delivery starts. Its rows must then be taken on ``mx_ld`` in 16 consecutive
cycles. This is the one row per cycle that the workload's throughput needs, and
it keeps all three entries of the load queue in use.

In the second, four one-row stores to consecutive lines all use bank 0.
``l2_wr_req_ready`` is held low while the first three rows are drained, so the
first store waits in the write request register, and the third store's drain
replaces the second store's row in the bank's read register, which marks that
entry lost. The fourth store's row is then sent from 2 cycles before to 3
cycles after ``l2_wr_req_ready`` returns, one round for each offset, so that
its bank write and its drain fall in or next to the cycle in which the lost
row is read again. Every write request must carry the row that the matrix
unit sent for it.

The third case is WR-3 of the fourth review. A row is parked and the next
row of its store waits at the head in its bank's read register, and a
delivery read of that bank lands in the first cycle after the parked row is
taken, the first cycle in which the next row could be shown. From the pins
we set it up with a two-row store, whose rows 0 and 1 sit in banks 0 and 1,
and a four-row load of other lines, whose row 1 is its only read of bank 1.
``l2_wr_req_ready`` is low while the store's row 0 is parked and row 1 is
drained, and the load's answer to row 0 is held until its other rows are in
the buffer. The answer is then let go, and the ready returns 0 to 8 cycles
later, one round for each delay. We cannot see the read itself, but we can
see where it lands from the gap between the two takes:

.. list-table::
   :header-rows: 1

   * - Ready back after the answer is let go (cycles)
     - Row 1 taken after row 0 (cycles)
   * - 0 to 4
     - 1
   * - 5 to 8
     - 3

From 5 cycles on, the load's read has replaced row 1 by the time it could
be shown, so row 1 is read again and reaches the pins two cycles later. The
5-cycle round is the one in which the replacing read lands in the cycle after
the take, which is the case of WR-3. A mark that acted a cycle late would
send the load's row there as row 1's data, and the data check of every run
would catch it. The case fails unless its rounds show both gaps, so a shift
in the pipeline cannot push the critical cycle out of the sweep unnoticed.
We have not run it on a fault of that kind.


Write port cases
----------------

``test=write_port`` holds ``l2_wr_req_ready`` back in the ways a busy L2 can.
Besides ``wr_ready_low`` and a random duty cycle, the L2 model can drive the
ready in three patterns. It toggles every cycle, goes low only in the first
cycle in which a request is valid, or goes low only in the cycle after each
take. The stores of each case come from one generator. They have 1 to 16 rows,
strides of 0, 64, 128 and 1,024 bytes, random byte ranges, and a quarter of
them reuse the base of an earlier store, so that they wait for it. In the
held-low and pattern cases the L2 port answers after 5 to 80 cycles, so
acknowledgments come back out of order. After each case, four 16-row loads
read the case's first 64 lines back and are checked against the reference.

Every run already checks that a refused request keeps its valid, address,
tag, byte enables and data until it is taken, and that each row is written
once, in row order, with its line, tag, bytes and data. The cases add the
following.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - What it drives
     - What it checks
   * - throughput
     - Eight side-by-side 16-row stores with every ready high and the rows
       offered before dispatch.
     - The 128 write requests are taken in 128 consecutive cycles. The run
       prints ``FIGURE write_rows_per_kcycle``.
   * - held low
     - The ready low while 32 stores are dispatched, until the table is full
       and ``dsp_ready`` has been low for 40 cycles with a store waiting.
       Then 8 cycles high, 30 low, and high.
     - The table filled and dispatch stopped.
   * - toggling, low first, low after take
     - 16 stores under each pattern.
     - Refusals happened. With the ready low in the first cycle only, every
       request is refused exactly once.
   * - random
     - Random traffic of the bench, 15 instructions at each of 25, 50, 75 and
       90 % ready, with round trips of 2 to 60 cycles.
     - Every check of the bench.
   * - reset
     - Six 4-row stores written with a round trip of 150 to 250 cycles, then
       the ready low while 12 more stores are dispatched and a core reset
       falls after 20 refusals. The ready stays low through the reset and the
       quiet window, while new stores to the same lines wait at dispatch,
       and for 30 refusals after it.
     - A request was waiting at the pins when the reset took hold, the
       acknowledgments from before the reset are dropped and counted in
       ``STALE_COUNT``, and the new stores write their own rows.

After the held-low, low-after-take, random and reset cases, a store behind a
store to its line and a load behind a store to its line must measure 5 and 4
cycles, which shows the bound back in force after each kind of back-pressure.
Under the other patterns the ready is low in one of cycles 0 to 5 after a
completion, so the interface gives no figure there.

To see the checks fail, we made a scratch copy of the top with four faults
between the unit and the bench, each selected by a plusarg. None of it is
kept.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - First failure of ``test=write_port``
   * - bit 0 of ``l2_wr_req_data`` inverted from the second cycle of a
       refused request
     - cycle 1,221, "l2_wr_req payload changed while valid and not taken"
   * - the unit sees ``l2_wr_req_ready`` one cycle late
     - cycle 1,278, "L2 tag 110 carries row 0 where row 1 is next"
   * - ``l2_wr_req_valid`` low in the third cycle of a refused request
     - cycle 1,222, "l2_wr_req_valid fell before the request was taken"
   * - the unit sees the ready high in the first cycle of each request
     - cycle 1,221, "l2_wr_req payload changed while valid and not taken"

``test=tiles`` and both ``test=random`` runs fail on all four as well, later
in the run. The other runs pass with all four.


Cases of the third review
-------------------------

The third review of the plan worked through cases in which a dependent store
reaches the L2 port later than the interface promises, and one in which a
request could go out with the wrong line. The bench drives four of them as
the review describes them. Each case can be run alone, for example with
``+test=review_cr3``, and a list separated by commas runs the cases in turn.
CR-5 passes and ends ``test=tiles``. CR-1, CR-2 and CR-3 run together in
``make check-review-latency``, described below, because some of their rounds
miss the store bound.

In the latency cases, A is a one-row store whose acknowledgment is held, and B
is a one-row store to the same line, so B waits for A. Cycle 0 is the cycle in
which A's acknowledgment is at the pins. The scoreboard measures B's latency as
it does for every access, but for these cases it keeps watching until B's
first request arrives and hands its verdict to the case. More than 7 cycles
misses the requirement. In place of the interface's 5 cycles, each round
carries the figure that the interface's *Latency* section gives for its own
traffic, and more than that misses the interface:

* read responses to the bank of a held younger store row in cycles 1 and 2
  give cycle 7 (CR-2);
* responses with rows 0, 4, 8 and 12 in cycles -2 to 1 give cycle 7, and
  every response that holds back a step costs one cycle, so three of them in
  cycles -2 to 0 give 6, a fifth in cycle 2 gives 8, and responses that leave
  cycle 0 free hold back nothing and give 5 (CR-3);
* for rows read again the interface gives only about three cycles each, which
  is no figure to judge against, so CR-1 is judged against the requirement
  alone.

The case also checks that the remaining latency conditions of the interface
held and that each stimulus landed in its intended cycle. If not, it fails at once, because it has not driven its
scenario. A latency miss is printed and counted, the next case runs, and the
run fails at its end, so every case reports its figure. The log keeps one line
per case, for example::

    REVIEW_CR3 responses in cycles -2 to 2: latency 8 cycles, interface 8, required 7
    REVIEW_CR3 responses in cycles -2 to 2: MISS

.. list-table::
   :header-rows: 1
   :widths: 8 42 18 32

   * - Case
     - What it drives
     - What it measures
     - Result
   * - CR-1
     - A's write is taken, then ``l2_wr_req_ready`` goes low and B, a younger
       independent four-row store Y and a 16-row load are dispatched. Y's row
       0 waits at the pins and its rows 1 to 3 are drained behind it. The
       load's 16 rows are then answered and delivered, so its delivery reads
       replace Y's rows in the read registers of banks 1 to 3. The ready
       returns in cycle 0, together with A's acknowledgment. A second round
       (WR-4) has a five-row Y whose row 0 is taken before the ready falls,
       so that row 1 is parked and rows 2 to 4 (banks 2, 3 and 0) are lost.
     - cycles from A's acknowledgment to B's first write request
     - miss, 10 cycles. Y's rows are taken in cycles 0, 3, 6 and 9, and B
       follows them. The second round misses at 12 cycles, with Y's rows 1
       to 4 taken in the same cycles. This is the figure that WR-4 of the
       fourth review predicts, since the re-read of row 4 replaces B's own
       row in bank 0.
   * - CR-2
     - Y is a younger independent two-row store whose row 0 has already been
       written to L2. Y's row 1 (bank 1) is taken on ``mx_st`` in cycle -1, so
       that Y is picked in cycle 1. Read responses with tag rows 1 and 5 are at the
       pins in cycles 1 and 2 and claim bank 1 in cycles 2 and 3.
     - as CR-1
     - pass, 7 cycles, the interface's figure
   * - CR-3
     - B's row 0 is taken on ``mx_st`` in cycle -2. Read responses with tag
       rows 0, 4, 8 and 12 are at the pins in cycles -2 to 1. Two more rounds
       send them in cycles -2 to 0, and in cycles -2, -1 and 1. A fourth
       round (WR-4) adds a fifth response, for row 0, in cycle 2.
     - as CR-1, in each round
     - pass at the interface's figures, 7 cycles with four responses, 6 with
       three, and 5 with a gap in cycle 0. The fourth round misses the
       requirement at 8 cycles.
   * - CR-5
     - Fifteen 16-row loads with a 1 KB stride, each while
       ``l2_rd_req_ready`` repeats one of the 15 patterns of four cycles that
       are not all low. Then sixty 16-row stores with a 1 KB stride, each
       behind a one-row store to its first line, so that all its rows are in
       the buffer before the first drain. While it drains, read responses
       claim one bank in one of the 15 patterns, for each of the four banks,
       for 24 cycles.
     - the line of every request against the reference model, and the data
       of every write
     - pass, 240 read and 1,020 write requests, each at its line

The results of CR-1 to CR-3 were first seen in ``make bench`` on commit
``8b52e01``, where the four cases shared the twelfth run, and the single runs
of each case gave the same figures. Since the L2 write pins show the queue
head, every round comes a cycle earlier than with the registered output
(CR-1 from 13 to 10, CR-2 from 8 to 7, CR-3 from 8 and 7 to 7 and 6), and the
interface's figures moved with it. If the interface is settled differently,
the figure of each round changes with it, and the reason goes into its
commit.

Where the review's steps did not fit the bench, the cases differ as follows.

* CR-1. The review holds ``l2_wr_req_ready`` low in cycles -20 to -1. The case
  holds it low in cycles -53 to -1, because Y's rows and the load's responses
  must first reach the buffer. The interface asks for the
  ready only from cycle 0 on, so this does not change the bound. The load
  shares no line with the stores, so it orders nothing.
* CR-2 and CR-3. The responses are injected with slot 31, which no entry uses
  at 24 entries, so they are dropped and counted in ``STALE_COUNT``. The review
  allows any slot. A is a store, so the read response channel is free for
  them.
* CR-5. The pick registers cannot be seen at the pins, so the case can only
  apply the patterns that make them hold, not show that they held. To check
  that it would notice, we built a scratch copy of ``tou_issue.sv`` in which
  line formation takes the adder or the stepped-line register when the slot
  was picked one or two cycles before, as the plan words it, instead of when
  its row left the pick register. The case failed on it in its third load
  round, with the ready high in two cycles of four (row 3 requested at row
  2's line). The same copy also fails ``test=tiles``, ``test=resets``,
  ``test=contract`` and ``test=random``, so the older runs already catch this
  fault. The copy is not kept.

Listed misses
^^^^^^^^^^^^^

The sign-off command counts a mutant as caught when a run fails, so with no
mutant on every run in ``design.json`` must pass. While one of them fails,
neither coverage nor the mutant check runs at all. Keeping CR-1 to CR-3 in
``design.json`` would therefore switch both checks off in CI for as long as
the RTL misses the bound. They run instead in ``make check-review-latency``
(``tests/checks.mk``), which is one of the own checks that ``make ci`` runs.

The check builds the bench as the sign-off command does, with ``verilator
--binary --timing`` from the project's root on the RTL and bench files of
``design.json``, into ``build/checks/review``. The clock gate in the RTL takes
the kit's model from ``build/checks/cells``. The check then runs
``+test=review_cr1,review_cr2,review_cr3 +period_ns=1.111``, and
``tests/review/review_latency.py`` judges the log against the table in
``tests/cases/review_latency.txt``. The table gives every round the figure it
is judged against, its cycles on this RTL and its verdict. A round is a miss
when it is over 7 cycles or over the interface's figure, and the judge
refuses a table whose verdict does not follow from its own figures.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 12 14

   * - Case
     - Round
     - Interface
     - Cycles
     - Verdict
   * - CR-1
     - store behind a younger store's lost rows
     - none
     - 10
     - miss
   * - CR-1
     - younger store's row 1 parked and rows 2 to 4 lost (WR-4)
     - none
     - 12
     - miss
   * - CR-2
     - store behind a held younger pick
     - 7
     - 7
     - pass
   * - CR-3
     - responses in cycles -2 to 1
     - 7
     - 7
     - pass
   * - CR-3
     - responses in cycles -2 to 0
     - 6
     - 6
     - pass
   * - CR-3
     - responses in cycles -2, -1 and 1
     - 5
     - 5
     - pass
   * - CR-3
     - responses in cycles -2 to 2 (WR-4)
     - 8
     - 8
     - miss

The check passes only when each round reports its listed verdict with its
listed cycles and figure, and the run's closing list of misses names the
listed misses and no other. It fails in any of these cases:

* A round misses, passes or measures otherwise than listed, or is judged
  against another figure. The message then asks for the table and
  ``signoff/pending`` to be updated. If no round missed any more, the cases
  could join the list of the twelfth run in ``design.json``.
* A round that is not in the table reports a verdict.
* A case reports that it did not drive its scenario, or the log holds any
  other error.
* A case is not reached, the simulation crashes or runs past five minutes, or
  the bench does not build.

``make check-review-latency-fails`` runs the same bench against a copy of the
table that keeps the first round of CR-1 at its old 13 cycles, and passes
only when the check fails with ``misses at 10 cycles, listed at 13``. It
belongs to ``checks-fail``.


Results
-------

The results below are from ``signoff run signoff/tou.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff_bench``, the set
of checks that ``make bench`` runs in CI, on commit ``799ffad``. That is the
RTL whose L2 write pins show the write queue head, with the bench that
expects a dependent store in cycle 5, the review rounds of WR-4 and the
parked-row case of WR-3. Every run passes, and so do coverage and the mutant
check (see *Coverage* and *Mutants*). The lock check had nothing to compare
in that worktree.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 38 22

   * - Run
     - Result
     - Cycles
     - Latencies checked (unjudged)
     - Load releases judged (at *t* + 2)
   * - ``test=registers``
     - pass
     - 2,280
     - loads 2 at 4 (1), stores 2 at 5 (1)
     - 12 (8)
   * - ``test=latency``
     - pass
     - 1,808
     - loads 6 at 4 (0), stores 7 at 5 (0)
     - 8 (8)
   * - ``test=fences``
     - pass
     - 4,584
     - loads 13 at 4 (0), stores 12 at 5 (0)
     - 66 (41)
   * - ``test=tiles``
     - pass
     - 10,494
     - loads 10 at 4 (3), stores 53 at 5 (14)
     - 46 (33)
   * - ``test=illegal``
     - pass
     - 2,584
     - loads 6 at 4 (4), stores none (0)
     - 35 (31)
   * - ``test=resets``
     - pass
     - 23,210
     - loads 35 at 4 (52), stores 43 at 5 (32)
     - 198 (106)
   * - ``test=contract``
     - pass
     - 12,326
     - loads 49 at 4 (57), stores 63 at 5 (36)
     - 115 (70)
   * - ``test=models``
     - pass
     - 4,952
     - loads 3 at 4 (3), stores none (4)
     - 17 (16)
   * - ``test=random +seed=1``
     - pass
     - 53,890
     - loads 88 at 4 (309), stores 28 at 5 (324)
     - 425 (273)
   * - ``test=random +seed=2``
     - pass
     - 55,246
     - loads 91 at 4 (314), stores 81 at 5 (277)
     - 419 (248)
   * - ``test=workload``
     - pass
     - 16,562
     - none, since no access waits for another
     - 484 (484)
   * - ``test=write_port``
     - pass
     - 10,852
     - loads 14 at 4 (6), stores 6 at 5 (100)
     - 53 (51)

In every run each latency measured under the interface's conditions was
exactly 4 cycles for a load and 5 for a store. Every legal load was reported
by its release bound, 1,878 of them in all, and 1,369 exactly two cycles
after their last row was taken. In ``test=workload`` every load was. Built as
``make check-review-latency`` builds the bench, the twelve runs took 4.8 s of
processor time, against a limit of 40 s for each run.

Against commit ``f90b2e0``, on the registered write output, the store figure
fell from 6 to 5 cycles in every run. The cycle counts moved too, from 24
cycles fewer in ``test=registers`` to 4,896 more in ``test=random +seed=2``,
because every write now reaches the pins a cycle sooner and the random
traffic shifts with it. ``test=tiles`` also gained the parked-row case. The
number of judged store latencies changed for the same reason, for example
from 50 to 28 in ``test=random +seed=1``.

``make check-review-latency check-review-latency-fails`` on commit
``799ffad`` passed, with every round at its listed figure and verdict. Its
log reads::

    REVIEW_CR1 store behind a younger store's lost rows: latency 10 cycles, interface none, required 7
    REVIEW_CR1 younger store's row 1 parked and rows 2 to 4 lost: latency 12 cycles, interface none, required 7
    REVIEW_CR2 store behind a held younger pick: latency 7 cycles, interface 7, required 7
    REVIEW_CR3 responses in cycles -2 to 1: latency 7 cycles, interface 7, required 7
    REVIEW_CR3 responses in cycles -2 to 0: latency 6 cycles, interface 6, required 7
    REVIEW_CR3 responses in cycles -2, -1 and 1: latency 5 cycles, interface 5, required 7
    REVIEW_CR3 responses in cycles -2 to 2: latency 8 cycles, interface 8, required 7
    REVIEW PASS: 7 rounds at their listed figures, misses REVIEW_CR1 10, REVIEW_CR1 12, REVIEW_CR3 8 (cycles)

The run itself ends with ``BENCH FAIL`` and its list of the three misses, as
it must. ``make check-review-latency-fails`` failed the table that keeps CR-1
at 13 cycles with ``REVIEW_CR1 store behind a younger store's lost rows
misses at 10 cycles, listed at 13``. The check takes 2 to 3 minutes on 4
threads, nearly all of it for the Verilator build.

``test=random +seed=2`` used to fail in cycle 27208. Store #429 waits for load
#428, whose last response is at the pins in cycle 27200, and its first request
was still missing 7 cycles later. The bench's old condition looked at
``l2_wr_req_ready`` only from cycle 5 on, which is looser than the interface.
Judged against the interface, ``l2_wr_req_ready`` was low in cycle 0 and in
cycles 3 and 4, so the bound does not apply and the run passes. The trace now
reads as follows::

    27208: #429 first request missing after its last predecessor completed in
           cycle 27200, not judged: l2_wr_req_ready low in cycle 0
    27211: write request tag 2a0 line 00000004025 for #429 row 0

.. list-table::
   :header-rows: 1

   * - Run
     - Old condition
     - Interface's condition
   * - ``test=random +seed=1``
     - pass, stores at 6 or 7
     - pass, stores at 6
   * - ``test=random +seed=2``
     - fail in cycle 27208
     - pass, stores at 6

In ``test=random +seed=1`` ten stores measured 7 cycles and four measured 8.
Each of them falls outside the interface's conditions, because an older store
still had rows to request, ``l2_wr_req_ready`` was low, or a read response to a
row that is a multiple of 4 was at the pins in cycle 2.

The workload moved 1,020 rows per 1,000 cycles with a 350-cycle round trip and
24 entries, against the required 1,000, in the window from 4,516 ns to
17,896 ns.

The bench also passes on the synthesized netlist of commit ``2153600``
(``signoff run --only gatesim``), with all eleven runs passing from three
random starts and from all ones. From the first random start it failed at
first with "register port offers a transfer while its reset is asserted" in
cycle 4: the bench began judging outputs in cycle 4, one cycle before its own
model of the register reset synchronizer had taken the pin through both
stages (the second ``axi_clk`` edge comes in cycle 5), and a netlist that
starts with that synchronizer released may still drive its ready and valid
outputs until then. Judging now starts at the second ``axi_clk`` edge, as the
interface's reset rule says.


Checks seen to fail
-------------------

Each kind of check was made to fail once on a scratch copy of the top that
corrupts one signal between the unit and the bench, or on a scratch copy of a
bench agent or of one RTL file. None of this is kept in the project.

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
   * - acknowledgments reach the unit one cycle late
     - latency
     - first request in cycle 5 where the interface gives 4
   * - the LE-4 store of ``test=contract`` without its mark as a breach
     - contract
     - matrix unit model: rows wait for a load not dispatched before the store
   * - matrix unit model keeps the row it owes across a core reset
     - models
     - store row out of the dispatch order of stores
   * - dependency matrix with one-cycle completion flags and the copied fence
       row not masked
     - models
     - ``models 5``, offset 0: store not released after 600 cycles
   * - dependency matrix with one-cycle completion flags and the set rule not
       masked
     - models
     - ``models 6``, fence, offset 0: fence not released after 600 cycles
   * - slot 22 of the delivery counters without the take of the edge before
       (mutant 20)
     - illegal
     - load released a cycle after its bound

The last three faults are made on scratch copies of the RTL. Removing either mask
alone changes nothing at the ports of this RTL, because a completed slot stays
masked in every row until it is allocated again. The copies therefore also
shorten the completion flag to one cycle, as in the plan's pipeline, which is
the design the counterexamples were found in.

For the release timing check we copied ``rtl/``, ``model/``, ``tb/`` and
``design.json`` of commit ``f90b2e0`` to a folder under ``/tmp`` and changed
``tou_delivery.sv`` line 140 to ``rows_given[slot] + (slot == 22 ? 1'b0 :
1'b1)``, which is mutant 20 written out. We built the bench with ``verilator
--binary --timing --timescale 1ns/1ps -j 3 --top-module tou_tb``, on the
RTL and bench files of ``design.json`` and the clock gate model of the
sign-off build, and ran ``obj/bench +test=illegal +period_ns=1.111``. It
ended with ``BENCH FAIL`` after this line::

    ERROR cycle 2290: #46 load           tag 2e base 000000252400 stride 00000040 rows 16 bytes 64: release report in cycle 2290, due by cycle 2289 (last row taken in cycle 2287, report before it in cycle 2288)

Nine of the twelve runs fail on this copy, each with a late release report.
``test=registers``, ``test=latency`` and ``test=models`` pass. The copy is
not kept.


Coverage
--------

``signoff run signoff/tou.toml --only coverage`` builds the bench with line
coverage and runs every run. It stops when a run fails, which is why CR-1 to
CR-3 have their own check. The figures below are from the sign-off run of
*Results* on commit ``799ffad``. The RTL grew with the write request output
change, so they are set against commit ``f90b2e0``, whose figures were the
same as on commits ``732d0db`` and ``620deb8``. Every line and branch of the
RTL is reached without CR-1 to CR-3, so ``signoff/tou.toml`` has no
``[[coverage.exclude]]`` entry.

.. list-table::
   :header-rows: 1

   * - Measure
     - ``f90b2e0``
     - ``799ffad``
     - Bar
   * - Lines
     - 639 of 639
     - 662 of 662, 100 %
     - 90 %
   * - Branches
     - 205 of 205
     - 221 of 221, 100 %
     - 90 %


Mutants
-------

``signoff run signoff/tou.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic, with the tool's default seed. It needs every
run to pass with no mutant on. The figures below are from the sign-off run of
*Results* on commit ``799ffad``, against those of commits ``732d0db`` and
``f90b2e0``. The draw's seed is the same, but it falls on a larger RTL on
``799ffad``, so the mutants there are not those of the earlier draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught on ``732d0db``
     - Caught on ``f90b2e0``
     - Caught on ``799ffad``
     - Bar
   * - All modules
     - 29 of 30
     - 30 of 30
     - 30 of 30
     - 26
   * - Control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 14

On ``799ffad`` the first run to catch each mutant was ``test=latency`` for
20 of the 50, ``test=illegal`` for 8 and ``test=tiles`` for 6, with the
rest spread over seven other runs. Every mutant was caught, so no case was
added for one.

Mutant 20 inverts the constant of ``rows_given[slot] + 1'b1`` in
``tou_delivery.sv`` line 140 for slot 22. A load in that slot whose last row
was taken at the edge before is then not yet counted as delivered, so it is
released one cycle later than the plan gives. It survived on commit
``732d0db``, because the interface gave no cycle for a release report and the
bench judged none. The bench of commit ``cf92087`` had caught it in
``test=random +seed=1`` only through a store latency that the interface now
exempts. With the release bound in the interface and the release timing check
of commit ``f90b2e0``, ``test=illegal`` catches it, the first run the mutant
check tries that fails. Its log reads::

    ERROR cycle 2290: #46 load           tag 2e base 000000252400 stride 00000040 rows 16 bytes 64: release report in cycle 2290, due by cycle 2289 (last row taken in cycle 2287, report before it in cycle 2288)

On commit ``620deb8``, with the same RTL, the draw caught 30 of 30 and 20 of
20. In that run
``test=review_cr5`` was the first run to catch two of
the control mutants, number 94 (``tou_issue.sv`` line 222, the generation bit
of the load pick register loads while the register holds) and number 104
(``tou_issue.sv`` line 419, bit 4 of slot 22's count of store rows taken stuck
at 0). The
mutant check tries the shortest runs first, and ``test=random`` also catches
both, so the draw would be caught in full without the case. Neither mutant
breaks the bypass that CR-5 is about, and the draw holds no mutant that does.

The first run caught 27 of 30 and 19 of 20, leaving four survivors. Each is
now caught by a case added for it, and the later runs caught all 50.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Caught by
   * - 2
     - ``tou_release.sv`` line 137, slot 22 takes a read response for row 8
       as awaited
     - ``test=resets``, answers to every row that is not outstanding, at every
       slot. The response is applied instead of dropped, so ``STALE_COUNT``
       reads one less.
   * - 15
     - ``tou_release.sv`` line 141, slot 21 marks the row of the last write
       request as taken in every cycle
     - ``test=resets``, the same sweep. The 16-row store before it makes row
       15 the row of the last write request, so the response to row 15 of the
       load in slot 21 is applied.
   * - 27
     - ``tou_release.sv`` line 152, slot 17 keeps row 15 awaited
     - ``test=resets``, the same sweep, for both the load and the store in
       slot 17.
   * - 108
     - ``tou_line_buffer.sv`` line 256, the held store row is always legal
     - ``test=illegal``, the illegal store at the head of a full table. Its
       row is written to its slot after the slot has passed to the next store,
       which then writes twice.

On the present RTL the draw caught 29 of 30 and 19 of 20. Its two survivors
showed at the ports only in traffic that no run had, and the read-queue cases
of ``test=tiles`` were added for them. The next run caught all 50.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Caught by
   * - 14
     - ``tou_line_buffer.sv`` line 535, a delivery read pushed into entry 2 of
       the load queue is marked as landed at once
     - ``test=tiles``, the 16-row load in the buffer. The parity check then
       looks at the bank before the entry's own read has landed, marks the
       entry lost and has it read again, so the 16 rows take 58 cycles.
       ``test=workload`` passes with this mutant at 466 rows per 1,000
       cycles, because it prints its figure without judging it.
   * - 106
     - ``tou_line_buffer.sv`` line 318, bank 3 joins every re-read of the
       write queue
     - ``test=tiles``, the lost write row. When the fourth store's drain or
       row write holds bank 0 in the re-read cycle, bank 3's read alone
       restarts the lost entry. The drain then gives bank 0 the parity that
       the entry expects, and the entry is sent with the fourth store's row.


Not run
-------

The bench has run on the final netlist once, on the quick-pass layout of
run 023, where sign-off's gatesim group passed every run from every start.
Power on that layout was 116.08 mW for the workload (macros 81.00 mW). The
``[power]`` table of ``signoff/tou.toml`` takes the activity from the window
of ``test=workload`` between the figures ``window_start_ns`` and
``window_end_ns``, where no reset falls. No fully routed layout has been
simulated yet.

The gate-level runs have been repeated neither with the release timing
check nor on the RTL whose L2 write pins show the queue head. The parked-row
case of ``test=tiles`` has not been seen failing, since that needs an RTL
whose head compare acts a cycle late, and we did not build one. The final
revision's checks were run with the present bench (see *Final revision
bench*).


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
* In the latency conditions, "the oldest entry of its kind that has rows left
  to request" is judged in cycle 0: every older legal access of B's kind has
  had all its requests taken by then. "Ready is high from cycle 0 on" runs up
  to the cycle in which the request is due. The row of a read response is the
  row field of its tag, and a response that is then dropped counts too.
* In ``test=contract`` the store fed by a younger load (LE-4) lies outside the
  matrix unit contract and is marked as such. The bench runs it to show that
  per-load delivery keeps it from deadlocking.


Known weaknesses
----------------

Two weaknesses were first found by reading the RTL against the interface. The
cases of the third review have since shown both in simulation, under the
latency conditions that the interface stated at the time.

* A read response that takes the bank of a younger store's row, picked while
  *B* still waited, holds that row in the store pick register, and *B* waits
  behind it. With responses in cycles 1 and 2, *B*'s first write request is at
  the pins in cycle 7 (CR-2), which the interface now gives for this traffic.
* With ``l2_wr_req_ready`` low during load delivery, rows queued for the write
  channel are overwritten in their bank's read register and are read again one
  at a time, three cycles apart. The interface's conditions exclude any
  refusal while store rows wait, but the requirement's 7 cycles still hold
  for that traffic. For a younger store's rows, *B*'s first write request is
  at the pins in cycle 10 (CR-1), or 12 when the re-reads also replace *B*'s
  own row (WR-4).


Final revision bench
--------------------

The final revision adds store-to-load forwarding behind ``CTRL.FWD_ENABLE``
(interface, *Forwarding*). Its bench is the base bench with one patch,
``eco/fwd/tb.patch``, which ``make fwd-sources`` applies to the copies of
``tb/`` and ``model/tou_reference.sv`` in ``build/fwd/``. The base revision's
bench and its twelve runs are not changed by it.

What the patch changes
^^^^^^^^^^^^^^^^^^^^^^

The forwarding decision depends on the allocation cycle, so the scoreboard
now follows allocation as the interface defines it. An instruction is
allocated in the first cycle that is at least two after its dispatch, after
the allocation of the one before it, and in which fewer than ``ENTRIES``
earlier instructions are still without a release report (a report in that
same cycle counts). The count starts again at each core reset.

In that cycle the reference model decides, for a legal load L, whether it
forwards. It looks for the youngest older legal store S still live whose
span overlaps L's by the ordering rule. L forwards from S when all of these
hold:

* ``FWD_ENABLE`` applies to L, that is its value after the last write whose
  transfer edge *w* satisfies *w* + 2 <= allocation cycle, a register reset
  counting as a write of 0 at the edge that asserts it;
* S has L's base, stride, row count and bytes per row, and the stride is not
  0;
* S's completing answer was not at the pins in the allocation cycle − 2 or
  earlier;
* L is not ordered after S through a fence. The model keeps, for every
  access, the predecessors it took over from covering fences, which is where
  S shows up in the SR-1 case.

A forwarding load then expects S's rows as the matrix unit sent them, all 64
bytes, instead of the memory image. The other changes are checks that every
run makes:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Failure message
   * - A forwarding load sends no L2 request.
     - ``... forwards from #n ... and must send no L2 request``
   * - A forwarded row is first offered after S's last row was taken on
       ``mx_st`` and after everything else L is ordered after has completed.
       Its data equal S's row and the reference.
     - ``forwarded row r offered before ...``, ``forwarded row r differs ...``
   * - S's release report comes after the cycle in which the last row of
       every load that forwards from it was taken.
     - ``... released before the last row of ..., which forwards from it``
   * - No request is presented, and nothing is released, before its
       instruction's allocation cycle has passed.
     - ``... before ... is allocated``, ``released before the cycle after its
       allocation``
   * - ``CTRL`` reads back bit 1 when ``ID`` reads revision 1.
     - ``read of 004 returned ...``

A request ordered after a forwarding load L is checked against the earliest
cycle that the interface allows for L's completion, which is after S's last
row was taken and after L's other predecessors completed. The pins do not
show L's last read, so no latency is measured for an access whose
predecessors include a forwarding load, and a forwarding load is not counted
among the older accesses of the latency conditions. The latency conditions
also gained the interface's own "allocated in cycle −1 or earlier", which
the base bench took from the dispatch cycle alone. With a full table held by
a forwarded store, a load waiting for a free slot was otherwise judged
against the 5-cycle bound.

``start`` accepts ``ID`` revision 0 or 1 and hands the revision to the model.
``test=workload`` keeps its traffic running through two windows. The first is
measured as before. ``FWD_ENABLE`` is then written, and after another 3,000
cycles a second window of 12,000 cycles prints ``rows_per_kcycle_forwarding``,
``window_start_forwarding_ns`` and ``window_end_forwarding_ns``. Loads and
stores of the workload never overlap, so no load forwards in it and the two
figures must agree.

Runs
^^^^

The final revision's design file may also list at most twelve runs, and it
needs ``test=forwarding`` besides the base revision's twelve. ``test=tiles``
therefore ends with the CR-5 case, which still runs alone as
``test=review_cr5``, and the final revision's design file lists these runs:

.. code-block:: text

   +test=registers        +test=latency          +test=fences
   +test=tiles            +test=illegal          +test=resets
   +test=contract         +test=models           +test=random +seed=1
   +test=random +seed=2   +test=workload         +test=forwarding

In the sign-off command's bench check on the forwarding RTL (see *Sign-off
checks* below) they took 7.5 s of processor time together, against the limit
of 40 s. ``test=workload`` takes 31,602 cycles (16,562 before) and prints
both figures, so the sign-off's ``bench_cycles`` comes from it as before.
``test=forwarding`` takes 36,284 cycles.

Forwarding cases
^^^^^^^^^^^^^^^^

``test=forwarding`` sets ``FWD_ENABLE`` and runs the cases below in turn, each
in its own process. ``+case=NAME`` runs a list of them alone, for example
``+test=forwarding +case=lost_row,two_loads``. The L2 port answers after 20
cycles. In most cases S's answers are held until L is allocated, so that the
decision never depends on when S completes. Each case prints one line per
load with its decision, for example in the full run::

    release race, dispatch offset -1: #173 load           tag ad base 000000633000 stride 00000040 rows 1 bytes 64 forwarded from #172
    release race, dispatch offset 0: #198 load           tag c6 base 000000634000 stride 00000040 rows 1 bytes 64 read L2

Every case checks the reference's decision against the decision that the
case itself expects, and a forwarding load must end with no request and all
its rows delivered. An ordinary load must have read every row from L2.

The results on the forwarding RTL are from ``eco/fwd/tb.patch`` at commit
``dc2e704``, applied with ``make fwd-sources`` to the RTL of
``eco/fwd/rtl.patch`` at commit ``7b779aa`` (unchanged up to ``06b70cd``),
in the sign-off command's bench check. The results on the base RTL are from
the patch at commit ``910a0cf``, built by ``verilator --binary --timing`` as
the sign-off command builds the bench. The slot walk that ``dc2e704`` adds
comes after the first failure of ``paced_rows`` on that RTL. The base RTL reads ``FWD_ENABLE`` as 0 and ``ID``
as revision 0. The run then says so and judges the cases as for revision 1,
so on the base RTL every case must fail at its first load that the
reference forwards.

.. list-table::
   :header-rows: 1
   :widths: 15 33 24 28

   * - Case (covers)
     - What it drives
     - What it checks
     - Result of ``test=forwarding``
   * - ``shapes`` (OP-3, LE-5)
     - Store S, then a load: exact matches (1 row, 16 rows at strides of 64
       and 1,024 bytes, 3 rows of 20 bytes at byte 16). Near misses: fewer and
       more rows, other bytes per row, other stride, the same base with a
       stride of 1,024 and 2 rows across S's 16 lines, the same lines at
       another byte offset, the span one line on. Between S and L: a younger store to one
       of S's lines, a younger exact match, a side-by-side store, a shorter
       load. Stride 0 with 4 rows and with 1 row.
     - Only exact matches forward, from the youngest overlap. The younger
       partial overlap and both stride-0 loads read L2 after S completes.
     - Forwarding RTL: pass, 7 loads forwarded and 11 read L2. Base RTL:
       fails in cycle 1,089 at the first exact match, "#0 store ... released
       before the last row of #1 load ..., which forwards from it, was taken
       on mx_ld".
   * - ``fence`` (SR-1, ``forwarding-past-fence``)
     - S, a fence of each of the 16 scopes, L matching S. S, fence 0b0010,
       fence 0b0100, L. S, fence 0b0100, L. S, L, fence 0b1001 and a store
       that it covers.
     - L reads L2 after S's last acknowledgment for scopes 0b0110, 0b0111,
       0b1110, 0b1111 and through the two fences, and forwards otherwise. The
       covered store waits for L.
     - Forwarding RTL: pass, 14 forwarded, 5 read L2. Base RTL: fails in
       cycle 1,090 at scope 0b0000, S released before L's last row.
   * - ``release_race`` (SR-5, FR-5, ``forwarding-decided-early``)
     - One-row S at the head, 22 fences with scope 0b0010 behind it, then L
       dispatched from 4 cycles before to 1 after S's acknowledgment, and a
       store waiting at dispatch for a slot.
     - The dispatch lands at its offset and L is allocated 2 cycles later. L
       forwards exactly when the acknowledgment was at the pins in its
       allocation cycle − 1 or later, and always gets S's data. The waiting
       store is not allocated before S's release.
     - Forwarding RTL: pass, offsets −4 to −1 forward, 0 and 1 read L2.
       Base RTL: fails in cycle 1,111 at offset −4, S released before L's
       last row.
   * - ``lost_row`` (FR-1, ``forwarding-hold-at-read``)
     - 4-row S, 21 fences with scope 0b0101, L matching S and another 4-row
       load M on the same banks, in a full table with a store or a load
       waiting at dispatch. ``mx_ld_ready`` is low while L's rows are read and
       M's answers arrive 0, 3, 9 or 20 cycles later. S completes before the
       rows wait or while they wait, M is older or younger than L. Four more
       rounds with ``mx_ld_ready`` high 30 % of the time.
     - L's rows are S's. S is released only after L's last row is taken. No
       row is delivered while the ready is low.
     - Forwarding RTL: pass, 20 rounds. Base RTL: fails in cycle 1,095 in
       the first round, S released before L's last row.
   * - ``two_loads`` (FR-2, ``forwarding-hold-first-load``)
     - 4-row S, 21 fences, L1 and L2 both matching S, a store (then a load)
       waiting at dispatch. S completes, L1 is delivered, then
       ``mx_ld_ready`` is low for 60 cycles.
     - Both loads forward and get S's rows. S is not released while L2 has
       rows left.
     - Forwarding RTL: pass, both rounds. Base RTL: fails in cycle 1,092,
       S released before L1's last row.
   * - ``rows_in`` (FR-3, ``forwarding-rows-in-event``)
     - The model's trace (one-row S whose row is offered early, fence 0b0101,
       L). Then a one-row and a 16-row S with the matching L dispatched at
       each offset from 4 cycles before to 50 after S's last ``mx_st`` row.
     - Each dispatch lands at its offset, L forwards and is released within
       600 cycles.
     - Forwarding RTL: pass, 111 loads forwarded. Base RTL: fails in cycle
       1,089 in the trace, S released before L's last row.
   * - ``paced_rows`` (FR-4)
     - 16-row S whose rows are sent one every 4 cycles, L dispatched before
       the first, ``mx_ld_ready`` always high and then high half the time.
       Then 24 rounds of a held load, two fences with scope 0b0001, a 2-row S
       whose rows are held back, and L, which moves S and L on by five slots
       a round.
     - No forwarded row before S's last row is taken, data are S's. No row
       of L in the 12 cycles after its allocation. S's write tags show it in
       each of the 24 slots.
     - Forwarding RTL: pass, 26 loads forwarded. Base RTL: fails in cycle
       1,150, S released before L's last row.
   * - ``bytes_and_enable`` (FR-6)
     - S and L of 24 bytes from byte 8, and of byte 63 alone, forwarding. The
       first again with ``FWD_ENABLE`` clear. Then a write that sets, and one
       that clears, ``FWD_ENABLE`` with its transfer edge from 10 cycles
       after to 6 before L's dispatch.
     - Forwarded rows carry S's bytes outside the byte range. L follows the
       value that applies in its allocation cycle. Every edge from 4 before
       to 4 after the dispatch is reached in both directions.
     - Forwarding RTL: pass, the write applies to loads dispatched in its
       transfer cycle or later. Base RTL: fails in cycle 1,092 at the first
       load, S released before L's last row.
   * - ``resets`` (FR-7)
     - Core reset with L forwarding from a completed S and ``mx_ld_ready``
       low, ``QUIET`` at 0, and a new S and matching L offered from the
       first cycle after the reset. Then one store for every slot. Register
       reset with L1 forwarding and its rows held, L2 allocated while the
       reset is asserted, and a write setting ``FWD_ENABLE`` offered in the
       first cycle after it, followed by L3.
     - The old L delivers nothing, the new S is dispatched in the first
       cycle, its L forwards, a store reuses the old S's slot and every store
       is released. L1 still forwards, L2 reads L2, the write is seen at the
       first ``axi_clk`` edge after the reset and taken at the next, and L3
       forwards.
     - Forwarding RTL: pass. Base RTL: fails in cycle 1,098, S released
       before L's last row.
   * - ``random``
     - 400 instructions in a 48-line region, 60 % of the loads copying a
       recent store's fields, ``FWD_ENABLE`` toggled every 50 to 400 cycles,
       every ready random, round trips of 2 to 120 cycles.
     - Every check of the bench. At least one load forwards.
     - Forwarding RTL: pass, 27 of 133 loads forwarded. Base RTL: fails in
       cycle 1,336, S released before L's last row.

The 12 base runs, with ``test=tiles`` including CR-5, also pass with the
patched bench on both RTLs, with the same latency counts as in *Results*.
``test=workload`` gives 1,020 rows per 1,000 cycles in both windows on
both RTLs, and on the forwarding RTL none of its 480 loads of the second
window forwarded.

Where the model's traces did not fit the pins, the cases differ as follows.

* ``rows_in``. In the model the store row is taken in the cycle after the
  store's dispatch and the load comes one cycle later. At the pins
  ``mx_st_ready`` rises 3 cycles after the dispatch, so the row and the load
  come in the other order. The sweep of dispatch offsets covers the load one
  cycle after the row.
* ``lost_row`` and ``two_loads``. A row lost in its bank's read register is
  not visible at the pins, so the cases apply the stalls and the other load's
  reads that cause it but cannot show that a row was read again.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each forwarding rule of the reference was broken once on a scratch copy, and
one port-level fault was put into a scratch copy of the top. All were run
against the forwarding RTL with the bench of commit ``719ac70``, which
differs from the final patch only in a case name and the lines of
``two_loads``. None of this is kept.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Fault
     - Case
     - First failure
   * - completion at allocation cycle − 1 counts as registered
     - ``release_race``
     - offset −1, "row 0 delivered before its response arrived"
   * - fence rule (SR-1) left out
     - ``fence``
     - scope 0b0110, S released before the last row of the load that the
       reference forwards
   * - ``FWD_ENABLE`` applied one cycle early
     - ``bytes_and_enable``
     - the set with its edge one cycle after L's dispatch, S released before
       the last row of L
   * - stride 0 allowed to forward
     - ``shapes``
     - stride 0 with 4 rows, S released before the last row of L
   * - bit 100 of ``mx_ld_data`` inverted on row 2
     - ``shapes``
     - "forwarded row 2 differs from row 2 of #2 as the matrix unit sent it"

Sign-off checks
^^^^^^^^^^^^^^^

The final revision's design file (``eco/fwd/design.json``) lists
``test=forwarding`` as its twelfth run, and ``make fwd-bench`` runs the
sign-off command's bench, coverage and mutant checks on it in CI. They passed
in the clean-checkout CI run of commit ``b361cf1``.

The latest figures are from commit ``799ffad``, whose patch was taken again
against the bench that expects a dependent store in cycle 5, on the RTL whose
L2 write pins show the queue head. After ``make fwd-sources`` (every hunk
applied at fuzz 0) we ran ``signoff run signoff/tou_fwd.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff_fwd_bench``. The
figures of commit ``1a7abe1``, on the registered write output, came from the
same command with ``--out build/signoff_fwd_bench2``. The earlier figures come from a run made before the design file listed
``test=forwarding``, on a scratch copy of the sources at commit ``06b70cd``
with the patch of commit ``dc2e704`` and a design file that listed the twelve
runs above, by ``signoff run signoff/tou_fwd.toml --only
design,bench,coverage,mutants``. In the two latest runs the lock check had
nothing to compare in the worktree.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit ``799ffad``
     - Commit ``1a7abe1``
     - Patch of ``dc2e704``
   * - design
     - pass, 14 of 14 items
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - bench
     - pass, 15 of 15 items, every run ``BENCH PASS``. ``bench_cycles``
       31,602, ``bench_rows_per_kcycle`` and
       ``bench_rows_per_kcycle_forwarding`` both 1,020
     - the same
     - the same
   * - coverage
     - pass, lines 702 of 702, branches 232 of 232
     - pass, lines 679 of 679, branches 216 of 216
     - the same
   * - mutants
     - pass, 30 of 30 over all modules and 20 of 20 in control logic
     - pass, 30 of 30 over all modules and 20 of 20 in control logic
     - the same

On commit ``799ffad`` every judged store latency was 5 cycles and every
load latency 4, in ``test=forwarding`` as well (54 loads and 2 stores
judged). ``test=forwarding`` took 35,810 cycles, against 36,284 on the
registered write output, and judged 452 load releases, 166 of them exactly
two cycles after the last row, all in time. The other eleven runs gave the
base revision's figures of *Results*, except that ``test=random +seed=1``
judged one load latency fewer (87), and ``test=workload`` took 31,602
cycles and judged 964 releases, all at two cycles.

On commit ``1a7abe1`` the twelve runs took 5.4 s of processor time. Every
legal load met its release bound, forwarding loads included.
``test=forwarding`` judged 430 load releases, 141 of them exactly two cycles
after the last row, and ``test=workload`` judged 964, all of them at two
cycles. The other runs judged as many as on the base RTL in *Results*. A
forwarding load completes when its last row is read, before that row is
first offered on ``mx_ld``, and its store is held only up to the registered
take of the load's last row, so the load is released like any other. Mutant
21 of this draw is mutant 20 of the base draw, at line 161 of the patched
``tou_delivery.sv``, and ``test=fences`` catches it.

With the patch of commit ``910a0cf`` the same draw caught 29 of 30. Its
survivor was mutant 8, ``tou_forward.sv`` line 30, ``forward_ready[14]``
stuck at 1, so a forwarding load in slot 14 could read its rows before they
had come. No case had a forwarding load waiting for its store's rows in that
slot. The slot walk of ``paced_rows`` was added for it, and
``test=forwarding`` now catches it.

Not run
^^^^^^^

The hold checks of FR-1 and FR-2 have not been seen failing, because that
needs a broken forwarding RTL, which this bench does not make. The gate-level
runs of the final revision have not been made. The patched bench has not been
run on the base RTL again since the release timing check was added.

Readings of the specification
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The youngest overlap is searched among the stores still live. A store that
  has been released has completed, and so has every older store that
  overlaps the load, so the result is the same as searching all of them.
* The register reset is taken to clear ``FWD_ENABLE`` at the ``clk`` edge
  that begins the first cycle in which the bench's copy of the reset
  synchronizer shows it asserted. Loads allocated from two cycles after that
  edge read L2.
* ``test=forwarding`` on a unit whose ``ID`` reads revision 0 judges the
  cases as for revision 1, so that the base RTL fails them where forwarding
  is missing rather than at the first read of ``CTRL``.
* A forwarding load completes somewhere between S's last ``mx_st`` take and
  the first offer of its own last row. The bench allows a request ordered
  after it from the cycle after the take, and takes the cycle before the
  offer as its completion for the release check.
