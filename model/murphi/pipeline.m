-- SIZES
const
  CHECK_WINDOW: true;      -- false checks the executor instead
  PORTS: 2;
  ENTRIES: 4;
  NEARLY_FULL: 2;          -- heads are due while fewer entries are free
  HOLD_TIME: 2;
  DEPART_GAP: 2;           -- cycles from the closing edge to the departure decision
  RECORDS: 2;              -- per record pool
  LANE_OPS: 4;             -- lane-ops into the window in one run
  LANES: 2;                -- executor lanes, one aligned CAS pair
  FLITS: 3;                -- flits into the executor in one run
  RESPONSE_DEPTH: 2;
  VALUES: 4;
  ADDRESSES: 2;

-- PLANTED FAULTS
  BUG_SAME_BEAT_HIT: false;
  BUG_NO_FORWARD: false;
  BUG_SHORT_FORWARD: false;
  BUG_NO_SPLIT: false;

type
  Port: 0..PORTS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  RecordIndex: 0..RECORDS-1;
  Id: 0..LANE_OPS-1;
  IdCount: 0..LANE_OPS;
  IdSet: array[Id] of boolean;
  Addr: 0..ADDRESSES-1;
  Value: 0..VALUES-1;
  Opcode: enum { ADD, XCHG, CAS };
  Choice: 0..4;            -- 0 idle, else opcode and address
  Outcome: enum { HIT, JOIN, ALLOC };
  BankMode: enum { READ_FIRST, WRITE_FIRST };

  LaneOp: record
    valid: boolean;
    addr: Addr;
    opcode: Opcode;
    id: Id;
  end;

  W2Op: record
    valid: boolean;
    outcome: Outcome;
    entry: EntryIndex;
    id: Id;
  end;

  ContributorRecord: record
    prefix: IdSet;
    id: Id;
    has_next: boolean;
    next: RecordIndex;
  end;

  W3Op: record
    valid: boolean;
    index: RecordIndex;
    data: ContributorRecord;
  end;

  WindowEntry: record
    valid: boolean;
    open: boolean;
    addr: Addr;
    opcode: Opcode;
    acc: IdSet;
    alloc_id: Id;
    age: 0..HOLD_TIME;
    since_close: 0..3;
    head_valid: array[Port] of boolean;
    head: array[Port] of RecordIndex;
  end;

  ExecutorLane: record
    valid: boolean;
    addr: Addr;
    opcode: Opcode;
    a: Value;
    b: Value;
    flit: 0..FLITS-1;
    slot: 0..LANES-1;
    data: Value;           -- read data captured at the pins
    new: Value;
    expected: Value;       -- reference only
  end;

  Write: record
    valid: boolean;
    addr: Addr;
    data: Value;
  end;

  Flit: record
    valid: array[0..LANES-1] of boolean;
    opcode: array[0..LANES-1] of Opcode;
    addr: array[0..LANES-1] of Addr;
    a: array[0..LANES-1] of Value;
    b: array[0..LANES-1] of Value;
    flit: 0..FLITS-1;
  end;

var
  -- WINDOW
  input: array[Port] of LaneOp;
  w2: array[Port] of W2Op;
  w3: array[Port] of W3Op;
  window: array[EntryIndex] of WindowEntry;
  head: EntryIndex;
  count: EntryCount;
  ready: boolean;
  record_used: array[Port] of array[RecordIndex] of boolean;
  records: array[Port] of array[RecordIndex] of ContributorRecord;
  leaving: array[Port] of WindowEntry;
  issued: IdCount;
  op_addr: array[Id] of Addr;               -- reference only
  op_opcode: array[Id] of Opcode;           -- reference only
  departed: IdSet;                          -- reference only

  -- EXECUTOR
  bank: BankMode;
  memory: array[Addr] of Value;
  reference: array[Addr] of Value;          -- reference only
  current: Flit;
  current_valid: boolean;
  stage: array[0..4] of array[0..LANES-1] of ExecutorLane;
  history: array[1..3] of array[0..LANES-1] of Write;
  read_data: array[1..2] of array[0..LANES-1] of Value;
  flits_in: 0..FLITS;
  lanes_left: array[0..FLITS-1] of 0..LANES;
  responses: 0..RESPONSE_DEPTH;
  in_pipeline: 0..FLITS;

-- WINDOW FUNCTIONS
function in_ring(e: EntryIndex): boolean;
begin
  return (e + ENTRIES - head) % ENTRIES < count;
end;

function free_records(p: Port): 0..RECORDS;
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

