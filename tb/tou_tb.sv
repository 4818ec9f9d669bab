// Balmhorn-TOU testbench top
`timescale 1ns/1ps

module tou_tb;
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;

  real period_ns = 1.111;
  real high_ns;
  logic clk = 1'b0;
  logic axi_clk_phase = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         dsp_valid;
  logic         dsp_ready;
  logic [1:0]   dsp_op;
  logic [7:0]   dsp_tag;
  logic [47:0]  dsp_base;
  logic [31:0]  dsp_stride;
  logic [3:0]   dsp_rows;
  logic [5:0]   dsp_bytes;
  logic [3:0]   dsp_scope;
  logic         dsp_done_valid;
  logic [7:0]   dsp_done_tag;
  logic         dsp_done_error;

  logic         mx_st_valid;
  logic         mx_st_ready;
  logic [511:0] mx_st_data;
  logic         mx_ld_valid;
  logic         mx_ld_ready;
  logic [511:0] mx_ld_data;
  logic [7:0]   mx_ld_tag;
  logic [3:0]   mx_ld_row;
  logic         mx_ld_last;

  logic         l2_rd_req_valid;
  logic         l2_rd_req_ready;
  logic [47:6]  l2_rd_req_addr;
  logic [9:0]   l2_rd_req_tag;
  logic         l2_wr_req_valid;
  logic         l2_wr_req_ready;
  logic [47:6]  l2_wr_req_addr;
  logic [9:0]   l2_wr_req_tag;
  logic [63:0]  l2_wr_req_be;
  logic [511:0] l2_wr_req_data;
  logic         l2_rd_rsp_valid;
  logic [9:0]   l2_rd_rsp_tag;
  logic [511:0] l2_rd_rsp_data;
  logic         l2_wr_ack_valid;
  logic [9:0]   l2_wr_ack_tag;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [15:0]  scan_out;

  tou dut (
    .clk             (clk),
    .axi_clk_phase   (axi_clk_phase),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .dsp_valid       (dsp_valid),
    .dsp_ready       (dsp_ready),
    .dsp_op          (dsp_op),
    .dsp_tag         (dsp_tag),
    .dsp_base        (dsp_base),
    .dsp_stride      (dsp_stride),
    .dsp_rows        (dsp_rows),
    .dsp_bytes       (dsp_bytes),
    .dsp_scope       (dsp_scope),
    .dsp_done_valid  (dsp_done_valid),
    .dsp_done_tag    (dsp_done_tag),
    .dsp_done_error  (dsp_done_error),
    .mx_st_valid     (mx_st_valid),
    .mx_st_ready     (mx_st_ready),
    .mx_st_data      (mx_st_data),
    .mx_ld_valid     (mx_ld_valid),
    .mx_ld_ready     (mx_ld_ready),
    .mx_ld_data      (mx_ld_data),
    .mx_ld_tag       (mx_ld_tag),
    .mx_ld_row       (mx_ld_row),
    .mx_ld_last      (mx_ld_last),
    .l2_rd_req_valid (l2_rd_req_valid),
    .l2_rd_req_ready (l2_rd_req_ready),
    .l2_rd_req_addr  (l2_rd_req_addr),
    .l2_rd_req_tag   (l2_rd_req_tag),
    .l2_wr_req_valid (l2_wr_req_valid),
    .l2_wr_req_ready (l2_wr_req_ready),
    .l2_wr_req_addr  (l2_wr_req_addr),
    .l2_wr_req_tag   (l2_wr_req_tag),
    .l2_wr_req_be    (l2_wr_req_be),
    .l2_wr_req_data  (l2_wr_req_data),
    .l2_rd_rsp_valid (l2_rd_rsp_valid),
    .l2_rd_rsp_tag   (l2_rd_rsp_tag),
    .l2_rd_rsp_data  (l2_rd_rsp_data),
    .l2_wr_ack_valid (l2_wr_ack_valid),
    .l2_wr_ack_tag   (l2_wr_ack_tag),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  tou_dispatcher u_dispatcher (
    .dsp_ready  (dsp_ready),
    .dsp_valid  (dsp_valid),
    .dsp_op     (dsp_op),
    .dsp_tag    (dsp_tag),
    .dsp_base   (dsp_base),
    .dsp_stride (dsp_stride),
    .dsp_rows   (dsp_rows),
    .dsp_bytes  (dsp_bytes),
    .dsp_scope  (dsp_scope)
  );

  tou_mx_model u_mx (
    .mx_st_ready (mx_st_ready),
    .mx_st_valid (mx_st_valid),
    .mx_st_data  (mx_st_data),
    .mx_ld_ready (mx_ld_ready)
  );

  tou_l2_model u_l2 (
    .l2_rd_req_valid (l2_rd_req_valid),
    .l2_rd_req_ready (l2_rd_req_ready),
    .l2_rd_req_addr  (l2_rd_req_addr),
    .l2_rd_req_tag   (l2_rd_req_tag),
    .l2_wr_req_valid (l2_wr_req_valid),
    .l2_wr_req_ready (l2_wr_req_ready),
    .l2_wr_req_addr  (l2_wr_req_addr),
    .l2_wr_req_tag   (l2_wr_req_tag),
    .l2_wr_req_be    (l2_wr_req_be),
    .l2_wr_req_data  (l2_wr_req_data),
    .l2_rd_rsp_valid (l2_rd_rsp_valid),
    .l2_rd_rsp_tag   (l2_rd_rsp_tag),
    .l2_rd_rsp_data  (l2_rd_rsp_data),
    .l2_wr_ack_valid (l2_wr_ack_valid),
    .l2_wr_ack_tag   (l2_wr_ack_tag)
  );

  tou_axi_master u_axi (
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
    .s_axi_rresp   (s_axi_rresp)
  );

  tou_scoreboard u_board (
    .dsp_ready       (dsp_ready),
    .dsp_done_valid  (dsp_done_valid),
    .dsp_done_tag    (dsp_done_tag),
    .dsp_done_error  (dsp_done_error),
    .mx_st_ready     (mx_st_ready),
    .mx_ld_valid     (mx_ld_valid),
    .mx_ld_data      (mx_ld_data),
    .mx_ld_tag       (mx_ld_tag),
    .mx_ld_row       (mx_ld_row),
    .mx_ld_last      (mx_ld_last),
    .l2_rd_req_valid (l2_rd_req_valid),
    .l2_rd_req_addr  (l2_rd_req_addr),
    .l2_rd_req_tag   (l2_rd_req_tag),
    .l2_wr_req_valid (l2_wr_req_valid),
    .l2_wr_req_addr  (l2_wr_req_addr),
    .l2_wr_req_tag   (l2_wr_req_tag),
    .l2_wr_req_be    (l2_wr_req_be),
    .l2_wr_req_data  (l2_wr_req_data)
  );

  tou_tests u_tests (.clk(clk));

  // Clock
  initial begin
    reference_model = new;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  bit core_pin_1 = 1'b0;
  bit core_pin_2 = 1'b0;
  bit axi_sync_1 = 1'b0;
  bit axi_sync_2 = 1'b0;
  bit axi_edge_before = 1'b0;
  int axi_sync_steps = 0;

  // All bench actions happen at the falling edge, half a period away from the sampling edge.
  always @(negedge clk) begin
    cycle++;

    // axi_clk phase
    axi_edge_now = axi_clk_phase;
    axi_clk_phase = ~axi_clk_phase;

    // core reset synchronizer
    core_pin_2 = core_pin_1;
    core_pin_1 = rst_n;
    if (core_in_reset && core_pin_2) begin
      core_release_cycle = cycle;
      quiet_window = int'(reference_model.quiet[15:0]);
    end
    core_in_reset = !core_pin_2;
    rst_n = !core_reset_request;

    // register reset synchronizer
    if (axi_edge_before) begin
      axi_sync_2 = axi_sync_1;
      axi_sync_1 = axi_rst_n;
      axi_sync_steps++;
    end
    axi_in_reset = !axi_sync_2;
    if (axi_in_reset) begin
      reference_model.register_reset();
      accept_old = 1'b1;
      accept_new = 1'b1;
      accept_change_cycle = -1;
    end
    if (axi_rst_n && axi_reset_request)
      u_axi.abort();
    axi_rst_n = !axi_reset_request;
    axi_edge_before = axi_edge_now;

    // Outputs are judged only once the first reset has acted, for netlists that start from random state.
    // The register reset acts after two axi_clk edges, the second of them in cycle 5.
    if (!checking && cycle >= 4 && axi_sync_steps >= 2)
      checking = 1'b1;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));

    u_dispatcher.step();
    u_mx.step();
    u_l2.step();
    u_axi.step();
    u_board.step();
  end

endmodule
