-- Balmhorn-TOU store-to-load forwarding, one clock rule per core cycle

const
  SLOTS: 3;
  ROWS: 2;
  LINES: 2;

  -- Dispatch choices: three fence scopes, then three load shapes and three
  -- store shapes. Shape 0 is two rows at lines 0 and 1, shape 1 one row at
  -- line 0, and shape 2 two rows at line 0 with a stride of 0.
  FENCE_SHAPES: 3;
  ACCESS_SHAPES: 3;
  SHAPES: FENCE_SHAPES + 2 * ACCESS_SHAPES;

  -- Rules under test. The Makefile builds each variant by editing one of
  -- these lines, so keep them one per line.
  HOLD_UNTIL_TAKEN: true;
  HOLD_PER_LOAD: true;
  ROWS_IN_LEVEL: true;
  DECIDE_MASKED: true;
  FENCE_BLOCKS: true;
  CHECK_HOLD: true;

type
  Slot: 0..SLOTS-1;
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Line: 0..LINES-1;
  Stride: 0..1;
  Value: 0..1;
  Shape: 0..SHAPES;
  Kind: enum { LOAD, STORE, FENCE };
  ScopeBit: enum { OLDER_LOADS, OLDER_STORES, YOUNGER_LOADS, YOUNGER_STORES };

  Instruction: record
    kind: Kind;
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
    forwards: boolean;
    source: Slot;
    waits_rows: boolean;
    picked: RowCount;
    answered: array [Row] of boolean;
    taken: RowCount;
    read: RowCount;
    delivered: RowCount;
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

  -- a row read for mx_ld, waiting in its bank's read register
  Delivery: record
    slot: Slot;
    row: Row;
    data: Value;
    lost: boolean;
  end;

  Outstanding: record
    write: boolean;
    line: Line;
    data: Value;
  end;

  Unit: record
    live: array [Slot] of boolean;
    table: array [Slot] of Entry;
    rows_in: array [Slot] of boolean;
    held: array [Slot] of boolean;
    buffer: array [Slot] of array [Row] of Value;
    oldest: Slot;
    count: 0..SLOTS;
    rsp: Transfer;
    ack: Transfer;
    ld_req: Transfer;
    st_req: Transfer;
    queued: Delivery;
    ld_out: Delivery;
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

function slot_at(i: Slot): Slot;
begin
  return (u.oldest + i) % SLOTS;
end;

function is_access(s: Slot): boolean;
begin
  return u.live[s] & u.table[s].op.kind != FENCE;
end;

function is_fence(s: Slot): boolean;
begin
  return u.live[s] & u.table[s].op.kind = FENCE;
end;

function is_forwarding(s: Slot): boolean;
begin
  return is_access(s) & u.table[s].op.kind = LOAD & u.table[s].forwards;
end;

function line_of(op: Instruction; r: Row): Line;
begin
  return op.base + r * op.stride;
end;

function last_line(op: Instruction): Line;
begin
  return op.base + (op.rows - 1) * op.stride;
end;


-- Ordering rule of the interface

function conflict(a: Instruction; b: Instruction): boolean;
begin
  if a.kind = FENCE | b.kind = FENCE then
    return false;
  end;
  if a.kind = LOAD & b.kind = LOAD then
    return false;
  end;
  return !(last_line(a) < b.base | last_line(b) < a.base);
end;

function in_scope(f: Instruction; a: Instruction): boolean;
begin
  if a.kind = FENCE then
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
  if b.kind = LOAD then
    return f.scope[YOUNGER_LOADS];
  end;
  return f.scope[YOUNGER_STORES];
end;

function ordered_by_fence(a: Slot; b: Instruction): boolean;
begin
  if b.kind = FENCE & in_scope(b, u.table[a].op) then
    return true;
  end;
  for f: Slot do
    if is_fence(f) then
      if covers(u.table[f].op, b) & older(a, f) & in_scope(u.table[f].op, u.table[a].op) then
        return true;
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

