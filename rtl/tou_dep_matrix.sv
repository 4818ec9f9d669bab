// The dependency matrix holds one set-reset bit per ordered pair of slots, and
// bit E of row N is set when N must wait for E. A row is written whole when its
// slot is allocated, from the direct conflicts plus the rows of the fences that
// cover the new entry. A completed slot's column is masked out of all rows in the
// cycle its completion flag is first seen, and the bits clear at the end of it.
module tou_dep_matrix
  import tou_pkg::*;
(
  input  logic               clk,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] direct,
  input  logic [ENTRIES-1:0] copy_from,
  input  logic [ENTRIES-1:0] done,
  output logic [ENTRIES-1:0] waiting
);

  logic [ENTRIES-1:0][ENTRIES-1:0] wait_bits;
  logic [ENTRIES-1:0]              copied;
  logic [ENTRIES-1:0]              new_row;

  // Row copy from covering fences
  always_comb begin
    copied = '0;
    for (int row = 0; row < ENTRIES; row++)
      copied = copied | ({ENTRIES{copy_from[row]}} & wait_bits[row]);
  end

  assign new_row = (direct | copied) & ~done;

  // Bit storage, one row per slot. The diagonal bit is never read, so synthesis
  // removes its flop.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    logic [ENTRIES-1:0] row_bits;

    always_ff @(posedge clk) begin
      if (allocate[row])
        row_bits <= new_row;
      else
        row_bits <= row_bits & ~done;
    end

    assign wait_bits[row] = row_bits & ~(ENTRIES'(1) << row);

    // Readiness
    assign waiting[row] = |(wait_bits[row] & ~done);
  end

endmodule
