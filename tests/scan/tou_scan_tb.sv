// Scan shift through all chains of the stitched tou netlist
`timescale 1ns/1ps

module tou_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5ns;
  localparam int WINDOW = 96;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  tou dut (
    .clk             (clk),
    .axi_clk_phase   (1'b0),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .dsp_valid       (1'b0),
    .dsp_ready       (),
    .dsp_op          (2'd0),
    .dsp_tag         (8'd0),
    .dsp_base        (48'd0),
    .dsp_stride      (32'd0),
    .dsp_rows        (4'd0),
    .dsp_bytes       (6'd0),
    .dsp_scope       (4'd0),
    .dsp_done_valid  (),
    .dsp_done_tag    (),
    .dsp_done_error  (),
    .mx_st_valid     (1'b0),
    .mx_st_ready     (),
    .mx_st_data      (512'd0),
    .mx_ld_valid     (),
    .mx_ld_ready     (1'b0),
    .mx_ld_data      (),
    .mx_ld_tag       (),
    .mx_ld_row       (),
    .mx_ld_last      (),
    .l2_rd_req_valid (),
    .l2_rd_req_ready (1'b0),
    .l2_rd_req_addr  (),
    .l2_rd_req_tag   (),
    .l2_wr_req_valid (),
    .l2_wr_req_ready (1'b0),
    .l2_wr_req_addr  (),
    .l2_wr_req_tag   (),
    .l2_wr_req_be    (),
    .l2_wr_req_data  (),
    .l2_rd_rsp_valid (1'b0),
    .l2_rd_rsp_tag   (10'd0),
    .l2_rd_rsp_data  (512'd0),
    .l2_wr_ack_valid (1'b0),
    .l2_wr_ack_tag   (10'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_awaddr    (12'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_araddr    (12'd0),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (),
    .s_axi_rresp     ()
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Stream
  // Zeros to fill, a window of walking ones, ones to fill, a window of
  // walking zeros, and a tail to flush. Each chain has its markers shifted
  // by its own number, so two chains crossed over show up as a mismatch.
  int lengths [CHAINS];
  int longest = 0;
  int fill;
  int shifts;
  int ones_start;
  int zeros_start;
  bit [CHAINS-1:0] stream_in [];
  logic [CHAINS-1:0] stream_out [];

  // Markers at chain + 0, 9, 19, 30, 42 and 55 within a window
  function automatic bit marker(input int chain, input int offset);
    case (offset - chain)
      0, 9, 19, 30, 42, 55:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit stream_bit(input int chain, input int shift);
    if (shift < ones_start)
      return 1'b0;
    if (shift < ones_start + WINDOW)
      return marker(chain, shift - ones_start);
    if (shift < zeros_start)
      return 1'b1;
    if (shift < zeros_start + WINDOW)
      return ~marker(chain, shift - zeros_start);
    return 1'b1;
  endfunction

  // Lengths from the chain description
  initial begin
    int value;
    bit missing;
    missing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) && value > 0) begin
        lengths[chain] = value;
        if (value > longest)
          longest = value;
      end
      else begin
        $display("no length given for chain %0d", chain);
        missing = 1'b1;
      end
    end
    if (missing) begin
      $display("SCAN FAIL: chain lengths missing");
      $finish;
    end

    fill = longest + 8;
    ones_start = fill;
    zeros_start = ones_start + WINDOW + fill;
    shifts = zeros_start + WINDOW + fill;
    stream_in = new[shifts];
    stream_out = new[shifts];
    for (int shift = 0; shift < shifts; shift++) begin
      bit [CHAINS-1:0] word;
      for (int chain = 0; chain < CHAINS; chain++)
        word[chain] = stream_bit(chain, shift);
      stream_in[shift] = word;
    end

    // Shift
    // Sample scan_out, then drive the next bit, at each falling edge.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      stream_out[shift] = scan_out;
      scan_in = stream_in[shift];
    end

    judge();
    $finish;
  end

  function automatic bit in_bit(input int shift, input int chain);
    bit [CHAINS-1:0] word;
    word = stream_in[shift];
    return word[chain];
  endfunction

  function automatic logic out_bit(input int shift, input int chain);
    logic [CHAINS-1:0] word;
    word = stream_out[shift];
    return word[chain];
  endfunction

  // Each stage inverts, so a chain of odd length delivers the complement.
  // The measured length is the distance from the first marker in to the
  // first marker out, and then every bit after the fill must match.
  task automatic judge();
    int failures;
    int first_out;
    int measured;
    bit inverted;
    bit expected;
    logic baseline;
    logic observed;
    int mismatches;
    int unknowns;
    int total;
    int shortest;
    string polarity;
    failures = 0;
    total = 0;
    shortest = longest;

    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted = lengths[chain] % 2;
      total += lengths[chain];
      if (lengths[chain] < shortest)
        shortest = lengths[chain];

      // Distance from the first marker in to the first change out
      // Icarus gives $isunknown of a function call as 1, so each bit is
      // read into a variable first.
      baseline = out_bit(ones_start, chain);
      first_out = -1;
      for (int shift = ones_start + 1; shift < shifts; shift++) begin
        observed = out_bit(shift, chain);
        if (observed !== baseline) begin
          first_out = shift;
          break;
        end
      end
      measured = first_out < 0 ? -1 : first_out - (ones_start + chain);

      if ($isunknown(baseline))
        polarity = "unknown polarity";
      else if (baseline == inverted)
        polarity = lengths[chain] % 2 ? "inverting" : "not inverting";
      else
        polarity = "polarity wrong for its length";

      // Every bit after the fill
      mismatches = 0;
      unknowns = 0;
      for (int shift = lengths[chain]; shift < shifts; shift++) begin
        expected = in_bit(shift - lengths[chain], chain) ^ inverted;
        observed = out_bit(shift, chain);
        if ($isunknown(observed))
          unknowns++;
        else if (observed !== expected)
          mismatches++;
      end

      $display("chain %2d: %0d flops described, first marker out after %0d shifts, %s, %0d unknown and %0d wrong of %0d bits",
               chain, lengths[chain], measured, polarity, unknowns, mismatches, shifts - lengths[chain]);
      if (measured != lengths[chain] || unknowns != 0 || mismatches != 0)
        failures++;
    end

    if (failures != 0)
      $display("SCAN FAIL: %0d of %0d chains do not deliver the pattern", failures, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d flops, %0d to %0d long, %0d shifts",
               CHAINS, total, shortest, longest, shifts);
  endtask

endmodule
