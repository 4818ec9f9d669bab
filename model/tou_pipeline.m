-- Balmhorn-TOU ordering pipeline, one clock rule per core cycle

const
  SLOTS: 3;
  ROWS: 2;
  LINES: 2;
  STRIDES: 2;
  BANKS: 2;

  -- Dispatch choices: three fence scopes (older stores with younger loads,
  -- older loads with younger stores, and all four bits), op 3, then loads
  -- and stores. A legal access has one of LEGAL_SHAPES shapes (rows, base
  -- line, stride) that fit below the last line. Illegal accesses have ROWS
  -- rows.
  LEGAL_SHAPES: 5;
  FENCE_SHAPES: 4;
  LOAD_SHAPES: LEGAL_SHAPES + 1;
  STORE_SHAPES: LEGAL_SHAPES + 1;
  SHAPES: FENCE_SHAPES + LOAD_SHAPES + STORE_SHAPES;

  -- Dispatch alphabet. The full alphabet runs past the time limit, so the
  -- Makefile checks fences and illegal instructions in separate runs.
  FENCES: true;
  ILLEGAL: false;

  -- Variant switches. The Makefile builds each variant by editing one of
  -- these lines, so keep them one per line.
  COPY_MASKED: true;
  SET_MASKED: true;

type
  Slot: 0..SLOTS-1;
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Line: 0..LINES-1;
  LineValue: 0..LINES-1 + (ROWS-1) * (STRIDES-1);
  Stride: 0..STRIDES-1;
  Bank: 0..BANKS-1;
  Value: 0..1;
  Shape: 0..SHAPES;
  Kind: enum { LOAD, STORE, FENCE };
  ScopeBit: enum { OLDER_LOADS, OLDER_STORES, YOUNGER_LOADS, YOUNGER_STORES };

  Instruction: record
    kind: Kind;
    legal: boolean;
    rows: RowCount;
    base: Line;
    stride: Stride;
    scope: array [ScopeBit] of boolean;
  end;

  Entry: record
    op: Instruction;
    row: array [Slot] of boolean;
    completed: boolean;
    pulse: boolean;
    picked: RowCount;
    answered: array [Row] of boolean;
    taken: RowCount;
    read: RowCount;
    delivered: RowCount;
    buffer: array [Row] of Value;
    expect: array [Row] of Value;
    data: array [Row] of Value;
  end;

  -- register contents, empty while slot is undefined
  Transfer: record
    slot: Slot;
    row: Row;
    line: Line;
    data: Value;
  end;

  Outstanding: record
    write: boolean;
    line: Line;
    data: Value;
  end;

  Unit: record
    live: array [Slot] of boolean;
    table: array [Slot] of Entry;
    oldest: Slot;
    count: 0..SLOTS;
    rsp: Transfer;
    ack: Transfer;
    ld_req: Transfer;
    st_req: Transfer;
    ld_out: Transfer;
  end;

var
  u: Unit;
  l2: array [Slot] of array [Row] of Outstanding;
  mem: array [Line] of Value;
  program: array [Line] of Value;


-- Shapes and ages

function older(a: Slot; b: Slot): boolean;
begin
  return (a + SLOTS - u.oldest) % SLOTS < (b + SLOTS - u.oldest) % SLOTS;
end;

function is_access(s: Slot): boolean;
begin
  return u.live[s] & u.table[s].op.kind != FENCE & u.table[s].op.legal;
end;

function is_fence(s: Slot): boolean;
begin
  return u.live[s] & u.table[s].op.kind = FENCE;
end;

function line_of(op: Instruction; r: Row): LineValue;
begin
  return op.base + r * op.stride;
end;

function last_line(op: Instruction): LineValue;
begin
  return op.base + (op.rows - 1) * op.stride;
end;

function bank_of(r: Row): Bank;
begin
  return r % BANKS;
end;

-- Ordering rule

function power_of_two(x: 0..STRIDES): boolean;
begin
  return x = 2 | x = 4 | x = 8 | x = 16;
end;

