// Four-state check of tou after reset, for RTL and netlists
`timescale 1ns/1ps

module tou_xprop_tb;

  localparam realtime HALF_PERIOD = 0.5555ns;
  localparam int L2_DELAY = 8;
  localparam int CYCLE_LIMIT = 1000;

  // Inputs
  logic         clk = 1'b0;
  logic         axi_clk_phase = 1'b1;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic         dsp_valid = 1'b0;
  logic [1:0]   dsp_op = '0;
  logic [7:0]   dsp_tag = '0;
  logic [47:0]  dsp_base = '0;
  logic [31:0]  dsp_stride = '0;
  logic [3:0]   dsp_rows = '0;
  logic [5:0]   dsp_bytes = '0;
  logic [3:0]   dsp_scope = '0;

  logic         mx_st_valid = 1'b0;
  logic [511:0] mx_st_data = '0;
  logic         mx_ld_ready = 1'b1;

  logic         l2_rd_req_ready = 1'b1;
  logic         l2_wr_req_ready = 1'b1;
  logic         l2_rd_rsp_valid = 1'b0;
  logic [9:0]   l2_rd_rsp_tag = '0;
  logic [511:0] l2_rd_rsp_data = '0;
  logic         l2_wr_ack_valid = 1'b0;
  logic [9:0]   l2_wr_ack_tag = '0;

  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b1;

  // Outputs
  wire          dsp_ready;
  wire          dsp_done_valid;
  wire  [7:0]   dsp_done_tag;
  wire          dsp_done_error;
  wire          mx_st_ready;
  wire          mx_ld_valid;
  wire  [511:0] mx_ld_data;
  wire  [7:0]   mx_ld_tag;
  wire  [3:0]   mx_ld_row;
  wire          mx_ld_last;
  wire          l2_rd_req_valid;
  wire  [47:6]  l2_rd_req_addr;
  wire  [9:0]   l2_rd_req_tag;
  wire          l2_wr_req_valid;
  wire  [47:6]  l2_wr_req_addr;
  wire  [9:0]   l2_wr_req_tag;
  wire  [63:0]  l2_wr_req_be;
  wire  [511:0] l2_wr_req_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [15:0]  scan_out;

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

  // Clock, register clock phase and cycle count
  // The bench drives and samples at the falling edge only.
  int cycle = 0;
  logic axi_edge_next = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_edge_next <= axi_clk_phase;
  end

  always @(negedge clk)
    axi_clk_phase <= ~axi_clk_phase;

  // Judged outputs
  localparam int JUDGED = 26;

  bit judging = 1'b0;
  int judged_cycles = 0;
  string judged_names [JUDGED];
  int unknown_cycles [JUDGED];
  int first_unknown [JUDGED];

  task automatic judge(input int index, input string name, input logic [511:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        judged_names[index] = name;
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      judged_cycles++;

      // Every cycle
      judge(0, "dsp_ready", dsp_ready);
      judge(1, "dsp_done_valid", dsp_done_valid);
      judge(2, "dsp_done_error", dsp_done_error);
      judge(3, "mx_st_ready", mx_st_ready);
      judge(4, "mx_ld_valid", mx_ld_valid);
      judge(5, "mx_ld_last", mx_ld_last);
      judge(6, "l2_rd_req_valid", l2_rd_req_valid);
      judge(7, "l2_wr_req_valid", l2_wr_req_valid);
      judge(8, "s_axi_awready", s_axi_awready);
      judge(9, "s_axi_wready", s_axi_wready);
      judge(10, "s_axi_bvalid", s_axi_bvalid);
      judge(11, "s_axi_bresp", s_axi_bresp);
      judge(12, "s_axi_arready", s_axi_arready);
      judge(13, "s_axi_rvalid", s_axi_rvalid);
      judge(14, "s_axi_rresp", s_axi_rresp);

      // While their valid is high
      if (dsp_done_valid === 1'b1)
        judge(15, "dsp_done_tag", dsp_done_tag);
      if (mx_ld_valid === 1'b1) begin
        judge(16, "mx_ld_data", mx_ld_data);
        judge(17, "mx_ld_tag", mx_ld_tag);
        judge(18, "mx_ld_row", mx_ld_row);
      end
      if (l2_rd_req_valid === 1'b1) begin
        judge(19, "l2_rd_req_addr", l2_rd_req_addr);
        judge(20, "l2_rd_req_tag", l2_rd_req_tag);
      end
      if (l2_wr_req_valid === 1'b1) begin
        judge(21, "l2_wr_req_addr", l2_wr_req_addr);
        judge(22, "l2_wr_req_tag", l2_wr_req_tag);
        judge(23, "l2_wr_req_be", l2_wr_req_be);
        judge(24, "l2_wr_req_data", l2_wr_req_data);
      end
      if (s_axi_rvalid === 1'b1)
        judge(25, "s_axi_rdata", s_axi_rdata);
    end
  end

  // Traffic counts
  // Each driver decides at the falling edge what the next rising edge will
  // see, so a transfer is counted there, before it takes place.
  int dispatched = 0;
  int store_rows_taken = 0;
  int load_rows_taken = 0;
  int read_requests = 0;
  int write_requests = 0;
  int read_responses = 0;
  int write_acks = 0;
  int releases = 0;
  int axi_writes = 0;
  int axi_reads = 0;

  always @(negedge clk) begin
    if (judging) begin
      if (mx_ld_valid === 1'b1 && mx_ld_ready)
        load_rows_taken++;
      if (dsp_done_valid === 1'b1)
        releases++;
      if (axi_edge_next && s_axi_bvalid === 1'b1 && s_axi_bready)
        axi_writes++;
      if (axi_edge_next && s_axi_rvalid === 1'b1 && s_axi_rready)
        axi_reads++;
    end
  end

  // Dispatch queue, each entry {op, tag, base, rows, bytes, scope}
  logic [71:0] instructions [$];
  int store_rows_owed = 0;

  always @(negedge clk) begin
    dsp_valid = instructions.size() > 0;
    if (dsp_valid) begin
      {dsp_op, dsp_tag, dsp_base, dsp_rows, dsp_bytes, dsp_scope} = instructions[0];
      dsp_stride = 32'd64;
      if (dsp_ready === 1'b1) begin
        dispatched++;
        void'(instructions.pop_front());
      end
    end
  end

  task automatic dispatch(input logic [1:0] op, input logic [7:0] tag, input logic [47:0] base,
                          input logic [3:0] rows, input logic [5:0] bytes, input logic [3:0] scope);
    instructions.push_back({op, tag, base, rows, bytes, scope});
    if (op == 2'd1)
      store_rows_owed += rows + 1;
  endtask

  // Matrix unit: store rows in dispatch order, load rows always taken
  always @(negedge clk) begin
    mx_st_valid = store_rows_owed > 0;
    mx_st_data = {16{32'h5a00_0000 + 32'(store_rows_taken)}};
    if (mx_st_valid && mx_st_ready === 1'b1) begin
      store_rows_owed--;
      store_rows_taken++;
    end
  end

  // L2 port: every request is answered L2_DELAY cycles after it is taken
  int read_due [$];
  logic [9:0] read_tags [$];
  int write_due [$];
  logic [9:0] write_tags [$];
  logic [9:0] response_tag;

  always @(negedge clk) begin
    l2_rd_rsp_valid = 1'b0;
    l2_wr_ack_valid = 1'b0;

    if (l2_rd_req_valid === 1'b1 && l2_rd_req_ready) begin
      read_requests++;
      read_due.push_back(cycle + L2_DELAY);
      read_tags.push_back(l2_rd_req_tag);
    end
    if (l2_wr_req_valid === 1'b1 && l2_wr_req_ready) begin
      write_requests++;
      write_due.push_back(cycle + L2_DELAY);
      write_tags.push_back(l2_wr_req_tag);
    end

    if (read_due.size() > 0 && read_due[0] <= cycle) begin
      void'(read_due.pop_front());
      response_tag = read_tags.pop_front();
      l2_rd_rsp_valid = 1'b1;
      l2_rd_rsp_tag = response_tag;
      l2_rd_rsp_data = {16{22'h2a_5a5a, response_tag}};
      read_responses++;
    end
    if (write_due.size() > 0 && write_due[0] <= cycle) begin
      void'(write_due.pop_front());
      l2_wr_ack_valid = 1'b1;
      l2_wr_ack_tag = write_tags.pop_front();
      write_acks++;
    end
  end

  // Register port
  // A transfer takes place at the next axi_clk edge when ready is seen high at
  // the falling edge just before it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!(axi_edge_next && s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
      @(negedge clk);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1)
      @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!(axi_edge_next && s_axi_arready === 1'b1))
      @(negedge clk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Sequence
  initial begin
    wait_cycles(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    judging = 1'b1;

    axi_write(12'h008, 32'd16);
    axi_read(12'h000);

    // Core reset alone, so that QUIET is 16 for the traffic
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;

    dispatch(2'd0, 8'h11, 48'h0000_0001_0000, 4'd1, 6'd63, 4'h0);
    dispatch(2'd1, 8'h22, 48'h0000_0002_0000, 4'd1, 6'd31, 4'h0);
    dispatch(2'd2, 8'h33, 48'h0, 4'd0, 6'd0, 4'hf);
    dispatch(2'd0, 8'h44, 48'h0000_0002_0000, 4'd0, 6'd63, 4'h0);

    while (releases < 4 && cycle < CYCLE_LIMIT)
      @(negedge clk);
    axi_read(12'h018);

    // Register reset alone, then a read at once
    @(negedge clk);
    axi_rst_n = 1'b0;
    wait_cycles(6);
    axi_rst_n = 1'b1;
    axi_read(12'h000);

    wait_cycles(16);
    finish_run();
  end

  // Result
  task automatic finish_run();
    string missing = "";
    int unknown_outputs;
    int first;
    if (dispatched != 4) missing = {missing, " dispatch"};
    if (store_rows_taken != 2) missing = {missing, " store_rows"};
    if (load_rows_taken != 3) missing = {missing, " load_rows"};
    if (read_requests != 3) missing = {missing, " l2_reads"};
    if (write_requests != 2) missing = {missing, " l2_writes"};
    if (read_responses != 3) missing = {missing, " l2_responses"};
    if (write_acks != 2) missing = {missing, " l2_acks"};
    if (releases != 4) missing = {missing, " releases"};
    if (axi_writes != 1) missing = {missing, " axi_writes"};
    if (axi_reads != 3) missing = {missing, " axi_reads"};

    $display("traffic: %0d dispatched, %0d store rows, %0d load rows, %0d/%0d L2 reads answered, %0d/%0d L2 writes acknowledged, %0d releases, %0d AXI writes, %0d AXI reads",
             dispatched, store_rows_taken, load_rows_taken, read_responses, read_requests,
             write_acks, write_requests, releases, axi_writes, axi_reads);
    unknown_outputs = 0;
    first = -1;
    for (int index = 0; index < JUDGED; index++)
      if (unknown_cycles[index] != 0) begin
        unknown_outputs++;
        if (first < 0 || first_unknown[index] < first_unknown[first])
          first = index;
        $display("unknown %s in %0d cycles, first in cycle %0d",
                 judged_names[index], unknown_cycles[index], first_unknown[index]);
      end

    if (unknown_outputs != 0)
      $display("XPROP FAIL: %0d outputs unknown in %0d judged cycles, first %s in cycle %0d",
               unknown_outputs, judged_cycles, judged_names[first], first_unknown[first]);
    if (missing != "")
      $display("XPROP FAIL: traffic incomplete (%s ) in %0d cycles", missing, cycle);
    if (unknown_outputs == 0 && missing == "")
      $display("XPROP PASS: no unknown output in %0d judged cycles", judged_cycles);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT + 200);
    finish_run();
  end

endmodule
