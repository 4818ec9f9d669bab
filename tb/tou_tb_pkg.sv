// Shared state of the Balmhorn-TOU testbench
`timescale 1ns/1ps

package tou_tb_pkg;
  import tou_reference_pkg::*;

  // Agents and checks act at the falling edge of clk, in the middle of
  // cycle n, whose inputs and outputs the next rising edge samples.
  int cycle = 0;
  int cycle_limit = 200000;
  string test_name = "";
  int unsigned seed = 1;

  bit trace = 0;
  string review_label = "";

  function automatic void note(string message);
    if (trace)
      $display("%0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // Own generator, so that a run's stimulus does not follow the simulator's seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned value);
    random_state = {32'h6A09_E667, value} ^ 64'hBB67_AE85_84CA_A73B;
    for (int index = 0; index < 8; index++)
      void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_data_t random_line();
    line_data_t value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = random32();
    return value;
  endfunction

  // Instruction record
  class tb_instruction;
    int number;
    instruction_t fields;
    line_data_t store_rows[16];
    bit illegal;
    tb_instruction wait_for_delivery[$];
    bit breaks_contract = 0;
    int queue_order = -1;

    bit dispatched = 0;
    int dispatch_cycle = -1;
    bit killed = 0;
    int release_cycle = -1;
    tou_reference_entry entry;

    int tag_high = -1;
    int presented = 0;
    int row0_cycle = -1;
    int requested = 0;
    int requested_all_cycle = -1;
    int answered = 0;
    bit answered_row[16];
    int answer_cycle[16];
    line_data_t answer_data[16];
    int complete_cycle = -1;
    int offered_rows = 0;
    int taken = 0;
    int taken_cycle[16];
    int delivered = 0;
    int delivered_cycle = -1;
    int latency = -1;

    // A case that reports a latency itself sets latency_by_case. The scoreboard
    // then watches past the bound and leaves its verdict here instead of failing.
    // Such a case also sets latency_figure to the cycle that the interface gives
    // for its traffic, or leaves it at -1 where the interface gives none.
    bit latency_by_case = 0;
    int latency_figure = -1;
    bit latency_done = 0;
    int latency_seen = -1;
    string latency_missed = "";
    string latency_verdict = "";

    function new();
      for (int row = 0; row < 16; row++) begin
        answered_row[row] = 1'b0;
        answer_cycle[row] = -1;
        taken_cycle[row] = -1;
        store_rows[row] = '0;
        answer_data[row] = '0;
      end
    endfunction

    function int rows();
      return row_count(fields);
    endfunction

    function bit is_load();
      return fields.op == OP_LOAD;
    endfunction

    function bit is_store();
      return fields.op == OP_STORE;
    endfunction

    function bit is_legal_access();
      return is_access(fields) && !illegal;
    endfunction

    function string describe();
      string kind;
      case (fields.op)
        OP_LOAD: kind = "load";
        OP_STORE: kind = "store";
        OP_FENCE: kind = "fence";
        default: kind = "reserved";
      endcase
      if (fields.op == OP_FENCE || fields.op == OP_RESERVED)
        return $sformatf("#%0d %s tag %02h scope %b", number, kind, fields.tag, fields.scope);
      return $sformatf("#%0d %s%s tag %02h base %h stride %h rows %0d bytes %0d", number, kind,
                       illegal ? " (illegal)" : "", fields.tag, fields.base, fields.stride, rows(),
                       int'(fields.bytes) + 1);
    endfunction
  endclass

  // L2 request or injected response
  class l2_transaction;
    bit is_write;
    logic [9:0] tag;
    line_address_t line;
    logic [63:0] enables;
    line_data_t data;
    int take_cycle;
    int due_cycle;
    int sent_cycle = -1;
    int epoch;
    bit injected = 0;
    tb_instruction owner;
    int row = -1;
  endclass

  class axi_transaction;
    bit is_write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes = 4'hF;
    bit check_value = 1'b1;
    bit done = 0;
    int take_cycle = -1;
    int answer_cycle = -1;
    bit status_probe = 0;
    logic [31:0] expected;
  endclass

  class latency_watch;
    tb_instruction waiter;
    int completion;
    tb_instruction older_of_kind[$];
  endclass

  tou_reference reference_model;

  // Queues filled by the tests
  tb_instruction dispatch_queue[$];
  tb_instruction store_queue[$];
  l2_transaction injected_reads[$];
  l2_transaction injected_acks[$];
  axi_transaction axi_writes[$];
  axi_transaction axi_reads[$];
  int created = 0;

  // Live instructions, oldest first
  tb_instruction live[$];
  tb_instruction by_serial[int];
  tb_instruction tag_owner[64];

  // Stimulus settings
  int dsp_valid_percent = 100;
  int st_valid_percent = 100;
  int ld_ready_percent = 100;
  int rd_ready_percent = 100;
  int wr_ready_percent = 100;
  int bready_percent = 100;
  int rready_percent = 100;
  bit st_valid_low = 0;
  bit ld_ready_low = 0;
  bit rd_ready_low = 0;
  bit wr_ready_low = 0;
  bit bready_low = 0;
  bit rready_low = 0;

  // l2_wr_req_ready patterns, applied on top of wr_ready_low and wr_ready_percent
  typedef enum int {READY_ANY, READY_TOGGLE, READY_LOW_FIRST, READY_LOW_AFTER_TAKE} ready_pattern_t;
  ready_pattern_t wr_ready_pattern = READY_ANY;

  bit early_store_rows = 0;
  int l2_latency_min = 20;
  int l2_latency_max = 20;
  bit l2_in_order = 0;
  bit l2_hold_all = 0;
  bit l2_hold[line_address_t];

  // Resets and register clock
  bit core_reset_request = 1;
  bit axi_reset_request = 1;
  bit axi_edge_now = 0;
  bit core_in_reset = 1;
  bit axi_in_reset = 1;
  int core_epoch = 0;
  int core_release_cycle = -1;
  bit checking = 0;
  bit axi_background = 0;
  int quiet_window = 0;

  // CTRL.ACCEPT as seen at dsp_ready
  bit accept_old = 1'b1;
  bit accept_new = 1'b1;
  int accept_change_cycle = -1;

  function automatic bit accept_at(int at);
    if (accept_change_cycle < 0 || at < accept_change_cycle + 2)
      return accept_old;
    return accept_new;
  endfunction

  // Transfers of the current cycle
  tb_instruction seen_dispatch;
  tb_instruction seen_store_owner;
  int seen_store_row;
  bit seen_ld_ready;
  bit seen_rd_ready;
  bit seen_wr_ready;
  l2_transaction seen_rd_take;
  l2_transaction seen_wr_take;
  l2_transaction seen_rd_response;
  l2_transaction seen_wr_ack;

  // Recent history
  localparam int HISTORY = 8192;
  bit dsp_ready_at[HISTORY];
  bit rd_ready_at[HISTORY];
  bit wr_ready_at[HISTORY];
  bit bank_zero_response_at[HISTORY];
  logic [1:0] status_at[HISTORY];
  int last_progress = 0;

  // Valid outputs held up into a reset
  int core_valids_at_reset = 0;
  int axi_valids_at_reset = 0;

  // Figures
  int rows_moved = 0;
  int write_takes = 0;
  int write_refusals = 0;
  int latency_checked[2] = '{0, 0};
  int latency_skipped[2] = '{0, 0};
  int latency_min[2] = '{1000, 1000};
  int latency_max[2] = '{0, 0};
  int load_releases_judged = 0;
  int load_releases_by_row = 0;

  // Instruction builders

  function automatic tb_instruction make(logic [1:0] op, logic [47:0] base, logic [31:0] stride, int rows,
                                         int bytes, logic [3:0] scope);
    tb_instruction instruction;
    instruction = new;
    instruction.number = created;
    instruction.fields.op = op;
    instruction.fields.tag = 8'(created);
    instruction.fields.base = base;
    instruction.fields.stride = stride;
    instruction.fields.rows = 4'(rows - 1);
    instruction.fields.bytes = 6'(bytes - 1);
    instruction.fields.scope = scope;
    instruction.illegal = is_illegal(instruction.fields);
    if (op == OP_STORE)
      for (int row = 0; row < rows; row++)
        instruction.store_rows[row] = random_line();
    created++;
    return instruction;
  endfunction

  function automatic int full_bytes(logic [47:0] base);
    return 64 - int'(base[5:0]);
  endfunction

  function automatic tb_instruction load(logic [47:0] base, logic [31:0] stride = 64, int rows = 1, int bytes = 0);
    return make(OP_LOAD, base, stride, rows, bytes == 0 ? full_bytes(base) : bytes, 4'h0);
  endfunction

  function automatic tb_instruction store(logic [47:0] base, logic [31:0] stride = 64, int rows = 1, int bytes = 0);
    return make(OP_STORE, base, stride, rows, bytes == 0 ? full_bytes(base) : bytes, 4'h0);
  endfunction

  function automatic tb_instruction fence(logic [3:0] scope);
    return make(OP_FENCE, '0, '0, 1, 64, scope);
  endfunction

  function automatic tb_instruction reserved(logic [3:0] scope);
    return make(OP_RESERVED, '0, '0, 1, 64, scope);
  endfunction

  int enqueued = 0;
  int contract_breaks = 0;

  function automatic void enqueue(tb_instruction instruction);
    instruction.queue_order = enqueued;
    enqueued++;
    dispatch_queue.push_back(instruction);
    if (instruction.is_store())
      store_queue.push_back(instruction);
  endfunction

  // Random traffic

  logic [47:0] random_region = 48'h0000_0010_0000;
  int traffic_remaining = 0;
  int traffic_region_lines = 48;
  int traffic_depth = 6;
  int traffic_feed_percent = 20;
  bit traffic_accesses_only = 0;
  int traffic_pause_until = 0;

  // Two loads waiting for their first request at one line could not be told apart at the L2 port
  function automatic bit load_would_be_ambiguous(tb_instruction candidate);
    foreach (live[index])
      if (live[index].is_load() && live[index].row0_cycle < 0 &&
          row_line(live[index].fields, 0) == row_line(candidate.fields, 0))
        return 1'b1;
    foreach (dispatch_queue[index])
      if (dispatch_queue[index].is_load() && row_line(dispatch_queue[index].fields, 0) == row_line(candidate.fields, 0))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic tb_instruction random_instruction(int region_lines);
    tb_instruction instruction;
    logic [47:0] base;
    logic [31:0] stride;
    int rows;
    int offset;
    int bytes;
    int kind;
    int strides[6] = '{0, 64, 128, 192, 1024, 2048};
    kind = random_below(100);
    if (kind < 9)
      return fence(4'(random32()));
    if (kind < 11)
      return reserved(4'(random32()));
    rows = chance(30) ? 16 : random_range(1, 16);
    stride = strides[random_below(6)];
    offset = chance(60) ? 0 : random_below(64);
    bytes = random_range(1, 64 - offset);
    base = random_region + 48'(random_below(region_lines)) * 64 + 48'(offset);
    if (kind >= 93) begin
      case (random_below(3))
        0: stride = stride | 32'(random_range(1, 63));
        1: bytes = 64 - offset + random_range(1, offset + 1);
        default: begin
          base = {42'h3FF_FFFF_FFFF - 42'(random_below(4)), 6'(offset)};
          stride = 64 * random_range(8, 64);
          rows = random_range(8, 16);
        end
      endcase
      if (bytes > 64)
        bytes = 64;
      return make(kind < 97 ? OP_LOAD : OP_STORE, base, stride, rows, bytes, 4'(random32()));
    end
    // Rows of a stride-0 store overwrite the whole line, which keeps the reference's choices to 16.
    if (kind >= 55 && stride == 0 && rows > 1) begin
      base[5:0] = 6'd0;
      bytes = 64;
    end
    instruction = make(kind < 55 ? OP_LOAD : OP_STORE, base, stride, rows, bytes, 4'(random32()));
    if (instruction.is_load())
      for (int attempt = 0; attempt < 8 && load_would_be_ambiguous(instruction); attempt++)
        instruction.fields.base = instruction.fields.base + 48'(64 * random_range(1, region_lines));
    if (instruction.is_load() && load_would_be_ambiguous(instruction))
      return fence(4'(random32()));
    instruction.illegal = is_illegal(instruction.fields);
    return instruction;
  endfunction

  // Store rows computed from a load
  function automatic void feed_from_earlier_load(tb_instruction instruction, int percent);
    tb_instruction loads[$];
    if (!instruction.is_store() || !chance(percent))
      return;
    foreach (live[index])
      if (live[index].is_load())
        loads.push_back(live[index]);
    foreach (dispatch_queue[index])
      if (dispatch_queue[index].is_load())
        loads.push_back(dispatch_queue[index]);
    if (loads.size() > 0)
      instruction.wait_for_delivery.push_back(loads[random_below(loads.size())]);
  endfunction

  function automatic void top_up_traffic();
    tb_instruction instruction;
    while (traffic_remaining > 0 && dispatch_queue.size() < traffic_depth && cycle >= traffic_pause_until) begin
      instruction = random_instruction(traffic_region_lines);
      if (traffic_accesses_only && !instruction.is_legal_access())
        instruction = load(random_region + 48'h4_0000 + 48'(64 * (created % 1024)));
      feed_from_earlier_load(instruction, traffic_feed_percent);
      enqueue(instruction);
      traffic_remaining--;
      if (chance(10))
        traffic_pause_until = cycle + random_range(1, 20);
    end
  endfunction

  function automatic bit history(ref bit values[HISTORY], input int at);
    if (at < 0 || at > cycle || cycle - at >= HISTORY)
      return 1'b0;
    return values[at % HISTORY];
  endfunction

  function automatic tb_instruction instruction_of(int serial);
    if (by_serial.exists(serial))
      return by_serial[serial];
    return null;
  endfunction

  // A dropped record belongs to a released, and so completed, instruction.
  function automatic bit completed_before(int serial, int at);
    tb_instruction older;
    older = instruction_of(serial);
    if (older == null)
      return 1'b1;
    return older.complete_cycle >= 0 && older.complete_cycle < at;
  endfunction

  function automatic int entries();
    return int'(reference_model.entries);
  endfunction
endpackage
