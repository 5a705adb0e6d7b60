-- SIZES
const
  LANES: 2;                -- LSU slots, record pools and walkers
  INSTRUCTIONS: 2;         -- warp instructions issued in one run
  SLOTS: 2;                -- completion slots
  DESTINATIONS: 2;         -- SM 0 is the own SM, one word at each home
  ENTRIES: 3;
  RECORDS: 2;              -- per record pool
  FLIT_SLOTS: 2;           -- one aligned CAS pair per flit
  QUEUE_WORDS: 4;          -- per destination, two blocks
  ANCHORS: 2;              -- per anchor pool
  BATCH_IDS: 2;
  WALKER_JOBS: 2;
  FIFO_DEPTH: 2;
  REQ_CREDITS: 2;          -- request transmit buffers in the crossbar
  RSP_CREDITS: 1;          -- response transmit buffers in the crossbar
  RX_DEPTH: 1;             -- each receive FIFO, credits held by the crossbar
  VALUES: 4;

  CORE_RESET: false;       -- one core reset of SM 0 at any point
  EPOCH_IN_HEADER: false;  -- proposed fix: responses carry a reset epoch

-- PLANTED FAULTS
  BUG_NO_CAS_PAD: false;
  BUG_NO_STREAM_ORDER: false;

type
  Warp: scalarset(2);
  LaneIndex: 0..LANES-1;
  SlotIndex: 0..SLOTS-1;
  Dest: 0..DESTINATIONS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  RecordIndex: 0..RECORDS-1;
  AnchorIndex: 0..ANCHORS-1;
  FlitSlot: 0..FLIT_SLOTS-1;
  FlitIndex: 0..1;
  BatchId: 0..BATCH_IDS-1;
  Value: 0..VALUES-1;
  Opcode: enum { ADD, XCHG, CAS };
  Pointer: 0..2*QUEUE_WORDS-1;
  WordCount: 0..2*QUEUE_WORDS;
  FifoCount: 0..FIFO_DEPTH;
  InstructionCount: 0..INSTRUCTIONS;
  Sequence: 0..INSTRUCTIONS*LANES;
  LaneChoice: 0..6;        -- 0 idle, else opcode and destination

  ListHeads: record
    valid: array[LaneIndex] of boolean;
    index: array[LaneIndex] of RecordIndex;
  end;

  WindowEntry: record
    open: boolean;
    dest: Dest;
    opcode: Opcode;
    acc: Value;
    swap: Value;
    slot: SlotIndex;
    lane: LaneIndex;
    heads: ListHeads;
  end;

  ContributorRecord: record
    prefix: Value;
    slot: SlotIndex;
    lane: LaneIndex;
    has_next: boolean;
    next: RecordIndex;
  end;

  AnchorRecord: record
    slot: SlotIndex;
    lane: LaneIndex;
    opcode: Opcode;
    heads: ListHeads;
  end;

  QueueWord: record
    valid: boolean;          -- slot valid, false for a pad word
    opcode: Opcode;
    operand: Value;
    anchor_valid: boolean;
    anchor: AnchorIndex;     -- pool is the word index mod FLIT_SLOTS
    swap: boolean;
  end;

  DestQueue: record
    word: array[0..QUEUE_WORDS-1] of QueueWord;
    wp: Pointer;
    rp: Pointer;
  end;

  RequestFlit: record
    dest: Dest;
    id: BatchId;
    index: FlitIndex;
    valid: array[FlitSlot] of boolean;
    opcode: array[FlitSlot] of Opcode;
    operand: array[FlitSlot] of Value;
    cas_pair: boolean;
    epoch: boolean;          -- reference only
  end;

  ResponseFlit: record
    home: Dest;
    id: BatchId;
    index: FlitIndex;
    valid: array[FlitSlot] of boolean;
    cas_pair: boolean;
    old: array[FlitSlot] of Value;
    epoch: boolean;          -- reference only
  end;

  RequestFifo: record
    count: FifoCount;
    flit: array[0..FIFO_DEPTH-1] of RequestFlit;
  end;

  ResponseFifo: record
    count: FifoCount;
    flit: array[0..FIFO_DEPTH-1] of ResponseFlit;
  end;

  TableSlot: record
    valid: boolean;
    anchor: AnchorIndex;
  end;

  WalkerJob: record
    old: Value;
    opcode: Opcode;
    index: RecordIndex;
  end;

  WalkerQueue: record
    count: 0..WALKER_JOBS;
    job: array[0..WALKER_JOBS-1] of WalkerJob;
  end;

  CompletionSlot: record
    valid: boolean;
    warp: Warp;
    expected: array[LaneIndex] of boolean;
    returned: array[LaneIndex] of boolean;
    data: array[LaneIndex] of Value;
    wait: array[SlotIndex] of boolean;
    order: 0..INSTRUCTIONS-1;                 -- reference only
    reference: array[LaneIndex] of Value;     -- reference only
  end;

