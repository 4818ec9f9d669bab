L2 write gates and input port buffers
=====================================

After the tree of run 017 the worst setup paths all ran from
``l2_wr_req_ready`` to the enables of the L2 write gates, −95.5 ps at SS::

   600.0 1187.7 v input external delay
    23.8  111.3   83.4 1271.1 v l2_wr_req_ready (in)
     1.6   19.0   39.4 1310.5 v input663/Y (BUFx12f_ASAP7_75t_SL)
   ...
   110.5   35.9 1464.8 v u_line_buffer.g_lanes[0].u_write_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
                 1439.6 ^ u_line_buffer.g_lanes[0].u_write_gate.u_cell/CLK
          -55.3 1349.4   library setup time
                -115.4   slack (VIOLATED)      (our own report, flow SDC)

Two things cost time. The port's buffer had been pulled towards its loads,
so the sign-off driver (a BUFx2) drove 23.8 fF of wire and took 83 ps. And
the gate of lane group 0 clocks 128 registers, so the tree put its clock pin
about 150 ps ahead of the register mean, and the enable had that much less
time after crossing the die from the east end of the north edge.

Fix
---

Both are flow steps on the placed netlist, in the clock tree stage:

* ``gate_split.tcl`` (before the tree) copies each L2 write data and address
  gate so that no copy clocks more than 16 registers, grouped from west to
  east, with the copy placed among its registers. The copies share the
  original's enable, test enable and clock. 35 copies were made.
* ``port_buffers.tcl`` (after the tree, before timing repair) moves every
  input port buffer that lies more than 10 um from its pin next to the pin,
  and the detailed placer legalizes it there. 394 buffers were moved.

Result on the 20 um channel floorplan of run 019, ``make cts`` with six
threads:

.. list-table::
   :header-rows: 1

   * - After the tree (ps)
     - Run 017
     - This run
   * - setup WNS at SS
     - −95.5
     - −41.4
   * - setup TNS at SS
     - −162.6
     - −254.3
   * - hold WNS at SS and FF
     - +12.4, +6.7
     - +10.3, +5.9
   * - clk mean at SS and FF
     - 484.2, 311.0
     - 478.5, 315.9
   * - register spread at SS and FF
     - 99.7, 78.1
     - 170.8, 95.8
   * - macro advance at FF
     - 66.7 to 76.7
     - 64.7 to 81.4
   * - hold at FF on macro inputs
     - +33.0
     - +50.4
   * - hold buffers
     - 6,740
     - 6,410

The port's own delay is now 7.5 ps. The worst path is still the enable of a
lane group 0 gate copy (−50.9 ps in our report): the enable takes 240 ps to
cross about 300 um from the pin, and the copy's clock pin still arrives
about 90 ps ahead of the register mean. A few write queue address registers
(``write_entry_addr``) follow at −10 to −17 ps. The spread of register
arrivals grew from 100 to 171 ps at SS, which the sign-off clock check on
port registers will judge.
