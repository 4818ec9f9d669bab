Stepped line register
=====================

Run 008 missed placed setup at the slow corner by 216 ps on the load side of
the next-row step adder (``u_issue.load_step_stride`` to
``u_issue.l2_rd_req_addr``, 23 levels). The adder's 42-bit sum went to the
request, skid and step registers through the bypass for a slot picked twice
in a row, and to the write port of all 24 slots' next-row lines, so each sum
bit drove 26 loads spread over the control region.

Fix (``rtl/tou_issue.sv``): the stepped line goes into a register and reaches
the slot's next-row line one cycle later. A slot picked again in that cycle
takes the line from the register, so formation now has two bypasses, the
adder for a pick in the next cycle and the register for a pick two cycles
after. The adder drives four registers a bit. A slot allocated in the step
cycle drops the registered line, and the RTL asserts that no step or stepped
line meets an allocation of its slot. The store side got the same change.
The bench passed unchanged (1,020 rows per kcycle at a 350-cycle round trip,
load latency 4 and store latency 6 cycles), and 134 flops were added.

Placement with the flow's eight threads (``make place``, then
``make timing-place``)::

   wns max -120.22
   tns max -1084.38
   worst slack min 6.24
   -120.2  23  u_release.done[3]            ->  u_line_buffer.store_ready_q
    -92.9  23  u_release.ack_tag[7]         ->  u_axi_regs.event_count[1][30]
    -50.3  22  u_delivery.rows_read[0]      ->  u_delivery.deliver_row[2]

The step adder no longer appears among the 40 worst endpoints. The worst path
is now the store row ready, which runs from a completion through readiness,
the store picker and the next cycle's drain banks (23 levels), then the stale
answer counter's carry (``STALE_COUNT``) and the delivery row count. Run 007
placed the same readiness and counter paths with positive slack, so they sit
near the edge and move with placement; the timing repair after the clock tree
has closed such paths before (run 010).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - This run
   * - Setup WNS at SS, ideal clocks (ps)
     - -215.9
     - -120.2
   * - Setup TNS (ps)
     - -6,896
     - -1,084
   * - Hold at SS (ps)
     - +4.3
     - +6.2
   * - Flops, in 16 chains
     - 12,151, 759 to 760
     - 12,285, 767 to 768
   * - Utilization, base / placed
     - 42.99 % / 45.67 %
     - 43.00 % / 45.56 %
   * - Core
     - 382.0 x 125.28 um
     - 384.97 x 125.28 um
   * - SLVT share of cells
     - 5.3 %
     - 4.7 %
