// Release keeps one bit per row of each slot for a request that L2 has taken and
// not yet answered. Responses, acknowledgments and request transfers are
// registered at the pins, and in the next cycle an answer is applied only when its
// tag names such a row of a load or a store of the right generation. Otherwise it
// is dropped and counted as stale. The head slot is released once it has completed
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
  logic [L2_TAG_BITS-1:0] response_tag;
  logic                   ack_valid;
  logic [L2_TAG_BITS-1:0] ack_tag;
  logic                   read_taken;
  logic [L2_TAG_BITS-1:0] read_tag;
  logic                   write_taken;
  logic [L2_TAG_BITS-1:0] write_tag;

  logic [ENTRIES-1:0]     response_hit;
  logic [ENTRIES-1:0]     ack_hit;
  logic [15:0]            response_row;
  logic [15:0]            ack_row;
  logic [ENTRIES-1:0]     read_slot;
  logic [ENTRIES-1:0]     write_slot;
  logic [15:0]            read_row;
  logic [15:0]            write_row;
  logic                   ack_apply;
  logic                   response_stale;
  logic                   ack_stale;
  logic [ENTRIES-1:0]     releasable;
  logic                   done_valid;

  function automatic logic [ENTRIES-1:0] slot_decode(input logic [SLOT_BITS-1:0] slot_number);
    logic [ENTRIES-1:0] onehot;
    for (int slot = 0; slot < ENTRIES; slot++)
      onehot[slot] = slot_number == SLOT_BITS'(slot);
    return onehot;
  endfunction

  function automatic logic [15:0] row_decode(input logic [ROW_BITS-1:0] row);
    return 16'd1 << row;
  endfunction

  // Two or more of sixteen bits set, worked out in groups of four
  function automatic logic several(input logic [15:0] bits);
    logic [3:0] part;
    logic [3:0] any_set;
    logic [3:0] two_set;
    for (int group = 0; group < 4; group++) begin
      part = bits[4*group +: 4];
      any_set[group] = |part;
      two_set[group] = ((part[0] | part[1]) & (part[2] | part[3])) | (part[0] & part[1]) | (part[2] & part[3]);
    end
    return (|two_set) | ((any_set[0] | any_set[1]) & (any_set[2] | any_set[3]))
         | (any_set[0] & any_set[1]) | (any_set[2] & any_set[3]);
  endfunction

  // Input registers. Answers that arrive while the core reset is asserted are
  // ignored. The bank claim is taken from the pins so that the bank arbiter in
  // the next cycle works from flops alone.
  always_ff @(posedge clk) begin
    response_valid <= l2_rd_rsp_valid & ~core_reset;
    response_tag <= l2_rd_rsp_tag;
    response_claim <= {BANKS{l2_rd_rsp_valid & ~core_reset}} & (BANKS'(1) << l2_rd_rsp_tag[BANK_BITS-1:0]);
    ack_valid <= l2_wr_ack_valid & ~core_reset;
    ack_tag <= l2_wr_ack_tag;
  end

  // Requests taken by L2, marked as awaited a cycle later. An answer is at the
  // pins in the cycle after the transfer at the earliest and is checked in the
  // cycle after that, so its row is marked in time.
  always_ff @(posedge clk) begin
    read_taken <= l2_rd_req_valid & l2_rd_req_ready;
    read_tag <= l2_rd_req_tag;
    write_taken <= l2_wr_req_valid & l2_wr_req_ready;
    write_tag <= l2_wr_req_tag;
  end

  assign response_index = {response_tag[L2_TAG_BITS-1 -: SLOT_BITS], response_tag[ROW_BITS-1:BANK_BITS]};
  assign response_row = row_decode(response_tag[ROW_BITS-1:0]);
  assign ack_row = row_decode(ack_tag[ROW_BITS-1:0]);
  assign read_slot = slot_decode(read_tag[L2_TAG_BITS-1 -: SLOT_BITS]);
  assign write_slot = slot_decode(write_tag[L2_TAG_BITS-1 -: SLOT_BITS]);
  assign read_row = row_decode(read_tag[ROW_BITS-1:0]);
  assign write_row = row_decode(write_tag[ROW_BITS-1:0]);

  // Answer check and completion per slot, in the cycle after the answer was at
  // the pins. The check also gates the bank write enable in that cycle.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic [15:0] awaited;
    logic        response_match;
    logic        ack_match;
    logic [15:0] taken_rows;
    logic [15:0] answer_rows;
    logic [15:0] answered_next;
    logic [15:0] row_used;
    logic [15:0] unanswered;
    logic        all_answered;
    logic        answers_done;
    logic        complete_now;

    assign response_match = response_valid & (response_tag[L2_TAG_BITS-1 -: SLOT_BITS] == SLOT_BITS'(slot))
                          & live[slot] & slot_load[slot] & (slot_gen[slot] == response_tag[ROW_BITS]);
    assign ack_match = ack_valid & (ack_tag[L2_TAG_BITS-1 -: SLOT_BITS] == SLOT_BITS'(slot))
                     & live[slot] & slot_store[slot] & (slot_gen[slot] == ack_tag[ROW_BITS]);
    assign response_hit[slot] = response_match & |(awaited & response_row);
    assign ack_hit[slot] = ack_match & |(awaited & ack_row);

    assign taken_rows = ({16{read_taken & read_slot[slot]}} & read_row)
                      | ({16{write_taken & write_slot[slot]}} & write_row);
    assign answer_rows = ({16{response_hit[slot]}} & response_row)
                       | ({16{ack_hit[slot]}} & ack_row);
    assign answered_next = rows_answered[slot] | answer_rows;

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

    // Completion. A hit always falls on a row still unanswered, so it completes
    // the slot when at most one such row is left. The hit then passes only the
    // last few gates before the flag.
    assign row_used = 16'((17'd1 << slot_rows[slot]) - 17'd1);
    assign unanswered = row_used & ~rows_answered[slot];
    assign all_answered = unanswered == '0;
    assign answers_done = all_answered | (~several(unanswered) & (response_hit[slot] | ack_hit[slot]));
    assign complete_now = live[slot] & (
                            (slot_legal[slot] & (slot_load[slot] | slot_store[slot]) & answers_done)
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

    always @(posedge clk) begin
      if (!core_reset && live[slot])
        assert ((awaited & ~unanswered) == '0);
    end
  end

  assign response_apply = |response_hit;
  assign ack_apply = |ack_hit;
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
      assert ((response_hit & (response_hit - 1'b1)) == '0);
      assert ((ack_hit & (ack_hit - 1'b1)) == '0);
      assert ((response_hit & ack_hit) == '0);
    end
  end

endmodule
