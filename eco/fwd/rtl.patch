--- a/rtl/tou.sv
+++ b/rtl/tou.sv
@@ -83,6 +83,7 @@
   // Configuration and status
   logic                                config_accept;
   logic [15:0]                         config_quiet;
+  logic                                config_forward;
   logic                                status_quiet;
   logic                                event_illegal;
   logic                                event_load;
@@ -105,6 +106,10 @@
   logic [STRIDE_BITS-1:0]              span_stride_mask;
   logic                                span_stride_pow2;
   logic [LOG2_BITS-1:0]                span_stride_log2;
+  logic [BYTE_BITS-1:0]                span_byte_first;
+  logic [BYTE_BITS-1:0]                span_byte_last;
+  logic [STRIDE_BITS-1:0]              span_stride;
+  logic [COUNT_BITS-1:0]               span_rows;
   logic                                new_stride_pow2;
   logic [LOG2_BITS-1:0]                new_stride_log2;
   logic [BYTE_BITS-1:0]                new_byte_first;
@@ -137,6 +142,14 @@
   logic [ENTRIES-1:0]                  store_rows_taken;
   logic [ENTRIES-1:0]                  rows_delivered;
 
+  // Forwarding
+  logic [ENTRIES-1:0]                  slot_forward;
+  logic [ENTRIES-1:0][SLOT_BITS-1:0]   slot_source;
+  logic [ENTRIES-1:0]                  rows_in;
+  logic [ENTRIES-1:0]                  forward_ready;
+  logic [ENTRIES-1:0]                  forward_complete;
+  logic                                head_hold;
+
   // Answers
   logic [BANKS-1:0]                    response_claim;
   logic                                response_apply;
@@ -227,6 +240,10 @@
     .span_stride_mask (span_stride_mask),
     .span_stride_pow2 (span_stride_pow2),
     .span_stride_log2 (span_stride_log2),
+    .span_byte_first  (span_byte_first),
+    .span_byte_last   (span_byte_last),
+    .span_stride      (span_stride),
+    .span_rows        (span_rows),
     .new_valid        (new_valid),
     .new_load         (new_load),
     .new_store        (new_store),
@@ -263,11 +280,16 @@
     .new_byte_last    (new_byte_last),
     .new_rows         (new_rows),
     .new_scope        (new_scope),
+    .config_forward   (config_forward),
     .span_move        (span_move),
     .span_first_line  (span_first_line),
     .span_stride_mask (span_stride_mask),
     .span_stride_pow2 (span_stride_pow2),
     .span_stride_log2 (span_stride_log2),
+    .span_byte_first  (span_byte_first),
+    .span_byte_last   (span_byte_last),
+    .span_stride      (span_stride),
+    .span_rows        (span_rows),
     .allocate         (allocate),
     .room_next        (room_next),
     .allocate_slot    (allocate_slot),
@@ -287,7 +309,9 @@
     .slot_stride      (slot_stride),
     .slot_byte_first  (slot_byte_first),
     .slot_byte_last   (slot_byte_last),
