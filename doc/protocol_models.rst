Protocol models
===============

Ordering is the main job of Balmhorn-TOU, so we check its ordering protocol
with small Murphi models before the control RTL is trusted. The message
model (``model/tou_messages.m``) takes one step per transfer at a port and
treats each table slot as a state machine. The pipeline model
(``model/tou_pipeline.m``) takes one step per core clock cycle and holds the
tables of the plan: entry table, dependency matrix, completion registers,
pickers, row counters, line buffer rows and the delivery register. The
forwarding model (``model/tou_forwarding.m``) is a cut-down pipeline model
with the final revision's store-to-load forwarding, written before its RTL.
All three are checked exhaustively by rumur at the smallest sizes at which
requests collide.

Every check in the models is one of four kinds. The last column names the run
that shows the check failing on a broken rule.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
     - Seen failing in
   * - Ownership
     - A slot is never allocated while live. A store row goes to the store
       that the matrix unit sends it for. An L2 answer is taken only for a
       row that its slot is waiting for, and every such answer is taken. A
       forwarded store is not released while a load still has rows to take
       from its slot.
     - ``messages-mx-keeps-rows``, ``forwarding-decided-early``
   * - Data
     - Each delivered load row holds the value that the ordering rule allows,
       an illegal load delivers zeros, and a store drains its own rows. A
       forwarding load's rows are read from its own store while that store
       holds the slot.
     - ``forwarding-hold-first-load``, ``forwarding-hold-at-read``
   * - Order
     - No L2 request is presented while an older access that shares a line
       with it (other than two loads), or a predecessor of a covering fence,
       has not completed. L2 never has a write and another request to one line
       outstanding, except for the rows of one store. Every matrix row holds
       exactly what the interface's ordering rule requires.
     - ``messages-side-by-side-any-base``, ``messages-quiet-short``,
       ``messages-fence-literal``, ``pipeline-copy-unmasked``,
       ``pipeline-set-unmasked``, ``forwarding-past-fence``
   * - Deadlock
     - No state is reached in which an instruction is live and no port can
       make a transfer.
     - ``messages-store-waits-younger``, ``forwarding-rows-in-event``

In the message and pipeline models each broken rule trips an order check at
the request before a wrong value reaches ``mx_ld``, so there the data check
has not been seen failing. A forwarding load has no request, and the two hold
variants of the forwarding model are stopped by the data check. The asserts
on unexpected answers have not been seen failing.


Running the models
------------------

``make model`` runs ``make -C model`` outside CI. For each run the Makefile
copies the model to ``build/murphi/``, changes the constants that the run
lists, generates the verifier with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it under a limit of 300 s. A model run passes only
when rumur reports "No error found". The variants that follow are copies with
one or two constants changed, and each must stop with its own error. A run
that times out, a variant that passes and a variant that fails with another
error all fail the target. rumur is the Debian package of that name
(2025.02.02).

