// Delivery picks, each cycle, the oldest load whose next row is in the line buffer
// and registers that row for a bank read, so each load's rows leave in row order
// while different loads interleave. An illegal load's rows count as present and
// are sent as zeros without a bank read. Delivered rows are counted in the cycle
// after the matrix unit takes them.
module tou_delivery
  import tou_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  input  logic [ENTRIES-1:0]                 live,
  input  logic [ENTRIES-1:0]                 head_mask,
  input  logic [ENTRIES-1:0]                 allocate_slot,
  input  logic [ENTRIES-1:0]                 slot_load,
  input  logic [ENTRIES-1:0]                 slot_legal,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]   slot_tag,
  input  logic [ENTRIES-1:0][COUNT_BITS-1:0] slot_rows,
  input  logic [ENTRIES-1:0][15:0]           rows_answered,

  output logic                               deliver_valid,
  output logic                               deliver_zero,
  output logic [BANK_BITS-1:0]               deliver_bank,
  output logic [INDEX_BITS-1:0]              deliver_index,
  output logic [TAG_BITS-1:0]                deliver_tag,
  output logic [ROW_BITS-1:0]                deliver_row,
  output logic                               deliver_last,
  output logic [SLOT_BITS-1:0]               deliver_slot,
  input  logic                               deliver_grant,

  input  logic                               load_row_delivered,
  input  logic [SLOT_BITS-1:0]               load_row_slot,
  output logic [ENTRIES-1:0]                 rows_delivered
);

  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_read;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] rows_given;
  logic [ENTRIES-1:0]                 request;
  logic [ENTRIES-1:0]                 grant;
  logic                               any;
  logic                               pick_free;
  logic [ENTRIES-1:0]                 delivered;

  logic [SLOT_BITS-1:0]               grant_slot;
  logic [COUNT_BITS-1:0]              grant_count;
  logic [ROW_BITS-1:0]                grant_row;
  logic [TAG_BITS-1:0]                grant_tag;
  logic                               grant_last;
  logic                               grant_zero;

  // Candidates
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_request
    logic row_present;

    assign row_present = ~slot_legal[slot] | rows_answered[slot][rows_read[slot][ROW_BITS-1:0]];
    assign request[slot] = live[slot] & slot_load[slot] & (rows_read[slot] != slot_rows[slot]) & row_present;
  end

  tou_picker u_picker (
    .request   (request),
    .head_mask (head_mask),
    .grant     (grant),
    .any       (any)
  );

  // Picked row
  always_comb begin
    grant_slot = '0;
    grant_count = '0;
    grant_tag = '0;
    grant_last = 1'b0;
    grant_zero = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      grant_slot = grant_slot | ({SLOT_BITS{grant[slot]}} & SLOT_BITS'(slot));
      grant_count = grant_count | ({COUNT_BITS{grant[slot]}} & rows_read[slot]);
      grant_tag = grant_tag | ({TAG_BITS{grant[slot]}} & slot_tag[slot]);
      grant_last = grant_last | (grant[slot] & (rows_read[slot] + 1'b1 == slot_rows[slot]));
      grant_zero = grant_zero | (grant[slot] & ~slot_legal[slot]);
    end
  end

  assign grant_row = grant_count[ROW_BITS-1:0];

  // Delivery pick register
  assign pick_free = ~deliver_valid | deliver_grant;

  always_ff @(posedge clk) begin
    if (core_reset)
      deliver_valid <= 1'b0;
    else if (pick_free)
      deliver_valid <= any;
  end

  always_ff @(posedge clk) begin
    if (pick_free) begin
      deliver_slot <= grant_slot;
      deliver_row <= grant_row;
      deliver_tag <= grant_tag;
      deliver_last <= grant_last;
      deliver_zero <= grant_zero;
    end
  end

  assign deliver_bank = deliver_row[BANK_BITS-1:0];
  assign deliver_index = {deliver_slot, deliver_row[ROW_BITS-1:BANK_BITS]};

  // Delivered row, registered per slot so that mx_ld_ready meets a flop
  always_ff @(posedge clk) begin
    if (core_reset)
      delivered <= '0;
    else
      for (int slot = 0; slot < ENTRIES; slot++)
        delivered[slot] <= load_row_delivered & (load_row_slot == SLOT_BITS'(slot));
  end

  // Row counters, cleared at allocation. The row taken at the last edge already
  // counts in rows_delivered, so a load is released as early as if it had been
  // counted at that edge.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_count
    logic read_step;
    logic give_step;
    logic given_all;
    logic given_all_but_one;

    assign read_step = pick_free & grant[slot];
    assign give_step = delivered[slot];

    always_ff @(posedge clk) begin
      if (allocate_slot[slot]) begin
        rows_read[slot] <= '0;
        rows_given[slot] <= '0;
      end
      else begin
        rows_read[slot] <= rows_read[slot] + COUNT_BITS'(read_step);
        rows_given[slot] <= rows_given[slot] + COUNT_BITS'(give_step);
      end
    end

    assign given_all = rows_given[slot] == slot_rows[slot];
    assign given_all_but_one = rows_given[slot] + 1'b1 == slot_rows[slot];
    assign rows_delivered[slot] = given_all | (give_step & given_all_but_one);
  end

  // Invariants
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!load_row_delivered || (live[load_row_slot] && slot_load[load_row_slot]));
    end
  end

endmodule