function same_shape(a: Instruction; b: Instruction): boolean;
begin
  return a.rows = b.rows & a.base = b.base & a.stride = b.stride;
end;


-- Port-level checks

function ordered_by_live_fence(a: Slot; b: Slot): boolean;
begin
  for f: Slot do
    if is_fence(f) & older(f, b) & older(a, f) then
      if covers(u.table[f].op, u.table[b].op) & in_scope(u.table[f].op, u.table[a].op) then
        return true;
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

-- An answer has arrived once it is in the input register. A forwarding
-- load has nothing to arrive and is done once its completion is registered.
function done(a: Slot): boolean;
begin
  if is_forwarding(a) then
    return u.table[a].completed;
  end;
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

-- A request, or a forwarding load's read of its source, passes nothing that
-- the ordering rule puts ahead of it. The source is the one older store that
-- a forwarding load may pass.
procedure check_order(b: Slot);
begin
  for a: Slot do
    if is_access(a) & a != b then
      if older(a, b) & !done(a) then
        if u.table[a].op.kind = STORE | u.table[b].op.kind = STORE then
          if !(is_forwarding(b) & u.table[b].source = a) then
            assert !shares_line(a, b) "request passes an older access to the same line";
          end;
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
  l2[request.slot][request.row].write := write;
  l2[request.slot][request.row].line := request.line;
  if write then
    l2[request.slot][request.row].data := request.data;
  end;
end;

-- A forwarding load reads a row of its source only while the source still
-- holds the slot. Any later occupant is younger than the load.
function source_holds(s: Slot): boolean;
var source: Slot;
begin
  source := u.table[s].source;
  return u.live[source] & u.table[source].op.kind = STORE & older(source, s);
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
  if !is_access(s) | is_forwarding(s) then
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

-- A forwarding load's rows count as answered once its masked row is empty
-- and its source has all its rows in the buffer.
function source_ready(s: Slot): boolean;
begin
  if !masked_row_empty(s) then
    return false;
  end;
  if ROWS_IN_LEVEL then
    return u.rows_in[u.table[s].source];
  end;
  return !u.table[s].waits_rows;
end;

function delivery_ready(s: Slot): boolean;
begin
  if !is_access(s) then
    return false;
  end;
  if u.table[s].op.kind != LOAD then
    return false;
  end;
  if u.table[s].read = u.table[s].op.rows then
    return false;
  end;
  if u.table[s].forwards then
    return source_ready(s);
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
begin
  if shape = SHAPES then
    return true;
  end;
  if u.count = SLOTS then
    return false;
  end;
  if shape < FENCE_SHAPES then
    return !fence_live();
  end;
  return true;
end;

procedure decode(shape: 0..SHAPES-1; var op: Instruction);
var k: 0..ACCESS_SHAPES-1;
begin
  undefine op;
  if shape < FENCE_SHAPES then
    op.kind := FENCE;
    -- older stores and younger loads, older and younger loads, or older
    -- and younger stores
    op.scope[OLDER_LOADS] := shape = 1;
    op.scope[OLDER_STORES] := shape != 1;
    op.scope[YOUNGER_LOADS] := shape != 2;
    op.scope[YOUNGER_STORES] := shape = 2;
    return;
  end;
  if shape < FENCE_SHAPES + ACCESS_SHAPES then
    op.kind := LOAD;
    k := shape - FENCE_SHAPES;
  else
    op.kind := STORE;
    k := shape - FENCE_SHAPES - ACCESS_SHAPES;
  end;
  op.base := 0;
  if k = 0 then
    op.rows := 2;
    op.stride := 1;
  elsif k = 1 then
    op.rows := 1;
    op.stride := 1;
  else
    op.rows := 2;
    op.stride := 0;
  end;
end;

-- Youngest live older store that overlaps a new load, completed or not, or
-- SLOTS for none
function youngest_overlap(op: Instruction): 0..SLOTS;
var s: 0..SLOTS;
begin
  s := SLOTS;
  for i: Slot do
    if i < u.count then
      if u.table[slot_at(i)].op.kind = STORE & conflict(u.table[slot_at(i)].op, op) then
        s := slot_at(i);
      end;
    end;
  end;
  return s;
