Run 032: gate feeds and a smaller root buffer on the original placement
=======================================================================

After run 030 the clock wires that still ran down the pin channels were
those of the clock gates placed there: bank 1's read gate copies arrived up
to 198 ps after the register mean at FF, and in the eight-thread route lane
0's load gate subtree put lane 0's load parts up to 155 ps late. Each such
gate took its clock from the gate tap of its slice on the trunk, through a
tree that the tree builder spread from the band down into the channel.

Gate feeds
----------

``cts_trunk.tcl`` now sets aside every clock gate more than 20 um below the
trunk line (``TOU_GATE_FEED_DEPTH``), groups those gates by their place
across the core (a gap of more than 20 um starts a group), and gives each
group a BUFx8 placed at its centre and driven from the trunk net above the
taps that passes nearest. The tree builder then builds from that buffer, so
the only clock wire that runs down a channel is the buffer's input, on the
trunk's double-width rule. On the placement of ``main`` (density 0.65) that
makes five feeds::

   [INFO FLW-0125] gate feed 0 at 20.5 81.6 um: 63 clock gates, from tou_clock_trunk_3_net
   [INFO FLW-0125] gate feed 1 at 81.6 47.7 um: 51 clock gates, from tou_clock_trunk_3_net
   [INFO FLW-0125] gate feed 2 at 169.5 57.4 um: 42 clock gates, from tou_clock_trunk_4_net
   [INFO FLW-0125] gate feed 3 at 254.7 50.6 um: 42 clock gates, from tou_clock_trunk_5_net
   [INFO FLW-0125] gate feed 4 at 342.4 56.3 um: 33 clock gates, from tou_clock_trunk_6_net

The run also keeps run 031's two tree changes: the tree builder's root
buffer is BUFx8 instead of BUFx24 (27 BUFx24 left, the trunk's 26 and one
more, against 1,971), and the lanes' store and load gates are copied (42
gates into 578 copies).

Tree
----

.. list-table::
   :header-rows: 1

   * - After the tree (flow report)
     - run 030
     - this run
   * - hold buffers
     - 8,050
     - 6,193
   * - group trim delay buffers
     - 469
     - 555
   * - register mean at SS
     - 503.1 ps
     - 496.0 ps
   * - setup WNS at SS after the tree's repair
     - -39.1 ps (run 027)
     - -12.1 ps
   * - macro advance at FF
     - 67.0 to 81.2 ps
     - 31.5 to 80.3 ps

The macro step missed: the gate feeds load the trunk nets that the macro
feeds had used, so its chains grew to four and five buffers, and four
correction passes at an assumed 12 ps a buffer left ten macros 31.5 to 58.6
ps ahead at FF. The step now makes up to eight passes with the chain
buffer's delay measured in each (commit ``c6a7666`` on the branch
``trial-gate-feeds``).

With that step the tree was built again (``c6a7666``, four threads): the
macros sit 67.5 to 80.5 ps ahead at FF and 86.4 to 113.5 ps at SS, with 0 to
4 delay buffers a group, and the rest of the tree is as above (6,210 hold
buffers, setup -12.5 ps at SS after the tree's repair).

Global route
------------

The global route of the first tree (four threads, the macro step of run 030)
cleared its overflow after 21 extra iterations in 50:51, with 1,593,975 um
of wire, against 22 to 25 iterations and 1,616,246 to 1,621,346 um for run
030's tree. Timed before repair, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - run 030, ``main`` (eight threads)
     - this run (four threads)
   * - register standard deviation at SS, at FF
     - 18.7, 16.7 ps
     - 20.6, 14.4 ps
   * - latest register after the mean at SS
     - 204.6 ps
     - 311.4 ps
   * - port registers over 55.6 ps, SS and FF
     - 50 and 34, worst 154.8 ps
     - 19 and 3, worst 85.1 ps
   * - hold WNS at SS, at FF
     - -129.9, -152.2 ps
     - -206.2, -215.1 ps
   * - setup WNS at SS
     - -696.0 ps
     - -431.9 ps
   * - macro advance at FF
     - 66.9 to 101.9 ps
     - 24.7 to 88.7 ps (the tree's own miss, above)

The port registers improved, with lane 0's load parts no longer among them,
and setup before repair is 264 ps better. The gate feeds did not do what
they were for: the bank read registers are still the latest registers and
the hold misses, bank 1's read data up to 254 ps behind the register mean at
FF (``read_data[461]``) and bank 3's about 160 ps. The feed buffer sits at
the centre of its channel, and the tree builder's tree from it to the gates
up and down the channel is routed through the same crowded channel as
before. So the gate feeds were not taken over into ``main``. The root buffer
and the lane gate copies were (commit ``f969993``), and so was the macro
step with measured passes (``8110a93``). ``make cts`` on ``main`` with
exactly that combination (eight threads) gives::

   [INFO FLW-0072] 42 clock gates split into 578 more copies
   [INFO FLW-0077] gate trim: 48 of 1169 groups more than 15 ps from the goal 518.1 ps,
                   group means from -18.7 to 69.6 ps of it, 831 delay buffers of 24.2 ps
   [INFO RSZ-0032] Inserted 6475 hold buffers.

with the macros 66.0 to 79.1 ps ahead at FF and 92.7 to 115.3 ps at SS, 26
BUFx24 (all the trunk's) and setup at -22.3 ps at SS after the tree's repair
(23 minutes). Its global route was not run in this session. The repair of
the gate-feed tree's global route was stopped unfinished and is not recorded.
