-- Engine and bank pipelines

const
  BANKS: 2;
  INDEXES: 2;
  BUFFERS: 4;
  GENERATIONS: 4;
  CONNECTIONS: 2;
  PREFETCH_DEPTH: 2;
  CLAIM_DEPTH: 2;
  CREDIT_DEPTH: 1;

  -- Connections below this keep a high-water mark. The others leave H and
  -- below undefined, which keeps the engine run within its time limit.
  MARKED: 1;

  -- Run the engine pipeline with an atomic bank, instead of the banks with an
  -- atomic engine
  ENGINE_RUN: false;

  -- Forwarding paths that the failure runs switch off one at a time
  FORWARD_TAIL: true;
  FORWARD_WRITE_STAGE: true;
  FORWARD_WRITE_IN_FLIGHT: true;
  CLAIMS_FIRST: true;
  GLOBAL_ORDER: true;
  FORWARD_RECORD_WRITE: true;
  FORWARD_RECORD_FLIGHT: true;
  FORWARD_LINK_WRITE: true;
  FORWARD_LINK_FLIGHT: true;
  FORWARD_HIGH_WATER: true;

  -- Compare every decide stage input with the reference. The failure runs
  -- switch it off to show which property catches the fault.
  CHECK_DECIDE_INPUT: true;

-- include common.m

type
  BankNumber: 0..BANKS-1;
  Index: 0..INDEXES-1;
  ListLength: 0..INDEXES;

  -- Link holds the next free index while FREE and the owner while GRANTED
  OwnerRecord: record
    state: OwnerState;
    generation: Generation;
    link: 0..1;
  end;

  OpKind: enum { CLAIM_OP, RETURN_OP, POP_OP };

  Operation: record
    kind: OpKind;
    index: Index;
    generation: Generation;
    connection: Connection;
  end;

  Write: record
    address: Index;
    data: OwnerRecord;
  end;

  Bank: record
    ram: array [Index] of OwnerRecord;
    head: Index;
    tail: Index;
    tail_generation: Generation;
    count: ListLength;
    offer_valid: boolean;
    offer: Handle;

    -- Decide stage: the operation and the RAM data it read
    decide_valid: boolean;
    decide: Operation;
    read_data: OwnerRecord;

    -- Write stage and the write of the cycle before
    write_valid: boolean;
    write: Write;
    flight_valid: boolean;
    flight: Write;

    free_count: 0..INDEXES;
    inflight_count: 0..INDEXES;
  end;

  Verdict: enum { ACCEPTED, NOT_GRANTED, STALE };

  Outstanding: 0..WINDOW_MAX;

  -- H - O wraps like its 15-bit register, so a stale value shows as wrong
  -- instead of leaving the range
  Margin: 0..MODULUS-1;

  ConnectionRecord: record
    expected: Sequence;
    limit: Sequence;
    outstanding: Outstanding;
    window: Window;
    pending: boolean;
    high_water: Outstanding;
    below: boolean;
  end;

  EngineOpKind: enum { DATA_OP, SYNC_OP, CREDIT_OP, TRANSMIT_OP, CONFIGURE_OP,
                       READ_CLEAR_OP, CLEAR_STEP_OP };

  EngineOp: record
    kind: EngineOpKind;
    connection: Connection;
    sequence: Sequence;
    window: Window;
  end;

  RecordWrite: record
    address: Connection;
    data: ConnectionRecord;
    margin: Margin;
  end;

  LinkWrite: record
    address: Connection;
    data: Connection;
  end;

  Engine: record
    ram: array [Connection] of ConnectionRecord;
    link: array [Connection] of Connection;
    head: Connection;
    tail: Connection;
    length: 0..CONNECTIONS;
    prefetched: boolean;

    -- The decide stage reads the RAM as it was at the issue edge. That is
    -- the RAM now, unless a write landed on the same edge.
    decide_valid: boolean;
    decide: EngineOp;
    read_collided: boolean;
    link_collided: boolean;

    -- H - O prepared with the read, and the RAM word's below bit for the
    -- run without high-water forwarding
    read_margin: Margin;
    stored_below: boolean;

    write_valid: boolean;
    write: RecordWrite;
    link_write_valid: boolean;
    link_write: LinkWrite;
  end;

  Sender: record
    next: Sequence;
    limit: Sequence;
  end;

  EngineResponse: enum { GRANT, RETRY, DROP, NO_RESPONSE };

var
  bank: array [BankNumber] of Bank;
  order: array [Buffer] of BankNumber;
  order_length: 0..BUFFERS;
  prefetch: array [0..PREFETCH_DEPTH-1] of Handle;
  prefetch_length: 0..PREFETCH_DEPTH;
  claims: array [0..CLAIM_DEPTH-1] of Operation;
  claims_length: 0..CLAIM_DEPTH;
  claim_bank: array [0..CLAIM_DEPTH-1] of BankNumber;
  credits: array [BankNumber] of array [0..CREDIT_DEPTH-1] of Connection;
  credits_length: array [BankNumber] of 0..CREDIT_DEPTH;
  held: array [Buffer] of boolean;
  last_return: Handle;
  stale: Handle;

  -- Reference state, changed when an operation decides
  reference: array [Buffer] of OwnerRecord;
  reference_free: array [BankNumber] of array [Index] of Index;
  reference_length: array [BankNumber] of ListLength;
  reference_order: array [Buffer] of Buffer;
  reference_order_length: 0..BUFFERS;
  outstanding: array [Connection] of 0..BUFFERS;

  -- Engine run
  engine: Engine;
  sender: array [Connection] of Sender;
  held_segment: EngineOp;
  granted: array [Connection] of Outstanding;
  credit_waiting: array [Connection] of Outstanding;
  reference_record: array [Connection] of ConnectionRecord;
  reference_queue: array [0..CONNECTIONS-1] of Connection;
  reference_queue_length: 0..CONNECTIONS;