var
  -- REFERENCE (serial execution in arrival order)
  issued: InstructionCount;
  sequence: Sequence;
  warp_issued: array[Warp] of InstructionCount;
  warp_returned: array[Warp] of InstructionCount;
  reference_memory: array[Dest] of Value;

  -- WINDOW AND RECORDS
  window: array[EntryIndex] of WindowEntry;
  window_head: EntryIndex;
  window_count: EntryCount;
  record_used: array[LaneIndex] of array[RecordIndex] of boolean;
  records: array[LaneIndex] of array[RecordIndex] of ContributorRecord;
  anchor_used: array[FlitSlot] of array[AnchorIndex] of boolean;
  anchors: array[FlitSlot] of array[AnchorIndex] of AnchorRecord;

  -- QUEUES AND BATCHER
  queues: array[Dest] of DestQueue;
  staging: RequestFifo;
  staging_id: BatchId;
  batch_table: array[BatchId] of array[FlitIndex] of array[FlitSlot] of TableSlot;
  in_flight: array[BatchId] of array[FlitIndex] of boolean;

  -- LINKS
  req_tx_credit: 0..REQ_CREDITS;
  crossbar_req: RequestFifo;
  crossbar_req_credit: array[Dest] of 0..RX_DEPTH;
  req_rx: array[Dest] of RequestFifo;
  executor_out: array[Dest] of ResponseFifo;
  rsp_tx_credit: array[Dest] of 0..RSP_CREDITS;
  crossbar_rsp: array[Dest] of ResponseFifo;
  crossbar_rsp_credit: 0..RX_DEPTH;
  rsp_rx: ResponseFifo;

  -- HOMES AND RETURN
  memory: array[Dest] of Value;
  walkers: array[LaneIndex] of WalkerQueue;
  completion: array[SlotIndex] of CompletionSlot;
  stray: 0..3;
  epoch: boolean;                           -- reference only, set by the core reset

-- FUNCTIONS
function apply(op: Opcode; old: Value; a: Value; b: Value): Value;
begin
  if op = ADD then
    return (old + a) % VALUES;
  elsif op = XCHG then
    return a;
  elsif old = a then
    return b;
  else
    return old;
  end;
end;

function choice_opcode(c: LaneChoice): Opcode;
begin
  if c <= 2 then
    return ADD;
  elsif c <= 4 then
    return XCHG;
  else
    return CAS;
  end;
end;

function unsent(d: Dest): WordCount;
begin
  return (queues[d].wp + 2*QUEUE_WORDS - queues[d].rp) % (2*QUEUE_WORDS);
end;

function free_records(p: LaneIndex): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: RecordIndex do
    if !record_used[p][r] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slot_exists(): boolean;
begin
  return exists s: SlotIndex do !completion[s].valid end;
end;

function free_batch_id_exists(): boolean;
begin
  return exists i: BatchId do !in_flight[i][0] & !in_flight[i][1] end;
end;

procedure request_push(var q: RequestFifo; f: RequestFlit; depth: FifoCount);
begin
  assert q.count < depth "request FIFO overflow";
  q.flit[q.count] := f;
  q.count := q.count + 1;
end;

procedure request_pop(var q: RequestFifo);
begin
  for i := 1 to FIFO_DEPTH-1 do
    q.flit[i-1] := q.flit[i];
  end;
  undefine q.flit[FIFO_DEPTH-1];
  q.count := q.count - 1;
end;

procedure response_push(var q: ResponseFifo; f: ResponseFlit; depth: FifoCount);
begin
  assert q.count < depth "response FIFO overflow";
  q.flit[q.count] := f;
  q.count := q.count + 1;
end;

