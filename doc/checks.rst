Balmhorn-TOU project checks
===========================

The sign-off command does not simulate the scan chains, does not look for
unknown values at the ports, and does not count threshold voltage flavours. We
cover these with three short checks of our own, each driven from
``tests/checks.mk``; utilization as the plan defines it, the frozen
floorplan and the whole-die DRC have checks of their own, in the sections
below. Each of the three prints one result line, starting with
``XPROP``, ``SCAN`` or ``VT`` followed by ``PASS`` or ``FAIL``, and its make
target fails unless the ``PASS`` line is there. A missing netlist, database or
chain description, a compile error, an unparsed line and a simulation that
runs past five minutes all end in a failure.

Simulations use Icarus Verilog (``iverilog -g2012``). Netlists use the kit's
Verilog cell models from ``platforms/asap7/verilog/stdcell`` in the flow
directory, which exist for the RVT cells only. The make rules therefore write
three run-time copies into ``build/checks/cells``, one per flavour, renaming
``_ASAP7_75t_R`` to ``_L`` or ``_SL``. The clock gate ``ICGx1_ASAP7_75t_L``
that the RTL instantiates comes from the same copies. In all three copies the
flop and latch outputs get a 10 ps delay. In a zero-delay run, a flop behind
a clock gate or a clock buffer then samples the old value of a flop on the
bare clock whatever order the simulator takes the events of one time step in.
The placed netlist also passed the scan shift without the delay, but the
routed one has a clock tree. The line buffer macros use the project's model
``model/fakeram7_64x256.sv``.


Four-state simulation
---------------------

The bench ``tests/xprop/tou_xprop_tb.sv`` drives every input of ``tou`` to a
known value from time 0, including the scan inputs, which stay at 0.
``axi_clk_phase`` toggles at every falling edge of ``clk``, so it is high in
every other cycle from the start and through both resets. The sequence is:

1. Both reset pins low for 8 cycles, then released together. Judging starts
   with the release.
2. An AXI write of 16 to ``QUIET`` and an AXI read of ``ID``.
3. A core reset alone for 4 cycles, so that the quiet window is 16 cycles.
4. A two-row load, a two-row store with its rows from the matrix unit side, a
   fence of scope ``0xf`` and a one-row load of the stored line. The bench
   answers every L2 read and write 8 cycles after it is taken and waits for
   the four release reports.
5. An AXI read of ``LOAD_COUNT``, a register reset alone for 6 cycles, and an
   AXI read of ``ID`` straight after it.

At every falling edge from the release of the resets on, the judged outputs
must be 0 or 1. The run also fails if any of the expected transfers did not
happen (4 dispatches, 2 store rows, 3 load rows, 3 L2 reads with responses,
2 L2 writes with acknowledgments, 4 release reports, 1 AXI write and 3 AXI
reads), or if an assertion in the RTL fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Judged
     - Outputs
   * - every cycle
     - ``dsp_ready``, ``dsp_done_valid``, ``dsp_done_error``,
       ``mx_st_ready``, ``mx_ld_valid``, ``mx_ld_last``,
       ``l2_rd_req_valid``, ``l2_wr_req_valid``, ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``
   * - while ``dsp_done_valid`` is high
     - ``dsp_done_tag``
   * - while ``mx_ld_valid`` is high
     - ``mx_ld_data``, ``mx_ld_tag``, ``mx_ld_row``
   * - while ``l2_rd_req_valid`` is high
     - ``l2_rd_req_addr``, ``l2_rd_req_tag``
   * - while ``l2_wr_req_valid`` is high
     - ``l2_wr_req_addr``, ``l2_wr_req_tag``, ``l2_wr_req_be``,
       ``l2_wr_req_data``
   * - while ``s_axi_rvalid`` is high
     - ``s_axi_rdata``
   * - never
     - ``scan_out``, which has no function with ``scan_en`` low and in the
       netlists comes from the last flop of a chain, which may have no reset

``mx_ld_row`` travels with the data like the tag, and its register has no
reset.
``dsp_done_error`` and ``mx_ld_last`` are reset, so we judge them in every
cycle.


Scan shift simulation
---------------------

The flow stitches the scan flops into 16 chains after global placement and
writes their order to ``scan_chains.txt`` beside its results. Placement leaves
no Verilog netlist, so ``tests/scan/write_netlist.tcl`` writes one from
``3_place.odb`` with ``write_verilog`` into ``build/checks/scan``. Before the
simulation, ``tests/scan/scan_chains.py`` reads the chain description, checks
that it lists every flop of the netlist exactly once, and passes the 16 chain
lengths to the bench.

