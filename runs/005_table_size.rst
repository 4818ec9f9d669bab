Table size against throughput
=============================

The table size ``ENTRIES`` is the main area lever, and the specification lets
it range from 16 to 32 with the hidden round trip scaling along (350 cycles at
24 entries). Cell counts came from the synthesis trials in run 001, about
1,840 cells per entry. Throughput came from the bench's workload run
(``+test=workload``) on copies of the RTL at commit ``060804b`` with only
``ENTRIES`` changed, each with the round trip that the bench derives for it
(350 x ``ENTRIES`` / 24, rounded down)::

   FIGURE rows_per_kcycle 979    FIGURE l2_latency_cycles 233   FIGURE entries 16
   FIGURE rows_per_kcycle 1006   FIGURE l2_latency_cycles 291   FIGURE entries 20
   FIGURE rows_per_kcycle 1020   FIGURE l2_latency_cycles 350   FIGURE entries 24

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Synthesized cells
     - Cells as placed (estimate)
     - Rows per kcycle
     - Round trip (cycles)
   * - 16
     - 51,487
     - about 55,000
     - 979
     - 233
   * - 20
     - not synthesized
     - about 64,000
     - 1,006
     - 291
   * - 24
     - 65,224
     - 72,327 (run 004)
     - 1,020
     - 350
   * - 32
     - 80,887
     - about 87,000
     - not run
     - 466

A slot carries 16 rows per life of about L + 26 cycles, so throughput is about
16 x ``ENTRIES`` / (L + 26) with L = 350 x ``ENTRIES`` / 24. The fixed 26
cycles weigh more on a small table: 16 entries cannot reach one row per cycle
at their 233-cycle round trip. At 20 entries the margin is 0.6 %, which two
more cycles of slot life (0.27 % each) would use up, and 291 cycles is just
short of the scaled 292. We keep ``ENTRIES`` = 24, the smallest size that
meets the throughput with margin, although it lands about 24,000 cells above
the planned 48,000. The count stays under the specification's ceiling of
96,000. No logic was added or removed to move the count.