-- Buffer numbering

function buffer_of(k: BankNumber; i: Index): Buffer;
begin
  return i * BANKS + k;
end;

function bank_of(b: Buffer): BankNumber;
begin
  return b % BANKS;
end;

function index_of(b: Buffer): Index;
begin
  return b / BANKS;
end;

-- Reference free order

procedure reference_push(b: Buffer);
begin
  alias k: bank_of(b) do
    reference_free[k][reference_length[k]] := index_of(b);
    reference_length[k] := reference_length[k] + 1;
  endalias;
  reference_order[reference_order_length] := b;
  reference_order_length := reference_order_length + 1;
end;

procedure reference_pop(k: BankNumber; i: Index);
begin
  assert reference_length[k] > 0 & reference_free[k][0] = i "pop out of bank free order";
  for j: Index do
    if j + 1 < reference_length[k] then
      reference_free[k][j] := reference_free[k][j + 1];
    endif;
  endfor;
  reference_length[k] := reference_length[k] - 1;
  undefine reference_free[k][reference_length[k]];
end;

procedure reference_take(b: Buffer);
begin
  assert reference_order_length > 0 & reference_order[0] = b
    "buffer reused out of global free order";
  for j: Buffer do
    if j + 1 < reference_order_length then
      reference_order[j] := reference_order[j + 1];
    endif;
  endfor;
  reference_order_length := reference_order_length - 1;
  undefine reference_order[reference_order_length];
end;

-- Record forwarding into the decide stage

function forwarded(k: BankNumber): OwnerRecord;
var r: OwnerRecord;
begin
  alias x: bank[k] do
    if FORWARD_TAIL & x.count > 0 & x.tail = x.decide.index then
      undefine r;
      r.state := FREE;
      r.generation := x.tail_generation;
      return r;
    endif;
    if FORWARD_WRITE_STAGE & x.write_valid then
      if x.write.address = x.decide.index then
        return x.write.data;
      endif;
    endif;
    if FORWARD_WRITE_IN_FLIGHT & x.flight_valid then
      if x.flight.address = x.decide.index then
        return x.flight.data;
      endif;
    endif;
    assert !isundefined(x.read_data.state) "read data of a colliding write used";
    return x.read_data;
  endalias;
end;

-- Decide stage of one bank

procedure decide(k: BankNumber; var appended: boolean);
var r: OwnerRecord;
var w: Write;
var b: Buffer;
var verdict: Verdict;
begin
  appended := false;
  alias x: bank[k] do
    if x.decide_valid then
      r := forwarded(k);
    endif;
    x.write_valid := false;
    undefine x.write;
    if !x.decide_valid then
      return;
    endif;
    b := buffer_of(k, x.decide.index);
    assert !CHECK_DECIDE_INPUT
      | r.state = reference[b].state & r.generation = reference[b].generation
      "decide stage read a stale record";

    switch x.decide.kind
    case CLAIM_OP:
      assert r.state = RESERVED "claim for a buffer that is not reserved";
      w.address := x.decide.index;
      w.data.state := GRANTED;
      w.data.generation := r.generation;
      w.data.link := x.decide.connection;
      x.write := w;
      x.write_valid := true;
      x.free_count := x.free_count - 1;
      x.inflight_count := x.inflight_count + 1;
      reference[b] := w.data;
      held[b] := true;

    case RETURN_OP:
      if r.state != GRANTED then
        verdict := NOT_GRANTED;
      elsif r.generation != x.decide.generation then
        verdict := STALE;
      else
        verdict := ACCEPTED;
      endif;
      if verdict = ACCEPTED then
        assert owned[b] "freed a buffer nobody owns";
        assert !held[b] "freed a buffer while its owner holds it";
        owned[b] := false;
        undefine owner_of[b];
        assert credits_length[k] < CREDIT_DEPTH "credit output overflow";
        credits[k][credits_length[k]] := r.link;
        credits_length[k] := credits_length[k] + 1;

        -- A return writes the old tail with its new link and keeps its own
        -- record in the tail registers, so every operation writes once
        if x.count > 0 then
          w.address := x.tail;
          w.data.state := FREE;
          w.data.generation := x.tail_generation;
          w.data.link := x.decide.index;
          x.write := w;
          x.write_valid := true;
        else
          x.head := x.decide.index;
        endif;
        x.tail := x.decide.index;
        x.tail_generation := r.generation;
        x.count := x.count + 1;
        x.free_count := x.free_count + 1;
        x.inflight_count := x.inflight_count - 1;
        reference[b].state := FREE;
        undefine reference[b].link;
        reference_push(b);
        appended := true;
      endif;

    case POP_OP:
      assert r.state = FREE "popped a buffer that is not free";
      assert x.count > 0 & x.head = x.decide.index "pop of a buffer that is not the head";
      reference_pop(k, x.decide.index);
      w.address := x.decide.index;
      w.data.state := RESERVED;
      w.data.generation := (r.generation + 1) % GENERATIONS;
      undefine w.data.link;
      x.write := w;
      x.write_valid := true;
      if x.count > 1 then
        assert !isundefined(r.link) "pop read no link";
        x.head := r.link;
      endif;
      x.count := x.count - 1;
      x.offer_valid := true;
      x.offer.id := b;
      x.offer.generation := w.data.generation;
      reference[b] := w.data;
    endswitch;
  endalias;
