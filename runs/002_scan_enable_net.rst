Global placement stalls on the scan enable net
==============================================

The first placement of the real netlist stopped making progress inside
timing-driven global placement. After 264 Nesterov iterations the placer
calls repair_design, and its progress table stayed at the first line for more
than 20 minutes::

   [INFO GPL-0101]    Iter: 264, overflow: 0.633, keep resizer changes at: 1, HPWL: 887195417
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     62216

A stack sample showed ``rsz::RepairDesign::repairNet`` calling
``EstimateParasitics::updateParasitics`` and ``reduceToPi`` on one net. The
only signal net of that size was ``scan_en``: scan replacement had tied the SE
pin of every scan flop to it, 10,602 pins in all. The resizer estimates the
whole net again after each buffer it adds, so the cost grows with the square
of the fan-out. The next largest signal net was ``clk`` (2,470 pins), which
repair skips.

Fix
---

Scan replacement now leaves SE and SI open. The stitching hook after global
placement connects them: it walks the flops in chain order and hangs every 32
of them on a ``BUFx4_ASAP7_75t_L`` placed next to the middle flop, with the
buffer inputs on ``scan_en``. Resizing then starts from a tree of one
buffer per 32 flops (381 for 12,170 flops).

.. list-table::
   :header-rows: 1

   * - Run
     - Largest repaired signal net
     - Timing-driven repair, first pass
   * - before
     - ``scan_en``, 10,602 pins
     - not finished after 20 min, run stopped
   * - after
     - 513 pins (a bank read clock, skipped as a clock)
     - finished, 12,566 buffers; the whole step took 694 s

Not checked here: the scan enable tree's own timing. It is timed in the flow
SDC, where ``scan_en`` is free with a 500 ps budget, and it is held constant
in both sign-off modes.
