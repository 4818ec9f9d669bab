// AXI4-Lite master
`timescale 1ns/1ps

module tou_axi_master
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;
(
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  axi_transaction write_open;
  axi_transaction read_open;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit write_addressed = 1'b0;
  bit read_addressed = 1'b0;
  bit aborted = 1'b0;

  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;

  initial begin
    write_open = null;
    read_open = null;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  // Transfers at an axi_clk edge
  task automatic sample();
    if (checking && axi_in_reset) begin
      if (aborted && (last_bvalid && !last_bready || last_rvalid && !last_rready))
        axi_valids_at_reset++;
      aborted = 1'b0;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("register port offers a transfer while its reset is asserted");
    end else if (checking) begin
      if (last_bvalid && !last_bready && !(s_axi_bvalid && s_axi_bresp == last_bresp))
        fail("s_axi_bvalid fell or changed before s_axi_bready");
      if (last_rvalid && !last_rready && !(s_axi_rvalid && s_axi_rdata == last_rdata && s_axi_rresp == last_rresp))
        fail("s_axi_rvalid fell or its payload changed before s_axi_rready");
      if (s_axi_awready != s_axi_wready)
        fail("s_axi_awready and s_axi_wready are not raised together");

      // responses
      if (s_axi_bvalid && !aborted && !write_addressed)
        fail("write response with no write open");
      if (s_axi_bvalid && s_axi_bready && write_addressed) begin
        if (s_axi_bresp != 2'b00)
          fail($sformatf("write to %h answered with bresp %0d", write_open.address, s_axi_bresp));
        write_open.answer_cycle = cycle;
        write_open.done = 1'b1;
      end
      if (s_axi_rvalid && !aborted && !read_addressed)
        fail("read response with no read open");
      if (s_axi_rvalid && s_axi_rready && read_addressed) begin
        if (s_axi_rresp != 2'b00)
          fail($sformatf("read of %h answered with rresp %0d", read_open.address, s_axi_rresp));
        if (read_open.check_value && s_axi_rdata !== read_open.expected)
          fail($sformatf("read of %h returned %h, expected %h", read_open.address, s_axi_rdata, read_open.expected));
        note($sformatf("register read of %h returns %h", read_open.address, s_axi_rdata));
        read_open.data = s_axi_rdata;
        read_open.answer_cycle = cycle;
        if (read_open.status_probe)
          check_status_probe(read_open);
        read_open.done = 1'b1;
      end

      // A read is matched before a write of the same edge, since it returns the old value.
      if (s_axi_arvalid && s_axi_arready && !read_addressed) begin
        read_open.take_cycle = cycle;
        note($sformatf("register read of %h taken", s_axi_araddr));
        if ({s_axi_araddr[11:2], 2'b00} == REG_ID && reference_model.entries == 0)
          read_open.check_value = 1'b0;
        read_open.expected = reference_model.register_read(s_axi_araddr);
        read_addressed = 1'b1;
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready && !write_addressed) begin
        write_open.take_cycle = cycle;
        note($sformatf("register write of %h taken, data %h strobes %b", s_axi_awaddr, s_axi_wdata, s_axi_wstrb));
        if ({s_axi_awaddr[11:2], 2'b00} == REG_CTRL && s_axi_wstrb[0]) begin
          accept_old = accept_at(cycle + 1);
          accept_new = s_axi_wdata[0];
          accept_change_cycle = cycle;
        end
        reference_model.register_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
        write_addressed = 1'b1;
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  endtask

  // Background accesses
  function automatic void add_background();
    axi_transaction transaction;
    logic [11:0] addresses[6] = '{REG_ID, REG_CTRL, REG_QUIET, REG_STATUS, 12'h030, 12'h7F0};
    if (axi_reads.size() == 0 && !read_busy && chance(40)) begin
      transaction = new;
      transaction.address = addresses[random_below(6)];
      transaction.status_probe = transaction.address == REG_STATUS;
      transaction.check_value = !transaction.status_probe;
      axi_reads.push_back(transaction);
    end
    if (axi_writes.size() == 0 && !write_busy && chance(20)) begin
      transaction = new;
      transaction.is_write = 1'b1;
      transaction.address = 12'h030 + 12'(4 * random_below(4));
      transaction.data = random32();
      transaction.strobes = 4'(random32());
      axi_writes.push_back(transaction);
    end
  endfunction

  // STATUS is judged only where the core state was steady around the read.
  function automatic void check_status_probe(axi_transaction probe);
    logic [1:0] state;
    state = status_at[probe.take_cycle % HISTORY];
    for (int at = probe.take_cycle - 3; at <= probe.take_cycle + 1; at++)
      if (status_at[at % HISTORY] != state)
        return;
    if (probe.data[9] != state[1] || probe.data[8] != state[0] || int'(probe.data[5:0]) > entries())
      fail($sformatf("STATUS reads %h in cycle %0d, with the core %s", probe.data, probe.take_cycle,
                     state[1] ? "in reset" : state[0] ? "in its quiet window" : "running"));
  endfunction

  // Inputs for the next axi_clk edge
  task automatic drive();
    if (write_busy && write_open.done) begin
      write_busy = 1'b0;
      write_addressed = 1'b0;
    end
    if (read_busy && read_open.done) begin
      read_busy = 1'b0;
      read_addressed = 1'b0;
    end
    if (axi_background && !axi_in_reset && !aborted)
      add_background();
    if (!write_busy && axi_writes.size() > 0 && !axi_in_reset && !aborted) begin
      write_open = axi_writes.pop_front();
      write_busy = 1'b1;
      s_axi_awaddr = write_open.address;
      s_axi_wdata = write_open.data;
      s_axi_wstrb = write_open.strobes;
    end
    if (!read_busy && axi_reads.size() > 0 && !axi_in_reset && !aborted) begin
      read_open = axi_reads.pop_front();
      read_busy = 1'b1;
      s_axi_araddr = read_open.address;
    end
    s_axi_awvalid = write_busy && !write_addressed;
    s_axi_wvalid = write_busy && !write_addressed;
    s_axi_arvalid = read_busy && !read_addressed;
    s_axi_bready = write_addressed && !bready_low && chance(bready_percent);
    s_axi_rready = read_addressed && !rready_low && chance(rready_percent);
  endtask

  task automatic step();
    if (axi_edge_now)
      sample();
    else
      drive();
  endtask

  // Reset with the register port
  task automatic abort();
    note("register port reset, open accesses lost");
    if (write_busy) begin
      write_open.done = 1'b1;
    end
    if (read_busy) begin
      read_open.done = 1'b1;
    end
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_addressed = 1'b0;
    read_addressed = 1'b0;
    aborted = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  function automatic bit idle();
    return !write_busy && !read_busy && axi_writes.size() == 0 && axi_reads.size() == 0;
  endfunction

endmodule
