What the final revision costs
=============================

The final revision adds store-to-load forwarding to the base: a load that
exactly matches the youngest older overlapping store takes its rows from
that store's slot instead of waiting for the drain (Balmhorn-TOU interface,
*Forwarding*). It has no new pin and keeps the base's outline, pins, macro
placement and power grid. Here we compare the two revisions stage by stage.
Both were built by the same scripts from commit ``fabe7f2`` (run 046), the
base on eight threads and the final revision on six. Neither revision has
been signed off, so the sign-off figures that this comparison should end
with (routed timing at both corners, power on the workload with forwarding
off and on, wire length, detailed route violations and run time) are not
here yet.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
     - Change
   * - cells at synthesis, with the 16 macros
     - 68,930
     - 73,115
     - +4,185 (the requirements estimate about 4,000)
   * - flops
     - 12,325
     - 12,511
     - +186
   * - cell area at synthesis, without macros
     - 9,212.0 um\ :sup:`2`
     - 9,804.1 um\ :sup:`2`
     - +592.1 um\ :sup:`2` (+6.4 %)
   * - cell area after scan replacement
     - 10,110.5 um\ :sup:`2`
     - 10,716.2 um\ :sup:`2`
     - +605.7 um\ :sup:`2`
   * - utilization after scan replacement (limit 47 % for the final drop)
     - 43.55 %
     - 46.16 %
     - +2.61 points
   * - utilization as placed
     - 45.20 % (frozen RTL, run 037)
     - 49.16 % (run 045)
     -
   * - global placer
     - reverted to overflow 0.177
     - stopped at overflow 0.15, below which it diverges
     -

Most of the added area is the forwarding compare in the span stage (30
base line bits and 4 row count bits a slot, 24 slots), the source hold for
the head slot, the per-slot forward flags and the delivery path from a
store's slot rows.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (the tree's estimate)
     - Base
     - Final revision
   * - hold buffers
     - 2,605
     - 2,418
   * - register arrival spread at SS, FF
     - 61.2 ps, 37.6 ps
     - 59.0 ps, 38.7 ps
   * - insertion delay of ``clk`` at SS, FF
     - 510.7 ps, 328.2 ps
     - 511.7 ps, 329.1 ps
   * - macro clock advance at FF
     - 65.9 to 79.8 ps
     - 65.7 to 78.7 ps

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure (``make grt-timing``, one corner a session)
     - Base
     - Final revision
   * - extra iterations, gcells left over capacity
     - 19, none
     - 30, one
   * - slew repair buffers, first and second round
     - 742 and 222 (run 045)
     - 1,000 and 410
   * - setup at SS (TNS), at FF
     - -44.2 ps (-0.85 ns), +72.8 ps
     - -220.5 ps (-14.1 ns), -22.7 ps
   * - hold at SS, at FF
     - -0.8 ps, -10.5 ps
     - -30.6 ps, -19.7 ps
   * - port registers over 55.6 ps, worst at SS
     - none of 4,723, 47.3 ps
     - none of 4,724, 44.7 ps
   * - macro advance at FF
     - 63.9 to 87.2 ps
     - 47.7 to 86.7 ps

The forwarding logic itself is not on the worst paths. The extra 592
um\ :sup:`2` of cells fill the bus band and the channel mouths further, the
global route needs all 30 of its extra iterations, and the long paths from
the bank read registers and the write copies to ``l2_wr_req_data`` lose
another 176 ps at SS to the detours and the buffers of the slew repair.