procedure response_pop(var q: ResponseFifo);
begin
  for i := 1 to FIFO_DEPTH-1 do
    q.flit[i-1] := q.flit[i];
  end;
  undefine q.flit[FIFO_DEPTH-1];
  q.count := q.count - 1;
end;

procedure completion_write(s: SlotIndex; lane: LaneIndex; v: Value);
begin
  assert completion[s].valid "old value for a free completion slot";
  assert completion[s].expected[lane] "old value for a lane that was not issued";
  assert !completion[s].returned[lane] "second old value for one lane";
  completion[s].returned[lane] := true;
  completion[s].data[lane] := v;
end;

-- LSU BEAT INTO THE WINDOW
procedure window_insert(p: LaneIndex; c: LaneChoice; s: SlotIndex);
var op: Opcode;
    d: Dest;
    a: Value;
    b: Value;
    hit: boolean;
    e: EntryIndex;
    t: EntryIndex;
    r: RecordIndex;
begin
  op := choice_opcode(c);
  d := (c - 1) % 2;
  a := (sequence % 3) + 1;
  b := (sequence + 2) % VALUES;
  if op = CAS then
    a := sequence % 2;
  end;
  sequence := sequence + 1;

  completion[s].reference[p] := reference_memory[d];
  reference_memory[d] := apply(op, reference_memory[d], a, b);

  hit := false;
  for i: EntryIndex do
    if (i + ENTRIES - window_head) % ENTRIES < window_count & window[i].open & window[i].dest = d then
      if window[i].opcode = op then
        hit := true;
        e := i;
      end;
    end;
  end;

  if hit then
    r := 0;
    while record_used[p][r] do
      r := r + 1;
    end;
    record_used[p][r] := true;
    records[p][r].prefix := window[e].acc;
    records[p][r].slot := s;
    records[p][r].lane := p;
    records[p][r].has_next := window[e].heads.valid[p];
    if window[e].heads.valid[p] then
      records[p][r].next := window[e].heads.index[p];
    end;
    window[e].heads.valid[p] := true;
    window[e].heads.index[p] := r;
    window[e].acc := apply(op, window[e].acc, a, b);
  else
    for i: EntryIndex do
      if (i + ENTRIES - window_head) % ENTRIES < window_count & window[i].open & window[i].dest = d then
        window[i].open := false;
      end;
    end;
    assert window_count < ENTRIES "window overflow";
    t := (window_head + window_count) % ENTRIES;
    window_count := window_count + 1;
    window[t].open := (op = ADD);
    window[t].dest := d;
    window[t].opcode := op;
    window[t].acc := a;
    if op = CAS then
      window[t].swap := b;
    end;
    window[t].slot := s;
    window[t].lane := p;
    for k: LaneIndex do
      window[t].heads.valid[k] := false;
    end;
  end;
end;

ruleset w: Warp; c0: LaneChoice; c1: LaneChoice do
  rule "LSU beat"
    issued < INSTRUCTIONS & free_slot_exists() & c0 + c1 != 0
    & window_count + (c0 != 0 ? 1 : 0) + (c1 != 0 ? 1 : 0) <= ENTRIES
    & free_records(0) >= 1 & free_records(1) >= 1
  ==>
  var s: SlotIndex;
  begin
    s := 0;
    while completion[s].valid do
      s := s + 1;
    end;
    completion[s].valid := true;
    completion[s].warp := w;
    for t: SlotIndex do
      completion[s].wait[t] := false;
      if t != s & completion[t].valid then
        completion[s].wait[t] := completion[t].warp = w;
      end;
    end;
    completion[s].order := warp_issued[w];
    completion[s].expected[0] := c0 != 0;
    completion[s].expected[1] := c1 != 0;
    for k: LaneIndex do
      completion[s].returned[k] := false;
    end;
    if c0 != 0 then
      window_insert(0, c0, s);
    end;
    if c1 != 0 then
      window_insert(1, c1, s);
    end;
    warp_issued[w] := warp_issued[w] + 1;
    issued := issued + 1;
  end;
end;

-- CLOSING
ruleset e: EntryIndex do
  rule "entry closes"
    (e + ENTRIES - window_head) % ENTRIES < window_count & window[e].open
  ==>
  begin
    window[e].open := false;
  end;
end;

-- DEPARTURE
rule "head entry departs"
  window_count > 0 & !window[window_head].open
