Balmhorn-TOU integration notes
==============================

Balmhorn-TOU (level ``tou``) is a hard block, one per core, that sits directly
south of the matrix unit and the core's L2 port with no channel between them.
It runs on the core clock at 900 MHz, holds sixteen ``fakeram7_64x256`` macros
along its south edge, routes signals on M2 to M7 and uses M8 and M9 for power
only. The ports, protocols and registers are specified in the Balmhorn-TOU
interface document.

The block comes in two revisions that share one outline, pinout, macro
placement and power grid. The base revision is the frozen RTL (commit
``588319d``). The final revision adds store-to-load forwarding and is built
from the same sources with the forwarding patch applied (``make
fwd-sources``). What these notes say holds for both revisions unless a
section says otherwise, and a figure that no run has made yet is marked as
not measured.


Revisions
---------

Seen from the chip, the final revision differs only in two register fields
and in the forwarding that they control. ``CTRL`` resets to 0x0000_0001 in
both, so forwarding is off after a register reset, and while
``CTRL.FWD_ENABLE`` is clear every load of the final revision is an ordinary
load, as in the base revision. Software tells the revisions apart by the
revision field of ``ID``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Final revision
   * - ``ID`` (0x000), revision field (15:8)
     - 0, so ``ID`` reads 0x544F_0018
     - 1, so ``ID`` reads 0x544F_0118
   * - ``CTRL.FWD_ENABLE`` (0x004, bit 1)
     - reads as 0 and ignores writes
     - read-write, cleared by ``axi_rst_n``
   * - pins, outline, macro placement, power grid
     - as in these notes
     - the same
   * - cells, synthesized (run 028)
     - 67,445
     - 74,844
   * - utilization after scan replacement (``make floorplan`` and ``make
       fwd-floorplan`` on commits ``e8649c1`` and ``dc0ada5``)
     - 43.55 %
     - 47.80 %, over the 47 % limit
   * - power in the workload run
     - see `Power and IR drop`_
     - not measured yet
   * - layout
     - taken once to GDS in a quick pass that is not fit for integration
       (run 023)
     - synthesized and scan-replaced only (run 028), not placed

Forwarding adds no pin and no rule for the chip. The matrix unit contract and
the rules of the L2 port are the same for both revisions (see `Interface
contracts`_). One effect shows at the pins once forwarding is on. A store
that loads forward from is released only after the last row of every such
load has been taken on ``mx_ld``, so while the matrix unit holds
``mx_ld_ready`` low, the store's slot and the instructions behind it wait
(the Balmhorn-TOU interface document, section Forwarding).


Outline and pins
----------------

The outline was derived from the synthesized netlist of the frozen RTL and
has been fixed in the flow since then (``flow/floorplan.mk``), so both
revisions have it. The core is 384.048 x 125.280 um and the die 388.368 x
129.600 um, with the core 2.16 um inside the die on every side (run 014).

``flow/scripts/pins.tcl`` places every signal pin on the north or west edge,
snapped to the tracks of its layer, and fails if a port has no place or two
pins share a track. The two revisions have the same ports, so it gives them
the same pins.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 10 40

   * - Edge
     - Group, in order
     - Pins
     - Layers
     - Extent
   * - north
     - byte lanes 0 to 31, west to east
     - 1,056
     - M5, M7
     - from the west side of pair 0 to the east side of pair 1, about 5.0 um
       a lane
   * - north
     - byte lanes 32 to 63, west to east
     - 1,056
     - M5, M7
     - from the west side of pair 2 to 1 um short of the fields, about 4.6 um
       a lane
   * - north
     - ``mx_`` fields, then ``l2_`` fields
     - 147
     - M5, M7
     - 0.096 um pitch, ending at the east core edge
   * - west
     - scan, register port, ``axi_rst_n``, ``axi_clk_phase``
     - 142
     - M4, M6
     - south half, from south to north
   * - west
     - ``clk``
     - 1
     - M4
     - mid height
   * - west
     - ``rst_n``, dispatch
     - 117
     - M4, M6
     - north half, from south to north

