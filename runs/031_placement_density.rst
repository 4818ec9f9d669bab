Run 031: a lower placement density and a smaller root buffer
=============================================================

Run 029 found the detailed router's violations on M2 and M3 where the cell
density had risen to 80 to 95 % by global route: the bus band's west half
and the control region. Placement had left 60 to 69 % there, at the flow's
target density of 0.65, while the south half of the control region and the
channel bottoms stayed nearly empty, and the tree, hold and repair cells then
went where the registers were. This run changes three things, each at its
cause, and judges them at global route:

- ``PLACE_DENSITY`` from 0.65 to 0.50, so that placement spreads the logic
  over the empty areas and leaves room for what the later stages add.
- The tree builder's root buffer from BUFx24 to BUFx8 (``CTS_ARGS``). It puts
  that buffer at the top of every gated net it builds, even one of 16 sinks,
  and the 1,971 BUFx24 of run 029 held 7 % of the cell area, 1,219 of them in
  the band. The trunk keeps its own BUFx24.
- The lanes' store and load gates are copied like the write and read gates
  (``TOU_SPLIT_GATES``). Each clocked 128 registers through a tree of its
  own, and in our one-corner session on run 030's tree the store parts,
  which capture from the pins and should be 30 ps ahead of the register mean,
  were 11.5 ps behind it at SS (load parts 25.3 ps behind). Of the 8,050 hold
  buffers after the tree, 1,253 sit on the store parts' data inputs and 936
  on the response parts'.

Placement
---------

At the density target of 0.50 the placement fills 40 to 55 % of every bin
outside the macros, the band's west half included, and its repair ends with
setup met at SS with ideal clocks (+0.008 ns, against -4.9 ps at 0.65 in run
016), in 21 minutes at four threads::

   y     x:  0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 ...
   110      45  56  52  48  52  50  49  50  51  52  50  51  51  49  48 ...
   100      44  51  51  53  49  49  50  48  48  51  53  49  52  49  48 ...
    90      43  51  49  47  36  34  34  44  46  34  31  32  36  36  37 ...

Clock tree
----------

With the lane gates copied, 42 gates were split into 578 copies (34 into
522 before). The tree now has 28 BUFx24, the trunk's 26 and two more, against
1,971, and in our own session at the placement estimate the store parts sit
28.2 ps ahead of the register mean at SS (11.5 ps behind in run 030) and the
load parts 1.1 ps behind (25.3). The register standard deviation at FF is
7.3 ps and no port register is over 55.6 ps (worst 37.1 ps)::

   [INFO FLW-0072] 42 clock gates split into 578 more copies
   [INFO FLW-0077] gate trim: 49 of 1171 groups more than 15 ps from the goal 541.5 ps,
                   group means from -16.2 to 60.2 ps of it, 1066 delay buffers of 21.4 ps
   [INFO RSZ-0032] Inserted 6815 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree
     - run 030
     - this run
   * - hold buffers
     - 8,050
     - 6,815
   * - group trim delay buffers
     - 469
     - 1,066
   * - register mean at SS (flow report)
     - 503.1 ps
     - 535.7 ps
   * - macro advance at FF, at SS (flow report)
     - 67.0 to 81.2, 87.4 to 112.6 ps
     - 65.8 to 74.6, 97.2 to 109.0 ps
   * - setup WNS at SS after the tree's repair (flow report)
     - -39.1 ps (run 027)
     - -57.6 ps

The smaller root buffer makes the register mean 33 ps later and the groups
less even, so the trim adds more delay buffers. The input groups of the
response parts, on the ungated tree, are still at the mean (+0.3 ps), and
the dispatch inputs moved 35 ps behind it.

Global route
------------

The global route of this placement converged far more slowly. Its overflow
grew again between the 15th and 20th extra iterations and was still at 238
gcells after 25, where the placement at 0.65 had none left after 22. The
route's log ends at the 22nd extra iteration, when its wrapper was stopped;
the router itself ran on and wrote the report of the 25th before it was
killed, so its end is not known.

.. list-table::
   :header-rows: 1

   * - gcells with overflow after extra iterations
     - 5
     - 10
     - 15
     - 20
     - 25
   * - placement density 0.65 (run 030, four threads)
     - 884
     - 281
     - 75
     - 7
     - none left after 22
   * - placement density 0.50 (this run)
     - 1,026
     - 591
     - 369
     - 470
     - 238

Nearly all of it is horizontal, and the part over the macro field grew most
(505 gcells after ten iterations against 247, in the band 86 against 34):
spread thinner, the channel logic of one half reaches further across the
field, where M6 is the only free horizontal layer. So the global density
target is not the cure for the crowded band. What the band needs is room
where the tree and hold buffers go, without spreading the channels, for
example padding or a density limit by region, and fewer cells added there.
The other two changes did what they were meant to at the tree and are
judged on the original placement in run 032.

A tree with gate feeds (run 032) was also built on this placement and
stopped unfinished in its global route together with the route above.
