// Balmhorn-TOU testbench cases
`timescale 1ns/1ps

module tou_tests
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;
(
  input logic clk
);

  localparam int LOAD = 0;
  localparam int STORE = 1;

  tb_instruction nothing[$];
  string review_cases[$];
  string review_misses[$];
  string test_list[$];
  int test_turn = 0;

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_idle();
    return traffic_remaining == 0 && dispatch_queue.size() == 0 && store_queue.size() == 0 && tou_tb.u_board.idle() &&
           tou_tb.u_l2.outstanding() == 0 && injected_reads.size() == 0 && injected_acks.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int start;
    start = cycle;
    while (!all_idle()) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("unit not idle after %0d cycles: %0d live, %0d to dispatch, %0d L2 requests open",
                       limit, live.size(), dispatch_queue.size(), tou_tb.u_l2.outstanding()));
    end
  endtask

  task automatic wait_dispatched(tb_instruction instruction, int extra = 0);
    while (!instruction.dispatched || cycle < instruction.dispatch_cycle + extra)
      @(posedge clk);
  endtask

  task automatic wait_requested(tb_instruction instruction);
    while (instruction.requested < instruction.rows())
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (core_in_reset || core_release_cycle < 0 || cycle <= core_release_cycle + quiet_window)
      @(posedge clk);
  endtask

  // Register access

  task automatic axi_wait(axi_transaction transaction);
    int start;
    start = cycle;
    while (!transaction.done) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail($sformatf("register access to %h never finished", transaction.address));
    end
  endtask

  function automatic axi_transaction axi_write_start(logic [11:0] address, logic [31:0] data,
                                                     logic [3:0] strobes = 4'hF);
    axi_transaction transaction;
    transaction = new;
    transaction.is_write = 1'b1;
    transaction.address = address;
    transaction.data = data;
    transaction.strobes = strobes;
    axi_writes.push_back(transaction);
    return transaction;
  endfunction

  function automatic axi_transaction axi_read_start(logic [11:0] address, bit check = 1'b1);
    axi_transaction transaction;
    transaction = new;
    transaction.is_write = 1'b0;
    transaction.address = address;
    transaction.check_value = check;
    axi_reads.push_back(transaction);
    return transaction;
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    axi_transaction transaction;
    transaction = axi_write_start(address, data, strobes);
    axi_wait(transaction);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input bit check = 1'b1);
    axi_transaction transaction;
    transaction = axi_read_start(address, check);
    axi_wait(transaction);
    data = transaction.data;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (logic [11:0] address = REG_ILLEGAL_COUNT; address <= REG_FENCE_COUNT; address += 4)
      axi_read(address, value);
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask = 32'h0000_033F);
    logic [31:0] value;
    axi_read(REG_STATUS, value, 1'b0);
    if ((value & mask) != (expected & mask))
      fail($sformatf("STATUS reads %h, expected %h under mask %h", value, expected, mask));
  endtask

  // Traffic generator

  task automatic start_traffic(int count, int region_lines, int depth = 6, int feed_percent = 20,
                          bit accesses_only = 1'b0);
    traffic_region_lines = region_lines;
    traffic_depth = depth;
    traffic_feed_percent = feed_percent;
    traffic_accesses_only = accesses_only;
    traffic_remaining = count;
  endtask

  task automatic wait_traffic();
    while (traffic_remaining > 0)
      @(posedge clk);
  endtask

  // Start and end of a run

  task automatic start(bit keep_core_reset = 1'b0);
    logic [31:0] id;
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    wait_cycles(12);
    axi_reset_request = 1'b0;
    while (axi_in_reset)
      @(posedge clk);
    axi_read(REG_ID, id, 1'b0);
    if (id[31:8] != 24'h544F_00 || id[7:0] < 16 || id[7:0] > 32)
      fail($sformatf("ID reads %h", id));
    reference_model.entries = id[7:0];
    $display("ID %h: %0d entries", id, reference_model.entries);
    if (!keep_core_reset) begin
      core_reset_request = 1'b0;
      while (core_in_reset)
        @(posedge clk);
    end
  endtask

  function automatic string latency_summary(int kind);
    if (latency_checked[kind] == 0)
      return $sformatf("none checked, %0d skipped", latency_skipped[kind]);
    return $sformatf("%0d checked at %0d to %0d cycles, %0d skipped", latency_checked[kind], latency_min[kind],
                     latency_max[kind], latency_skipped[kind]);
  endfunction

  task automatic finish_run();
    wait_idle();
    wait_cycles(8);
    check_counters();
    check_status(32'h0);
    $display("LATENCY loads: %s; stores: %s", latency_summary(LOAD), latency_summary(STORE));
    $display("RELEASE loads: %0d judged, %0d of them reported in the second cycle after their last row",
             load_releases_judged, load_releases_by_row);
    if (review_misses.size() > 0) begin
      string listed;
      listed = review_misses[0];
      for (int index = 1; index < review_misses.size(); index++)
        listed = {listed, "; ", review_misses[index]};
      fail($sformatf("%0d of the cases miss the specification: %s", review_misses.size(), listed));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void expect_latency(tb_instruction waiter, int cycles, string name);
    if (waiter.latency != cycles)
      fail($sformatf("%s: %s first request %0d cycles after its predecessor completed, expected %0d",
                     name, waiter.describe(), waiter.latency, cycles));
    $display("%s: %0d cycles", name, waiter.latency);
  endfunction

  function automatic void expect_order(tb_instruction waiter, tb_instruction predecessors[$], string name);
    bit listed;
    if (waiter.entry.ordered_after.size() != predecessors.size())
      fail($sformatf("%s: the reference orders %s after %0d instructions, expected %0d", name, waiter.describe(),
                     waiter.entry.ordered_after.size(), predecessors.size()));
    foreach (predecessors[index]) begin
      listed = 1'b0;
      foreach (waiter.entry.ordered_after[member])
        if (waiter.entry.ordered_after[member] == predecessors[index].entry.serial)
          listed = 1'b1;
      if (!listed)
        fail($sformatf("%s: the reference does not order %s after %s", name, waiter.describe(),
                       predecessors[index].describe()));
    end
  endfunction

  function automatic void hold(line_address_t line, bit value);
    l2_hold[line] = value;
  endfunction

  function automatic line_address_t line_of(logic [47:0] address);
    return address[47:6];
  endfunction

  // Register port

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    axi_transaction write;
    axi_transaction read;
    tb_instruction fences[$];
    int write_edge;
    int lost;
    int counted;

    bready_percent = 50;
    rready_percent = 50;
    start();

    // reset values
    check_status(32'h0000_0100);
    axi_read(REG_ID, value);
    axi_read(REG_CTRL, value);
    axi_read(REG_QUIET, value);
    check_counters();
    foreach (unmapped[index])
      axi_read(unmapped[index], value);
    wait_quiet();
    check_status(32'h0);

    // write strobes
    axi_write(REG_QUIET, 32'hA5A5_1234, 4'b0001);
    axi_read(REG_QUIET, value);
    axi_write(REG_QUIET, 32'hA5A5_5678, 4'b0010);
    axi_read(REG_QUIET, value);
    axi_write(REG_QUIET, 32'hFFFF_FFFF, 4'b1100);
    axi_read(REG_QUIET, value);
    axi_write(REG_QUIET, 32'h0000_0000, 4'b0000);
    axi_read(REG_QUIET, value);
    axi_write(12'h00B, 32'h0000_0099, 4'b0001);
    axi_read(12'h009, value);
    axi_read(12'h00A, value);
    axi_read(12'h00B, value);
    axi_write(REG_QUIET, QUIET_RESET);
    axi_write(REG_CTRL, 32'h0000_0000, 4'b0000);
    axi_read(REG_CTRL, value);
    axi_write(REG_CTRL, 32'h0000_0000, 4'b1110);
    axi_read(REG_CTRL, value);
    axi_write(REG_CTRL, 32'hFFFF_FFFE);
    axi_read(REG_CTRL, value);
    axi_write(REG_CTRL, 32'h0000_0003);
    axi_read(REG_CTRL, value);

    // read-only and unmapped addresses
    axi_write(REG_ID, 32'h0);
    axi_read(REG_ID, value);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(32'h0);
    axi_write(12'h024, 32'hFFFF_FFFF);
    axi_read(12'h024, value);
    axi_write(12'h404, 32'h0);
    axi_read(REG_CTRL, value);
    axi_write(12'h808, 32'h0);
    axi_read(REG_QUIET, value);

    // counters
    enqueue(load(48'h2_0000));
    enqueue(load(48'h2_0040, 64, 4));
    enqueue(store(48'h2_1000, 64, 2));
    enqueue(fence(4'b1111));
    enqueue(load(48'h2_1000, 64, 2));
    enqueue(store(48'h2_1010, 0, 3, 8));
    enqueue(fence(4'b0011));
    enqueue(load(48'h2_1800, 1024, 16));
    enqueue(store(48'h2_2000, 64, 16));
    enqueue(load(48'h2_2020, 64, 1, 40));
    enqueue(store(48'h2_2000, 96, 2));
    enqueue(reserved(4'hF));
    enqueue(store(48'h2_2000, 128, 4));
    enqueue(fence(4'b1100));
    enqueue(load(48'h2_2000, 64, 8));
    wait_idle();
    check_counters();

    // dropped responses
    for (int index = 0; index < 3; index++) begin
      l2_transaction bogus;
      bogus = new;
      bogus.injected = 1'b1;
      bogus.tag = 10'(random32());
      bogus.data = random_line();
      injected_reads.push_back(bogus);
      if (index < 2) begin
        bogus = new;
        bogus.injected = 1'b1;
        bogus.is_write = 1'b1;
        bogus.tag = 10'(random32());
        injected_acks.push_back(bogus);
      end
    end
    wait_idle();
    check_counters();

    // counter clears
    axi_write(REG_LOAD_COUNT, 32'hFFFF_FFFF, 4'b0000);
    axi_write(12'h814, 32'h0);
    check_counters();
    axi_write(REG_ILLEGAL_COUNT, 32'h1, 4'b0001);
    axi_write(REG_STALE_COUNT, 32'h0, 4'b0010);
    axi_write(REG_LOAD_COUNT, 32'h0, 4'b0100);
    axi_write(REG_STORE_COUNT, 32'hFFFF_FFFF, 4'b1000);
    axi_write(REG_FENCE_COUNT, 32'h0);
    check_counters();

    // read and write at one edge
    for (int offset = 0; offset < 3; offset++) begin
      write = axi_write_start(REG_QUIET, 32'h0000_0123 + offset);
      wait_cycles(2 * offset);
      read = axi_read_start(REG_QUIET);
      axi_wait(write);
      axi_wait(read);
      if (write.take_cycle == read.take_cycle)
        break;
      axi_write(REG_QUIET, QUIET_RESET);
    end
    if (write.take_cycle != read.take_cycle)
      fail("the register port never took a read and a write at one edge");
    $display("read and write of QUIET at one edge (cycle %0d): read %h", read.take_cycle, read.data);
    axi_write(REG_QUIET, QUIET_RESET);
    enqueue(load(48'h2_3000));
    enqueue(load(48'h2_3040));
    wait_idle();
    for (int offset = 0; offset < 3; offset++) begin
      write = axi_write_start(REG_LOAD_COUNT, 32'h0);
      wait_cycles(2 * offset);
      read = axi_read_start(REG_LOAD_COUNT);
      axi_wait(write);
      axi_wait(read);
      if (write.take_cycle == read.take_cycle)
        break;
    end
    if (write.take_cycle != read.take_cycle)
      fail("the register port never took a read and a write of a counter at one edge");
    check_counters();

    // CTRL.ACCEPT timing
    for (int index = 0; index < 120; index++) begin
      fences.push_back(fence(4'(index)));
      enqueue(fences[index]);
    end
    wait_cycles(20);
    write = axi_write_start(REG_CTRL, 32'h0);
    axi_wait(write);
    write_edge = write.take_cycle;
    if (history(dsp_ready_at, write_edge) && history(dsp_ready_at, write_edge - 1) &&
        !history(dsp_ready_at, write_edge + 1))
      fail("dsp_ready fell in the first clk cycle after the write that cleared ACCEPT");
    if (history(dsp_ready_at, write_edge + 2))
      fail("dsp_ready still high in the second clk cycle after the write that cleared ACCEPT");
    wait_cycles(30);
    write = axi_write_start(REG_CTRL, 32'h1);
    axi_wait(write);
    write_edge = write.take_cycle;
    if (history(dsp_ready_at, write_edge + 1))
      fail("dsp_ready rose in the first clk cycle after the write that set ACCEPT");
    if (!history(dsp_ready_at, write_edge + 2))
      fail("dsp_ready still low in the second clk cycle after the write that set ACCEPT");
    wait_idle();

    // STATUS
    l2_hold_all = 1'b1;
    for (int index = 0; index < 5; index++)
      enqueue(load(48'h2_4000 + 48'(index * 64)));
    while (tou_tb.u_l2.outstanding() < 5)
      @(posedge clk);
    wait_cycles(20);
    check_status(32'd5);
    for (int index = 0; index < 3; index++)
      enqueue(fence(4'b0001));
    wait_cycles(20);
    check_status(32'd8);
    l2_hold_all = 1'b0;
    wait_idle();
    axi_write(REG_QUIET, 32'd40);
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    wait_cycles(4);
    check_status(32'h0000_0200);
    core_reset_request = 1'b0;
    while (core_in_reset)
      @(posedge clk);
    check_status(32'h0000_0100);
    wait_quiet();
    check_status(32'h0);
    axi_write(REG_QUIET, QUIET_RESET);

    // clear during a stream of releases
    fences = {};
    for (int index = 0; index < 80; index++) begin
      fences.push_back(fence(4'(index)));
      enqueue(fences[index]);
    end
    while (fences[30].release_cycle < 0)
      @(posedge clk);
    write = axi_write_start(REG_FENCE_COUNT, 32'h0);
    axi_wait(write);
    wait_idle();
    read = axi_read_start(REG_FENCE_COUNT, 1'b0);
    axi_wait(read);
    write_edge = write.take_cycle;
    // The clear wins over releases in the axi_clk cycle after its edge, clk cycles e + 1 and e + 2.
    counted = 0;
    lost = 0;
    foreach (fences[index]) begin
      if (fences[index].release_cycle > write_edge + 2)
        counted++;
      else if (fences[index].release_cycle > write_edge)
        lost++;
    end
    $display("FENCE_COUNT cleared at the axi_clk edge ending cycle %0d: reads %0d, %0d releases counted after it, %0d lost in the next axi_clk cycle",
             write_edge, read.data, counted, lost);
    if (lost == 0)
      fail("no fence was released in the axi_clk cycle after the counter was cleared");
    if (read.data != counted)
      fail($sformatf("FENCE_COUNT reads %0d after a clear at cycle %0d, expected %0d", read.data, write_edge, counted));
    reference_model.released_fences = read.data;
  endtask

  // Latency

  task automatic run_chain(tb_instruction chain[$]);
    tb_instruction first;
    first = chain[0];
    for (int row = 0; row < first.rows(); row++)
      hold(row_line(first.fields, row), 1'b1);
    foreach (chain[index])
      enqueue(chain[index]);
    wait_requested(first);
    wait_dispatched(chain[chain.size() - 1], 16);
    for (int row = 0; row < first.rows(); row++)
      hold(row_line(first.fields, row), 1'b0);
    wait_idle();
  endtask

  task automatic test_latency();
    tb_instruction chain[$];
    logic [47:0] x;
    logic [47:0] y;
    start();
    wait_quiet();
    l2_latency_min = 20;
    l2_latency_max = 20;
    x = 48'h5_0000;
    y = 48'h5_8000;

    chain = {store(x), load(x)};
    run_chain(chain);
    expect_latency(chain[1], 4, "store then load of its line");

    chain = {load(x + 64), store(x + 64)};
    run_chain(chain);
    expect_latency(chain[1], 5, "load then store to its line");

    chain = {store(x + 128), store(x + 128)};
    run_chain(chain);
    expect_latency(chain[1], 5, "store then store to its line");

    // OP-1
    chain = {store(x + 192), fence(4'b0110), load(y)};
    run_chain(chain);
    expect_latency(chain[2], 4, "OP-1 store, fence (older stores, younger loads), load");

    chain = {store(x + 256), fence(4'b1010), store(y + 64)};
    run_chain(chain);
    expect_latency(chain[2], 5, "OP-1 store, fence (older stores, younger stores), store");

    chain = {load(x + 320), fence(4'b1001), store(y + 128)};
    run_chain(chain);
    expect_latency(chain[2], 5, "OP-1 load, fence (older loads, younger stores), store");

    chain = {store(x + 384), fence(4'b1110), fence(4'b0101), load(y + 192)};
    run_chain(chain);
    expect_latency(chain[3], 4, "OP-1 store, two fences, load");

    chain = {store(x + 1024, 64, 16), load(x + 1024, 64, 16)};
    run_chain(chain);
    expect_latency(chain[1], 4, "16-row store then 16-row load of the tile");

    chain = {store(x + 4096, 64, 16), fence(4'b1110), store(y + 4096, 64, 16)};
    run_chain(chain);
    expect_latency(chain[2], 5, "OP-1 16-row store, fence, 16-row store");

    // same-line chain
    chain = {store(x + 8192), load(x + 8192), store(x + 8192), load(x + 8192), store(x + 8192)};
    run_chain(chain);
    for (int index = 1; index < chain.size(); index++)
      expect_latency(chain[index], chain[index].is_store() ? 5 : 4, $sformatf("chain link %0d", index));

    if (latency_checked[LOAD] < 6 || latency_checked[STORE] < 7)
      fail($sformatf("only %0d load and %0d store latencies were checked", latency_checked[LOAD],
                     latency_checked[STORE]));

    // Review cases against the required 7 cycles
    review_cr1();
    review_cr2();
    review_cr3();
    review_wr6();
  endtask

  // Fences

  task automatic test_fences();
    tb_instruction older_load;
    tb_instruction older_store;
    tb_instruction barrier;
    tb_instruction younger_load;
    tb_instruction younger_store;
    tb_instruction expected_load[$];
    tb_instruction expected_store[$];
    tb_instruction expected_fence[$];
    tb_instruction first;
    tb_instruction second;
    tb_instruction reserved_op;
    tb_instruction other_fence;
    logic [47:0] base;
    start();
    wait_quiet();
    l2_latency_min = 20;
    l2_latency_max = 20;

    for (int scope = 0; scope < 16; scope++)
      for (int order = 0; order < 2; order++) begin
        base = 48'h8_0000 + 48'((scope * 2 + order) * 4096);
        older_load = load(base);
        older_store = store(base + 64);
        barrier = fence(4'(scope));
        younger_load = load(base + 128);
        younger_store = store(base + 192);
        expected_fence = {};
        if (scope[0])
          expected_fence.push_back(older_load);
        if (scope[1])
          expected_fence.push_back(older_store);
        expected_load = {};
        expected_store = {};
        if (scope[2])
          expected_load = expected_fence;
        if (scope[3])
          expected_store = expected_fence;
        first = order == 0 ? older_load : older_store;
        second = order == 0 ? older_store : older_load;

        hold(line_of(base), 1'b1);
        hold(line_of(base + 64), 1'b1);
        enqueue(older_load);
        enqueue(older_store);
        enqueue(barrier);
        enqueue(younger_load);
        enqueue(younger_store);
        wait_requested(older_store);
        wait_requested(older_load);
        wait_dispatched(younger_store, 40);
        expect_order(barrier, expected_fence, $sformatf("scope %b", 4'(scope)));
        expect_order(younger_load, expected_load, $sformatf("scope %b", 4'(scope)));
        expect_order(younger_store, expected_store, $sformatf("scope %b", 4'(scope)));
        if (expected_load.size() == 0 && younger_load.row0_cycle < 0)
          fail($sformatf("scope %b: a load the fence does not cover waits", 4'(scope)));
        if (expected_store.size() == 0 && younger_store.row0_cycle < 0)
          fail($sformatf("scope %b: a store the fence does not cover waits", 4'(scope)));

        hold(line_of(first.fields.base), 1'b0);
        wait_cycles(40);
        hold(line_of(second.fields.base), 1'b0);
        wait_idle();
        if (expected_load.size() > 0)
          expect_latency(younger_load, 4, $sformatf("scope %b, order %0d, younger load", 4'(scope), order));
        if (expected_store.size() > 0)
          expect_latency(younger_store, 5, $sformatf("scope %b, order %0d, younger store", 4'(scope), order));
      end

    // A fence with no younger bits still covers the next fence.
    base = 48'h9_0000;
    older_store = store(base);
    barrier = fence(4'b0010);
    other_fence = fence(4'b0100);
    younger_load = load(base + 64);
    younger_store = store(base + 128);
    hold(line_of(base), 1'b1);
    enqueue(older_store);
    enqueue(barrier);
    enqueue(other_fence);
    enqueue(younger_load);
    enqueue(younger_store);
    wait_requested(older_store);
    wait_dispatched(younger_store, 40);
    expect_order(other_fence, {older_store}, "fence behind a fence");
    expect_order(younger_load, {older_store}, "load behind two fences");
    expect_order(younger_store, nothing, "store behind two fences");
    if (younger_store.row0_cycle < 0)
      fail("a store that neither fence covers waits");
    hold(line_of(base), 1'b0);
    wait_idle();
    expect_latency(younger_load, 4, "load behind two fences");

    // reserved op
    base = 48'h9_1000;
    older_store = store(base);
    reserved_op = reserved(4'b1111);
    younger_load = load(base + 64);
    hold(line_of(base), 1'b1);
    enqueue(older_store);
    enqueue(reserved_op);
    enqueue(younger_load);
    wait_requested(older_store);
    wait_dispatched(younger_load, 40);
    if (younger_load.row0_cycle < 0)
      fail("a load behind the reserved op waits for an older store");
    hold(line_of(base), 1'b0);
    wait_idle();

    // back-to-back fences
    for (int index = 0; index < 48; index++)
      enqueue(fence(4'(index)));
    wait_idle();
  endtask

  // Tiles

  task automatic test_tiles();
    tb_instruction tiles[$];
    tb_instruction loads[$];
    tb_instruction stores[$];
    tb_instruction single;
    tb_instruction rows_load;
    logic [47:0] base;
    int span;
    int kept;
    int first_row_cycle;
    int first_take;
    int shown_next;
    int held_back;
    start();
    wait_quiet();

    // OP-2, side-by-side stores
    l2_latency_min = 200;
    l2_latency_max = 200;
    base = 48'h10_0000;
    for (int column = 0; column < 16; column++) begin
      tiles.push_back(store(base + 48'(64 * column), 1024, 16));
      enqueue(tiles[column]);
    end
    wait_idle();
    for (int column = 1; column < 16; column++) begin
      expect_order(tiles[column], nothing, "side-by-side store");
      if (tiles[column].row0_cycle >= tiles[column - 1].complete_cycle)
        fail($sformatf("side-by-side store %0d started only after store %0d completed", column, column - 1));
    end
    span = tiles[15].release_cycle - tiles[0].dispatch_cycle;
    $display("OP-2: 16 side-by-side 16-row stores, 200-cycle round trip, %0d cycles from first dispatch to last release",
             span);
    if (span > 256 + 200 + 200)
      fail($sformatf("side-by-side stores took %0d cycles", span));

    // ordered example of the interface
    single = store(48'h10_0000, 1024, 16);
    rows_load = load(48'h10_0400, 1024, 16);
    enqueue(single);
    enqueue(rows_load);
    wait_idle();
    expect_order(rows_load, {single}, "store at 0x10_0000, load at 0x10_0400");

    // OP-2, in-place updates
    base = 48'h11_0000;
    for (int column = 0; column < 4; column++) begin
      loads.push_back(load(base + 48'(64 * column), 1024, 16));
      stores.push_back(store(base + 48'(64 * column), 1024, 16));
      stores[column].wait_for_delivery.push_back(loads[column]);
      enqueue(loads[column]);
      enqueue(stores[column]);
    end
    wait_idle();
    for (int column = 0; column < 4; column++) begin
      expect_order(stores[column], {loads[column]}, "in-place store");
      expect_order(loads[column], nothing, "in-place load");
    end
    span = stores[3].release_cycle - loads[0].dispatch_cycle;
    $display("OP-2: 4 in-place updates of side-by-side 16-row tiles, %0d cycles", span);
    if (span > 2 * 200 + 128 + 250)
      fail($sformatf("in-place updates of side-by-side tiles took %0d cycles", span));
    for (int column = 0; column < 4; column++)
      enqueue(load(base + 48'(64 * column), 1024, 16));
    wait_idle();

    // case 6
    l2_latency_min = 10;
    l2_latency_max = 80;
    base = 48'h12_0000;
    for (int round = 0; round < 4; round++) begin
      single = store(base, 0, 16);
      rows_load = load(base, 0, 16);
      enqueue(single);
      enqueue(rows_load);
      wait_idle();
      kept = -1;
      for (int row = 0; row < 16; row++)
        if (rows_load.answer_data[0] == single.store_rows[row])
          kept = row;
      $display("case 6: round %0d, the line holds row %0d of the stride-0 store", round, kept);
      if (kept < 0)
        fail("case 6: the line holds none of the stride-0 store's rows");
    end
    single = store(base + 64 + 8, 0, 16, 16);
    enqueue(single);
    enqueue(load(base + 64));
    enqueue(load(base + 64 + 8, 0, 4, 16));
    wait_idle();

    // LE-5
    l2_latency_min = 20;
    l2_latency_max = 20;
    enqueue(store(48'hFFFF_FFFF_FFC0, 64, 2));
    enqueue(load(48'hFFFF_FFFF_FFC0, 64, 2));
    enqueue(store(48'h0000_0000_0000));
    enqueue(load(48'h0000_0000_0000, 64, 2));
    enqueue(store(48'hFFFF_FFFF_FF80, 64, 2));
    enqueue(load(48'hFFFF_FFFF_FF80, 64, 2));
    enqueue(store(48'hFFFF_FFFF_FFC0));
    enqueue(load(48'hFFFF_FFFF_FFC0, 0, 16));
    enqueue(store(48'hFFFF_FFFF_FFC0, 0, 16));
    enqueue(load(48'hFFFF_FFFF_FFC0));
    enqueue(store({42'h3FF_FFFF_FFFF - 42'(15 << 20), 6'h00}, 32'h0400_0000, 16));
    enqueue(store({42'h3FF_FFFF_FFFF - 42'(15 << 20) + 42'd1, 6'h00}, 32'h0400_0000, 16));
    enqueue(load({42'h3FF_FFFF_FFFF - 42'(15 << 20), 6'h00}, 32'h0400_0000, 16));
    enqueue(store(48'h13_0030, 64, 1, 16));
    enqueue(store(48'h13_0070, 64, 1, 17));
    enqueue(load(48'h13_0000, 64, 2));
    wait_idle();

    // load rows streamed through the read queue
    // Row 0 is answered last, so the whole load is in the buffer when its
    // delivery starts and its rows must leave at one per cycle.
    rows_load = load(48'h14_0000, 64, 16);
    hold(row_line(rows_load.fields, 0), 1'b1);
    enqueue(rows_load);
    while (rows_load.answered < 15)
      @(posedge clk);
    hold(row_line(rows_load.fields, 0), 1'b0);
    while (rows_load.delivered == 0)
      @(posedge clk);
    first_row_cycle = cycle;
    while (rows_load.delivered < 16)
      @(posedge clk);
    $display("16-row load with its rows in the buffer: rows delivered over %0d cycles", cycle - first_row_cycle + 1);
    if (cycle - first_row_cycle != 15)
      fail($sformatf("16-row load with every row answered took %0d cycles to deliver, not 16",
                     cycle - first_row_cycle + 1));
    wait_idle();

    // lost write row read again beside a store row of its bank
    // Four one-row stores share bank 0. While l2_wr_req_ready is low, the third
    // store's drain replaces the second store's row in the read register. The
    // fourth store's row is sent from 2 cycles before to 3 cycles after ready
    // returns, so its write and drain fall on or next to the re-read.
    for (int offset = -2; offset <= 3; offset++) begin
      base = 48'h15_0000 + 48'((offset + 2) * 4096);
      stores = {};
      for (int index = 0; index < 4; index++) begin
        stores.push_back(store(base + 48'(64 * index)));
        enqueue(stores[index]);
      end
      wr_ready_low = 1'b1;
      while (stores[2].taken < 1)
        @(posedge clk);
      st_valid_low = 1'b1;
      wait_cycles(12);
      if (offset < 0) begin
        wr_ready_low = 1'b0;
        wait_cycles(-offset);
        st_valid_low = 1'b0;
      end else begin
        st_valid_low = 1'b0;
        wait_cycles(offset);
        wr_ready_low = 1'b0;
      end
      wait_idle();
    end
    $display("lost write row read again with a store row of its bank written and drained at offsets -2 to 3");

    // parked write row taken as a delivery read lands in the next row's bank
    // A two-row store has row 0 parked and row 1 waiting at the head in bank 1's
    // read register. A four-row load's delivery starts at a set cycle, and the
    // ready returns one cycle later in each round. In the round where row 1 is
    // first held back, the load's row 1 read lands in bank 1 in the first cycle
    // after row 0 is taken, the cycle in which row 1 could be shown.
    l2_latency_min = 20;
    l2_latency_max = 20;
    shown_next = 0;
    held_back = 0;
    for (int offset = 0; offset <= 8; offset++) begin
      base = 48'h16_0000 + 48'(offset * 4096);
      single = store(base, 64, 2);
      rows_load = load(base + 48'h800, 64, 4);
      hold(row_line(rows_load.fields, 0), 1'b1);
      wr_ready_low = 1'b1;
      enqueue(single);
      enqueue(rows_load);
      while (single.presented == 0 || rows_load.answered < 3)
        @(posedge clk);
      wait_cycles(8);
      if (single.requested != 0 || rows_load.delivered != 0)
        fail($sformatf("parked row, offset %0d: the store's row 0 is not parked, or the load is delivering", offset));

      hold(row_line(rows_load.fields, 0), 1'b0);
      wait_cycles(offset);
      wr_ready_low = 1'b0;
      while (single.requested == 0)
        @(posedge clk);
      first_take = cycle;
      while (single.requested < 2)
        @(posedge clk);
      if (cycle == first_take + 1)
        shown_next++;
      else
        held_back++;
      $display("parked row, ready back %0d cycles after the load's row 0 answer is let go: row 1 taken %0d cycles after row 0",
               offset, cycle - first_take);
      wait_idle();
    end
    if (shown_next == 0 || held_back == 0)
      fail($sformatf("parked row: row 1 followed row 0 at once in %0d rounds and later in %0d, so the rounds miss the cycle where the load's read lands",
                     shown_next, held_back));

    // CR-5 of the third review runs here too, so that the bench stays within its twelve runs.
    review_cr5();
  endtask

  // Illegal instructions

  task automatic test_illegal();
    tb_instruction gate;
    tb_instruction dropped;
    tb_instruction barrier;
    tb_instruction younger_load;
    tb_instruction successor;
    tb_instruction loads[$];
    logic [47:0] base;
    start();
    wait_quiet();
    l2_latency_min = 10;
    l2_latency_max = 60;
    early_store_rows = 1'b1;
    ld_ready_percent = 70;

    base = 48'h20_0000;
    enqueue(store(base, 64, 4));
    enqueue(store(base + 48'h1000, 32, 4));
    enqueue(store(base + 48'h2000, 64, 4));
    enqueue(load(base + 48'h2000, 64, 4));
    enqueue(load(base + 48'h3030, 64, 4, 32));
    enqueue(load(base, 64, 4));
    enqueue(reserved(4'b1111));
    enqueue(store(base + 48'h4000, 64, 2));
    wait_idle();

    // every illegal form
    for (int round = 0; round < 2; round++) begin
      base = 48'h21_0000 + 48'(round * 48'h1_0000);
      enqueue(store(base, 64, 3));
      enqueue(make(round == 0 ? OP_STORE : OP_LOAD, base + 48'h100, 65, 3, 64, 4'h0));
      enqueue(load(base, 64, 3));
      enqueue(make(round == 0 ? OP_STORE : OP_LOAD, base + 48'h200, 64 + 63, 2, 64, 4'h0));
      enqueue(store(base + 48'h400, 128, 4));
      enqueue(make(round == 0 ? OP_STORE : OP_LOAD, base + 48'h301, 64, 5, 64, 4'h0));
      enqueue(make(round == 0 ? OP_STORE : OP_LOAD, base + 48'h33F, 64, 1, 2, 4'h0));
      enqueue(load(base + 48'h400, 128, 4));
      enqueue(make(round == 0 ? OP_STORE : OP_LOAD, 48'hFFFF_FFFF_F000, 64 * 64, 16, 64, 4'h0));
      enqueue(reserved(4'(round)));
      enqueue(store(base + 48'h800, 0, 16));
      enqueue(make(round == 0 ? OP_STORE : OP_LOAD, base + 48'h810, 0, 16, 60, 4'h0));
      enqueue(load(base + 48'h800, 0, 2));
      enqueue(load(base, 64, 3));
    end
    wait_idle();

    // An illegal store heads a full table and its row is taken while read responses keep its
    // row's bank busy. The store waiting at dispatch takes over its slot.
    base = 48'h24_0000;
    ld_ready_percent = 100;
    st_valid_low = 1'b1;
    l2_latency_min = 20;
    l2_latency_max = 20;
    dropped = make(OP_STORE, base, 65, 1, 64, 4'h0);
    enqueue(dropped);
    for (int index = 0; index < entries() - 1; index++) begin
      loads.push_back(load(base + 48'h1_0000 + 48'(index * 1024), 64, 16));
      for (int row = 0; row < 16; row++)
        hold(row_line(loads[index].fields, row), 1'b1);
      enqueue(loads[index]);
    end
    successor = store(base + 48'h100);
    enqueue(successor);
    foreach (loads[index])
      wait_requested(loads[index]);
    wait_cycles(l2_latency_max + 4);
    foreach (loads[index])
      for (int row = 0; row < 16; row += 4)
        hold(row_line(loads[index].fields, row), 1'b0);
    st_valid_low = 1'b0;
    wait_cycles(150);
    foreach (loads[index])
      for (int row = 0; row < 16; row++)
        hold(row_line(loads[index].fields, row), 1'b0);
    wait_idle();
    foreach (loads[index])
      if (loads[index].tag_high >> 1 == successor.tag_high >> 1)
        fail("the store behind the full table did not take the slot of the illegal store");

    // fence past an illegal store
    base = 48'h23_0000;
    gate = load(base);
    dropped = store(base + 48'h100, 16, 2);
    dropped.wait_for_delivery.push_back(gate);
    barrier = fence(4'b0110);
    younger_load = load(base + 48'h200);
    hold(line_of(base), 1'b1);
    enqueue(gate);
    enqueue(dropped);
    enqueue(barrier);
    enqueue(younger_load);
    wait_dispatched(younger_load, 40);
    if (younger_load.row0_cycle < 0)
      fail("a load behind a fence waits for an older illegal store");
    hold(line_of(base), 1'b0);
    wait_idle();
  endtask

  // Resets

  function automatic l2_transaction bogus(bit is_write, int key, int row);
    l2_transaction response;
    response = new;
    response.injected = 1'b1;
    response.is_write = is_write;
    response.tag = {6'(key), 4'(row)};
    response.data = random_line();
    return response;
  endfunction

  task automatic test_resets();
    tb_instruction probe;
    tb_instruction victim;
    tb_instruction fresh;
    tb_instruction partial;
    tb_instruction waiting_store;
    tb_instruction anchor;
    tb_instruction sweep[$];
    axi_transaction write;
    axi_transaction read;
    logic [31:0] value;
    logic [47:0] base;
    int taken_at;
    int dropped_before;
    int reset_start;
    int reset_end;
    int dispatched_during;
    int attempts;
    start();
    wait_quiet();
    early_store_rows = 1'b1;
    st_valid_percent = 80;
    ld_ready_percent = 80;
    l2_latency_min = 100;
    l2_latency_max = 400;

    // LE-2, LE-3 and case 3, core reset
    axi_background = 1'b1;
    start_traffic(120, 4096);
    wait_cycles(700);
    rd_ready_low = 1'b1;
    wr_ready_low = 1'b1;
    ld_ready_low = 1'b1;
    for (int wait_count = 0; wait_count < 400 && !(tou_tb.mx_ld_valid || tou_tb.l2_rd_req_valid || tou_tb.l2_wr_req_valid);
         wait_count++)
      @(posedge clk);
    dropped_before = int'(reference_model.dropped);
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    rd_ready_low = 1'b0;
    wr_ready_low = 1'b0;
    ld_ready_low = 1'b0;
    check_status(32'h0000_0200, 32'h0000_0300);
    core_reset_request = 1'b0;
    while (core_in_reset)
      @(posedge clk);
    check_status(32'h0000_0100, 32'h0000_0300);
    if (core_valids_at_reset == 0)
      fail("case 3: no valid output was held up when the core reset took hold");
    wait_quiet();
    wait_traffic();
    wait_idle();
    if (int'(reference_model.dropped) == dropped_before)
      fail("LE-2: no L2 response arrived after the core reset, so none was dropped");
    $display("LE-2: %0d late responses and acknowledgments dropped after the core reset",
             int'(reference_model.dropped) - dropped_before);
    check_counters();

    // responses to rows not outstanding
    l2_latency_min = 20;
    l2_latency_max = 20;
    base = 48'h30_0000;
    partial = load(base, 64, 4);
    waiting_store = store(base + 48'h1000, 64, 2);
    hold(line_of(base + 128), 1'b1);
    hold(line_of(base + 192), 1'b1);
    hold(line_of(base + 48'h1000), 1'b1);
    hold(line_of(base + 48'h1040), 1'b1);
    enqueue(partial);
    enqueue(waiting_store);
    while (partial.answered < 2 || partial.requested < 4 || waiting_store.requested < 2)
      @(posedge clk);
    injected_reads.push_back(bogus(1'b0, partial.tag_high, 0));
    injected_reads.push_back(bogus(1'b0, partial.tag_high ^ 1, 2));
    injected_reads.push_back(bogus(1'b0, partial.tag_high, 7));
    injected_reads.push_back(bogus(1'b0, waiting_store.tag_high, 0));
    injected_acks.push_back(bogus(1'b1, partial.tag_high, 2));
    injected_acks.push_back(bogus(1'b1, waiting_store.tag_high ^ 1, 1));
    if (entries() < 32)
      injected_acks.push_back(bogus(1'b1, 62, 0));
    wait_cycles(20);
    if (partial.complete_cycle >= 0 || waiting_store.complete_cycle >= 0)
      fail("responses to rows that were not outstanding completed an access");
    hold(line_of(base + 128), 1'b0);
    hold(line_of(base + 192), 1'b0);
    hold(line_of(base + 48'h1000), 1'b0);
    hold(line_of(base + 48'h1040), 1'b0);
    wait_idle();
    check_counters();

    // answers to rows not outstanding, at every slot and row
    // The 16-row store makes row 15, not row 0, the row of the last write request before the sweep.
    enqueue(store(base + 48'hA000, 64, 16));
    wait_idle();
    for (int kind = 0; kind < 2; kind++) begin
      sweep = {};
      for (int index = 0; index < entries(); index++) begin
        if (kind == 0)
          sweep.push_back(load(base + 48'hB000 + 48'(64 * index)));
        else
          sweep.push_back(store(base + 48'hC000 + 48'(64 * index)));
        hold(line_of(sweep[index].fields.base), 1'b1);
        enqueue(sweep[index]);
      end
      foreach (sweep[index])
        wait_requested(sweep[index]);
      wait_cycles(l2_latency_max + 4);
      foreach (sweep[index]) begin
        for (int row = 1; row < 16; row++) begin
          injected_reads.push_back(bogus(1'b0, sweep[index].tag_high, row));
          injected_acks.push_back(bogus(1'b1, sweep[index].tag_high, row));
        end
        injected_reads.push_back(bogus(1'b0, sweep[index].tag_high ^ 1, 0));
        injected_acks.push_back(bogus(1'b1, sweep[index].tag_high ^ 1, 0));
        if (kind == 0)
          injected_acks.push_back(bogus(1'b1, sweep[index].tag_high, 0));
        else
          injected_reads.push_back(bogus(1'b0, sweep[index].tag_high, 0));
      end
      while (injected_reads.size() > 0 || injected_acks.size() > 0)
        @(posedge clk);
      foreach (sweep[index])
        hold(line_of(sweep[index].fields.base), 1'b0);
      wait_idle();
      check_counters();
    end

    // LE-2 with QUIET at 0
    axi_write(REG_QUIET, 32'h0);
    ld_ready_low = 1'b1;
    st_valid_low = 1'b1;
    enqueue(load(base + 48'h2000, 64, 3));
    enqueue(store(base + 48'h3000, 64, 2));
    enqueue(load(base + 48'h4000));
    while (tou_tb.u_l2.outstanding() != 0 || live.size() < 3 || dispatch_queue.size() != 0)
      @(posedge clk);
    wait_cycles(30);
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    probe = load(base + 48'h3000, 64, 2);
    enqueue(probe);
    enqueue(store(base + 48'h2000));
    wait_cycles(3);
    core_reset_request = 1'b0;
    ld_ready_low = 1'b0;
    st_valid_low = 1'b0;
    wait_dispatched(probe);
    if (probe.dispatch_cycle != core_release_cycle)
      fail($sformatf("with QUIET at 0 a dispatch offered from the first cycle after the core reset (%0d) was taken in cycle %0d",
                     core_release_cycle, probe.dispatch_cycle));
    wait_idle();

    // case 2
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    wait_cycles(3);
    core_reset_request = 1'b0;
    while (core_in_reset)
      @(posedge clk);
    axi_write(REG_QUIET, QUIET_RESET);
    l2_latency_min = 20;
    l2_latency_max = 20;
    victim = load(base + 48'h5000);
    hold(line_of(base + 48'h5000), 1'b1);
    enqueue(victim);
    wait_requested(victim);
    taken_at = cycle;
    wait_cycles(20);
    dropped_before = int'(reference_model.dropped);
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    wait_cycles(4);
    core_reset_request = 1'b0;
    while (core_in_reset)
      @(posedge clk);
    for (int index = 0; index < entries(); index++)
      enqueue(fence(4'b1111));
    fresh = load(base + 48'h6000);
    enqueue(fresh);
    while (cycle < taken_at + 900)
      @(posedge clk);
    hold(line_of(base + 48'h5000), 1'b0);
    wait_idle();
    if (int'(reference_model.dropped) != dropped_before + 1)
      fail("case 2: the late response was not the one response dropped");
    if (fresh.dispatch_cycle < core_release_cycle + quiet_window)
      fail("case 2: the new load was dispatched inside the quiet window");
    attempts = 0;
    for (int attempt = 0; attempt < 2 * entries() && fresh.tag_high != victim.tag_high; attempt++) begin
      attempts++;
      fresh = load(base + 48'h6000 + 48'(64 * (attempt + 1)));
      enqueue(fresh);
      wait_idle();
    end
    if (fresh.tag_high != victim.tag_high)
      fail($sformatf("case 2: no new load took slot and generation %h of the load before the reset", victim.tag_high));
    $display("case 2: the load before the reset and %s (%0d loads after the first) share L2 tag %h", fresh.describe(),
             attempts, victim.tag_high << 4);
    check_counters();

    // case 2, two core resets within one round trip
    victim = load(base + 48'h5400);
    hold(line_of(base + 48'h5400), 1'b1);
    enqueue(victim);
    wait_requested(victim);
    taken_at = cycle;
    dropped_before = int'(reference_model.dropped);
    for (int round = 0; round < 2; round++) begin
      wait_cycles(round == 0 ? 20 : 200);
      core_reset_request = 1'b1;
      while (!core_in_reset)
        @(posedge clk);
      wait_cycles(4);
      core_reset_request = 1'b0;
      while (core_in_reset)
        @(posedge clk);
    end
    fresh = load(base + 48'h5440);
    enqueue(fresh);
    while (cycle < taken_at + 950)
      @(posedge clk);
    hold(line_of(base + 48'h5400), 1'b0);
    wait_idle();
    if (int'(reference_model.dropped) != dropped_before + 1)
      fail("case 2: the response from before two resets was not the one response dropped");
    check_counters();

    // LE-3 and case 3, register reset
    axi_write(REG_QUIET, 32'h123);
    l2_latency_min = 20;
    l2_latency_max = 200;
    start_traffic(150, 64, 6, 20, 1'b1);
    wait_traffic();
    wait_idle();

    // The oldest access is held so that nothing is released near the reset edges, where the
    // first counted event is not defined. The rest is dispatched and sent during the reset.
    anchor = load(base + 48'h7000);
    hold(line_of(base + 48'h7000), 1'b1);
    enqueue(anchor);
    wait_requested(anchor);
    l2_hold_all = 1'b1;
    dsp_valid_percent = 0;
    for (int index = 0; index < 12; index++)
      enqueue(index % 3 == 2 ? store(base + 48'h8000 + 48'(64 * index), 64, 2) : load(base + 48'h9000 + 48'(64 * index), 64, 2));
    axi_background = 1'b0;
    while (!tou_tb.u_axi.idle())
      @(posedge clk);
    bready_low = 1'b1;
    rready_low = 1'b1;
    write = axi_write_start(12'h030, 32'h5A5A_5A5A);
    read = axi_read_start(REG_ID);
    while (!(tou_tb.u_axi.write_addressed && tou_tb.u_axi.read_addressed))
      @(posedge clk);
    wait_cycles(8);
    axi_reset_request = 1'b1;
    while (!axi_in_reset)
      @(posedge clk);
    reset_start = cycle;
    dsp_valid_percent = 100;
    wait_cycles(12);
    bready_low = 1'b0;
    rready_low = 1'b0;
    read = axi_read_start(REG_QUIET);
    axi_reset_request = 1'b0;
    while (axi_in_reset)
      @(posedge clk);
    reset_end = cycle;
    if (axi_valids_at_reset == 0)
      fail("case 3: neither s_axi_bvalid nor s_axi_rvalid was held up when the register reset took hold");
    axi_wait(read);
    axi_read(REG_CTRL, value);
    check_counters();
    dispatched_during = 0;
    foreach (live[index])
      if (live[index].dispatch_cycle >= reset_start && live[index].dispatch_cycle < reset_end)
        dispatched_during++;
    $display("case 3: %0d instructions dispatched while the register reset was asserted", dispatched_during);
    if (dispatched_during == 0)
      fail("case 3: the core took no instruction while the register reset was asserted");
    l2_hold_all = 1'b0;
    hold(line_of(base + 48'h7000), 1'b0);
    wait_idle();
  endtask

  // Matrix unit contract

  task automatic test_contract();
    tb_instruction first_store;
    tb_instruction dependent;
    tb_instruction source;
    tb_instruction tile_a;
    tb_instruction tile_c;
    tb_instruction other;
    tb_instruction reload;
    tb_instruction blocked;
    tb_instruction free_load;
    tb_instruction loads[$];
    logic [47:0] base;
    start();
    wait_quiet();
    l2_latency_min = 30;
    l2_latency_max = 90;

    // LE-4
    for (int round = 0; round < 2; round++) begin
      base = 48'h40_0000 + 48'(round * 48'h1_0000);
      ld_ready_percent = round == 0 ? 100 : 50;
      first_store = store(base, 64, round == 0 ? 4 : 16);
      dependent = load(base, 64, round == 0 ? 4 : 16);
      source = load(base + 48'h8000, 64, round == 0 ? 4 : 16);
      first_store.wait_for_delivery.push_back(source);
      first_store.breaks_contract = 1'b1;
      enqueue(first_store);
      enqueue(dependent);
      enqueue(source);
      wait_idle();
      expect_order(dependent, {first_store}, "LE-4 load from B");
      expect_order(source, nothing, "LE-4 load from A");
    end

    // case 4
    for (int round = 0; round < 2; round++) begin
      base = 48'h42_0000 + 48'(round * 48'h1_0000);
      ld_ready_percent = round == 0 ? 100 : 60;
      tile_a = load(base, 64, 16);
      tile_c = store(base + 48'h4000, 64, 16);
      tile_c.wait_for_delivery.push_back(tile_a);
      other = load(base + 48'h8000, 64, 16);
      reload = load(base + 48'h4000, 64, 16);
      enqueue(tile_a);
      enqueue(tile_c);
      enqueue(other);
      enqueue(reload);
      wait_idle();
      expect_order(other, nothing, "case 4 reload of C from another address");
      expect_order(reload, {tile_c}, "case 4 load of the stored tile");
    end

    // per-load delivery
    ld_ready_percent = 100;
    base = 48'h44_0000;
    first_store = store(base);
    blocked = load(base, 64, 1);
    free_load = load(base + 48'h1000, 64, 8);
    hold(line_of(base), 1'b1);
    enqueue(first_store);
    enqueue(blocked);
    enqueue(free_load);
    while (free_load.delivered < 8) begin
      @(posedge clk);
      if (cycle > free_load.dispatch_cycle + 600 && free_load.dispatched)
        fail("a load was held back behind an older load that waits");
    end
    if (blocked.delivered != 0)
      fail("the blocked load delivered a row before its store completed");
    hold(line_of(base), 1'b0);
    wait_idle();

    // stores fed by earlier loads
    ld_ready_percent = 50;
    st_valid_percent = 70;
    early_store_rows = 1'b1;
    start_traffic(240, 64, 6, 100);
    wait_traffic();
    wait_idle();
  endtask

  // Counterexamples of the protocol models

  task automatic wait_released(tb_instruction instruction, string name, int limit = 600);
    int start;
    start = cycle;
    while (instruction.release_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %s not released after %0d cycles", name, instruction.describe(), limit));
    end
  endtask

  // Lets the held answer to a line go and dispatches an instruction, the dispatch landing
  // offset cycles after the answer. Both act at the next falling edge.
  task automatic dispatch_at_offset(tb_instruction instruction, line_address_t line, int offset);
    if (offset < 0) begin
      enqueue(instruction);
      wait_cycles(-offset);
      hold(line, 1'b0);
    end else begin
      hold(line, 1'b0);
      wait_cycles(offset);
      enqueue(instruction);
    end
  endtask

  function automatic void expect_offset(tb_instruction instruction, tb_instruction completed, int offset, string name);
    if (instruction.dispatch_cycle - completed.complete_cycle != offset)
      fail($sformatf("%s: dispatch landed in cycle %0d of the completion, not %0d", name,
                     instruction.dispatch_cycle - completed.complete_cycle, offset));
  endfunction

  task automatic test_models();
    tb_instruction older_store;
    tb_instruction first_fence;
    tb_instruction older_load;
    tb_instruction second_fence;
    tb_instruction younger_load;
    tb_instruction younger_store;
    tb_instruction waiter;
    logic [31:0] value;
    string name;
    int taken_at;
    int dropped_before;
    int late_answer;
    int breaks_before;
    bit both_waited;
    start();
    wait_quiet();
    l2_latency_min = 20;
    l2_latency_max = 20;

    // models 1: fence order through two fences
    older_store = store(48'h0000);
    first_fence = fence(4'b0010);
    older_load = load(48'h1000);
    second_fence = fence(4'b0101);
    younger_load = load(48'h2000);
    hold(line_of(48'h0000), 1'b1);
    hold(line_of(48'h1000), 1'b1);
    enqueue(older_store);
    enqueue(first_fence);
    enqueue(older_load);
    enqueue(second_fence);
    enqueue(younger_load);
    wait_requested(older_store);
    wait_requested(older_load);
    wait_dispatched(younger_load, 10);
    expect_order(second_fence, {older_store, older_load}, "models 1, second fence");
    expect_order(younger_load, {older_store, older_load}, "models 1, load behind two fences");
    hold(line_of(48'h1000), 1'b0);
    while (older_load.complete_cycle < 0)
      @(posedge clk);
    wait_cycles(30);
    if (younger_load.row0_cycle >= 0)
      fail("models 1: the load behind two fences was requested before the store that the first fence orders");
    hold(line_of(48'h0000), 1'b0);
    wait_idle();
    expect_latency(younger_load, 4, "models 1, load behind two fences");

    // models 2: matrix unit reset with the core in the middle of a store's rows
    older_store = store(48'h0000, 64, 2);
    enqueue(older_store);
    while (older_store.taken < 1)
      @(posedge clk);
    st_valid_low = 1'b1;
    wait_cycles(10);
    if (older_store.taken != 1)
      fail("models 2: the matrix unit model sent row 1 of the first store");
    younger_store = store(48'h4000);
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    enqueue(younger_store);
    st_valid_low = 1'b0;
    wait_cycles(3);
    core_reset_request = 1'b0;
    wait_idle();
    if (younger_store.requested != 1)
      fail("models 2: the store after the reset was not written");
    $display("models 2: store tag %02h written with its own row after a core reset cut store tag %02h after row 0",
             younger_store.fields.tag, older_store.fields.tag);

    // models 3: QUIET at its reset value, with a late answer to a read from before the reset
    axi_read(REG_QUIET, value);
    if (value != QUIET_RESET)
      fail("models 3: QUIET is not at its reset value");
    older_load = load(48'h0040);
    hold(line_of(48'h0040), 1'b1);
    enqueue(older_load);
    wait_requested(older_load);
    taken_at = cycle;
    wait_cycles(20);
    dropped_before = int'(reference_model.dropped);
    younger_store = store(48'h0040);
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    enqueue(younger_store);
    wait_cycles(3);
    core_reset_request = 1'b0;
    while (core_in_reset)
      @(posedge clk);
    while (cycle < taken_at + 900)
      @(posedge clk);
    hold(line_of(48'h0040), 1'b0);
    while (int'(reference_model.dropped) == dropped_before)
      @(posedge clk);
    late_answer = cycle;
    wait_idle();
    if (int'(reference_model.dropped) != dropped_before + 1)
      fail("models 3: the late answer was not the one answer dropped");
    if (younger_store.dispatch_cycle != core_release_cycle + quiet_window)
      fail($sformatf("models 3: the store waiting at dispatch was taken %0d cycles after the reset, QUIET is %0d",
                     younger_store.dispatch_cycle - core_release_cycle, quiet_window));
    if (younger_store.row0_cycle <= late_answer)
      fail("models 3: the store wrote line 0x001 before the late answer to the read arrived");
    check_counters();
    $display("models 3: late answer in cycle %0d dropped and counted, the store dispatched %0d cycles after the reset",
             late_answer, younger_store.dispatch_cycle - core_release_cycle);

    // models 4: the bench's matrix unit breaks its contract
    older_store = store(48'h3000);
    younger_load = load(48'h3000);
    older_store.wait_for_delivery.push_back(younger_load);
    older_store.breaks_contract = 1'b1;
    breaks_before = contract_breaks;
    enqueue(older_store);
    enqueue(younger_load);
    wait_dispatched(younger_load, 300);
    if (contract_breaks != breaks_before + 1)
      fail("models 4: the matrix unit model did not report that it holds a store's rows for a younger load");
    both_waited = older_store.taken == 0 && younger_load.presented == 0;
    older_store.wait_for_delivery = {};
    wait_idle();
    $display("models 4: matrix unit model reported its breach, store and load %s",
             both_waited ? "waited for each other for 300 cycles" : "went ahead");

    // models 5: fence row copied in the cycle of a completion
    for (int offset = -3; offset <= 3; offset++) begin
      name = $sformatf("models 5, offset %0d", offset);
      older_load = load(48'h0000);
      first_fence = fence(4'b1001);
      younger_store = store(48'h1000);
      hold(line_of(48'h0000), 1'b1);
      enqueue(older_load);
      enqueue(first_fence);
      wait_requested(older_load);
      wait_dispatched(first_fence);
      wait_cycles(l2_latency_max + 4);
      dispatch_at_offset(younger_store, line_of(48'h0000), offset);
      wait_released(younger_store, name);
      expect_offset(younger_store, older_load, offset, name);
      expect_order(younger_store, {older_load}, name);
      if (younger_store.requested != 1)
        fail($sformatf("%s: the store was released without its write", name));
      wait_idle();
    end
    $display("models 5: the store behind the fence wrote and was released at every offset from -3 to 3");

    // models 6: set rule in the cycle of a completion, for a fence and for a load
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -3; offset <= 3; offset++) begin
        name = $sformatf("models 6, %s, offset %0d", kind == 0 ? "fence" : "load", offset);
        older_store = store(48'h0000, 64, 2);
        waiter = kind == 0 ? fence(4'b0110) : load(48'h0000);
        hold(line_of(48'h0000), 1'b1);
        hold(line_of(48'h0040), 1'b1);
        enqueue(older_store);
        wait_requested(older_store);
        hold(line_of(48'h0000), 1'b0);
        while (older_store.answered < 1)
          @(posedge clk);
        wait_cycles(4);
        dispatch_at_offset(waiter, line_of(48'h0040), offset);
        wait_released(waiter, name);
        expect_offset(waiter, older_store, offset, name);
        expect_order(waiter, {older_store}, name);
        wait_idle();
      end
    $display("models 6: the fence and the load behind the store were released at every offset from -3 to 3");
  endtask

  // Random traffic

  task automatic test_random();
    start();
    wait_quiet();
    early_store_rows = 1'b1;
    dsp_valid_percent = 80;
    st_valid_percent = 80;
    ld_ready_percent = 70;
    rd_ready_percent = 70;
    wr_ready_percent = 70;
    bready_percent = 60;
    rready_percent = 60;
    l2_latency_min = 2;
    l2_latency_max = 150;
    axi_background = 1'b1;
    start_traffic(500, 48);
    wait_traffic();
    $display("random: back-pressure part dispatched by cycle %0d", cycle);

    // full table
    dsp_valid_percent = 100;
    st_valid_percent = 100;
    ld_ready_percent = 100;
    rd_ready_percent = 100;
    wr_ready_percent = 100;
    l2_latency_min = 200;
    l2_latency_max = 500;
    start_traffic(100, 4096, 24);
    wait_traffic();
    wait_idle();
    $display("random: long round trip part done by cycle %0d", cycle);

    // stalls on every port
    l2_latency_min = 2;
    l2_latency_max = 60;
    for (int round = 0; round < 12; round++) begin
      rd_ready_low = chance(40);
      wr_ready_low = chance(40);
      ld_ready_low = chance(40);
      st_valid_low = chance(40);
      bready_low = chance(30);
      rready_low = chance(30);
      start_traffic(30, 48);
      wait_cycles(random_range(20, 60));
      rd_ready_low = 1'b0;
      wr_ready_low = 1'b0;
      ld_ready_low = 1'b0;
      st_valid_low = 1'b0;
      bready_low = 1'b0;
      rready_low = 1'b0;
      wait_traffic();
      while (dispatch_queue.size() > 0)
        @(posedge clk);
    end
    axi_background = 1'b0;
    while (!tou_tb.u_axi.idle())
      @(posedge clk);
  endtask

  // L2 write port under back-pressure

  // Stores of every shape in the first 64 lines of a region. A quarter of them
  // take the base of an earlier one, so that they wait for it.
  task automatic queue_stores(logic [47:0] region, int count, ref tb_instruction made[$]);
    tb_instruction instruction;
    logic [47:0] base;
    logic [31:0] stride;
    int rows;
    int strides[4] = '{0, 64, 128, 1024};
    for (int index = 0; index < count; index++) begin
      rows = chance(30) ? 16 : random_range(1, 16);
      stride = strides[random_below(4)];
      if (made.size() > 0 && chance(25))
        base = made[random_below(made.size())].fields.base;
      else
        base = region + 48'(64 * random_below(64)) + 48'(chance(50) ? 0 : random_below(64));
      // Rows of a stride-0 store overwrite the whole line, which keeps the reference's choices to 16.
      if (stride == 0 && rows > 1) begin
        base[5:0] = 6'd0;
        instruction = store(base, stride, rows, 64);
      end else
        instruction = store(base, stride, rows, random_range(1, 64 - int'(base[5:0])));
      made.push_back(instruction);
      enqueue(instruction);
    end
  endtask

  task automatic read_back(logic [47:0] region);
    for (int block = 0; block < 4; block++)
      enqueue(load(region + 48'(1024 * block), 64, 16));
    wait_idle();
  endtask

  // Ordered pairs whose first access has its answers held
  task automatic write_pair(logic [47:0] base, string name);
    tb_instruction chain[$];
    chain = {store(base), store(base, 64, 4)};
    run_chain(chain);
    expect_latency(chain[1], 5, {name, ", store behind a store to its line"});
    chain = {store(base, 64, 4), load(base)};
    run_chain(chain);
    expect_latency(chain[1], 4, {name, ", load behind a store to its line"});
  endtask

  // One row per cycle with every ready high, from the first write taken to the last
  task automatic write_throughput(logic [47:0] region);
    tb_instruction tiles[$];
    int takes_before;
    int rows;
    int first_take;
    int rate;
    rows = 0;
    early_store_rows = 1'b1;
    for (int column = 0; column < 8; column++) begin
      tiles.push_back(store(region + 48'(64 * column), 1024, 16));
      enqueue(tiles[column]);
      rows += 16;
    end
    takes_before = write_takes;
    first_take = -1;
    while (write_takes - takes_before < rows) begin
      @(posedge clk);
      if (first_take < 0 && write_takes > takes_before)
        first_take = cycle;
      if (cycle - tiles[0].dispatch_cycle > 2000)
        fail("write port, throughput: the burst did not drain");
    end
    rate = rows * 1000 / (cycle - first_take + 1);
    $display("write port, throughput: %0d rows of 8 side-by-side stores taken in %0d cycles, rows on mx_st from cycle %0d to %0d",
             rows, cycle - first_take + 1, tiles[0].taken_cycle[0] - first_take, tiles[7].taken_cycle[15] - first_take);
    $display("FIGURE write_rows_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("write port, throughput: %0d rows per 1,000 cycles with l2_wr_req_ready high, not one per cycle",
                     rate));
    wait_idle();
    early_store_rows = 1'b0;
  endtask

  // Ready low until the table is full and dispatch has stopped, high for a few cycles, low again
  task automatic write_held_low(logic [47:0] region);
    tb_instruction made[$];
    int refusals;
    int stopped;
    int most_live;
    int start_cycle;
    refusals = write_refusals;
    most_live = 0;
    start_cycle = cycle;
    wr_ready_low = 1'b1;
    queue_stores(region, entries() + 8, made);
    stopped = 0;
    while (stopped < 40) begin
      @(posedge clk);
      if (live.size() >= entries() && dispatch_queue.size() > 0 && !history(dsp_ready_at, cycle))
        stopped++;
      if (live.size() > most_live)
        most_live = live.size();
      if (cycle - start_cycle > 2000)
        fail("write port, held low: the table did not fill with dsp_ready low");
    end
    wr_ready_low = 1'b0;
    wait_cycles(8);
    wr_ready_low = 1'b1;
    wait_cycles(30);
    wr_ready_low = 1'b0;
    wait_idle();
    $display("write port, held low: %0d stores, up to %0d dispatched and unreleased, dsp_ready low for 40 cycles, %0d refusals",
             made.size(), most_live, write_refusals - refusals);
    read_back(region);
    write_pair(region + 48'h8000, "write port, held low");
  endtask

  task automatic write_pattern(string name, ready_pattern_t pattern, logic [47:0] region, int count);
    tb_instruction made[$];
    int takes;
    int refusals;
    takes = write_takes;
    refusals = write_refusals;
    wr_ready_pattern = pattern;
    queue_stores(region, count, made);
    wait_idle();
    takes = write_takes - takes;
    refusals = write_refusals - refusals;
    $display("write port, %s: %0d stores, %0d write requests, %0d refusals", name, made.size(), takes, refusals);
    if (refusals == 0 || pattern == READY_LOW_FIRST && refusals != takes)
      fail($sformatf("write port, %s: %0d refusals for %0d write requests", name, refusals, takes));
    read_back(region);
    if (pattern == READY_LOW_AFTER_TAKE)
      write_pair(region + 48'h8000, {"write port, ", name});
    wr_ready_pattern = READY_ANY;
  endtask

  task automatic write_random();
    int duties[4] = '{25, 50, 75, 90};
    early_store_rows = 1'b1;
    l2_latency_min = 2;
    l2_latency_max = 60;
    foreach (duties[index]) begin
      wr_ready_percent = duties[index];
      start_traffic(15, 48);
      wait_traffic();
      wait_idle();
      $display("write port, ready high %0d %% of cycles: done in cycle %0d", duties[index], cycle);
    end
    wr_ready_percent = 100;
    early_store_rows = 1'b0;
    write_pair(48'hC0_0000, "write port, random ready");
  endtask

  // Writes taken before the core reset are acknowledged after it, others wait at the pins when it falls.
  task automatic write_reset(logic [47:0] region);
    tb_instruction made[$];
    tb_instruction waiting[$];
    int dropped_before;
    int held_before;
    int refusals;
    l2_latency_min = 150;
    l2_latency_max = 250;
    for (int index = 0; index < 6; index++) begin
      made.push_back(store(region + 48'(256 * index), 64, 4));
      enqueue(made[index]);
    end
    foreach (made[index])
      wait_requested(made[index]);

    wr_ready_low = 1'b1;
    queue_stores(region + 48'h1000, 12, waiting);
    refusals = write_refusals;
    while (write_refusals - refusals < 20)
      @(posedge clk);
    dropped_before = int'(reference_model.dropped);
    held_before = core_valids_at_reset;
    core_reset_request = 1'b1;
    while (!core_in_reset)
      @(posedge clk);
    if (core_valids_at_reset == held_before)
      fail("write port, reset: no request was waiting at the pins when the core reset took hold");
    wait_cycles(4);
    core_reset_request = 1'b0;
    l2_latency_min = 20;
    l2_latency_max = 20;

    // The same lines again, offered from the first cycle after the reset
    queue_stores(region, 8, made);
    queue_stores(region + 48'h1000, 8, waiting);
    wait_quiet();
    refusals = write_refusals;
    while (write_refusals - refusals < 30)
      @(posedge clk);
    wr_ready_low = 1'b0;
    wait_idle();
    if (int'(reference_model.dropped) == dropped_before)
      fail("write port, reset: no acknowledgment of a write from before the core reset was dropped");
    $display("write port, reset: %0d acknowledgments from before the core reset dropped",
             int'(reference_model.dropped) - dropped_before);
    check_counters();
    read_back(region);
    read_back(region + 48'h1000);
    write_pair(region + 48'h8000, "write port, reset");
  endtask

  // A lost row of bank 1 is due to be read again in the cycle in which a response
  // claims bank 1, so its re-read must wait a cycle.
  task automatic write_reread_claim(logic [47:0] base);
    tb_instruction younger;
    tb_instruction reader;
    l2_transaction claim;
    int zero;
    int taken;
    int counted;
    int shown[4];
    l2_latency_min = 20;
    l2_latency_max = 20;
    younger = store(base, 64, 4);
    reader = load(base + 48'h1000, 64, 16);

    // Row 0 parked, rows 1 to 3 queued in their banks' read registers
    for (int row = 0; row < 16; row++)
      hold(row_line(reader.fields, row), 1'b1);
    wr_ready_low = 1'b1;
    enqueue(younger);
    enqueue(reader);
    while (younger.presented == 0)
      @(posedge clk);
    wait_cycles(12);

    // Deliveries overwrite rows 1 to 3
    for (int row = 0; row < 16; row++)
      hold(row_line(reader.fields, row), 1'b0);
    while (reader.delivered < 16)
      @(posedge clk);
    wait_cycles(4);
    if (younger.presented != 1 || younger.requested != 0)
      fail("write port, re-read claim: row 0 of the store does not wait alone at the pins");

    // Row 0 taken in cycle 0 with a response to row 1 at the pins
    zero = cycle + 1;
    claim = bogus(1'b0, 62, 1);
    injected_reads.push_back(claim);
    wr_ready_low = 1'b0;
    taken = -1;
    counted = 1;
    shown = '{-1, -1, -1, -1};
    while (younger.requested < 4) begin
      @(posedge clk);
      if (taken < 0 && younger.requested > 0)
        taken = cycle;
      if (younger.presented > counted) begin
        shown[counted] = cycle;
        counted++;
      end
      if (cycle - zero > 100)
        fail("write port, re-read claim: the store's rows were not all taken");
    end

    // Without the claim row 1 would be shown in cycle 3.
    $display("write port, re-read claim: row 0 taken %s, response to row 1 %s, rows 1 to 3 shown in cycles %0d %0d %0d",
             seen_at(taken, zero), seen_at(claim.sent_cycle, zero), shown[1] - zero, shown[2] - zero, shown[3] - zero);
    expect_cycle("write port, re-read claim", "row 0 taken", taken, zero, 0);
    expect_cycle("write port, re-read claim", "response to row 1", claim.sent_cycle, zero, 0);
    expect_cycle("write port, re-read claim", "row 1 shown", shown[1], zero, 4);
    wait_idle();
  endtask

  task automatic test_write_port();
    start();
    wait_quiet();
    l2_latency_min = 20;
    l2_latency_max = 20;
    write_throughput(48'h60_0000);

    // Acknowledgments come back out of order.
    l2_latency_min = 5;
    l2_latency_max = 80;
    write_held_low(48'h70_0000);
    write_pattern("ready toggling", READY_TOGGLE, 48'h80_0000, 16);
    write_pattern("ready low in the first cycle of each request", READY_LOW_FIRST, 48'h90_0000, 16);
    write_pattern("ready low after each take", READY_LOW_AFTER_TAKE, 48'hA0_0000, 16);
    write_random();
    write_reset(48'hB0_0000);
    write_reread_claim(48'hD0_0000);
    if (latency_checked[LOAD] < 4 || latency_checked[STORE] < 4)
      fail($sformatf("write port: only %0d load and %0d store latencies were judged", latency_checked[LOAD],
                     latency_checked[STORE]));
  endtask

  // Third review
  // The cases run alone or as a list (+test=review_cr1,review_cr2). A latency
  // miss is printed and counted, and the run fails at its end, so that every
  // case of a list reports its figure.

  function automatic void split_list(string text, ref string items[$]);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text.getc(index) == ",") begin
        items.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  // Offset, from cycle zero, of the cycle whose falling edge comes next
  function automatic int next_offset(int zero);
    return cycle + 1 - zero;
  endfunction

  // A record holds -1 for an event that never came, which as an offset would read as cycle -1.
  function automatic string seen_at(int seen, int zero);
    return seen < 0 ? "never" : $sformatf("in cycle %0d", seen - zero);
  endfunction

  function automatic void expect_cycle(string label, string what, int seen, int zero, int offset);
    if (seen < 0 || seen - zero != offset)
      fail($sformatf("%s: %s %s, not %0d, so the case did not drive its scenario", label, what, seen_at(seen, zero),
                     offset));
  endfunction

  function automatic void expect_by(string label, string what, int seen, int zero, int offset);
    if (seen < 0 || seen - zero > offset)
      fail($sformatf("%s: %s %s, not by %0d, so the case did not drive its scenario", label, what, seen_at(seen, zero),
                     offset));
  endfunction

  task automatic report_latency(string label, string round, tb_instruction waiter);
    int start;
    start = cycle;
    while (!waiter.latency_done) begin
      @(posedge clk);
      if (cycle - start > 200)
        fail($sformatf("%s %s: no latency measured for %s", label, round, waiter.describe()));
    end
    if (waiter.latency_missed != "")
      fail($sformatf("%s %s: the interface's latency conditions do not hold (%s), so the case did not drive its scenario",
                     label, round, waiter.latency_missed));
    $display("%s %s: latency %s, interface %s, required 7", label, round,
             waiter.latency_seen < 0 ? "over 64 cycles" : $sformatf("%0d cycles", waiter.latency_seen),
             waiter.latency_figure < 0 ? "none" : $sformatf("%0d", waiter.latency_figure));
    if (waiter.latency_verdict == "") begin
      $display("%s %s: pass", label, round);
      return;
    end
    $display("ERROR cycle %0d: %s", cycle, waiter.latency_verdict);
    $display("%s %s: MISS", label, round);
    review_misses.push_back($sformatf("%s %s at %0d cycles", label, round, waiter.latency_seen));
  endtask

  // CR-1: a younger store's lost write rows ahead of a dependent store
  task automatic review_cr1_round(logic [47:0] base, int parked_row, string round);
    tb_instruction first;
    tb_instruction waiter;
    tb_instruction younger;
    tb_instruction reader;
    int zero;
    int counted;
    string taken_at;
    l2_latency_min = 20;
    l2_latency_max = 20;
    first = store(base);
    waiter = store(base);
    younger = store(base + 48'h1000, 64, parked_row + 4);
    reader = load(base + 48'h2000, 64, 16);
    waiter.latency_by_case = 1'b1;

    // The interface gives a range of 5 to 7 cycles for this traffic and no single
    // figure, so the case is judged against the requirement alone.
    waiter.latency_figure = -1;

    hold(line_of(base), 1'b1);
    for (int row = 0; row < 16; row++)
      hold(row_line(reader.fields, row), 1'b1);
    enqueue(first);
    wait_requested(first);

    // Y drains into the write queue behind its parked row
    wr_ready_low = parked_row == 0;
    enqueue(waiter);
    enqueue(younger);
    enqueue(reader);
    while (younger.requested < parked_row)
      @(posedge clk);
    wr_ready_low = 1'b1;
    while (younger.presented <= parked_row)
      @(posedge clk);
    wait_cycles(12);

    // The load's delivery reads replace Y's queued rows in their banks' read registers.
    for (int row = 0; row < 16; row++)
      hold(row_line(reader.fields, row), 1'b0);
    while (reader.delivered < 16)
      @(posedge clk);
    wait_cycles(4);
    if (younger.presented != parked_row + 1 || younger.requested != parked_row)
      fail($sformatf("REVIEW_CR1: the younger store's row %0d does not wait at the pins before cycle 0", parked_row));

    // cycle 0
    zero = cycle + 1;
    wr_ready_low = 1'b0;
    hold(line_of(base), 1'b0);
    counted = parked_row;
    taken_at = "";
    while (!waiter.latency_done || younger.requested < younger.rows()) begin
      @(posedge clk);
      if (younger.requested > counted) begin
        taken_at = $sformatf("%s %0d", taken_at, cycle - zero);
        counted = younger.requested;
      end
      if (cycle - zero > 200)
        fail("REVIEW_CR1: the younger store's rows were not all taken");
    end
    expect_cycle("REVIEW_CR1", "acknowledgment of A", first.complete_cycle, zero, 0);
    $display("REVIEW_CR1 rows of the younger store taken by L2 in cycles%s", taken_at);
    report_latency("REVIEW_CR1", round, waiter);
    wait_idle();
  endtask

  // The second round is WR-4's, with B's own row read again behind row 4's re-read in bank 0.
  task automatic review_cr1();
    review_cr1_round(48'h30_0000, 0, "store behind a younger store's lost rows");
    review_cr1_round(48'h30_8000, 1, "younger store's row 1 parked and rows 2 to 4 lost");
  endtask

  // CR-2: a younger store's drain read held by response claims to its bank
  task automatic review_cr2_round(logic [47:0] base, int taken, int offsets[$], int younger_rows, string round);
    tb_instruction first;
    tb_instruction waiter;
    tb_instruction younger;
    l2_transaction claims[$];
    int zero;
    int last;
    l2_latency_min = 20;
    l2_latency_max = 20;
    first = store(base);
    waiter = store(base);
    younger = store(base + 48'h1000, 64, younger_rows);
    waiter.latency_by_case = 1'b1;
    waiter.latency_figure = 5;

    hold(line_of(base), 1'b1);
    enqueue(first);
    enqueue(waiter);
    enqueue(younger);
    while (younger.taken == 0)
      @(posedge clk);
    st_valid_low = 1'b1;
    wait_requested(first);
    while (younger.requested == 0)
      @(posedge clk);
    wait_cycles(l2_latency_max + 4);

    // Y's row 1 lands in bank 1, and each response (tag row 1, 5 or 9) claims
    // bank 1 in the cycle after it is at the pins. Taken in cycle -1, the row
    // is picked and read out in cycle 1, ahead of the claims. Taken in cycle 0,
    // it is picked in cycle 2 and waits out the claims in the store pick
    // register as Y's last written row, while B becomes ready. A longer Y
    // offers no further row before cycle 12.
    zero = cycle + 3;
    last = younger_rows > 2 ? 12 : offsets[offsets.size() - 1];
    while (next_offset(zero) <= last) begin
      if (next_offset(zero) == taken)
        st_valid_low = 1'b0;
      if (next_offset(zero) == taken + 1 && younger_rows > 2)
        st_valid_low = 1'b1;
      if (next_offset(zero) == 12)
        st_valid_low = 1'b0;
      if (next_offset(zero) == 0)
        hold(line_of(base), 1'b0);
      if (next_offset(zero) inside {offsets}) begin
        claims.push_back(bogus(1'b0, 62, 1 + 4 * claims.size()));
        injected_reads.push_back(claims[claims.size() - 1]);
      end
      @(posedge clk);
    end

    report_latency("REVIEW_CR2", round, waiter);
    expect_cycle("REVIEW_CR2", "acknowledgment of A", first.complete_cycle, zero, 0);
    expect_cycle("REVIEW_CR2", "row 1 of Y taken", younger.taken_cycle[1], zero, taken);
    if (younger_rows > 2)
      expect_cycle("REVIEW_CR2", "row 2 of Y taken", younger.taken_cycle[2], zero, 12);
    foreach (claims[index])
      expect_cycle("REVIEW_CR2", $sformatf("response to row %0d", 1 + 4 * index), claims[index].sent_cycle, zero,
                   offsets[index]);
    wait_idle();
  endtask

  task automatic review_cr2();
    review_cr2_round(48'h31_0000, -1, '{1, 2}, 2, "store behind a held younger pick");
    review_cr2_round(48'h31_8000, 0, '{1, 2, 3}, 2, "younger store's row 1 taken in cycle 0, responses in cycles 1 to 3");
    review_cr2_round(48'h31_c000, 0, '{1, 2, 3}, 16, "16-row younger store's row 1 taken in cycle 0, responses in cycles 1 to 3");
  endtask

  // CR-3: read responses to bank 0 ahead of a dependent store's row 0 write
  task automatic review_cr3_round(logic [47:0] base, int offsets[$], int figure, string round);
    tb_instruction first;
    tb_instruction waiter;
    l2_transaction claims[$];
    int zero;
    l2_latency_min = 20;
    l2_latency_max = 20;
    first = store(base);
    waiter = store(base);
    waiter.latency_by_case = 1'b1;
    waiter.latency_figure = figure;

    hold(line_of(base), 1'b1);
    enqueue(first);
    enqueue(waiter);
    while (first.taken == 0)
      @(posedge clk);
    st_valid_low = 1'b1;
    wait_requested(first);
    wait_cycles(l2_latency_max + 4);

    // B's row 0 is taken in cycle -2, and each response claims bank 0 in the cycle after it.
    zero = cycle + 4;
    while (next_offset(zero) <= offsets[offsets.size() - 1]) begin
      if (next_offset(zero) == -2)
        st_valid_low = 1'b0;
      if (next_offset(zero) == 0)
        hold(line_of(base), 1'b0);
      if (next_offset(zero) inside {offsets}) begin
        claims.push_back(bogus(1'b0, 62, 4 * (claims.size() % 4)));
        injected_reads.push_back(claims[claims.size() - 1]);
      end
      @(posedge clk);
    end

    report_latency("REVIEW_CR3", round, waiter);
    expect_cycle("REVIEW_CR3", "acknowledgment of A", first.complete_cycle, zero, 0);
    expect_cycle("REVIEW_CR3", "row 0 of B taken", waiter.taken_cycle[0], zero, -2);
    foreach (claims[index])
      expect_cycle("REVIEW_CR3", $sformatf("response to row %0d", 4 * (index % 4)), claims[index].sent_cycle, zero,
                   offsets[index]);
    wait_idle();
  endtask

  // Each response that holds row 0's write past cycle 2 costs a cycle.
  task automatic review_cr3();
    review_cr3_round(48'h32_0000, '{-2, -1, 0, 1}, 6, "responses in cycles -2 to 1");
    review_cr3_round(48'h32_1000, '{-2, -1, 0}, 5, "responses in cycles -2 to 0");
    review_cr3_round(48'h32_2000, '{-2, -1, 1}, 5, "responses in cycles -2, -1 and 1");
    review_cr3_round(48'h32_3000, '{-2, -1, 0, 1, 2}, 7, "responses in cycles -2 to 2");
  endtask

  // A sixth response puts B past the required 7 cycles. The round runs on its own,
  // outside test=latency, because its miss fails the run.
  task automatic review_cr3_limit();
    review_cr3_round(48'h32_4000, '{-2, -1, 0, 1, 2, 3}, 8, "responses in cycles -2 to 3");
  endtask

  // CR-5: next-row lines after the pick register has held
  task automatic review_cr5();
    tb_instruction reader;
    tb_instruction first;
    tb_instruction waiter;
    logic [47:0] base;
    int reads;
    int writes;
    review_label = "REVIEW_CR5";
    l2_latency_min = 20;
    l2_latency_max = 20;
    reads = 0;
    writes = 0;

    // 16-row loads with a 1 KB stride, l2_rd_req_ready repeating each pattern of four cycles
    for (int pattern = 1; pattern < 16; pattern++) begin
      reader = load(48'h40_0000 + 48'(pattern * 16384), 1024, 16);
      enqueue(reader);
      while (reader.requested < 16) begin
        rd_ready_low = !pattern[(cycle + 1) % 4];
        @(posedge clk);
      end
      rd_ready_low = 1'b0;
      wait_idle();
      reads += reader.requested;
    end

    // 16-row stores with a 1 KB stride, all rows in the buffer before the first
    // drain, with responses claiming one bank in each pattern of four cycles.
    // The claims stop after 24 cycles, because a response in every cycle would
    // shut the bank out for as long as it lasts.
    for (int bank = 0; bank < 4; bank++)
      for (int pattern = 1; pattern < 16; pattern++) begin
        base = 48'h50_0000 + 48'((bank * 16 + pattern) * 16384);
        first = store(base);
        waiter = store(base, 1024, 16);
        hold(line_of(base), 1'b1);
        enqueue(first);
        enqueue(waiter);
        while (waiter.taken < 16)
          @(posedge clk);
        wait_cycles(4);
        hold(line_of(base), 1'b0);
        for (int step = 0; step < 24; step++) begin
          if (pattern[(cycle + 1) % 4])
            injected_reads.push_back(bogus(1'b0, 62, bank));
          @(posedge clk);
        end
        wait_idle();
        writes += first.requested + waiter.requested;
      end

    $display("REVIEW_CR5 %0d read and %0d write requests, each at the line the reference gives", reads, writes);
    $display("REVIEW_CR5 pass");
    review_label = "";
  endtask

  // WR-6: a dependent store behind a younger store's rows lost to load deliveries
  task automatic review_wr6_round(logic [47:0] base, int readers, int first_ready, int gap, string round);
    tb_instruction first;
    tb_instruction waiter;
    tb_instruction younger;
    tb_instruction loads[$];
    int zero;
    int refusals;
    int last_refusal;
    int first_delivery;
    int last_response;
    string ready_at;
    string taken_at;
    int counted;
    l2_latency_min = 20;
    l2_latency_max = 20;
    first = store(base, 64, 3);
    waiter = store(base + 48'h80, 64, 4);
    for (int index = 0; index < readers; index++)
      loads.push_back(load(base + 48'h2000 + 48'(index * 1024), 64, 16));
    younger = store(base + 48'h1000, 64, 16);
    waiter.latency_by_case = 1'b1;

    // The refusals put this traffic outside the interface's conditions, so the
    // round is judged against the requirement alone.
    waiter.latency_figure = -1;

    // A, B and the loads, with every load row in the buffer
    hold(row_line(first.fields, 2), 1'b1);
    ld_ready_low = 1'b1;
    enqueue(first);
    enqueue(waiter);
    foreach (loads[index])
      enqueue(loads[index]);
    enqueue(younger);
    while (waiter.taken < waiter.rows())
      @(posedge clk);
    st_valid_low = 1'b1;
    foreach (loads[index])
      while (loads[index].answered < loads[index].rows())
        @(posedge clk);
    while (first.answered < 2)
      @(posedge clk);
    wait_cycles(4);

    // Y's rows from cycle -12 and the deliveries from cycle -10, while the port
    // takes about one write in five.
    zero = cycle + 13;
    refusals = write_refusals;
    last_refusal = -1;
    first_delivery = -1;
    ready_at = "";
    taken_at = "";
    counted = 0;
    while (!waiter.latency_done) begin
      case (next_offset(zero))
        -12: st_valid_low = 1'b0;
        -10: ld_ready_low = 1'b0;
        0: begin
          wr_ready_low = 1'b0;
          hold(row_line(first.fields, 2), 1'b0);
        end
        default: ;
      endcase
      if (next_offset(zero) < 0)
        wr_ready_low = next_offset(zero) < first_ready || (next_offset(zero) - first_ready) % gap != 0;
      @(posedge clk);
      if (seen_wr_ready && cycle < zero)
        ready_at = $sformatf("%s %0d", ready_at, cycle - zero);
      if (write_refusals > refusals)
        last_refusal = cycle;
      refusals = write_refusals;
      if (younger.requested > counted) begin
        taken_at = $sformatf("%s %0d", taken_at, cycle - zero);
        counted = younger.requested;
      end
      if (first_delivery < 0)
        foreach (loads[index])
          if (loads[index].delivered > 0)
            first_delivery = cycle;
      if (cycle - zero > 200)
        fail($sformatf("REVIEW_WR6 %s: no first request of B", round));
    end

    last_response = -1;
    foreach (loads[index])
      for (int row = 0; row < loads[index].rows(); row++)
        if (loads[index].answer_cycle[row] > last_response)
          last_response = loads[index].answer_cycle[row];
    $display("REVIEW_WR6 port ready before cycle 0 in cycles%s, rows of the younger store taken in cycles%s", ready_at,
             taken_at);
    report_latency("REVIEW_WR6", round, waiter);
    expect_cycle("REVIEW_WR6", "acknowledgment of A", first.complete_cycle, zero, 0);
    expect_by("REVIEW_WR6", "row 0 of B taken", waiter.taken_cycle[0], zero, -13);
    expect_cycle("REVIEW_WR6", "row 0 of Y taken", younger.taken_cycle[0], zero, -12);
    expect_cycle("REVIEW_WR6", "first load row delivered", first_delivery, zero, -10);
    expect_by("REVIEW_WR6", "last read response", last_response, zero, -3);
    expect_by("REVIEW_WR6", "last refused write request", last_refusal, zero, -1);
    wait_idle();
  endtask

  // The port is ready in one cycle of every 5, 4 or 6 from a first ready cycle
  // in -12 to -8, which moves the refusals against Y's rows and the deliveries.
  task automatic review_wr6();
    int gaps[12] = '{5, 5, 5, 5, 5, 4, 4, 4, 4, 6, 6, 6};
    int firsts[12] = '{-12, -11, -10, -9, -8, -12, -11, -10, -9, -12, -11, -10};
    foreach (gaps[index])
      review_wr6_round(48'h34_0000 + 48'(index * 32768), 3, firsts[index], gaps[index],
                       $sformatf("port ready every %0d cycles from cycle %0d", gaps[index], firsts[index]));
    review_wr6_round(48'h3A_0000, 8, -12, 6, "eight loads, ready every 6 cycles from cycle -12");
  endtask

  task automatic test_review();
    start();
    wait_quiet();
    foreach (review_cases[index]) begin
      $display("case %s", review_cases[index]);
      case (review_cases[index])
        "review_cr1": review_cr1();
        "review_cr2": review_cr2();
        "review_cr3": review_cr3();
        "review_cr3_limit": review_cr3_limit();
        "review_cr5": review_cr5();
        "review_wr6": review_wr6();
        default: fail($sformatf("unknown case %s", review_cases[index]));
      endcase
    end
  endtask

  // Workload

  task automatic test_workload();
    int round_trip;
    int warm_up = 3000;
    int window = 12000;
    int rows_at_start = 0;
    bit measuring = 1'b0;
    int start_cycle;
    int load_tiles = 0;
    int store_tiles = 0;
    realtime start_time;
    tb_instruction instruction;
    start();
    wait_quiet();
    round_trip = 350 * entries() / 24;
    l2_latency_min = round_trip;
    l2_latency_max = round_trip;
    early_store_rows = 1'b1;

    start_cycle = cycle;
    while (cycle < start_cycle + warm_up + window) begin
      while (dispatch_queue.size() >= 4)
        @(posedge clk);
      if (cycle >= start_cycle + warm_up && !measuring) begin
        measuring = 1'b1;
        rows_at_start = rows_moved;
        start_time = $realtime;
      end
      // alternate tile loads and side-by-side tile stores
      if ((load_tiles + store_tiles) % 2 == 0) begin
        instruction = load(48'h100_0000 + 48'((load_tiles % 64) * 1024), 64, 16);
        load_tiles++;
      end else begin
        instruction = store(48'h200_0000 + 48'(((store_tiles / 16) % 8) * 16384 + (store_tiles % 16) * 64), 1024, 16);
        store_tiles++;
      end
      enqueue(instruction);
    end
    $display("FIGURE rows_per_kcycle %0d", (rows_moved - rows_at_start) * 1000 / (cycle - start_cycle - warm_up));
    $display("FIGURE l2_latency_cycles %0d", round_trip);
    $display("FIGURE entries %0d", entries());
    $display("FIGURE window_start_ns %0d", int'(start_time));
    $display("FIGURE window_end_ns %0d", int'($realtime));
  endtask

  // Tests listed together (+test=registers,illegal) run one after another in one
  // run, each from its own reset, so that the bench stays within twelve runs.
  function automatic bit listed(string name);
    foreach (test_list[index])
      if (test_list[index] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_turn(string name);
    while (test_list[test_turn] != name)
      @(posedge clk);
  endtask

  task automatic end_turn();
    test_turn++;
    if (test_turn == test_list.size())
      finish_run();
  endtask

  // Each case runs in its own process, which keeps each compiled process small.
  initial begin
    int unsigned value;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    trace = $test$plusargs("trace");
    seed_random(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    $display("test %s, seed %0d", test_name, seed);
    if (test_name.substr(0, 5) == "review")
      split_list(test_name, review_cases);
    else begin
      split_list(test_name, test_list);
      foreach (test_list[index])
        if (!(test_list[index] inside {"registers", "latency", "fences", "tiles", "illegal", "resets", "contract",
                                       "models", "random", "workload", "write_port"}))
          fail($sformatf("unknown test %s", test_list[index]));
    end
  end

  initial begin
    #0;
    if (listed("registers")) begin
      wait_turn("registers");
      test_registers();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("latency")) begin
      wait_turn("latency");
      test_latency();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("fences")) begin
      wait_turn("fences");
      test_fences();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("tiles")) begin
      wait_turn("tiles");
      test_tiles();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("illegal")) begin
      wait_turn("illegal");
      test_illegal();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("resets")) begin
      wait_turn("resets");
      test_resets();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("contract")) begin
      wait_turn("contract");
      test_contract();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("models")) begin
      wait_turn("models");
      test_models();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("random")) begin
      wait_turn("random");
      test_random();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("workload")) begin
      wait_turn("workload");
      test_workload();
      end_turn();
    end
  end

  initial begin
    #0;
    if (listed("write_port")) begin
      wait_turn("write_port");
      test_write_port();
      end_turn();
    end
  end

  initial begin
    #0;
    if (review_cases.size() > 0) begin
      test_review();
      finish_run();
    end
  end

endmodule