==>
var d: Dest;
    op: Opcode;
    pad: boolean;
    words: WordCount;
    n: Pointer;
    pool: FlitSlot;
    x: AnchorIndex;
begin
  d := window[window_head].dest;
  op := window[window_head].opcode;
  n := queues[d].wp;
  pad := op = CAS & n % FLIT_SLOTS = 1 & !BUG_NO_CAS_PAD;
  words := 1;
  if op = CAS then
    words := 2;
  end;
  if pad then
    words := words + 1;
  end;
  if pad then
    pool := (n + 1) % FLIT_SLOTS;
  else
    pool := n % FLIT_SLOTS;
  end;

  if unsent(d) + words <= QUEUE_WORDS & exists i: AnchorIndex do !anchor_used[pool][i] end then
    x := 0;
    while anchor_used[pool][x] do
      x := x + 1;
    end;
    anchor_used[pool][x] := true;
    anchors[pool][x].slot := window[window_head].slot;
    anchors[pool][x].lane := window[window_head].lane;
    anchors[pool][x].opcode := op;
    anchors[pool][x].heads := window[window_head].heads;

    if pad then
      queues[d].word[n % QUEUE_WORDS].valid := false;
      queues[d].word[n % QUEUE_WORDS].anchor_valid := false;
      queues[d].word[n % QUEUE_WORDS].swap := false;
      n := (n + 1) % (2*QUEUE_WORDS);
    end;
    queues[d].word[n % QUEUE_WORDS].valid := true;
    queues[d].word[n % QUEUE_WORDS].opcode := op;
    queues[d].word[n % QUEUE_WORDS].operand := window[window_head].acc;
    queues[d].word[n % QUEUE_WORDS].anchor_valid := true;
    queues[d].word[n % QUEUE_WORDS].anchor := x;
    queues[d].word[n % QUEUE_WORDS].swap := false;
    if op = CAS then
      n := (n + 1) % (2*QUEUE_WORDS);
      queues[d].word[n % QUEUE_WORDS].valid := true;
      queues[d].word[n % QUEUE_WORDS].opcode := CAS;
      queues[d].word[n % QUEUE_WORDS].operand := window[window_head].swap;
      queues[d].word[n % QUEUE_WORDS].anchor_valid := false;
      queues[d].word[n % QUEUE_WORDS].swap := true;
    end;
    queues[d].wp := (n + 1) % (2*QUEUE_WORDS);

    undefine window[window_head];
    window_head := (window_head + 1) % ENTRIES;
    window_count := window_count - 1;
  end;
end;

-- BATCHER
procedure build_flit(d: Dest; id: BatchId; index: FlitIndex; var f: RequestFlit);
var first: FlitSlot;
    count: WordCount;
    base: Pointer;
    n: Pointer;
begin
  first := queues[d].rp % FLIT_SLOTS;
  base := queues[d].rp - first;
  count := unsent(d);
  f.dest := d;
  f.id := id;
  f.index := index;
  for i: FlitSlot do
    n := (base + i) % (2*QUEUE_WORDS);
    if i >= first & i < first + count then
      f.valid[i] := queues[d].word[n % QUEUE_WORDS].valid;
      if f.valid[i] then
        f.opcode[i] := queues[d].word[n % QUEUE_WORDS].opcode;
        f.operand[i] := queues[d].word[n % QUEUE_WORDS].operand;
      end;
      batch_table[id][index][i].valid := f.valid[i] & queues[d].word[n % QUEUE_WORDS].anchor_valid;
      if batch_table[id][index][i].valid then
        batch_table[id][index][i].anchor := queues[d].word[n % QUEUE_WORDS].anchor;
      end;
      undefine queues[d].word[n % QUEUE_WORDS];
      queues[d].rp := (n + 1) % (2*QUEUE_WORDS);
    else
      f.valid[i] := false;
      batch_table[id][index][i].valid := false;
    end;
  end;
  f.cas_pair := f.valid[0] & f.opcode[0] = CAS;
  f.epoch := epoch;
end;

