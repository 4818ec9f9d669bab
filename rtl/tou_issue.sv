// Issue picks, each cycle, the oldest load and the oldest store whose matrix rows
// are empty and that have a row left to request, and registers each pick. In the
// next cycle the picked slot's next-row line goes to the L2 read request register
// (load) or to the line buffer for its drain read (store), and one adder per
// channel steps that slot's next-row line by its stride. Issue also steers store
// rows from the matrix unit to the oldest store that still waits for rows.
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
  output logic                                drain_valid_next,
  output logic [BANK_BITS-1:0]                drain_bank_next,

  output logic [SLOT_BITS-1:0]                fill_slot,
  output logic [ROW_BITS-1:0]                 fill_row,
  output logic                                fill_legal,
  output logic                                store_rows_wanted_next,
  input  logic                                store_row_accept,
  input  logic                                store_row_written,
  input  logic [SLOT_BITS-1:0]                store_row_slot,

  output logic [ENTRIES-1:0]                  store_rows_taken
);

  logic [ENTRIES-1:0][LINE_BITS-1:0]  next_line;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_issued;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_taken;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_written;

  logic [ENTRIES-1:0]                 load_request;
  logic [ENTRIES-1:0]                 load_grant;
  logic                               load_any;
  logic [ENTRIES-1:0]                 load_pick;
  logic                               load_pick_valid;
  logic [SLOT_BITS-1:0]               load_pick_slot;
  logic                               load_pick_free;
  logic                               load_advance;

  logic [ENTRIES-1:0]                 store_request;
  logic [ENTRIES-1:0]                 store_grant;
  logic                               store_any;
  logic [ENTRIES-1:0]                 store_pick;
  logic                               store_pick_valid;
  logic [SLOT_BITS-1:0]               store_pick_slot;
  logic                               store_pick_free;
  logic [BANK_BITS-1:0]               store_grant_bank;
  logic [ENTRIES-1:0][BANK_BITS-1:0]  next_bank;

  logic [COUNT_BITS-1:0]              load_count;
  logic [ROW_BITS-1:0]                load_row;
  logic [LINE_BITS-1:0]               load_line;
  logic [STRIDE_BITS-1:0]             load_stride;
  logic                               load_gen;
  logic [LINE_BITS-1:0]               load_line_after;

  logic [COUNT_BITS-1:0]              store_count;
  logic [ROW_BITS-1:0]                store_row;
  logic [STRIDE_BITS-1:0]             store_stride;
  logic                               store_gen;
  logic [LINE_BITS-1:0]               store_line_after;

  logic                               read_valid;
  logic                               read_clk;

  logic [ENTRIES-1:0]                 awaiting;
  logic [ENTRIES-1:0]                 awaiting_next;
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
  // left out, because its counter moves only when that pick is used.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_request
    logic load_more;
    logic load_last_picked;
    logic store_more;
    logic store_last_picked;

    assign load_more = rows_issued[slot] != slot_rows[slot];
    assign load_last_picked = load_pick[slot] & (rows_issued[slot] + 1'b1 == slot_rows[slot]);
    assign load_request[slot] = live[slot] & slot_load[slot] & slot_legal[slot] & ~waiting[slot]
                              & load_more & ~load_last_picked;

    assign store_more = rows_issued[slot] != rows_written[slot];
    assign store_last_picked = store_pick[slot] & (rows_issued[slot] + 1'b1 == rows_written[slot]);
    assign store_request[slot] = live[slot] & slot_store[slot] & slot_legal[slot] & ~waiting[slot]
                               & store_more & ~store_last_picked;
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

  // Pick registers
  assign load_advance = load_pick_valid & (~read_valid | l2_rd_req_ready);
  assign load_pick_free = ~load_pick_valid | load_advance;
  assign store_pick_free = ~store_pick_valid | drain_grant;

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
    if (load_pick_free)
      load_pick_slot <= encode(load_grant);
    if (store_pick_free)
      store_pick_slot <= encode(store_grant);
  end

  // Load request formation
  always_comb begin
    load_count = '0;
    load_line = '0;
    load_stride = '0;
    load_gen = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      load_count = load_count | ({COUNT_BITS{load_pick[slot]}} & rows_issued[slot]);
      load_line = load_line | ({LINE_BITS{load_pick[slot]}} & next_line[slot]);
      load_stride = load_stride | ({STRIDE_BITS{load_pick[slot]}} & slot_stride[slot]);
      load_gen = load_gen | (load_pick[slot] & slot_gen[slot]);
    end
  end

  assign load_row = load_count[ROW_BITS-1:0];
  assign load_line_after = load_line + LINE_BITS'(load_stride);

  // L2 read request register
  tou_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_advance),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    l2_rd_req_addr <= load_line;
    l2_rd_req_tag <= {load_pick_slot, load_gen, load_row};
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      read_valid <= 1'b0;
    else
      read_valid <= load_advance | (read_valid & ~l2_rd_req_ready);
  end

  assign l2_rd_req_valid = read_valid & ~core_reset;

  // Store row formation, handed to the line buffer
  always_comb begin
    store_count = '0;
    drain_addr = '0;
    store_stride = '0;
    store_gen = 1'b0;
    drain_byte_first = '0;
    drain_byte_last = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      store_count = store_count | ({COUNT_BITS{store_pick[slot]}} & rows_issued[slot]);
      drain_addr = drain_addr | ({LINE_BITS{store_pick[slot]}} & next_line[slot]);
      store_stride = store_stride | ({STRIDE_BITS{store_pick[slot]}} & slot_stride[slot]);
      store_gen = store_gen | (store_pick[slot] & slot_gen[slot]);
      drain_byte_first = drain_byte_first | ({BYTE_BITS{store_pick[slot]}} & slot_byte_first[slot]);
      drain_byte_last = drain_byte_last | ({BYTE_BITS{store_pick[slot]}} & slot_byte_last[slot]);
    end
  end

  assign store_row = store_count[ROW_BITS-1:0];
  assign store_line_after = drain_addr + LINE_BITS'(store_stride);

  assign drain_valid = store_pick_valid;
  assign drain_bank = store_row[BANK_BITS-1:0];
  assign drain_index = {store_pick_slot, store_row[ROW_BITS-1:BANK_BITS]};
  assign drain_tag = {store_pick_slot, store_gen, store_row};

  // Bank of the drain read in the next cycle. When the slot in the pick
  // register is picked again, its next row is one further on.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_next_bank
    assign next_bank[slot] = rows_issued[slot][BANK_BITS-1:0] + BANK_BITS'(store_pick[slot]);
  end

  always_comb begin
    store_grant_bank = '0;
    for (int slot = 0; slot < ENTRIES; slot++)
      store_grant_bank = store_grant_bank | ({BANK_BITS{store_grant[slot]}} & next_bank[slot]);
  end

  assign drain_valid_next = store_pick_free ? store_any : store_pick_valid;
  assign drain_bank_next = store_pick_free ? store_grant_bank : drain_bank;

  // Store row fill target: the oldest store still waiting for rows
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_fill
    logic last_row_taken;

    assign awaiting[slot] = live[slot] & slot_store[slot] & (rows_taken[slot] != slot_rows[slot]);
    assign last_row_taken = store_row_accept & fill_grant[slot] & (rows_taken[slot] + 1'b1 == slot_rows[slot]);
    assign awaiting_next[slot] = (awaiting[slot] & ~last_row_taken) | (allocate_slot[slot] & new_store);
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
  assign store_rows_wanted_next = |awaiting_next;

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
      else if (load_advance && load_pick[slot])
        next_line[slot] <= load_line_after;
      else if (drain_grant && store_pick[slot])
        next_line[slot] <= store_line_after;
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
    end
  end

endmodule