function conflict(a: Instruction; b: Instruction): boolean;
begin
  if a.kind = FENCE | b.kind = FENCE | !a.legal | !b.legal then
    return false;
  end;
  if a.kind = LOAD & b.kind = LOAD then
    return false;
  end;
  if last_line(a) < b.base | last_line(b) < a.base then
    return false;
  end;
  if a.stride = b.stride & power_of_two(a.stride) then
    if a.base % a.stride != b.base % b.stride then
      return false;
    end;
  end;
  return true;
end;

function in_scope(f: Instruction; a: Instruction): boolean;
begin
  if a.kind = FENCE | !a.legal then
    return false;
  end;
  if a.kind = LOAD then
    return f.scope[OLDER_LOADS];
  end;
  return f.scope[OLDER_STORES];
end;

function covers(f: Instruction; b: Instruction): boolean;
begin
  if b.kind = FENCE then
    return true;
  end;
  if !b.legal then
    return false;
  end;
  if b.kind = LOAD then
    return f.scope[YOUNGER_LOADS];
  end;
  return f.scope[YOUNGER_STORES];
end;

-- What a new instruction must wait for, from the interface document's rule
function ordered_by_fence(a: Slot; b: Instruction): boolean;
begin
  if b.kind = FENCE then
    if in_scope(b, u.table[a].op) then
      return true;
    end;
  end;
  for f: Slot do
    if is_fence(f) then
      if covers(u.table[f].op, b) then
        for f1: Slot do
          if is_fence(f1) & (f1 = f | older(f1, f)) then
            if older(a, f1) & in_scope(u.table[f1].op, u.table[a].op) then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function ordered(a: Slot; b: Instruction): boolean;
begin
  if !u.live[a] then
    return false;
  end;
  if u.table[a].completed then
    return false;
  end;
  return conflict(u.table[a].op, b) | ordered_by_fence(a, b);
end;

-- A bit may outlive its column's completion only in the cycle in which the
-- completion register masks it
function row_is_current(b: Slot): boolean;
begin
  if !u.live[b] then
    return true;
  end;
  for a: Slot do
    if u.table[b].row[a] then
      if !u.live[a] then
        return false;
      end;
      if u.table[a].completed & !u.table[a].pulse then
        return false;
      end;
    end;
  end;
  return true;
end;


-- Port-level checks

function ordered_by_live_fence(a: Slot; b: Slot): boolean;
begin
  for f: Slot do
    if is_fence(f) & older(f, b) then
      if covers(u.table[f].op, u.table[b].op) then
        for f1: Slot do
          if is_fence(f1) & (f1 = f | older(f1, f)) then
            if older(a, f1) & in_scope(u.table[f1].op, u.table[a].op) then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function shares_line(a: Slot; b: Slot): boolean;
begin
  for ra: Row do
    for rb: Row do
      if ra < u.table[a].op.rows & rb < u.table[b].op.rows then
        if line_of(u.table[a].op, ra) = line_of(u.table[b].op, rb) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- An answer has arrived once it is in the input register
function arrived_all(a: Slot): boolean;
begin
  for r: Row do
    if r < u.table[a].op.rows then
      if !u.table[a].answered[r]
         & !(!isundefined(u.rsp.slot) & u.rsp.slot = a & u.rsp.row = r)
         & !(!isundefined(u.ack.slot) & u.ack.slot = a & u.ack.row = r) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure check_order(b: Slot);
begin
  for a: Slot do
    if is_access(a) & a != b then
      if older(a, b) & !arrived_all(a) then
        if u.table[a].op.kind = STORE | u.table[b].op.kind = STORE then
          assert !shares_line(a, b) "request passes an older access to the same line";
        end;
        assert !ordered_by_live_fence(a, b) "request passes a predecessor of a covering fence";
      end;
    end;
  end;
end;