The figures below are from one run of ``make -C model`` on the 15-core
machine, with 4 threads for each run. The forwarding rows are from a later
run of the six forwarding targets alone, with ``THREADS=3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
     - Result
   * - ``messages``
     - 3 slots, 2 rows, 2 lines, strides 0 and 1 line
     - 3,267,778
     - 143 s
     - no error
   * - ``messages-side-by-side``
     - 2 slots, 2 rows, 4 lines, strides 0 to 2 lines
     - 274,600
     - 30 s
     - no error
   * - ``pipeline``
     - 3 slots, 2 rows, 2 lines, 2 banks, fences
     - 5,371,848
     - 166 s
     - no error
   * - ``pipeline-illegal``
     - as ``pipeline``, illegal instructions instead of fences
     - 6,630,216
     - 203 s
     - no error
   * - ``forwarding``
     - 3 slots, 2 rows, 2 lines, three fence scopes, forwarding
     - 2,429,953
     - 125 s
     - no error
   * - ``messages-quiet-short``
     - 3 slots, quiet window ends early
     - 66,654
     - 1 s
     - error, as expected
   * - ``messages-mx-keeps-rows``
     - 3 slots, matrix unit not reset
     - 67,800
     - 1 s
     - error, as expected
   * - ``messages-store-waits-younger``
     - 3 slots, contract broken
     - 890,531
     - 29 s
     - deadlock, as expected
   * - ``messages-fence-literal``
     - 4 slots, fence rule as the interface text reads
     - 78,648
     - 0 s
     - error, as expected
   * - ``messages-side-by-side-any-base``
     - 2 slots, 4 lines, side-by-side exception without the base check
     - 21,887
     - 1 s
     - error, as expected
   * - ``pipeline-copy-unmasked``
     - 3 slots, fence row copied without masking
     - 27,137
     - 1 s
     - error, as expected
   * - ``pipeline-set-unmasked``
     - 3 slots, set rule without masking
     - 8,495
     - 0 s
     - error, as expected
   * - ``forwarding-hold-first-load``
     - 3 slots, hold kept per store and ended by the first load's last take,
       hold check off
     - 373,590
     - 15 s
     - error, as expected
   * - ``forwarding-hold-at-read``
     - 3 slots, hold ended at the load's last read, hold check off
     - 67,628
     - 2 s
     - error, as expected
   * - ``forwarding-rows-in-event``
     - 3 slots, source wait cleared by the event of the store's last row
     - 63,068
     - 3 s
     - deadlock, as expected
   * - ``forwarding-decided-early``
     - 3 slots, decision without the completion registered at the edge
       before
     - 44,993
     - 1 s
     - error, as expected
   * - ``forwarding-past-fence``
     - 3 slots, forwarding past a covering fence that has the store
     - 7,538
     - 1 s
     - error, as expected

The whole target took 12.5 minutes, compilation included, before the
forwarding model was added. The six forwarding targets took 5.7 minutes with
3 threads, most of it generating and compiling the verifiers. The variants stop
at their first error, so their counts and traces change with thread timing.
The counterexamples below are built from their traces.


Message model
-------------

Each rule is one transfer: a dispatch, a store row from the matrix unit, an L2
read or write request, an L2 answer, a load row to the matrix unit, a release,
or a step of a core reset. A slot holds the instruction's kind, legality,
shape, matrix row and counters for rows requested, answered, taken and
delivered. Idle fields are undefined so that equal states merge.

The core dispatches any instruction into a free slot while the unit is out of
reset and out of the quiet window. Loads and stores have 1 or 2 rows, a base
line and a stride of 0 or 1 line. One whose last row would fall past the last
line is illegal, as at the top of the address space. Other illegal loads and
stores, and op 3, are dispatched as such. Fences take all 16 scopes. The
matrix set rule and the copy of covering fences' rows follow the plan.

L2 answers any outstanding request in any order. The tag carries the slot, the
generation bit and the row. The model keeps the generation bit relative to the
slot's own bit, which toggles at allocation, so that states that differ only
in absolute generation bits merge. An answer whose tag names no outstanding
row is dropped, as the interface states, and the model checks that exactly the
answers to requests sent before a core reset are dropped.

A core reset empties the table and drops outstanding requests, while L2 keeps
them. Answers that arrive during the reset are ignored. The quiet window then
ends only when no answer to a request from before the reset is left, which is
what a ``QUIET`` of at least the L2 port's longest response time gives. One
core reset is modelled per run. Because it can happen in any reachable state
and the quiet window drains every old answer, a second reset reaches no new
state of the table.

The matrix unit sends store rows in the dispatch order of stores and holds a
store's rows until every load dispatched before that store has been delivered,
which is the most the contract allows. It takes load rows at any time.

Left out of the message model:

* data values (the order checks and the L2 outstanding check stand in for
  them here, and the pipeline model checks values);
* cycle timing, banks, byte enables and the register port;
* the side-by-side exception of the set rule, which needs a stride of 2 lines
  and is checked in the ``messages-side-by-side`` run at 2 slots and 4 lines;
* chains of two fences between two accesses, which need 4 slots. Only the
  ``messages-fence-literal`` variant runs at 4 slots, and it stops at its
  first error.


Pipeline model
--------------

One rule firing is one core cycle. Its parameters are what the neighbours
drive in that cycle: an instruction on the dispatch pins or none,
``l2_rd_req_ready``, ``l2_wr_req_ready``, ``mx_ld_ready`` and ``mx_st_valid``.
L2 answers fill the read response and acknowledgment input registers between
cycles, at most one of each per cycle. The edge then does, in this order:

#. completion registers clear their columns in every row;
#. the read response register writes its bank and counts, the acknowledgment
   register counts, and an entry whose last answer is counted registers its
   completion;
#. a fence whose row, with registered completions masked, is empty registers
   its completion;
#. the load picker puts the oldest ready load's next row in the read request
   register;
#. the store picker takes the oldest ready store's next row through a drain
   read of its bank into the write request register;
#. the delivery register takes the next row of the oldest load with a
   deliverable row, after a read of its bank;
#. a store row from the matrix unit is written to its bank;
#. the oldest entry is released if it has completed and, for a load, its rows
   have been delivered;
#. the dispatched instruction is allocated with the set rule, masked by the
   registered completions, and copies the masked rows of covering fences.

Banks are arbitrated in the plan's priority order: read response writes, store
drain reads, delivery reads, store row writes. Row *r* lives in bank *r* mod 2.
The stalls are the two request readies, ``mx_ld_ready``, ``mx_st_ready`` (low
while the row's bank is busy), the full table and the bank arbiter. The only
bypass is the masking of registered completions.

Data is one bit per line. Memory starts at 0, and every store row writes the
complement of the value its line holds in program order, so a load that passes
a store, or is passed by one, reads the wrong value. The rows of a stride-0
store carry one value. Each load row's expected value is taken from program
order at dispatch and compared at delivery. An illegal load must deliver 0.

The full dispatch alphabet ran past the time limit, so it is split. The
``pipeline`` run has loads, stores and at most one live fence, with three
scopes (older stores and younger loads, older loads and younger stores, all
four bits). The ``pipeline-illegal`` run has loads, stores, illegal loads and
stores of 2 rows, and op 3.

Left out of the pipeline model:

* the intake stages (the instruction is allocated at the edge of the cycle in
  which it is on the pins), the load pick register, the store pick register
  and the SRAM read register, and the matrix unit's input register, so the
  model's latencies are shorter than the plan's and are not checked;
* fence chains, fences with other scopes and fences together with illegal
  instructions, which the message model covers;
* core resets, generation bits and the quiet window;
* the side-by-side exception (strides of 0 and 1 line only);
* the second row of a stride-0 store carrying other data than the first.


Decisions the specification must state
---------------------------------------

Writing the models forced the following decisions. The first is a fault, since
the plan and the interface disagree. The others are gaps that the models had to
fill. The proposed wording is for the interface document unless the plan is
named.

#. **Fence order is cumulative.** The plan makes a fence copy the row of every
   older live fence (fences are always covered), and an instruction that a
   fence covers copies that fence's row. The interface text orders a covered
   instruction only after the fence's own scope. The two differ, and a
   testbench written from the interface expects a load request earlier than
   the plan's unit sends it (counterexample 1). Proposed wording: "A fence is
   covered by every older fence that is still live, so it is ordered after
   everything such a fence is ordered after, and an instruction that a fence
   covers is ordered after all of that as well. For example, after a store S,
   a fence F1 with scope bit 1, a load L1, a fence F2 with scope bits 0 and 2,
   and a load L2, the load L2 is ordered after L1 and after S."

#. **The matrix unit is reset with the core.** Nothing says what the matrix
   unit does with the rows it still owes when ``rst_n`` is asserted. If it
   keeps them, the first store after the reset takes another store's row
   (counterexample 2). Proposed wording, in "Clocks and resets": "A core reset
   must also reset the matrix unit's side of the row streams. Rows of stores
   dispatched before the reset are not offered after it, and no rows are
   delivered for loads dispatched before it."

#. **The L2 promise holds across a reset only with QUIET.** Proposed wording,
   after "The unit never has a write and another request to the same line
   outstanding at once": "This holds across a core reset only while ``QUIET``
   is at least the L2 port's longest response time." In the main run every
   late answer arrives while its slot is free, so the generation bit never
   decides. With a shorter ``QUIET`` it protects a slot only until the slot's
   second allocation after the reset (counterexample 3). Proposed wording,
   after the ``QUIET`` rule: "The generation bit does not make a shorter
   ``QUIET`` safe, because a slot allocated twice within the response time has
   its old generation again."

#. **Op 3 is a fence in every respect but its flag.** Proposed wording: "An
   instruction with ``dsp_op`` of 3 is a fence with an empty scope. Like any
   fence, it is covered by the older live fences, so its release waits for
   their predecessors, and it covers younger fences."

#. **The delivery choice is made when a row is offered.** "In each cycle the
   unit offers the oldest load that has a deliverable row" conflicts with the
   rule that a valid output keeps its payload until it is taken, and the bank
   arbiter can delay the read. Proposed wording: "Whenever ``mx_ld_valid`` is
   low, or its row is taken, the unit offers next a row of the oldest load
   that has a deliverable row. The offer waits while that row's bank serves a
   read response or a store drain."

#. **Store rows fill the oldest store in the table.** Proposed wording: "A
   store row is taken for the oldest store in the table that still waits for
   rows. While no store in the table waits for rows, ``mx_st_ready`` is low."
   A store enters the table two cycles after its dispatch.

#. **The copied fence row is masked too** (plan, "Units"). Proposed wording:
   "The set rule at allocation, including the fence rows that the new entry
   copies, ignores every entry whose completion is registered in that cycle.
   A set and a clear of one matrix bit therefore never fall in the same
   cycle." Without the mask on the copy, an entry allocated in the cycle of a
   completion keeps a bit that nothing clears (counterexample 5).

#. **A drain read that loses its bank holds the store picker** (plan,
   "Pipeline"). The picked row waits for its bank, and no younger store is
   picked ahead of it. The same holds for the delivery read.