The bench ``tests/scan/tou_scan_tb.sv`` holds ``scan_mode`` and ``scan_en``
high and both reset pins inactive, and shifts at 100 MHz. All 16 chains shift
together. Each ``scan_in`` bit gets the stream below, where *L* is the longest
chain and the markers of chain *c* sit at offsets *c*, *c* + 9, *c* + 19,
*c* + 30, *c* + 42 and *c* + 55 of each window:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Shifts
     - Content
   * - fill
     - *L* + 8
     - zeros
   * - walking ones
     - 96
     - ones at the markers, zeros elsewhere
   * - fill
     - *L* + 8
     - ones
   * - walking zeros
     - 96
     - zeros at the markers, ones elsewhere
   * - flush
     - *L* + 8
     - ones

Every ``SDFH`` stage inverts, so a chain of *N* flops must deliver each bit *N*
shifts later, complemented when *N* is odd. The bench measures the distance
from the first marker in to the first change at ``scan_out`` and reports it
for each chain. A chain passes when that distance equals its described length
and every bit from shift *N* to the end is known and as expected. Because each
chain has its markers in its own place, two chains that are crossed over
would fail too.


Vt mix
------

``tests/vt_mix.tcl`` runs in ``openroad`` on a database and counts the
standard cells by the flavour suffix of their master (``_SL``, ``_L``,
``_R``). Macros (class ``BLOCK``), fill and decap cells (``CORE SPACER``) and
tap cells (``CORE WELLTAP``) are left out. It reports the count and area share
of each flavour and fails when SLVT cells are more than 35 % of the counted
cells, which is the specification's limit. A cell of any other class, or one
without a flavour suffix, also fails the check. The same script reads a DEF
with the kit's LEFs, which is how the hand-written failing case is read.


Utilization
-----------

``tests/utilization.tcl`` runs in ``openroad`` on a database and computes
utilization as the plan defines it: standard-cell area without fill, taps and
decaps (``CORE SPACER``, ``CORE WELLTAP``, ``ENDCAP`` and ``DECAP*``
masters) over the core area minus the macros' area. It fails above 47 %, the
requirements' bound for the final netlist, and on a cell of a class it does
not know, an empty design or a core that the macros cover. ``check-util``
and ``check-util-final`` judge ``2_floorplan.odb``, the netlist after scan
replacement, against the limit. They also report the figure of
``3_place.odb`` or ``6_final.odb``, without judging it. The failing
case ``tests/cases/util_over_limit.def`` puts ten ``DFFHQNx1`` flops on a
2.16 um square (62.5 %); ``check-util-fails`` requires the script to fail it
with that figure.


Frozen floorplan
----------------

The final revision keeps the base's outline, pins, macro placement and
power grid. ``make check-frozen`` (top Makefile) writes a signature of each
revision's placed database with ``tests/frozen/floorplan_signature.tcl``:
the die and core boxes, every pin shape with its layer, every macro with its
master, location, orientation and placement status, and every shape and via
of the supply nets, one item a line and sorted. The two signatures must be
equal, and ``diff`` prints each line that differs. A database without
macros or without supply shapes stops the script with an error. The
sign-off configuration of the final revision compares the pins, their order
and the outline with the base's final database (its ``[frozen]`` table); the
macros and the grid are held by this check.