procedure l2_takes(write: boolean; request: Transfer);
begin
  for q: Slot do
    for r: Row do
      if !isundefined(l2[q][r].write) then
        if l2[q][r].line = request.line & (write | l2[q][r].write) then
          assert write & l2[q][r].write & q = request.slot "write and another request to one line outstanding at L2";
        end;
      end;
    end;
  end;
  assert isundefined(l2[request.slot][request.row].write) "tag of an outstanding request reused";
  l2[request.slot][request.row].write := write;
  l2[request.slot][request.row].line := request.line;
  if write then
    l2[request.slot][request.row].data := request.data;
  end;
end;


-- Selection

function masked_row_empty(s: Slot): boolean;
begin
  for e: Slot do
    if u.table[s].row[e] & !(u.live[e] & u.table[e].pulse) then
      return false;
    end;
  end;
  return true;
end;

function load_ready(s: Slot): boolean;
begin
  if !is_access(s) then
    return false;
  end;
  if u.table[s].op.kind != LOAD then
    return false;
  end;
  return u.table[s].picked < u.table[s].op.rows & masked_row_empty(s);
end;

function store_ready(s: Slot): boolean;
begin
  if !is_access(s) then
    return false;
  end;
  if u.table[s].op.kind != STORE then
    return false;
  end;
  return u.table[s].picked < u.table[s].taken & masked_row_empty(s);
end;

function delivery_ready(s: Slot): boolean;
begin
  if !u.live[s] then
    return false;
  end;
  if u.table[s].op.kind != LOAD then
    return false;
  end;
  if u.table[s].read = u.table[s].op.rows then
    return false;
  end;
  if !u.table[s].op.legal then
    return true;
  end;
  return u.table[s].answered[u.table[s].read];
end;

function waits_for_rows(s: Slot): boolean;
begin
  if !u.live[s] then
    return false;
  end;
  if u.table[s].op.kind != STORE then
    return false;
  end;
  return u.table[s].taken < u.table[s].op.rows;
end;

function slot_at(i: Slot): Slot;
begin
  return (u.oldest + i) % SLOTS;
end;

-- The matrix unit holds a store's rows until every load dispatched before
-- that store has been delivered, which is the most the contract allows.
function store_row_offered(): boolean;
var head: Slot;
    found: boolean;
begin
  found := false;
  for i: Slot do
    if !found & waits_for_rows(slot_at(i)) then
      head := slot_at(i);
      found := true;
    end;
  end;
  if !found then
    return false;
  end;
  for s: Slot do
    if u.live[s] then
      if u.table[s].op.kind = LOAD & older(s, head) then
        if u.table[s].delivered < u.table[s].op.rows then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function fence_live(): boolean;
begin
  for s: Slot do
    if is_fence(s) then
      return true;
    end;
  end;
  return false;
end;

function offered(shape: Shape): boolean;
var k: Shape;
begin
  if shape = SHAPES then
    return true;
  end;
  if u.count = SLOTS then
    return false;
  end;
  if shape < FENCE_SHAPES then
    if fence_live() then
      return false;
    end;
    if shape < FENCE_SHAPES - 1 then
      return FENCES;
    end;
    return ILLEGAL;
  end;
  k := shape - FENCE_SHAPES;
  if k < LOAD_SHAPES then
    return k < LEGAL_SHAPES | ILLEGAL;
  end;
  return k - LOAD_SHAPES < LEGAL_SHAPES | ILLEGAL;
end;

procedure legal_shape(k: 0..LEGAL_SHAPES-1; var op: Instruction);
var index: 0..LEGAL_SHAPES;
begin
  index := 0;
  for rows: 1..ROWS do
    for base: Line do
      for stride: Stride do
        if (rows > 1 | STRIDES > 2 | stride = 0) & base + (rows - 1) * stride <= LINES - 1 then
          if index = k then
            op.rows := rows;
            op.base := base;
            op.stride := stride;
          end;
          index := index + 1;
        end;
      end;
    end;
  end;
  assert index = LEGAL_SHAPES "LEGAL_SHAPES does not match LINES, STRIDES and ROWS";
end;

procedure decode(shape: 0..SHAPES-1; var op: Instruction);
var k: Shape;
    older_bits: 0..3;
    younger_bits: 0..3;
