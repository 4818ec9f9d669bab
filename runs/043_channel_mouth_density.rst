Run 043: lower density over the channel mouths, judged at global route
======================================================================

The detailed route of run 040 kept most of its violations where the pin
channels B (x 160 to 180 um) and C (x 246 to 266 um) open into the bus band.
After its second iteration the router's markers, counted in 20 um squares,
were thickest at x 140 to 160 um, y 100 to 120 um (3,136) and x 240 to
260 um (2,175), and its last 223 sat in two pockets there. The band's
density region ended at x 145 um, and the cells it pushed out piled up at
its east edge (72 to 80 % of the free area in 10 um bins after the tree).

We extended the band's region over both mouths, at the same 77 % of the
target (``TOU_DENSITY_REGIONS`` with x 42 to 190 um and x 236 to 276 um,
y 88 to 129.6 um), in a scratch copy of ``main`` at commit ``cf92087``,
from placement to global route on three threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 040
     - this run
   * - global placer's return after divergence
     - overflow 0.172
     - overflow 0.193
   * - gcells over capacity after 5, 10, 15, 20, 25 extra iterations
     - 597, 105, 4, 0, 0
     - 523, 108, 14, 7, 1
   * - extra iterations to no overflow
     - 18
     - 28
   * - wire length
     - 1,576,088 um
     - 1,632,286 um

The last overflow was one horizontal gcell at x 266 um, y 78 um, on the
east edge of channel C, where the cells pushed out of the mouth went. The
global route took longer and made 3.6 % more wire, so the change was not
taken. Its effect on the detailed router, the reason for trying it, was not
measured: the run was stopped in its repair after global routing, and no
detailed route was started.
