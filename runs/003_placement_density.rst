Routability mode and a stuck detailed placement
===============================================

With the scan enable fixed, global placement ran to the end in 694 s, but
routability mode could not bring congestion down. It inflated cells by half
and then raised the target density to make room for the inflated area::

   [INFO GPL-0048] Routing congestion (2.0838) lower than previous minimum (2.223). Updating minimum.
   [INFO GPL-0053] Target density 1.0470 exceeds the maximum allowed 0.9900.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.6616
   [INFO GPL-1012] Total routability artificial inflation: 4704.10 (+49.93%)

The congestion sits at the mouths of the pin channels and in the bus band,
where the wires are the 2,048 bus bits and the macro pins (2,072 a channel),
so inflating cells does not cure it. We turned routability mode off
(``GPL_ROUTABILITY_DRIVEN = 0``, ``PLACE_DENSITY = 0.65``) and leave
congestion to be judged at global routing, where the channel mouths can get
soft blockages if the router overflows there.

Detailed placement then stalled in both runs. A stack sample showed
``dpl::Opendp::diamondSearch`` and ``ripUpAndReplace``, and the run was
stopped after 15 minutes the first time and 20 minutes the second. The cause
was the partial blockage over the control region (``create_blockage
-max_density 55``): global placement honours its density cap, but the
detailed placer treats it as blocked, so the 12,365 cells placed there had no
legal site within reach. On the same resized database, detailed placement
took 6 s once the blockage was removed::

   original HPWL          972411.1 u
   legalized HPWL         982521.7 u
   delta HPWL                    1 %
   dp seconds 6

The blockage is gone from ``flow/scripts/macros.tcl``. The 55 % limit is now
measured on the placed design by ``check_floorplan.tcl``. In the stalled run
the control region held 1,917 um2 of cells over 7,205 um2 (27 %), and the bus
band 6,015 um2 over 9,973 um2 (60 %), so the placer had drawn most of the
control logic north towards the L2 pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Final placement area (um2)
     - Detailed placement
   * - routability on, partial blockage
     - 694 s
     - 14,580 (+54.7 %, mostly inflation)
     - stopped after 15 min
   * - routability off, partial blockage
     - 566 s
     - 11,354 (+7.9 %, timing repair)
     - stopped after 20 min
   * - same database, blockage removed
     -
     -
     - 6 s

The first two runs also differ in their netlists (the RTL changed between
them), so their areas compare only roughly.