end;

-- Issue stage of one bank

procedure issue(k: BankNumber; operation: Operation; valid: boolean; write_now: Write; write_now_valid: boolean);
begin
  alias x: bank[k] do
    x.decide_valid := valid;
    if !valid then
      undefine x.decide;
      undefine x.read_data;
      return;
    endif;
    x.decide := operation;

    -- A read of the address written on the same edge returns undefined data
    if write_now_valid & write_now.address = operation.index then
      undefine x.read_data;
    else
      x.read_data := x.ram[operation.index];
    endif;
  endalias;
end;

-- Consumer

procedure return_to(var operation: Operation; var valid: boolean; k: BankNumber; h: Handle);
begin
  if bank_of(h.id) = k then
    operation.kind := RETURN_OP;
    operation.index := index_of(h.id);
    operation.generation := h.generation;
    undefine operation.connection;
    valid := true;
  endif;
end;


-- Views for the invariants

-- The record that a read would see once the write stage has written
function effective(k: BankNumber; i: Index): OwnerRecord;
var r: OwnerRecord;
begin
  alias x: bank[k] do
    if x.count > 0 & x.tail = i then
      undefine r;
      r.state := FREE;
      r.generation := x.tail_generation;
      return r;
    endif;
    if x.write_valid then
      if x.write.address = i then
        return x.write.data;
      endif;
    endif;
    return x.ram[i];
  endalias;
end;

function matches_reference(k: BankNumber; i: Index): boolean;
var r: OwnerRecord;
begin
  r := effective(k, i);
  alias x: reference[buffer_of(k, i)] do
    return r.state = x.state & r.generation = x.generation
           & (x.state != GRANTED | r.link = x.link);
  endalias;
end;

function linked(k: BankNumber): boolean;
var r: OwnerRecord;
begin
  r := effective(k, bank[k].head);
  return !isundefined(r.link) & r.link = bank[k].tail;
end;

function granted_in(k: BankNumber): 0..INDEXES;
var total: 0..INDEXES;
begin
  total := 0;
  for i: Index do
    if reference[buffer_of(k, i)].state = GRANTED then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function credits_for(c: Connection): 0..BANKS * CREDIT_DEPTH;
var total: 0..BANKS * CREDIT_DEPTH;
begin
  total := 0;
  for k: BankNumber do
    for j: 0..CREDIT_DEPTH-1 do
      if j < credits_length[k] then
        if credits[k][j] = c then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

-- Remove handles that the new generation would alias
procedure expire_handles(h: Handle);
begin
  if !isundefined(last_return.id) then
    if last_return.id = h.id & last_return.generation = h.generation then
      undefine last_return;
    endif;
  endif;
  if !isundefined(stale.id) then
    if stale.id = h.id & stale.generation = h.generation then
      undefine stale;
    endif;
  endif;
end;

-- Canonical form

procedure shift_record(var r: OwnerRecord; k: Generation);
begin
  if !isundefined(r.generation) then
    r.generation := shift_generation(r.generation, k);
  endif;
end;

-- Shift the generations of a buffer so that the reference one is zero.
-- Generations are only advanced and compared, so the shifted state behaves
-- the same and the state count drops by the generation space per buffer.
procedure shift_generations(b: Buffer);
var k: Generation;
begin
  k := reference[b].generation;
  if k = 0 then
    return;
  endif;
  reference[b].generation := 0;
  alias x: bank[bank_of(b)] do
  alias i: index_of(b) do
    shift_record(x.ram[i], k);
    if x.count > 0 & x.tail = i then
      x.tail_generation := shift_generation(x.tail_generation, k);
    endif;
    if x.write_valid then
      if x.write.address = i then
        shift_record(x.write.data, k);
      endif;
    endif;
    if x.flight_valid then
      if x.flight.address = i then
        shift_record(x.flight.data, k);
      endif;
    endif;
    if x.decide_valid then
      if x.decide.index = i then
        shift_record(x.read_data, k);
        if x.decide.kind = RETURN_OP then
          x.decide.generation := shift_generation(x.decide.generation, k);
        endif;
      endif;
    endif;
    if x.offer_valid then
      shift_handle(x.offer, b, k);
    endif;
  endalias;
  endalias;
  for j: 0..PREFETCH_DEPTH-1 do
    if j < prefetch_length then
      shift_handle(prefetch[j], b, k);
    endif;
  endfor;
  shift_handle(last_return, b, k);
  shift_handle(stale, b, k);
end;

procedure normalize();
begin
  for b: Buffer do
    shift_generations(b);
  endfor;
end;

-- Credit and message rules, applied the same way to the pipeline and the reference

procedure apply_rules(var r: ConnectionRecord; op: EngineOp; prefetched: boolean;
                      var response: EngineResponse);