end;

-- Completion as the forwarding decision sees it. The correct decision uses
-- the set rule's mask, which includes a completion registered at the edge
-- before; the early reading misses that one.
function seen_completed(s: Slot): boolean;
begin
  if DECIDE_MASKED then
    return u.table[s].completed;
  end;
  return u.table[s].completed & !u.table[s].pulse;
end;

function fence_orders_after(source: Slot; op: Instruction): boolean;
begin
  for f: Slot do
    if is_fence(f) then
      if covers(u.table[f].op, op) & u.table[f].row[source] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A store's slot stays while a live load still needs rows from it
function hold(s: Slot): boolean;
begin
  if !HOLD_PER_LOAD then
    return u.held[s];
  end;
  for l: Slot do
    if is_forwarding(l) then
      if u.table[l].source = s then
        if HOLD_UNTIL_TAKEN then
          if u.table[l].delivered < u.table[l].op.rows then
            return true;
          end;
        else
          if u.table[l].read < u.table[l].op.rows then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;


startstate
begin
  undefine u;
  for s: Slot do
    u.live[s] := false;
    u.held[s] := false;
  end;
  u.oldest := 0;
  u.count := 0;
  undefine l2;
  for l: Line do
    mem[l] := 0;
    program[l] := 0;
  end;
end;


-- L2 answers any outstanding request in any order, at most one read
-- response and one acknowledgment per cycle.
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


