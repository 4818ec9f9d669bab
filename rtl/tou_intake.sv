// The intake registers each dispatched instruction at the pins (stage 0) and in
// the next cycle works out its legality, line span, stride class and byte range
// into the allocation register (stage 1), from which the entry table allocates.
// The two stages form a two-entry buffer, so dsp_ready can come from a flop. It
// is held low only when both stages will be full and no slot will be free.
module tou_intake
  import tou_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic                   dsp_valid,
  output logic                   dsp_ready,
  input  logic [1:0]             dsp_op,
  input  logic [TAG_BITS-1:0]    dsp_tag,
  input  logic [47:0]            dsp_base,
  input  logic [31:0]            dsp_stride,
  input  logic [3:0]             dsp_rows,
  input  logic [5:0]             dsp_bytes,
  input  logic [3:0]             dsp_scope,

  input  logic                   config_accept,
  input  logic [15:0]            config_quiet,
  output logic                   status_quiet,

  input  logic                   allocate,
  input  logic                   room_next,

  output logic                   span_move,
  output logic [LINE_BITS-1:0]   span_first_line,
  output logic [STRIDE_BITS-1:0] span_stride_mask,
  output logic                   span_stride_pow2,
  output logic [LOG2_BITS-1:0]   span_stride_log2,

  output logic                   new_valid,
  output logic                   new_load,
  output logic                   new_store,
  output logic                   new_fence,
  output logic                   new_legal,
  output logic [TAG_BITS-1:0]    new_tag,
  output logic [LINE_BITS-1:0]   new_first_line,
  output logic [LINE_BITS-1:0]   new_last_line,
  output logic [STRIDE_BITS-1:0] new_stride,
  output logic                   new_stride_pow2,
  output logic [LOG2_BITS-1:0]   new_stride_log2,
  output logic [BYTE_BITS-1:0]   new_byte_first,
  output logic [BYTE_BITS-1:0]   new_byte_last,
  output logic [COUNT_BITS-1:0]  new_rows,
  output logic [3:0]             new_scope
);

  logic                   ready_q;
  logic                   accept;
  logic                   dispatch_valid;
  logic                   dispatch_valid_next;
  logic                   new_valid_next;
  logic                   dispatch_clk;
  logic                   span_clk;
  logic [15:0]            quiet_count;
  logic [15:0]            quiet_next;

  logic [1:0]             dispatch_op;
  logic [TAG_BITS-1:0]    dispatch_tag;
  logic [47:0]            dispatch_base;
  logic [31:0]            dispatch_stride;
  logic [3:0]             dispatch_rows;
  logic [5:0]             dispatch_bytes;
  logic [3:0]             dispatch_scope;

  logic [LINE_BITS-1:0]   base_line;
  logic [STRIDE_BITS-1:0] stride_line;
  logic [STRIDE_BITS+ROW_BITS-1:0] row_offset;
  logic [LINE_BITS:0]     last_line;
  logic [BYTE_BITS:0]     byte_end;
  logic                   access_aligned;
  logic                   new_access_aligned;
  logic                   new_span_carry;
  logic                   new_fence_op;
  logic                   stride_single_bit;

  // Dispatch handshake
  assign dsp_ready = ready_q & ~core_reset;
  assign accept = dsp_valid & dsp_ready;

  // Dispatch register, stage 0
  tou_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_op <= dsp_op;
    dispatch_tag <= dsp_tag;
    dispatch_base <= dsp_base;
    dispatch_stride <= dsp_stride;
    dispatch_rows <= dsp_rows;
    dispatch_bytes <= dsp_bytes;
    dispatch_scope <= dsp_scope;
  end

  assign span_move = dispatch_valid & (~new_valid | allocate);
  assign dispatch_valid_next = accept | (dispatch_valid & ~span_move);
  assign new_valid_next = span_move | (new_valid & ~allocate);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dispatch_valid <= 1'b0;
      new_valid <= 1'b0;
    end
    else begin
      dispatch_valid <= dispatch_valid_next;
      new_valid <= new_valid_next;
    end
  end

  // Line span
  assign base_line = dispatch_base[47:6];
  assign stride_line = dispatch_stride[31:6];
  assign row_offset = (STRIDE_BITS + ROW_BITS)'(dispatch_rows) * (STRIDE_BITS + ROW_BITS)'(stride_line);
  assign last_line = {1'b0, base_line} + (LINE_BITS + 1)'(row_offset);

  // Legality
  assign byte_end = {1'b0, dispatch_base[5:0]} + {1'b0, dispatch_bytes};
  assign access_aligned = (dispatch_stride[5:0] == 6'd0) & ~byte_end[BYTE_BITS];

  // Stride class, for a stride of a power of two lines from two up. The entry
  // table uses it in this cycle for the early half of its span compare.
  assign span_first_line = base_line;
  assign span_stride_mask = stride_line - 1'b1;
  assign stride_single_bit = (stride_line != '0) & ((stride_line & span_stride_mask) == '0);
  assign span_stride_pow2 = stride_single_bit & ~stride_line[0];

  always_comb begin
    span_stride_log2 = '0;
    for (int bit_index = 0; bit_index < STRIDE_BITS; bit_index++)
      if (stride_line[bit_index])
        span_stride_log2 = span_stride_log2 | LOG2_BITS'(bit_index);
  end

  // Allocation register, stage 1
  tou_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (span_move),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    new_load <= dispatch_op == OP_LOAD;
    new_store <= dispatch_op == OP_STORE;
    new_fence <= (dispatch_op == OP_FENCE) | (dispatch_op == OP_RESERVED);
    new_fence_op <= dispatch_op == OP_FENCE;
    new_access_aligned <= access_aligned;
    new_span_carry <= last_line[LINE_BITS];
    new_tag <= dispatch_tag;
    new_first_line <= base_line;
    new_last_line <= last_line[LINE_BITS-1:0];
    new_stride <= stride_line;
    new_stride_pow2 <= span_stride_pow2;
    new_stride_log2 <= span_stride_log2;
    new_byte_first <= dispatch_base[5:0];
    new_byte_last <= byte_end[BYTE_BITS-1:0];
    new_rows <= COUNT_BITS'(dispatch_rows) + 1'b1;
    new_scope <= (dispatch_op == OP_FENCE) ? dispatch_scope : 4'd0;
  end

  // The span carry is the last sum bit to settle, so legality is finished here
  assign new_legal = (new_load | new_store) ? (new_access_aligned & ~new_span_carry) : new_fence_op;

  // Quiet window after a core reset
  always_comb begin
    if (core_reset)
      quiet_next = config_quiet;
    else if (quiet_count != 16'd0)
      quiet_next = quiet_count - 1'b1;
    else
      quiet_next = 16'd0;
  end

  always_ff @(posedge clk) begin
    quiet_count <= quiet_next;
  end

  assign status_quiet = (quiet_count != 16'd0) & ~core_reset;

  // Ready for the next cycle. Both stages are empty while the core reset is
  // asserted, so the first cycle after it sees an empty intake.
  always_ff @(posedge clk) begin
    if (core_reset)
      ready_q <= config_accept & (config_quiet == 16'd0);
    else
      ready_q <= config_accept & (quiet_next == 16'd0) & ~(dispatch_valid_next & new_valid_next & ~room_next);
  end

endmodule