function choice_addr(c: Choice): Addr;
begin
  return (c - 1) % 2;
end;

function choice_opcode(c: Choice): Opcode;
begin
  if c <= 2 then
    return ADD;
  else
    return XCHG;
  end;
end;

-- Walk the lists of a departed entry and compare them with arrival order.
procedure check_leaving(x: WindowEntry);
var seen: IdSet;
    r: RecordIndex;
    more: boolean;
    c: ContributorRecord;
    oldest: boolean;
begin
  for j: Id do
    seen[j] := false;
  end;
  seen[x.alloc_id] := true;
  for p: Port do
    if x.head_valid[p] then
      r := x.head[p];
      more := true;
      while more do
        assert record_used[p][r] "list reaches a free record";
        c := records[p][r];
        assert !seen[c.id] "lane-op listed twice";
        seen[c.id] := true;
        for j: Id do
          assert c.prefix[j] = (x.acc[j] & j < c.id) "prefix differs from arrival order";
        end;
        record_used[p][r] := false;
        undefine records[p][r];
        more := c.has_next;
        if more then
          r := c.next;
        end;
      end;
    end;
  end;
  oldest := true;
  for j: Id do
    assert seen[j] = x.acc[j] "accumulator and contributor lists differ";
    if x.acc[j] then
      assert op_addr[j] = x.addr "lane-op merged across addresses";
    end;
    if j < issued then
      if op_addr[j] = x.addr & !departed[j] then
        if x.acc[j] then
          assert oldest "entry skips an older lane-op of its address";
          assert op_opcode[j] = x.opcode "lane-op merged across opcodes";
          departed[j] := true;
        else
          oldest := false;
        end;
      end;
    end;
  end;
end;

procedure take_record(p: Port; var r: RecordIndex);
begin
  assert free_records(p) > 0 "record pool overflow";
  r := 0;
  while record_used[p][r] do
    r := r + 1;
  end;
  record_used[p][r] := true;
end;

