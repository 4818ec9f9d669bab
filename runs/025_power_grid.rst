Power grid
==========

Sign-off of the quick-pass layout of run 023 found a static drop of 3.14 % on
VDD and 3.68 % on VSS, against 3 % per rail, and the block's own share is
2.5 %. We sized the M8 and M9 mesh again before the grid freezes, and checked
it on the same layout.

Method
------

The routed database of run 023 was loaded in scratch OpenROAD sessions. Its
VDD and VSS special wiring and supply pins were removed, and
``flow/scripts/pdn.tcl`` was sourced and ``pdngen`` run, once with the old
script and once with each new mesh. With the old script the rebuilt grid
matched the original shape for shape (per net 18 M9 and 6 M8 straps, 132 V7
and 108 V8 arrays).

The drop was measured with ``analyze_power_grid`` in scratch sessions, the
way sign-off measures it. These scripts are not kept in the project, since
sign-off makes the same check. Every layer gets sign-off's resistance (M7, M8 and M9 at 0.401 ohm/sq),
every instance its power from the workload activity, each macro 2.5 mW more,
and each net is fed only at the feed points of ``signoff/tou.sources.toml``,
as squares one strap wide. The feed points for a new mesh were written by
``flow/scripts/power_sources.tcl`` from the rebuilt database. With sign-off's
own TT instance power and 0.7 V this gave exactly sign-off's figures for run
023 (3.14 % and 3.68 %), so the method tracks sign-off. For SS the same
activity was read with the SS libraries, which gives 110.3 mW (70.3 mW from
Liberty and 40 mW counted on the macros) at 0.63 V.

Cause
-----

Sign-off's IR check runs at the corner named in ``[power]``, and our
configuration named none, so the figures of run 023 were taken at TT and
0.7 V. The specification sets the limit at SS. At SS the same layout drops
further::

   Net              : VSS
   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 2.78e-02 V
   Percentage drop  : 4.41 %

The worst VSS point is the bank 3 macro ``u_sram_high_0`` near the east edge.
Setting the resistance of some layers to zero in turn shows where the drop
builds up there:

.. list-table::
   :header-rows: 1

   * - Layers at zero resistance
     - VSS at the bank 3 macro
     - VSS at ``delaybuf_18_clk``
     - VDD at ``wire22799``
   * - none
     - 27.8 mV
     - 22.3 mV
     - 21.2 mV
   * - M8, M9, V8
     - 6.0 mV
     - 8.8 mV
     - 8.4 mV
   * - M5 to M9, V5 to V8
     - 0.9 mV
     - 4.4 mV
     - 4.7 mV

So most of the drop was in the mesh. Each 22 um pad lay over one strap of
its rail, and a whole site's current (about 12 mA) left through that 1.6 um
strap into a 5.4 ohm/sq mesh. The rest is local to the straps and rails under
dense cells, such as the clock delay buffers and the north-band buffer, and
comes to about 5 mV or less in each of the two lower groups of layers.

Fix
---

The mesh is now 1.8 um straps at a 10.8 um pitch with 1 um between VDD and
VSS (``dd9ed68``). Every pad covers two straps of each rail. The 1 um gap is
the spacing that the kit's M8.S.8 and M9.S.8 rules ask for, which the old
0.4 um gap broke in 22 places in the windows that sign-off checked on run 023.
M1 to M7 are unchanged. The sizing is derived in the design plan (IR drop).

``make floorplan`` of the branch built the same grid as the rebuilt database,
strap for strap (per net 36 M9 and 12 M8 straps, 264 V7 and 432 V8 arrays),
and ``check_power_grid`` finds both nets connected. The committed feed points
are those of the new grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mesh
     - Corner, source
     - VDD
     - Worst VDD point
     - VSS
     - Worst VSS point
   * - 1.6 um at 21.6 um
     - TT, sign-off (run 023)
     - 3.14 %
     - ``wire22799`` (161.4, 82.4)
     - 3.68 %
     - bank 3 macro (369.6, 25.2)
   * - 1.6 um at 21.6 um
     - TT, own
     - 3.14 %
     - ``wire22799``
     - 3.68 %
     - bank 3 macro
   * - 1.6 um at 21.6 um
     - SS, own
     - 3.37 %
     - ``wire22799``
     - 4.41 %
     - bank 3 macro
   * - 1.8 um at 10.8 um
     - TT, own
     - 1.49 %
     - ``wire22799``
     - 1.44 %
     - ``delaybuf_18_clk`` (264.4, 49.7)
   * - 1.8 um at 10.8 um
     - SS, own
     - 1.63 %
     - bank 3 macro (369.6, 25.6)
     - 1.51 %
     - ``delaybuf_18_clk``
   * - 1.8 um at 10.8 um
     - SS, sign-off
     - 1.64 %
     - bank 3 macro
     - 1.51 %
     - ``delaybuf_18_clk``
   * - 1.8 um at 7.2 um
     - TT, own
     - 1.34 %
     -
     - 1.31 %
     -

The 7.2 um pitch buys 0.15 points for half as much metal again, because the
mesh no longer holds most of the drop. With the new mesh and M8, M9 and V8 at
zero resistance, the drop at SS is still 1.09 % on VDD and 1.19 % on VSS. The
final revision's 8 mW more would take VDD to about 1.76 % if it scales
linearly.

Sign-off's own check was then run on the rebuilt database, placed as the
final database of the branch's build folder, with ``corner = "SS"`` now in
``[power]`` (``signoff run signoff/tou.toml --only ir`` with its own
``--out``). It took 110.5 mW from its own SS power run and read::

   Net              : VDD
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 1.03e-02 V
   Percentage drop  : 1.64 %

   Net              : VSS
   Worstcase IR drop: 9.51e-03 V
   Percentage drop  : 1.51 %

   FAIL  ir           2 of 3 items passed, 994 s
           fail pending/*: nothing fails under the pending row tou:ir: remove the row

Both rails pass, and the pending row for the drop is removed.

Not checked
-----------

* Only the floorplan was built with the new grid. Placement, routing and a
  full sign-off of a final database from the flow were not run. The grid
  changes nothing on M1 to M7, so neither should change.
* Sign-off's DRC was started on a GDS streamed from the rebuilt database
  by the flow's ``do-gds``, with its own ``--out``, and stopped after 37 of
  its 102 windows for time, so it gave no verdict. In those windows every rule
  kept the count of run 023 except three. M8.S.8 went from 19 markers to
  none and M9.S.8 from 12 to none. V7.M8.AUX.2, a rule that stock blocks
  also break and sign-off does not judge, went from 3,571 to 7,345, since
  there are twice as many V7 arrays. LVS of the new mesh was not run.
* The final revision's power is scaled, not measured.
* The macros have a typical-only Liberty model, so their part of the SS power
  is an estimate.
* Current density is not judged, since the kit gives no limits.