var d: Sequence;
var w: Sequence;
var t: Sequence;
var target: Sequence;
var before: Sequence;
begin
  before := r.limit;
  response := NO_RESPONSE;
  w := distance(r.limit, r.expected);

  switch op.kind
  case DATA_OP:
    response := DROP;
    d := distance(op.sequence, r.expected);
    if d < w then
      if !prefetched then
        response := RETRY;
      else
        response := GRANT;
        r.expected := (op.sequence + 1) % MODULUS;
        r.outstanding := r.outstanding + 1;
      endif;
    endif;

  case SYNC_OP:
    response := DROP;
    t := (op.sequence + 1) % MODULUS;
    d := distance(t, r.expected);
    if d = 0 then
      r.pending := true;
    elsif d <= w then
      r.expected := t;
      r.pending := true;
    endif;

  case CREDIT_OP:
    assert r.outstanding > 0 "credit return with nothing outstanding";
    r.outstanding := r.outstanding - 1;

  case TRANSMIT_OP:
    r.pending := false;

  case CONFIGURE_OP:
    r.window := op.window;

  case READ_CLEAR_OP, CLEAR_STEP_OP:
  endswitch;

  -- Limit rule
  target := limit_target(r.expected, r.outstanding, r.window);
  if ahead(target, r.limit) then
    r.limit := target;
    r.pending := true;
  endif;
  assert distance(r.limit, before) < HALF "limit moved back";
end;

-- Record and link forwarding into the engine decide stage

-- The write in flight is the one that landed on the issue edge, so its data
-- is the RAM content now
function engine_forwarded(): ConnectionRecord;
begin
  alias x: engine do
    if FORWARD_RECORD_WRITE & x.write_valid then
      if x.write.address = x.decide.connection then
        return x.write.data;
      endif;
    endif;
    assert !x.read_collided | FORWARD_RECORD_FLIGHT "read data of a colliding write used";
    return x.ram[x.decide.connection];
  endalias;
end;

function forwarded_link(): Connection;
begin
  alias x: engine do
    if FORWARD_LINK_WRITE & x.link_write_valid then
      if x.link_write.address = x.decide.connection then
        return x.link_write.data;
      endif;
    endif;
    assert !x.link_collided | FORWARD_LINK_FLIGHT "link read of a colliding write used";
    assert !isundefined(x.link[x.decide.connection]) "pop read no link";
    return x.link[x.decide.connection];
  endalias;
end;

-- High-water mark as the engine keeps it. The grant's test uses the below
-- bit and the carried H - O, never a compare after O + 1.
function margin_of(r: ConnectionRecord): Margin;
begin
  return (r.high_water - r.outstanding + MODULUS) % MODULUS;
end;

procedure follow_high_water(var r: ConnectionRecord; kind: EngineOpKind; response: EngineResponse;
                            below: boolean; margin: Margin; var margin_next: Margin);
begin
  margin_next := margin;
  if kind = READ_CLEAR_OP | kind = CLEAR_STEP_OP then
    r.high_water := r.outstanding;
    r.below := false;
    margin_next := 0;
  elsif response = GRANT then
    if !below then
      r.high_water := r.outstanding;
      margin_next := 0;
    else
      margin_next := (margin - 1 + MODULUS) % MODULUS;
    endif;
    r.below := below & margin != 1;
  elsif kind = CREDIT_OP then
    r.below := true;
    margin_next := (margin + 1) % MODULUS;
  endif;
end;

-- Reference high-water mark, the largest O since the last clear
procedure follow_peak(var r: ConnectionRecord; kind: EngineOpKind);
begin
  if kind = READ_CLEAR_OP | kind = CLEAR_STEP_OP then
    r.high_water := r.outstanding;
  elsif r.outstanding > r.high_water then
    r.high_water := r.outstanding;
  endif;
  r.below := r.outstanding < r.high_water;
end;

-- Reference pending queue

procedure reference_transition(c: Connection; was: boolean; now: boolean);
begin
  if !was & now then
    reference_queue[reference_queue_length] := c;
    reference_queue_length := reference_queue_length + 1;
  elsif was & !now then
    assert reference_queue_length > 0 & reference_queue[0] = c "reference queue out of order";
    for j: 0..CONNECTIONS-1 do
      if j + 1 < reference_queue_length then
        reference_queue[j] := reference_queue[j + 1];
      endif;
    endfor;
    reference_queue_length := reference_queue_length - 1;
    undefine reference_queue[reference_queue_length];
  endif;
end;

-- Engine decide stage

