Run 030: macro clock feeds tapped from the trunk
================================================

In run 027's global route the south macros of pair 0 came 184 ps after the
register mean at SS instead of about 100 ps ahead of it, and those of pair 1
4 ps after. The macro clock step had set each group's advance by choosing a
tree net whose arrival plus the wire to the group landed on the goal, with a
reach of 200 um, and for the two south groups it chose nets 110 um east and
72 um west of their channel::

   NET tou_macro_clock_feed_0 hpwl 172.1 driver tou_macro_clock_tap_0 @193.7,111.6
       sinks tou_macro_clock_buffer_0/A @84.0,49.3
   NET tou_macro_clock_feed_2 hpwl 134.8 driver tou_macro_clock_tap_2 @97.7,111.6
       sinks tou_macro_clock_buffer_2/A @169.9,49.0

Those feeds took their delay from wire, which does not speed up at FF as
the registers' buffers do, and the router detoured them along the band and
down the congested channels.

Fix
---

The feed of each group now taps a trunk net (the root, the two repeaters and
the binary trunk, not the taps below them) at the point of that net nearest
the group, so that its only long wire runs straight down the channel, and a
chain of BUFx2 delay buffers at the tap sets the advance (commit
``5441d6a``). Of the trunk nets within 80 um whose estimate lands early, the
latest is taken, so that the chain is shortest, and four correction passes
set each chain until its group lands 6 ps late to 10 ps early of the goal of
70 ps at FF. A first try that only held the reach to 80 um from the source's
driver (commit ``c6d44f7``) left the south groups of pair 1 54.0 ps ahead at
FF, under the plan's 60 ps, and was replaced before its global route.

Result
------

The tree was built again on the same placement (``make cts`` of commit
``5441d6a``; the placement of ``main`` is the one runs 024 and 027 used,
1,005,288 um of legalized HPWL in both). The step chose the trunk's
second and third levels for all eight groups, with 0 to 2 delay buffers
a group, and the estimate puts the macros 67.0 to 81.2 ps ahead at FF and
87.4 to 112.6 ps at SS::

   [INFO FLW-0050] macro group 0,2 fed from tou_clock_trunk_1_net through 2 delay buffers
   [INFO FLW-0050] macro group 2,2 fed from tou_clock_trunk_5_net through 0 delay buffers

The rest of the tree is unchanged (8,050 hold buffers against 8,089). The
global route (four threads, the same settings, no trim) cleared its
overflow after 22 extra iterations in 1:02:45, with 1,616,246 um of wire.
The route was timed before any repair, one corner at a time, as in run 027:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - run 027
     - this run
   * - macro clock advance at FF
     - -172.6 to 102.7 ps
     - 68.7 to 100.9 ps
   * - macro clock advance at SS
     - -184.0 to 140.8 ps
     - 91.5 to 139.5 ps
   * - register standard deviation at SS, at FF
     - 20.5, 17.2 ps
     - 16.4, 14.7 ps
   * - port registers over 55.6 ps from the mean, SS and FF
     - 68 and 41, worst 171.2 and 177.0 ps
     - 7 and 9, worst 82.5 and 71.1 ps
   * - hold WNS at SS, at FF
     - -144.4, -174.9 ps
     - -162.7, -173.5 ps
   * - setup WNS at SS
     - -504.6 ps
     - -576.7 ps

Every macro now keeps the plan's 60 ps at FF after global routing. The hold
misses that remain are bank 1's read registers on their scan inputs, whose
read gate copies are clocked through the channel from the gate tap on the
trunk and arrive up to 198 ps after the register mean at FF. Setup before
repair is led, as in run 027, by lane 1's load and write parts.

``make grt`` on ``main`` at the flow's eight threads built the same tree
(the same macro feeds, trim and hold buffer counts as the four-thread
build), but its global route came out differently: 25 extra iterations in
1:11:56, 1,621,346 um. Timed the same way:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - four threads
     - eight threads (``main``)
   * - macro clock advance at FF, at SS
     - 68.7 to 100.9, 91.5 to 139.5 ps
     - 66.9 to 101.9, 89.5 to 140.8 ps
   * - register standard deviation at SS, at FF
     - 16.4, 14.7 ps
     - 18.7, 16.7 ps
   * - port registers over 55.6 ps, SS and FF
     - 7 and 9, worst 82.5 and 71.1 ps
     - 50 and 34, worst 154.8 and 126.9 ps
   * - hold WNS at SS, at FF
     - -162.7, -173.5 ps
     - -129.9, -152.2 ps
   * - setup WNS at SS
     - -576.7 ps
     - -696.0 ps

After the stage's repair (replayed from the saved route with the wider
legalizer reach, see below), the eight-thread route times at -23.9 ps of
setup at SS (TNS -87.8 ps) and +131.4 ps at FF, and -130.1 and -152.3 ps of
hold, with a register standard deviation of 18.2 and 15.8 ps and 34 port
registers over 55.6 ps at each corner.

The macro feeds hold in both routes. The port registers do not: in the
eight-thread route lane 0's load parts in the south of channel 0 come up to
155 ps late again, as in run 027. Their gate's subtree runs down the same
channel, and whether the router detours it differs between the two routes. The
clock wires that still run down the channels are
those of the gates placed there (the bank read gate copies and the lane load
gate's subtree), and run 032 gives them feeds of their own.

The flow's own build of this tree (``make grt``, eight threads) stopped in
the stage's first legalization after repair_design, with DPL-0036 on one
repair buffer (``wire31774`` at 237.4, 84.5 um, over a north macro of pair 2)
that the legalizer's default reach of about 27 um could not bring to a free
site in the crowded channel beside it. The stage's repair was replayed from
the saved route (``5_1_grt_route.odb``) by a short script; there the same
buffer was legalized with the default reach, and the figures above come
from that replay. ``global_route.tcl`` now legalizes with a reach of 150 by
80 um (commit ``3b6e1c3``); a clean ``make grt`` with it has not been run.
