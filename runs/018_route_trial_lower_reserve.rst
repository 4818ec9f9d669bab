Global route with less reserve, allowing congestion
===================================================

A trial on the clock tree of run 017, in a work area of its own and not part
of the committed flow: the track reserve lowered to 15 % on M2 and M3 and
5 % on M4 to M7, the non-default rule taken off the 150 clock nets that had
one, ten extra iterations, and congestion allowed so that detailed routing
could be judged.

A first attempt kept the clock nets' non-default rule. After its ten
iterations the router took the rule off one clock net at a time and started
ten more for each (``GRT-0273``), so it was stopped after 50 minutes. With
the rule off from the start, pin access took 8.2 minutes and global routing
19.5 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              724216        354602           48.96%             2 /  0 / 78
   M3              943244        475575           50.42%             1 /  1 /  2
   M4              826208        395683           47.89%             3 /  0 / 348
   M5             1099218        436740           39.73%             1 /  2 / 20
   M6             1121104        475393           42.40%             2 /  0 / 369
   M7             1136292        208799           18.38%             1 /  1 / 11
   Total          5850282       2346792           40.11%            10 /  4 / 828
   [WARNING GRT-0115] Global routing finished with congestion.

Overflow by tile from the final congestion report (573 in the report's
tiles)::

   y\x     80    120    160    240    320
   120      2     17      1      0      0
   100      3     43     21      0      0
    80      0      4    130      1      0
    60     11      0    146     41      5
    40     13      0    108     20      4
    20      2      0      1      0      0

Usage is only 40 % over the block, yet 828 tracks stay over capacity, almost
all of them on M4 and M6 in and over the channel of pair 1 (x 160 to 200 um),
where the bank write buses (533 of the named entries) cross to the macros of
banks 2 and 3. The lower reserve did no better than run 015's 728. The flow's
step then stopped in its power recovery, whose incremental global route does
not allow congestion::

   [ERROR GRT-0116] Global routing finished with congestion.

so no guides were written and detailed routing did not start. The overflow
is local to one channel, which points at the floorplan or at the placement
of the write multiplexers for banks 2 and 3 rather than at the reserve.