Within a group the pins alternate between the two layers. Each lane is one row
of 33 pins: bits 8L to 8L + 7 of ``mx_st_data``, ``mx_ld_data``,
``l2_wr_req_data`` and ``l2_rd_rsp_data`` in that order, then bit L of
``l2_wr_req_be``. The lanes lie over their own macro columns, so lanes 0 to 31
sit over the low halves of the banks and lanes 32 to 63 over the high halves.
The fields at the east end come in this order:

* ``mx_st_valid``, ``mx_st_ready``, ``mx_ld_valid``, ``mx_ld_ready``,
  ``mx_ld_tag``, ``mx_ld_row``, ``mx_ld_last``
* ``l2_rd_req_valid``, ``l2_rd_req_ready``, ``l2_rd_req_addr``,
  ``l2_rd_req_tag``, ``l2_wr_req_valid``, ``l2_wr_req_ready``,
  ``l2_wr_req_addr``, ``l2_wr_req_tag``, ``l2_rd_rsp_valid``,
  ``l2_rd_rsp_tag``, ``l2_wr_ack_valid``, ``l2_wr_ack_tag``

with each bus from its lowest bit up. These pins meet the matrix unit and the
L2 port by abutment. Their order is frozen once placed, and the final revision
keeps it.

On the west edge the south group runs from ``scan_mode`` and ``scan_en`` at the
south end, through ``scan_in`` and ``scan_out`` paired by chain and the
``s_axi_`` port, to ``axi_rst_n`` and ``axi_clk_phase`` next to ``clk``. The
north group starts with ``rst_n`` and continues with the dispatch handshake and
fields and then the release report. The pitch is half the core height less
1 um, divided by 145 and rounded down to 0.048 um, which gives 0.384 um for the
outline above. ``clk`` is three and a half pitches from its nearest neighbour
on either side. A list of pin coordinates has not been written out yet. It
will come from the frozen floorplan, which is the same for both revisions.


Clocking
--------

``clk`` is the core clock, 1,111 ps. Inside the block one clock gate makes
``axi_clk`` from ``clk``, and a high sample of ``axi_clk_phase`` at ``clk``
edge n makes edge n + 1 a rising edge of ``axi_clk``. The clock controller
must drive ``axi_clk_phase`` high in alternate ``clk`` cycles and keep it
toggling through both resets. The block captures it in a flop on ``clk``, so
it should come straight from a flop of the clock controller.

``axi_clk`` is declared as a clock generated at the gate output. It rises on
every other rising edge of ``clk``, keeps ``clk``'s high phase and has a
period of 2,222 ps. The register master on the chip side must run on a
450 MHz clock whose rising edges fall on the same ``clk`` edges.

Port budgets
^^^^^^^^^^^^

``constraints/tou_func.sdc`` times the ports against the mean arrival of their
clock at the block's registers, so the chip's side of each budget starts from
that point. Every input is driven by a ``BUFx2_ASAP7_75t_L``. The final
revision is timed with the same constraint files, so the budgets below and
the clock requirements above hold for both revisions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Output load (fF)
   * - ``mx_``
     - ``clk``
     - 0 to 390
     - 0 to 390
     - 5
   * - ``l2_``
     - ``clk``
     - 0 to 600
     - 0 to 600
     - 5
   * - ``dsp_``
     - ``clk``
     - 0 to 500
     - 0 to 500
     - 10
   * - ``s_axi_``
     - ``axi_clk``
     - 0 to 1,000
     - 0 to 1,000
     - 10
   * - ``axi_clk_phase``
     - ``clk``
     - 0 to 500
     -
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 0 to 100
     - 0 to 100
     - 10

``scan_mode`` and ``scan_en`` are held at 0 in the functional mode. The reset
pins feed only the first stages of their synchronizers, and the wire to them
is held to 1,111 ps with no hold check. Clock uncertainty is 35 ps for setup
and 8 ps for hold, and the derates are 5 % on cells and nets and 10 % on the
macros, whose Liberty view is typical only.