``check-frozen-fails`` moves the first of the final revision's macros one
site (54 nm) east with ``tests/cases/move_macro.tcl`` and passes only if the
comparison then fails on that macro's line.


Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``check-xprop``
     - four-state simulation of the RTL in ``design.json``
   * - ``check-xprop-synth``
     - the same on ``1_2_yosys.v``
   * - ``check-xprop-place``
     - the same on the netlist written from ``3_place.odb``
   * - ``check-xprop-final``
     - the same on ``6_final.v``
   * - ``check-scan``
     - scan shift simulation of the netlist written from ``3_place.odb``
   * - ``check-scan-final``
     - the same on ``6_final.v``
   * - ``check-vt``
     - Vt mix of ``3_place.odb``
   * - ``check-vt-final``
     - Vt mix of ``6_final.odb``
   * - ``check-util``
     - utilization of ``2_floorplan.odb`` (after scan replacement) against
       the limit, and of ``3_place.odb`` as a report
   * - ``check-util-final``
     - the same, with ``6_final.odb`` reported
   * - ``check-drc-final``
     - DRC of the whole of ``6_final.gds`` (see `Whole-die DRC`_)
   * - ``drc-stock``
     - the flow's ``gcd`` design to GDS, and the deck's rules that it breaks
       written to ``tests/drc/stock_rules.json``
   * - ``check-review-latency``
     - the CR-3 round with six read responses (``+test=review_cr3_limit``),
       a listed miss at 8 cycles, described in Balmhorn-TOU verification
       (*Listed misses*)
   * - ``checks``
     - ``check-xprop``, ``check-xprop-synth``, ``check-xprop-place``,
       ``check-scan``, ``check-vt``, ``check-util`` and
       ``check-review-latency``
   * - ``checks-fail``
     - the seven failing-input demonstrations below
   * - ``check-xprop-place-fails``
     - the four-state simulation of the netlist written from ``3_place.odb``
       with the ``D`` pin of ``u_axi_regs.config_accept`` left open, which
       must fail on ``dsp_ready``. The target also fails unless exactly one
       pin was opened. CI runs it on the final revision only.
   * - ``check-frozen``, ``check-frozen-fails`` (top Makefile)
     - the final revision's placed floorplan against the base's, and the
       same with one macro moved
   * - ``check-xprop-fwd``, ``check-xprop-synth-fwd``,
       ``check-xprop-place-fwd``, ``check-util-fwd`` (top Makefile)
     - ``check-xprop``, ``check-xprop-synth``, ``check-xprop-place`` and
       ``check-util`` on the final revision: its patched sources from
       ``make fwd-sources``, and its ``1_2_yosys.v``, ``2_floorplan.odb`` and
       ``3_place.odb``
   * - ``check-xprop-fails-fwd``, ``check-xprop-place-fails-fwd`` (top
       Makefile)
     - ``check-xprop-fails`` on the final revision's copy of
       ``tou_axi_regs.sv``, and ``check-xprop-place-fails`` on its placed
       netlist
   * - ``fwd-checks``, ``fwd-checks-fail`` (top Makefile)
     - the final revision's four checks above, and its two failing inputs.
       ``make ci`` runs both, and ``make signoff`` runs ``fwd-checks`` with
       the final revision's sign-off (``make signoff-fwd``).
   * - ``final-checks`` (top Makefile)
     - ``check-xprop-final``, ``check-scan-final``, ``check-vt-final``,
       ``check-util-final``, ``check-util-fails`` and ``check-drc-final`` on
       the base, as ``make signoff`` runs them

The flow results are read from ``build/flow/results/asap7/tou/base``
(``TOU_RESULTS``). The final revision's are read from
``build/fwd_flow/results/asap7/tou/base`` and its sources from ``build/fwd``,
and its checks write to ``build/checks/fwd``. Simulations run on one thread
and ``openroad`` on two.

``make fwd-final-checks`` runs ``check-xprop-final``, ``check-scan-final``,
``check-vt-final``, ``check-util-final`` and ``check-drc-final`` on the final
revision's final database, netlist and GDS.

The four-state bench never sets ``FWD_ENABLE``, and none of its loads can
forward, because the one load of the stored line has one row against the
store's two and comes after a fence. An unknown ``FWD_ENABLE`` therefore
never reaches an output. We tried the final revision's RTL without the reset
of ``forward_enable``, and its synthesized netlist with the ``D`` pin of that
flop left open, and both passed. The final revision's failing inputs reuse
the ``CTRL.ACCEPT`` cases for this reason.


Failing inputs
--------------