procedure engine_decide();
var r: ConnectionRecord;
var expected_record: ConnectionRecord;
var response: EngineResponse;
var expected_response: EngineResponse;
var was: boolean;
var next_head: Connection;
var c: Connection;
var below: boolean;
var margin: Margin;
var margin_next: Margin;
begin
  alias x: engine do
    if x.decide_valid then
      r := engine_forwarded();
      if x.decide.kind = TRANSMIT_OP & x.length > 1 then
        next_head := forwarded_link();
      endif;

      -- Take H - O with the record, and below from the record
      if x.decide.connection < MARKED then
        margin := x.read_margin;
        below := r.below;
        if FORWARD_HIGH_WATER & FORWARD_RECORD_WRITE & x.write_valid then
          if x.write.address = x.decide.connection then
            margin := x.write.margin;
          endif;
        endif;
        if !FORWARD_HIGH_WATER then
          below := x.stored_below;
        endif;
      endif;
    endif;
    x.write_valid := false;
    undefine x.write;
    x.link_write_valid := false;
    undefine x.link_write;
    if !x.decide_valid then
      return;
    endif;
    c := x.decide.connection;
    assert !CHECK_DECIDE_INPUT | r = reference_record[c] "decide stage read a stale record";
    if c < MARKED then
      assert !CHECK_DECIDE_INPUT
        | margin = margin_of(reference_record[c]) & below = reference_record[c].below
        "decide stage took a stale H - O or below bit";
    endif;

    -- A read-and-clear returns H as every operation issued before it left it
    if x.decide.kind = READ_CLEAR_OP then
      assert r.high_water = reference_record[c].high_water "read-and-clear returned a wrong peak";
    endif;

    -- Reference result
    expected_record := reference_record[c];
    apply_rules(expected_record, x.decide, x.prefetched, expected_response);
    if c < MARKED then
      follow_peak(expected_record, x.decide.kind);
    endif;
    reference_transition(c, reference_record[c].pending, expected_record.pending);
    reference_record[c] := expected_record;

    -- Pipeline result
    was := r.pending;
    apply_rules(r, x.decide, x.prefetched, response);
    if c < MARKED then
      follow_high_water(r, x.decide.kind, response, below, margin, margin_next);
      assert r.high_water >= r.outstanding "high-water mark below the outstanding count";
      assert r.high_water = expected_record.high_water "high-water mark is not the peak";
      assert r.below = (r.outstanding < r.high_water) "below bit disagrees with H and O";
    endif;
    switch response
    case GRANT:
      assert x.prefetched "grant without a prefetched buffer";
      x.prefetched := false;
      granted[c] := granted[c] + 1;
    case RETRY:
      held_segment := x.decide;
    else
    endswitch;
    if x.decide.kind = CREDIT_OP then
      credit_waiting[c] := credit_waiting[c] - 1;
    endif;

    -- Pop the head and send its limit
    if x.decide.kind = TRANSMIT_OP then
      assert was & x.length > 0 & x.head = c "popped a connection that is not queued";
      if ahead(r.limit, sender[c].limit) then
        sender[c].limit := r.limit;
      endif;
      if x.length > 1 then
        x.head := next_head;
      else
        undefine x.head;
        undefine x.tail;
      endif;
      x.length := x.length - 1;
    elsif !was & r.pending then
      if x.length > 0 then
        x.link_write.address := x.tail;
        x.link_write.data := c;
        x.link_write_valid := true;
      else
        x.head := c;
      endif;
      x.tail := c;
      x.length := x.length + 1;
    endif;

    x.write.address := c;
    x.write.data := r;
    if c < MARKED then
      x.write.margin := margin_next;
    endif;
    x.write_valid := true;
  endalias;
end;

-- Engine views for the invariants

function engine_effective(c: Connection): ConnectionRecord;
begin
  if engine.write_valid then
    if engine.write.address = c then
      return engine.write.data;
    endif;
  endif;
  return engine.ram[c];
end;

function effective_link(c: Connection): Connection;
begin
  if engine.link_write_valid then
    if engine.link_write.address = c then
      return engine.link_write.data;
    endif;
  endif;
  return engine.link[c];
end;

function queued(c: Connection): boolean;
begin
  alias x: engine do
    if x.length = 0 then
      return false;
    endif;
    if x.head = c | x.tail = c then
      return true;
    endif;
    return false;
  endalias;
end;

function queue_linked(): boolean;
var l: Connection;
begin
  if engine.length < 2 then
    return true;
  endif;
  l := effective_link(engine.head);
  return !isundefined(l) & l = engine.tail & engine.head != engine.tail;
end;

function committed(c: Connection): 0..MODULUS + WINDOW_MAX;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  return distance(r.limit, r.expected) + r.outstanding;
end;

function pending_matches(c: Connection): boolean;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  return r.pending = queued(c);
end;

function outstanding_matches(c: Connection): boolean;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  return r.outstanding = granted[c] + credit_waiting[c];
end;

function window_covered(c: Connection): boolean;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  return committed(c) >= r.window & committed(c) <= WINDOW_MAX;
end;

function credit_home(c: Connection): boolean;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  return r.outstanding = 0 & sender[c].next = r.expected & sender[c].limit = r.limit;
end;

function credit_conserved(c: Connection): boolean;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  return credit_balanced(sender[c].next, sender[c].limit, r.expected, r.limit);
end;

-- Shift every sequence number of a connection so that its E is zero
procedure shift_connection_record(var r: ConnectionRecord; k: Sequence);
begin
  if !isundefined(r.expected) then
    r.expected := distance(r.expected, k);
    r.limit := distance(r.limit, k);
  endif;
end;

procedure shift_op(var op: EngineOp; c: Connection; k: Sequence);
begin
  if !isundefined(op.kind) then
    if op.connection = c & (op.kind = DATA_OP | op.kind = SYNC_OP) then
      op.sequence := distance(op.sequence, k);
    endif;
  endif;
end;

