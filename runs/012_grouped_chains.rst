Scan chains by clock group, and a wider track reserve
======================================================

Commit ``850561c`` on the run 009 netlist (the stepped-line RTL), eight
threads, in a work area of its own: ``make place``, ``make cts``, then
global routing.

Scan chains by clock group
--------------------------

``scan_stitch.tcl`` now takes the flops behind each clock gate together
(52 clock groups), so a scan link seldom joins two branches of the tree::

   [INFO FLW-0035] 52 clock groups of scan flops
   [INFO FLW-0036] stitched 12285 scan flops into 16 chains of 767 to 768

Placed timing was unchanged (-122.0 ps at SS, ideal clocks, from -120.2).
After the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (by location)
     - This run (by group)
   * - endpoints missing hold before repair
     - 5,843
     - 1,583
   * - hold buffers
     - 9,890 (the 12 % cap)
     - 4,926
   * - hold WNS after repair, SS / FF (ps)
     - +6.3 / -17.4
     - +10.8 / +0.7
   * - setup WNS / TNS after repair, SS (ps)
     - -35.2 / -103
     - -37.8 / -133
   * - ``clk`` register spread, SS / FF (ps)
     - 77 / 51
     - 72 / 54
   * - macro advance at FF (ps)
     - 53.3 to 76.5
     - 52.6 to 80.9

Hold is met at both corners. The setup misses left are the clock gate enables
behind ``l2_wr_req_ready`` (-37.8 ps) and ``l2_rd_rsp_valid`` (-16.4 ps), the
stale answer counter's carry (-33.3 ps) and the store row ready (-10.3 ps),
read from the tree's database in a separate session at SS. The first three
are taken off in the RTL of commit ``2153600``.

The macro group search now aims at 70 ps and refuses a source more than 6 ps
late while another is on time. The group of ``g_bank[2]`` and ``g_bank[3]``
``u_sram_high_0`` (pair 3, south row, the far east end of the tree) still
lands at 52.6 and 53.0 ps: no ungated tree net within the 200 um reach is
early enough once the wire to the group is counted. Hold on the macro inputs
is met there (+50.9 ps at FF, all macros), so the miss costs no buffer, but
it stays below the plan's 60 ps.

Global route with a 10 % reserve above M3
------------------------------------------

``route_prepare.tcl`` keeps the platform's 25 % track reserve on M2 and M3
and lowers it to 10 % on M4 to M7. Pin access took 10.2 minutes. The router
still went into its extra iterations, with a sixth of run 011's overflow
after five (40 x 20 um tiles)::

   y\x     80   120   160   200   240   280   320
   120      3   101    31     0     0     0     0
   100     23   245   116     2     1     1     0
    80    136    96   456     0    16     0     6
    60    314    20   572     0   188     0    85
    40    242    18   376     0   146     0    82
    20     34     0    10     0    14     0     3

   total overflow 3,337 (run 011: 20,291), 98 % horizontal

The overflow now sits in the four pin channels (x 96 to 110, 177 to 190,
256 to 270 and 337 to 350 um) at the height of the macro pins. Each macro
has about 520 pins on the M4 edge that faces its channel, about 11 a micron,
so two facing columns bring 22 pins a micron into a 14 um channel whose M4
carries about 21 tracks a micron. Named nets in the overflow tiles are still
mostly the bank write buses (1,881) and the macro read data (673). The next
placement puts each bank write multiplexer, and the cells that feed only it,
into an inclusive region over its channel (``flow/scripts/bank_regions.tcl``,
run 013), so that the write buses run only from the channel to the pins.
