// Reset synchronizer, asserted and released on clock edges
module tou_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Neither stage has an asynchronous clear. Asserting between edges would change
  // synchronously reset flops inside their setup window while the other clock
  // domain keeps running, so assertion passes both stages just like release.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
