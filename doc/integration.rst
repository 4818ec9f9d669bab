Balmhorn-TOU integration notes
==============================

Balmhorn-TOU (level ``tou``) is a hard block, one per core, that sits directly
south of the matrix unit and the core's L2 port with no channel between them.
It runs on the core clock at 900 MHz, holds sixteen ``fakeram7_64x256`` macros
along its south edge and uses M1 to M7 for signals and M8 and M9 for power.
The ports, protocols and registers are specified in the Balmhorn-TOU interface
document. Figures marked "to come" will be filled in from the runs.


Outline and pins
----------------

The core outline is about 382 x 108 um (estimate, derived in the design plan
under *Sizes and margins*). The measured outline and die size are to come from
the first floorplan.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 44

   * - Edge
     - Group, in order
     - Pins
     - Notes
   * - north
     - byte lanes 0 to 63, west to east
     - 2,112
     - Lane L carries byte L of ``mx_st_data``, ``mx_ld_data``,
       ``l2_wr_req_data`` and ``l2_rd_rsp_data`` and bit L of
       ``l2_wr_req_be``, 33 pins. Lanes 0 to 31 lie over the west half of
       the macro field, lanes 32 to 63 over the east half.
   * - north
     - ``mx_`` handshake and tag fields
     - 17
     - east of the lanes
   * - north
     - ``l2_`` valid, ready, address and tag fields
     - 130
     - at the east end, over the north-east corner
   * - west
     - test, register port, ``axi_rst_n``, ``axi_clk_phase``
     - 142
     - south half, from south to north
   * - west
     - ``clk``
     - 1
     - mid height, with two empty pitches on either side
   * - west
     - ``rst_n``, dispatch
     - 117
     - north half, from south to north

The north pins alternate between M5 and M7 and meet the matrix unit and the L2
port by abutment. Their order is frozen once placed, and it is kept for the
final revision. The west pins alternate between M4 and M6. The pin coordinates
are to come from the pin report of the first floorplan.


Clocking
--------

``clk`` is the core clock, 1,111 ps. Inside the block one clock gate makes
``axi_clk`` from ``clk``: a high sample of ``axi_clk_phase`` at ``clk`` edge n
makes edge n + 1 a rising edge of ``axi_clk``. The clock controller must drive
``axi_clk_phase`` high in alternate ``clk`` cycles and keep it toggling through
both resets. The block captures it in a flop on ``clk`` at the west edge, so it
should come straight from a flop of the clock controller.

The ``s_axi_`` ports are timed against ``axi_clk`` at the block boundary, as a
clock generated from ``clk`` at the gate output with a 2,222 ps period. The
register master on the chip side must run on a 450 MHz clock whose rising edges
fall on the same ``clk`` edges. The external delays assumed at the ports, in
and out, are 1,000 ps on ``s_axi_``, 390 ps on ``mx_``, 600 ps on ``l2_`` and
500 ps on ``dsp_`` and ``axi_clk_phase``.

The macro clock pins are deliberately early, at least 60 ps ahead of the
register clock at FF, to meet the macros' hold. A flat timing run of the chip
will show this as skew inside the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay to registers
     - to come
     - to come
   * - ``clk`` insertion delay to macro clock pins
     - to come
     - to come
   * - ``axi_clk`` insertion delay to registers
     - to come
     - to come

In shift mode ``clk`` runs at 100 MHz and the ``axi_clk`` gate passes all
edges.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (registers) are active low and asynchronous
at the pins. Each passes a two-flop synchronizer in its domain that asserts
and releases the internal reset on clock edges, so the domain clock must run
while its reset is low, for at least 3 cycles of that clock. The reset pins
feed only the synchronizers' first stages, and the wire to them is held to one
``clk`` period.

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


Power and IR drop
-----------------

The block's grid is M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9
mesh. Its supply pins are on M9, where the chip grid connects.

For its IR analysis the block assumes that the mesh is fed at the chip's
bump sites, modelled as one pad footprint per rail every 50 um, with feed
points along the straps under each footprint. Each of the sixteen macros is
counted at 2.5 mW on top of its Liberty power, 40 mW in all.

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

The block takes the larger share because its rails and pin channels carry most
of the drop. The channels reach the grid only through M5 straps, since the
macros block M1 to M4. The chip share only has to cover the path from each
bump to the footprint directly under it. At about 6 mA per site (estimate in
the design plan), 3.2 mV allows about 0.5 ohm on that path. If the first block
IR run comes out above 2.5 %, the M8 and M9 straps are widened before this
split is reopened.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - block power in the workload run
     - to come
   * - static IR drop of the block, VDD and VSS
     - to come


Scan
----

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of equal
length within one flop, shifted at 100 MHz on ``clk`` with ``scan_en`` high and
``scan_mode`` high. Both are 0 in functional use. The scan flops have an
inverting output only, so a chain with an odd number of flops returns the
shifted data inverted. The chain length is to come from scan insertion.


Hand-off views
--------------

The Makefile builds the views below from a routed database. Their file names
and the target are to come with the first routed run.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout with the macros
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model at SS and FF, one file per corner
   * - netlist
     - final Verilog netlist after scan insertion
   * - SPEF
     - extracted parasitics, one file per corner
   * - SDC
     - constraints of the functional and shift modes

The macros have a typical-only timing view, so all figures and timing arcs
that pass through a macro are estimates, timed with 10 % OCV on the macros.


Interface contracts
-------------------

The matrix unit and the core must keep the matrix unit contract, and the L2
port must keep the rules of its section, both in the Balmhorn-TOU interface
document. Breaking either can deadlock the unit or corrupt data. The block
drops and counts L2 answers that match no outstanding row (``STALE_COUNT``),
but it detects no other breach. In particular the L2 port must answer each
request once within 1,000 cycles and take no back-pressure on answers, and
``QUIET`` depends on that limit.
