// Issue picks, each cycle, the oldest load and the oldest store whose matrix rows
// are empty and that have a row left to request, and registers the slot and row.
// In the next cycle the slot's next-row line goes to the L2 read request register
// (load) or to the line buffer for its drain read (store), and one adder per
// channel steps that line by the stride in the cycle after. The stepped line
// is registered and written back to the slot's next-row line one cycle later
// still, so the adder drives only a few registers. Issue also steers
// store rows from the matrix unit to the oldest store still waiting for rows.
module tou_issue
  import tou_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic [ENTRIES-1:0]                  live,
  input  logic [ENTRIES-1:0]                  head_mask,
  input  logic [ENTRIES-1:0]                  waiting,
  input  logic [ENTRIES-1:0]                  allocate_slot,
  input  logic                                new_store,
  input  logic [ENTRIES-1:0]                  slot_load,
  input  logic [ENTRIES-1:0]                  slot_store,
  input  logic [ENTRIES-1:0]                  slot_legal,
  input  logic [ENTRIES-1:0]                  slot_gen,
  input  logic [LINE_BITS-1:0]                new_first_line,
  input  logic [ENTRIES-1:0][STRIDE_BITS-1:0] slot_stride,
  input  logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_first,
  input  logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_last,
  input  logic [ENTRIES-1:0][COUNT_BITS-1:0]  slot_rows,

  output logic                                l2_rd_req_valid,
  input  logic                                l2_rd_req_ready,
  output logic [LINE_BITS-1:0]                l2_rd_req_addr,
  output logic [L2_TAG_BITS-1:0]              l2_rd_req_tag,

  output logic                                drain_valid,
  output logic [BANK_BITS-1:0]                drain_bank,
  output logic [INDEX_BITS-1:0]               drain_index,
  output logic [LINE_BITS-1:0]                drain_addr,
  output logic [L2_TAG_BITS-1:0]              drain_tag,
  output logic [BYTE_BITS-1:0]                drain_byte_first,
  output logic [BYTE_BITS-1:0]                drain_byte_last,
  input  logic                                drain_grant,
  output logic [BANKS-1:0]                    drain_banks_next,

  output logic [SLOT_BITS-1:0]                fill_slot,
  output logic [ROW_BITS-1:0]                 fill_row,
  output logic                                fill_legal,
  output logic                                store_wanted_taken,
  output logic                                store_wanted_held,
  input  logic                                store_row_accept,
  input  logic                                store_row_written,
  input  logic                                store_row_writing,
  input  logic [SLOT_BITS-1:0]                store_row_slot,

  output logic [ENTRIES-1:0]                  store_rows_taken
);

  logic [ENTRIES-1:0][LINE_BITS-1:0]  next_line;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_issued;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_taken;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_written;
  logic [ENTRIES-1:0][ROW_BITS-1:0]   load_next_row;
  logic [ENTRIES-1:0][ROW_BITS-1:0]   store_next_row;
  logic [ENTRIES-1:0][BANKS-1:0]      store_next_bank;

  // Load pick and formation
  logic [ENTRIES-1:0]                 load_request;
  logic [ENTRIES-1:0]                 load_grant;
  logic                               load_any;
  logic                               load_pick_free;
  logic                               load_advance;
  logic [ENTRIES-1:0]                 load_pick;
  logic                               load_pick_valid;
  logic [SLOT_BITS-1:0]               load_pick_slot;
  logic [ROW_BITS-1:0]                load_pick_row;
  logic                               load_pick_gen;
  logic [ROW_BITS-1:0]                load_grant_row;
  logic                               load_grant_gen;
  logic [LINE_BITS-1:0]               load_line_stored;
  logic [STRIDE_BITS-1:0]             load_stride;
  logic [LINE_BITS-1:0]               load_line;
  logic                               load_step_valid;
  logic [ENTRIES-1:0]                 load_step_slot;
  logic [LINE_BITS-1:0]               load_step_base;
  logic [STRIDE_BITS-1:0]             load_step_stride;
  logic [LINE_BITS-1:0]               load_step_line;
  logic                               load_done_valid;
  logic [ENTRIES-1:0]                 load_done_slot;
  logic [LINE_BITS-1:0]               load_done_line;

  // Store pick and formation
  logic [ENTRIES-1:0]                 store_request;
  logic [ENTRIES-1:0]                 store_grant;
  logic                               store_any;
  logic                               store_pick_free;
  logic                               store_preempt;
  logic [ENTRIES-1:0]                 store_elder;
  logic [ENTRIES-1:0]                 store_pick;
  logic                               store_pick_valid;
  logic [SLOT_BITS-1:0]               store_pick_slot;
  logic [ROW_BITS-1:0]                store_pick_row;
  logic                               store_pick_gen;
  logic [ROW_BITS-1:0]                store_grant_row;
  logic                               store_grant_gen;
  logic [BANKS-1:0]                   store_grant_banks;
  logic [LINE_BITS-1:0]               store_line_stored;
  logic [STRIDE_BITS-1:0]             store_stride;
  logic                               store_step_valid;
  logic [ENTRIES-1:0]                 store_step_slot;
  logic [LINE_BITS-1:0]               store_step_base;
  logic [STRIDE_BITS-1:0]             store_step_stride;
  logic [LINE_BITS-1:0]               store_step_line;
  logic                               store_done_valid;
  logic [ENTRIES-1:0]                 store_done_slot;
  logic [LINE_BITS-1:0]               store_done_line;

  // L2 read request register and its skid register
  logic                               read_valid;
  logic                               read_free;
  logic                               read_clk;
  logic                               skid_valid;
  logic                               skid_clk;
  logic [LINE_BITS-1:0]               skid_addr;
  logic [L2_TAG_BITS-1:0]             skid_tag;

  // Store rows from the matrix unit
  logic [ENTRIES-1:0]                 awaiting;
  logic [ENTRIES-1:0]                 awaiting_taken;
  logic [ENTRIES-1:0]                 awaiting_held;
  logic [ENTRIES-1:0]                 fill_grant;
  logic                               fill_valid;
  logic [COUNT_BITS-1:0]              fill_count;

  function automatic logic [SLOT_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = 0; slot < ENTRIES; slot++)
      if (onehot[slot])
        index = index | SLOT_BITS'(slot);
    return index;
  endfunction

  // Candidates. A slot whose only remaining row sits in the pick register is
  // left out, because its counter moves only when that pick is used. A slot in
  // the pick register can be picked again only as that pick moves on, so its
  // next row is one further on. A store row counts as written in the cycle of
  // its write when the line buffer knew of the write a cycle ahead.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_request
    logic load_more;
    logic load_last_picked;
    logic store_writing;
    logic store_more;
    logic store_last_picked;

    assign load_more = rows_issued[slot] != slot_rows[slot];
    assign load_last_picked = load_pick[slot] & (rows_issued[slot] + 1'b1 == slot_rows[slot]);
    assign load_request[slot] = live[slot] & slot_load[slot] & slot_legal[slot] & ~waiting[slot]
                              & load_more & ~load_last_picked;

    // No more rows are issued than written, so the row being written only
    // adds one to the count.
    assign store_writing = store_row_writing & (store_row_slot == SLOT_BITS'(slot));
    assign store_more = (rows_issued[slot] != rows_written[slot]) | store_writing;
    assign store_last_picked = store_pick[slot] & (store_writing ? rows_issued[slot] == rows_written[slot]
                                                                 : rows_issued[slot] + 1'b1 == rows_written[slot]);
    assign store_request[slot] = live[slot] & slot_store[slot] & slot_legal[slot] & ~waiting[slot]
                               & store_more & ~store_last_picked;

    assign load_next_row[slot] = rows_issued[slot][ROW_BITS-1:0] + ROW_BITS'(load_pick[slot]);
    assign store_next_row[slot] = rows_issued[slot][ROW_BITS-1:0] + ROW_BITS'(store_pick[slot]);
    assign store_next_bank[slot] = BANKS'(1) << store_next_row[slot][BANK_BITS-1:0];
  end

  // Pickers
  tou_picker u_load_picker (
    .request   (load_request),
    .head_mask (head_mask),
    .grant     (load_grant),
    .any       (load_any)
  );

  tou_picker u_store_picker (
    .request   (store_request),
    .head_mask (head_mask),
    .grant     (store_grant),
    .any       (store_any)
  );

  // Picked rows
  always_comb begin
    load_grant_row = '0;
    load_grant_gen = 1'b0;
    store_grant_row = '0;
    store_grant_gen = 1'b0;
    store_grant_banks = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      load_grant_row = load_grant_row | ({ROW_BITS{load_grant[slot]}} & load_next_row[slot]);
      load_grant_gen = load_grant_gen | (load_grant[slot] & slot_gen[slot]);
      store_grant_row = store_grant_row | ({ROW_BITS{store_grant[slot]}} & store_next_row[slot]);
      store_grant_gen = store_grant_gen | (store_grant[slot] & slot_gen[slot]);
      store_grant_banks = store_grant_banks | ({BANKS{store_grant[slot]}} & store_next_bank[slot]);
    end
  end

  // Pick registers
  assign load_advance = load_pick_valid & ~skid_valid;
  assign load_pick_free = ~load_pick_valid | load_advance;
  // An older store that becomes ready takes the store pick from a younger one
  // whose drain read waits, so that a younger store's rows held up by the
  // write queue or by read responses' bank claims never hold up the older
  // store's first row. A second picker orders the requesting slots and the
  // held one by age, since the held slot requests no longer once its last
  // written row is in the pick register: a grant to another slot shows that
  // slot to be older, and it is then the store picker's grant. The displaced
  // row was not issued and is picked again later.
  tou_picker u_store_age (
    .request   (store_request | store_pick),
    .head_mask (head_mask),
    .grant     (store_elder),
    .any       ()
  );

  assign store_preempt = store_pick_valid & ~drain_grant & ((store_elder & ~store_pick) != '0);
  assign store_pick_free = ~store_pick_valid | drain_grant | store_preempt;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_pick_valid <= 1'b0;
      load_pick <= '0;
      store_pick_valid <= 1'b0;
      store_pick <= '0;
    end
    else begin
      if (load_pick_free) begin
        load_pick_valid <= load_any;
        load_pick <= load_grant;
      end
      if (store_pick_free) begin
        store_pick_valid <= store_any;
        store_pick <= store_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_pick_free) begin
      load_pick_slot <= encode(load_grant);
      load_pick_row <= load_grant_row;
      load_pick_gen <= load_grant_gen;
    end
    if (store_pick_free) begin
      store_pick_slot <= encode(store_grant);
      store_pick_row <= store_grant_row;
      store_pick_gen <= store_grant_gen;
    end
  end

  // Banks the drain reads in the next cycle, for the store row ready
  assign drain_banks_next = store_pick_free ? store_grant_banks
                          : {BANKS{store_pick_valid}} & (BANKS'(1) << store_pick_row[BANK_BITS-1:0]);

  // Line formation. A line reaches next_line two cycles after its slot was
  // picked: it is stepped in the cycle after the pick and registered, and
  // written in the cycle after that. A slot picked again in the cycle after its
  // pick takes the stepped line straight from the adder; one picked again two
  // cycles after takes the registered stepped line.
  always_comb begin
    load_line_stored = '0;
    load_stride = '0;
    store_line_stored = '0;
    store_stride = '0;
    drain_byte_first = '0;
    drain_byte_last = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      load_line_stored = load_line_stored | ({LINE_BITS{load_pick[slot]}} & next_line[slot]);
      load_stride = load_stride | ({STRIDE_BITS{load_pick[slot]}} & slot_stride[slot]);
      store_line_stored = store_line_stored | ({LINE_BITS{store_pick[slot]}} & next_line[slot]);
      store_stride = store_stride | ({STRIDE_BITS{store_pick[slot]}} & slot_stride[slot]);
      drain_byte_first = drain_byte_first | ({BYTE_BITS{store_pick[slot]}} & slot_byte_first[slot]);
      drain_byte_last = drain_byte_last | ({BYTE_BITS{store_pick[slot]}} & slot_byte_last[slot]);
    end
  end

  assign load_step_line = load_step_base + LINE_BITS'(load_step_stride);
  assign store_step_line = store_step_base + LINE_BITS'(store_step_stride);

  assign load_line = (load_step_valid && (load_step_slot & load_pick) != '0) ? load_step_line
                   : (load_done_valid && (load_done_slot & load_pick) != '0) ? load_done_line
                   : load_line_stored;
  assign drain_addr = (store_step_valid && (store_step_slot & store_pick) != '0) ? store_step_line
                    : (store_done_valid && (store_done_slot & store_pick) != '0) ? store_done_line
                    : store_line_stored;

  assign drain_valid = store_pick_valid;
  assign drain_bank = store_pick_row[BANK_BITS-1:0];
  assign drain_index = {store_pick_slot, store_pick_row[ROW_BITS-1:BANK_BITS]};
  assign drain_tag = {store_pick_slot, store_pick_gen, store_pick_row};

  // Line steps, added one cycle after formation
  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_step_valid <= 1'b0;
      store_step_valid <= 1'b0;
    end
    else begin
      load_step_valid <= load_advance;
      store_step_valid <= drain_grant;
    end
  end

  // Stepped lines, registered on their way to next_line. A slot allocated in
  // the step cycle takes its new first line instead.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_done_valid <= 1'b0;
      store_done_valid <= 1'b0;
    end
    else begin
      load_done_valid <= load_step_valid & ((load_step_slot & allocate_slot) == '0);
      store_done_valid <= store_step_valid & ((store_step_slot & allocate_slot) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (load_step_valid) begin
      load_done_slot <= load_step_slot;
      load_done_line <= load_step_line;
    end
    if (store_step_valid) begin
      store_done_slot <= store_step_slot;
      store_done_line <= store_step_line;
    end
  end

  always_ff @(posedge clk) begin
    if (load_advance) begin
      load_step_slot <= load_pick;
      load_step_base <= load_line;
      load_step_stride <= load_stride;
    end
    if (drain_grant) begin
      store_step_slot <= store_pick;
      store_step_base <= drain_addr;
      store_step_stride <= store_stride;
    end
  end

  // L2 read request register. The skid register takes a request that arrives
  // while the request register is stalled, so the pick stage waits on a flop
  // rather than on l2_rd_req_ready.
  assign read_free = ~read_valid | l2_rd_req_ready;

  tou_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_free & (skid_valid | load_advance)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  tou_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_advance & ~read_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge read_clk) begin
    l2_rd_req_addr <= skid_valid ? skid_addr : load_line;
    l2_rd_req_tag <= skid_valid ? skid_tag : {load_pick_slot, load_pick_gen, load_pick_row};
  end

  always_ff @(posedge skid_clk) begin
    skid_addr <= load_line;
    skid_tag <= {load_pick_slot, load_pick_gen, load_pick_row};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      read_valid <= ~read_free | skid_valid | load_advance;
      skid_valid <= (skid_valid & ~read_free) | (load_advance & ~read_free);
    end
  end

  assign l2_rd_req_valid = read_valid & ~core_reset;

  // Fill target for store rows, the oldest store still waiting for rows. Whether
  // one still waits in the next cycle is given both for a row taken in this cycle
  // and for none, so that mx_st_valid only selects between the two.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_fill
    logic last_row;

    assign awaiting[slot] = live[slot] & slot_store[slot] & (rows_taken[slot] != slot_rows[slot]);
    assign last_row = fill_grant[slot] & (rows_taken[slot] + 1'b1 == slot_rows[slot]);
    assign awaiting_taken[slot] = (awaiting[slot] & ~last_row) | (allocate_slot[slot] & new_store);
    assign awaiting_held[slot] = awaiting[slot] | (allocate_slot[slot] & new_store);
    assign store_rows_taken[slot] = rows_taken[slot] == slot_rows[slot];
  end

  tou_picker u_fill_picker (
    .request   (awaiting),
    .head_mask (head_mask),
    .grant     (fill_grant),
    .any       (fill_valid)
  );

  always_comb begin
    fill_count = '0;
    fill_legal = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      fill_count = fill_count | ({COUNT_BITS{fill_grant[slot]}} & rows_taken[slot]);
      fill_legal = fill_legal | (fill_grant[slot] & slot_legal[slot]);
    end
  end

  assign fill_row = fill_count[ROW_BITS-1:0];
  assign fill_slot = encode(fill_grant);
  assign store_wanted_taken = |awaiting_taken;
  assign store_wanted_held = |awaiting_held;

  // Next-row lines and row counters, set up at allocation
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_count
    logic issue_step;
    logic take_step;
    logic write_step;

    assign issue_step = (load_advance & load_pick[slot]) | (drain_grant & store_pick[slot]);
    assign take_step = store_row_accept & fill_grant[slot];
    assign write_step = store_row_written & (store_row_slot == SLOT_BITS'(slot));

    always_ff @(posedge clk) begin
      if (allocate_slot[slot])
        next_line[slot] <= new_first_line;
      else if (load_done_valid && load_done_slot[slot])
        next_line[slot] <= load_done_line;
      else if (store_done_valid && store_done_slot[slot])
        next_line[slot] <= store_done_line;
    end

    always_ff @(posedge clk) begin
      if (allocate_slot[slot]) begin
        rows_issued[slot] <= '0;
        rows_taken[slot] <= '0;
        rows_written[slot] <= '0;
      end
      else begin
        rows_issued[slot] <= rows_issued[slot] + COUNT_BITS'(issue_step);
        rows_taken[slot] <= rows_taken[slot] + COUNT_BITS'(take_step);
        rows_written[slot] <= rows_written[slot] + COUNT_BITS'(write_step);
      end
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!store_row_accept || fill_valid);
      assert (!store_row_written || (live[store_row_slot] && slot_store[store_row_slot]));
      assert (load_pick_valid == (load_pick != '0));
      assert (store_pick_valid == (store_pick != '0));
      for (int slot = 0; slot < ENTRIES; slot++)
        assert (!live[slot] || !slot_store[slot] || rows_issued[slot] <= rows_written[slot]);
      assert (!(skid_valid && !read_valid));
      assert (!(load_step_valid && (load_step_slot & allocate_slot) != '0));
      assert (!(store_step_valid && (store_step_slot & allocate_slot) != '0));
      assert (!(load_done_valid && (load_done_slot & allocate_slot) != '0));
      assert (!(store_done_valid && (store_done_slot & allocate_slot) != '0));
    end
  end

endmodule
