Clock tree with macro taps and free scan enable
===============================================

A second clock tree on the run 008 placement (the netlist before the stepped
line register), in a work area of its own with four threads, to try the
changes that run 006 called for before the new netlist was placed:

* The flow SDC no longer gives ``scan_en`` and ``scan_mode`` a setup budget.
  Neither sign-off mode times a change of them (the functional mode holds
  them at 0, the shift mode at 1), so the 500 ps budget had only kept setup
  repair working on 12,000 SE pins.
* Hold between ``clk`` and ``axi_clk`` is left out of the flow and left to
  sign-off, which times one corner at a time. With both corners loaded,
  ``axi_clk`` took the slow latency up to its gate at FF.
* Each macro group's clock buffer is fed by a second buffer at the source
  net's driver, so the wire of up to 200 um to the group hangs on that tap
  and not on a tree net that also clocks registers. The advance goal at FF
  went from 75 to 66 ps.

What the tool said::

   [INFO FLW-0052] axi_clk registers 278.3 ps behind clk, 20 delay buffers of 24.4 ps, 11 dropped
   [INFO FLW-0052] axi_clk registers 64.7 ps behind clk, 9 delay buffers of 24.6 ps, 3 dropped
   [INFO FLW-0052] axi_clk registers 6.8 ps behind clk, 6 delay buffers of 24.7 ps, 0 dropped
   [INFO RSZ-0046] Found 5811 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1636 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO RSZ-0094] Found 635 endpoints with setup violations.
       final |  9 | 665 | 7 | 0 | 8 | +0.0% | -63.080 | -32104.9 | -278.7 | 8 | u_line_buffer.u_write_meta_gate.u_cell/ENA

The stage ran to its end for the first time (25.6 minutes at four threads;
setup repair 7.6 minutes). Figures from ``cts_report.tcl`` (ps, arrivals
midway between early and late):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - This run
   * - ``clk`` register mean, SS / FF
     - 486.0 / 311.6
     - 469.8 / 304.4
   * - ``clk`` register spread, SS
     - 439.9 to 644.0 (204)
     - 429.6 to 528.4 (99)
   * - ``clk`` register spread, FF
     - 281.3 to 412.1 (131)
     - 273.2 to 344.7 (72)
   * - ``axi_clk`` register mean, SS
     - 484.6
     - 475.7
   * - macro advance over the register mean, SS
     - 93.2 to 182.0
     - 75.6 to 93.4
   * - macro advance over the register mean, FF
     - 64.4 to 111.7
     - 66.1 to 81.3
   * - hold on macro inputs, SS / FF
     - +117.3 / +49.7
     - +102.9 / +42.9
   * - setup WNS after repair, SS
     - not reached
     - -63.5 (8 endpoints, TNS -280)
   * - hold WNS after the 2 % buffer cap, SS / FF
     - -281.4 at FF
     - -69.6 / -56.1

The taps halved the register spread, and the advance now sits in a 15 ps
band at FF. The clock gate enables are the setup misses that repair could
not mend: a gate's clock pin is ahead of its registers by its own subtree,
and ``u_write_meta_gate`` takes ``l2_wr_req_ready`` from a pin budgeted at
600 ps of the cycle.

Hold misses left after the cap, read from the tree's database in a separate
session with both corners and the flow SDC:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - SS
     - FF
   * - scan input (SI) of a flop, from the previous flop of its chain
     - 1,434
     - 2,618
   * - data input behind an input port
     - 833
     - 1,145
   * - other
     - 9
     - 49

Most misses are scan links between flops on different clock branches (for
example from ``g_lanes[2].response_part`` to ``g_lanes[2].write_part``,
-69.6 ps at SS), since the chains were stitched by location alone. The rest
are input registers behind late gated branches, against the zero minimum
input delay of the port budgets. Stitching each clock gate's flops together
is the next change (run 012); the input registers keep their hold buffers.

Not run: global routing of this tree was started and stopped during its
overflow iterations, once the new netlist's tree was ready to be routed.