In the shift mode (``constraints/tou_shift.sdc``) ``clk`` runs at 100 MHz,
``scan_mode`` and ``scan_en`` are held at 1, and every other port except the
clock and the resets gets 3,000 ps of the 10,000 ps cycle on the tester's
side. The ``axi_clk`` gate then passes all edges.

Clock insertion delays
^^^^^^^^^^^^^^^^^^^^^^

The macro clock pins are deliberately early, at least 60 ps ahead of the
register clock at FF, to meet the macros' hold. A flat timing run of the chip
will show this as skew inside the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay to registers
     - not measured yet
     - not measured yet
   * - ``clk`` insertion delay to macro clock pins
     - not measured yet
     - not measured yet
   * - ``axi_clk`` insertion delay to registers
     - not measured yet
     - not measured yet

Neither revision has been detail-routed with the current clock tree, so
these delays are not measured yet. For a first estimate, the clock tree of
run 027 on the base revision's placement puts the register mean at 542.9 ps
at SS after global route and before any repair.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (registers) are active low and asynchronous
at the pins. Each passes a two-flop synchronizer in its domain that asserts
and releases the internal reset on clock edges, so the domain clock must run
while its reset is low, for at least 3 cycles of that clock.

Each reset can be used alone. A core reset leaves the registers and the
register port running, and a register reset leaves the core traffic running.
The side of each port must be reset with the block's domain: the matrix issue
queue and the matrix unit's row streams with ``rst_n``, because the table
forgets the instructions it held, and the register master with
``axi_rst_n``.

After a core reset is released, ``dsp_ready`` stays low for ``QUIET`` cycles
(default 1,024) so that the L2 responses and acknowledgments to requests from
before the reset have all arrived before a slot can be reused. ``QUIET`` must
not be set below the L2 port's longest response time, which the chip must keep
at 1,000 cycles or less. It may be set to 0 only where no L2 request can be
outstanding at a core reset.

The limit and the default of ``QUIET`` are the same for the final revision.
A forwarding load sends no L2 request, so forwarding adds no answer that
could arrive late, and the acknowledgments to a forwarded store's requests
are dropped in the quiet window like any others.


Power and IR drop
-----------------

The block's grid is M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9
mesh of 1.8 um straps at a 10.8 um pitch, VDD and VSS 1 um apart. Its supply
pins are the M9 straps, where the chip grid connects. Every 22 um pad placed
anywhere over the block covers at least two M9 straps of its rail.

For its IR analysis the block assumes that the mesh is fed at the chip's
bump sites, modelled as one pad footprint per rail every 50 um, with feed
points along the straps under each footprint. Each of the sixteen macros is
counted at 2.5 mW on top of its Liberty power, 40 mW in all. The drop is
judged at SS (0.63 V) with the power of the workload run at that corner.

The limit of 3 % static drop per rail covers the chip grid and the block
together, since their drops add. We split it as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - chip (bump, via stack to the pad footprint, sharing between sites)
     - 0.5 %
     - 3.2 mV
   * - block (mesh from the feed points down to the rails and macro pins)
     - 2.5 %
     - 15.8 mV

The block takes the larger share because its mesh, straps and rails carry
most of the drop. The chip share only has to cover the path from each bump to
the footprint directly under it.

The grid was sized for 124 mW at the SS supply, 197 mA per rail. That is
the base revision's 116.08 mW at TT with 8 mW allowed for the final
revision's forwarding logic (the Balmhorn-TOU design plan, section IR drop).
At that current each of the 14 VDD sites over the block carries about
14 mA, so the chip's 3.2 mV allows about 0.23 ohm on the path from bump to
footprint. The base revision draws 110.5 mW at SS (run 025), below the
sizing figure. The final revision is covered only as far as its power
stays within the allowance, which was set for the planned 4,000 cells. The
forwarding logic came to 7,399 cells (run 028), and the final revision's
power and drop are not measured yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
   * - block power in the workload run
     - 116.08 mW at TT, of it 81.0 mW in the macros (sign-off on the
       quick-pass layout, run 023), and 110.5 mW at SS (sign-off's own SS
       power run on that layout, run 025)
     - not measured yet
   * - static IR drop of the block at SS, VDD and VSS
     - 1.64 % and 1.51 %, at a bank 3 macro and at two clock delay buffers
       (quick-pass layout of run 023 with this grid, run 025). The earlier
       mesh of 1.6 um straps at 21.6 um dropped 3.37 % and 4.41 %.
     - not measured yet. Scaled from the base revision by the 8 mW
       allowance, VDD comes to about 1.76 % (run 025).


