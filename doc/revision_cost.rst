What the final revision costs
=============================

The final revision adds store-to-load forwarding to the base: a load that
exactly matches the youngest older overlapping store takes its rows from
that store's slot instead of waiting for the drain (Balmhorn-TOU interface,
*Forwarding*). It has no new pin and keeps the base's outline, pins, macro
placement and power grid. Here we compare the two revisions stage by stage,
both built by the same scripts from commit ``4284ce6`` in run 049:
synthesis to the global route on eight threads for the base and six for
the final revision, whose setup repair at global route removes no buffers,
and the detailed route of each on twelve threads to the end of its eighth
iteration. Both were then taken to GDS and through a whole sign-off run.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
     - Change
   * - cells at synthesis, with the 16 macros
     - 69,938
     - 74,005
     - +4,067 (the requirements estimate about 4,000)
   * - flops
     - 12,326
     - 12,512
     - +186
   * - cell area at synthesis, without macros
     - 9,294.1 um\ :sup:`2`
     - 9,864.5 um\ :sup:`2`
     - +570.4 um\ :sup:`2` (+6.1 %)
   * - cell area after scan replacement
     - 10,193.5 um\ :sup:`2`
     - 10,777.4 um\ :sup:`2`
     - +583.9 um\ :sup:`2`
   * - utilization after scan replacement (limit 47 % for the final drop)
     - 43.91 %
     - 46.42 %
     - +2.51 points
   * - utilization as placed
     - 46.66 %
     - 49.51 %
     - +2.85 points
   * - global placer
     - reverted to overflow 0.178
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

   * - Figure (the tree stage's report)
     - Base
     - Final revision
   * - hold buffers
     - 2,576
     - 2,466
   * - register arrival spread at SS, FF
     - 58.6 ps, 37.1 ps
     - 58.6 ps, 41.8 ps
   * - insertion delay of ``clk`` at SS, FF
     - 509.7 ps, 328.0 ps
     - 513.5 ps, 330.4 ps
   * - macro clock advance at FF
     - 65.7 to 79.6 ps
     - 66.0 to 79.9 ps

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure (``make grt-timing``, one corner a session)
     - Base
     - Final revision
   * - gcells over capacity after the extra iterations
     - none after 23
     - 64 after 30, 5 after the repairs' incremental routes
   * - wire length of the global route
     - 1.606 m
     - 1.774 m (+10.5 %)
   * - slew repair buffers, first and second round
     - 735 and 181
     - 1,130 and 281
   * - setup at SS (TNS), at FF
     - -28.8 ps (-0.48 ns), +113.7 ps
     - -64.3 ps (-1.14 ns), +80.0 ps
   * - hold at SS, at FF
     - -8.0 ps, -11.9 ps
     - -81.6 ps, -74.4 ps
   * - register spread at SS; port registers over 55.6 ps
     - 80.8 ps; none of 4,724
     - 176.3 ps; 216 of 4,726
   * - macro advance at FF
     - 66.4 to 84.0 ps
     - 61.7 to 87.5 ps

The forwarding logic itself is not on the worst paths. The extra 570
um\ :sup:`2` of cells fill the bus band and the channel mouths further: the
global route uses all 30 of its extra iterations and still ends with
gcells over capacity, and its wire is a tenth longer. Its clock suffers
most: the register spread triples and hold misses on the macros' read data
into bank 2's read registers, behind leaf nets of the tree that come out far
slower than after the tree (one of 45.5 fF and 169.5 ps for pins within 7
by 21 um). Its cause is not established (run 049's record, *Global
route*).

Detailed route and sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (run 049)
     - Base
     - Final revision
   * - route violations after iterations 0 and 7
     - 72,380 and 606
     - 99,012 and 2,705
   * - route time on twelve threads, peak memory
     - 1 h 16 min, 37.8 GB
     - 1 h 40 min, 39.8 GB
   * - routed wire length, vias
     - 1.403 m, 1.34 million
     - 1.557 m, 1.53 million
   * - setup at SS (endpoints missing), at TT
     - -128.4 ps (605), met
     - -207.7 ps (1,206), -13.9 ps
   * - L2 write data outputs at SS
     - -93.6 ps
     - -86.8 ps
   * - hold at SS, TT, FF
     - -13.8, -19.6, -27.9 ps
     - -76.9, -64.6, -68.8 ps
   * - port registers over 55.6 ps at SS
     - none of 4,723 (worst 53.2 ps)
     - 229 of 4,725 (worst 138.1 ps)
   * - pins over the slew limit at SS
     - 1,038
     - 1,432
   * - shorts in LVS
     - 77
     - 179
   * - power at SS in the workload (``+test=workload``)
     - 110.7 mW
     - 111.8 mW (+1.0 %)
   * - IR drop on VDD, VSS
     - 1.65 %, 1.41 %
     - 1.65 %, 1.38 %
   * - sign-off groups passing (run 050, on run 049's layouts)
     - 24 (``SIGNOFF OPEN``)
     - 24 (``SIGNOFF OPEN``)

The final revision costs about 1 % of power in the workload, whose loads
never overlap its stores, so no load forwards there; its power with loads
forwarding has not been measured. The larger cost is in the layout:
a tenth more wire, more than four times the base's route violations after
the same iterations, most of them in the pocket west of channel B's mouth,
and a clock whose register spread the global route tripled.