Counterexamples
---------------

Each counterexample below is given as a case for the testbench, at the ports
and with the plan's timing. Cycle numbers are relative to the answer that
completes an access (cycle 0), so its completion is registered and masked in
cycle 2, and an instruction on the dispatch pins in cycle 0 is allocated in
cycle 2. Rows without a cycle number only need to come in the order shown.
Every access has ``dsp_bytes`` of 63 and ``dsp_rows`` of 0 (one row) unless
stated, and line numbers are byte addresses shifted right by 6.

1. Fence order (``messages-fence-literal``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

rumur's trace is load A, fence F1 with scope 0b0001, fence F2 with scope
0b0100, load B. The plan sets B's bit for A through the two copies, while the
interface text orders B after nothing. At the ports the difference shows when
a fence has its own scope as well:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Values
   * -
     - ``dsp``
     - store, tag 1, base 0x0000
   * -
     - ``dsp``
     - fence, tag 2, scope 0b0010
   * -
     - ``dsp``
     - load, tag 3, base 0x1000
   * -
     - ``dsp``
     - fence, tag 4, scope 0b0101
   * -
     - ``dsp``
     - load, tag 5, base 0x2000
   * -
     - ``mx_st``
     - row of tag 1
   * -
     - ``l2_wr_req``, ``l2_rd_req``
     - write of line 0x000 (tag 1) and read of line 0x040 (tag 3), both taken
       and both answers held back
   * - 0
     - ``l2_rd_rsp``
     - answer to tag 3's read
   * - 4
     - ``l2_rd_req``
     - read of line 0x080 (tag 5) by the interface text, none by the plan
   * - *U* > 0
     - ``l2_wr_ack``
     - answer to tag 1's write
   * - *U* + 4
     - ``l2_rd_req``
     - read of line 0x080 (tag 5) by the plan and the proposed wording

With the proposed wording the testbench checks the last row: no read of line
0x080 before cycle *U*, and one in cycle *U* + 4.

2. Matrix unit not reset (``messages-mx-keeps-rows``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

rumur's trace uses illegal stores. With legal stores the effect is the same:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Values
   * -
     - ``dsp``
     - store, tag 1, base 0x0000, ``dsp_rows`` 1, stride 0x40
   * -
     - ``mx_st``
     - row 0 of tag 1 (data ``D0``), taken
   * -
     - ``rst_n``
     - low for 3 cycles, the matrix unit still owes row 1 of tag 1 (``D1``)
   * -
     - ``dsp``
     - after the quiet window, store, tag 2, base 0x4000
   * -
     - ``mx_st``
     - ``D1`` offered and taken as tag 2's row
   * -
     - ``l2_wr_req``
     - line 0x100 (tag 2) written with ``D1``

The testbench case resets its matrix unit model with ``rst_n`` in the middle
of a store's rows and checks that tag 2's write carries tag 2's own row.

3. Quiet window too short (``messages-quiet-short``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Values
   * -
     - ``dsp``
     - load, tag 1, base 0x0040
   * -
     - ``l2_rd_req``
     - line 0x001 (slot 0), taken, and L2 holds the answer
   * -
     - ``rst_n``
     - low for 3 cycles, with ``QUIET`` set to 0
   * -
     - ``dsp``
     - store, tag 2, base 0x0040, allocated to slot 0
   * -
     - ``mx_st``
     - row of tag 2, taken
   * -
     - ``l2_wr_req``
     - line 0x001 while the read of tag 1 is still outstanding

A ``QUIET`` of 0 is outside the interface's rules here, so this is not a case
for the unit. The matching testbench case keeps ``QUIET`` at its reset value,
answers tag 1's read after the reset, and checks that ``dsp_ready`` stays low
for 1,024 cycles after the reset ends, that no write reaches line 0x001 in
that time, and that ``STALE_COUNT`` counts the late answer.

4. Store rows waiting for a younger load (``messages-store-waits-younger``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A store to line 0x000 is dispatched, then a load of line 0x000. The load waits
for the store, and a matrix unit that holds the store's rows until the load is
delivered leaves both waiting for ever. This confirms the contract as written
and is not a case for the unit. The testbench's matrix unit model should check
its own side of the contract.

5. Fence row copied without masking (``pipeline-copy-unmasked``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Values
   * -
     - ``dsp``
     - load, tag 1, base 0x0000
   * -
     - ``dsp``
     - fence, tag 2, scope 0b1001
   * -
     - ``l2_rd_req``
     - line 0x000 (tag 1), taken
   * - 0
     - ``l2_rd_rsp``, ``dsp``
     - answer to tag 1, and store, tag 3, base 0x1000
   * - 2
     -
     - tag 3 allocated while tag 1's completion is registered
   * -
     - ``mx_st``
     - row of tag 3, taken
   * -
     - ``l2_wr_req``, ``dsp_done``
     - write of line 0x040 (tag 3), then releases of tags 1, 2 and 3

Without the mask tag 3 keeps its bit for tag 1, never writes and is never
released. The testbench case moves the dispatch of tag 3 from cycle −3 to
cycle 3 and checks each time that tag 3 writes and is released.

6. Set rule without masking (``pipeline-set-unmasked``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan already masks the set rule, and this variant shows that the check
finds the fault if the RTL does not.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Values
   * -
     - ``dsp``
     - store, tag 1, base 0x0000, ``dsp_rows`` 1, stride 0x40
   * -
     - ``mx_st``
     - rows of tag 1, taken
   * -
     - ``l2_wr_req``
     - lines 0x000 and 0x001 (tag 1), taken
   * - 0
     - ``l2_wr_ack``, ``dsp``
     - last answer to tag 1, and fence, tag 2, scope 0b0110
   * - 2
     -
     - tag 2 allocated while tag 1's completion is registered
   * -
     - ``dsp_done``
     - releases of tags 1 and 2

Without the mask the fence keeps its bit for tag 1 and is never released. The
testbench case moves the fence, and in a second run a load of line 0x000,
from cycle −3 to cycle 3.


Forwarding model
----------------

The forwarding model follows the pipeline model, one rule firing per core
cycle with the same edge order, and adds the final revision's forwarding as
the plan states it (Balmhorn-TOU design plan, *Final revision: store-to-load
forwarding*). At allocation a load takes the youngest live older store that
overlaps it. It forwards when that store has its base, stride and row count,
the stride is not 0, the store's completion is not registered (mask
included), and no covering fence has the store in its row. A forwarding load
sets no bit against its source, waits for the source's rows-in flag, reads its
rows from the source's slot, completes at its last read, and holds the source
until its last row is taken on ``mx_ld``.

Three slots is the smallest table in which a forwarding load, its store, a
fence and a new occupant of the store's slot meet, and in which two loads
forward from one store. The run reaches both. Loads and stores have three
shapes: two rows at lines 0 and 1, one row at line 0, and two rows at line 0
with stride 0, so that exact matches, partial overlaps and stride 0 all
occur. Fences take three scopes: older stores with younger loads (the SR-1
case), older and younger loads (a covering fence without the store), and
older and younger stores.

Between the line buffer and ``mx_ld`` the model keeps one read row and the
output register. While the read row waits behind a full output register, a
rule parameter may overwrite it, as a later read of its bank would, and it is
then read again from its slot once the output register is empty.

The checks added to those of the pipeline model are:

* every forwarded row is read while its source still holds the slot, and
  carries the value of the store row;
* a forwarding load's first read passes no access that it is ordered after,
  other than its source;
* no slot is released or allocated while a live load still has rows to take
  from it;
* the matrix row of a forwarding load equals the ordering rule except for the
  source's bit, which is clear.

Writing the model settled these points, which the plan now states:

#. **Completed stores count in the search for the youngest overlap.** This
   gives the same result as leaving them out, because a younger store that
   overlaps the load overlaps the match too and waits for it.
#. **The source's rows are waited for on a level.** A bit cleared by the
   event of the last row's write is never cleared when the rows came first,
   which is the usual case (``forwarding-rows-in-event``).
#. **The decision uses the set rule's completion mask** in the allocation
   cycle. Without the completion registered at the edge before, the source
   can be released in the allocation cycle itself (``forwarding-decided-early``).
#. **The hold is formed from the loads and lasts to the take.** A hold per
   store ends with the first load, and one that ends at the last read lets a
   lost row be read again from the next occupant
   (``forwarding-hold-first-load``, ``forwarding-hold-at-read``).
#. **The source's matrix bit is cleared whatever set it.** A covering fence's
   row can carry it as well, which is why SR-1 must stop forwarding there
   (``forwarding-past-fence``).

Left out of the forwarding model:

* illegal instructions, the register port, ``FWD_ENABLE`` (always on) and
  core resets, so FR-6 and FR-7 rest on the bench cases alone;
* byte ranges, since bytes per row is matched like the row count;
* the intake stages, pick registers and skid register, bank arbitration and
  the three-entry queues, which the free overwrite of the waiting row stands
  in for;
* more than one live fence, four slots, and so a fence together with two
  forwarding loads in one state.

Forwarding counterexamples
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each trace is given in the terms of the bench. S is a store of two rows at
line 0x000 with a stride of 64 bytes unless stated, and a load "matching S"
has S's fields. The verification document lists the bench case for each.

7. **Hold ended by the first load** (``forwarding-hold-first-load``). A fence,
   S, and loads L1 and L2 both matching S, which fill the table once the
   fence is released. S's rows and acknowledgments come, and L1's two rows
   are taken on ``mx_ld``. With the hold gone, S is released while L2's row
   waits behind a full load row register and is overwritten, a fence takes
   S's slot, and L2's re-read finds no row of S. Bench case ``two_loads`` of
   ``test=forwarding``.
8. **Hold ended at the last read** (``forwarding-hold-at-read``). S, a fence
   with scope 0b0101, and L matching S. L reads both rows, its row 1 waits
   with ``mx_ld_ready`` low and is overwritten, S's acknowledgments release
   it, and the next load takes its slot before the re-read. Bench case
   ``lost_row`` of ``test=forwarding``.
9. **Source wait cleared by an event** (``forwarding-rows-in-event``). A
   one-row store S whose row is taken in the cycle after its dispatch, a
   fence with scope 0b0101, and a one-row load matching S a cycle later. The
   load's wait is set after the event has passed, so the load, S and the
   fence wait for ever. Bench case ``rows_in`` of ``test=forwarding``.
10. **Decision without the mask** (``forwarding-decided-early``). A one-row
    store S with its acknowledgment at the pins in cycle 0, and a one-row load
    matching S allocated in cycle 2, the cycle of S's release. The load
    forwards, and S's slot is free in cycle 3 while the load still reads from
    it. With the mask the load reads L2. Bench case ``release_race``
    of ``test=forwarding``.
11. **Forwarding past a fence** (``forwarding-past-fence``). S, a fence with
    scope 0b0110, and a load matching S. The load reads S's rows before S's
    acknowledgments, passing the fence. Bench case ``fence`` of
    ``test=forwarding``.
