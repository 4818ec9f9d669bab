Run 040: main with delay cells for hold, to detailed routing
=============================================================

``main`` after run 039 (commit ``0de0777``: no cell padding, the wider
legalizer reach at placement, delay cells for hold repair, the dispatch gate
copied), from synthesis to detailed routing on eight threads, in an empty
build folder. The placement is the one that run 039 made without padding
(the same settings given on the command line), taken into the build folder
under the committed settings' stage hash.

Placement
---------

The same as run 037's: the global placer diverged after its second
timing-driven step and went back to its state at overflow 0.172, and
placement ended with setup met at SS with ideal clocks.

.. image:: tou_placed_040.png

Clock tree
----------

From ``4_cts_clock.txt`` and the tree's repair:

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - run 037
     - this run
   * - hold buffers
     - 5,309 (BUFx2)
     - 2,478 (HB4xp67)
   * - setup WNS at SS
     - -25.6 ps
     - -28.5 ps (TNS -0.20 ns)
   * - hold WNS at SS, FF
     - +20.0 ps
     - +19.4 ps, +8.3 ps
   * - register spread at SS, FF
     -
     - 59.0 ps, 39.4 ps
   * - macro advance at FF
     - 65.4 to 79.2 ps
     - 66.8 to 83.7 ps

Global route
------------

No overflow after 18 extra iterations, in 20:56 (run 037: 20 extra
iterations, 42:16); 1,576,088 um of wire. Gcells over capacity after 5, 10
and 15 extra iterations: 597, 105 and 4 (run 037: 582, 124 and 39). After
five the overflow lay at the pin edges of the macro pairs, on the bank write
data above all, as in the earlier routes.

Repair at global route: ``repair_design`` added 776 buffers on 385 nets, and
setup repair ended at -33.6 ps in the flow's two-corner session (run 037:
-106.5 ps). ``make grt-timing`` timed the repaired route one corner a
session:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS (TNS)
     - -158.2 ps (-1.75 ns)
     - +7.7 ps
   * - hold WNS
     - -4.2 ps
     - -6.4 ps
   * - register arrival standard deviation, spread
     - 11.2 ps, 68.4 ps
     - 8.3 ps, 49.5 ps
   * - port registers over 55.6 ps from the mean (of 2,566)
     - none, worst 41.3 ps
     - none, worst 26.6 ps
   * - macro advance
     - 96.5 to 127.9 ps
     - 71.9 to 86.9 ps

The worst setup paths at SS all run from ``l2_wr_req_ready`` to the copies
of lane 0's write gate, the structural path that the closure plan names::

      600.0 1162.5 v input external delay
       26.9 1194.5 v input663/Y (BUFx10_ASAP7_75t_SL)
       70.3 1264.8 v _113049_/Y (OA21x2_ASAP7_75t_SL)
       26.0 1312.4 v place15757/Y (BUFx24_ASAP7_75t_SL)
       98.5 1410.8 v rebuffer26024/Y (BUFx12f_ASAP7_75t_SL)
      165.8 1576.6 v rebuffer26133/Y (BUFx12f_ASAP7_75t_SL)
            1586.9 v u_line_buffer.g_lanes[0].u_write_gate.u_cell_copy2/ENA
     1507.4 ^ ...u_write_gate.u_cell_copy2/CLK (clock at the gate, 396 ps)
      -35.0 clock uncertainty, -43.8 library setup time
     -158.2 slack

Of the 511 ps that the pin leaves, the gate's clock, 166 ps ahead of the
register that the input budget counts from, takes a third, and the gate's
setup and the uncertainty take 79 ps; the rest is two long wires from the
pin to lane 0's gates (98.5 and 165.8 ps). Run 037's route was worst at
-103.7 ps on a long wire into a lane write part, and this path's figure
there was not recorded. It needs the RTL change of the closure plan (one
register stage behind the ready pin), which the frozen RTL does not have.
The hold misses are on scan and issue paths of a few ps, for the ECO.

Detailed route
--------------