ruleset d: Dest do
  rule "batcher selects a destination"
    staging.count = 0 & unsent(d) > 0 & free_batch_id_exists()
  ==>
  var id: BatchId;
      f: RequestFlit;
      full: boolean;
  begin
    id := 0;
    while in_flight[id][0] | in_flight[id][1] do
      id := id + 1;
    end;
    staging_id := id;
    full := queues[d].rp % FLIT_SLOTS + unsent(d) >= FLIT_SLOTS;
    build_flit(d, id, 0, f);
    request_push(staging, f, FIFO_DEPTH);
    if full & unsent(d) >= FLIT_SLOTS then
      build_flit(d, id, 1, f);
      request_push(staging, f, FIFO_DEPTH);
    else
      for i: FlitSlot do
        batch_table[id][1][i].valid := false;
      end;
    end;
  end;
end;

rule "batcher sends a flit"
  staging.count > 0 & req_tx_credit > 0
==>
begin
  assert !in_flight[staging_id][staging.flit[0].index] "batch id reused while in flight";
  cover "flit without a valid slot" forall i: FlitSlot do !staging.flit[0].valid[i] end;
  in_flight[staging_id][staging.flit[0].index] := true;
  request_push(crossbar_req, staging.flit[0], REQ_CREDITS);
  request_pop(staging);
  req_tx_credit := req_tx_credit - 1;
  if staging.count = 0 then
    undefine staging_id;
  end;
end;

-- CROSSBAR
rule "crossbar routes a request flit"
  crossbar_req.count > 0 & crossbar_req_credit[crossbar_req.flit[0].dest] > 0
==>
var d: Dest;
begin
  d := crossbar_req.flit[0].dest;
  request_push(req_rx[d], crossbar_req.flit[0], RX_DEPTH);
  request_pop(crossbar_req);
  crossbar_req_credit[d] := crossbar_req_credit[d] - 1;
  assert req_tx_credit < REQ_CREDITS "request transmit counter overflow";
  req_tx_credit := req_tx_credit + 1;
end;

ruleset h: Dest do
  rule "crossbar routes a response flit"
    crossbar_rsp[h].count > 0 & crossbar_rsp_credit > 0
  ==>
  begin
    response_push(rsp_rx, crossbar_rsp[h].flit[0], RX_DEPTH);
    response_pop(crossbar_rsp[h]);
    crossbar_rsp_credit := crossbar_rsp_credit - 1;
    assert rsp_tx_credit[h] < RSP_CREDITS "response transmit counter overflow";
    rsp_tx_credit[h] := rsp_tx_credit[h] + 1;
  end;

-- HOME EXECUTOR
  rule "executor answers a request flit"
    req_rx[h].count > 0 & executor_out[h].count = 0
  ==>
  var f: RequestFlit;
      r: ResponseFlit;
  begin
    f := req_rx[h].flit[0];
    request_pop(req_rx[h]);
    assert crossbar_req_credit[h] < RX_DEPTH "request receive credit overflow";
    crossbar_req_credit[h] := crossbar_req_credit[h] + 1;
    assert f.dest = h "request flit at the wrong home";

    r.home := h;
    r.id := f.id;
    r.index := f.index;
    r.cas_pair := f.cas_pair;
    r.epoch := f.epoch;
    for i: FlitSlot do
      r.valid[i] := f.valid[i];
      r.old[i] := 0;
    end;
    for i: FlitSlot do
      if f.valid[i] & !(f.cas_pair & i = 1) then
        assert f.opcode[i] != CAS | (f.cas_pair & i = 0) "CAS outside an aligned slot pair";
        r.old[i] := memory[h];
        if f.opcode[i] = CAS then
          assert f.valid[1] & f.opcode[1] = CAS "CAS pair without its swap slot";
          memory[h] := apply(CAS, memory[h], f.operand[0], f.operand[1]);
        else
          memory[h] := apply(f.opcode[i], memory[h], f.operand[i], 0);
        end;
      end;
    end;
    response_push(executor_out[h], r, 1);
  end;

  rule "executor sends a response flit"
    executor_out[h].count > 0 & rsp_tx_credit[h] > 0
  ==>
  begin
    response_push(crossbar_rsp[h], executor_out[h].flit[0], RSP_CREDITS);
    response_pop(executor_out[h]);
    rsp_tx_credit[h] := rsp_tx_credit[h] - 1;
  end;
end;

-- RETURN PATH
rule "return path takes a response flit"
  rsp_rx.count > 0 & forall k: LaneIndex do walkers[k].count + FLIT_SLOTS <= WALKER_JOBS end