-    .slot_rows        (slot_rows)
+    .slot_rows        (slot_rows),
+    .slot_forward     (slot_forward),
+    .slot_source      (slot_source)
   );
 
   tou_issue u_issue (
@@ -303,6 +327,7 @@
     .slot_store             (slot_store),
     .slot_legal             (slot_legal),
     .slot_gen               (slot_gen),
+    .slot_forward           (slot_forward),
     .new_first_line         (new_first_line),
     .slot_stride            (slot_stride),
     .slot_byte_first        (slot_byte_first),
@@ -330,7 +355,8 @@
     .store_row_written      (store_row_written),
     .store_row_writing      (store_row_writing),
     .store_row_slot         (store_row_slot),
-    .store_rows_taken       (store_rows_taken)
+    .store_rows_taken       (store_rows_taken),
+    .rows_in                (rows_in)
   );
 
   tou_release u_release (
@@ -362,6 +388,8 @@
     .slot_rows        (slot_rows),
     .store_rows_taken (store_rows_taken),
     .rows_delivered   (rows_delivered),
+    .forward_complete (forward_complete),
+    .head_hold        (head_hold),
     .done             (done),
     .rows_answered    (rows_answered),
     .release_head     (release_head),
@@ -386,6 +414,9 @@
     .slot_tag           (slot_tag),
     .slot_rows          (slot_rows),
     .rows_answered      (rows_answered),
+    .slot_forward       (slot_forward),
+    .slot_source        (slot_source),
+    .forward_ready      (forward_ready),
     .deliver_valid      (deliver_valid),
     .deliver_zero       (deliver_zero),
     .deliver_bank       (deliver_bank),
@@ -397,7 +428,23 @@
     .deliver_grant      (deliver_grant),
     .load_row_delivered (load_row_delivered),
     .load_row_slot      (load_row_slot),
-    .rows_delivered     (rows_delivered)
+    .rows_delivered     (rows_delivered),
+    .forward_complete   (forward_complete)
+  );
+
+  tou_forward u_forward (
+    .clk            (clk),
+    .core_reset     (core_reset),
+    .live           (live),
+    .waiting        (waiting),
+    .slot_store     (slot_store),
+    .slot_forward   (slot_forward),
+    .slot_source    (slot_source),
+    .head           (head),
+    .rows_in        (rows_in),
+    .rows_delivered (rows_delivered),
+    .forward_ready  (forward_ready),
+    .head_hold      (head_hold)
   );
 
   tou_line_buffer u_line_buffer (
@@ -482,6 +529,7 @@
     .s_axi_rresp   (s_axi_rresp),
     .config_accept (config_accept),
     .config_quiet  (config_quiet),
+    .config_forward (config_forward),
     .status_live   (live_count),
     .status_quiet  (status_quiet),
     .event_illegal (event_illegal),
--- a/rtl/tou_axi_regs.sv
+++ b/rtl/tou_axi_regs.sv
@@ -32,6 +32,7 @@
 
   output logic        config_accept,
   output logic [15:0] config_quiet,
+  output logic        config_forward,
 
   input  logic [5:0]  status_live,
   input  logic        status_quiet,
@@ -54,9 +55,8 @@
   localparam logic [9:0] WORD_FENCE = 10'h008;
 
   localparam logic [15:0] ID_CODE = 16'h544F;
-  localparam logic [7:0] REVISION = 8'h00;
+  localparam logic [7:0] REVISION = 8'h01;
   localparam logic [15:0] QUIET_RESET = 16'h0400;
-  localparam logic FWD_ENABLE = 1'b0;
 
   localparam int COUNTERS = 5;
 
@@ -70,6 +70,7 @@
   logic [9:0]  read_word;
   logic [31:0] read_value;
   logic [31:0] read_data;
+  logic        forward_enable;
 
   logic [1:0]          event_increment [COUNTERS];
   logic [31:0]         event_count [COUNTERS];
@@ -97,11 +98,14 @@
   always_ff @(posedge axi_clk) begin
     if (axi_reset) begin
       config_accept <= 1'b1;
+      forward_enable <= 1'b0;
       config_quiet <= QUIET_RESET;
     end
     else if (write_fire) begin
-      if (write_word == WORD_CTRL && s_axi_wstrb[0])
+      if (write_word == WORD_CTRL && s_axi_wstrb[0]) begin
         config_accept <= s_axi_wdata[0];
+        forward_enable <= s_axi_wdata[1];
+      end
       if (write_word == WORD_QUIET && s_axi_wstrb[0])
         config_quiet[7:0] <= s_axi_wdata[7:0];
       if (write_word == WORD_QUIET && s_axi_wstrb[1])
@@ -109,6 +113,12 @@
     end
   end
 
+  // Core copy of FWD_ENABLE, read in the allocation cycle. The register reset
+  // clears it from the edge at which that reset is asserted, as a write of 0 at
+  // that edge would.
+  always_ff @(posedge clk)
+    config_forward <= forward_enable & ~axi_reset;
+
   // Counter clear requests
   always_ff @(posedge axi_clk) begin
     if (axi_reset)
@@ -153,7 +163,7 @@
       WORD_ID:
         read_value = {ID_CODE, REVISION, 8'(ENTRIES)};
       WORD_CTRL:
-        read_value = {30'd0, FWD_ENABLE, config_accept};
+        read_value = {30'd0, forward_enable, config_accept};
       WORD_QUIET:
         read_value = {16'd0, config_quiet};
       WORD_STATUS:
--- a/rtl/tou_delivery.sv
+++ b/rtl/tou_delivery.sv
@@ -1,8 +1,9 @@
 // Delivery picks, each cycle, the oldest load whose next row is in the line buffer
 // and registers that row for a bank read, so each load's rows leave in row order
 // while different loads interleave. An illegal load's rows count as present and
-// are sent as zeros without a bank read. Delivered rows are counted in the cycle
-// after the matrix unit takes them.
+// are sent as zeros without a bank read, and a forwarding load's rows are read
+// from its store's slot. Delivered rows are counted in the cycle after the
+// matrix unit takes them.
 module tou_delivery
   import tou_pkg::*;
 (
@@ -17,6 +18,9 @@
   input  logic [ENTRIES-1:0][TAG_BITS-1:0]   slot_tag,
   input  logic [ENTRIES-1:0][COUNT_BITS-1:0] slot_rows,
   input  logic [ENTRIES-1:0][15:0]           rows_answered,
+  input  logic [ENTRIES-1:0]                 slot_forward,
+  input  logic [ENTRIES-1:0][SLOT_BITS-1:0]  slot_source,
+  input  logic [ENTRIES-1:0]                 forward_ready,
 
   output logic                               deliver_valid,
   output logic                               deliver_zero,
@@ -30,7 +34,8 @@
 
   input  logic                               load_row_delivered,
   input  logic [SLOT_BITS-1:0]               load_row_slot,
-  output logic [ENTRIES-1:0]                 rows_delivered
+  output logic [ENTRIES-1:0]                 rows_delivered,
+  output logic [ENTRIES-1:0]                 forward_complete
 );
 
   logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_read;
@@ -42,6 +47,10 @@
   logic [ENTRIES-1:0]                 delivered;
 
   logic [SLOT_BITS-1:0]               grant_slot;
+  logic [SLOT_BITS-1:0]               grant_source;
+  logic                               grant_forward;
+  logic [SLOT_BITS-1:0]               deliver_source;
+  logic                               deliver_forward;
   logic [COUNT_BITS-1:0]              grant_count;
   logic [ROW_BITS-1:0]                grant_row;
   logic [TAG_BITS-1:0]                grant_tag;
@@ -52,7 +61,8 @@
   for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_request
     logic row_present;
 
-    assign row_present = ~slot_legal[slot] | rows_answered[slot][rows_read[slot][ROW_BITS-1:0]];
+    assign row_present = ~slot_legal[slot]
+                       | (slot_forward[slot] ? forward_ready[slot] : rows_answered[slot][rows_read[slot][ROW_BITS-1:0]]);
     assign request[slot] = live[slot] & slot_load[slot] & (rows_read[slot] != slot_rows[slot]) & row_present;
   end
 
@@ -66,12 +76,16 @@
   // Picked row
   always_comb begin
     grant_slot = '0;
+    grant_source = '0;
+    grant_forward = 1'b0;
     grant_count = '0;
     grant_tag = '0;
     grant_last = 1'b0;
     grant_zero = 1'b0;
     for (int slot = 0; slot < ENTRIES; slot++) begin
       grant_slot = grant_slot | ({SLOT_BITS{grant[slot]}} & SLOT_BITS'(slot));
+      grant_source = grant_source | ({SLOT_BITS{grant[slot]}} & (slot_forward[slot] ? slot_source[slot] : SLOT_BITS'(slot)));
+      grant_forward = grant_forward | (grant[slot] & slot_forward[slot]);
       grant_count = grant_count | ({COUNT_BITS{grant[slot]}} & rows_read[slot]);
       grant_tag = grant_tag | ({TAG_BITS{grant[slot]}} & slot_tag[slot]);
       grant_last = grant_last | (grant[slot] & (rows_read[slot] + 1'b1 == slot_rows[slot]));
@@ -94,6 +108,8 @@
   always_ff @(posedge clk) begin
     if (pick_free) begin
       deliver_slot <= grant_slot;
+      deliver_source <= grant_source;
+      deliver_forward <= grant_forward;
       deliver_row <= grant_row;
       deliver_tag <= grant_tag;
       deliver_last <= grant_last;
@@ -102,7 +118,12 @@
   end
 
   assign deliver_bank = deliver_row[BANK_BITS-1:0];
-  assign deliver_index = {deliver_slot, deliver_row[ROW_BITS-1:BANK_BITS]};
+  assign deliver_index = {deliver_source, deliver_row[ROW_BITS-1:BANK_BITS]};
+
+  // A forwarding load completes when its last row is read
+  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_complete
+    assign forward_complete[slot] = deliver_grant & deliver_forward & deliver_last & (deliver_slot == SLOT_BITS'(slot));
+  end
 
   // Delivered row, registered per slot so that mx_ld_ready meets a flop
   always_ff @(posedge clk) begin
--- a/rtl/tou_dep_matrix.sv
+++ b/rtl/tou_dep_matrix.sv
@@ -11,11 +11,11 @@
   input  logic [ENTRIES-1:0] direct,
   input  logic [ENTRIES-1:0] copy_from,
   input  logic [ENTRIES-1:0] done,
+  output logic [ENTRIES-1:0] copied,
   output logic [ENTRIES-1:0] waiting
 );
 
   logic [ENTRIES-1:0][ENTRIES-1:0] wait_bits;
-  logic [ENTRIES-1:0]              copied;
   logic [ENTRIES-1:0]              new_row;
 
   // Row copy from covering fences
--- a/rtl/tou_entry_table.sv
+++ b/rtl/tou_entry_table.sv
@@ -3,7 +3,8 @@
 // the one being allocated. The half of the span compare that needs only the base
 // line and stride runs a cycle early, while the instruction is in the span stage.
 // The half that needs the last line runs in the allocation cycle, which also
-// writes the new slot's matrix row together with the rows of covering fences.
+// writes the new slot's matrix row together with the rows of covering fences,
+// and decides whether a new load forwards from the youngest store it overlaps.
 module tou_entry_table
   import tou_pkg::*;
 (
@@ -26,12 +27,17 @@
   input  logic [BYTE_BITS-1:0]                new_byte_last,
   input  logic [COUNT_BITS-1:0]               new_rows,
   input  logic [3:0]                          new_scope,
+  input  logic                                config_forward,
 
   input  logic                                span_move,
   input  logic [LINE_BITS-1:0]                span_first_line,
   input  logic [STRIDE_BITS-1:0]              span_stride_mask,
   input  logic                                span_stride_pow2,
   input  logic [LOG2_BITS-1:0]                span_stride_log2,
+  input  logic [BYTE_BITS-1:0]                span_byte_first,
+  input  logic [BYTE_BITS-1:0]                span_byte_last,
+  input  logic [STRIDE_BITS-1:0]              span_stride,
+  input  logic [COUNT_BITS-1:0]               span_rows,
 
   output logic                                allocate,
   output logic                                room_next,
@@ -54,7 +60,9 @@
   output logic [ENTRIES-1:0][STRIDE_BITS-1:0] slot_stride,
   output logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_first,
   output logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_last,
-  output logic [ENTRIES-1:0][COUNT_BITS-1:0]  slot_rows
+  output logic [ENTRIES-1:0][COUNT_BITS-1:0]  slot_rows,
+  output logic [ENTRIES-1:0]                  slot_forward,
+  output logic [ENTRIES-1:0][SLOT_BITS-1:0]   slot_source
 );
 
   logic [ENTRIES-1:0]                 tail;
@@ -72,8 +80,38 @@
   logic [ENTRIES-1:0]                 early_overlap;
   logic [ENTRIES-1:0]                 early_overlap_q;
   logic                               early_bypass;
+  logic [ENTRIES-1:0]                 conflict;
   logic [ENTRIES-1:0]                 direct;
   logic [ENTRIES-1:0]                 covering;
+  logic [ENTRIES-1:0]                 copied;
+
+  logic [ENTRIES-1:0]                 early_same;
+  logic [ENTRIES-1:0]                 same_shape;
+  logic                               same_bypass;
+  logic [ENTRIES-1:0]                 store_overlap;
+  logic [ENTRIES-1:0]                 below_tail;
+  logic [ENTRIES-1:0]                 younger_overlap;
+  logic [ENTRIES-1:0]                 youngest;
+  logic                               forward;
+  logic [SLOT_BITS-1:0]               forward_source;
+
+  // Highest set bit, with a log-depth prefix OR of the bits above
+  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] bits);
+    logic [ENTRIES-1:0] above;
+    above = bits >> 1;
+    for (int span = 1; span < ENTRIES; span = span * 2)
+      above = above | (above >> span);
+    return bits & ~above;
+  endfunction
+
+  function automatic logic [SLOT_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
+    logic [SLOT_BITS-1:0] index;
+    index = '0;
+    for (int slot = 0; slot < ENTRIES; slot++)
+      if (onehot[slot])
+        index = index | SLOT_BITS'(slot);
+    return index;
+  endfunction
 
   // Allocation and release
   assign allocate = new_valid & ~full;
@@ -124,6 +162,8 @@
     logic [COUNT_BITS-1:0]  rows;
     logic                   covers_loads;
     logic                   covers_stores;
+    logic                   forward_load;
+    logic [SLOT_BITS-1:0]   source;
 
     tou_clock_gate u_field_gate (
       .clk         (clk),
@@ -148,6 +188,8 @@
       rows <= new_rows;
       covers_loads <= new_scope[2];
       covers_stores <= new_scope[3];
+      forward_load <= forward;
+      source <= forward_source;
     end
 
     assign slot_load[slot] = load;
@@ -165,30 +207,57 @@
     assign slot_rows[slot] = rows;
     assign slot_covers_loads[slot] = covers_loads;
     assign slot_covers_stores[slot] = covers_stores;
+    assign slot_forward[slot] = forward_load;
+    assign slot_source[slot] = source;
   end
 
   // Early half of the span compare, in the span stage. The slot being allocated
   // in this cycle is compared through the allocation register instead.
   function automatic logic early_match(input logic [LINE_BITS-1:0] last_line,
-                                       input logic [STRIDE_BITS-1:0] first_low,
+                                       input logic [STRIDE_BITS-1:0] low_difference,
                                        input logic pow2,
                                        input logic [LOG2_BITS-1:0] log2);
     logic side_by_side;
     side_by_side = span_stride_pow2 & pow2 & (span_stride_log2 == log2)
-                 & (|((span_first_line[STRIDE_BITS-1:0] ^ first_low) & span_stride_mask));
+                 & (|(low_difference & span_stride_mask));
     return (span_first_line <= last_line) & ~side_by_side;
   endfunction
 
+  // Exact match for forwarding, also in the span stage. It shares the base
+  // line's difference with the side-by-side test. Only an overlapping store's
+  // result is used, and the base lines of two legal accesses that overlap are at
+  // most 15 strides apart, under 2^30 lines, so the low STRIDE_BITS + ROW_BITS
+  // bits of the difference decide. A row count is 1 to 16, so its low ROW_BITS
+  // bits decide too.
+  function automatic logic shape_match(input logic [LINE_BITS-1:0] line_difference,
+                                       input logic [BYTE_BITS-1:0] byte_first,
+                                       input logic [BYTE_BITS-1:0] byte_last,
+                                       input logic [STRIDE_BITS-1:0] stride,
+                                       input logic [COUNT_BITS-1:0] rows);
+    return (line_difference[STRIDE_BITS+ROW_BITS-1:0] == '0)
+         & (byte_first == span_byte_first) & (byte_last == span_byte_last) & (stride == span_stride)
+         & (rows[ROW_BITS-1:0] == span_rows[ROW_BITS-1:0]);
+  endfunction
+
   for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_early
-    assign early_overlap[slot] = early_match(slot_last_line[slot], slot_first_line[slot][STRIDE_BITS-1:0],
+    logic [LINE_BITS-1:0] line_difference;
+
+    assign line_difference = span_first_line ^ slot_first_line[slot];
+    assign early_overlap[slot] = early_match(slot_last_line[slot], line_difference[STRIDE_BITS-1:0],
                                              slot_stride_pow2[slot], slot_stride_log2[slot]);
+    assign early_same[slot] = shape_match(line_difference, slot_byte_first[slot], slot_byte_last[slot],
+                                          slot_stride[slot], slot_rows[slot]);
   end
 
-  assign early_bypass = early_match(new_last_line, new_first_line[STRIDE_BITS-1:0], new_stride_pow2, new_stride_log2);
+  assign early_bypass = early_match(new_last_line, span_first_line[STRIDE_BITS-1:0] ^ new_first_line[STRIDE_BITS-1:0],
+                                    new_stride_pow2, new_stride_log2);
+  assign same_bypass = shape_match(span_first_line ^ new_first_line, new_byte_first, new_byte_last, new_stride, new_rows);
 
   always_ff @(posedge clk) begin
-    if (span_move)
+    if (span_move) begin
       early_overlap_q <= (early_overlap & ~allocate_slot) | ({ENTRIES{early_bypass}} & allocate_slot);
+      same_shape <= (early_same & ~allocate_slot) | ({ENTRIES{same_bypass}} & allocate_slot);
+    end
   end
 
   // Set rule against every live slot
@@ -205,11 +274,29 @@
     assign access_conflict = store_pair & overlap;
     assign fence_conflict = new_fence & ((new_scope[0] & slot_load[slot]) | (new_scope[1] & slot_store[slot]));
 
-    assign direct[slot] = new_legal & open_entry & (access_conflict | fence_conflict);
+    assign conflict[slot] = new_legal & open_entry & (access_conflict | fence_conflict);
     assign covering[slot] = new_legal & live[slot] & slot_fence[slot] & slot_legal[slot]
                           & (new_fence | (new_load & slot_covers_loads[slot]) | (new_store & slot_covers_stores[slot]));
+
+    assign store_overlap[slot] = live[slot] & slot_legal[slot] & slot_store[slot] & overlap;
   end
 
+  // Forwarding decision
+  // The youngest overlapping store counts whether it has completed or not, and
+  // the load forwards only if that store matches it exactly, has no completion
+  // showing and is not in the row of a covering fence. Slots below the tail
+  // are younger than those at or above it.
+  assign below_tail = tail - ENTRIES'(1);
+  assign younger_overlap = store_overlap & below_tail;
+  assign youngest = (|younger_overlap) ? highest(younger_overlap) : highest(store_overlap);
+  assign forward = config_forward & new_load & new_legal & (new_stride != '0)
+                 & (|(youngest & same_shape & ~done & ~copied));
+  assign forward_source = encode(youngest);
+
+  // The source's bit can only come from a direct conflict, because a covering
+  // fence with the source in its row stops forwarding.
+  assign direct = conflict & ~({ENTRIES{forward}} & youngest);
+
   // Dependency matrix
   tou_dep_matrix u_dep_matrix (
     .clk       (clk),
@@ -217,6 +304,7 @@
     .direct    (direct),
     .copy_from (covering),
     .done      (done),
+    .copied    (copied),
     .waiting   (waiting)
   );
 
--- a/rtl/tou_forward.sv
+++ b/rtl/tou_forward.sv
@@ -0,0 +1,55 @@
+// A forwarding load reads its rows from the slot of an older store instead of
+// asking L2 for them. Its rows count as answered once its own masked row is empty
+// and the store's rows-in flag is set. Release goes in order, so only the head
+// can be held. It is held while any live forwarding load that names it still has
+// a row to be taken on mx_ld, formed afresh every cycle from the loads' slot state.
+module tou_forward
+  import tou_pkg::*;
+(
+  input  logic                              clk,
+  input  logic                              core_reset,
+
+  input  logic [ENTRIES-1:0]                live,
+  input  logic [ENTRIES-1:0]                waiting,
+  input  logic [ENTRIES-1:0]                slot_store,
+  input  logic [ENTRIES-1:0]                slot_forward,
+  input  logic [ENTRIES-1:0][SLOT_BITS-1:0] slot_source,
+  input  logic [ENTRIES-1:0]                head,
+  input  logic [ENTRIES-1:0]                rows_in,
+  input  logic [ENTRIES-1:0]                rows_delivered,
+
+  output logic [ENTRIES-1:0]                forward_ready,
+  output logic                              head_hold
+);
+
+  logic [SLOT_BITS-1:0] head_slot;
+  logic [ENTRIES-1:0]   taking;
+  logic [ENTRIES-1:0]   holds_head;
+
+  // Head slot number
+  always_comb begin
+    head_slot = '0;
+    for (int slot = 0; slot < ENTRIES; slot++)
+      if (head[slot])
+        head_slot = head_slot | SLOT_BITS'(slot);
+  end
+
+  // Per load
+  for (genvar load = 0; load < ENTRIES; load++) begin : g_load
+    assign forward_ready[load] = slot_forward[load] & ~waiting[load] & rows_in[slot_source[load]];
+    assign taking[load] = live[load] & slot_forward[load] & ~rows_delivered[load];
+    assign holds_head[load] = taking[load] & (slot_source[load] == head_slot);
+  end
+
+  assign head_hold = |holds_head;
+
+  // Invariants
+  always @(posedge clk) begin
+    if (!core_reset) begin
+      for (int load = 0; load < ENTRIES; load++)
+        if (taking[load])
+          assert (live[slot_source[load]] && slot_store[slot_source[load]]);
+    end
+  end
+
+endmodule
--- a/rtl/tou_intake.sv
+++ b/rtl/tou_intake.sv
@@ -32,6 +32,10 @@
   output logic [STRIDE_BITS-1:0] span_stride_mask,
   output logic                   span_stride_pow2,
   output logic [LOG2_BITS-1:0]   span_stride_log2,
+  output logic [BYTE_BITS-1:0]   span_byte_first,
+  output logic [BYTE_BITS-1:0]   span_byte_last,
+  output logic [STRIDE_BITS-1:0] span_stride,
+  output logic [COUNT_BITS-1:0]  span_rows,
 
   output logic                   new_valid,
   output logic                   new_load,
@@ -140,6 +144,12 @@
         span_stride_log2 = span_stride_log2 | LOG2_BITS'(bit_index);
   end
 
+  // Fields for the forwarding compare
+  assign span_byte_first = dispatch_base[5:0];
+  assign span_byte_last = byte_end[BYTE_BITS-1:0];
+  assign span_stride = stride_line;
+  assign span_rows = COUNT_BITS'(dispatch_rows) + 1'b1;
+
   // Allocation register, stage 1
   tou_clock_gate u_span_gate (
     .clk         (clk),
--- a/rtl/tou_issue.sv
+++ b/rtl/tou_issue.sv
@@ -22,6 +22,7 @@
   input  logic [ENTRIES-1:0]                  slot_store,
   input  logic [ENTRIES-1:0]                  slot_legal,
   input  logic [ENTRIES-1:0]                  slot_gen,
+  input  logic [ENTRIES-1:0]                  slot_forward,
   input  logic [LINE_BITS-1:0]                new_first_line,
   input  logic [ENTRIES-1:0][STRIDE_BITS-1:0] slot_stride,
   input  logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_first,
@@ -53,7 +54,8 @@
   input  logic                                store_row_writing,
   input  logic [SLOT_BITS-1:0]                store_row_slot,
 
-  output logic [ENTRIES-1:0]                  store_rows_taken
+  output logic [ENTRIES-1:0]                  store_rows_taken,
+  output logic [ENTRIES-1:0]                  rows_in
 );
 
   logic [ENTRIES-1:0][LINE_BITS-1:0]  next_line;
@@ -154,7 +156,7 @@
 
     assign load_more = rows_issued[slot] != slot_rows[slot];
     assign load_last_picked = load_pick[slot] & (rows_issued[slot] + 1'b1 == slot_rows[slot]);
-    assign load_request[slot] = live[slot] & slot_load[slot] & slot_legal[slot] & ~waiting[slot]
+    assign load_request[slot] = live[slot] & slot_load[slot] & slot_legal[slot] & ~slot_forward[slot] & ~waiting[slot]
                               & load_more & ~load_last_picked;
 
     // No more rows are issued than written, so the row being written only
@@ -443,6 +445,10 @@
         rows_written[slot] <= rows_written[slot] + COUNT_BITS'(write_step);
       end
     end
+
+    // Rows-in flag, from the written-row count. It stays set after release,
+    // since it is read only for a store that a forwarding load still holds.
+    assign rows_in[slot] = rows_written[slot] == slot_rows[slot];
   end
 
   // Invariants
--- a/rtl/tou_release.sv
+++ b/rtl/tou_release.sv
@@ -3,7 +3,8 @@
 // registered at the pins, and in the next cycle an answer is applied only when its
 // tag names such a row of a load or a store of the right generation. Otherwise it
 // is dropped and counted as stale. The head slot is released once it has completed
-// and, for a load, all its rows have been delivered.
+// and, for a load, all its rows have been delivered. A store that loads forward
+// from waits until they have all had their rows taken.
 module tou_release
   import tou_pkg::*;
 (
@@ -38,6 +39,8 @@
   input  logic [ENTRIES-1:0][COUNT_BITS-1:0] slot_rows,
   input  logic [ENTRIES-1:0]                 store_rows_taken,
   input  logic [ENTRIES-1:0]                 rows_delivered,
+  input  logic [ENTRIES-1:0]                 forward_complete,
+  input  logic                               head_hold,
 
   output logic [ENTRIES-1:0]                 done,
   output logic [ENTRIES-1:0][15:0]           rows_answered,
@@ -181,7 +184,8 @@
                             (slot_legal[slot] & (slot_load[slot] | slot_store[slot]) & answers_done)
                           | (slot_fence[slot] & ~waiting[slot])
                           | (~slot_legal[slot] & slot_load[slot] & rows_delivered[slot])
-                          | (~slot_legal[slot] & slot_store[slot] & store_rows_taken[slot]));
+                          | (~slot_legal[slot] & slot_store[slot] & store_rows_taken[slot])
+                          | forward_complete[slot]);
 
     always_ff @(posedge clk) begin
       if (core_reset || allocate_slot[slot])
@@ -207,7 +211,7 @@
   assign event_stale = {1'b0, response_stale} + {1'b0, ack_stale};
 
   // In-order release
-  assign release_head = |(head & releasable);
+  assign release_head = |(head & releasable) & ~head_hold;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
