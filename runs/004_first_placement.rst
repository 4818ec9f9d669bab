First complete placement
========================

This is the first run from synthesis to detailed placement with every fix
above in place (``make ci-flow``, eight threads). The netlist is the fourth RTL
revision at ``ENTRIES`` = 24, and its outline is derived in run 001.

.. image:: tou_placed.png

Macros are grey, flops red, other logic blue and buffers green. The control
region at the west end holds its units in the northern two thirds, the bus
band runs along the north edge, and each pin channel is filled from end to
end. ``make picture`` draws it from ``3_place.odb``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (without macros)
     - 67,169
   * - scan flops (all flops replaced)
     - 12,170
   * - cells as placed (without macros, taps and end caps)
     - 72,327
   * - taps and end caps
     - 4,955
   * - utilization of the base netlist / as placed
     - 42.99 % / 45.14 %
   * - control region density (55 % at most)
     - 37.2 %
   * - scan chains
     - 16, of 760 and 761 flops
   * - setup WNS / TNS at SS
     - -136.0 ps / -20,353 ps
   * - setup WNS between registers at SS
     - +21.3 ps
   * - hold WNS at SS
     - +4.1 ps

Timing is taken by ``make timing-place``: the sign-off SDC (``tou_func.sdc``),
SS Liberty at 0.63 V and 100 C, placement parasitics, ideal clocks, 35 ps of
setup uncertainty, 5 % derates and 10 % on the SRAM, whose Liberty is typical
only (so the SRAM figures are estimates). The placement buffers came from the
placer's timing-driven repair (2,810 and 538 buffers in its two passes) and
from resizing (67). Detailed placement took 125 s.

Stage times, from the flow's own log::

   1_synth                           32            832
   2_1_floorplan                     48           1068
   2_2_floorplan_macro               26            774
   2_3_floorplan_tapcell             30            737
   2_4_floorplan_pdn                 37            822
   3_3_place_gp                     680           1455
   3_4_place_resized                113           1263
   3_5_place_dp                     125           1270

Yosys itself adds about 4 minutes before ``1_synth``. The whole ``make
ci-flow`` took about 33 minutes: 26 to the end of the placement check, then
the broken-copy check and the early sign-off run.

Worst paths
-----------

Every failing endpoint starts at an L2 input pin. Register-to-register paths
meet at SS, the closest by 21.3 ps (a dependency matrix bit to
``u_line_buffer.store_ready_q``, 18 levels).

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - Start
     - End
     - In RTL terms
   * - -136.0
     - 11
     - ``l2_rd_rsp_tag[5]``
     - ``u_release.response_awaited[*]``
     - the read response tag is decoded against every slot's awaited rows
       straight from the pin, in the cycle it arrives
   * - -129.1
     - 10
     - ``l2_wr_req_ready``
     - ``u_line_buffer.write_entry_byte_first[*]``, ``write_entry_addr[*]``,
       ``write_entry_parity[*]``, ``write_entry_tag[*]``
     - the write request ready input advances the write request queue in
       the line buffer through the same cycle's select logic
   * - -28.5
     - 9
     - ``l2_wr_req_ready``
     - ``u_release.g_slot[17].awaited[*]``
     - the same ready input also marks rows as sent in the release counters

Of the 1,183.7 ps arrival at ``response_awaited[1]``, 600 ps is the port
budget and 103.5 ps the wire from the pin to its input buffer; the other
480 ps is the decode::

   600.0  600.0 ^ input external delay
   103.5  703.5 ^ l2_rd_rsp_tag[5] (in)
    75.8  779.3 ^ input646/Y (BUFx2_ASAP7_75t_L)
   ...
    12.7 1183.7 ^ _082827_/Y (INVx1_ASAP7_75t_R)
               -136.0   slack (VIOLATED)

Both inputs want a register next to their pins before any decode, as the
plan's pipeline has for the response path ("input register" in cycle 0). That
is an RTL change and is left to the RTL owners.

Checks
------

``check_floorplan.tcl`` passed on this database (utilization, outline,
macro pairs and mirroring, halos, control region density, pin sides and
north order, 16 linked chains with no synchronizer first stage at an end, the
scan enable of every flop, supplies and the M8 and M9 power layers). On the
copy with one macro turned back to R0 it failed as it should::

   FAIL macro u_line_buffer.g_bank\[0\].u_bank.u_sram_high_0.u_macro is R0, expected MY in pair 2 column 0

Early sign-off
--------------

``signoff run signoff/tou.toml --early`` on the same database, with the
committed SDC files, passed lock, placement (taps on all 72,327 cells),
exceptions and constrained, and failed sdc::

   FAIL  sdc          16 of 20 items passed, 207 s
         fail input_delay/func: axi_clk_phase: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS); scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.1] ns as written at SS)
         fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.1] ns as written at SS)
         fail input_delay/shift: axi_clk_phase, dsp_base[0], dsp_base[10] and 1214 more: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns as written at SS)
         fail output_delay/shift: dsp_done_error, dsp_done_tag[0], dsp_done_tag[1] and 1270 more: no [[timing.port]] gives output_ns (the SDC has [0, 3] ns as written at SS)

The budgets themselves are needed: without them the constrained check fails
on the same ports (it did, in a trial with scan_in left without a delay and
scan_out under a false path). What is missing is a ``[[timing.port]]`` entry
in the sign-off configuration for each of them: ``axi_clk_phase`` in the
functional mode (0 to 0.5 ns), the scan ports in the functional mode (0 to
0.1 ns) and every port in the shift mode (0 to 3 ns). Until those entries
exist, ``make ci-flow`` fails at this step.

Not run or not checked
----------------------

* Global routing, so congestion at the channel mouths is not measured yet.
* The clock tree. Hold and the macro clock advance are untimed until then.
* The shift mode's timing, which the flow does not time: the flow SDC is the
  functional mode with the scan controls free.
* IR drop and the grid's sizing for 1.6 W/mm2; only connectivity was checked.
* The sdc check of the early sign-off run, as above.
* This database was placed with a flow SDC that left ``scan_in`` to the flow
  wrapper and put ``scan_out`` under a false path. The committed SDC gives
  both a 100 ps budget instead; the timing above was taken again with it
  (hold moved from +7.1 to +4.1 ps, setup did not change), but the flow was
  not run again with it.
