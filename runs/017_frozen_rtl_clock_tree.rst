Clock tree of the frozen RTL
============================

``make cts`` on the repaired placement of run 016 (commit ``e0601e9``, eight
threads). The stage took 22 minutes::

   [INFO FLW-0052] axi_clk registers 238.7 ps behind clk, 19 delay buffers of 24.9 ps, 10 dropped
   [INFO FLW-0052] axi_clk registers 6.9 ps behind clk, 7 delay buffers of 25.8 ps, 0 dropped
   [INFO RSZ-0046] Found 1643 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6740 hold buffers.
   [INFO RSZ-0094] Found 123 endpoints with setup violations.
       final |  8 | 369 | 6 | 0 | 8 | +0.0% | -96.141 | -32597.8 | -163.1 | 3 | u_line_buffer.g_lanes\[0\].u_write_gate.u_cell/ENA

Figures from ``cts_report.tcl`` (ps, arrivals midway between early and
late):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (RTL before the freeze)
     - This run
   * - ``clk`` register mean, SS / FF
     - 435.4 / 281.5
     - 484.2 / 311.0
   * - ``clk`` register spread, SS / FF
     - 72 / 54
     - 100 / 78
   * - ``axi_clk`` register mean, SS
     - 446.2
     - 491.0
   * - macro advance over the register mean, SS
     - 63.6 to 98.8
     - 80.0 to 103.5
   * - macro advance over the register mean, FF
     - 52.6 to 80.9
     - 66.7 to 76.7
   * - hold on macro inputs, SS / FF
     - +129.8 / +50.9
     - +91.0 / +33.0
   * - hold WNS, SS / FF
     - +10.8 / +0.7
     - +12.4 / +6.7
   * - hold buffers
     - 4,926
     - 6,740
   * - setup WNS / TNS at SS
     - -37.8 / -133
     - -95.5 / -163

All sixteen macros are now at least 60 ps ahead of the register mean at FF,
and hold is met at both corners. Three setup endpoints are left, all clock
gate enables behind ``l2_wr_req_ready`` (``g_lanes[0].u_write_gate`` at
-96.1 ps). The tree is 49 ps deeper at SS than in run 012, so the gate's
clock pin runs further ahead of the registers, and the 600 ps that the L2
port keeps outside leaves too little for the pin, the pop logic and the wire
to the gate. The other input registers' hold made up most of the extra hold
buffers, since the register spread grew to 100 ps. Moving the ready to data
inputs cost more (run 013); placing the write gates next to the L2 pins is
the change we would try next. The tree was not routed (run 015).