ruleset c0: Choice; c1: Choice; fit: 0..PORTS do
  rule "window clock"
    CHECK_WINDOW
    & (c0 + c1 = 0 | (ready & issued + (c0 != 0 ? 1 : 0) + (c1 != 0 ? 1 : 0) <= LANE_OPS))
  ==>
  var leave: 0..PORTS;
      alloc_count: 0..PORTS;
      target: array[Port] of EntryIndex;
      outcome: array[Port] of Outcome;
      closing: array[EntryIndex] of boolean;
      acc: IdSet;
      r: RecordIndex;
      t: EntryIndex;
      e: EntryIndex;
      q: Port;
      found: boolean;
      stop: boolean;
      free_next: EntryCount;
      lanes: 0..PORTS;
      need: 0..3*PORTS;
  begin
    -- departed last cycle: walk the lists as the anchor write would
    for p: Port do
      if leaving[p].valid then
        check_leaving(leaving[p]);
      end;
    end;
    undefine leaving;
    for p: Port do
      leaving[p].valid := false;
    end;

    -- W3
    for p: Port do
      if w3[p].valid then
        records[p][w3[p].index] := w3[p].data;
      end;
    end;

    -- departure decision, in ring order from the head
    leave := 0;
    stop := false;
    for k := 0 to PORTS-1 do
      e := (head + k) % ENTRIES;
      if !stop & k < fit & k < count then
        if !window[e].open & window[e].since_close >= DEPART_GAP then
          leaving[k] := window[e];
          leave := leave + 1;
        else
          stop := true;
        end;
      end;
    end;

    -- W2
    for p: Port do
      w3[p].valid := false;
      undefine w3[p].index;
      undefine w3[p].data;
    end;
    for p: Port do
      if w2[p].valid then
        e := w2[p].entry;
        assert (e + ENTRIES - head) % ENTRIES >= leave "merge into an entry that is leaving";
        assert window[e].valid "merge into a free entry";
        if w2[p].outcome = ALLOC then
          for j: Id do
            window[e].acc[j] := j = w2[p].id;
          end;
        else
          acc := window[e].acc;
          take_record(p, r);
          w3[p].valid := true;
          w3[p].index := r;
          w3[p].data.prefix := acc;
          w3[p].data.id := w2[p].id;
          w3[p].data.has_next := window[e].head_valid[p];
          if window[e].head_valid[p] then
            w3[p].data.next := window[e].head[p];
          end;
          window[e].head_valid[p] := true;
          window[e].head[p] := r;
          window[e].acc[w2[p].id] := true;
        end;
      end;
    end;

    -- W1
    alloc_count := 0;
    for e2: EntryIndex do
      closing[e2] := false;
    end;
    for p: Port do
      if input[p].valid then
        found := false;
        -- latest earlier port of this beat with the same address
        for j: Port do
          if j < p & input[j].valid & input[j].addr = input[p].addr then
            found := true;
            q := j;
          end;
        end;
        if found & !BUG_SAME_BEAT_HIT then
          if input[p].opcode = ADD & input[q].opcode = ADD then
            if outcome[q] = HIT then
              outcome[p] := HIT;
            else
              outcome[p] := JOIN;
            end;
            target[p] := target[q];
          else
            outcome[p] := ALLOC;
          end;
        else
          outcome[p] := ALLOC;
          if input[p].opcode = ADD then
            for e2: EntryIndex do
              if in_ring(e2) & window[e2].open & window[e2].addr = input[p].addr
                 & window[e2].opcode = ADD & (BUG_SAME_BEAT_HIT | !closing[e2]) then
                outcome[p] := HIT;
                target[p] := e2;
              end;
            end;
          end;
          if found & outcome[p] = ALLOC & input[p].opcode = ADD & input[q].opcode = ADD then
            outcome[p] := JOIN;
            target[p] := target[q];
          end;
        end;
        if outcome[p] = ALLOC then
          assert count + alloc_count < ENTRIES "window overflow";
          t := (head + count + alloc_count) % ENTRIES;
          alloc_count := alloc_count + 1;
          for e2: EntryIndex do
            if (in_ring(e2) & window[e2].open & window[e2].addr = input[p].addr) then
              closing[e2] := true;
            end;
          end;
          for j: Port do
            if j < p & input[j].valid & input[j].addr = input[p].addr & outcome[j] != HIT then
              closing[target[j]] := true;
            end;
          end;
          target[p] := t;
          window[t].valid := true;
          window[t].open := input[p].opcode = ADD;
          window[t].addr := input[p].addr;
          window[t].opcode := input[p].opcode;
          undefine window[t].acc;
          window[t].alloc_id := input[p].id;
          window[t].age := 0;
          window[t].since_close := 0;
          if input[p].opcode != ADD then
            window[t].since_close := 1;
          end;
          for j: Port do
            window[t].head_valid[j] := false;
          end;
        end;
      end;
    end;

    -- closing by hold time and nearly full
    for k := 0 to ENTRIES-1 do
      e := (head + k) % ENTRIES;
      if k < count & window[e].open then
        if window[e].age >= HOLD_TIME | (ENTRIES - count < NEARLY_FULL & k < PORTS) then
          closing[e] := true;
        end;
      end;
    end;

    -- counters, freed head entries, new tail entries
    for k := 0 to ENTRIES-1 do
      e := (head + k) % ENTRIES;
      if k < count then
        if window[e].age < HOLD_TIME then
          window[e].age := window[e].age + 1;
        end;
        if !window[e].open & window[e].since_close < 3 then
          window[e].since_close := window[e].since_close + 1;
        end;
      end;
    end;
    for e2: EntryIndex do
      if closing[e2] then
        window[e2].open := false;
        window[e2].since_close := 1;
      end;
    end;
    for k := 0 to PORTS-1 do
      if k < leave then
        undefine window[head];
        window[head].valid := false;
        head := (head + 1) % ENTRIES;
        count := count - 1;
      end;
    end;
    count := count + alloc_count;

    -- W1 results into W2
    undefine w2;
    for p: Port do
      w2[p].valid := input[p].valid;
      if input[p].valid then
        w2[p].outcome := outcome[p];
        w2[p].entry := target[p];
        w2[p].id := input[p].id;
      end;
    end;

    -- LSU beat into the input flops
    undefine input;
    lanes := 0;
    for p: Port do
      input[p].valid := false;
    end;
    if c0 != 0 then
      input[0].valid := true;
      input[0].addr := choice_addr(c0);
      input[0].opcode := choice_opcode(c0);
      input[0].id := issued;
      op_addr[issued] := input[0].addr;
      op_opcode[issued] := input[0].opcode;
      departed[issued] := false;
      issued := issued + 1;
      lanes := lanes + 1;
    end;
    if c1 != 0 then
      input[1].valid := true;
      input[1].addr := choice_addr(c1);
      input[1].opcode := choice_opcode(c1);
      input[1].id := issued;
      op_addr[issued] := input[1].addr;
      op_opcode[issued] := input[1].opcode;
      departed[issued] := false;
      issued := issued + 1;
      lanes := lanes + 1;
    end;

    -- ready, a cycle ahead: room for this beat and a full one behind it
    free_next := ENTRIES - count;
    ready := free_next >= lanes + PORTS;
    for p: Port do
      need := 1;
      if input[p].valid then
        need := need + 1;
      end;
      if w2[p].valid then
        need := need + 1;
      end;
      if free_records(p) < need then
        ready := false;
      end;
    end;
  end;