begin
  undefine op;
  if shape < FENCE_SHAPES then
    op.kind := FENCE;
    op.legal := shape < FENCE_SHAPES - 1;
    older_bits := 0;
    younger_bits := 0;
    if shape = 0 then
      older_bits := 2;
      younger_bits := 1;
    elsif shape = 1 then
      older_bits := 1;
      younger_bits := 2;
    elsif shape = 2 then
      older_bits := 3;
      younger_bits := 3;
    end;
    op.scope[OLDER_LOADS] := older_bits % 2 = 1;
    op.scope[OLDER_STORES] := older_bits / 2 = 1;
    op.scope[YOUNGER_LOADS] := younger_bits % 2 = 1;
    op.scope[YOUNGER_STORES] := younger_bits / 2 = 1;
    return;
  end;

  k := shape - FENCE_SHAPES;
  if k < LOAD_SHAPES then
    op.kind := LOAD;
  else
    op.kind := STORE;
    k := k - LOAD_SHAPES;
  end;
  if k < LEGAL_SHAPES then
    op.legal := true;
    legal_shape(k, op);
  else
    op.legal := false;
    op.rows := ROWS;
  end;
end;


startstate
begin
  undefine u;
  for s: Slot do
    u.live[s] := false;
  end;
  u.oldest := 0;
  u.count := 0;
  undefine l2;
  for l: Line do
    mem[l] := 0;
    program[l] := 0;
  end;
end;


-- L2 answers any outstanding request in any order. An answer fills the
-- input register, which the next clock edge empties, so at most one read
-- response and one acknowledgment arrive per cycle.
ruleset s: Slot; r: Row do
  rule "L2 read response"
    isundefined(u.rsp.slot) & !isundefined(l2[s][r].write) & !l2[s][r].write
  ==>
  begin
    u.rsp.slot := s;
    u.rsp.row := r;
    u.rsp.data := mem[l2[s][r].line];
    undefine l2[s][r];
  end;

  rule "L2 write acknowledgment"
    isundefined(u.ack.slot) & !isundefined(l2[s][r].write) & l2[s][r].write
  ==>
  begin
    u.ack.slot := s;
    u.ack.row := r;
    mem[l2[s][r].line] := l2[s][r].data;
    undefine l2[s][r];
  end;
end;


