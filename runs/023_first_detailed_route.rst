First detailed route and a quick pass to GDS
============================================

The first pass from the clock tree of run 022 to a routed database. Global
routing converged again with no overflow, and its timing estimate showed
hold misses of up to 340 ps on read registers behind the tree's widest
delay nets. The sign-off run on the routed database confirms them (−378 ps
at SS on the same endpoint). The full detailed route would have taken
several hours, so a quick pass, with the router stopped after two
iterations and no repair, took the design on to GDS so that the whole
sign-off run could run once.

Global route (commit ``b74aaae``, twelve threads)
-------------------------------------------------

``make grt`` repeated run 022's route exactly (23 extra iterations, no
overflow, 1,603,171 um, 1:09:28), and ``repair_design`` again added 945
buffers in 448 nets (20 minutes). Setup repair was given
``-max_iterations 300``; the repairer counts its moves differently and
stopped after 972 (10 minutes). It did not converge. It started at
−409.7 ps on an AXI register (with both corners loaded, the divided clock's
latency mixes the corners, as the tool's notes warn), was at −97.5 ps by
move 317 and −103.5 ps from move 340, and at move 890 the reported WNS
jumped to −220.4 ps on a lane group 0 write gate copy, where it stayed::

    final | 10 | 965 | 6 | 1 | 8 | +0.0% | -220.461 | -43488.9 | -5908.5 | 132 | u_line_buffer.g_lanes\[0\].u_write_gate.u_cell_copy1/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

The stage's own report (``route_report.tcl``, both corners loaded, global
route parasitics after the last incremental route), in ps::

   setup slow wns -158.8
   hold slow wns -339.6
   setup fast wns 5.6
   hold fast wns -303.4
   setup tns -6148.1
   hold fast macro_inputs -44.6

Reading the global route figures
--------------------------------

A session of our own on the saved database, timed with global route
parasitics, gave the same figures. The worst hold path is a bank 1 read
register, whose capture clock passes a chain of the tree's delay buffers,
with stages of up to 265 ps at the slow corner::

   177.4  202.8 ^ wire22799/Y (BUFx12f_ASAP7_75t_SL)
   114.7  527.0 ^ delaybuf_73_clk/Y (BUFx24_ASAP7_75t_L)
   265.1  792.2 ^ delaybuf_71_clk/Y (BUFx24_ASAP7_75t_L)
   173.4  965.5 ^ delaybuf_69_clk/Y (BUFx24_ASAP7_75t_L)
  1093.7 ^ u_line_buffer.g_bank[1].u_bank.read_data[71]$_DFF_P_/CLK
  -339.6   slack (VIOLATED)

