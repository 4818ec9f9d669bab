Run 042: run 040's detailed route again, to its twentieth iteration
===================================================================

Run 040's detailed route was stopped after 16 iterations with 223
violations, and nothing was written. This run started the same router on
the same global route (the frozen RTL, commit ``cf92087``, eight threads)
with ``make route TOU_DRT_END_ITERATION=19``, so that the router stops
after its twentieth iteration and writes its database with whatever is
left. It shared the machine with runs 043 and 044, the bench and mutant
runs and a CI run.

The first 16 iterations ended with exactly run 040's counts, so the router
repeats at a fixed thread count. It then went on:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations at their ends
     - time of each
   * - 1 to 4
     - 74,071, 27,635, 26,173, 5,889
     - 36:34, 38:27, 30:06, 18:29
   * - 5 to 10
     - 2,947, 2,166, 1,848, 1,528, 1,246, 1,039
     - 4:08 to 8:38
   * - 11 to 16
     - 676, 550, 447, 287, 245, 223
     - 7:49 to 12:54
   * - 17 to 20
     - 211, 245, 148, 121
     - 18:11, 11:18, 9:47, 7:00

The whole step took 4 hours 32 minutes, at a peak of 35.5 GB. The last
iterations keep few workers busy, since the violations sit in a few
places::

   Lef58EolKeepOut 37, Rect Only 30, Metal Spacing 26, Short 18,
   Lef58SpacingEndOfLine 9, Lef58CutSpacingTable 1
   M2 58, M5 24, M3 23, M4 15, V3 1

Sixty of the 121 lie in one 10 um square at x 150 to 160 um, y 100 to
110 um, west of the mouth of channel B, where the entry table's gates sit
among the lane 1 bus registers (run 041), 26 at the mouth of channel C (x
240 to 270 um, y 90 to 120 um) and 24 along the north edge at x 50 to
80 um. The routed database ``5_2_route.odb`` is kept in the build folder
with these violations. No antenna violations were reported.

Not run
-------

The ECO stage, which would carry on from these wires (``flow/scripts/
eco.tcl`` now runs the router when the route left violations), the final
stage, GDS and sign-off. This route is of the frozen RTL, whose worst setup
path the L2 write change of run 044 removes, so its sign-off figures would
not stand for the current RTL. At this rate the route alone takes more than
the three hours that a sign-off run from a clean checkout can spend on it.
