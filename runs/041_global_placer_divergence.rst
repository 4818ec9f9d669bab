Run 041: why the global placer diverges
=======================================

Every placement of the base since run 034 has taken a state at overflow
0.172 to detailed placement, not the placer's target of 0.10: the placer
diverges after its second timing-driven step and goes back to its best
snapshot. The detailed router's worst pockets lie where the band is packed
above the placer's target (66 to 80 % of the area outside the macros in
10 um bins after the tree, against a target of 0.65), so we tried to find
the cause. Each trial started from the committed floorplan of ``main``
(commit ``cf92087``) and ran global placement only, in a scratch copy.

The second timing-driven step comes at overflow 0.193. It buffers the
design again (9,339 buffers removed, 7,911 inserted), and since the flow
keeps the resizer's changes at any overflow, the target stays raised (0.69
after the first step, 0.68 after the second).
Our first guess was that this late change of 8,000 cells throws the
placer off. The trials say it does not:

.. list-table::
   :header-rows: 1

   * - trial (threads)
     - what changed
     - end of global placement
   * - ``main``, run 040 (8)
     - nothing
     - diverged, back to iteration 386 at overflow 0.172
   * - A (8)
     - ``GPL_KEEP_OVERFLOW = 0``: timing-driven steps weight nets but undo
       their buffering
     - diverged, back to iteration 364 at 0.228
   * - B (4)
     - A, with the band's density region extended over both channel mouths
       (x 42 to 190 um and 236 to 276 um)
     - diverged, back to iteration 367 at 0.223
   * - C (4)
     - ``GPL_TIMING_DRIVEN = 0``
     - diverged at iteration 400 (overflow 0.149) and was not caught: at
       iteration 4,180 the overflow was 0.458 and the wire length 17.5 m
       (1.1 m before); stopped
   * - D (4)
     - net weighting at overflows 0.64 and 0.35 in place of 0.64 and 0.20
       (``-timing_driven_net_reweight_overflow``)
     - diverged, back to iteration 363 at 0.230
   * - E (2)
     - a coarser bin grid, 256 by 256 bins of 1.5 by 0.49 um
       (``-bin_grid_count 256``; the placer's own choice is 512 by 256)
     - diverged at iteration 350 (overflow 0.255) and was not caught: the
       wire length was 18 m at iteration 1,750; stopped

Without the timing-driven steps the divergence comes at the same point
(overflow about 0.15, iteration 400), so those steps are not its cause,
and only they arm the placer's return to a snapshot. The only setting so
far that converged is one site of cell padding (run 039, overflow 0.098),
whose global route did not converge. Coarser bins made it diverge sooner.
What makes the placer unstable below an overflow of 0.15 is still open.
One candidate we have not tested is the north edge, where 2,566 port
registers and their buffers are pulled toward more than 2,000 pins along one row of
bins and stay 70 to 85 % full after legalization. None of these settings
was taken.

Where the band is crowded
-------------------------

To see what fills the band around the channel mouths, the named cells of
run 040's global route were counted by module and place. Of the entry
table's flops and gates, 1,133 sit in the control region's south part and
about 3,000 along the band from x 0 to 160 um (729 between x 120 and
160 um), beside the bus registers of lanes 0 to 31. The cells between
x 140 and 165 um above the macros, where the detailed router of run 040
kept most of its last violations, are OA22, AND3, OA21, AO21 and OR3 gates
of the entry table and the dependency matrix among the lane 1 bus
registers, about 600 buffers and 68 hold delay cells. The entry table is pulled east by its
connections to the banks' addresses and enables in channels A and B, and
the control region, 40 um wide, cannot take it all.
