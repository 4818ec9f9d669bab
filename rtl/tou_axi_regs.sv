// The register block holds the configuration, status and event counters behind
// an AXI4-Lite slave. We raise a ready one edge after seeing the valids and answer
// one edge after the transfer, so every ready and valid output comes from a flop.
// The handshake and configuration run on axi_clk, while the counters run on clk
// because an event lasts one clk cycle and axi_clk sees only every other edge.
// axi_clk is a gated branch of clk, so the paths between the two need no synchronizer.
module tou_axi_regs #(
  parameter int ENTRIES = 24
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        config_accept,
  output logic [15:0] config_quiet,

  input  logic [5:0]  status_live,
  input  logic        status_quiet,
  input  logic        event_illegal,
  input  logic        event_load,
  input  logic        event_store,
  input  logic        event_fence,
  input  logic [1:0]  event_stale
);

  // Word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_QUIET = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_ILLEGAL = 10'h004;
  localparam logic [9:0] WORD_STALE = 10'h005;
  localparam logic [9:0] WORD_LOAD = 10'h006;
  localparam logic [9:0] WORD_STORE = 10'h007;
  localparam logic [9:0] WORD_FENCE = 10'h008;

  localparam logic [15:0] ID_CODE = 16'h544F;
  localparam logic [7:0] REVISION = 8'h00;
  localparam logic [15:0] QUIET_RESET = 16'h0400;
  localparam logic FWD_ENABLE = 1'b0;

  localparam int COUNTERS = 5;

  logic        write_ready;
  logic        write_response;
  logic        write_fire;
  logic [9:0]  write_word;
  logic        read_ready;
  logic        read_response;
  logic        read_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic [1:0]          event_increment [COUNTERS];
  logic [31:0]         event_count [COUNTERS];
  logic [1:0]          stale_q;
  logic [COUNTERS-1:0] count_clear;

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];

  // Write handshake
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end
    else begin
      write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & (~write_response | s_axi_bready);
      write_response <= write_fire | (write_response & ~s_axi_bready);
    end
  end

  // Configuration registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      config_accept <= 1'b1;
      config_quiet <= QUIET_RESET;
    end
    else if (write_fire) begin
      if (write_word == WORD_CTRL && s_axi_wstrb[0])
        config_accept <= s_axi_wdata[0];
      if (write_word == WORD_QUIET && s_axi_wstrb[0])
        config_quiet[7:0] <= s_axi_wdata[7:0];
      if (write_word == WORD_QUIET && s_axi_wstrb[1])
        config_quiet[15:8] <= s_axi_wdata[15:8];
    end
  end

  // Counter clear requests
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      count_clear <= '0;
    else
      for (int i = 0; i < COUNTERS; i++)
        count_clear[i] <= write_fire & (write_word == WORD_ILLEGAL + 10'(i)) & (|s_axi_wstrb);
  end

  // Event counters
  // A dropped L2 answer is registered once more before it is counted: its
  // detection ends a long path from the answer's tag, and the count's carry
  // chain would follow it in the same cycle.
  always_ff @(posedge clk) begin
    if (core_reset)
      stale_q <= '0;
    else
      stale_q <= event_stale;
  end

  assign event_increment[0] = {1'b0, event_illegal};
  assign event_increment[1] = stale_q;
  assign event_increment[2] = {1'b0, event_load};
  assign event_increment[3] = {1'b0, event_store};
  assign event_increment[4] = {1'b0, event_fence};

  // A clear request lasts a whole axi_clk cycle, so it holds the counter at zero on
  // both clk edges of that cycle and events there are lost. Events are not counted
  // while the core is in reset, because the gated core ports show none of them.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (axi_reset || count_clear[i])
        event_count[i] <= '0;
      else if (!core_reset)
        event_count[i] <= event_count[i] + 32'(event_increment[i]);
    end
  end

  // Read select
  always_comb begin
    case (read_word)
      WORD_ID:
        read_value = {ID_CODE, REVISION, 8'(ENTRIES)};
      WORD_CTRL:
        read_value = {30'd0, FWD_ENABLE, config_accept};
      WORD_QUIET:
        read_value = {16'd0, config_quiet};
      WORD_STATUS:
        read_value = {22'd0, core_reset, status_quiet, 2'd0, status_live};
      WORD_ILLEGAL:
        read_value = event_count[0];
      WORD_STALE:
        read_value = event_count[1];
      WORD_LOAD:
        read_value = event_count[2];
      WORD_STORE:
        read_value = event_count[3];
      WORD_FENCE:
        read_value = event_count[4];
      default:
        read_value = '0;
    endcase
  end

  // Read handshake
  assign read_fire = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_data <= '0;
    end
    else begin
      read_ready <= ~read_ready & s_axi_arvalid & (~read_response | s_axi_rready);
      read_response <= read_fire | (read_response & ~s_axi_rready);
      if (read_fire)
        read_data <= read_value;
    end
  end

  // Port outputs
  assign s_axi_awready = write_ready & ~axi_reset;
  assign s_axi_wready = write_ready & ~axi_reset;
  assign s_axi_bvalid = write_response & ~axi_reset;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_ready & ~axi_reset;
  assign s_axi_rvalid = read_response & ~axi_reset;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = 2'b00;

endmodule
