// The entry table keeps the instructions in ENTRIES slots, allocated at the tail
// of a circular order and released at its head, so all live slots are older than
// the one being allocated. The half of the span compare that needs only the base
// line and stride runs a cycle early, while the instruction is in the span stage.
// The half that needs the last line runs in the allocation cycle, which also
// writes the new slot's matrix row together with the rows of covering fences.
module tou_entry_table
  import tou_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                new_valid,
  input  logic                                new_load,
  input  logic                                new_store,
  input  logic                                new_fence,
  input  logic                                new_legal,
  input  logic [TAG_BITS-1:0]                 new_tag,
  input  logic [LINE_BITS-1:0]                new_first_line,
  input  logic [LINE_BITS-1:0]                new_last_line,
  input  logic [STRIDE_BITS-1:0]              new_stride,
  input  logic                                new_stride_pow2,
  input  logic [LOG2_BITS-1:0]                new_stride_log2,
  input  logic [BYTE_BITS-1:0]                new_byte_first,
  input  logic [BYTE_BITS-1:0]                new_byte_last,
  input  logic [COUNT_BITS-1:0]               new_rows,
  input  logic [3:0]                          new_scope,

  input  logic                                span_move,
  input  logic [LINE_BITS-1:0]                span_first_line,
  input  logic [STRIDE_BITS-1:0]              span_stride_mask,
  input  logic                                span_stride_pow2,
  input  logic [LOG2_BITS-1:0]                span_stride_log2,

  output logic                                allocate,
  output logic                                room_next,
  output logic [ENTRIES-1:0]                  allocate_slot,
  input  logic                                release_head,
  input  logic [ENTRIES-1:0]                  done,

  output logic [ENTRIES-1:0]                  live,
  output logic [ENTRIES-1:0]                  head,
  output logic [ENTRIES-1:0]                  head_mask,
  output logic [ENTRIES-1:0]                  waiting,
  output logic [5:0]                          live_count,

  output logic [ENTRIES-1:0]                  slot_load,
  output logic [ENTRIES-1:0]                  slot_store,
  output logic [ENTRIES-1:0]                  slot_fence,
  output logic [ENTRIES-1:0]                  slot_legal,
  output logic [ENTRIES-1:0]                  slot_gen,
  output logic [ENTRIES-1:0][TAG_BITS-1:0]    slot_tag,
  output logic [ENTRIES-1:0][STRIDE_BITS-1:0] slot_stride,
  output logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_first,
  output logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_last,
  output logic [ENTRIES-1:0][COUNT_BITS-1:0]  slot_rows
);

  logic [ENTRIES-1:0]                 tail;
  logic [ENTRIES-1:0]                 release_slot;
  logic                               full;
  logic [5:0]                         live_count_next;

  logic [ENTRIES-1:0][LINE_BITS-1:0]  slot_first_line;
  logic [ENTRIES-1:0][LINE_BITS-1:0]  slot_last_line;
  logic [ENTRIES-1:0]                 slot_stride_pow2;
  logic [ENTRIES-1:0][LOG2_BITS-1:0]  slot_stride_log2;
  logic [ENTRIES-1:0]                 slot_covers_loads;
  logic [ENTRIES-1:0]                 slot_covers_stores;

  logic [ENTRIES-1:0]                 early_overlap;
  logic [ENTRIES-1:0]                 early_overlap_q;
  logic                               early_bypass;
  logic [ENTRIES-1:0]                 direct;
  logic [ENTRIES-1:0]                 covering;

  // Allocation and release
  assign allocate = new_valid & ~full;
  assign allocate_slot = tail & {ENTRIES{allocate}};
  assign release_slot = head & {ENTRIES{release_head}};
  assign live_count_next = live_count + 6'(allocate) - 6'(release_head);
  assign room_next = live_count_next != 6'(ENTRIES);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live <= '0;
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      head_mask <= '1;
      live_count <= '0;
      full <= 1'b0;
      slot_gen <= '0;
    end
    else begin
      live <= (live & ~release_slot) | allocate_slot;
      live_count <= live_count_next;
      full <= ~room_next;
      slot_gen <= slot_gen ^ allocate_slot;
      if (allocate)
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      if (release_head) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
        head_mask <= head[ENTRIES-1] ? '1 : head_mask & ~head;
      end
    end
  end

  // Slot fields, written only at allocation
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic                   field_clk;
    logic                   load;
    logic                   store;
    logic                   fence;
    logic                   legal;
    logic [TAG_BITS-1:0]    tag;
    logic [LINE_BITS-1:0]   first_line;
    logic [LINE_BITS-1:0]   last_line;
    logic [STRIDE_BITS-1:0] stride;
    logic                   stride_pow2;
    logic [LOG2_BITS-1:0]   stride_log2;
    logic [BYTE_BITS-1:0]   byte_first;
    logic [BYTE_BITS-1:0]   byte_last;
    logic [COUNT_BITS-1:0]  rows;
    logic                   covers_loads;
    logic                   covers_stores;

    tou_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (allocate_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      load <= new_load;
      store <= new_store;
      fence <= new_fence;
      legal <= new_legal;
      tag <= new_tag;
      first_line <= new_first_line;
      last_line <= new_last_line;
      stride <= new_stride;
      stride_pow2 <= new_stride_pow2;
      stride_log2 <= new_stride_log2;
      byte_first <= new_byte_first;
      byte_last <= new_byte_last;
      rows <= new_rows;
      covers_loads <= new_scope[2];
      covers_stores <= new_scope[3];
    end

    assign slot_load[slot] = load;
    assign slot_store[slot] = store;
    assign slot_fence[slot] = fence;
    assign slot_legal[slot] = legal;
    assign slot_tag[slot] = tag;
    assign slot_first_line[slot] = first_line;
    assign slot_last_line[slot] = last_line;
    assign slot_stride[slot] = stride;
    assign slot_stride_pow2[slot] = stride_pow2;
    assign slot_stride_log2[slot] = stride_log2;
    assign slot_byte_first[slot] = byte_first;
    assign slot_byte_last[slot] = byte_last;
    assign slot_rows[slot] = rows;
    assign slot_covers_loads[slot] = covers_loads;
    assign slot_covers_stores[slot] = covers_stores;
  end

  // Early half of the span compare, in the span stage. The slot being allocated
  // in this cycle is compared through the allocation register instead.
  function automatic logic early_match(input logic [LINE_BITS-1:0] last_line,
                                       input logic [STRIDE_BITS-1:0] first_low,
                                       input logic pow2,
                                       input logic [LOG2_BITS-1:0] log2);
    logic side_by_side;
    side_by_side = span_stride_pow2 & pow2 & (span_stride_log2 == log2)
                 & (|((span_first_line[STRIDE_BITS-1:0] ^ first_low) & span_stride_mask));
    return (span_first_line <= last_line) & ~side_by_side;
  endfunction

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_early
    assign early_overlap[slot] = early_match(slot_last_line[slot], slot_first_line[slot][STRIDE_BITS-1:0],
                                             slot_stride_pow2[slot], slot_stride_log2[slot]);
  end

  assign early_bypass = early_match(new_last_line, new_first_line[STRIDE_BITS-1:0], new_stride_pow2, new_stride_log2);

  always_ff @(posedge clk) begin
    if (span_move)
      early_overlap_q <= (early_overlap & ~allocate_slot) | ({ENTRIES{early_bypass}} & allocate_slot);
  end

  // Set rule against every live slot
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_compare
    logic overlap;
    logic store_pair;
    logic open_entry;
    logic access_conflict;
    logic fence_conflict;

    assign overlap = early_overlap_q[slot] & (slot_first_line[slot] <= new_last_line);
    assign store_pair = (new_store & (slot_load[slot] | slot_store[slot])) | (new_load & slot_store[slot]);
    assign open_entry = live[slot] & slot_legal[slot] & ~done[slot];
    assign access_conflict = store_pair & overlap;
    assign fence_conflict = new_fence & ((new_scope[0] & slot_load[slot]) | (new_scope[1] & slot_store[slot]));

    assign direct[slot] = new_legal & open_entry & (access_conflict | fence_conflict);
    assign covering[slot] = new_legal & live[slot] & slot_fence[slot] & slot_legal[slot]
                          & (new_fence | (new_load & slot_covers_loads[slot]) | (new_store & slot_covers_stores[slot]));
  end

  // Dependency matrix
  tou_dep_matrix u_dep_matrix (
    .clk       (clk),
    .allocate  (allocate_slot),
    .direct    (direct),
    .copy_from (covering),
    .done      (done),
    .waiting   (waiting)
  );

  // Invariants
  always @(posedge clk) begin
    if (!core_reset) begin
      assert ((allocate_slot & live) == '0);
      assert (!(release_head && (head & live) == '0));
      assert (live_count <= 6'(ENTRIES));
    end
  end

endmodule