Scan
----

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of equal
length within one flop, shifted at 100 MHz on ``clk`` with ``scan_en`` and
``scan_mode`` high. Both are 0 in functional use. The chains are stitched
clock group by clock group after global placement. In the base revision they
hold 767 and 768 flops (run 014). The final revision has 12,473 flops
(run 028), which will give chains of 779 and 780, but it has not been placed,
so its chains are not stitched yet. The scan flops have an inverting output
only, so a chain with an odd number of flops returns the shifted data
inverted. The flow writes the order of each chain to ``scan_chains.txt``
beside its results.


Hand-off views
--------------

``make views`` builds the base revision's views from its final database into
``build/views``. The GDS, netlist, parasitics and constraints are copied as
the final stage wrote them (``6_final.gds``, ``6_final.v``, ``6_final.spef``
and ``6_final.sdc``), and ``flow/scripts/views.tcl`` writes the abstract
(``tou.lef``) and the timing models (``tou_ss.lib`` and ``tou_ff.lib``). It
has run once, on the quick-pass layout of run 023, and gave an abstract of
388.368 by 129.6 um. That layout is not fit for integration, because its
routing is unfinished and its timing open.

The final revision's views are not built yet. The Makefile takes the final
revision through synthesis and scan replacement (``make fwd-floorplan``) and
has no target for its later stages or its views. Its outline and pins will
be the base revision's, but its netlist, parasitics, obstructions and timing
models can only come from its own layout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout. The kit has no layout for the line buffer macro, so each
       macro is an empty cell of its LEF name.
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the functional mode at SS and FF, one file per corner
   * - netlist
     - final Verilog netlist after scan insertion
   * - SPEF
     - extracted parasitics in one file, since the kit has one set of
       extraction rules, which serves both corners
   * - SDC
     - the flow's constraints (``constraints/tou_flow.sdc``, read again after
       the clock tree). They are the functional mode with the scan controls
       left free and no hold check between ``clk`` and ``axi_clk``, and they
       do not contain the shift mode.

Sign-off times the block in both modes with ``constraints/tou_func.sdc`` and
``constraints/tou_shift.sdc``, which are not among the views.

Each timing model is written in an OpenROAD session of its own, with only
that corner's standard-cell libraries loaded, because with both corners
loaded the fast model gets the slow clock-to-output and would hide hold
misses at the chip level. The session reads the final database and its SPEF,
propagates the clocks and counts their latency from the ``clk`` pin, so the
model carries the block's own insertion delay. Its constraints
(``constraints/tou_views.sdc``) keep the clocks, uncertainty, output loads
and derates of the functional mode and hold ``scan_mode`` and ``scan_en`` at
0. They set no driving cell, because the model would count a driver on the
clock port into every arc, and no port budgets. The abstract is written in
the SS session.

The models leave out:

* the port drivers, the port budgets and the 1,111 ps bound on the reset
  pins, which the chip's own SDC must apply as given under `Port budgets`_
* the shift mode
* a typical corner
* corner data for the macros, whose Liberty view is typical only and is read
  at both corners, so every arc through a macro is an estimate derated by
  10 %
* on-chip variation beyond the flat derates of 5 % on cells and nets and
  10 % on the macros
* crosstalk and noise, which no run of the block has analysed


Interface contracts
-------------------

The matrix unit and the core must keep the matrix unit contract, and the L2
port must keep the rules of its section, both in the Balmhorn-TOU interface
document. Breaking either can deadlock the unit or corrupt data. The block
drops and counts L2 answers that match no outstanding row (``STALE_COUNT``),
but it detects no other breach. In particular the L2 port must answer each
request once within 1,000 cycles and take no back-pressure on answers, and
``QUIET`` depends on that limit. The contracts are the same for both
revisions.