-- One core clock cycle. The arguments are what the neighbours drive in it:
-- an instruction on the dispatch pins (SHAPES for none), the two request
-- readies, mx_ld_ready and mx_st_valid. At most one fence is live, which is
-- enough at three slots.
ruleset shape: Shape; rd_ready: boolean; wr_ready: boolean; ld_ready: boolean; st_valid: boolean do
  rule "clock"
    (rd_ready -> !isundefined(u.ld_req.slot))
    & (wr_ready -> !isundefined(u.st_req.slot))
    & (ld_ready -> !isundefined(u.ld_out.slot))
    & offered(shape)
    & (st_valid -> store_row_offered())
  ==>
  var n: Unit;
      op: Instruction;
      busy: array [Bank] of boolean;
      s: Slot;
      r: Row;
      o: Slot;
      found: boolean;
      all: boolean;
  begin
    n := u;
    for b: Bank do
      busy[b] := false;
    end;

    -- completion registers clear their columns
    for c: Slot do
      if u.live[c] then
        n.table[c].pulse := false;
        if u.table[c].pulse then
          for x: Slot do
            if u.live[x] then
              n.table[x].row[c] := false;
            end;
          end;
        end;
      end;
    end;

    -- read response register: bank write and count
    if !isundefined(u.rsp.slot) then
      s := u.rsp.slot;
      r := u.rsp.row;
      assert is_access(s) "read response for a free slot";
      assert u.table[s].op.kind = LOAD & r < u.table[s].picked & !u.table[s].answered[r] "read response for a row that is not outstanding";
      busy[bank_of(r)] := true;
      n.table[s].buffer[r] := u.rsp.data;
      n.table[s].answered[r] := true;
      undefine n.rsp;
    end;

    -- write acknowledgment register: count
    if !isundefined(u.ack.slot) then
      s := u.ack.slot;
      r := u.ack.row;
      assert is_access(s) "write acknowledgment for a free slot";
      assert u.table[s].op.kind = STORE & r < u.table[s].picked & !u.table[s].answered[r] "write acknowledgment for a row that is not outstanding";
      n.table[s].answered[r] := true;
      undefine n.ack;
    end;

    -- completion of loads and stores
    for c: Slot do
      if is_access(c) then
        if !u.table[c].completed then
          all := true;
          for i: Row do
            if i < u.table[c].op.rows then
              if !n.table[c].answered[i] then
                all := false;
              end;
            end;
          end;
          if all then
            n.table[c].completed := true;
            n.table[c].pulse := true;
            if u.table[c].op.kind = STORE then
              undefine n.table[c].buffer;
            end;
          end;
        end;
      end;
    end;

    -- fences complete once their masked row is empty
    for c: Slot do
      if is_fence(c) then
        if !u.table[c].completed & masked_row_empty(c) then
          n.table[c].completed := true;
          n.table[c].pulse := true;
        end;
      end;
    end;

    -- load request channel
    if !isundefined(u.ld_req.slot) & rd_ready then
      l2_takes(false, u.ld_req);
      undefine n.ld_req;
    end;
    if isundefined(n.ld_req.slot) then
      found := false;
      for i: Slot do
        if !found & load_ready(slot_at(i)) then
          s := slot_at(i);
          found := true;
        end;
      end;
      if found then
        check_order(s);
        n.ld_req.slot := s;
        n.ld_req.row := u.table[s].picked;
        n.ld_req.line := line_of(u.table[s].op, u.table[s].picked);
        n.table[s].picked := u.table[s].picked + 1;
      end;
    end;

    -- store request channel, pick and drain read behind bank arbitration
    if !isundefined(u.st_req.slot) & wr_ready then
      l2_takes(true, u.st_req);
      undefine n.st_req;
    end;
    if isundefined(n.st_req.slot) then
      found := false;
      for i: Slot do
        if !found & store_ready(slot_at(i)) then
          s := slot_at(i);
          found := true;
        end;
      end;
      if found then
        r := u.table[s].picked;
        if !busy[bank_of(r)] then
          busy[bank_of(r)] := true;
          check_order(s);
          n.st_req.slot := s;
          n.st_req.row := r;
          n.st_req.line := line_of(u.table[s].op, r);
          n.st_req.data := u.table[s].buffer[r];
          assert u.table[s].buffer[r] = u.table[s].data[r] "store drains a row that is not its own";
          undefine n.table[s].buffer[r];
          undefine n.table[s].data[r];
          n.table[s].picked := r + 1;
        end;
      end;
    end;

    -- load row delivery, oldest deliverable load first
    if !isundefined(u.ld_out.slot) & ld_ready then
      s := u.ld_out.slot;
      r := u.ld_out.row;
      assert u.live[s] & u.table[s].op.kind = LOAD & r = u.table[s].delivered "load row delivered out of order";
      if u.table[s].op.legal then
        assert u.table[s].expect[r] = u.ld_out.data "load row holds a value that the ordering does not allow";
        undefine n.table[s].expect[r];
      else
        assert u.ld_out.data = 0 "illegal load delivers a row that is not zero";
      end;
      n.table[s].delivered := r + 1;
      if !u.table[s].op.legal & r + 1 = u.table[s].op.rows then
        n.table[s].completed := true;
        n.table[s].pulse := true;
      end;
      undefine n.ld_out;
    end;
    if isundefined(n.ld_out.slot) then
      found := false;
      for i: Slot do
        if !found & delivery_ready(slot_at(i)) then
          s := slot_at(i);
          found := true;
        end;
      end;
      if found then
        r := u.table[s].read;
        if !u.table[s].op.legal then
          n.ld_out.slot := s;
          n.ld_out.row := r;
          n.ld_out.data := 0;
          n.table[s].read := r + 1;
        elsif !busy[bank_of(r)] then
          busy[bank_of(r)] := true;
          n.ld_out.slot := s;
          n.ld_out.row := r;
          n.ld_out.data := u.table[s].buffer[r];
          undefine n.table[s].buffer[r];
          n.table[s].read := r + 1;
        end;
      end;
    end;

    -- store rows from the matrix unit, taken only when their bank is free
    if st_valid then
      found := false;
      for i: Slot do
        if !found & waits_for_rows(slot_at(i)) then
          s := slot_at(i);
          found := true;
        end;
      end;
      r := u.table[s].taken;
      if !u.table[s].op.legal then
        n.table[s].taken := r + 1;
        if r + 1 = u.table[s].op.rows then
          n.table[s].completed := true;
          n.table[s].pulse := true;
        end;
      elsif !busy[bank_of(r)] then
        busy[bank_of(r)] := true;
        n.table[s].buffer[r] := u.table[s].data[r];
        n.table[s].taken := r + 1;
      end;
    end;

    -- release in allocation order
    if u.count > 0 then
      o := u.oldest;
      if u.table[o].completed & (u.table[o].op.kind != LOAD | u.table[o].delivered = u.table[o].op.rows) then
        n.live[o] := false;
        undefine n.table[o];
        n.oldest := (o + 1) % SLOTS;
        n.count := n.count - 1;
      end;
    end;

    -- allocation with the set rule
    if shape != SHAPES then
      decode(shape, op);
      s := (u.oldest + u.count) % SLOTS;
      assert !u.live[s] "slot allocated while live";
      undefine n.table[s];
      n.table[s].op := op;
      n.table[s].completed := false;
      n.table[s].pulse := false;
      for x: Slot do
        n.table[s].row[x] := false;
      end;
      for x: Slot do
        if u.live[x] then
          if !u.table[x].completed | (!SET_MASKED & u.table[x].pulse) then
            if conflict(u.table[x].op, op) then
              n.table[s].row[x] := true;
            end;
            if op.kind = FENCE & in_scope(op, u.table[x].op) then
              n.table[s].row[x] := true;
            end;
          end;
          if u.table[x].op.kind = FENCE & covers(u.table[x].op, op) then
            for c: Slot do
              if u.table[x].row[c] & (!COPY_MASKED | !(u.live[c] & u.table[c].pulse)) then
                n.table[s].row[c] := true;
              end;
            end;
          end;
        end;
      end;

      for x: Slot do
        assert n.table[s].row[x] = ordered(x, op) "matrix row at allocation differs from the ordering rule";
      end;

      -- counters by kind
      if op.kind = LOAD then
        n.table[s].read := 0;
        n.table[s].delivered := 0;
      end;
      if op.kind = STORE then
        n.table[s].taken := 0;
      end;
      if op.kind != FENCE & op.legal then
        n.table[s].picked := 0;
        for i: Row do
          if i < op.rows then
            n.table[s].answered[i] := false;
          end;
        end;
      end;

      -- Expected load values and program order of memory. Every store row
      -- writes the complement of the value its line holds in program order,
      -- so a load that passes, or is passed by, a store sees the wrong value.
      -- The rows of a stride-0 store carry one value.
      if op.kind = LOAD & op.legal then
        for i: Row do
          if i < op.rows then
            n.table[s].expect[i] := program[line_of(op, i)];
          end;
        end;
      end;
      if op.kind = STORE & op.legal then
        for i: Row do
          if i < op.rows then
            n.table[s].data[i] := 1 - program[line_of(op, 0)];
            if op.stride != 0 then
              n.table[s].data[i] := 1 - program[line_of(op, i)];
            end;
          end;
        end;
        for i: Row do
          if i < op.rows then
            program[line_of(op, i)] := n.table[s].data[i];
          end;
        end;
      end;

      n.live[s] := true;
      n.count := n.count + 1;
    end;

    u := n;
  end;
end;


invariant "no matrix bit for a completed or free slot"
  forall b: Slot do row_is_current(b) end;
