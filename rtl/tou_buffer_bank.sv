// One line buffer bank of 128 rows of 512 bits, built from four 64x256 macros.
// The low and high macros hold bits 255:0 and 511:256 of a row, and index[6]
// picks one of two depth halves, so each access enables two macros and leaves the
// other two idle. We select between the depth halves in the cycle after a read and
// register the result once, so a read in cycle c shows from cycle c + 2 and holds
// until the next read replaces it.
module tou_buffer_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         access,
  input  logic         write,
  input  logic [6:0]   index,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic         enable_half_0;
  logic         enable_half_1;
  logic [255:0] low_0_data;
  logic [255:0] high_0_data;
  logic [255:0] low_1_data;
  logic [255:0] high_1_data;
  logic         read_pending;
  logic         read_half;
  logic         read_clk;

  // Depth half select
  assign enable_half_0 = access & ~index[6];
  assign enable_half_1 = access & index[6];

  // Depth half 0
  tou_sram_64x256 u_sram_low_0 (
    .clk          (clk),
    .chip_enable  (enable_half_0),
    .write_enable (write),
    .address      (index[5:0]),
    .write_data   (write_data[255:0]),
    .read_data    (low_0_data)
  );

  tou_sram_64x256 u_sram_high_0 (
    .clk          (clk),
    .chip_enable  (enable_half_0),
    .write_enable (write),
    .address      (index[5:0]),
    .write_data   (write_data[511:256]),
    .read_data    (high_0_data)
  );

  // Depth half 1
  tou_sram_64x256 u_sram_low_1 (
    .clk          (clk),
    .chip_enable  (enable_half_1),
    .write_enable (write),
    .address      (index[5:0]),
    .write_data   (write_data[255:0]),
    .read_data    (low_1_data)
  );

  tou_sram_64x256 u_sram_high_1 (
    .clk          (clk),
    .chip_enable  (enable_half_1),
    .write_enable (write),
    .address      (index[5:0]),
    .write_data   (write_data[511:256]),
    .read_data    (high_1_data)
  );

  // Read register control
  always_ff @(posedge clk) begin
    read_pending <= access & ~write;
    read_half <= index[6];
  end

  tou_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Read register
  always_ff @(posedge read_clk) begin
    if (read_half)
      read_data <= {high_1_data, low_1_data};
    else
      read_data <= {high_0_data, low_0_data};
  end

endmodule
