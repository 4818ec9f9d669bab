Clock tree and global route of the stepped-line netlist
========================================================

``make cts`` and then ``make final`` on the run 009 placement (commit
``03ba12c``, eight threads), with the tree settings of run 010 and hold
buffers capped at 12 % of the instances.

Clock tree
----------

The stage ran to its end in 27 minutes (setup repair 9.1 minutes)::

   [INFO RSZ-0046] Found 5843 endpoints with hold violations.
       final |  0 | 9890 | 0 | +2.0% | -19.146 | -727.187 | u_issue.load_step_base[39]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.
       final |  4 | 638 | 10 | 0 | 12 | +0.0% | -34.940 | -31490.7 | -102.9 | 6 | u_line_buffer.g_lanes\[0\].u_write_gate.u_cell/ENA

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - ``clk`` register mean
     - 435.1
     - 281.2
   * - ``clk`` register spread
     - 400.7 to 477.4 (77)
     - 258.3 to 309.2 (51)
   * - macro advance over the register mean
     - 64.7 to 98.9
     - 53.3 to 76.5
   * - hold on macro inputs
     - +121.4
     - +50.7
   * - setup WNS / TNS after repair
     - -35.2 / -103
     - +135.0
   * - hold WNS after repair
     - +6.3
     - -17.4

Hold repair used the whole cap, 9,890 buffers (2 % of the area), mostly on
scan links between clock branches and on input registers (run 010), and
left -17.4 ps at FF. Two macros, the pair of ``g_bank[2]`` and ``g_bank[3]``
``u_sram_high_0`` that share a group buffer, came out 53.3 and 53.5 ps ahead
at FF, under the 60 ps the plan asks; the other fourteen are at 62 to 77 ps.
The setup misses left are six clock gate enables behind ``l2_wr_req_ready``.

Global route
------------

Pin access took 12.7 minutes. The router then overflowed and went into its
30 extra iterations; the ninth started 40 minutes in, so the run was stopped.
The overflow map after five iterations, summed over 40 x 20 um tiles from the
router's congestion report (x across, y up; the macro rows lie below 94 um,
the bus band above)::

   y\x     80   120   160   200   240   280   320   360
   120     52  1233   546    19     5     6    10     0
   100    206  2223  1203    42    19    30     8     0
    80    348  1363  1648     8   151     5    39     0
    60    764   925  2084     7   624    72   464     0
    40    952   802  1830    23   744   166   568     3
    20    390    42   303     5   183    15    60     0

It is 95 % horizontal, and it lies over pairs 0 and 1 and their channels
(x 96 to 190 um), in the band above them, and in the channels of pairs 2 and
3. Of the named nets in the worst tiles, 4,626 of 5,177 entries are the bank
write buses (``u_line_buffer.bank_write_data``). The macros block M1 to M4,
so only M6 runs east to west over the macro field, and the platform keeps
25 % of every layer in reserve. The next global route keeps the reserve on
M2 and M3, for pin access, and lowers it to 10 % on M4 to M7 (run 012).
