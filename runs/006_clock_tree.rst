Clock tree
==========

This is the first clock tree of Balmhorn-TOU, built from the placed database
of the committed flow before the input-port RTL changes (the netlist of run
004, 16 macros). The flow's ``do-cts`` ran in a work area of its own, with
the Makefile's command line, eight threads and both corners loaded.
``make cts`` in ``flow/backend.mk`` runs the same step once the Makefile
includes that file.

The tree has one root at the west ``clk`` pin. The tree builder (BUFx8 and
BUFx12f leaves, a BUFx24 root, clock wires timed on M5) builds the register
tree and one subtree under each of the 53 clock gates (51 in the RTL, two
bank read gates cloned by placement), and balances the gates' branches
against the ungated registers with delay buffers. ``axi_clk`` is the branch
under ``u_axi_clock_gate.u_cell``. Three scripts then finish the tree:

* ``cts_prepare.tcl`` takes the 16 macro clock pins off ``clk`` before the
  tree is built, so the builder does not give them a tree of their own.
* ``cts_axi_branch.tcl`` shortens the delay chain ahead of the ``axi_clk``
  gate until the ``axi_clk`` registers sit on the ``clk`` register mean.
* ``cts_macro_clock.tcl`` puts the macros back on the tree. The two macros
  that face each other across a pin channel in one row share a BUFx4f, and
  each of the eight buffers is fed from the ungated tree net that lands the
  macros 75 ps ahead of the register mean at FF. The choice is made from
  measured arrivals, in four passes.

``post_cts.tcl`` then sets ``::clock_tree_built``, reads
``constraints/tou_flow.sdc`` again so that the port budgets count from the
register mean, and repairs hold and setup at both corners.
``cts_report.tcl`` writes the figures below to ``4_cts_clock.txt``.

What went wrong on the way
--------------------------

*axi_clk delay chain.* The builder put 18 delay buffers (24 ps each at SS)
ahead of the ``axi_clk`` gate, as if its two-level branch had to match the
deeper slot and bank branches. The ``axi_clk`` registers came out 280 ps
behind the ``clk`` registers at SS, and the hold check from the ``clk``
scan flops into them failed by up to 636 ps. ``cts_axi_branch.tcl`` drops
buffers from the gate end of the chain in rounds::

   [INFO FLW-0052] axi_clk registers 279.8 ps behind clk, 18 delay buffers of 24.3 ps, 11 dropped
   [INFO FLW-0052] axi_clk registers 66.3 ps behind clk, 7 delay buffers of 24.4 ps, 3 dropped
   [INFO FLW-0052] axi_clk registers 8.2 ps behind clk, 4 delay buffers of 24.5 ps, 0 dropped
   [INFO FLW-0053] axi_clk register mean 467.1 ps, clk register mean 459.0 ps at SS

*Level balancing.* With ``-balance_levels`` the bank read registers spread
from 398 to 588 ps at SS. Without it they spread from 401 to 479 ps, and the
other units did not change by more than 5 ps, so the option was dropped.
Both trees carry 978 dummy loads from the builder's own balancing.

*Macro branches.* The first version placed each group buffer next to its
macros and looked for a source within 80 um. The east channel had no tree
net early enough within that reach, and its north row came out only 23 ps
ahead at FF. Letting the buffer sit halfway to a far source made the FF
advance worse, because a long wire keeps its delay at FF while the
registers speed up (one group had 138 ps at SS and 41 ps at FF). A retarget
that kept only the last choice then swung one group from 65 to 2 ps. The
script now keeps the buffer at the macros, looks up to 200 um, and keeps the
best of four measured choices, counting lateness three times as heavily as
earliness.

*Setup repair.* The flow SDC gives ``scan_en`` 500 ps of the 1,111 ps
cycle. Its 12,000-pin net takes about 1,000 ps to reach the far SE pins, so
9,672 endpoints failed, the worst by 745 ps (``scan_en`` to the SE pin of
``u_line_buffer.g_bank[1].u_bank.u_read_gate.u_cell``). Repair improved that
by about 250 ps in 150 iterations and would have needed hours for the rest.
``post_cts.tcl`` passes a cap of 300 iterations
(``TOU_SETUP_REPAIR_ITERATIONS``), but the repair does not honour it (see
below).

*Hold repair.* With both corners in one session, ``axi_clk`` takes the slow
corner's latency up to its gate at the fast corner too, and the hold checks
from ``clk`` scan flops into ``axi_clk`` flops read up to 294 ps short. Hold
repair inserted 5,776 buffers in 4,350 iterations, the worst endpoint
(``u_axi_regs.write_ready`` SI) stayed at −281 ps, and
``-max_iterations`` did not stop it. Hold buffers are now capped at 2 % of
the instances (``TOU_HOLD_BUFFER_PERCENT``). The repair stops there with
RSZ-0060, which ``post_cts.tcl`` turns into a warning (FLW-0049).

Results
-------