end;

-- EXECUTOR FUNCTIONS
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

-- Newest write of the address that reached the port no earlier than the read.
function forward(x: ExecutorLane): Value;
var v: Value;
    found: boolean;
    depth: 1..3;
begin
  v := x.data;
  if BUG_NO_FORWARD then
    return v;
  end;
  depth := 3;
  if BUG_SHORT_FORWARD then
    depth := 1;
  end;
  found := false;
  for l := 0 to LANES-1 do
    if stage[4][l].valid & stage[4][l].addr = x.addr then
      v := stage[4][l].new;
      found := true;
    end;
  end;
  for h := 1 to 3 do
    for l := 0 to LANES-1 do
      if !found & h <= depth & history[h][l].valid & history[h][l].addr = x.addr then
        v := history[h][l].data;
        found := true;
      end;
    end;
  end;
  return v;
end;

function flit_choice_valid(c0: Choice; c1: Choice; cas: 0..2): boolean;
begin
  if cas != 0 then
    return c0 = 0 & c1 = 0;
  else
    return c0 + c1 != 0;
  end;
end;

ruleset c0: Choice; c1: Choice; cas: 0..2; take: boolean; drain: boolean do
  rule "executor clock"
    !CHECK_WINDOW
    & (!take | (flit_choice_valid(c0, c1, cas) & flits_in < FLITS))
    & (take | (c0 = 0 & c1 = 0 & cas = 0))
    & (!drain | responses > 0)
  ==>
  var issue: array[0..LANES-1] of boolean;
      old: Value;
      sample: array[0..LANES-1] of Value;
      f: Flit;
      seq: 0..2*FLITS;
  begin
    -- bank: read in stage 0, write from the write flops
    for l := 0 to LANES-1 do
      if stage[0][l].valid then
        sample[l] := memory[stage[0][l].addr];
      end;
    end;
    for l := 0 to LANES-1 do
      if stage[4][l].valid then
        memory[stage[4][l].addr] := stage[4][l].new;
      end;
    end;
    if bank = WRITE_FIRST then
      for l := 0 to LANES-1 do
        if stage[0][l].valid then
          sample[l] := memory[stage[0][l].addr];
        end;
      end;
    end;

    -- compute stage
    for l := 0 to LANES-1 do
      if stage[3][l].valid then
        old := forward(stage[3][l]);
        assert old = stage[3][l].expected "old value differs from serial execution";
        stage[3][l].new := apply(stage[3][l].opcode, old, stage[3][l].a, stage[3][l].b);
        lanes_left[stage[3][l].flit] := lanes_left[stage[3][l].flit] - 1;
        if lanes_left[stage[3][l].flit] = 0 then
          assert responses < RESPONSE_DEPTH "response FIFO overflow";
          responses := responses + 1;
          in_pipeline := in_pipeline - 1;
        end;
      end;
    end;
    if drain then
      responses := responses - 1;
    end;

    -- shift
    for h := 3 to 2 by -1 do
      history[h] := history[h-1];
    end;
    for l := 0 to LANES-1 do
      history[1][l].valid := stage[4][l].valid;
      if stage[4][l].valid then
        history[1][l].addr := stage[4][l].addr;
        history[1][l].data := stage[4][l].new;
      else
        undefine history[1][l].addr;
        undefine history[1][l].data;
      end;
    end;
    stage[4] := stage[3];
    stage[3] := stage[2];
    for l := 0 to LANES-1 do
      if stage[3][l].valid then
        stage[3][l].data := read_data[2][l];
      end;
    end;
    stage[2] := stage[1];
    stage[1] := stage[0];
    read_data[2] := read_data[1];
    for l := 0 to LANES-1 do
      if stage[1][l].valid then
        read_data[1][l] := sample[l];
      else
        undefine read_data[1][l];
      end;
    end;

    -- issue: lanes whose address no earlier remaining lane has
    undefine stage[0];
    for l := 0 to LANES-1 do
      stage[0][l].valid := false;
      issue[l] := false;
    end;
    if current_valid then
      for l := 0 to LANES-1 do
        if current.valid[l] then
          issue[l] := true;
          for j := 0 to LANES-1 do
            if j < l & current.valid[j] & current.addr[j] = current.addr[l] & !BUG_NO_SPLIT then
              issue[l] := false;
            end;
          end;
        end;
      end;
      for l := 0 to LANES-1 do
        if issue[l] then
          stage[0][l].valid := true;
          stage[0][l].addr := current.addr[l];
          stage[0][l].opcode := current.opcode[l];
          stage[0][l].a := current.a[l];
          stage[0][l].b := current.b[l];
          stage[0][l].flit := current.flit;
          stage[0][l].slot := l;
          stage[0][l].expected := reference[current.addr[l]];
          reference[current.addr[l]] := apply(current.opcode[l], reference[current.addr[l]],
                                              current.a[l], current.b[l]);
          current.valid[l] := false;
        end;
      end;
      current_valid := exists l: 0..LANES-1 do current.valid[l] end;
      if !current_valid then
        undefine current;
      end;
    end;

    -- next flit, only with its response entry reserved
    if take & !current_valid & responses + in_pipeline < RESPONSE_DEPTH then
      seq := flits_in * 2;
      for l := 0 to LANES-1 do
        f.valid[l] := false;
      end;
      if cas != 0 then
        f.valid[0] := true;
        f.opcode[0] := CAS;
        f.addr[0] := cas - 1;
        f.a[0] := seq % 2;
        f.b[0] := (seq + 2) % VALUES;
      else
        if c0 != 0 then
          f.valid[0] := true;
          f.opcode[0] := choice_opcode(c0);
          f.addr[0] := choice_addr(c0);
          f.a[0] := (seq % 3) + 1;
          f.b[0] := 0;
        end;
        if c1 != 0 then
          f.valid[1] := true;
          f.opcode[1] := choice_opcode(c1);
          f.addr[1] := choice_addr(c1);
          f.a[1] := ((seq + 1) % 3) + 1;
          f.b[1] := 0;
        end;
      end;
      f.flit := flits_in;
      lanes_left[flits_in] := 0;
      for l := 0 to LANES-1 do
        if f.valid[l] then
          lanes_left[flits_in] := lanes_left[flits_in] + 1;
        end;
      end;
      flits_in := flits_in + 1;
      in_pipeline := in_pipeline + 1;
      current := f;
      current_valid := true;
    end;
  end;
