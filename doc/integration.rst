Balmhorn-TOU integration notes
==============================

Balmhorn-TOU (level ``tou``) is a hard block, one per core, that sits directly
south of the matrix unit and the core's L2 port with no channel between them.
It runs on the core clock at 900 MHz, holds sixteen ``fakeram7_64x256`` macros
along its south edge, routes signals on M2 to M7 and uses M8 and M9 for power
only. The ports, protocols and registers are specified in the Balmhorn-TOU
interface, and the internals in the Balmhorn-TOU design plan.

The block comes in two revisions that share one outline, pinout, macro
placement and power grid. The base revision is the RTL frozen at commit
``588319d`` with one later change to the L2 write request outputs (merged in
``baf7022``). The final revision adds store-to-load forwarding and is built
from the same sources with the forwarding patch applied (``make
fwd-sources``). What these notes say holds for both revisions unless a
section says otherwise. Neither revision is signed off yet, and a figure that
no run has made is marked as not measured.


Revisions
---------

Seen from the chip, the final revision differs from the base only in the
revision field of ``ID``, in ``CTRL.FWD_ENABLE`` and in the forwarding that
this bit turns on (see `Registers`_). ``FWD_ENABLE`` is cleared by
``axi_rst_n``, so forwarding is off after a register reset, and while it is
clear every load of the final revision behaves as in the base revision.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base revision
     - Final revision
   * - pins, outline, macro placement, power grid
     - as in these notes
     - the same, held to the base's by ``make check-frozen`` and by the
       ``[frozen]`` table of ``signoff/tou_fwd.toml``
   * - cell area after scan replacement, and utilization of the outline
     - 10,193.5 um\ :sup:`2`, 43.91 % (``make check-util``, run 049)
     - 10,777.4 um\ :sup:`2`, 46.42 %, within the specification's 47 %
       (``make check-util-fwd``, run 049)
   * - layout
     - detailed route ended after eight iterations with 606 violations left,
       and taken to GDS without repair after routing (run 049). Its sign-off
       run is open on routing, DRC, LVS (77 shorts), setup (-128.4 ps at
       SS), hold and slew. The whole-die DRC fails with 201,948 markers of
       28 rules (``make check-drc-final``, run 051).
     - routed in the base's floorplan after eight iterations with 2,705
       violations left, and taken to GDS without repair after routing (run
       049, rebuilt in run 052). Its sign-off run is open on routing, DRC,
       LVS (179 shorts), setup (-207.7 ps at SS), hold (-76.9 ps at SS),
       the port registers' clock skew (229 over at SS) and slew. The
       whole-die DRC fails with 217,161 markers of 34 rules (``make
       check-drc-final``, run 052).
   * - hand-off views
     - built once, on the quick-pass layout of run 023, which is not fit for
       integration (see `Hand-off views`_)
     - not built

Forwarding adds no pin and no rule for the chip. The matrix unit contract and
the rules of the L2 port are the same for both revisions (see `Interface
contracts`_). Three effects show at the pins once forwarding is on. A load
that forwards sends no L2 read request. Its rows carry all 64 bytes of the
store's row as the matrix unit sent them, so bytes outside the load's byte
range come from the store and not from memory. A store that loads forward
from is released only after the last row of every such load has been taken on
``mx_ld``, so while the matrix unit holds ``mx_ld_ready`` low, the store's slot
and the instructions behind it wait (Balmhorn-TOU interface, *Forwarding*).


Outline and pins
----------------

The outline was derived from the synthesized netlist of the frozen RTL and
is fixed in the flow (``flow/floorplan.mk``), so both revisions have it. The
core is 384.048 x 125.280 um and the die 388.368 x 129.600 um, with the core
2.16 um inside the die on every side.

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
     - from the west side of pair 0 to the east side of pair 1, about 5.4 um
       a lane
   * - north
     - byte lanes 32 to 63, west to east
     - 1,056
     - M5, M7
     - from the west side of pair 2 to 1 um short of the fields, about 4.9 um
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

