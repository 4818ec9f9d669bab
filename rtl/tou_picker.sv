// Oldest-first picker over the circular slot order
module tou_picker
  import tou_pkg::*;
(
  input  logic [ENTRIES-1:0] request,
  input  logic [ENTRIES-1:0] head_mask,
  output logic [ENTRIES-1:0] grant,
  output logic               any
);

  logic [ENTRIES-1:0] upper_request;
  logic [ENTRIES-1:0] upper_grant;
  logic [ENTRIES-1:0] lower_grant;

  // Lowest set bit, with a log-depth prefix OR of the bits below
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < ENTRIES; span = span * 2)
      below = below | (below << span);
    return bits & ~below;
  endfunction

  // Slots at or after the head are older than those before it
  assign upper_request = request & head_mask;
  assign upper_grant = lowest(upper_request);
  assign lower_grant = lowest(request);

  assign grant = (|upper_request) ? upper_grant : lower_grant;
  assign any = |request;

endmodule