Each check was seen to fail on a bad input, and the ``checks-fail`` target
repeats this. Each of them passes only when its check fails for the expected reason.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Bad input
     - Result
   * - ``check-xprop-fails``
     - the RTL with the reset of ``config_accept`` (``CTRL.ACCEPT``) deleted
       from ``tou_axi_regs.sv`` by ``sed``, in ``build/checks/xprop/broken``
     - ``dsp_ready`` unknown from cycle 43, when the quiet window ends, and
       ``l2_rd_req_valid`` from cycle 48. No instruction is dispatched.
   * - ``check-scan-fails``
     - the placed netlist with the ``SI`` pin of flop 300 of chain 5 tied low
       by ``tests/scan/cut_chain.py``
     - chain 5 never shows a marker (``first marker out after -1 shifts``),
       873 of 1,738 bits wrong. The other 15 chains pass.
   * - ``check-vt-fails``
     - ``tests/cases/vt_over_limit.def``, written by hand: 4 SLVT, 3 LVT and
       2 RVT cells, a tap, a filler and a decap
     - ``VT FAIL: SLVT on 4 of 9 cells (44.4 %)``, which also shows that the
       tap, filler and decap were left out
   * - ``check-util-fails``
     - ``tests/cases/util_over_limit.def``, written by hand: ten
       ``DFFHQNx1`` flops, a tap, two fillers and a decap on a 2.16 um square
     - ``UTILIZATION FAIL: 62.50 %, over the limit of 47 %``, with the tap,
       fillers and decap left out
   * - ``check-review-latency-fails``
     - a copy of ``tests/cases/review_latency.txt`` in
       ``build/checks/review`` that lists the CR-3 round at 9 cycles
     - ``REVIEW FAIL``, with the round reported as missing at 8 cycles,
       listed at 9
   * - ``check-intake-ready-fails``
     - the RTL with ``tests/cases/intake_ready_mutant.patch`` applied to a
       copy of ``tou_intake.sv`` in ``build/checks/mutant``, so that
       ``dsp_ready`` falls whenever stage 0 will be full, and the bench's
       ``test=registers,illegal``
     - ``BENCH FAIL`` at the bench's room check, ``dsp_ready is 0 with 1
       instructions transferred and not reported``
   * - ``check-drc-fails``
     - two small M2 layouts written by ``tests/cases/drc_gaps.py``. The bad
       one has a 30 nm stub 14 nm from the side of a long wire and an 18 by
       20 nm piece, the good one the same with a 30 nm gap and an 18 by 30 nm
       piece.
     - the good layout passes, and the bad one fails on exactly two rules:
       ``M2.A.1`` from the deck and ``M2.S.any`` from the gap measure. No
       spacing rule of the deck marks the 14 nm gap.


Results
-------

The checks ran on two runs of the flow, each from the RTL as it stood then. In the
later run, B, the
``1_2_yosys.v`` has 12,168 flops in 66,405 cells, and ``3_place.odb`` is
the default input of the placed checks. The earlier run, A, has 12,049 flops
in 65,208 cells. Its detailed placement was stopped, so its
placed checks ran on ``3_4_place_resized.odb``, which is scan-stitched and
resized and has the connections that ``3_place.odb`` would have had.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - Check
     - Input
     - Result
     - Figures
   * - four-state
     - RTL
     - pass
     - 120 cycles judged, all expected transfers seen
   * - four-state
     - B, ``1_2_yosys.v``
     - pass
     - 110 cycles judged, all expected transfers seen
   * - four-state
     - B, netlist of ``3_place.odb``
     - pass
     - 110 cycles judged, all expected transfers seen
   * - scan shift
     - B, netlist of ``3_place.odb``
     - pass
     - 16 chains, 12,168 flops, 8 chains of 761 and 8 of 760, each
       delivering after exactly its length, 2,499 shifts
   * - Vt mix
     - B, ``3_place.odb``
     - pass
     - SLVT 4,576 of 71,868 cells (6.4 %, 5.1 % of cell area), LVT 33.0 %
       (51.9 %), RVT 60.6 % (43.0 %)
   * - four-state
     - A, ``1_2_yosys.v``
     - fail
     - ``mx_st_ready`` unknown from cycle 47, six more outputs after it
   * - four-state
     - A, netlist of ``3_4_place_resized.odb``
     - fail
     - as A's ``1_2_yosys.v``
   * - scan shift
     - A, netlist of ``3_4_place_resized.odb``
     - pass
     - 16 chains, 12,049 flops, 753 and 754 long
   * - Vt mix
     - A, ``3_4_place_resized.odb``
     - pass
     - SLVT 4,396 of 71,611 cells (6.1 %)

The ``checks`` target took 3.5 minutes on run B: about 5 s for the RTL, 25 s
for each netlist, 2.5 minutes for the scan shift with its compile, and a few
seconds for the Vt count. ``checks-fail`` took 2.5 minutes.

Unknowns in run A
^^^^^^^^^^^^^^^^^

We traced the first unknown back through the cells. ``mx_st_ready`` comes from
``store_ready_q``, whose D input is unknown because of bit 0 of the store row
register (``u_line_buffer.store_row``), which has no reset. Logically the
value does not matter, since no store row is held at that time, but the
mapped logic joins the bit with its own complement in one ``OA211x2``:

::

  _057703_ = x <- OA211x2 A1=_057306_:x A2=_057308_:x B=1 C=1
    _057306_ = x <- OA211x2 A1=1 A2=1 B=1 C=store_bank_next[0]:x
    _057308_ = x <- AOI221x1 A1=1 A2=0 B1=0 B2=1 C=store_bank_next[0]:x

An OR of a bit and its complement is 1 in silicon but X in a four-state
simulation. With only that flop started at 0, both of run A's netlists pass.
Run B maps the same register differently and passes as it stands, so the
result depends on how synthesis maps this cone. A reset on the store row
register would remove that dependence.


