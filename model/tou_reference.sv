// Transaction-level reference of the Balmhorn-TOU interface
`timescale 1ns/1ps

package tou_reference_pkg;

  typedef logic [511:0] line_data_t;
  typedef logic [41:0] line_address_t;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FENCE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam int SCOPE_OLDER_LOADS = 0;
  localparam int SCOPE_OLDER_STORES = 1;
  localparam int SCOPE_YOUNGER_LOADS = 2;
  localparam int SCOPE_YOUNGER_STORES = 3;

  localparam logic [63:0] TOP_LINE = 64'h0000_03FF_FFFF_FFFF;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_QUIET = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ILLEGAL_COUNT = 12'h010;
  localparam logic [11:0] REG_STALE_COUNT = 12'h014;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h018;
  localparam logic [11:0] REG_STORE_COUNT = 12'h01C;
  localparam logic [11:0] REG_FENCE_COUNT = 12'h020;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] QUIET_RESET = 32'h0000_0400;

  // dispatch fields as at the pins
  typedef struct packed {
    logic [1:0] op;
    logic [7:0] tag;
    logic [47:0] base;
    logic [31:0] stride;
    logic [3:0] rows;
    logic [5:0] bytes;
    logic [3:0] scope;
  } instruction_t;

  function automatic int row_count(instruction_t fields);
    return int'(fields.rows) + 1;
  endfunction

  function automatic bit is_access(instruction_t fields);
    return fields.op == OP_LOAD || fields.op == OP_STORE;
  endfunction

  function automatic logic [63:0] first_line(instruction_t fields);
    return 64'(fields.base >> 6);
  endfunction

  function automatic logic [63:0] stride_lines(instruction_t fields);
    return 64'(fields.stride >> 6);
  endfunction

  function automatic logic [63:0] last_line(instruction_t fields);
    return first_line(fields) + 64'(fields.rows) * stride_lines(fields);
  endfunction

  function automatic line_address_t row_line(instruction_t fields, int row);
    logic [63:0] line;
    line = first_line(fields) + 64'(row) * stride_lines(fields);
    return line[41:0];
  endfunction

  function automatic bit is_illegal(instruction_t fields);
    if (fields.op == OP_RESERVED)
      return 1'b1;
    if (fields.op == OP_FENCE)
      return 1'b0;
    if (fields.stride[5:0] != 6'd0)
      return 1'b1;
    if (int'(fields.base[5:0]) + int'(fields.bytes) + 1 > 64)
      return 1'b1;
    return last_line(fields) > TOP_LINE;
  endfunction

  function automatic logic [63:0] byte_enables(instruction_t fields);
    logic [63:0] enables;
    enables = '0;
    for (int lane = 0; lane < 64; lane++)
      if (lane >= int'(fields.base[5:0]) && lane <= int'(fields.base[5:0]) + int'(fields.bytes))
        enables[lane] = 1'b1;
    return enables;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_line, line_data_t new_line, logic [63:0] enables);
    line_data_t merged;
    merged = old_line;
    for (int lane = 0; lane < 64; lane++)
      if (enables[lane])
        merged[8 * lane +: 8] = new_line[8 * lane +: 8];
    return merged;
  endfunction

  // same-line order
  function automatic bit accesses_conflict(instruction_t older, instruction_t younger);
    logic [63:0] older_stride;
    logic [63:0] younger_stride;
    if (older.op == OP_LOAD && younger.op == OP_LOAD)
      return 1'b0;
    if (last_line(older) < first_line(younger) || last_line(younger) < first_line(older))
      return 1'b0;
    older_stride = stride_lines(older);
    younger_stride = stride_lines(younger);
    if (older_stride == younger_stride && older_stride >= 2 && (older_stride & (older_stride - 1)) == 0)
      if (((first_line(older) ^ first_line(younger)) & (older_stride - 1)) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Contents of a line no store has written
  function automatic line_data_t initial_line(line_address_t line);
    line_data_t value;
    logic [63:0] state;
    state = {22'h2A5F3, line} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[64 * word +: 64] = state;
    end
    return value;
  endfunction

  class tou_reference_entry;
    int serial;
    instruction_t fields;
    bit illegal;
    int ordered_after[$];
    line_data_t store_rows[16];
    line_data_t expected[16][$];

    function bit is_load();
      return fields.op == OP_LOAD;
    endfunction

    function bit is_store();
      return fields.op == OP_STORE;
    endfunction

    function bit is_fence();
      return fields.op == OP_FENCE;
    endfunction

    function bit covered_by(instruction_t fence);
      if (fields.op == OP_FENCE)
        return 1'b1;
      if (fields.op == OP_LOAD)
        return fence.scope[SCOPE_YOUNGER_LOADS];
      return fence.scope[SCOPE_YOUNGER_STORES];
    endfunction
  endclass

  class tou_reference;
    // Stride-0 stores multiply the values a line may hold, so we stop with an error past this
    // many rather than track an unbounded set.
    int max_candidates = 64;
    string model_error = "";

    tou_reference_entry live[$];
    int next_serial = 0;
    line_data_t memory[line_address_t][$];

    int unsigned entries = 0;
    logic [31:0] ctrl = CTRL_RESET;
    logic [31:0] quiet = QUIET_RESET;

    int unsigned released_loads = 0;
    int unsigned released_stores = 0;
    int unsigned released_fences = 0;
    int unsigned released_illegal = 0;
    int unsigned dropped = 0;

    function void read_line(line_address_t line, ref line_data_t values[$]);
      if (memory.exists(line))
        values = memory[line];
      else begin
        values = {};
        values.push_back(initial_line(line));
      end
    endfunction

    function void write_line(line_address_t line, line_data_t values[$]);
      memory[line] = values;
    endfunction

    // resynchronize a line
    function void set_line(line_address_t line, line_data_t value);
      line_data_t values[$];
      values.push_back(value);
      memory[line] = values;
    endfunction

    local function void add_unique(ref int list[$], input int serial);
      foreach (list[index])
        if (list[index] == serial)
          return;
      list.push_back(serial);
    endfunction

    local function void order_entry(tou_reference_entry entry);
      foreach (live[index]) begin
        tou_reference_entry older;
        older = live[index];
        if (older.illegal)
          continue;
        if (entry.is_fence()) begin
          if (older.is_load() && entry.fields.scope[SCOPE_OLDER_LOADS])
            add_unique(entry.ordered_after, older.serial);
          if (older.is_store() && entry.fields.scope[SCOPE_OLDER_STORES])
            add_unique(entry.ordered_after, older.serial);
        end else if (!older.is_fence() && accesses_conflict(older.fields, entry.fields))
          add_unique(entry.ordered_after, older.serial);
        if (older.is_fence() && entry.covered_by(older.fields))
          foreach (older.ordered_after[member])
            add_unique(entry.ordered_after, older.ordered_after[member]);
      end
    endfunction

    local function void apply_store(tou_reference_entry entry);
      logic [63:0] enables;
      line_data_t old_values[$];
      line_data_t new_values[$];
      enables = byte_enables(entry.fields);
      if (stride_lines(entry.fields) == 0) begin
        // The L2 may apply the rows in any order, so each row is a possible result.
        read_line(row_line(entry.fields, 0), old_values);
        foreach (old_values[index])
          for (int row = 0; row < row_count(entry.fields); row++) begin
            line_data_t merged;
            bit seen;
            merged = merge_bytes(old_values[index], entry.store_rows[row], enables);
            seen = 1'b0;
            foreach (new_values[other])
              if (new_values[other] == merged)
                seen = 1'b1;
            if (!seen)
              new_values.push_back(merged);
          end
        if (new_values.size() > max_candidates)
          model_error = $sformatf("line %h may hold %0d values", row_line(entry.fields, 0), new_values.size());
        write_line(row_line(entry.fields, 0), new_values);
      end else
        for (int row = 0; row < row_count(entry.fields); row++) begin
          read_line(row_line(entry.fields, row), old_values);
          new_values = {};
          foreach (old_values[index])
            new_values.push_back(merge_bytes(old_values[index], entry.store_rows[row], enables));
          write_line(row_line(entry.fields, row), new_values);
        end
    endfunction

    // dispatch in program order
    function tou_reference_entry dispatch(instruction_t fields, line_data_t store_rows[16]);
      tou_reference_entry entry;
      entry = new;
      entry.serial = next_serial;
      next_serial++;
      entry.fields = fields;
      entry.illegal = is_illegal(fields);
      entry.store_rows = store_rows;
      if (!entry.illegal)
        order_entry(entry);
      if (entry.is_load())
        for (int row = 0; row < row_count(fields); row++) begin
          if (entry.illegal)
            entry.expected[row].push_back('0);
          else
            read_line(row_line(fields, row), entry.expected[row]);
        end
      if (entry.is_store() && !entry.illegal)
        apply_store(entry);
      live.push_back(entry);
      return entry;
    endfunction

    function tou_reference_entry oldest();
      if (live.size() == 0)
        return null;
      return live[0];
    endfunction

    function tou_reference_entry find(int serial);
      foreach (live[index])
        if (live[index].serial == serial)
          return live[index];
      return null;
    endfunction

    function void release_oldest();
      tou_reference_entry entry;
      entry = live.pop_front();
      if (entry.illegal)
        released_illegal++;
      else if (entry.is_load())
        released_loads++;
      else if (entry.is_store())
        released_stores++;
      else
        released_fences++;
    endfunction

    function bit load_row_matches(tou_reference_entry entry, int row, line_data_t data);
      foreach (entry.expected[row][index])
        if (entry.expected[row][index] == data)
          return 1'b1;
      return 1'b0;
    endfunction

    // core reset
    function void core_reset();
      live = {};
    endfunction

    function void register_reset();
      ctrl = CTRL_RESET;
      quiet = QUIET_RESET;
      clear_counters();
    endfunction

    function void clear_counters();
      released_loads = 0;
      released_stores = 0;
      released_fences = 0;
      released_illegal = 0;
      dropped = 0;
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] mask;
      for (int lane = 0; lane < 4; lane++)
        mask[8 * lane +: 8] = {8{strobes[lane]}};
      case ({address[11:2], 2'b00})
        REG_CTRL: ctrl = (ctrl & ~mask) | (data & mask & 32'h0000_0001);
        REG_QUIET: quiet = (quiet & ~mask) | (data & mask & 32'h0000_FFFF);
        REG_ILLEGAL_COUNT: if (strobes != 0) released_illegal = 0;
        REG_STALE_COUNT: if (strobes != 0) dropped = 0;
        REG_LOAD_COUNT: if (strobes != 0) released_loads = 0;
        REG_STORE_COUNT: if (strobes != 0) released_stores = 0;
        REG_FENCE_COUNT: if (strobes != 0) released_fences = 0;
        default: ;
      endcase
    endfunction

    // STATUS follows the core and is left to the caller.
    function logic [31:0] register_read(logic [11:0] address);
      case ({address[11:2], 2'b00})
        REG_ID: return {16'h544F, 8'h00, 8'(entries)};
        REG_CTRL: return ctrl;
        REG_QUIET: return quiet;
        REG_ILLEGAL_COUNT: return released_illegal;
        REG_STALE_COUNT: return dropped;
        REG_LOAD_COUNT: return released_loads;
        REG_STORE_COUNT: return released_stores;
        REG_FENCE_COUNT: return released_fences;
        default: return 32'h0;
      endcase
    endfunction
  endclass

endpackage