==>
var r: ResponseFlit;
    x: AnchorIndex;
    a: AnchorRecord;
begin
  r := rsp_rx.flit[0];
  response_pop(rsp_rx);
  assert crossbar_rsp_credit < RX_DEPTH "response receive credit overflow";
  crossbar_rsp_credit := crossbar_rsp_credit + 1;

  if !in_flight[r.id][r.index] | (EPOCH_IN_HEADER & r.epoch != epoch) then
    if stray < 3 then
      stray := stray + 1;
    end;
  else
    assert r.epoch = epoch "response from before the core reset taken for a new batch";
    in_flight[r.id][r.index] := false;
    for i: FlitSlot do
      if batch_table[r.id][r.index][i].valid then
        assert r.valid[i] "response lacks a slot that the batch sent";
        x := batch_table[r.id][r.index][i].anchor;
        assert anchor_used[i][x] "response names a free anchor";
        a := anchors[i][x];
        completion_write(a.slot, a.lane, r.old[i]);
        for k: LaneIndex do
          if a.heads.valid[k] then
            walkers[k].job[walkers[k].count].old := r.old[i];
            walkers[k].job[walkers[k].count].opcode := a.opcode;
            walkers[k].job[walkers[k].count].index := a.heads.index[k];
            walkers[k].count := walkers[k].count + 1;
          end;
        end;
        anchor_used[i][x] := false;
        undefine anchors[i][x];
      end;
    end;
    undefine batch_table[r.id][r.index];
  end;
end;

ruleset k: LaneIndex do
  rule "walker returns one list"
    walkers[k].count > 0
  ==>
  var j: WalkerJob;
      c: ContributorRecord;
      more: boolean;
  begin
    j := walkers[k].job[0];
    more := true;
    while more do
      assert record_used[k][j.index] "walker reads a free record";
      c := records[k][j.index];
      completion_write(c.slot, c.lane, apply(j.opcode, j.old, c.prefix, 0));
      record_used[k][j.index] := false;
      undefine records[k][j.index];
      more := c.has_next;
      if more then
        j.index := c.next;
      end;
    end;
    for i := 1 to WALKER_JOBS-1 do
      walkers[k].job[i-1] := walkers[k].job[i];
    end;
    undefine walkers[k].job[WALKER_JOBS-1];
    walkers[k].count := walkers[k].count - 1;
  end;
end;

-- COMPLETION
ruleset s: SlotIndex do
  rule "completion slot streams to the LSU"
    completion[s].valid
    & forall k: LaneIndex do completion[s].returned[k] = completion[s].expected[k] end
    & (BUG_NO_STREAM_ORDER | forall t: SlotIndex do !completion[s].wait[t] end)
  ==>
  var w: Warp;
  begin
    w := completion[s].warp;
    assert completion[s].order = warp_returned[w] "warp instructions return out of order";
    for k: LaneIndex do
      if completion[s].expected[k] then
        assert epoch | completion[s].data[k] = completion[s].reference[k] "old value differs from serial execution";
      end;
    end;
    warp_returned[w] := warp_returned[w] + 1;
    for t: SlotIndex do
      if completion[t].valid then
        completion[t].wait[s] := false;
      end;
    end;
    undefine completion[s];
    completion[s].valid := false;
  end;
end;

-- CORE RESET OF SM 0
-- The crossbar port of SM 0 resets with it. SM 1 keeps what it holds, and the
-- credits reload at once, as when ENABLE is set in the first cycle allowed.
rule "core reset of SM 0"
  CORE_RESET & !epoch & issued > 0