procedure shift_sequences(c: Connection);
var k: Sequence;
var r: ConnectionRecord;
begin
  r := engine_effective(c);
  k := r.expected;
  if k = 0 then
    return;
  endif;
  alias x: engine do
    shift_connection_record(x.ram[c], k);
    if x.decide_valid then
      shift_op(x.decide, c, k);
    endif;
    if x.write_valid then
      if x.write.address = c then
        shift_connection_record(x.write.data, k);
      endif;
    endif;
  endalias;
  shift_op(held_segment, c, k);
  sender[c].next := distance(sender[c].next, k);
  sender[c].limit := distance(sender[c].limit, k);
  shift_connection_record(reference_record[c], k);
end;

startstate "rebuild done"
  for k: BankNumber do
    alias x: bank[k] do
      for i: Index do
        x.ram[i].state := FREE;
        x.ram[i].generation := 1;
        x.ram[i].link := (i + 1) % INDEXES;
        reference[buffer_of(k, i)] := x.ram[i];
      endfor;
      undefine reference[buffer_of(k, INDEXES - 1)].link;
      x.head := 0;
      x.tail := INDEXES - 1;
      x.tail_generation := 1;
      x.count := INDEXES;
      x.offer_valid := false;
      undefine x.offer;
      x.decide_valid := false;
      undefine x.decide;
      undefine x.read_data;
      x.write_valid := false;
      undefine x.write;
      x.flight_valid := false;
      undefine x.flight;
      x.free_count := INDEXES;
      x.inflight_count := 0;
      for i: Index do
        reference_free[k][i] := i;
      endfor;
      reference_length[k] := INDEXES;
    endalias;
    credits_length[k] := 0;
    undefine credits[k];
  endfor;

  -- The order FIFO reads i mod BANKS until it has been read through once
  for b: Buffer do
    order[b] := b % BANKS;
    reference_order[b] := b;
    held[b] := false;
    owned[b] := false;
    undefine owner_of[b];
  endfor;
  order_length := BUFFERS;
  reference_order_length := BUFFERS;
  prefetch_length := 0;
  undefine prefetch;
  claims_length := 0;
  undefine claims;
  undefine claim_bank;
  undefine last_return;
  undefine stale;
  for c: Connection do
    outstanding[c] := 0;
  endfor;
  normalize();

  -- Engine records after initialization, enabled at the full window
  for c: Connection do
    alias r: engine.ram[c] do
      r.expected := 0;
      r.limit := WINDOW_MAX;
      r.outstanding := 0;
      r.window := WINDOW_MAX;
      r.pending := false;
      if c < MARKED then
        r.high_water := 0;
        r.below := false;
      else
        undefine r.high_water;
        undefine r.below;
      endif;
    endalias;
    reference_record[c] := engine.ram[c];
    sender[c].next := 0;
    sender[c].limit := WINDOW_MAX;
    granted[c] := 0;
    credit_waiting[c] := 0;
  endfor;
  undefine engine.link;
  undefine engine.head;
  undefine engine.tail;
  engine.length := 0;
  engine.prefetched := false;
  engine.decide_valid := false;
  undefine engine.decide;
  undefine engine.read_collided;
  undefine engine.link_collided;
  undefine engine.read_margin;
  undefine engine.stored_below;
  engine.write_valid := false;
  undefine engine.write;
  engine.link_write_valid := false;
  undefine engine.link_write;
  undefine held_segment;
  reference_queue_length := 0;
  undefine reference_queue;
endstartstate;