Within a group the pins alternate between the two layers. Each lane is a row
of 33 pins, which carries bits 8L to 8L + 7 of ``mx_st_data``, ``mx_ld_data``,
``l2_wr_req_data`` and ``l2_rd_rsp_data`` in that order and then bit L of
``l2_wr_req_be``. The lanes lie over their own macro columns, so lanes 0 to 31
sit over the low halves of the banks and lanes 32 to 63 over the high halves.
The fields at the east end come in this order:

* ``mx_st_valid``, ``mx_st_ready``, ``mx_ld_valid``, ``mx_ld_ready``,
  ``mx_ld_tag``, ``mx_ld_row``, ``mx_ld_last``
* ``l2_rd_req_valid``, ``l2_rd_req_ready``, ``l2_rd_req_addr``,
  ``l2_rd_req_tag``, ``l2_wr_req_valid``, ``l2_wr_req_ready``,
  ``l2_wr_req_addr``, ``l2_wr_req_tag``, ``l2_rd_rsp_valid``,
  ``l2_rd_rsp_tag``, ``l2_wr_ack_valid``, ``l2_wr_ack_tag``

Each bus runs from its lowest bit up. These pins meet the matrix unit and the
L2 port by abutment, and their order is frozen for both revisions.

On the west edge the south group runs from ``scan_mode`` and ``scan_en`` at the
south end, through ``scan_in`` and ``scan_out`` paired by chain and the
``s_axi_`` port, to ``axi_rst_n`` and ``axi_clk_phase`` next to ``clk``. The
north group starts with ``rst_n`` and continues with the dispatch handshake and
fields and then the release report. The pitch is half the core height less
1 um, divided by 145 and rounded down to a multiple of 0.048 um, which gives
0.384 um in this outline. ``clk`` is three and a half pitches from its nearest
neighbour on either side. The coordinates of every pin are in the abstract LEF
(see `Hand-off views`_), and no other list of them is written.


Clocking
--------

Clocks
^^^^^^

``clk`` is the core clock, 1,111 ps (900 MHz). Inside the block one clock gate
makes ``axi_clk`` from ``clk``. A high sample of ``axi_clk_phase`` at ``clk``
edge n makes edge n + 1 a rising edge of ``axi_clk``. The clock controller
must drive ``axi_clk_phase`` high in alternate ``clk`` cycles and keep it
toggling through both resets, because the block captures it in a flop without
a reset and ``axi_clk`` stops when it stops. It should come straight from a
flop of the clock controller on ``clk``, since the block leaves it 500 ps of
the period outside (see `Port budgets`_).

``axi_clk`` is declared as a clock generated at the gate output. It rises on
every other rising edge of ``clk``, keeps the high phase of ``clk`` and has a
period of 2,222 ps (450 MHz). The register master on the chip side must run on
a 450 MHz clock, divided from the same ``clk``, whose rising edges fall on the
same ``clk`` edges. For example, if the master's clock rises at ``clk`` edge
101, then ``axi_clk_phase`` must be high in the ``clk`` cycle that ends at
edge 100. In the shift mode ``scan_en`` opens the gate, and ``axi_clk``
passes every edge of ``clk``.

Port budgets
^^^^^^^^^^^^

``constraints/tou_func.sdc`` times each port against the mean arrival of its
clock at the block's registers. The mean is taken over the registers alone,
without clock gates and macros, and each delay is referred to a register
clock pin near that mean at every corner. The chip's side of each budget
therefore counts from the clock edge at that point, not at the ``clk`` pin.
Each input is taken as driven by a ``BUFx2_ASAP7_75t_L``. Clock uncertainty
is 35 ps for setup and 8 ps for hold, and the derates are 5 % on cells and nets and
10 % on the macros, whose Liberty view is typical only. The final revision is
timed with the same constraint files, so these budgets hold for both
revisions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min to max (ps)
     - Output delay, min to max (ps)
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

For example, a store row on ``mx_st_data`` may reach its pin up to 390 ps
after the ``clk`` edge reaches the block's register mean, and the block keeps
the remaining 1,111 − 390 − 35 = 686 ps for itself. No input reaches an
output. Every output other than the L2 write request comes from a register,
and only one AND gate with the domain's reset follows it on the ready and
valid outputs. The L2 write request pins show the head of the write queue
through the read crossbar and a select, within the same 600 ps. Sign-off
holds every register on a port path within 55.6 ps of the mean.