The figures below come from the last full run (eight threads). Its setup
repair was stopped after two minutes, because ``-max_iterations`` did not
bound it either (792 iterations against a cap of 300, worst slack still
−450 ps on ``scan_en``), so no ``4_cts.odb`` was written. The arrivals,
advances and the macro input hold come from a separate session that loads
that run's tree snapshot (``4_1_tree.odb``), applies the same two scripts
and the flow SDC, and runs ``cts_report.tcl`` with no repair. Arrivals are
midway between early and late, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay to registers (mean)
     - 486.0
     - 311.6
   * - ``clk`` register arrivals, earliest to latest
     - 439.9 to 644.0
     - 281.3 to 412.1
   * - ``axi_clk`` insertion delay to registers (mean)
     - 484.6
     - not judged (see below)
   * - macro clock arrival
     - 304.0 to 392.8
     - 199.9 to 247.2
   * - macro clock advance over the register mean
     - 93.2 to 182.0
     - 64.4 to 111.7
   * - hold slack on macro inputs, no hold buffers
     - +117.3
     - +49.7
   * - setup WNS / TNS, all paths, before repair
     - −730.6 / −2,852,046
     -
   * - setup WNS without ``scan_en`` and ``scan_mode`` paths, no repair
     - −450.1
     - −81.6
   * - hold WNS / TNS before repair, 6,002 endpoints
     -
     - −294.3 / −113,374
   * - hold WNS / TNS after 1,604 hold buffers (the 2 % cap)
     -
     - −281.4 / −94,887

All 16 macros are at least 64 ps ahead of the register mean at FF, against
the 60 ps the plan needs, and 93 ps or more at SS. Hold on the 4,240 macro
inputs is met at both corners with no hold buffer, by 49.7 ps at FF. The
north row of pairs 2 and 3 comes out latest (64 and 75 ps at FF), since
the tree nets within 200 um of it are late. Hanging the macros loads the tree
nets they take. The register mean moved from 459.0 to 486.0 ps at SS, and
the spread of the ``clk`` registers grew to 204 ps, with the latest at
644 ps. In the trial where each group buffer sat halfway to its source the
spread was 91 ps, so the long input wires of up to 200 um are the likely
cause: they hang on tree nets that also clock registers. A second buffer
at the source end of each long branch should give both, but it was not
tried.

The worst macro input hold path at FF starts at a register that is itself
early, so the effective advance there is only 25 ps::

   286.7  286.7  clock network delay (propagated)
    33.1  319.9 ^ u_line_buffer.load_entry_slot[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    13.5  362.6 v u_line_buffer.g_bank[1].u_bank.u_sram_high_1.u_macro/addr_in[5] (fakeram7_64x256)
   261.8  261.8  clock network delay (propagated)
    50.0  313.0  library hold time
                  49.7  slack (MET)

Too much advance costs setup. Between registers the worst setup paths at SS
end at the macros with the largest advance (181 ps, against the 110 ps the
plan budgets)::

   u_line_buffer.g_bank[2].u_bank.u_sram_high_0.u_macro/ce_in        -96.40 (VIOLATED)
   u_line_buffer.g_bank[2].u_bank.u_sram_high_0.u_macro/addr_in[3]   -65.56 (VIOLATED)
   u_line_buffer.g_bank[2].u_bank.u_sram_low_0.u_macro/ce_in         -62.48 (VIOLATED)

The choice of source therefore needs an upper bound as well, about 120 ps
at SS, and the cost that now favours early sources should be two-sided.

The tree itself took 37 to 58 s. Shortening the ``axi_clk`` branch took
about a minute, the macro branches about four (each pass needs a fresh
parasitic estimate of 13 to 16 s), hold repair three. The stage up to the
start of setup repair took eleven minutes.

The worst setup paths of the first tree, before repair::

   -730.6  scan_en to u_line_buffer.g_bank[1].u_bank.u_read_gate.u_cell/SE
   -442.4  l2_wr_req_ready to u_line_buffer.g_lanes[0].u_write_gate.u_cell/ENA
   -287.1  l2_wr_req_ready to u_line_buffer.write_entry_byte_first[8]

The clock gate enables lose 110 to 170 ps against the registers, because a
gate's clock pin is ahead of its registers by its own subtree. The input
paths from ``l2_wr_req_ready`` already failed at placement and wait for the
input-port RTL change.

Not run or not checked
----------------------

* A complete stage. Setup repair does not end in reasonable time while the
  flow SDC budgets ``scan_en`` at 500 ps of the 1,111 ps cycle. That budget
  belongs to the constraints, and the scan enable net needs a proper buffer
  tree or a shift-mode budget in the flow SDC. Until then there is no
  ``4_cts.odb`` and no global routing of a repaired tree.
* Global and detailed routing. ``flow/route.mk`` and the ``route_*.tcl``
  hooks are written but have not run in the flow. A global routing trial
  on the tree snapshot was stopped during pin access, so congestion at the
  channel mouths is still not measured.
* Hold at FF for ``axi_clk`` endpoints. With both corners loaded, the
  generated clock takes the slow latency up to its gate (the report gives
  484.0 ps as its FF mean), so those hold figures are wrong in the flow and
  were not used. They need a single-corner session, as sign-off uses.
* The macro figures rest on the typical-only SRAM view with 10 % derate and
  are estimates.
* Clock slew at the pins, clock power and the dummy loads' area were not
  looked at.