-- One core cycle. The arguments are what the neighbours drive in it: an
-- instruction on the dispatch pins (SHAPES for none), the two request
-- readies, mx_ld_ready and mx_st_valid, and whether a read of another row
-- overwrites the bank read register of the row waiting for mx_ld.
ruleset shape: Shape; rd_ready: boolean; wr_ready: boolean; ld_ready: boolean;
        st_valid: boolean; lose: boolean do
  rule "clock"
    (rd_ready -> !isundefined(u.ld_req.slot))
    & (wr_ready -> !isundefined(u.st_req.slot))
    & (ld_ready -> !isundefined(u.ld_out.slot))
    & (lose -> (!isundefined(u.queued.slot) & !u.queued.lost & !isundefined(u.ld_out.slot) & !ld_ready))
    & offered(shape)
    & (st_valid -> store_row_offered())
  ==>
  var n: Unit;
      op: Instruction;
      s: Slot;
      r: Row;
      o: Slot;
      found: boolean;
      all: boolean;
      source: Slot;
      candidate: 0..SLOTS;
  begin
    n := u;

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

    -- answer registers
    if !isundefined(u.rsp.slot) then
      s := u.rsp.slot;
      r := u.rsp.row;
      assert is_access(s) & u.table[s].op.kind = LOAD & !u.table[s].forwards
             & r < u.table[s].picked & !u.table[s].answered[r] "read response for a row that is not outstanding";
      n.buffer[s][r] := u.rsp.data;
      n.table[s].answered[r] := true;
      undefine n.rsp;
    end;
    if !isundefined(u.ack.slot) then
      s := u.ack.slot;
      r := u.ack.row;
      assert is_access(s) & u.table[s].op.kind = STORE
             & r < u.table[s].picked & !u.table[s].answered[r] "write acknowledgment for a row that is not outstanding";
      n.table[s].answered[r] := true;
      undefine n.ack;
    end;

    -- completion of loads that read L2, and of stores
    for c: Slot do
      if is_access(c) & !is_forwarding(c) & !u.table[c].completed then
        all := true;
        for i: Row do
          if i < u.table[c].op.rows & !n.table[c].answered[i] then
            all := false;
          end;
        end;
        if all then
          n.table[c].completed := true;
          n.table[c].pulse := true;
        end;
      end;
    end;

    -- fences complete once their masked row is empty
    for c: Slot do
      if is_fence(c) & !u.table[c].completed & masked_row_empty(c) then
        n.table[c].completed := true;
        n.table[c].pulse := true;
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

    -- store request channel with its drain read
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
        check_order(s);
        n.st_req.slot := s;
        n.st_req.row := r;
        n.st_req.line := line_of(u.table[s].op, r);
        n.st_req.data := u.buffer[s][r];
        n.table[s].picked := r + 1;
      end;
    end;

    -- load row taken on mx_ld
    if !isundefined(u.ld_out.slot) & ld_ready then
      s := u.ld_out.slot;
      r := u.ld_out.row;
      assert is_access(s) & u.table[s].op.kind = LOAD & r = u.table[s].delivered "load row delivered out of order";
      assert !isundefined(u.ld_out.data) "load row read from a slot its store no longer holds";
      if u.table[s].forwards then
        assert u.ld_out.data = u.table[s].expect[r] "forwarded row is not its store's row";
      else
        assert u.ld_out.data = u.table[s].expect[r] "load row holds a value that the ordering does not allow";
        undefine n.buffer[s][r];
      end;
      undefine n.table[s].expect[r];
      n.table[s].delivered := r + 1;
      if u.table[s].forwards & !HOLD_PER_LOAD & r + 1 = u.table[s].op.rows & HOLD_UNTIL_TAKEN then
        n.held[u.table[s].source] := false;
      end;
      undefine n.ld_out;
    end;

    -- The waiting row moves to the output register when it is free. A lost
    -- row is read again once the output register is empty.
    if !isundefined(u.queued.slot) then
      if u.queued.lost then
        if isundefined(n.ld_out.slot) then
          s := u.queued.slot;
          r := u.queued.row;
          if u.table[s].forwards then
            source := u.table[s].source;
            if CHECK_HOLD then
              assert source_holds(s) "forwarded row read from a slot its store no longer holds";
            end;
            if isundefined(u.buffer[source][r]) then
              undefine n.queued.data;
            else
              n.queued.data := u.buffer[source][r];
            end;
          else
            n.queued.data := u.buffer[s][r];
          end;
          n.queued.lost := false;
        end;
      elsif isundefined(n.ld_out.slot) then
        n.ld_out := u.queued;
        undefine n.queued;
      elsif lose then
        n.queued.lost := true;
        undefine n.queued.data;
      end;
    end;

    -- delivery read, oldest load with a deliverable row first
    if isundefined(n.queued.slot) then
      found := false;
      for i: Slot do
        if !found & delivery_ready(slot_at(i)) then
          s := slot_at(i);
          found := true;
        end;
      end;
      if found then
        r := u.table[s].read;
        n.queued.slot := s;
        n.queued.row := r;
        n.queued.lost := false;
        if u.table[s].forwards then
          check_order(s);
          source := u.table[s].source;
          if CHECK_HOLD then
            assert source_holds(s) "forwarded row read from a slot its store no longer holds";
          end;
          if isundefined(u.buffer[source][r]) then
            undefine n.queued.data;
          else
            n.queued.data := u.buffer[source][r];
          end;
          if r + 1 = u.table[s].op.rows then
            n.table[s].completed := true;
            n.table[s].pulse := true;
            if !HOLD_PER_LOAD & !HOLD_UNTIL_TAKEN then
              n.held[source] := false;
            end;
          end;
        else
          n.queued.data := u.buffer[s][r];
        end;
        n.table[s].read := r + 1;
      end;
    end;

    -- store rows from the matrix unit fill the oldest store that waits
    if st_valid then
      found := false;
      for i: Slot do
        if !found & waits_for_rows(slot_at(i)) then
          s := slot_at(i);
          found := true;
        end;
      end;
      r := u.table[s].taken;
      n.buffer[s][r] := u.table[s].data[r];
      undefine n.table[s].data[r];
      n.table[s].taken := r + 1;
      if r + 1 = u.table[s].op.rows then
        n.rows_in[s] := true;
        for l: Slot do
          if is_forwarding(l) & u.table[l].source = s then
            n.table[l].waits_rows := false;
          end;
        end;
      end;
    end;

    -- release in allocation order, unless a forwarding load holds the slot
    if u.count > 0 then
      o := u.oldest;
      if u.table[o].completed & (u.table[o].op.kind != LOAD | u.table[o].delivered = u.table[o].op.rows) & !hold(o) then
        n.live[o] := false;
        undefine n.table[o];
        undefine n.buffer[o];
        n.rows_in[o] := false;
        n.held[o] := false;
        n.oldest := (o + 1) % SLOTS;
        n.count := n.count - 1;
      end;
    end;

    -- allocation with the set rule and the forwarding decision
    if shape != SHAPES then
      decode(shape, op);
      s := (u.oldest + u.count) % SLOTS;
      assert !u.live[s] "slot allocated while live";
      for l: Slot do
        if is_forwarding(l) & u.table[l].source = s & u.table[l].delivered < u.table[l].op.rows then
          assert !CHECK_HOLD "slot allocated while a load still takes rows from it";
        end;
      end;
      undefine n.table[s];
      n.table[s].op := op;
      n.table[s].completed := false;
      n.table[s].pulse := false;
      n.table[s].forwards := false;
      n.rows_in[s] := false;

      if op.kind = LOAD & op.stride != 0 then
        candidate := youngest_overlap(op);
        if candidate != SLOTS then
          source := candidate;
          if same_shape(u.table[source].op, op) & !seen_completed(source)
             & !(FENCE_BLOCKS & fence_orders_after(source, op)) then
            n.table[s].forwards := true;
            n.table[s].source := source;
            if !HOLD_PER_LOAD then
              n.held[source] := true;
            end;
            if !ROWS_IN_LEVEL then
              n.table[s].waits_rows := true;
            end;
          end;
        end;
      end;

      for x: Slot do
        n.table[s].row[x] := false;
      end;
      for x: Slot do
        if u.live[x] then
          if !u.table[x].completed then
            if conflict(u.table[x].op, op) then
              n.table[s].row[x] := true;
            end;
            if op.kind = FENCE & in_scope(op, u.table[x].op) then
              n.table[s].row[x] := true;
            end;
          end;
          if u.table[x].op.kind = FENCE & covers(u.table[x].op, op) then
            for c: Slot do
              if u.table[x].row[c] & !(u.live[c] & u.table[c].pulse) then
                n.table[s].row[c] := true;
              end;
            end;
          end;
        end;
      end;

      -- the source's rows are waited for apart from the matrix
      if n.table[s].forwards then
        n.table[s].row[n.table[s].source] := false;
      end;

      for x: Slot do
        if !(n.table[s].forwards & x = n.table[s].source) then
          assert n.table[s].row[x] = ordered(x, op) "matrix row at allocation differs from the ordering rule";
        end;
      end;

      -- counters by kind
      if op.kind = LOAD then
        n.table[s].read := 0;
        n.table[s].delivered := 0;
      end;
      if op.kind = STORE then
        n.table[s].taken := 0;
      end;
      if op.kind != FENCE then
        n.table[s].picked := 0;
        for i: Row do
          if i < op.rows then
            n.table[s].answered[i] := false;
          end;
        end;
      end;

      -- Expected load values and program order of memory. Every store row
      -- writes the complement of the value its line holds in program order.
      -- The rows of a stride-0 store carry one value.
      if op.kind = LOAD then
        for i: Row do
          if i < op.rows then
            n.table[s].expect[i] := program[line_of(op, i)];
          end;
        end;
      end;
      if op.kind = STORE then
        for i: Row do
          if i < op.rows then
            n.table[s].data[i] := 1 - program[line_of(op, i)];
            if op.stride = 0 then
              n.table[s].data[i] := 1 - program[op.base];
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


invariant "forwarding load names a live older store"
  forall l: Slot do
    is_forwarding(l) & u.table[l].delivered < u.table[l].op.rows -> source_holds(l) | !CHECK_HOLD
  end;
