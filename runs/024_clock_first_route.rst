Routed clock against the tree's estimate, and three remedies
===========================================================

Run 023's sign-off found hold 378 ps short at SS and port registers
spread by 368 ps. This run finds where the routed clock departs from the
tree that was built, and tries three remedies, each judged at global
route: routing the clock nets before the signals, balancing the tree's
register groups after it is built, and balancing them again on the global
route's clock wires. No detailed route was run.

Where the routed clock departs from the estimate
------------------------------------------------

A session of our own (one corner, the sign-off functional constraints)
timed run 023's final database twice, first with the tree's placement
estimate (clock wires at M5's resistance) and then with the final SPEF.
With the SPEF it gave sign-off's own figures (−378.29 ps of hold and
−201.86 ps of setup at SS), so the comparison is on the sign-off timing.
Register clock arrivals at SS, in ps:

.. list-table::
   :header-rows: 1

   * - parasitics
     - mean
     - standard deviation
     - earliest
     - latest
   * - placement estimate
     - 528
     - 23
     - 364
     - 632
   * - routed (SPEF)
     - 736
     - 115
     - 623
     - 1,151

Every register was clocked later routed than estimated, by 144 to
584 ps (median 167 ps). The latest are bank 1 read registers. Stage by
stage on their clock path, estimate against routed::

   wire22799/Y        69.4 ps   186.0 ps   (root's second buffer)
   delaybuf_73_clk/Y  39.6 ps   132.2 ps
   delaybuf_71_clk/Y  52.4 ps   278.8 ps
   delaybuf_69_clk/Y  73.3 ps   192.8 ps

The routed nets of those stages are 2.0 to 2.8 times their pins' span
(from the final DEF): the root net ``net22786`` 352.7 um for 175.5 um,
``delaynet_71_clk`` 451.1 um for 161.6 um, ``delaynet_73_clk`` 376.4 um
for 155.8 um, and the leaf net ``clknet_leaf_451_clk_regs`` 363.7 um for
167.7 um. The detours are already in the global route: the guides of
``net22786`` run from the pin at (3, 65) down to y = 16 and east to
x = 197 um before they return to the second buffer at (161, 83). The
negotiated route (23 extra iterations to remove overflow) pushed the
clock nets round congested gcells like any other net. Routed alone, with
every signal net set aside, the 2,237 clock nets took 61,404 um in 7
seconds with no overflow.

Two more faults of the tree showed in the same data:

* The tree builder gathers its last sinks into a few leaf nets whose
  registers lie far apart. ``clknet_leaf_451_clk_regs`` clocks a register
  at x = 10 um and one at x = 173 um from a buffer at x = 91 um; routed
  at 364 um, it gave the 517 ps of clock slew and the pulse-width miss on
  ``u_axi_regs.stale_q[1]``.
* The groups of registers under the clock gate copies were balanced to
  within ±70 ps of the register mean by the tree builder's estimate
  (placement estimate of the same tree: write gate copies from −71.1 to
  +61.7 ps, load gates −65.2 to +31.9 ps, the load metadata gate
  +62.7 ps), although the registers under one gate lie within 0.5 ps of
  each other at the median and within 15.3 ps for nine gates in ten.
  Timed with the estimate, 289 registers on port paths already lay more
  than 55.6 ps from the mean at SS, and 60 at FF.

Remedies
--------

**Clock nets routed first** (commit ``57e24e9``). ``global_route.tcl``
sets each signal net aside (its pins disconnected and the net deleted),
routes the clock nets alone, starts an incremental route, and builds
each signal net again under its own name with the same pins, so that the
incremental route takes it in. The netlist check after the rebuild
counts 84,102 nets and 280,155 pins on both sides.

**Tree trimmed by groups** (commits ``57e24e9``, ``5b2c0fa`` and
``0a12851``). After the tree, a register more than 40 um from its leaf
buffer moves to the nearest other leaf buffer of the ungated tree
(three registers, one left at 77.6 um with no nearer leaf). Then each
group of registers, those under a clock gate and those under a leaf
buffer of the ungated tree, has its mean arrival at SS moved to within
15 ps of the 90th percentile of the group means, by delay buffers at its
entry or by dropping the tree builder's delay buffers that feed only that
entry; groups that capture mostly from input pins aim 30 ps ahead. Every
switching port without a buffer of its own gets one (47 ports on this
tree, the scan ports among them).

**Trim again at global route** (commit ``adc9f5a``). The same trim, timed
with global route parasitics, each round's new buffers legalized and
routed incrementally, before the global route's repair.

Runs
----

All from the placement of run 022 (RTL of ``588319d``), in separate build
folders side by side. The clock tree figures are the flow's own report
(``4_cts_clock.txt``) and a session of our own that times the saved tree
with the sign-off functional constraints, one corner at a time, with the
tree's placement estimate. "Port registers" counts registers on a path to
or from a pin (the ``clk`` ones, 2,566) more than 55.6 ps from the
register mean; sign-off counted 728 on run 023's layout, and the same
session on that layout's SPEF counted 790, so the count follows
sign-off's closely.

.. list-table::
   :header-rows: 1

   * - tree
     - register spread SS / FF (flow)
     - setup WNS SS (flow)
     - hold buffers
     - port registers over, SS / FF (own)
   * - D: tree builder's balance, far sinks moved, ports buffered
     - 135.1 / 89.9 ps
     - −67.1 ps
     - 6,602
     - 227 / 0
   * - E: groups under each gate and the ungated tree trimmed (236 buffers)
     - 59.9 / 58.4 ps
     - −29.7 ps
     - 6,695
     - 0 / 0 (worst 37.0 / 35.5 ps)
   * - F: ungated tree leaf by leaf, input groups 30 ps ahead (661 buffers)
     - 86.6 / 67.4 ps
     - −27.6 ps
     - 5,986
     - 0 / 0 (worst 41.0 / 26.5 ps)

Tree D is run 023's tree (the same figures in the flow's report) with the
far-sink move and the port buffers. In F the spread includes the 43
input groups placed 30 ps ahead on purpose. The input groups saved 709 of
the hold buffers. Of the 6,721 hold buffers of tree E, the chains end on
the lanes' store registers (514, fed by ``mx_st_data``), their L2
response registers (511, ``l2_rd_rsp_data``), the bank read registers
(509) and about 600 other endpoints.

