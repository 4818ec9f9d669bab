Placement of the frozen RTL
===========================

Commit ``588319d`` (the RTL freeze), ``make place`` with eight threads, then
``make timing-place``, ``make check-floorplan``, ``make check-vt`` and
``make check-util``. The depth is now rounded down to the 2.16 um step, the
read response register is ungated, the stale count is registered once more,
and the scan chains are stitched by clock group::

   ok   utilization of the base netlist 42.99 % (9981 um2 over 23216 um2)
   info placed utilization 45.27 % (10510 um2)
   ok   core 384.048 x 125.280 um, aspect 3.07
   info control region 62.0 um wide, bus band 31.0 um deep
   ok   control region density 36.7 % (at most 55 %)
   ok   scan: 16 chains of 767 to 768 flops, linked, no synchronizer first stage at an end
   VT PASS: SLVT on 4218 of 72581 cells (5.8 %), limit 35 %
   UTILIZATION PASS: 45.27 %, limit 47 %

   wns max -147.04
   tns max -771.25
   worst slack min 6.63
   -147.0  17  u_release.response_tag[3]      ->  g_bank[2].u_bank.u_sram_high_0.u_macro/ce_in
   -114.9  21  u_entry_table.g_slot[6].rows[1] ->  u_delivery.deliver_tag[0]

The worst paths with ideal clocks are the answer's tag check into the macro
enables, which the macros' early clock will make harder, and the delivery
pick. Run 012, on the netlist before the freeze, went from -122 ps placed to
-37.8 ps after the tree's repair. The synthesized netlist has 67,445 cells
(``signoff --only size``) and passes the bench from every start
(``signoff --only gatesim``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - Setup WNS / TNS at SS, ideal clocks (ps)
     - -120.2 / -1,084
     - -147.0 / -771
   * - Hold at SS (ps)
     - +6.2
     - +6.6
   * - Core
     - 384.97 x 125.28 um
     - 384.05 x 125.28 um
   * - Utilization, base / placed
     - 43.00 % / 45.56 %
     - 42.99 % / 45.27 %
   * - Control region width and density
     - 62.9 um, 37.8 %
     - 62.0 um, 36.7 %
   * - Cells placed (Vt count), SLVT share
     - 74,612, 4.7 %
     - 72,581, 5.8 %
