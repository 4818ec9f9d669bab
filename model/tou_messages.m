-- Balmhorn-TOU slot protocol at the ports, one atomic step per transfer

const
  SLOTS: 3;
  ROWS: 2;
  LINES: 2;
  STRIDES: 2;
  QUEUE: 2 * SLOTS;

  -- Variant switches. The Makefile builds each variant by editing one of
  -- these lines, so keep them one per line.
  QUIET_DRAINS_L2: true;
  MX_RESETS_WITH_CORE: true;
  STORE_ROWS_WAIT_OLDER_LOADS: true;
  FENCES_CUMULATIVE: true;
  SIDE_BY_SIDE_NEEDS_BASES: true;

type
  Slot: 0..SLOTS-1;
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Line: 0..LINES-1;
  LineValue: 0..LINES-1 + (ROWS-1) * (STRIDES-1);
  Stride: 0..STRIDES-1;
  Kind: enum { LOAD, STORE, FENCE };
  Phase: enum { RUN, IN_RESET, QUIET };
  ScopeBit: enum { OLDER_LOADS, OLDER_STORES, YOUNGER_LOADS, YOUNGER_STORES };

  Entry: record
    kind: Kind;
    legal: boolean;
    rows: RowCount;
    base: Line;
    stride: Stride;
    scope: array [ScopeBit] of boolean;
    waits: array [Slot] of boolean;
    requested: RowCount;
    answered: array [Row] of boolean;
    filled: RowCount;
    delivered: RowCount;
    complete: boolean;
  end;

  -- Generation bits are kept relative to the slot's own bit, which toggles
  -- at allocation, so that states differing only in absolute bits merge.
  Request: record
    write: boolean;
    same_gen: boolean;
    line: Line;
  end;

  PendingStore: record
    slot: Slot;
    same_gen: boolean;
    rows: RowCount;
    sent: RowCount;
    stale: boolean;
  end;

var
  phase: Phase;
  resets_left: 0..1;
  live: array [Slot] of boolean;
  table: array [Slot] of Entry;
  oldest: Slot;
  count: 0..SLOTS;
  l2: array [Slot] of array [Row] of Request;
  l2_old: array [Slot] of array [Row] of Request;
  mx: array [0..QUEUE-1] of PendingStore;
  mx_count: 0..QUEUE;


-- Ages and shapes

function older(a: Slot; b: Slot): boolean;
begin
  return (a + SLOTS - oldest) % SLOTS < (b + SLOTS - oldest) % SLOTS;
end;

function is_access(s: Slot): boolean;
begin
  return live[s] & table[s].kind != FENCE & table[s].legal;
end;

function line_of(s: Slot; r: Row): LineValue;
begin
  return table[s].base + r * table[s].stride;
end;

function last_line(s: Slot): LineValue;
begin
  return table[s].base + (table[s].rows - 1) * table[s].stride;
end;


-- Ordering rule

function shares_line(a: Slot; b: Slot): boolean;
begin
  for ra: Row do
    for rb: Row do
      if ra < table[a].rows & rb < table[b].rows then
        if line_of(a, ra) = line_of(b, rb) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function power_of_two(x: 0..STRIDES): boolean;
begin
  return x = 2 | x = 4 | x = 8 | x = 16;
end;

-- Span overlap, except for tiles that lie side by side with one power-of-two
-- stride. Two loads never conflict.
function conflict(a: Slot; b: Slot): boolean;
begin
  if !is_access(a) | !is_access(b) then
    return false;
  end;
  if table[a].kind = LOAD & table[b].kind = LOAD then
    return false;
  end;
  if last_line(a) < table[b].base | last_line(b) < table[a].base then
    return false;
  end;
  if table[a].stride = table[b].stride & power_of_two(table[a].stride) then
    if table[a].base % table[a].stride != table[b].base % table[b].stride | !SIDE_BY_SIDE_NEEDS_BASES then
      return false;
    end;
  end;
  return true;
end;

function in_scope(f: Slot; a: Slot): boolean;
begin
  if !is_access(a) then
    return false;
  end;
  if table[a].kind = LOAD then
    return table[f].scope[OLDER_LOADS];
  end;
  return table[f].scope[OLDER_STORES];
end;

function covers(f: Slot; b: Slot): boolean;
begin
  if table[b].kind = FENCE then
    return true;
  end;
  if !table[b].legal then
    return false;
  end;
  if table[b].kind = LOAD then
    return table[f].scope[YOUNGER_LOADS];
  end;
  return table[f].scope[YOUNGER_STORES];
