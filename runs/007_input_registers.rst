Input registers on the L2 answers and readies
=============================================

Run 004 missed placed setup by 136 ps, and every failing path began at an L2
input pin. The response tag was decoded against all 24 slots straight from the
pin, and the write-request ready advanced the write queue and marked rows as
sent in the cycle it arrived::

   -136.0  11 levels  l2_rd_rsp_tag[5]  ->  u_release.response_awaited[*]
   -129.1  10 levels  l2_wr_req_ready   ->  u_line_buffer.write_entry_*
    -28.5   9 levels  l2_wr_req_ready   ->  u_release.g_slot[17].awaited[*]

The port budget leaves 511 ps of the 1,111 ps cycle, the wire from the
north-east pins took about 100 ps of it, and the decode about 480 ps.

Fix
---

The answers are now registered at the pins with no decode, and the tag
decode, slot match and row check run in cycle 1 from flops, still ahead of the
completion register and the bank write enable. A hit completes its slot when
at most one row was left, which is worked out from flops, so the late hit
passes only the last gates before the completion flag. The request transfers
are registered and mark rows as awaited a cycle later, and the read queues
shift one cycle after a pop. The readies now reach only their output register,
its clock gate and a few flops. The latency runs still measure 4 and 6 cycles
and the workload still moves 1,020 rows per kcycle.

The run used the committed flow (``make place`` with three threads, in a
separate build folder) on the RTL of commit ``cea6e62``, and timing was taken
with ``flow/scripts/report_timing.tcl``::

   Setup at SS
   wns max 0.00
   worst slack max 11.60
   Hold at SS
   worst slack min 6.13
   11.6  18  u_release.response_tag[7]  ->  u_axi_regs.event_count[1][27]
   14.3  17  u_issue.store_step_stride[2]  ->  u_line_buffer.write_entry_addr[33]
   14.8  18  u_intake.new_valid  ->  u_line_buffer.store_ready_q

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - This run
   * - Setup WNS at SS, ideal clocks (ps)
     - -136.0
     - +11.6
   * - Setup TNS (ps)
     - -20,353
     - 0
   * - Hold at SS (ps)
     - +4.1
     - +6.1
   * - Synthesized cells, with macros
     - 67,185
     - 67,583
   * - Flops
     - 12,170
     - 12,151
   * - Cell area after scan (um2)
     - 9,837.7
     - 9,962.2
   * - Core (um)
     - 381.40 x 125.28
     - 383.67 x 125.28

What is still close
-------------------

The worst path is the stale-answer count into ``STALE_COUNT``, whose 32-bit
carry chain follows the stale decision. The answer registers sit at the
north-east pins, so about 145 ps of wire lies on every cycle-1 answer path.
These figures use ideal clocks. With the macro clock 110 ps early, the answer
to ``ce_in`` path drops from +115 ps to about +5 ps and bank arbitration to
``ce_in`` from +92 ps to about -18 ps, by estimate, which the clock tree runs
must confirm.