Final netlist and database
--------------------------

``make final-checks`` and ``make fwd-final-checks`` run these checks, and
the whole-die DRC below, on each revision's routed layout (``6_final.v``
and ``6_final.odb``), so with the clock tree and its hold buffers in the
chains. In run 052 they read run 049's layouts, rebuilt (runs 051 and 052).
Base::

   XPROP PASS: no unknown output in 108 judged cycles
   SCAN PASS: 16 chains, 12326 flops, 770 to 771 long, 2529 shifts
   VT PASS: SLVT on 7517 of 84939 cells (8.8 %), limit 35 %
   UTILIZATION PASS: 43.91 %, limit 47 %
   UTILIZATION REPORT: 52.50 % (cells other than those added: 42.83 %)

Final revision::

   XPROP PASS: no unknown output in 108 judged cycles
   SCAN PASS: 16 chains, 12512 flops, 782 to 782 long, 2562 shifts
   VT PASS: SLVT on 9224 of 89947 cells (10.3 %), limit 35 %
   UTILIZATION PASS: 46.42 %, limit 47 %
   UTILIZATION REPORT: 56.21 % (cells other than those added: 45.12 %)

The whole-die DRC fails on both (see *Whole-die DRC*).


Whole-die DRC
-------------

The sign-off command's DRC of an ASAP7 block runs the flow's KLayout deck
(``platforms/asap7/drc/asap7.lydrc`` in the flow directory) on 36 of the
die's 10 um windows or on a fifth of them, whichever is more. On this die
that is 102 windows, drawn from its seed, so most of the layout is not read
in any one run. The deck itself passes some gaps that the kit forbids. Its
M1 to M3 spacing rules drop every marker that touches an edge of another
length class than the rule's own, so a gap between a long edge and one of
36 nm or less passes all of them, however narrow it is. It measures M4 to M9
spacing by projection, which leaves out gaps between corners. ``make
check-drc-final`` stands in for the sign-off DRC on both counts, and
``signoff/pending`` says so.

``tests/drc/die_drc.sh`` first writes a run-time copy of the deck into the
check's folder. The copy keeps the deck's set-up and its rules from M2 up
(M2 to M9 and V1 to V9, 141 rules) and runs them flat in 20 um tiles on
twelve threads, with the deck's 1 um tile border. As it stands, whole and
hierarchical, the deck had not reached its metal rules after 17 minutes on
this die. The rules below M2 (wells, fins, gates, active, local
interconnect, V0 and M1) mostly concern the kit's cells and are left to the
sign-off windows. A
marker that lies on a tile line can be counted twice.

The script then runs ``tests/drc/spacing.drc``, which measures every pair
of metal edges on M1 to M9, Euclidean and whatever their lengths, against
the smallest spacing that any of the deck's rules allows on that layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Smallest spacing
     - Deck rules
   * - M1, M2, M3
     - 18 nm
     - ``M1.S.1``, ``M2.S.1``, ``M3.S.1``
   * - M4, M5
     - 24 nm
     - ``M4.S.1``, ``M5.S.1``
   * - M6, M7
     - 32 nm
     - ``M6.S.1``, ``M7.S.1``
   * - M8, M9
     - 40 nm
     - ``M8.S.1``, ``M9.S.1``

``tests/drc/drc_judge.py`` prints each rule's marker count with its first
five places, and fails on any marker outside the stock rules. It also fails
when a report is missing or cannot be read, when the deck's report lacks one
of the rules that the layouts' misses name, and on a marker it cannot place.
KLayout exits with status 0 after some errors, which these cases catch.

The flow's own ``gcd`` design, taken to GDS by the flow with its stock
settings, breaks four of the copy's rules: ``V1.S.4``, ``V2.M3.AUX.2``,
``V4.M5.AUX.2`` and ``V5.M6.AUX.2``. Since a stock design of the flow
breaks them, the check counts their markers and does not fail on them, and
``make drc-stock`` writes the list again. The gap
measure marks nothing on ``gcd``.

Three weaknesses remain. A marker of our own routing under a stock rule,
such as a ``V1.S.4`` via gap, is counted and not failed. The gap measure
takes only the smallest spacing of each layer, so on M1 to M3 a gap beside a
short edge that is wider than 18 nm but narrower than the 25, 27 or 31 nm
that the deck's other rules ask passes where the deck drops its marker. The
rules below M2 are read only in the sign-off windows, apart from M1 gaps
under 18 nm.
