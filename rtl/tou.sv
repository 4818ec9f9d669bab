// Balmhorn-TOU, the tile load/store ordering unit
module tou
  import tou_pkg::*;
(
  // Clocking, reset and test
  input  logic                       clk,
  input  logic                       axi_clk_phase,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,

  // Dispatch
  input  logic                       dsp_valid,
  output logic                       dsp_ready,
  input  logic [1:0]                 dsp_op,
  input  logic [TAG_BITS-1:0]        dsp_tag,
  input  logic [47:0]                dsp_base,
  input  logic [31:0]                dsp_stride,
  input  logic [3:0]                 dsp_rows,
  input  logic [5:0]                 dsp_bytes,
  input  logic [3:0]                 dsp_scope,
  output logic                       dsp_done_valid,
  output logic [TAG_BITS-1:0]        dsp_done_tag,
  output logic                       dsp_done_error,

  // Matrix unit
  input  logic                       mx_st_valid,
  output logic                       mx_st_ready,
  input  logic [ROW_DATA_BITS-1:0]   mx_st_data,
  output logic                       mx_ld_valid,
  input  logic                       mx_ld_ready,
  output logic [ROW_DATA_BITS-1:0]   mx_ld_data,
  output logic [TAG_BITS-1:0]        mx_ld_tag,
  output logic [ROW_BITS-1:0]        mx_ld_row,
  output logic                       mx_ld_last,

  // L2 port
  output logic                       l2_rd_req_valid,
  input  logic                       l2_rd_req_ready,
  output logic [47:6]                l2_rd_req_addr,
  output logic [L2_TAG_BITS-1:0]     l2_rd_req_tag,
  output logic                       l2_wr_req_valid,
  input  logic                       l2_wr_req_ready,
  output logic [47:6]                l2_wr_req_addr,
  output logic [L2_TAG_BITS-1:0]     l2_wr_req_tag,
  output logic [LANES-1:0]           l2_wr_req_be,
  output logic [ROW_DATA_BITS-1:0]   l2_wr_req_data,
  input  logic                       l2_rd_rsp_valid,
  input  logic [L2_TAG_BITS-1:0]     l2_rd_rsp_tag,
  input  logic [ROW_DATA_BITS-1:0]   l2_rd_rsp_data,
  input  logic                       l2_wr_ack_valid,
  input  logic [L2_TAG_BITS-1:0]     l2_wr_ack_tag,

  // Register port
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp
);

  // Clocks and resets
  logic                                axi_phase_q;
  logic                                axi_clk;
  logic                                core_reset;
  logic                                axi_reset;

  // Configuration and status
  logic                                config_accept;
  logic [15:0]                         config_quiet;
  logic                                status_quiet;
  logic                                event_illegal;
  logic                                event_load;
  logic                                event_store;
  logic                                event_fence;
  logic [1:0]                          event_stale;

  // New instruction
  logic                                new_valid;
  logic                                new_load;
  logic                                new_store;
  logic                                new_fence;
  logic                                new_legal;
  logic [TAG_BITS-1:0]                 new_tag;
  logic [LINE_BITS-1:0]                new_first_line;
  logic [LINE_BITS-1:0]                new_last_line;
  logic [STRIDE_BITS-1:0]              new_stride;
  logic                                span_move;
  logic [LINE_BITS-1:0]                span_first_line;
  logic [STRIDE_BITS-1:0]              span_stride_mask;
  logic                                span_stride_pow2;
  logic [LOG2_BITS-1:0]                span_stride_log2;
  logic                                new_stride_pow2;
  logic [LOG2_BITS-1:0]                new_stride_log2;
  logic [BYTE_BITS-1:0]                new_byte_first;
  logic [BYTE_BITS-1:0]                new_byte_last;
  logic [COUNT_BITS-1:0]               new_rows;
  logic [3:0]                          new_scope;
  logic                                allocate;
  logic                                room_next;

  // Slot state
  logic [ENTRIES-1:0]                  allocate_slot;
  logic [ENTRIES-1:0]                  live;
  logic [ENTRIES-1:0]                  head;
  logic [ENTRIES-1:0]                  head_mask;
  logic [ENTRIES-1:0]                  waiting;
  logic [ENTRIES-1:0]                  done;
  logic [5:0]                          live_count;
  logic                                release_head;
  logic [ENTRIES-1:0]                  slot_load;
  logic [ENTRIES-1:0]                  slot_store;
  logic [ENTRIES-1:0]                  slot_fence;
  logic [ENTRIES-1:0]                  slot_legal;
  logic [ENTRIES-1:0]                  slot_gen;
  logic [ENTRIES-1:0][TAG_BITS-1:0]    slot_tag;
  logic [ENTRIES-1:0][STRIDE_BITS-1:0] slot_stride;
  logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_first;
  logic [ENTRIES-1:0][BYTE_BITS-1:0]   slot_byte_last;
  logic [ENTRIES-1:0][COUNT_BITS-1:0]  slot_rows;
  logic [ENTRIES-1:0][15:0]            rows_answered;
  logic [ENTRIES-1:0]                  store_rows_taken;
  logic [ENTRIES-1:0]                  rows_delivered;

  // Answers
  logic [BANKS-1:0]                    response_claim;
  logic                                response_apply;
  logic [INDEX_BITS-1:0]               response_index;

  // Store drain
  logic                                drain_valid;
  logic [BANK_BITS-1:0]                drain_bank;
  logic [INDEX_BITS-1:0]               drain_index;
  logic [LINE_BITS-1:0]                drain_addr;
  logic [L2_TAG_BITS-1:0]              drain_tag;
  logic [BYTE_BITS-1:0]                drain_byte_first;
  logic [BYTE_BITS-1:0]                drain_byte_last;
  logic                                drain_grant;
  logic [BANKS-1:0]                    drain_banks_next;

  // Store rows
  logic [SLOT_BITS-1:0]                fill_slot;
  logic [ROW_BITS-1:0]                 fill_row;
  logic                                fill_legal;
  logic                                store_wanted_taken;
  logic                                store_wanted_held;
  logic                                store_row_accept;
  logic                                store_row_written;
  logic                                store_row_writing;
  logic [SLOT_BITS-1:0]                store_row_slot;

  // Load delivery
  logic                                deliver_valid;
  logic                                deliver_zero;
  logic [BANK_BITS-1:0]                deliver_bank;
  logic [INDEX_BITS-1:0]               deliver_index;
  logic [TAG_BITS-1:0]                 deliver_tag;
  logic [ROW_BITS-1:0]                 deliver_row;
  logic                                deliver_last;
  logic [SLOT_BITS-1:0]                deliver_slot;
  logic                                deliver_grant;
  logic                                load_row_delivered;
  logic [SLOT_BITS-1:0]                load_row_slot;

  // Register clock. The phase flop has no reset, so axi_clk runs through both resets.
  always_ff @(posedge clk)
    axi_phase_q <= axi_clk_phase;

  tou_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  tou_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset       (core_reset)
  );

  tou_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .reset       (axi_reset)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Units
  tou_intake u_intake (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_op           (dsp_op),
    .dsp_tag          (dsp_tag),
    .dsp_base         (dsp_base),
    .dsp_stride       (dsp_stride),
    .dsp_rows         (dsp_rows),
    .dsp_bytes        (dsp_bytes),
    .dsp_scope        (dsp_scope),
    .config_accept    (config_accept),
    .config_quiet     (config_quiet),
    .status_quiet     (status_quiet),
    .allocate         (allocate),
    .room_next        (room_next),
    .span_move        (span_move),
    .span_first_line  (span_first_line),
    .span_stride_mask (span_stride_mask),
    .span_stride_pow2 (span_stride_pow2),
    .span_stride_log2 (span_stride_log2),
    .new_valid        (new_valid),
    .new_load         (new_load),
    .new_store        (new_store),
    .new_fence        (new_fence),
    .new_legal        (new_legal),
    .new_tag          (new_tag),
    .new_first_line   (new_first_line),
    .new_last_line    (new_last_line),
    .new_stride       (new_stride),
    .new_stride_pow2  (new_stride_pow2),
    .new_stride_log2  (new_stride_log2),
    .new_byte_first   (new_byte_first),
    .new_byte_last    (new_byte_last),
    .new_rows         (new_rows),
    .new_scope        (new_scope)
  );

  tou_entry_table u_entry_table (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .new_valid        (new_valid),
    .new_load         (new_load),
    .new_store        (new_store),
    .new_fence        (new_fence),
    .new_legal        (new_legal),
    .new_tag          (new_tag),
    .new_first_line   (new_first_line),
    .new_last_line    (new_last_line),
    .new_stride       (new_stride),
    .new_stride_pow2  (new_stride_pow2),
    .new_stride_log2  (new_stride_log2),
    .new_byte_first   (new_byte_first),
    .new_byte_last    (new_byte_last),
    .new_rows         (new_rows),
    .new_scope        (new_scope),
    .span_move        (span_move),
    .span_first_line  (span_first_line),
    .span_stride_mask (span_stride_mask),
    .span_stride_pow2 (span_stride_pow2),
    .span_stride_log2 (span_stride_log2),
    .allocate         (allocate),
    .room_next        (room_next),
    .allocate_slot    (allocate_slot),
    .release_head     (release_head),
    .done             (done),
    .live             (live),
    .head             (head),
    .head_mask        (head_mask),
    .waiting          (waiting),
    .live_count       (live_count),
    .slot_load        (slot_load),
    .slot_store       (slot_store),
    .slot_fence       (slot_fence),
    .slot_legal       (slot_legal),
    .slot_gen         (slot_gen),
    .slot_tag         (slot_tag),
    .slot_stride      (slot_stride),
    .slot_byte_first  (slot_byte_first),
    .slot_byte_last   (slot_byte_last),
    .slot_rows        (slot_rows)
  );

  tou_issue u_issue (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .live                   (live),
    .head_mask              (head_mask),
    .waiting                (waiting),
    .allocate_slot          (allocate_slot),
    .new_store              (new_store),
    .slot_load              (slot_load),
    .slot_store             (slot_store),
    .slot_legal             (slot_legal),
    .slot_gen               (slot_gen),
    .new_first_line         (new_first_line),
    .slot_stride            (slot_stride),
    .slot_byte_first        (slot_byte_first),
    .slot_byte_last         (slot_byte_last),
    .slot_rows              (slot_rows),
    .l2_rd_req_valid        (l2_rd_req_valid),
    .l2_rd_req_ready        (l2_rd_req_ready),
    .l2_rd_req_addr         (l2_rd_req_addr),
    .l2_rd_req_tag          (l2_rd_req_tag),
    .drain_valid            (drain_valid),
    .drain_bank             (drain_bank),
    .drain_index            (drain_index),
    .drain_addr             (drain_addr),
    .drain_tag              (drain_tag),
    .drain_byte_first       (drain_byte_first),
    .drain_byte_last        (drain_byte_last),
    .drain_grant            (drain_grant),
    .drain_banks_next       (drain_banks_next),
    .fill_slot              (fill_slot),
    .fill_row               (fill_row),
    .fill_legal             (fill_legal),
    .store_wanted_taken     (store_wanted_taken),
    .store_wanted_held      (store_wanted_held),
    .store_row_accept       (store_row_accept),
    .store_row_written      (store_row_written),
    .store_row_writing      (store_row_writing),
    .store_row_slot         (store_row_slot),
    .store_rows_taken       (store_rows_taken)
  );

  tou_release u_release (
    .clk              (clk),
    .core_reset       (core_reset),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_ready  (l2_rd_req_ready),
    .l2_rd_req_tag    (l2_rd_req_tag),
    .l2_wr_req_valid  (l2_wr_req_valid),
    .l2_wr_req_ready  (l2_wr_req_ready),
    .l2_wr_req_tag    (l2_wr_req_tag),
    .l2_rd_rsp_valid  (l2_rd_rsp_valid),
    .l2_rd_rsp_tag    (l2_rd_rsp_tag),
    .l2_wr_ack_valid  (l2_wr_ack_valid),
    .l2_wr_ack_tag    (l2_wr_ack_tag),
    .response_claim   (response_claim),
    .response_apply   (response_apply),
    .response_index   (response_index),
    .live             (live),
    .head             (head),
    .allocate_slot    (allocate_slot),
    .waiting          (waiting),
    .slot_load        (slot_load),
    .slot_store       (slot_store),
    .slot_fence       (slot_fence),
    .slot_legal       (slot_legal),
    .slot_gen         (slot_gen),
    .slot_tag         (slot_tag),
    .slot_rows        (slot_rows),
    .store_rows_taken (store_rows_taken),
    .rows_delivered   (rows_delivered),
    .done             (done),
    .rows_answered    (rows_answered),
    .release_head     (release_head),
    .dsp_done_valid   (dsp_done_valid),
    .dsp_done_tag     (dsp_done_tag),
    .dsp_done_error   (dsp_done_error),
    .event_illegal    (event_illegal),
    .event_load       (event_load),
    .event_store      (event_store),
    .event_fence      (event_fence),
    .event_stale      (event_stale)
  );

  tou_delivery u_delivery (
    .clk                (clk),
    .core_reset         (core_reset),
    .live               (live),
    .head_mask          (head_mask),
    .allocate_slot      (allocate_slot),
    .slot_load          (slot_load),
    .slot_legal         (slot_legal),
    .slot_tag           (slot_tag),
    .slot_rows          (slot_rows),
    .rows_answered      (rows_answered),
    .deliver_valid      (deliver_valid),
    .deliver_zero       (deliver_zero),
    .deliver_bank       (deliver_bank),
    .deliver_index      (deliver_index),
    .deliver_tag        (deliver_tag),
    .deliver_row        (deliver_row),
    .deliver_last       (deliver_last),
    .deliver_slot       (deliver_slot),
    .deliver_grant      (deliver_grant),
    .load_row_delivered (load_row_delivered),
    .load_row_slot      (load_row_slot),
    .rows_delivered     (rows_delivered)
  );

  tou_line_buffer u_line_buffer (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .mx_st_valid            (mx_st_valid),
    .mx_st_ready            (mx_st_ready),
    .mx_st_data             (mx_st_data),
    .mx_ld_valid            (mx_ld_valid),
    .mx_ld_ready            (mx_ld_ready),
    .mx_ld_data             (mx_ld_data),
    .mx_ld_tag              (mx_ld_tag),
    .mx_ld_row              (mx_ld_row),
    .mx_ld_last             (mx_ld_last),
    .l2_wr_req_valid        (l2_wr_req_valid),
    .l2_wr_req_ready        (l2_wr_req_ready),
    .l2_wr_req_addr         (l2_wr_req_addr),
    .l2_wr_req_tag          (l2_wr_req_tag),
    .l2_wr_req_be           (l2_wr_req_be),
    .l2_wr_req_data         (l2_wr_req_data),
    .l2_rd_rsp_valid        (l2_rd_rsp_valid),
    .l2_rd_rsp_bank         (l2_rd_rsp_tag[BANK_BITS-1:0]),
    .l2_rd_rsp_data         (l2_rd_rsp_data),
    .response_claim         (response_claim),
    .response_apply         (response_apply),
    .response_index         (response_index),
    .drain_valid            (drain_valid),
    .drain_bank             (drain_bank),
    .drain_index            (drain_index),
    .drain_addr             (drain_addr),
    .drain_tag              (drain_tag),
    .drain_byte_first       (drain_byte_first),
    .drain_byte_last        (drain_byte_last),
    .drain_grant            (drain_grant),
    .drain_banks_next       (drain_banks_next),
    .fill_slot              (fill_slot),
    .fill_row               (fill_row),
    .fill_legal             (fill_legal),
    .store_wanted_taken     (store_wanted_taken),
    .store_wanted_held      (store_wanted_held),
    .store_row_accept       (store_row_accept),
    .store_row_written      (store_row_written),
    .store_row_writing      (store_row_writing),
    .store_row_slot         (store_row_slot),
    .deliver_valid          (deliver_valid),
    .deliver_zero           (deliver_zero),
    .deliver_bank           (deliver_bank),
    .deliver_index          (deliver_index),
    .deliver_tag            (deliver_tag),
    .deliver_row            (deliver_row),
    .deliver_last           (deliver_last),
    .deliver_slot           (deliver_slot),
    .deliver_grant          (deliver_grant),
    .load_row_delivered     (load_row_delivered),
    .load_row_slot          (load_row_slot)
  );

  tou_axi_regs #(
    .ENTRIES (ENTRIES)
  ) u_axi_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .core_reset    (core_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .config_accept (config_accept),
    .config_quiet  (config_quiet),
    .status_live   (live_count),
    .status_quiet  (status_quiet),
    .event_illegal (event_illegal),
    .event_load    (event_load),
    .event_store   (event_store),
    .event_fence   (event_fence),
    .event_stale   (event_stale)
  );

endmodule
