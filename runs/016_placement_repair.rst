Timing repair after placement
=============================

Placement in the flow repairs only slew and load, so the frozen RTL placed at
-147 ps at SS with ideal clocks (run 014), while the repair after the tree has
closed such paths before (run 012). The flow has an optional repair step on
the placed database (``do-3_6_place_repair_timing``), which the Makefile now
runs after detailed placement, taking its result as ``3_place.odb``. It
repairs both corners with the flow SDC::

   [INFO RSZ-0094] Found 15 endpoints with setup violations.
       final |  2 | 65 | 1 | 0 | 2 | +0.0% | 0.210 | -20000.0 | 0.0 | 0 | u_line_buffer.g_bank\[2\].u_bank.u_sram_high_0.u_macro/ce_in
   [INFO RSZ-0046] Found 50 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   Took 71 seconds: repair_timing -repair_tns 100

It removed two buffers, inserted one, resized 65 cells (57 of them to a faster
threshold voltage) and added 50 hold buffers. ``make timing-place`` with the
functional SDC at SS alone::

   wns max -4.93
   tns max -5.56
   worst slack min 6.63
   -4.9  19  u_release.response_tag[2]         ->  g_bank[2].u_bank.u_sram_high_0.u_macro/ce_in
   -0.6  23  u_entry_table.g_slot[14].rows[4]  ->  u_line_buffer.store_ready_q

The first version of the stage left the 51 new cells' supply pins open, and
``make check-floorplan`` failed on them ("102 supply pins unconnected"). The
step now ends with ``connect_supplies.tcl``, as detailed placement does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - This run
   * - Setup WNS / TNS at SS, ideal clocks (ps)
     - -147.0 / -771
     - -4.9 / -5.6
   * - Hold at SS (ps)
     - +6.6
     - +6.6
   * - Utilization as placed
     - 45.27 %
     - 45.29 %
   * - Cells placed (Vt count), SLVT share
     - 72,581, 5.8 %
     - 72,630, 5.9 %

The placed database is now within 5 ps of the 1,111 ps period at the slow
corner.