``scan_mode`` and ``scan_en`` are held at 0 in the functional mode. The reset
pins are asynchronous and feed only the first stages of their synchronizers,
so the chip has no timing to meet on them beyond the low time under
`Resets`_. Inside the block the wire from each reset pin is held to 1,111 ps
with no hold check.

In the shift mode (``constraints/tou_shift.sdc``) ``clk`` runs at 100 MHz,
``scan_mode`` and ``scan_en`` are held at 1, and every other port except the
clock and the resets gets 3,000 ps of the 10,000 ps cycle on the tester's
side.

Clock insertion delays
^^^^^^^^^^^^^^^^^^^^^^

The macro clock pins are deliberately early, at least 60 ps ahead of the
register clock at FF, to meet the macros' hold. A flat timing run of the chip
will show this as skew inside the block. The ``axi_clk`` gate has a delay
chain that brings its registers to the ``clk`` register mean (Balmhorn-TOU
design plan, *Floorplan and clocking*).

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - Figure
     - Planned
     - Latest global route (base revision)
     - Routed layout
   * - ``clk`` to the register mean at SS
     -
     - 509.2 ps (run 044)
     - not measured
   * - macro clock pins ahead of the register mean at FF
     - 60 ps or more
     - 63.9 to 87.2 ps (runs 044 and 045)
     - not measured
   * - registers on port paths from the register mean
     - within 55.6 ps
     - none of 4,723 outside, worst 47.3 ps at SS (runs 044 and 045)
     - not measured
   * - ``axi_clk`` register mean against the ``clk`` register mean
     - equal
     - not recorded
     - not measured

The global route figures come from its estimated parasitics. No insertion
delay has been recorded on a detailed route of either revision, and the final
revision's clock tree has not been built on its present netlist.


Interface contracts
-------------------

The matrix unit and the core must keep the matrix unit contract, and the L2
port must keep the rules of its section, both in the Balmhorn-TOU interface.
Breaking either can deadlock the unit or corrupt data. The contracts are the
same for both revisions.

The L2 port must answer every read request with exactly one response and every
write request with exactly one acknowledgment, in any order and with the
request's tag, at most 1,000 cycles after it took the request. Answers have
no ready signal, and the block takes each one in the cycle in which it
arrives. The block drops and counts answers that match no outstanding row
(``STALE_COUNT``), but it detects no other breach of either contract.


Registers
---------

Three registers matter at bring-up. The others hold status and event counts
(Balmhorn-TOU interface, *Registers*).

.. list-table::
   :header-rows: 1
   :widths: 10 24 33 33

   * - Offset
     - Register or field
     - Base revision
     - Final revision
   * - 0x000
     - ``ID``
     - reads 0x544F_0018 (revision field 15:8 is 0)
     - reads 0x544F_0118 (revision field 15:8 is 1)
   * - 0x004
     - ``CTRL.ACCEPT`` (bit 0)
     - dispatch is accepted while set, reset 1
     - the same
   * - 0x004
     - ``CTRL.FWD_ENABLE`` (bit 1)
     - reads as 0 and ignores writes
     - loads may forward while set, reset 0
   * - 0x008
     - ``QUIET`` (15:0)
     - cycles that ``dsp_ready`` stays low after a core reset, reset 1,024
     - the same

``CTRL`` therefore resets to 0x0000_0001 in both revisions. To turn
forwarding on while dispatch goes on, software writes 0x0000_0003 to ``CTRL``
with bit 0 of ``s_axi_wstrb`` set. A write of 0x0000_0002 would also clear
``ACCEPT`` and stop dispatch. The new value applies to loads whose allocation
cycle begins at the ``clk`` edge after the write's transfer edge or later, and
loads already allocated keep their decision.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (registers) are active low and asynchronous
at the pins. Each passes a two-flop synchronizer in its own domain, which
asserts the internal reset at the second edge at which the pin is sampled low
and releases it at the second edge at which it is sampled high. The domain
clock must therefore run while its reset is low, for at least the low time
below, and ``axi_clk_phase`` must keep toggling so that ``axi_clk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 18 40

   * - Reset
     - Domain
     - Ports
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_n``
     - core (``clk``)
     - ``dsp_``, ``mx_``, ``l2_``
     - 3 ``clk`` cycles
     - empties the table and the line buffer state and forgets outstanding L2
       requests. The registers and the register port run on.
   * - ``axi_rst_n``
     - register (``axi_clk``)
     - ``s_axi_``
     - 3 ``axi_clk`` cycles (6 ``clk`` cycles)
     - returns the configuration registers to their reset values and clears
       the counters. The core traffic runs on, and loads that already forward
       keep doing so.

