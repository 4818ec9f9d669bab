Write ready on data inputs, and channel regions
===============================================

Two changes were tried on top of run 012 and both were taken back.

*RTL of commit 2153600.* After the tree of run 012 the gates enabled from
``l2_wr_req_ready`` (L2 write data, address, tag and byte enables) missed
setup by 38 ps and the gates enabled from ``l2_rd_rsp_valid`` by 16 ps, since
a gate's clock pin runs ahead of its registers by its own subtree and the L2
pins keep 600 ps of the cycle outside. The write registers' gates were opened
whenever a row was ready at the queue head, with the ready on each register's
data input, the response register was left ungated, and the stale answer
count was registered once more.

*Channel regions (commit b79bb81).* To take the bank write buses off the
macro field, each bank write multiplexer and the cells that feed only it
(4,096 cells) were put in an inclusive region over its pin channel for global
placement. With the regions in place the detailed placer had not finished
after 15 minutes, against 2 minutes without, so the regions were removed
before detailed placement (35 s in a trial on the same database).

Placement with eight threads, then ``make timing-place`` and
``make check-floorplan``::

   run 013a (nearer step):  wns max -219.03   tns max -31437.81
     ok   core 379.458 x 127.440 um, aspect 2.98
     FAIL control region density 55.1 %, above 55 %
   run 013b (depth rounded down, commit 096b74a):  wns max -328.68   tns max -95694.81
     ok   core 385.992 x 125.280 um, aspect 3.08
     info placed utilization 48.24 % (11316 um2)
     FAIL control region density 60.0 %, above 55 %
     -328.7  10  l2_wr_req_ready  ->  u_line_buffer.g_lanes[1].write_part[16]

The ready now reached about 580 data inputs across all four lane groups, and
placement buffered it as one long net from the east end of the north edge:
every write data register failed, by up to 329 ps. The regions filled the
channels with the multiplexers and pushed the channel's other logic into the
band and the control region. Cell area in the control region, run 012
against run 013b (um\ :sup:`2`):

.. list-table::
   :header-rows: 1

   * - Cells
     - Run 012
     - Run 013b
   * - ``u_line_buffer``
     - 42
     - 389
   * - ``u_issue``
     - 4
     - 186
   * - unnamed logic
     - 1,426
     - 2,179
   * - placement buffers
     - 85
     - 266

Commit 588319d takes both back: the write registers are gated on the pop
again, and the regions are gone. It keeps the ungated response register, the
registered stale count and the depth rounded down, which keeps the control
region at least as wide as planned. The bench passed on each RTL, with 30 of
30 and 20 of 20 mutants caught. The horizontal overflow in the pin channels
(run 012) is not solved.