end;

function is_fence(s: Slot): boolean;
begin
  return live[s] & table[s].kind = FENCE;
end;

-- Written from the interface document, independently of the row copy that
-- the unit does at allocation
function ordered_by_fence(a: Slot; b: Slot): boolean;
begin
  if table[b].kind = FENCE then
    if in_scope(b, a) then
      return true;
    end;
  end;
  for f: Slot do
    if is_fence(f) & older(f, b) then
      if covers(f, b) then
        for f1: Slot do
          if is_fence(f1) & (f1 = f | (FENCES_CUMULATIVE & older(f1, f))) then
            if older(a, f1) & in_scope(f1, a) then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function ordered(a: Slot; b: Slot): boolean;
begin
  if !live[a] | a = b | !older(a, b) then
    return false;
  end;
  if table[a].complete then
    return false;
  end;
  return conflict(a, b) | ordered_by_fence(a, b);
end;


-- Table updates

procedure complete(s: Slot);
begin
  table[s].complete := true;
  for e: Slot do
    if live[e] then
      table[e].waits[s] := false;
    end;
  end;
end;

function no_waits(s: Slot): boolean;
begin
  for e: Slot do
    if table[s].waits[e] then
      return false;
    end;
  end;
  return true;
end;

-- Fences complete as soon as their row is empty. Nothing waits on a fence,
-- so one pass is enough.
procedure settle();
begin
  for s: Slot do
    if is_fence(s) then
      if !table[s].complete & no_waits(s) then
        complete(s);
      end;
    end;
  end;
end;

procedure allocate(kind: Kind; legal: boolean; rows: RowCount; base: Line; stride: Stride; scope_bits: 0..15);
var s: Slot;
    bits: 0..15;
begin
  s := (oldest + count) % SLOTS;
  assert !live[s] "slot allocated while live";
  live[s] := true;
  for r: Row do
    if !isundefined(l2[s][r].write) then
      l2[s][r].same_gen := !l2[s][r].same_gen;
    end;
    if !isundefined(l2_old[s][r].write) then
      l2_old[s][r].same_gen := !l2_old[s][r].same_gen;
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < mx_count then
      if mx[i].slot = s then
        mx[i].same_gen := !mx[i].same_gen;
      end;
    end;
  end;
  count := count + 1;
  undefine table[s];
  table[s].kind := kind;
  table[s].legal := legal;
  table[s].complete := false;

  -- fields by kind
  if kind = FENCE then
    bits := scope_bits;
    for b: ScopeBit do
      table[s].scope[b] := bits % 2 = 1;
      bits := bits / 2;
    end;
  else
    table[s].rows := rows;
    if legal then
      table[s].base := base;
      table[s].stride := stride;
    end;
  end;
  if kind = LOAD then
    table[s].delivered := 0;
  end;
  if kind = STORE then
    table[s].filled := 0;
  end;
  if kind != FENCE & legal then
    table[s].requested := 0;
    for r: Row do
      if r < rows then
        table[s].answered[r] := false;
      end;
    end;
  end;

  -- matrix row, with the copy of every covering fence
  for e: Slot do
    table[s].waits[e] := false;
  end;
  for e: Slot do
    if live[e] & e != s then
      if !table[e].complete then
        if conflict(e, s) then
          table[s].waits[e] := true;
        end;
        if kind = FENCE & in_scope(s, e) then
          table[s].waits[e] := true;
        end;
      end;
      if table[e].kind = FENCE then
        if covers(e, s) then
          for c: Slot do
            if table[e].waits[c] then
              table[s].waits[c] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- the matrix unit owes the rows of every store
  if kind = STORE then
    mx[mx_count].slot := s;
    mx[mx_count].same_gen := true;
    mx[mx_count].rows := rows;
    mx[mx_count].sent := 0;
    mx[mx_count].stale := false;
    mx_count := mx_count + 1;
  end;

  settle();
end;

procedure pop_store_queue();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < mx_count then
      mx[i] := mx[i + 1];
    end;
  end;
  mx_count := mx_count - 1;
  undefine mx[mx_count];
end;


-- Checks at an L2 request