Eight threads (``make route NUM_CORES=8``). The first iteration ended with
74,071 violations after 36:41, at a peak of 32.9 GB (run 037: 78,093 after
69:54; both runs shared the machine with the final revision's runs, so the
times are not a clean comparison), and the second with 27,635 after another 32:09 (run 037's second
stood at 39,649 at 80 to 90 % of its work). By layer and type after the
second iteration (the router's table)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    934      0    488      0
   EOL                  0   1310      0    721      0    790      0    132
   Metal Spacing      139    607      0   2888      0    904      0    116
   Short                0   2068    106    936     28   1565     18    212
   eolKeepOut           0   5355      0   2384      0   4046      0    681

Where they lie, from the router's report after the second iteration
(``drc_map.py``, markers per 20 x 10 um bin, rows from the north)::

   y\x     0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300  320  340  360
   120     7   64   48   46  140  203  246  662   93  114   95   68  167  125   94   98   44   23   23
   110    42   88  116  120  322  407  550 1247  552  477  191  169  972  378  329  354  323  182   78
   100    11   56   67   89  296  318  361 1889  620  381  195  163 1203  552  150  144  204   91   58
    90    16   57   11   14   79   41   54  176  469   76   46   23 1052  326   39    7   19    3    0
    80    36   50    1   21   41    0    1    8  168    0    0    1   67   24    1    0   18   38    0
    70    29   23    0  126  627    0    0    9  741    0    0    0  203  270    2    0   70   48    0
    60    34   20    0    5   46    0    0    0   85    0    0    0   55   27    0    0   51   27    0
    50    33   28    0   72  256    0    0   34  427    0    0    0  101  170    0    0  136   99    0
    40     2   10    0   48  158    0    0    7  271    0    0    0  136  115    0    0   37    6    0
    30    15    0    0  130  181    0    0    8  165    0    0    0  100  106    0    1   21   18    0

The markers gather in the bus band between x 80 and 180 um, most of all
at x 140 to 160 just west of the mouth of the pin channel at x 160 to
180 (1,889 and 1,247 in two bins), and at the mouth of the channel at x
246 to 266 (1,203, 972 and 1,052); then in the pin channels themselves,
where the macros' pins are (x 80, 160, 240 to 260 and 320 to 340). The
control region has few. The nets named most often are the bank write data
(2,022), the scan enable tree (1,684) and the bank read data (1,010); most
markers name unnamed nets.

Later iterations, violations at the end of each (from the router's
``DRT-0199`` lines) and their time:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - time
   * - 1
     - 74,071
     - 00:36:41
   * - 2
     - 27,635
     - 00:32:09
   * - 3
     - 26,173
     - 00:23:56
   * - 4
     - 5,889
     - 00:18:06
   * - 5
     - 2,947
     - 00:09:21
   * - 6
     - 2,166
     - 00:06:21
   * - 7
     - 1,848
     - 00:05:10
   * - 8
     - 1,528
     - 00:04:15
   * - 9
     - 1,246
     - 00:05:30
   * - 10
     - 1,039
     - 00:06:32
   * - 11
     - 676
     - 00:08:18
   * - 12
     - 550
     - 00:09:10
   * - 13
     - 447
     - 00:07:49
   * - 14
     - 287
     - 00:08:45
   * - 15
     - 245
     - 00:07:28
   * - 16
     - 223
     - 00:12:45

After the sixth iteration (``5_route_drc.rpt-5.rpt``) the 2,166 markers left
sat in two places: 899 in one 20 x 10 um bin at x 140 to 160, y 100 to
110 um, most of them in a 5 x 3 um patch at x 155 to 160, y 103 to 106,
and 807 at x 240 to 260, y 90 to 120 um, at the mouth of the channel at
x 246 to 266 (x 252 to 260, y 93 to 102 above all). Both are pockets of
high-pin-count logic placed at about two thirds density:

.. list-table::
   :header-rows: 1

   * - box (um)
     - cells
     - cell area over box area
     - cells there
   * - x 153 to 161, y 101 to 108
     - 286
     - 38.1 of 56 um\ :sup:`2` (68 %)
     - entry table and release state (``live``, ``legal``, ``head``,
       ``done``) with ``OA33x2``, ``OR4x1``, ``AND4x1`` and field gate
       copies, 120 um east of the control region they belong to
   * - x 252 to 260, y 93 to 102
     - 327
     - 45.9 of 72 um\ :sup:`2` (64 %)
     - ``AOI22x1``, ``AO221x1``, ``AO32x1`` and ``AND3x1`` multiplexers
       with their registers, at the channel's mouth

After the sixteenth iteration 223 markers were left, 148 of them in the
first pocket's bin and 48 in the second's (``5_route_drc.rpt-15.rpt``),
mostly M2 and M4 end-of-line keep-outs (60 and 28) and M2 shorts (31); the
count fell by 160, 42 and 22 over the last three iterations, of 8 to 13
minutes each.

The first pocket lies just east of the band's density region (x 42 to 145 um at
about 0.50): the cells that the region pushes out pile up at its edge.
Extending the region over the channel mouths, or a density limit of its own
for each mouth, is the next placement change to judge; it was not run.

The route was stopped at the 17th iteration (90 % of its work, 211 violations in its count), when the session's time for landing
came; it had not reached zero violations, so there is no ECO, final
database, GDS or sign-off run of this layout.

Final revision: the channel at x 160 to 180 um held lower
----------------------------------------------------------

To test whether the entry table's cells in the channel at x 160 to 180 um
cause the final revision's global route failure, its placement was run
again with a third density region over that channel (x 159.8 to 179.8 um,
y 2 to 96.5 um, at 77 % of the target), in a scratch copy of the
repository (not committed). After five extra iterations 2,617 gcells were
over capacity against 2,726 without it, still at the same macro pin edges
(x 120 to 160 um); the run was stopped. On this one trial, judged after
five iterations only, holding the channel's own cells lower did not lower
the overflow much, and the cause of the final revision's non-convergence
stays open.


Final revision beside it
------------------------

``make fwd-grt`` ran beside the base on six threads with the same settings
(the padding already out). Its placer diverged and went back to overflow
0.190 as in run 038. Its tree needed 2,462 hold buffers (run 038: 5,002)
and ended at -66.0 ps of setup at SS, on dependency matrix rows; the
register spread was 63.1 ps at SS and the macros 66.3 to 81.8 ps ahead at
FF. Its global route again did not converge: 2,726, 2,257 and 1,984 gcells
over capacity after 5, 10 and 15 extra iterations, and it was stopped in
the 16th. The overflow lies at the macro pin edges once more, over the
bank 2 low macros' east edge above all (x 148 to 160 um, 3,000 of 3,442
after ten iterations), then at x 92 to 96 and at x 266.

Counting the cells in the four pin channels after the tree (below the
band, by the x range of each channel): the final revision has 8,257,
8,004, 7,829 and 7,121 against the base's 7,741, 6,972, 7,433 and 5,787.
Of the 1,032 more in the channel at x 160 to 180 um, 288 are dependency
matrix row registers and 842 unnamed logic cells, while 188 entry tag
registers left it: part of the entry table, which belongs in the control
region, is placed in that channel in the final revision. The channel's
vertical tracks might then no longer hold the wires to the four macros
whose pins face it, so that the router takes them over the macros, where
only M6 runs east to west. A density limit on that channel was tried (last
section) and did not confirm this.
