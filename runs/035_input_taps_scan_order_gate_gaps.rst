Run 035: hold by design at the tree: input taps, scan order, gate copies by gaps
===============================================================================

Three changes to the clock tree scripts, each aimed at a cause of hold
buffers or of a late group, judged at the tree (``make cts``, four threads)
on the placement of ``main`` (commit ``7916ce1``, the placement of run 032).
They ran as trials in builds of their own (branch ``trial-input-tap``). The
input taps (commit ``47eca79``) and the gap rule (commit ``692d128``) are
taken over; the scan reorder is not.

Where the hold buffers were
---------------------------

Our own count on the tree of ``main`` (run 032's last row), each hold buffer
followed to the pin it serves, 6,501 in all:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - hold buffers
   * - L2 read response parts, data input (ungated tree)
     - 1,015
   * - bank read registers, scan input
     - 597
   * - lanes' store parts, data input
     - 525
   * - slot fields (first and last line, stride and others), scan input
     - about 600
   * - intake dispatch registers, data input
     - 239
   * - all scan inputs
     - 1,699

Input taps
----------

The response parts capture straight from the pins, whose hold budget starts
at the register mean (minimum input delay 0), and they hung on the ungated
tree at the mean. The gated input groups were already placed 30 ps ahead by
the group trim (``TOU_INPUT_ADVANCE``), but the trim can only make an
ungated leaf earlier by dropping delay buffers that are not there.
``cts_trunk.tcl`` now gives the ungated registers that capture from a pin
(through at most the pin's buffer) a third tap in each trunk slice, and the
tap balance and the trim place those taps and their leaves 30 ps ahead::

   [INFO FLW-0120] clock tap 5 at x 266.2 um: 924 sinks, 57 of them clock gates, 104 input registers
   [INFO FLW-0124] register tap tou_clock_input_tap_5: mean 479.4 ps at SS
   [INFO FLW-0124] register tap tou_clock_tap_5: mean 519.8 ps at SS
   [INFO FLW-0080] 36 register groups capture from the pins and are placed 30 ps ahead

Scan order by clock arrival
---------------------------

The second idea was that a shift link from a flop clocked earlier than the
next one loses its hold margin to that skew, so a script reordered each run
of chain neighbours on one leaf net by falling clock arrival at FF (1,848
runs, 6,837 scan inputs relinked). It changed nothing: the scan inputs took
1,782 hold buffers against 1,699, and the bank read registers' 609 against
597. Their links need the buffers with no skew at all: the scan input's hold
at FF plus the flow's 10 ps margin exceeds a flop's clock-to-output into a
short wire. The script is not taken over; a lower hold margin on shift links
alone would be the next thing to examine.

Gate copies parted at gaps
--------------------------

``gate_split.tcl`` halves a gate's sinks by count across their longer side.
Our own survey of the tree of ``main`` found 87 of 625 gate groups whose
registers span more than 40 um (width plus height), the worst 140 um (the
issue stage's skid gate, not split), and bank 1's read gate copy 11 clocking
eight registers in channel 0 and eight in channel 1, 70 um apart, 69.6 ps
behind the goal. The trial parts a group first wherever its sinks lie more
than 15 um apart along either side (``TOU_GATE_GAP``), and splits the skid
and span gates too. At placement, before the tree, that leaves 27 groups
over 40 um, the widest 60 um, in 734 gate copies.

Results
-------

.. list-table::
   :header-rows: 1

   * - After the tree (flow report, SS unless stated)
     - ``main`` (run 032)
     - input taps and scan order
     - input taps and gate gaps
   * - hold buffers (RSZ-0032)
     - 6,475
     - 5,762
     - 5,571
   * - response part data inputs (our count)
     - 1,015
     - 486
     -
   * - trim delay buffers, group means from the goal
     - 831, -18.7 to +69.6 ps
     - 949, -17.2 to +67.5 ps
     - 1,449, -18.3 to +23.3 ps
   * - register arrival spread, SS and FF
     - 117.6, 61.9 ps
     - 120.7, 65.9 ps
     - 63.4, 39.7 ps
   * - macro advance at FF
     - 66.1 to 79.2 ps
     - 65.3 to 80.3 ps
     - 67.1 to 74.9 ps
   * - setup WNS (TNS)
     - -22.3 ps (-39.3 ps)
     - -22.6 ps (-31.9 ps)
     - -75.9 ps (-669.7 ps)
   * - hold WNS at SS, at FF
     - +10.3, +9.4 ps
     - +13.3, -2.5 ps
     - +19.9, +5.1 ps

The input taps halve the response parts' hold buffers and leave setup as it
was; they are taken over. The gaps halve the register spread, and in our own
one-corner session at SS (placement parasitics, functional constraints) the
register standard deviation is 10.6 ps with no port register over 55.6 ps
(worst 46.7 ps). But setup at SS falls to -80.6 ps on the structural path
from ``l2_wr_req_ready`` to lane 0's write gate enable, which met by 1.3 ps
on ``main``'s tree::

   main:       clock network delay 547.6 ... rebuffer 60.5, rebuffer 66.3 ... slack 1.3
   gate gaps:  clock network delay 566.6 ... rebuffer 94.2, rebuffer 85.3 ... slack -80.6

The trim's goal moved 12 ps later (530.4 against 518.1 ps) with 600 more
delay buffers, and the input's budget counts from the later register mean
while the gate's own clock stayed at 415 ps; the lane's write gate copies
also lie further apart, so the enable's buffered net is longer.

The gap rule is taken over all the same, for what the global route showed
(run 034): a copy that spans two channels gets a long clock wire that the
router detours. On the density trial's route, bank 3's read gate copy 5
(82.8 x 41.0 um on ``main``'s tree) had a second buffer stage of 222.8 ps,
and its read registers came 250 ps after the register mean at SS (hold
-130.9 ps at SS and -161.0 ps at FF); on ``main``'s own route (run 033)
bank 1's read registers behind copy 28 (74.4 x 42.1 um) were clocked up to
about 150 ps after the register mean (hold -99.9 ps at SS). The cost falls
on the path from ``l2_wr_req_ready`` to the write gate enables, which the
plan already lists as structural (an RTL change), and on a trim goal that
drifts with the number of groups; both stay open.