Global routes (eight threads):

* Clock nets first, on run 023's tree (commit ``57e24e9``): the clock
  route took 7 s (61,404 um, no overflow), and the incremental route of
  the 84,102 rebuilt signal nets took 2 hours 3 minutes and ended with 434
  gcells of overflow (M6 203, M4 165, M2 47) and 1,690,109 um of wire,
  against none and 1,603,171 um for the negotiated route of run 023. The
  repair that follows had done 45,000 of 87,000 nets after 75 minutes and
  was stopped. The clock-first route is kept as a setting
  (``TOU_GRT_CLOCK_FIRST``) and is off.
* Negotiated route of tree E (commit ``adc9f5a``): 79 gcells of overflow
  left after 30 extra iterations (1:40:32, 1,626,229 um).
* Negotiated route of tree F (commit ``0a12851``): no overflow after 22
  extra iterations (1:04:04, 1,597,017 um).

Both negotiated routes then stopped in the trim on the routed clock wires:
its buffers were numbered from 0 again, and ``dbNet_create`` returned NULL
for a name that the trim after the tree had taken::

   Error: global_route.tcl, 107 invalid command name "NULL"

The names now skip those taken (commit ``24ff229``); a run of the fixed
trim on tree F's database after its repair completed (5 of 660 groups
more than 15 ps off, from −15.0 to +31.2 ps).

Tree F routed
-------------

A trial session (commit ``24ff229``'s scripts, eight threads) repeated
tree F's negotiated route exactly (no overflow, 1,597,017 um, 1:04:24)
and saved it before any repair. Timed with global route parasitics, one
corner at a time, with the sign-off functional constraints, at SS::

   worst slack min -377.53
   worst slack max -546.96
   registers 12065 mean 747.1 sd 77.4 min 664.7 max 1131.6
   port registers 2566, 623 over 55.6 ps from the mean, worst 288.8 at
     u_line_buffer.g_lanes[0].write_part[86]$_DFF_P_

Against the tree's own estimate (mean 554.2, standard deviation 10.0,
no port register over), the routed clock is again about 190 ps later and
spread as widely as before the trim: the group trim after the tree cannot
hold against the detours of the negotiated route. The trim on the routed
clock wires then began with 658 of its 660 groups off a goal of 827.9 ps
and added 4,200 delay buffers in its first round::

   [INFO FLW-0076] gate trim round 1: goal 827.9 ps at SS, 658 of 660 groups off, 21 buffers dropped, 4200 added

The session was still running when this record was written, and its end
is not recorded. Even if it balances the groups, that many buffers costs
about 1.6 points of utilization and adds some 280 ps of clock latency,
so the detours themselves have to go: the clock nets need their routes
before the signals negotiate, without the overflow that the clock-first
route of this run left. That is the next piece of work.