While a domain's internal reset is asserted, none of its ports accepts or
offers a transfer. Its ready and valid outputs fall in the cycle in which the
reset is asserted. The chip side of each port must be reset with the block's
domain. The matrix issue queue and the matrix unit's row streams go with
``rst_n``, because the table forgets the instructions it held, and the
register master goes with ``axi_rst_n``, because an open register transaction
is lost. The L2 port is not required to be reset with the block, because the
quiet window below absorbs its answers to requests from before the reset.

Quiet window
^^^^^^^^^^^^

After a core reset is released, ``dsp_ready`` stays low for ``QUIET`` more
cycles, 1,024 by default. In that time every L2 answer to a request from before
the reset arrives, finds its slot free and is dropped and counted in
``STALE_COUNT``, before any slot can be allocated again. ``QUIET`` must not be
set below the L2 port's longest response time, which the chip must keep at
1,000 cycles or less (see `Interface contracts`_). The generation bit in the
L2 tag does not make a shorter window safe, because a slot that is allocated
twice within one response time has its old generation again. ``QUIET`` may
be set to 0 only where no L2 request can be outstanding at a core reset, and
then a dispatch offered in the first cycle after the reset is accepted in that
cycle. L2 answers that arrive while the core reset is still asserted are
ignored and not counted. Bit 8 of ``STATUS`` is set while the window runs.

The limit and the default of ``QUIET`` are the same for the final revision.
A forwarding load sends no L2 request, so forwarding adds no answer that
could arrive late, and the acknowledgments to a forwarded store's requests
are dropped in the quiet window like any others.


Power and IR drop
-----------------

The block's grid is M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9
mesh of 1.8 um straps at a 10.8 um pitch, VDD and VSS 1 um apart. Its supply
pins are the M9 straps, where the chip's bumps connect. Any 22 um pad placed
over the block covers parts of at least two M9 straps of its rail.

For its IR analysis the block assumes that the mesh is fed at the chip's bump
sites, modelled as one 22 um pad footprint per rail every 50 um in both
directions, with VSS 25 um east of VDD on the same rows. Each footprint
feeds its rail's M9 straps at points 4 um apart along the straps under it.
``flow/scripts/power_sources.tcl`` writes these points from the final
database into ``signoff/tou.sources.toml``, which sign-off reads. In die coordinates the sites are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Site centres, x (um)
     - Site centres, y (um)
     - Sites
     - Feed points
   * - VDD
     - 44.2 to 344.2, every 50
     - 39.8 and 89.8
     - 14
     - 160
   * - VSS
     - 19.2 to 369.2, every 50
     - 39.8 and 89.8
     - 16
     - 170

Where the chip's bumps over the block lie elsewhere, the block's drop has to
be analysed again with feed points at the chip's sites. Each of the sixteen
macros is counted at 2.5 mW on top of its Liberty power, 40 mW in all. The
drop is judged at SS (0.63 V) with the power of the workload run at that
corner.

The specification's limit of 3 % static drop per rail covers the chip grid
and the block together, since their drops add. We split it as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - chip (bump and pad down to the footprint, and the sharing between
       sites)
     - 0.5 %
     - 3.2 mV
   * - block (mesh from the feed points down to the rails and macro pins)
     - 2.5 %
     - 15.8 mV

The block takes the larger share because its mesh, straps and rails carry
most of the drop, while the chip share only has to cover the path from each
bump to the footprint directly under it. Note that sign-off judges the
block's drop against the whole 3 %. No check holds the block to its 2.5 %
share, so the share is met only while sign-off's figure stays below it.