procedure check_order(b: Slot);
begin
  for a: Slot do
    if is_access(a) & a != b then
      if older(a, b) & !table[a].complete then
        if table[a].kind = STORE | table[b].kind = STORE then
          assert !shares_line(a, b) "request passes an older access to the same line";
        end;
        assert !ordered_by_fence(a, b) "request passes a predecessor of a covering fence";
      end;
    end;
  end;
end;

procedure check_l2_outstanding(write: boolean; s: Slot; line: Line);
begin
  for q: Slot do
    for r: Row do
      if !isundefined(l2_old[q][r].write) then
        if l2_old[q][r].line = line & (write | l2_old[q][r].write) then
          error "write and another request to one line outstanding at L2";
        end;
      end;
      if !isundefined(l2[q][r].write) then
        if l2[q][r].line = line & (write | l2[q][r].write) then
          assert write & l2[q][r].write & q = s "write and another request to one line outstanding at L2";
        end;
      end;
    end;
  end;
end;


-- Answers from L2

procedure receive(s: Slot; r: Row; same_gen: boolean; write: boolean; old: boolean);
var expected: boolean;
    all: boolean;
begin
  expected := false;
  if live[s] then
    if same_gen & table[s].legal & table[s].kind != FENCE & (table[s].kind = STORE) = write then
      if r < table[s].requested then
        expected := !table[s].answered[r];
      end;
    end;
  end;

  if !expected then
    assert old "answer to an outstanding request was dropped";
    return;
  end;

  assert !old "answer to a request from before the core reset was taken";
  table[s].answered[r] := true;
  all := true;
  for i: Row do
    if i < table[s].rows then
      if !table[s].answered[i] then
        all := false;
      end;
    end;
  end;
  if all then
    complete(s);
    settle();
  end;
end;


-- Ports

procedure core_reset();
begin
  phase := IN_RESET;
  resets_left := 0;
  for s: Slot do
    live[s] := false;
    undefine table[s];
    for r: Row do
      l2_old[s][r] := l2[s][r];
      undefine l2[s][r];
    end;
  end;
  oldest := 0;
  count := 0;
  if MX_RESETS_WITH_CORE then
    undefine mx;
    mx_count := 0;
  else
    for i: 0..QUEUE-1 do
      if i < mx_count then
        mx[i].stale := true;
      end;
    end;
  end;
end;

function oldest_waiting_store(): Slot;
var s: Slot;
begin
  for i: Slot do
    s := (oldest + i) % SLOTS;
    if live[s] then
      if table[s].kind = STORE then
        if table[s].filled < table[s].rows then
          return s;
        end;
      end;
    end;
  end;
  return oldest;
end;

function store_waits(): boolean;
begin
  for s: Slot do
    if live[s] then
      if table[s].kind = STORE then
        if table[s].filled < table[s].rows then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Under the contract the matrix unit may hold a store's rows until every
-- load dispatched before that store has been delivered, and it does.
function store_rows_offered(): boolean;
begin
  if mx_count = 0 then
    return false;
  end;
  if mx[0].stale then
    return true;
  end;
  for s: Slot do
    if live[s] then
      if table[s].kind = LOAD & (older(s, mx[0].slot) | !STORE_ROWS_WAIT_OLDER_LOADS) then
        if table[s].delivered < table[s].rows then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function releasable(): boolean;
begin
  if count = 0 then
    return false;
  end;
  if !table[oldest].complete then
    return false;
  end;
  if table[oldest].kind = LOAD then
    return table[oldest].delivered = table[oldest].rows;
  end;
  return true;
end;

function deliverable(s: Slot): boolean;
begin
  if !live[s] then
    return false;
  end;
  if table[s].kind != LOAD then
    return false;
  end;
  if table[s].delivered = table[s].rows then
    return false;
  end;
  if !table[s].legal then
    return true;
  end;
  return table[s].answered[table[s].delivered];
end;


startstate
begin
  phase := RUN;
  resets_left := 1;
  for s: Slot do
    live[s] := false;
  end;
  undefine table;
  oldest := 0;
  count := 0;
  undefine l2;
  undefine l2_old;
  undefine mx;
  mx_count := 0;
end;


