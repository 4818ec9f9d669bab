// The line buffer holds the rows of every slot in four banks and owns the four
// 512-bit bus registers. Each bank takes one access a cycle, in this order: L2
// read response write, store drain read, store row write, re-reads, load delivery
// read. Rows read for the L2 write channel and for the matrix unit are queued in
// read order and wait in their bank's read register, and a row that a later read
// of the same bank overwrote is read again. While the L2 write port takes rows, a
// queued write row keeps its bank from other reads. The load row register takes
// the head of its queue. The L2 write pins show the head of the write queue straight from
// its read register, and a row that the port refuses is parked in the write
// request register, so l2_wr_req_ready reaches no clock gate. Each lane group
// has its own copy of the parked flag and of the head's bank and byte range.
module tou_line_buffer
  import tou_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  input  logic                         mx_st_valid,
  output logic                         mx_st_ready,
  input  logic [ROW_DATA_BITS-1:0]     mx_st_data,

  output logic                         mx_ld_valid,
  input  logic                         mx_ld_ready,
  output logic [ROW_DATA_BITS-1:0]     mx_ld_data,
  output logic [TAG_BITS-1:0]          mx_ld_tag,
  output logic [ROW_BITS-1:0]          mx_ld_row,
  output logic                         mx_ld_last,

  output logic                         l2_wr_req_valid,
  input  logic                         l2_wr_req_ready,
  output logic [LINE_BITS-1:0]         l2_wr_req_addr,
  output logic [L2_TAG_BITS-1:0]       l2_wr_req_tag,
  output logic [LANES-1:0]             l2_wr_req_be,
  output logic [ROW_DATA_BITS-1:0]     l2_wr_req_data,

  input  logic                         l2_rd_rsp_valid,
  input  logic [BANK_BITS-1:0]         l2_rd_rsp_bank,
  input  logic [ROW_DATA_BITS-1:0]     l2_rd_rsp_data,

  input  logic [BANKS-1:0]             response_claim,
  input  logic                         response_apply,
  input  logic [INDEX_BITS-1:0]        response_index,

  input  logic                         drain_valid,
  input  logic [BANK_BITS-1:0]         drain_bank,
  input  logic [INDEX_BITS-1:0]        drain_index,
  input  logic [LINE_BITS-1:0]         drain_addr,
  input  logic [L2_TAG_BITS-1:0]       drain_tag,
  input  logic [BYTE_BITS-1:0]         drain_byte_first,
  input  logic [BYTE_BITS-1:0]         drain_byte_last,
  output logic                         drain_grant,
  input  logic [BANKS-1:0]             drain_banks_next,

  input  logic [SLOT_BITS-1:0]         fill_slot,
  input  logic [ROW_BITS-1:0]          fill_row,
  input  logic                         fill_legal,
  input  logic                         store_wanted_taken,
  input  logic                         store_wanted_held,
  output logic                         store_row_accept,
  output logic                         store_row_written,
  output logic                         store_row_writing,
  output logic [SLOT_BITS-1:0]         store_row_slot,

  input  logic                         deliver_valid,
  input  logic                         deliver_zero,
  input  logic [BANK_BITS-1:0]         deliver_bank,
  input  logic [INDEX_BITS-1:0]        deliver_index,
  input  logic [TAG_BITS-1:0]          deliver_tag,
  input  logic [ROW_BITS-1:0]          deliver_row,
  input  logic                         deliver_last,
  input  logic [SLOT_BITS-1:0]         deliver_slot,
  output logic                         deliver_grant,
  output logic                         load_row_delivered,
  output logic [SLOT_BITS-1:0]         load_row_slot
);

  localparam int QUEUE_BITS = 2;

  // Bus input registers
  logic [ROW_DATA_BITS-1:0]                     store_data;
  logic [ROW_DATA_BITS-1:0]                     response_data;

  // Store row register
  logic                                         store_ready_q;
  logic                                         store_held;
  logic                                         store_legal;
  logic [SLOT_BITS-1:0]                         store_slot;
  logic [ROW_BITS-1:0]                          store_row;
  logic [BANK_BITS-1:0]                         store_bank;
  logic [INDEX_BITS-1:0]                        store_index;
  logic                                         store_write_go;
  logic                                         store_discard;
  logic                                         store_held_next;
  logic                                         store_held_stays;
  logic [BANK_BITS-1:0]                         fill_bank;
  logic                                         conflict_taken;
  logic                                         conflict_held;
  logic                                         ready_taken;
  logic                                         ready_held;

  // Bank arbitration
  logic [BANKS-1:0]                             response_select;
  logic [BANKS-1:0]                             drain_read;
  logic [BANKS-1:0]                             store_write;
  logic [BANKS-1:0]                             write_reread;
  logic [BANKS-1:0]                             load_reread;
  logic [BANKS-1:0]                             deliver_read;
  logic [BANKS-1:0]                             bank_read;
  logic [BANKS-1:0]                             bank_access;
  logic [BANKS-1:0]                             bank_write;
  logic [BANKS-1:0][INDEX_BITS-1:0]             bank_index;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0]          bank_write_data;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0]          bank_read_data;
  logic                                         load_reread_go;
  logic                                         deliver_go;
  logic                                         write_full;
  logic                                         load_full;

  // Read tracking
  logic [BANKS-1:0]                             read_parity;
  logic [BANKS-1:0]                             read_pending;
  logic [BANKS-1:0]                             landed_parity;

  // Write request queue and register
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_valid;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_landed;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_lost;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_parity;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_gone;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_reread;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_oldest_lost;
  logic [READ_QUEUE_DEPTH-1:0]                  write_entry_due;
  logic [READ_QUEUE_DEPTH-1:0][BANK_BITS-1:0]   write_entry_bank;
  logic [READ_QUEUE_DEPTH-1:0][INDEX_BITS-1:0]  write_entry_index;
  logic [READ_QUEUE_DEPTH-1:0][LINE_BITS-1:0]   write_entry_addr;
  logic [READ_QUEUE_DEPTH-1:0][L2_TAG_BITS-1:0] write_entry_tag;
  logic [READ_QUEUE_DEPTH-1:0][BYTE_BITS-1:0]   write_entry_byte_first;
  logic [READ_QUEUE_DEPTH-1:0][BYTE_BITS-1:0]   write_entry_byte_last;
  logic [QUEUE_BITS-1:0]                        write_count;
  logic [QUEUE_BITS-1:0]                        write_push_entry;
  logic [BANKS-1:0]                             write_reserved;
  logic [BANKS-1:0]                             write_lost;
  logic [BANKS-1:0][INDEX_BITS-1:0]             write_lost_index;
  logic                                         write_head_ready;
  logic                                         write_pop;
  logic                                         write_parked;
  logic [ROW_DATA_BITS-1:0]                     write_crossbar;
  logic [LANES-1:0]                             write_byte_enable;
  logic                                         write_meta_clk;
  logic [LINE_BITS-1:0]                         write_parked_addr;
  logic [L2_TAG_BITS-1:0]                       write_parked_tag;
  logic [LANES-1:0]                             write_parked_be;

  // Delivery queue and register
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_valid;
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_landed;
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_lost;
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_parity;
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_gone;
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_zero;
  logic [READ_QUEUE_DEPTH-1:0][BANK_BITS-1:0]   load_entry_bank;
  logic [READ_QUEUE_DEPTH-1:0][INDEX_BITS-1:0]  load_entry_index;
  logic [READ_QUEUE_DEPTH-1:0][TAG_BITS-1:0]    load_entry_tag;
  logic [READ_QUEUE_DEPTH-1:0][ROW_BITS-1:0]    load_entry_row;
  logic [READ_QUEUE_DEPTH-1:0]                  load_entry_last;
  logic [READ_QUEUE_DEPTH-1:0][SLOT_BITS-1:0]   load_entry_slot;
  logic [QUEUE_BITS-1:0]                        load_count;
  logic [QUEUE_BITS-1:0]                        load_push_entry;
  logic                                         load_pop_q;
  logic [QUEUE_BITS-1:0]                        load_head;
  logic [BANK_BITS-1:0]                         load_head_bank;
  logic                                         load_head_zero;
  logic                                         load_head_ready;
  logic                                         load_pop;
  logic                                         load_out_valid;
  logic [SLOT_BITS-1:0]                         load_out_slot;
  logic [ROW_DATA_BITS-1:0]                     load_crossbar;
  logic                                         load_meta_clk;

  // Queue entries are packed from entry 0, the oldest
  function automatic logic [QUEUE_BITS-1:0] count_entries(input logic [READ_QUEUE_DEPTH-1:0] valid);
    logic [QUEUE_BITS-1:0] count;
    count = '0;
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++)
      count = count + QUEUE_BITS'(valid[entry]);
    return count;
  endfunction

  // Bus data registers, one clock gate per group of lanes
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_lanes
    localparam int LOW = group * GROUP_BITS;
    localparam int GROUP_LANES = LANES / LANE_GROUPS;
    localparam int FIRST_LANE = group * GROUP_LANES;

    logic                             store_clk;
    logic                             write_clk;
    logic                             load_clk;
    logic [GROUP_BITS-1:0]            store_part;
    logic [GROUP_BITS-1:0]            response_part;
    logic [GROUP_BITS-1:0]            write_part;
    logic [GROUP_BITS-1:0]            load_part;
    logic                             write_parked_copy;
    logic [BANK_BITS-1:0]             write_bank_copy;
    logic [BYTE_BITS-1:0]             write_byte_first_copy;
    logic [BYTE_BITS-1:0]             write_byte_last_copy;
    logic [BANKS-1:0][GROUP_BITS-1:0] write_group_rows;
    logic [GROUP_BITS-1:0]            write_group_data;
    logic [GROUP_LANES-1:0]           write_group_enable;

    tou_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_row_accept),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    tou_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_pop),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    tou_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_pop),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge store_clk)
      store_part <= mx_st_data[LOW +: GROUP_BITS];

    // The response register takes the data pins in every cycle. Its data is
    // used only in the cycle after l2_rd_rsp_valid, when the response writes
    // its bank, and a gate enabled from that pin missed setup at its enable.
    always_ff @(posedge clk)
      response_part <= l2_rd_rsp_data[LOW +: GROUP_BITS];

    always_ff @(posedge write_clk)
      write_part <= write_crossbar[LOW +: GROUP_BITS];

    always_ff @(posedge load_clk)
      load_part <= load_crossbar[LOW +: GROUP_BITS];

    // Write head copies. The parked flag and entry 0's bank and byte range each
    // select hundreds of outputs along the band, and the pins keep only 476 ps
    // inside the block. Each group has its own copy, loaded exactly like the
    // original, so that the band is crossed on the copies' inputs. The keep
    // stops synthesis from merging the equal registers.
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset)
        write_parked_copy <= 1'b0;
      else
        write_parked_copy <= l2_wr_req_valid & ~l2_wr_req_ready;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (drain_grant && write_push_entry == '0) begin
        write_bank_copy <= drain_bank;
        write_byte_first_copy <= drain_byte_first;
        write_byte_last_copy <= drain_byte_last;
      end
      else if (write_pop) begin
        write_bank_copy <= write_entry_bank[1];
        write_byte_first_copy <= write_entry_byte_first[1];
        write_byte_last_copy <= write_entry_byte_last[1];
      end
    end

    // Write crossbar and byte enables
    for (genvar bank = 0; bank < BANKS; bank++)
      assign write_group_rows[bank] = bank_read_data[bank][LOW +: GROUP_BITS];

    always_comb begin
      write_group_data = '0;
      for (int bank = 0; bank < BANKS; bank++)
        if (write_bank_copy == BANK_BITS'(bank))
          write_group_data = write_group_rows[bank];
    end

    always_comb begin
      for (int lane = 0; lane < GROUP_LANES; lane++)
        write_group_enable[lane] = (BYTE_BITS'(FIRST_LANE + lane) >= write_byte_first_copy)
                                 & (BYTE_BITS'(FIRST_LANE + lane) <= write_byte_last_copy);
    end

    assign write_crossbar[LOW +: GROUP_BITS] = write_group_data;
    assign write_byte_enable[FIRST_LANE +: GROUP_LANES] = write_group_enable;

    // Copies equal to the originals
    always @(posedge clk) begin
      if (!core_reset) begin
        assert (write_parked_copy == write_parked);
        assert (!write_entry_valid[0]
                || (write_bank_copy == write_entry_bank[0]
                    && write_byte_first_copy == write_entry_byte_first[0]
                    && write_byte_last_copy == write_entry_byte_last[0]));
      end
    end

    assign store_data[LOW +: GROUP_BITS] = store_part;
    assign response_data[LOW +: GROUP_BITS] = response_part;
    assign l2_wr_req_data[LOW +: GROUP_BITS] = write_parked_copy ? write_part : write_crossbar[LOW +: GROUP_BITS];
    assign l2_wr_req_be[FIRST_LANE +: GROUP_LANES] = write_parked_copy ? write_parked_be[FIRST_LANE +: GROUP_LANES]
                                                                       : write_byte_enable[FIRST_LANE +: GROUP_LANES];
    assign mx_ld_data[LOW +: GROUP_BITS] = load_part;
  end

  // Write data select. This is a copy of the response claim, kept apart from the
  // control paths because it drives 512 multiplexers in each bank.
  always_ff @(posedge clk)
    response_select <= {BANKS{l2_rd_rsp_valid & ~core_reset}} & (BANKS'(1) << l2_rd_rsp_bank);

  // Store row register
  assign mx_st_ready = store_ready_q & ~core_reset;
  assign store_row_accept = mx_st_valid & mx_st_ready;
  assign store_bank = store_row[BANK_BITS-1:0];
  assign store_index = {store_slot, store_row[ROW_BITS-1:BANK_BITS]};
  assign store_discard = store_held & ~store_legal;
  assign store_held_next = store_row_accept | store_held_stays;

  always_ff @(posedge clk) begin
    if (core_reset)
      store_held <= 1'b0;
    else
      store_held <= store_held_next;
  end

  // The legal flag and row are reset so that four-state netlist simulation
  // does not see X reach mx_st_ready through the discard term while idle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_legal <= 1'b0;
      store_row <= '0;
    end
    else if (store_row_accept) begin
      store_legal <= fill_legal;
      store_row <= fill_row;
    end
  end

  always_ff @(posedge clk) begin
    if (store_row_accept)
      store_slot <= fill_slot;
  end

  assign store_row_written = store_write_go;
  assign store_row_slot = store_slot;

  // Store row ready for the next cycle. Only a response or a drain read on the
  // same bank can hold back the store row write. Both are known a cycle ahead,
  // the response from the pins and the drain read from the store pick. The
  // outcome is worked out both for a row taken in this cycle and for none, so
  // mx_st_valid only selects between the two.
  assign store_held_stays = store_held & ~store_write_go & ~store_discard;
  assign fill_bank = fill_row[BANK_BITS-1:0];
  assign conflict_taken = (l2_rd_rsp_valid & (l2_rd_rsp_bank == fill_bank)) | drain_banks_next[fill_bank];
  assign conflict_held = (l2_rd_rsp_valid & (l2_rd_rsp_bank == store_bank)) | drain_banks_next[store_bank];
  assign ready_taken = store_wanted_taken & ~(fill_legal & conflict_taken);
  assign ready_held = store_wanted_held & ~(store_held_stays & store_legal & conflict_held);

  always_ff @(posedge clk) begin
    if (core_reset)
      store_ready_q <= 1'b0;
    else
      store_ready_q <= store_row_accept ? ready_taken : ready_held;
  end

  // Write known a cycle ahead, so that issue can pick the row in the cycle of
  // its write and drain it in the next. A drain read that the queue then holds
  // back can still let an unforeseen write through, which only costs that cycle.
  always_ff @(posedge clk) begin
    if (core_reset)
      store_row_writing <= 1'b0;
    else
      store_row_writing <= store_row_accept ? fill_legal & ~conflict_taken
                                            : store_held_stays & store_legal & ~conflict_held;
  end

  // Bank arbitration, resolved per bank from flops alone. A response claims its
  // bank before it is checked, so a stale response leaves the bank idle for a
  // cycle. Only the macro enables wait for the check, which arrives last.
  assign write_full = &write_entry_valid;
  assign load_full = &load_entry_valid & ~load_pop_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                  want_drain;
    logic                  want_store;
    logic                  want_write_reread;
    logic                  want_load_reread;
    logic                  want_deliver;
    logic [INDEX_BITS-1:0] other_index;

    logic                  load_blocked;

    // A queued write row is overwritten only while the port refuses, and is then
    // read again once a refused row has been taken.
    assign load_blocked = write_reserved[bank] & ~write_parked;

    assign want_drain = drain_valid & ~write_full & ~write_reserved[bank] & (drain_bank == BANK_BITS'(bank));
    assign want_store = store_held & store_legal & (store_bank == BANK_BITS'(bank));
    assign want_write_reread = write_lost[bank] & ~write_parked;
    assign want_load_reread = load_entry_gone[0] & ~load_out_valid & ~load_blocked
                            & (load_entry_bank[0] == BANK_BITS'(bank));
    assign want_deliver = deliver_valid & ~deliver_zero & ~load_full & ~load_blocked
                        & (deliver_bank == BANK_BITS'(bank));

    assign drain_read[bank] = want_drain & ~response_claim[bank];
    assign store_write[bank] = want_store & ~response_claim[bank] & ~want_drain;
    assign write_reread[bank] = want_write_reread & ~response_claim[bank] & ~want_drain & ~want_store;
    assign load_reread[bank] = want_load_reread & ~response_claim[bank] & ~want_drain & ~want_store
                             & ~want_write_reread;
    assign deliver_read[bank] = want_deliver & ~response_claim[bank] & ~want_drain & ~want_store
                              & ~want_write_reread & ~want_load_reread;

    assign bank_read[bank] = drain_read[bank] | write_reread[bank] | load_reread[bank] | deliver_read[bank];
    assign bank_write[bank] = response_claim[bank] ? response_apply : store_write[bank];
    assign bank_access[bank] = response_claim[bank] ? response_apply : (bank_read[bank] | store_write[bank]);
    assign bank_write_data[bank] = response_select[bank] ? response_data : store_data;

    assign other_index = want_drain ? drain_index
                       : want_store ? store_index
                       : want_write_reread ? write_lost_index[bank]
                       : want_load_reread ? load_entry_index[0]
                       : deliver_index;
    assign bank_index[bank] = response_claim[bank] ? response_index : other_index;

    tou_buffer_bank u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .access      (bank_access[bank]),
      .write       (bank_write[bank]),
      .index       (bank_index[bank]),
      .write_data  (bank_write_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  assign drain_grant = |drain_read;
  assign store_write_go = |store_write;
  assign load_reread_go = |load_reread;
  assign deliver_go = (|deliver_read) | (deliver_valid & deliver_zero & ~load_full);
  assign deliver_grant = deliver_go;

  // Read tracking. Each read flips its bank's read parity, and the parity of the
  // last read to land tells which queue entry's row is in the read register.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_parity <= '0;
      read_pending <= '0;
      landed_parity <= '0;
    end
    else begin
      read_parity <= read_parity ^ bank_read;
      read_pending <= bank_read;
      landed_parity <= (read_pending & read_parity) | (~read_pending & landed_parity);
    end
  end

  // Write request queue, packed from entry 0. An entry's row is in its bank's read
  // register from the second cycle after its read until another read of that bank
  // lands. The pop does not wait for l2_wr_req_ready, so the entries shift in the
  // cycle of the pop and the head is always entry 0. A head taken from entry 1
  // after a registered pop would put that select in front of every write request
  // pin, whose paths keep only 476 ps inside the block.
  //
  // While the port takes rows, a queued row keeps its bank from other reads up to
  // the cycle before it can leave, which is the cycle of its pop for a landed
  // head and the cycle of its read for an entry that will be the head when it
  // lands. A read lands two cycles after it is made, so these reads never
  // replace a row that the port takes in time. Rows are therefore lost only
  // around a refusal. Once nothing is parked, every lost row that is the oldest
  // queued row of its bank is read again at once, and a dependent store's row
  // behind them waits about two cycles for all of them rather than three for
  // each.
  assign write_entry_due[0] = write_pop | ~write_entry_landed[0];
  assign write_entry_due[1] = write_pop & ~write_entry_gone[1];
  assign write_entry_due[2] = 1'b0;

  for (genvar entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin : g_write_entry
    logic older_in_bank;

    assign write_entry_gone[entry] = write_entry_valid[entry] & write_entry_landed[entry]
                                   & (write_entry_lost[entry]
                                      | (landed_parity[write_entry_bank[entry]] != write_entry_parity[entry]));

    always_comb begin
      older_in_bank = 1'b0;
      for (int older = 0; older < entry; older++)
        if (write_entry_valid[older] && write_entry_bank[older] == write_entry_bank[entry])
          older_in_bank = 1'b1;
    end

    assign write_entry_oldest_lost[entry] = write_entry_gone[entry] & ~older_in_bank;
    assign write_entry_reread[entry] = write_entry_oldest_lost[entry] & write_reread[write_entry_bank[entry]];
  end

  always_comb begin
    write_reserved = '0;
    write_lost = '0;
    write_lost_index = '0;
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (write_entry_valid[entry] && !write_entry_due[entry])
        write_reserved[write_entry_bank[entry]] = 1'b1;
      if (write_entry_oldest_lost[entry]) begin
        write_lost[write_entry_bank[entry]] = 1'b1;
        write_lost_index[write_entry_bank[entry]] = write_entry_index[entry];
      end
    end
  end

  assign write_head_ready = write_entry_valid[0] & write_entry_landed[0] & ~write_entry_gone[0];
  assign write_pop = write_head_ready & ~write_parked;
  assign write_count = count_entries(write_entry_valid);
  assign write_push_entry = write_count - QUEUE_BITS'(write_pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_entry_valid <= '0;
      write_entry_landed <= '0;
      write_entry_lost <= '0;
      write_entry_parity <= '0;
    end
    else begin
      for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
        if (drain_grant && write_push_entry == QUEUE_BITS'(entry)) begin
          write_entry_valid[entry] <= 1'b1;
          write_entry_landed[entry] <= 1'b0;
          write_entry_lost[entry] <= 1'b0;
          write_entry_parity[entry] <= ~read_parity[drain_bank];
        end
        else if (write_pop && entry == READ_QUEUE_DEPTH - 1) begin
          write_entry_valid[entry] <= 1'b0;
          write_entry_landed[entry] <= 1'b0;
          write_entry_lost[entry] <= 1'b0;
        end
        else if (write_pop && write_entry_reread[entry + 1]) begin
          write_entry_valid[entry] <= 1'b1;
          write_entry_landed[entry] <= 1'b0;
          write_entry_lost[entry] <= 1'b0;
          write_entry_parity[entry] <= ~read_parity[write_entry_bank[entry + 1]];
        end
        else if (write_pop) begin
          write_entry_valid[entry] <= write_entry_valid[entry + 1];
          write_entry_landed[entry] <= write_entry_valid[entry + 1];
          write_entry_lost[entry] <= write_entry_gone[entry + 1];
          write_entry_parity[entry] <= write_entry_parity[entry + 1];
        end
        else if (write_entry_reread[entry]) begin
          write_entry_landed[entry] <= 1'b0;
          write_entry_lost[entry] <= 1'b0;
          write_entry_parity[entry] <= ~read_parity[write_entry_bank[entry]];
        end
        else begin
          write_entry_landed[entry] <= write_entry_valid[entry];
          write_entry_lost[entry] <= write_entry_gone[entry];
        end
      end
    end
  end

  // Entry banks. The keep holds entry 0's apart from its lane group copies.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (drain_grant && write_push_entry == QUEUE_BITS'(entry))
        write_entry_bank[entry] <= drain_bank;
      else if (write_pop && entry < READ_QUEUE_DEPTH - 1)
        write_entry_bank[entry] <= write_entry_bank[entry + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (drain_grant && write_push_entry == QUEUE_BITS'(entry)) begin
        write_entry_index[entry] <= drain_index;
        write_entry_addr[entry] <= drain_addr;
        write_entry_tag[entry] <= drain_tag;
        write_entry_byte_first[entry] <= drain_byte_first;
        write_entry_byte_last[entry] <= drain_byte_last;
      end
      else if (write_pop && entry < READ_QUEUE_DEPTH - 1) begin
        write_entry_index[entry] <= write_entry_index[entry + 1];
        write_entry_addr[entry] <= write_entry_addr[entry + 1];
        write_entry_tag[entry] <= write_entry_tag[entry + 1];
        write_entry_byte_first[entry] <= write_entry_byte_first[entry + 1];
        write_entry_byte_last[entry] <= write_entry_byte_last[entry + 1];
      end
    end
  end

  // Write request pins and parked row. A row shown at the pins leaves the queue in
  // that cycle whether or not the port takes it, and the register loads with every
  // pop, so its gates do not wait for l2_wr_req_ready. A refused row is then shown
  // from the register until the port takes it. The data and byte enables are
  // selected in their lane groups.
  tou_clock_gate u_write_meta_gate (
    .clk         (clk),
    .enable      (write_pop),
    .test_enable (scan_en),
    .gated_clk   (write_meta_clk)
  );

  always_ff @(posedge write_meta_clk) begin
    write_parked_addr <= write_entry_addr[0];
    write_parked_tag <= write_entry_tag[0];
    write_parked_be <= write_byte_enable;
  end

  // The keep holds the flag apart from its lane group copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset)
      write_parked <= 1'b0;
    else
      write_parked <= l2_wr_req_valid & ~l2_wr_req_ready;
  end

  assign l2_wr_req_valid = (write_parked | write_head_ready) & ~core_reset;
  assign l2_wr_req_addr = write_parked ? write_parked_addr : write_entry_addr[0];
  assign l2_wr_req_tag = write_parked ? write_parked_tag : write_entry_tag[0];

  // Delivery queue, kept like the write request queue except that mx_ld_ready
  // reaches its pop. The pop is therefore registered and the entries shift a cycle
  // later, with the next row taken from entry 1 until then. Rows of illegal loads
  // read no bank and are never lost.
  for (genvar entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin : g_load_entry
    assign load_entry_gone[entry] = load_entry_valid[entry] & load_entry_landed[entry] & ~load_entry_zero[entry]
                                  & (load_entry_lost[entry]
                                     | (landed_parity[load_entry_bank[entry]] != load_entry_parity[entry]));
  end

  assign load_head = QUEUE_BITS'(load_pop_q);
  assign load_head_bank = load_entry_bank[load_head];
  assign load_head_zero = load_entry_zero[load_head];
  assign load_head_ready = load_entry_valid[load_head] & load_entry_landed[load_head]
                         & ~load_entry_gone[load_head];
  assign load_pop = load_head_ready & (~load_out_valid | mx_ld_ready);
  assign load_count = count_entries(load_entry_valid);
  assign load_push_entry = load_count - QUEUE_BITS'(load_pop_q);

  always_ff @(posedge clk) begin
    if (core_reset)
      load_pop_q <= 1'b0;
    else
      load_pop_q <= load_pop;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_entry_valid <= '0;
      load_entry_landed <= '0;
      load_entry_lost <= '0;
      load_entry_parity <= '0;
    end
    else begin
      for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
        if (deliver_go && load_push_entry == QUEUE_BITS'(entry)) begin
          load_entry_valid[entry] <= 1'b1;
          load_entry_landed[entry] <= 1'b0;
          load_entry_lost[entry] <= 1'b0;
          load_entry_parity[entry] <= ~read_parity[deliver_bank];
        end
        else if (load_pop_q && entry == READ_QUEUE_DEPTH - 1) begin
          load_entry_valid[entry] <= 1'b0;
          load_entry_landed[entry] <= 1'b0;
          load_entry_lost[entry] <= 1'b0;
        end
        else if (load_pop_q) begin
          load_entry_valid[entry] <= load_entry_valid[entry + 1];
          load_entry_landed[entry] <= load_entry_valid[entry + 1];
          load_entry_lost[entry] <= load_entry_gone[entry + 1];
          load_entry_parity[entry] <= load_entry_parity[entry + 1];
        end
        else if (load_reread_go && entry == 0) begin
          load_entry_landed[entry] <= 1'b0;
          load_entry_lost[entry] <= 1'b0;
          load_entry_parity[entry] <= ~read_parity[load_entry_bank[0]];
        end
        else begin
          load_entry_landed[entry] <= load_entry_valid[entry];
          load_entry_lost[entry] <= load_entry_gone[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (deliver_go && load_push_entry == QUEUE_BITS'(entry)) begin
        load_entry_zero[entry] <= deliver_zero;
        load_entry_bank[entry] <= deliver_bank;
        load_entry_index[entry] <= deliver_index;
        load_entry_tag[entry] <= deliver_tag;
        load_entry_row[entry] <= deliver_row;
        load_entry_last[entry] <= deliver_last;
        load_entry_slot[entry] <= deliver_slot;
      end
      else if (load_pop_q && entry < READ_QUEUE_DEPTH - 1) begin
        load_entry_zero[entry] <= load_entry_zero[entry + 1];
        load_entry_bank[entry] <= load_entry_bank[entry + 1];
        load_entry_index[entry] <= load_entry_index[entry + 1];
        load_entry_tag[entry] <= load_entry_tag[entry + 1];
        load_entry_row[entry] <= load_entry_row[entry + 1];
        load_entry_last[entry] <= load_entry_last[entry + 1];
        load_entry_slot[entry] <= load_entry_slot[entry + 1];
      end
    end
  end

  // Load row register
  always_comb begin
    load_crossbar = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (!load_head_zero && load_head_bank == BANK_BITS'(bank))
        load_crossbar = bank_read_data[bank];
  end

  tou_clock_gate u_load_meta_gate (
    .clk         (clk),
    .enable      (load_pop),
    .test_enable (scan_en),
    .gated_clk   (load_meta_clk)
  );

  always_ff @(posedge load_meta_clk) begin
    mx_ld_tag <= load_entry_tag[load_head];
    mx_ld_row <= load_entry_row[load_head];
    load_out_slot <= load_entry_slot[load_head];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_out_valid <= 1'b0;
      mx_ld_last <= 1'b0;
    end
    else begin
      load_out_valid <= load_pop | (load_out_valid & ~mx_ld_ready);
      if (load_pop)
        mx_ld_last <= load_entry_last[load_head];
    end
  end

  assign mx_ld_valid = load_out_valid & ~core_reset;
  assign load_row_delivered = mx_ld_valid & mx_ld_ready;
  assign load_row_slot = load_out_slot;

  // Invariants
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!store_row_accept || !store_held || store_write_go || store_discard);
      assert (!store_row_writing || store_write_go);
      assert (!write_parked || !write_pop);
      assert (!load_pop_q || load_out_valid);
      assert ((bank_read & bank_write) == '0);
      assert (write_parked || (bank_read & write_reserved & ~write_reread) == '0);
      assert ((drain_read & (write_reread | load_reread | deliver_read)) == '0);
      assert ((write_reread & (load_reread | deliver_read)) == '0);
      assert ((load_reread & deliver_read) == '0);
    end
  end

endmodule