The grid was sized for 124 mW at the SS supply, 197 mA per rail. That is the
base revision's 116.08 mW at TT with 8 mW allowed for the final revision's
forwarding logic (Balmhorn-TOU design plan, *IR drop*). At that current each
of the 14 VDD sites carries about 14 mA, so the chip's 3.2 mV allows about
0.23 ohm on the path from bump to footprint. The final revision is covered
only as far as its power stays within the allowance, which was set for the
4,000 cells that the specification estimated.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Base revision
     - Final revision
   * - block power in the workload run (estimate, since the macros have a
       typical-only model)
     - 116.08 mW at TT, 81.0 mW of it in the macros (sign-off on the
       quick-pass layout of the frozen RTL, run 023), and 110.5 mW at SS
       (sign-off's own SS power run on that layout, run 025)
     - not measured
   * - static IR drop of the block at SS, VDD and VSS (estimate, as above)
     - 1.64 % and 1.51 %, at a bank 3 macro and at two clock delay buffers
       (quick-pass layout of run 023 with this grid, run 025). The earlier
       mesh of 1.6 um straps at 21.6 um dropped 3.37 % and 4.41 %.
     - not measured. Scaled from the base revision, VDD comes to about
       1.76 % with the 8 mW allowance (run 025) and about 1.86 % with the
       design plan's 15 mW estimate from the cell count of run 028.

The base revision's figures predate the L2 write change, and no power or
drop figure has been taken from a later layout.


Scan
----

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of
equal length within one flop, shifted at 100 MHz on ``clk`` with ``scan_en``
and ``scan_mode`` high. Both are 0 in functional use. The chains are stitched
clock group by clock group after global placement, in each revision's own
placement. On the frozen RTL they held 767 and 768 flops (run 014). The
chain lengths of the present base netlist (12,325 flops, run 044) and of the
final revision's placement (run 045) are not recorded. The scan flops have an
inverting output only, so a chain with an odd number of flops returns the
shifted data inverted. The flow writes the order of each chain to
``scan_chains.txt`` beside its results, and the test patterns must be made
from that file for each revision.


Hand-off views
--------------

``make views`` builds the base revision's views from its final database into
``build/views``. The GDS, netlist, parasitics and constraints are copied as
the final stage wrote them (``6_final.gds``, ``6_final.v``, ``6_final.spef``
and ``6_final.sdc``), and ``flow/scripts/views.tcl`` writes the abstract
(``tou.lef``) and the timing models (``tou_ss.lib`` and ``tou_ff.lib``).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout. The kit has no layout for the line buffer macro, so each
       macro is an empty cell of its LEF name.
   * - LEF
     - abstract with pins, obstructions and supply pins, written with
       ``write_abstract_lef -bloat_occupied_layers``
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

Each timing model is written in an OpenROAD session of its own, one for SS
and one for FF, with only that corner's standard-cell libraries loaded (the
AO, INVBUF, OA, SIMPLE and SEQ groups in LVT, RVT and SLVT). With both corners
loaded, the fast model would get the slow clock-to-output and hide hold misses
at the chip level. The session reads the final database and its SPEF,
propagates the clocks and counts their latency from the ``clk`` pin, so the
model carries the block's own insertion delay. Its constraints,
``constraints/tou_views.sdc``, keep the clocks, uncertainty, output loads and
derates of the functional mode and hold ``scan_mode`` and ``scan_en`` at 0.
They contain no ``set_driving_cell``, because the model would count a driver
on the clock port into every arc, and no port budgets. The abstract is written
in the SS session.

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

``make views`` has run once, on the quick-pass layout of run 023, and gave
an abstract of 388.368 by 129.6 um. That layout is not fit for integration,
because its routing is unfinished and its timing open. It also predates the
present mesh, so the supply pins of that abstract are the earlier 1.6 um
straps. No figure of those models has been recorded, and no views were
written from the layout of run 045.

The final revision's views are not built yet. The Makefile takes the final
revision to its final database and GDS with the base's scripts (``make
fwd-final``), but it has no target for its views.
Its outline and pins will be the base revision's, but its netlist,
parasitics, obstructions and timing models can only come from its own
layout.