These stages sit on the tree's widest nets. ``delaybuf_71_clk`` (BUFx24)
drives 15 leaf buffers spread from x = 79 to 174 um and y = 30 to 98 um,
and the root's second buffer ``wire22799`` stands 158 um east of the
first. The route guides show clock nets whose guides span up to 120 um more
than their pins (``clknet_leaf_23_clk``: pins over 92.8 um, guides over
213.2 um; ``delaynet_71_clk``: pins over 161.6 um, guides over 201.2 um).
With a global route of the same tree without extra iterations (run 022's
check, repeated in the flow's own session this time), the same kind of
endpoint met hold by +77.1 ps at SS and +99.4 ps at FF.

A trial of our own routed the same tree with the clock nets on M6 and M7
only (about 12 ohm a micrometre, and M7 is 22 % used), with the same 30
extra iterations, and timed it with global route parasitics before any
repair. It converged with no overflow after 23 iterations (1,599,437 um,
1:15:07 on three threads), and hold was barely better: −283.1 ps at SS and
−255.3 ps at FF, on the same endpoint, with ``delaybuf_71_clk`` at
241.6 ps.

The sign-off run on the routed database (below) gives −378.3 ps of hold at
SS on this same endpoint, so the misses are in the wires as routed, not in
the estimate. The tree's delay nets are too wide for the wires that routing
gives them: what it needs is delay nets no wider than a leaf cluster,
either by balancing below the split gates rather than above them, or by
buffering every clock net longer than some tens of micrometres after the
tree, with the clock wire estimate set to the layers and lengths that
routing gives.

Detailed route
--------------

The flow's detailed route step (twelve threads, commit ``737ff03``) on this
global route ended its first iteration after 45 minutes with 82,221
violations, most of them on M2 to M4::

   [INFO DRT-0199]   Number of violations = 82221.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   8046    465   2492     74   3568    128   1168     23    512     17     98
   eolKeepOut           0  16794      0   5498      0   7604      0   1259      0    324      0      6
   Total wire length = 1409110 um.

At that rate the router would not have finished within the working
session, and its result would have carried the clock delays above. It was
stopped 16 minutes into its second iteration, and the quick pass below
was started instead, so that every later step and the whole sign-off run
could run once on a routed database.

Quick pass
----------

``make signoff TOU_DRT_END_ITERATION=1 TOU_ECO_REPAIR=0`` (commit
``d98f687``, twelve threads) stops the router after its second iteration
(the router's end iteration counts from zero) and keeps the ECO stage to
fill, so that the layout is knowingly left with routing violations and the
timing misses above. Its results stand only as a first run of each check.

The router's second iteration ended with 31,997 violations, 1:43:46 after
the step began::

   [INFO DRT-0199]   Number of violations = 31997.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2541    144   1092     36   1967     29    226      7    140      1      1
   eolKeepOut           0   6090      0   2724      0   4791      0    841      0    264      0     27

The ECO stage timed both corners in one session after extracting the
routed wires, and printed −117.1 ps of setup and −31.7 ps of hold at SS,
and −47.5 ps of hold at FF. Those figures are not the routed ones: the
FF hold endpoints and values match a session of our own that timed the
tree with placement estimates (``write_part`` registers at −47.5 ps), and
sign-off, which extracts the same wires and times one corner at a time,
finds −378 ps of hold at SS. With both corners loaded, the extraction did
not replace the placement estimate that the stage had made first; the
flow's notes give the cure (write the extracted parasitics and read them
back for each corner). The ECO's own timing is therefore not used below.

The final stage (fill, the flow's final report, GDS merge with the line
buffer macro as an empty cell) and ``make views`` (abstract LEF of
388.368 by 129.6 um, timing models at SS and FF written in one session
each) ran without error. The layout picture of the flow's final report,
reduced with ImageMagick (``convert -resize 1000x -colors 32``), is
``runs/tou_routed_quick.png``: the router's markers crowd the four pin
channels and the bus band along the north edge.

Whole sign-off run
------------------

``signoff run signoff/tou.toml`` on the quick-pass layout, both modes,
all groups, about 60 minutes (layout from commit ``d98f687``, sign-off
configuration of commit ``57f2703``)::

   SIGNOFF FAIL tou-base (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, goals; open: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every group listed as failed failed only on its own pending row ("nothing
fails under the pending row: remove the row"): the final netlist passes
the bench from every start (gatesim), is equivalent to the RTL (equiv,
rtl), and structure, crossings, placement, macros, grid, antenna, power,
corners, parasitics and goals pass. Those rows are taken off the pending
list. What is open, with sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - func: setup −201.9 ps at SS (1,003 of 29,007 endpoints; entry table
       load to a bank 0 macro write enable), −65.3 at TT, −9.5 at FF
       (``l2_wr_req_ready`` to a lane group 0 write gate copy); hold
       −378.3 ps at SS (bank 1 read register behind the wide delay nets),
       −318.8 ps at FF (1,615 endpoints); output setup −109.9 ps at SS;
       minimum pulse width −55.3 ps at SS on an AXI register clock.
       shift: setup +977.4 ps at SS, hold as in func
   * - clocks
     - port register skew 368.3 ps at SS, 728 of 2,565 port registers over
       55.6 ps
   * - electrical
     - 1,193 pins over the 320 ps slew limit at SS (951.5 ps worst, into a
       macro write data buffer), 3 bank read registers over their
       capacitance limit (53.3 fF against 46.1)
   * - routing
     - 46 of 49 rule items over, from the unfinished route
   * - drc
     - 21 rules over on 102 of 507 windows (M3 corner spacing 5,405, M2
       1,191, M4 bends 906, and more); 13 database wires missing from the
       GDS
   * - lvs
     - 1,455 shorts; the same 13 wires
   * - ir
     - 3.14 % on VDD (at the clock root buffer ``wire22799``), 3.68 % on
       VSS (at a bank 3 macro), against 3 %, fed at the 80 and 100 bump
       points of ``signoff/tou.sources.toml``
   * - record
     - ``runs/signoff.csv`` had no row yet

Figures of the run: power 116.08 mW on the workload (macros 81.00 mW,
clock 11.52 mW, leakage 2.21 mW), 82,817 cells of 11,980.6 um2, wire length
1,406,554 um.

Own checks on the final netlist and database (``make final-checks``, in the
same ``make signoff``)::

   XPROP PASS: no unknown output in 110 judged cycles
   SCAN PASS: 16 chains, 12287 flops, 767 to 768 long, 2520 shifts
   VT PASS: SLVT on 5202 of 82817 cells (6.3 %), limit 35 %
   UTILIZATION FAIL: 51.60 %, over the limit of 47 %

Utilization grew from 45.06 % as placed to 51.60 %: the tree's 6,633 hold
buffers and 162 gate copies, 945 slew buffers at global route, and resizing.

What comes next
---------------

* The clock tree's delay nets: balance with delay buffers next to the
  sinks they serve, or buffer every clock net longer than some tens of
  micrometres after the tree, and time the tree with the clock wire
  estimate of the layers it is routed on. Judge at global route, where the
  estimate now agrees with sign-off on the worst hold path (−339.6 against
  −378.3 ps at SS).
* The ECO stage now writes the extracted parasitics and reads them back for
  each corner, so that its repair sees the routed wires.
* A full detailed route needs about 45 minutes an iteration at first on
  twelve threads; it is started only once global route timing is near.

Record
------

A second whole run with ``--record`` (commit ``469bc67``, same layout)
wrote the run's 20 main figures to ``runs/signoff.csv`` and ended::

   SIGNOFF FAIL tou-base (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record item failed only on its pending row, which is now taken off.
The figures are those of the quick pass and are renewed with the next
layout.