end;

-- END OF RUN
function window_idle(): boolean;
begin
  return count = 0 & (forall p: Port do !input[p].valid & !w2[p].valid & !w3[p].valid & !leaving[p].valid end);
end;

function executor_idle(): boolean;
begin
  return !current_valid & in_pipeline = 0
    & (forall s := 0 to 4 do forall l := 0 to LANES-1 do !stage[s][l].valid end end)
    & (forall h := 1 to 3 do forall l := 0 to LANES-1 do !history[h][l].valid end end);
end;

ruleset mode: BankMode do
  startstate
  begin
    undefine input;
    undefine w2;
    undefine w3;
    undefine window;
    undefine records;
    undefine leaving;
    undefine op_addr;
    undefine op_opcode;
    undefine departed;
    for p: Port do
      input[p].valid := false;
      w2[p].valid := false;
      w3[p].valid := false;
      leaving[p].valid := false;
      for r: RecordIndex do
        record_used[p][r] := false;
      end;
    end;
    for e: EntryIndex do
      window[e].valid := false;
    end;
    head := 0;
    count := 0;
    ready := true;
    issued := 0;

    undefine stage;
    undefine history;
    undefine read_data;
    undefine current;
    undefine lanes_left;
    bank := mode;
    if CHECK_WINDOW then
      undefine bank;
    end;
    for a: Addr do
      memory[a] := 0;
      reference[a] := 0;
    end;
    for s := 0 to 4 do
      for l := 0 to LANES-1 do
        stage[s][l].valid := false;
      end;
    end;
    for h := 1 to 3 do
      for l := 0 to LANES-1 do
        history[h][l].valid := false;
      end;
    end;
    current_valid := false;
    flits_in := 0;
    responses := 0;
    in_pipeline := 0;
  end;
end;

-- PROPERTIES
invariant "no lost update at the scratchpad"
  (!CHECK_WINDOW & executor_idle()) -> forall a: Addr do memory[a] = reference[a] end;

invariant "every lane-op leaves the window exactly once"
  (CHECK_WINDOW & window_idle()) -> forall j: Id do j < issued -> departed[j] end;

liveness "window drains"
  !CHECK_WINDOW | window_idle();

liveness "executor drains"
  CHECK_WINDOW | executor_idle();