-- One core clock cycle. The consumer offers at most one return a cycle,
-- because reclaim dispatches one handle a cycle to all banks.
ruleset grant: 0..CONNECTIONS; source: 0..BUFFERS + 2 do
  rule "bank clock"
    !ENGINE_RUN
    & (grant = CONNECTIONS | prefetch_length > 0)
    & (source >= BUFFERS | held[source] & isundefined(last_return.id))
    & (source != BUFFERS | !isundefined(last_return.id) & isundefined(stale.id))
    & (source != BUFFERS + 1 | !isundefined(stale.id))
  ==>
  var returned: Handle;
  var return_valid: boolean;
  var return_taken: boolean;
  var operation: Operation;
  var valid: boolean;
  var write_now: Write;
  var write_now_valid: boolean;
  var appended: boolean;
  var appends: 0..BANKS;
  var taken: boolean;
  var h: Handle;
  begin
    -- Pick the consumer's return
    return_valid := true;
    if source < BUFFERS then
      returned.id := source;
      returned.generation := reference[source].generation;
    elsif source = BUFFERS then
      returned := last_return;
    elsif source = BUFFERS + 1 then
      returned := stale;
    else
      return_valid := false;
      undefine returned;
    endif;
    return_taken := false;

    -- Decide stage, then issue, then the write at the clock edge
    appends := 0;
    for k: BankNumber do
      write_now := bank[k].write;
      write_now_valid := bank[k].write_valid;
      decide(k, appended);
      if appended then
        appends := appends + 1;
        assert order_length < BUFFERS "order FIFO overflow";
        order[order_length] := k;
        order_length := order_length + 1;
      endif;

      undefine operation;
      valid := false;
      if claims_length > 0 & claim_bank[0] = k & (CLAIMS_FIRST | !return_valid | bank_of(returned.id) != k) then
        operation := claims[0];
        valid := true;
        for j: 0..CLAIM_DEPTH-1 do
          if j + 1 < claims_length then
            claims[j] := claims[j + 1];
            claim_bank[j] := claim_bank[j + 1];
          endif;
        endfor;
        claims_length := claims_length - 1;
        undefine claims[claims_length];
        undefine claim_bank[claims_length];
      elsif return_valid & credits_length[k] + (bank[k].decide_valid & bank[k].decide.kind = RETURN_OP ? 1 : 0) < CREDIT_DEPTH + 1
            & credits_length[k] < CREDIT_DEPTH then
        return_to(operation, valid, k, returned);
        return_taken := return_taken | valid;
      endif;
      if !valid & !bank[k].offer_valid & bank[k].count > 0
         & !(bank[k].decide_valid & bank[k].decide.kind = POP_OP) then
        operation.kind := POP_OP;
        operation.index := bank[k].head;
        undefine operation.generation;
        undefine operation.connection;
        valid := true;
      endif;

      -- Issue the read, then write at the clock edge
      issue(k, operation, valid, write_now, write_now_valid);
      bank[k].flight := write_now;
      bank[k].flight_valid := write_now_valid;
      if write_now_valid then
        bank[k].ram[write_now.address] := write_now.data;
      endif;
    endfor;
    assert appends <= 1 "two appends in one cycle";

    -- Consumer side effects of a taken return
    if return_taken then
      if source < BUFFERS then
        held[source] := false;
        last_return := returned;
      elsif source = BUFFERS then
        stale := last_return;
        undefine last_return;
      else
        undefine stale;
      endif;
    endif;

    -- Credit returns to the engine, one a cycle
    taken := false;
    for k: BankNumber do
      if !taken & credits_length[k] > 0 then
        assert outstanding[credits[k][0]] > 0 "credit return with nothing outstanding";
        outstanding[credits[k][0]] := outstanding[credits[k][0]] - 1;
        credits_length[k] := 0;
        undefine credits[k];
        taken := true;
      endif;
    endfor;

    -- Engine grant sends a claim and never waits
    if grant < CONNECTIONS then
      h := prefetch[0];
      assert !owned[h.id] "buffer granted twice";
      owned[h.id] := true;
      owner_of[h.id] := grant;
      outstanding[grant] := outstanding[grant] + 1;
      for j: 0..PREFETCH_DEPTH-1 do
        if j + 1 < prefetch_length then
          prefetch[j] := prefetch[j + 1];
        endif;
      endfor;
      prefetch_length := prefetch_length - 1;
      undefine prefetch[prefetch_length];
      assert claims_length < CLAIM_DEPTH "engine waits on a bank";
      claims[claims_length].kind := CLAIM_OP;
      claims[claims_length].index := index_of(h.id);
      undefine claims[claims_length].generation;
      claims[claims_length].connection := grant;
      claim_bank[claims_length] := bank_of(h.id);
      claims_length := claims_length + 1;
    endif;

    -- Allocator takes the offer of the bank at the head of the order FIFO
    if prefetch_length < PREFETCH_DEPTH & order_length > 0 then
      taken := false;
      for k: BankNumber do
        if !taken & bank[k].offer_valid & (GLOBAL_ORDER & order[0] = k | !GLOBAL_ORDER) then
          h := bank[k].offer;
          reference_take(h.id);
          expire_handles(h);
          prefetch[prefetch_length] := h;
          prefetch_length := prefetch_length + 1;
          bank[k].offer_valid := false;
          undefine bank[k].offer;
          for j: Buffer do
            if j + 1 < order_length then
              order[j] := order[j + 1];
            endif;
          endfor;
          order_length := order_length - 1;
          undefine order[order_length];
          taken := true;
        endif;
      endfor;
    endif;

    normalize();
  endrule;
endruleset;

-- Ownership

invariant "records match the reference"
  forall k: BankNumber do forall i: Index do
    matches_reference(k, i)
  endforall endforall;

invariant "no buffer is granted twice"
  forall b: Buffer do
    owned[b] -> reference[b].state != FREE
  endforall;

-- Data

invariant "free plus in flight equals pool"
  forall k: BankNumber do
    bank[k].free_count + bank[k].inflight_count = INDEXES
    & bank[k].inflight_count = granted_in(k)
  endforall;

invariant "free list matches the reference order"
  forall k: BankNumber do
    bank[k].count = reference_length[k]
    & (bank[k].count > 0 -> bank[k].head = reference_free[k][0]
                             & bank[k].tail = reference_free[k][bank[k].count - 1])
    & (bank[k].count = 2 -> linked(k))
  endforall;

invariant "outstanding counts granted buffers and credit returns"
  forall c: Connection do
    outstanding[c] = owned_by(c) + credits_for(c)
  endforall;

