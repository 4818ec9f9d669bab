First synthesis and the derived outline
=======================================

The first synthesis of the full RTL (``ENTRIES`` = 24) ran with the settings
in ``flow/synth.mk``: slow corner, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
adder map and ``SYNTH_ARGS = -noabc``. It took 4.5 minutes on one core. The RTL
changed several times while the flow was being brought up. The outline is
derived from the netlist at every floorplan, so it follows the latest one.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Buffers
     - Cell area (um2)
     - After scan (um2)
     - SLVT
   * - first RTL
     - 59,200
     - 10,552
     - 4,786
     - 7,941.5
     - 8,710.8
     - 14.2 %
   * - RTL placed in run 004
     - 67,185
     - 12,170
     - 5,805
     - 8,950.5
     - 9,837.7
     - 12.7 %

Cell counts include the 16 macros and the 51 clock gates. Cell area excludes
the macros and is taken from the cell LEF sizes. "After scan" counts every ``DFFHQNx*`` at the area of its ``SDFHx*``
twin (0.2916 to 0.3645 um2 for the x1 size), which is the netlist the outline
is sized for.

Outline
-------

``flow/scripts/outline.tcl`` runs before ``initialize_floorplan``. The width
is planned as the 60 um control region, eight 33.25 um macro columns and four
14 um pin channels, 382 um. The core area is the scan cell area over 0.43 plus
the macro area (24,897.6 um2). The depth is that area over the planned width,
rounded to the 2.16 um step on which rows (0.27 um) and M4 tracks (0.048 um)
meet, and the width is then taken again from the area. For the netlist placed
in run 004:

* core area = 9,837.7 / 0.43 + 24,897.6 = 47,776 um2
* depth = 47,776 / 382 = 125.1, rounded to 125.28 um
* width = 47,776 / 125.28 = 381.40 um
* free area = 381.40 x 125.28 - 24,897.6 = 22,884 um2, utilization 42.99 %

That leaves 59.4 um for the control region and 31.0 um for the bus band north
of the two macro rows (94.32 um with the 0.72 um step between them). The aspect
ratio is 3.04. The die adds 2.16 um on every side (385.72 x 129.60 um).

Table size
----------

The same flow synthesized copies of the RTL with only ``ENTRIES`` changed, in
the build folder. The copies come from an RTL revision one before the one
placed in run 004, so they compare with each other rather than with the table
above. Cell area here is the Liberty area.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Cells
     - Flops
     - Cell area (um2)
   * - 16
     - 51,487
     - 9,764
     - 7,032.8
   * - 24
     - 65,224
     - 12,049
     - 8,883.6
   * - 32
     - 80,887
     - 14,672
     - 11,033.4

Each entry costs about 1,840 cells and 250 um2. Placement added 7.7 % more
cells in buffers in run 004 (67,169 to 72,327 without macros and taps), so 16
entries would land near 55,000 cells as placed and 24 entries near 72,000,
against the planned 48,000. The nearest setting is 16.