-- Dispatch. Op 3 is a fence with an empty scope that is reported as illegal.
ruleset kind: Kind; legal: boolean; rows: 1..ROWS; base: Line; stride: Stride; scope_bits: 0..15 do
  rule "dispatch"
    phase = RUN & count < SLOTS
    & (kind = FENCE -> rows = 1 & base = 0 & stride = 0)
    & (kind = FENCE & !legal -> scope_bits = 0)
    & (kind != FENCE -> scope_bits = 0)
    & (kind != FENCE & !legal -> base = 0 & stride = 0)
    & (rows = 1 & STRIDES <= 2 -> stride = 0)
  ==>
  var fits: boolean;
  begin
    fits := base + (rows - 1) * stride <= LINES - 1;
    if kind != FENCE & legal & !fits then
      allocate(kind, false, rows, 0, 0, 0);
    else
      allocate(kind, legal, rows, base, stride, scope_bits);
    end;
  end;
end;

rule "store row from the matrix unit"
  phase = RUN & store_rows_offered() & store_waits()
==>
var s: Slot;
begin
  s := oldest_waiting_store();
  assert !mx[0].stale & mx[0].slot = s & mx[0].same_gen "store row taken by another store's slot";
  table[s].filled := table[s].filled + 1;
  mx[0].sent := mx[0].sent + 1;
  if mx[0].sent = mx[0].rows then
    pop_store_queue();
  end;
  if !table[s].legal & table[s].filled = table[s].rows then
    complete(s);
    settle();
  end;
end;

ruleset s: Slot do
  rule "L2 read request"
    phase = RUN & live[s] & table[s].kind = LOAD & table[s].legal
    & table[s].requested < table[s].rows & no_waits(s)
  ==>
  var r: Row;
  begin
    r := table[s].requested;
    check_order(s);
    check_l2_outstanding(false, s, line_of(s, r));
    assert isundefined(l2[s][r].write) "tag of an outstanding request reused";
    l2[s][r].write := false;
    l2[s][r].same_gen := true;
    l2[s][r].line := line_of(s, r);
    table[s].requested := r + 1;
  end;

  rule "L2 write request"
    phase = RUN & live[s] & table[s].kind = STORE & table[s].legal
    & table[s].requested < table[s].filled & no_waits(s)
  ==>
  var r: Row;
  begin
    r := table[s].requested;
    check_order(s);
    check_l2_outstanding(true, s, line_of(s, r));
    assert isundefined(l2[s][r].write) "tag of an outstanding request reused";
    l2[s][r].write := true;
    l2[s][r].same_gen := true;
    l2[s][r].line := line_of(s, r);
    table[s].requested := r + 1;
  end;
end;

-- L2 answers in any order
ruleset s: Slot; r: Row; old: boolean do
  rule "L2 answer"
    (old & !isundefined(l2_old[s][r].write)) | (!old & !isundefined(l2[s][r].write))
  ==>
  var q: Request;
  begin
    if old then
      q := l2_old[s][r];
      undefine l2_old[s][r];
    else
      q := l2[s][r];
      undefine l2[s][r];
    end;
    if phase != IN_RESET then
      receive(s, r, q.same_gen, q.write, old);
    end;
  end;
end;

rule "load row to the matrix unit"
  phase = RUN & exists s: Slot do deliverable(s) end
==>
var s: Slot;
    found: boolean;
begin
  found := false;
  for i: Slot do
    if !found & deliverable((oldest + i) % SLOTS) then
      s := (oldest + i) % SLOTS;
      found := true;
    end;
  end;
  table[s].delivered := table[s].delivered + 1;
  if !table[s].legal & table[s].delivered = table[s].rows then
    complete(s);
    settle();
  end;
end;

rule "release"
  phase = RUN & releasable()
==>
begin
  live[oldest] := false;
  undefine table[oldest];
  oldest := (oldest + 1) % SLOTS;
  count := count - 1;
end;

rule "core reset asserted"
  phase = RUN & resets_left > 0
==>
begin
  core_reset();
end;

rule "core reset released"
  phase = IN_RESET
==>
begin
  phase := QUIET;
end;

rule "quiet window ends"
  phase = QUIET
  & (QUIET_DRAINS_L2 -> forall s: Slot do forall r: Row do isundefined(l2_old[s][r].write) end end)
==>
begin
  phase := RUN;
end;


function row_matches_rule(b: Slot): boolean;
begin
  if !live[b] then
    return true;
  end;
  for a: Slot do
    if table[b].waits[a] != ordered(a, b) then
      return false;
    end;
  end;
  return true;
end;

invariant "matrix rows equal the ordering rule"
  forall b: Slot do row_matches_rule(b) end;
