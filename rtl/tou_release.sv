// Release keeps one bit per row of each slot for a request that L2 has taken and
// not yet answered. A response or acknowledgment is applied only when its tag
// names such a row of a load or a store of the right generation, and is otherwise
// dropped and counted as stale. The head slot is released once it has completed
// and, for a load, all its rows have been delivered.
module tou_release
  import tou_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  input  logic                               l2_rd_req_valid,
  input  logic                               l2_rd_req_ready,
  input  logic [L2_TAG_BITS-1:0]             l2_rd_req_tag,
  input  logic                               l2_wr_req_valid,
  input  logic                               l2_wr_req_ready,
  input  logic [L2_TAG_BITS-1:0]             l2_wr_req_tag,
  input  logic                               l2_rd_rsp_valid,
  input  logic [L2_TAG_BITS-1:0]             l2_rd_rsp_tag,
  input  logic                               l2_wr_ack_valid,
  input  logic [L2_TAG_BITS-1:0]             l2_wr_ack_tag,

  output logic [BANKS-1:0]                   response_claim,
  output logic                               response_apply,
  output logic [INDEX_BITS-1:0]              response_index,

  input  logic [ENTRIES-1:0]                 live,
  input  logic [ENTRIES-1:0]                 head,
  input  logic [ENTRIES-1:0]                 allocate_slot,
  input  logic [ENTRIES-1:0]                 waiting,
  input  logic [ENTRIES-1:0]                 slot_load,
  input  logic [ENTRIES-1:0]                 slot_store,
  input  logic [ENTRIES-1:0]                 slot_fence,
  input  logic [ENTRIES-1:0]                 slot_legal,
  input  logic [ENTRIES-1:0]                 slot_gen,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]   slot_tag,
  input  logic [ENTRIES-1:0][COUNT_BITS-1:0] slot_rows,
  input  logic [ENTRIES-1:0]                 store_rows_taken,
  input  logic [ENTRIES-1:0]                 rows_delivered,

  output logic [ENTRIES-1:0]                 done,
  output logic [ENTRIES-1:0][15:0]           rows_answered,
  output logic                               release_head,

  output logic                               dsp_done_valid,
  output logic [TAG_BITS-1:0]                dsp_done_tag,
  output logic                               dsp_done_error,

  output logic                               event_illegal,
  output logic                               event_load,
  output logic                               event_store,
  output logic                               event_fence,
  output logic [1:0]                         event_stale
);

  logic                   response_valid;
  logic                   ack_valid;
  logic                   ack_apply;
  logic                   response_stale;
  logic                   ack_stale;
  logic [ENTRIES-1:0]     releasable;
  logic                   done_valid;

  logic [ENTRIES-1:0]     response_slot;
  logic [15:0]            response_row;
  logic [ENTRIES-1:0]     ack_slot;
  logic [15:0]            ack_row;
  logic [ENTRIES-1:0]     response_match;
  logic [ENTRIES-1:0]     ack_match;
  logic [ENTRIES-1:0][15:0] awaited_after;
  logic [15:0]            response_awaited_pin;
  logic [15:0]            response_awaited;
  logic [15:0]            ack_awaited_pin;
  logic [15:0]            ack_awaited;
  logic [15:0]            response_rows;
  logic [15:0]            ack_rows;

  logic                   read_taken;
  logic                   write_taken;
  logic [ENTRIES-1:0]     read_slot;
  logic [ENTRIES-1:0]     write_slot;
  logic [15:0]            read_row;
  logic [15:0]            write_row;

  function automatic logic [ENTRIES-1:0] slot_decode(input logic [SLOT_BITS-1:0] slot_number);
    logic [ENTRIES-1:0] onehot;
    for (int slot = 0; slot < ENTRIES; slot++)
      onehot[slot] = slot_number == SLOT_BITS'(slot);
    return onehot;
  endfunction

  function automatic logic [15:0] row_decode(input logic [ROW_BITS-1:0] row);
    return 16'd1 << row;
  endfunction

  // Slots that a response or acknowledgment at the pins can belong to, being
  // live and of the right kind and generation. A slot allocated or released at
  // this edge has no row awaited in the next cycle, so the match is taken early.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_match
    assign response_match[slot] = (l2_rd_rsp_tag[L2_TAG_BITS-1 -: SLOT_BITS] == SLOT_BITS'(slot))
                                & live[slot] & slot_load[slot] & (slot_gen[slot] == l2_rd_rsp_tag[ROW_BITS]);
    assign ack_match[slot] = (l2_wr_ack_tag[L2_TAG_BITS-1 -: SLOT_BITS] == SLOT_BITS'(slot))
                           & live[slot] & slot_store[slot] & (slot_gen[slot] == l2_wr_ack_tag[ROW_BITS]);
  end

  // Rows still awaited by the matching slot after this cycle's answers. The
  // check is split so that the macro write enable in the next cycle needs only
  // the row select.
  always_comb begin
    response_awaited_pin = '0;
    ack_awaited_pin = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      response_awaited_pin = response_awaited_pin | ({16{response_match[slot]}} & awaited_after[slot]);
      ack_awaited_pin = ack_awaited_pin | ({16{ack_match[slot]}} & awaited_after[slot]);
    end
  end

  // Input registers. Answers that arrive while the core reset is asserted are ignored.
  always_ff @(posedge clk) begin
    response_valid <= l2_rd_rsp_valid & ~core_reset;
    response_slot <= response_match & {ENTRIES{l2_rd_rsp_valid & ~core_reset}};
    response_awaited <= response_awaited_pin;
    response_row <= row_decode(l2_rd_rsp_tag[ROW_BITS-1:0]);
    response_claim <= {BANKS{l2_rd_rsp_valid & ~core_reset}} & (BANKS'(1) << l2_rd_rsp_tag[BANK_BITS-1:0]);
    response_index <= {l2_rd_rsp_tag[L2_TAG_BITS-1 -: SLOT_BITS], l2_rd_rsp_tag[ROW_BITS-1:BANK_BITS]};
    ack_valid <= l2_wr_ack_valid & ~core_reset;
    ack_slot <= ack_match & {ENTRIES{l2_wr_ack_valid & ~core_reset}};
    ack_awaited <= ack_awaited_pin;
    ack_row <= row_decode(l2_wr_ack_tag[ROW_BITS-1:0]);
  end

  // Requests taken by L2
  assign read_taken = l2_rd_req_valid & l2_rd_req_ready;
  assign write_taken = l2_wr_req_valid & l2_wr_req_ready;
  assign read_slot = slot_decode(l2_rd_req_tag[L2_TAG_BITS-1 -: SLOT_BITS]);
  assign write_slot = slot_decode(l2_wr_req_tag[L2_TAG_BITS-1 -: SLOT_BITS]);
  assign read_row = row_decode(l2_rd_req_tag[ROW_BITS-1:0]);
  assign write_row = row_decode(l2_wr_req_tag[ROW_BITS-1:0]);

  // Answer check and completion per slot
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic [15:0] awaited;
    logic [15:0] taken_rows;
    logic [15:0] answer_rows;
    logic [15:0] answered_next;
    logic [15:0] row_used;
    logic        all_answered;
    logic        complete_now;

    assign taken_rows = ({16{read_taken & read_slot[slot]}} & read_row)
                      | ({16{write_taken & write_slot[slot]}} & write_row);
    assign answer_rows = ({16{response_slot[slot]}} & response_rows)
                       | ({16{ack_slot[slot]}} & ack_rows);
    assign answered_next = rows_answered[slot] | answer_rows;
    assign awaited_after[slot] = awaited & ~answer_rows;

    always_ff @(posedge clk) begin
      if (allocate_slot[slot]) begin
        awaited <= '0;
        rows_answered[slot] <= '0;
      end
      else begin
        awaited <= (awaited | taken_rows) & ~answer_rows;
        rows_answered[slot] <= answered_next;
      end
    end

    // Completion
    assign row_used = 16'((17'd1 << slot_rows[slot]) - 17'd1);
    assign all_answered = &(answered_next | ~row_used);
    assign complete_now = live[slot] & (
                            (slot_legal[slot] & (slot_load[slot] | slot_store[slot]) & all_answered)
                          | (slot_fence[slot] & ~waiting[slot])
                          | (~slot_legal[slot] & slot_load[slot] & rows_delivered[slot])
                          | (~slot_legal[slot] & slot_store[slot] & store_rows_taken[slot]));

    always_ff @(posedge clk) begin
      if (core_reset || allocate_slot[slot])
        done[slot] <= 1'b0;
      else if (complete_now)
        done[slot] <= 1'b1;
    end

    assign releasable[slot] = live[slot] & done[slot] & (~(slot_load[slot] & slot_legal[slot]) | rows_delivered[slot]);
  end

  assign response_rows = response_awaited & response_row;
  assign ack_rows = ack_awaited & ack_row;
  assign response_apply = response_valid & (|response_rows);
  assign ack_apply = ack_valid & (|ack_rows);
  assign response_stale = response_valid & ~response_apply;
  assign ack_stale = ack_valid & ~ack_apply;

  // Dropped answers count in the cycle after they were at the pins
  assign event_stale = {1'b0, response_stale} + {1'b0, ack_stale};

  // In-order release
  assign release_head = |(head & releasable);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= 1'b0;
      event_illegal <= 1'b0;
      event_load <= 1'b0;
      event_store <= 1'b0;
      event_fence <= 1'b0;
    end
    else begin
      done_valid <= release_head;
      event_illegal <= release_head & |(head & ~slot_legal);
      event_load <= release_head & |(head & slot_legal & slot_load);
      event_store <= release_head & |(head & slot_legal & slot_store);
      event_fence <= release_head & |(head & slot_legal & slot_fence);
    end
  end

  // Release report
  always_ff @(posedge clk) begin
    if (core_reset)
      dsp_done_error <= 1'b0;
    else if (release_head)
      dsp_done_error <= |(head & ~slot_legal);
  end

  always_ff @(posedge clk) begin
    if (release_head)
      for (int slot = 0; slot < ENTRIES; slot++)
        if (head[slot])
          dsp_done_tag <= slot_tag[slot];
  end

  assign dsp_done_valid = done_valid & ~core_reset;

  // Invariants
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!release_head || (head & live) != '0);
      assert ((response_slot & (response_slot - 1'b1)) == '0);
      assert ((response_slot & ack_slot) == '0);
    end
  end

endmodule
