Clean-checkout CI run
=====================

``.ci/run`` ran on a fresh clone of commit ``cea6e62`` with an empty home
folder, as CI does. It passed in 37 minutes: the sign-off tool's lock, design,
bench, coverage and mutants groups (3.5 minutes), the flow through detailed
placement with eight threads, the floorplan check and its broken copy, the
early sign-off run, and the four-state, scan and Vt checks with their failing
inputs::

   PASS  bench        14 of 14 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 200 s
   ok   utilization of the base netlist 42.99 % (9871 um2 over 22959 um2)
   ok   core 381.996 x 125.280 um, aspect 3.05
   ok   control region density 33.3 % (at most 55 %)
   ok   scan: 16 chains of 759 to 760 flops, linked, no synchronizer first stage at an end
   PASS  sdc          20 of 20 items passed, 178 s
   SCAN PASS: 16 chains, 12151 flops, 759 to 760 long, 2496 shifts
   VT PASS: SLVT on 3865 of 72702 cells (5.3 %), limit 35 %

Placed timing of that database at the slow corner with ideal clocks, from
``flow/scripts/report_timing.tcl``::

   wns max -215.85
   tns max -6896.46
   worst slack min 4.33
   -215.8  23  u_issue.load_step_stride[2]  ->  u_issue.l2_rd_req_addr[41]
   -215.5  23  u_issue.load_step_stride[2]  ->  u_issue.load_step_base[41]
   -195.2  23  u_issue.load_step_stride[2]  ->  u_issue.next_line[41]

Run 007 placed the same RTL with three threads and met setup by 11.6 ps, with
the store side of the same step adder at +14.3 ps and 17 levels. With the
flow's pinned eight threads the load side came out at 23 levels and missed by
216 ps. The step adds the stride to a slot's next-row line and feeds the read
request address through the bypass for a slot picked twice in a row, so the
42-bit carry and the bypass select share one cycle with only the adder's own
margin. Placement only decides whether the adder's structure survives repair.
The fix belongs in the RTL: take the bypass off the carry path, for example
by keeping both the line and the line plus one stride per picked slot. That
and a new placement are the next work. The placed database at eight threads
is the one the flow rebuilds, so -216 ps is the figure that stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (3 threads)
     - This run (8 threads)
   * - Setup WNS at SS (ps)
     - +11.6
     - -215.9
   * - Setup TNS (ps)
     - 0
     - -6,896
   * - Hold at SS (ps)
     - +6.1
     - +4.3
   * - Utilization, base netlist / placed
     - 43.00 % / not taken
     - 42.99 % / 45.67 %
   * - Cells placed, without macros, taps and end caps
     - not taken
     - 72,702
