Global route on 20 um channels
==============================

``make grt`` on the clock tree of run 020 (20 um pin channels, commit
``ba14999``, six threads), the flow's own global route step with 30 extra
iterations at most and the clock nets' non-default rule taken off first.

Routing
-------

The overflow fell at every report and was gone after 21 extra iterations::

   iteration      5      10     15     20     21
   overflow   1,145     322     19      2      0

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              636689        334955           52.61%             0 /  0 /  0
   M3              865067        465719           53.84%             0 /  0 /  0
   M4              758233        393973           51.96%             0 /  0 /  0
   M5             1034734        447200           43.22%             0 /  0 /  0
   M6             1120424        503892           44.97%             0 /  0 /  0
   M7             1136066        240877           21.20%             0 /  0 /  0
   Total          5551213       2386616           42.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1590786 um
   [INFO GRT-0303] Global routing runtime = 01:00:11

The last overflow sat over the west macro of pair 1, beside its channel, on
the bank write buses, as in run 019. The route after repair_design (912
buffers for 427 slew misses, 15 minutes) stayed clean in its incremental
pass (7 minutes).

Timing at global route
----------------------

With global route parasitics, setup repair took WNS from −103.2 to −53.6 ps
and left 11 endpoints (TNS −258 ps), the worst on ``scan_out[13]`` and the
L2 write gate enables::

   final |  20 | 635 | 54 | 4 | 65 | +0.0% | -53.588 | -35510.4 | -258.3 | 11 | scan_out[13]

Hold repair then found 3,632 endpoints short, by up to 260 ps, all on the
read registers behind the banks' read gates (``read_data``)::

   [INFO RSZ-0046] Found 3632 endpoints with hold violations.
       0 | 0 | 0 | 0 | +0.0% | -259.967 | -94525.289 | u_line_buffer.g_bank[1].u_bank.read_data[194]$_DFF_P_/D

It added about three buffers an iteration, so the step was stopped after 30
minutes of hold repair, before it wrote a database.

Cause
-----

Each bank's read gate clocks 512 read registers in two channels about
160 um apart, so its subtree is five buffers deep and its registers come out
at the late end of the tree. After the tree, with placement parasitics, the
macro clock is 223 ps ahead of ``read_data[194]`` at the fast corner and the
read path (the macro's 196 ps clock-to-output at the early derate) keeps
16 ps of hold::

   287.3 ^ u_line_buffer.g_bank[1].u_bank.u_sram_low_1.u_macro/clk
   483.5 v u_line_buffer.g_bank[1].u_bank.u_sram_low_1.u_macro/rd_out[194]
   510.2 ^ u_line_buffer.g_bank[1].u_bank.read_data[194]$_DFF_P_/CLK
    16.1   slack (MET)

The deep read subtrees then lose far more with global route parasitics
than the two macro clock buffers do. The macro clock advance was set for the
macros' input hold, against the register mean. The read registers are the
macros' own capture registers, so they need the advance against their own
arrival, which the tree does not give.

Next
----

Copy the read gates by place as run 020 does for the L2 write gates, so that
each copy clocks one channel's registers at leaf level near the register
mean, and judge hold at global route before detailed routing. Detailed
routing, the ECO, GDS and the whole sign-off run have not been run.