-- Engine clock. The port has one segment outstanding, so a new segment
-- waits until the one in the decide stage has its response.
-- Choices 17 to 19 are cycles in which the allocator fills the prefetch
-- queue or the atomic bank frees a buffer of connection 0 or 1. Connection 1
-- only sends in order and takes credit returns (choices 8 and 12), which
-- keeps the run short and still puts a second record and a second queue
-- entry in the pipeline.
-- Choice 20 is a read-and-clear of connection 0, which the register file
-- sends only when no register command is ahead of it in the decide stage.
-- Choice 21 is a step of the high-water clear on connection 0. A step takes
-- a slot that no other source asks for, and never the empty slot behind a
-- configuration write. The walk's order and its end are left out, so a step
-- may come in any such slot.
ruleset choice: 0..21 do
  rule "engine clock"
    ENGINE_RUN
    & !(choice >= 9 & choice <= 11) & choice != 15 & choice != 16
    & (choice != 17 | !engine.prefetched)
    & (choice < 18 | choice > 19 | granted[choice - 18] > 0)
    & (choice != 20 | !(engine.decide_valid & (engine.decide.kind = CONFIGURE_OP
                                               | engine.decide.kind = READ_CLEAR_OP)))
    & (choice < 21 | !(engine.decide_valid & engine.decide.kind = CONFIGURE_OP))
  ==>
  var op: EngineOp;
  var valid: boolean;
  var c: Connection;
  var variant: 0..4;
  var port_busy: boolean;
  var record_write: RecordWrite;
  var record_write_valid: boolean;
  var link_write: LinkWrite;
  var link_write_valid: boolean;
  begin
    port_busy := engine.decide_valid
                 & (engine.decide.kind = DATA_OP | engine.decide.kind = SYNC_OP);
    record_write := engine.write;
    record_write_valid := engine.write_valid;
    link_write := engine.link_write;
    link_write_valid := engine.link_write_valid;

    engine_decide();

    -- Pick this cycle's operation
    undefine op;
    valid := false;
    if choice = 1 then
      if engine.length > 0 then
        op.kind := TRANSMIT_OP;
        op.connection := engine.head;
        valid := true;
      endif;
    elsif choice = 2 then
      if !isundefined(held_segment.kind) & !port_busy then
        op := held_segment;
        undefine held_segment;
        valid := true;
      endif;
    elsif choice >= 3 & choice < 13 then
      c := (choice - 3) / 5;
      variant := (choice - 3) % 5;
      alias x: sender[c] do
        if variant = 4 then
          if credit_waiting[c] > 0
             & !(engine.decide_valid & engine.decide.kind = CREDIT_OP & engine.decide.connection = c) then
            op.kind := CREDIT_OP;
            op.connection := c;
            valid := true;
          endif;
        elsif isundefined(held_segment.kind) & !port_busy then
          op.connection := c;
          op.kind := DATA_OP;
          if variant = 0 & ahead(x.limit, x.next) then
            op.sequence := x.next;
            x.next := (x.next + 1) % MODULUS;
            valid := true;
          elsif variant = 1 & distance(x.limit, x.next) >= 2 then
            op.sequence := (x.next + 1) % MODULUS;
            x.next := (x.next + 2) % MODULUS;
            valid := true;
          elsif variant = 2 then
            op.sequence := (x.next - 1 + MODULUS) % MODULUS;
            valid := true;
          elsif variant = 3 then
            op.kind := SYNC_OP;
            op.sequence := (x.next - 1 + MODULUS) % MODULUS;
            valid := true;
          endif;
        endif;
      endalias;
    elsif choice >= 13 & choice < 17 then
      op.kind := CONFIGURE_OP;
      op.connection := (choice - 13) / 2;
      op.window := (choice - 13) % 2 + 1;
      valid := true;
    elsif choice = 20 then
      op.kind := READ_CLEAR_OP;
      op.connection := 0;
      valid := true;
    elsif choice = 21 then
      op.kind := CLEAR_STEP_OP;
      op.connection := 0;
      valid := true;
    endif;

    -- Issue the read of the record and the link
    engine.decide_valid := valid;
    if valid then
      engine.decide := op;
      engine.read_collided := record_write_valid & record_write.address = op.connection;
      engine.link_collided := link_write_valid & link_write.address = op.connection;

      -- Prepare H - O from the RAM word, or from the write that collides
      undefine engine.read_margin;
      undefine engine.stored_below;
      if op.connection < MARKED then
        engine.read_margin := margin_of(engine.ram[op.connection]);
        if FORWARD_HIGH_WATER & engine.read_collided then
          engine.read_margin := record_write.margin;
        endif;
        if !FORWARD_HIGH_WATER then
          engine.stored_below := engine.ram[op.connection].below;
        endif;
      endif;
    else
      undefine engine.decide;
      undefine engine.read_collided;
      undefine engine.link_collided;
      undefine engine.read_margin;
      undefine engine.stored_below;
    endif;

    -- Write at the clock edge
    if record_write_valid then
      engine.ram[record_write.address] := record_write.data;
    endif;
    if link_write_valid then
      engine.link[link_write.address] := link_write.data;
    endif;

    -- Allocator and bank, both atomic here
    if choice = 17 then
      engine.prefetched := true;
    elsif choice = 18 | choice = 19 then
      c := choice - 18;
      granted[c] := granted[c] - 1;
      credit_waiting[c] := credit_waiting[c] + 1;
    endif;

    for k: Connection do
      shift_sequences(k);
    endfor;
  endrule;
endruleset;

-- Engine ownership and order

invariant "queue holds exactly the pending connections"
  forall c: Connection do
    pending_matches(c)
  endforall
  & queue_linked();

-- Engine data

invariant "outstanding counts granted buffers and credit returns"
  forall c: Connection do
    outstanding_matches(c)
  endforall;

invariant "credit is conserved"
  forall c: Connection do
    credit_conserved(c)
  endforall;

invariant "committed credit covers the window"
  forall c: Connection do
    window_covered(c)
  endforall;

liveness "every credit comes back"
  forall c: Connection do
    credit_home(c)
  endforall;
