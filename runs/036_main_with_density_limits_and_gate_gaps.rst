Run 036: main with the density limits, input taps and gate gaps, to global route
===============================================================================

``make grt`` on ``main`` at commit ``692d128``, seven threads, from the
synthesis and floorplan of run 033: run 034's density limits by region at
placement, and run 035's input taps and gate copies parted at 15 um gaps in
the tree. Run 034's detailed route and a CI check shared the machine.

Placement
---------

The placement is run 034's: the same inputs apart from a comment, at the
same thread count, end in the same repair result (setup +1.2 ps at SS with
ideal clocks) and the same cell density.

.. image:: tou_placed_036.png

Tree
----

Each trunk slice now has an input tap; 518 registers capture straight from
the pins. After the tap balance the input taps' registers average 470 to
483 ps at SS, against 501 to 517 ps for the slices' other register taps::

   [INFO FLW-0120] clock tap 5 at x 266.2 um: 990 sinks, 67 of them clock gates, 90 input registers
   [INFO FLW-0072] 44 clock gates split into 600 more copies
   [INFO FLW-0077] gate trim: 24 of 1088 groups more than 15 ps from the goal 516.0 ps,
                   group means from -19.3 to 33.0 ps of it, 801 delay buffers of 23.7 ps
   [INFO RSZ-0032] Inserted 5296 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree (flow report)
     - run 032 (``main`` before)
     - run 034 (density limits only)
     - this run
   * - hold buffers
     - 6,475
     - 6,490
     - 5,296
   * - register arrival spread at SS, at FF
     - 117.6, 61.9 ps
     - 115.6, 73.2 ps
     - 57.5, 39.4 ps
   * - setup WNS at SS (TNS)
     - -22.3 ps (-39.3 ps)
     - -76.9 ps (-393.6 ps)
     - -25.6 ps (-223.5 ps)
   * - hold WNS at SS, at FF
     - +10.3, +9.4 ps
     - +11.4, +1.8 ps
     - +20.0, +5.8 ps
   * - macro advance at FF
     - 66.1 to 79.2 ps
     - 65.5 to 81.3 ps
     - 55.0 to 76.5 ps

Six macros, the two of each of three groups in pairs 2 and 3, end 55.0 to
58.2 ps ahead at FF, under the plan's 60 ps (``FLW-0048``), where the
correction passes aim at 70 ps and stop a group within 6 ps late. The
step's goal is computed once, before the passes, and a change made in the
last of the eight passes is not measured again; why these groups were left
short was not examined. It is a weakness of ``cts_macro_clock.tcl`` that
this run shows and that is not fixed yet.

Global route
------------

The global route (seven threads, beside run 034's detailed route) had
608, 130, 44 and 2 gcells with overflow after 5, 10, 15 and 20 extra
iterations and was in its 22nd when the machine was restarted, which ended
the run. It has no figures after global route; run 037 repeats it on
``main`` with the macro step corrected.