==>
begin
  epoch := true;
  for w: Warp do
    warp_returned[w] := warp_issued[w];
  end;
  undefine window;
  window_head := 0;
  window_count := 0;
  undefine records;
  undefine anchors;
  for k: LaneIndex do
    for r: RecordIndex do
      record_used[k][r] := false;
    end;
  end;
  for i: FlitSlot do
    for x: AnchorIndex do
      anchor_used[i][x] := false;
    end;
  end;
  for d: Dest do
    undefine queues[d];
    queues[d].wp := 0;
    queues[d].rp := 0;
  end;
  undefine batch_table;
  undefine staging;
  undefine staging_id;
  staging.count := 0;
  for i: BatchId do
    for j: FlitIndex do
      in_flight[i][j] := false;
    end;
  end;
  undefine walkers;
  for k: LaneIndex do
    walkers[k].count := 0;
  end;
  undefine completion;
  for s: SlotIndex do
    completion[s].valid := false;
  end;

  undefine crossbar_req;
  crossbar_req.count := 0;
  req_tx_credit := REQ_CREDITS;
  undefine req_rx[0];
  req_rx[0].count := 0;
  crossbar_req_credit[0] := RX_DEPTH;
  undefine executor_out[0];
  executor_out[0].count := 0;
  undefine crossbar_rsp[0];
  crossbar_rsp[0].count := 0;
  rsp_tx_credit[0] := RSP_CREDITS;
  undefine rsp_rx;
  rsp_rx.count := 0;
  crossbar_rsp_credit := RX_DEPTH;
end;

-- END OF RUN
function quiescent(): boolean;
begin
  return issued = INSTRUCTIONS
    & window_count = 0
    & (forall d: Dest do unsent(d) = 0 & req_rx[d].count = 0 & executor_out[d].count = 0
                         & crossbar_rsp[d].count = 0 end)
    & staging.count = 0 & crossbar_req.count = 0 & rsp_rx.count = 0
    & (forall k: LaneIndex do walkers[k].count = 0 end)
    & (forall s: SlotIndex do !completion[s].valid end);
end;

rule "idle after the last instruction"
  quiescent()
==>
begin
end;

startstate
begin
  issued := 0;
  sequence := 0;
  for w: Warp do
    warp_issued[w] := 0;
    warp_returned[w] := 0;
  end;
  undefine window;
  window_head := 0;
  window_count := 0;
  undefine records;
  undefine anchors;
  for k: LaneIndex do
    for r: RecordIndex do
      record_used[k][r] := false;
    end;
  end;
  for i: FlitSlot do
    for x: AnchorIndex do
      anchor_used[i][x] := false;
    end;
  end;
  undefine queues;
  undefine batch_table;
  undefine staging;
  undefine staging_id;
  staging.count := 0;
  undefine crossbar_req;
  crossbar_req.count := 0;
  undefine rsp_rx;
  rsp_rx.count := 0;
  for d: Dest do
    reference_memory[d] := 0;
    memory[d] := 0;
    queues[d].wp := 0;
    queues[d].rp := 0;
    undefine req_rx[d];
    req_rx[d].count := 0;
    undefine executor_out[d];
    executor_out[d].count := 0;
    undefine crossbar_rsp[d];
    crossbar_rsp[d].count := 0;
    crossbar_req_credit[d] := RX_DEPTH;
    rsp_tx_credit[d] := RSP_CREDITS;
  end;
  for i: BatchId do
    for j: FlitIndex do
      in_flight[i][j] := false;
    end;
  end;
  req_tx_credit := REQ_CREDITS;
  crossbar_rsp_credit := RX_DEPTH;
  undefine walkers;
  for k: LaneIndex do
    walkers[k].count := 0;
  end;
  undefine completion;
  for s: SlotIndex do
    completion[s].valid := false;
  end;
  stray := 0;
  epoch := false;
end;

-- PROPERTIES
invariant "request transmit credits conserved"
  req_tx_credit + crossbar_req.count = REQ_CREDITS;

invariant "request receive credits conserved"
  forall d: Dest do crossbar_req_credit[d] + req_rx[d].count = RX_DEPTH end;

invariant "response transmit credits conserved"
  forall d: Dest do rsp_tx_credit[d] + crossbar_rsp[d].count = RSP_CREDITS end;

invariant "response receive credits conserved"
  crossbar_rsp_credit + rsp_rx.count = RX_DEPTH;

invariant "no stray response without a reset"
  epoch | stray = 0;

invariant "memory equals serial execution at the end"
  (quiescent() & !epoch) -> forall d: Dest do memory[d] = reference_memory[d] end;

invariant "every resource is free at the end"
  quiescent() ->
    (forall k: LaneIndex do forall r: RecordIndex do !record_used[k][r] end end)
    & (forall i: FlitSlot do forall x: AnchorIndex do !anchor_used[i][x] end end)
    & (forall i: BatchId do !in_flight[i][0] & !in_flight[i][1] end);

liveness "every issued lane-op returns"
  forall w: Warp do warp_returned[w] = warp_issued[w] end;
