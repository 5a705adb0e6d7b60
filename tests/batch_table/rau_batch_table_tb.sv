// Directed test of the batch table against a model of the reserved and in-flight state of every batch ID.
module rau_batch_table_tb;

  import rau_pkg::*;

  localparam int IDS         = BATCH_IDS;
  localparam int HELD        = 32'h7fff_ffff;   // response kept back until released
  localparam int MIN_AGE     = 3;               // cycles from a flit's send to its response
  localparam int ROUNDS      = 6;
  localparam int MIN_TAKES   = 10;              // per ID over the run
  localparam int MIN_CLEARS  = 8;               // per ID over the run, flit 0
  localparam int PHASE_LIMIT = 4000;            // cycles of a phase that waits for a state
  localparam int CYCLE_LIMIT = 60000;

  // DEVICE UNDER TEST
  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            bt_free_valid;
  logic [7:0]      bt_free_id;
  logic            bt_take = 1'b0;
  logic            bt_wr_en = 1'b0;
  logic [7:0]      bt_wr_id = '0;
  logic            bt_wr_flit = 1'b0;
  logic [3:0][7:0] bt_wr_anchor = '0;
  logic            bt_send_en = 1'b0;
  logic [7:0]      bt_send_id = '0;
  logic            bt_send_flit = 1'b0;
  logic            bt_send_last = 1'b0;
  logic [7:0]      bt_check_id = '0;
  logic            bt_check_flit = 1'b0;
  logic            bt_check_inflight;
  logic            bt_rd_en = 1'b0;
  logic [7:0]      bt_rd_id = '0;
  logic            bt_rd_flit = 1'b0;
  logic [3:0][7:0] bt_rd_anchor;
  logic            bt_clear_en = 1'b0;
  logic [7:0]      bt_clear_id = '0;
  logic            bt_clear_flit = 1'b0;
  logic            bt_empty;

  rau_batch_table dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .bt_free_valid     (bt_free_valid),
    .bt_free_id        (bt_free_id),
    .bt_take           (bt_take),
    .bt_wr_en          (bt_wr_en),
    .bt_wr_id          (bt_wr_id),
    .bt_wr_flit        (bt_wr_flit),
    .bt_wr_anchor      (bt_wr_anchor),
    .bt_send_en        (bt_send_en),
    .bt_send_id        (bt_send_id),
    .bt_send_flit      (bt_send_flit),
    .bt_send_last      (bt_send_last),
    .bt_check_id       (bt_check_id),
    .bt_check_flit     (bt_check_flit),
    .bt_check_inflight (bt_check_inflight),
    .bt_rd_en          (bt_rd_en),
    .bt_rd_id          (bt_rd_id),
    .bt_rd_flit        (bt_rd_flit),
    .bt_rd_anchor      (bt_rd_anchor),
    .bt_clear_en       (bt_clear_en),
    .bt_clear_id       (bt_clear_id),
    .bt_clear_flit     (bt_clear_flit),
    .bt_empty          (bt_empty)
  );

  always #5 clk = !clk;

  // MODEL
  bit          reserved [IDS];      // taken and not all flits sent
  bit [1:0]    inflight [IDS];      // one bit for each flit index
  int          sent_at [IDS][2];
  int          due [IDS][2];        // first cycle in which the response may return
  logic [31:0] anchor [IDS][2];

  // STIMULUS STATE
  int          batch_id [$];        // taken batches in take order, not all flits sent
  bit          batch_two [$];
  int          batch_taken_at [$];
  int          next_flit = 0;       // of the oldest batch
  int          stall = 0;           // cycles left without a transmit credit
  int          recheck [$];         // flits cleared, to be looked up again
  int          stale [$];           // flits in flight when a reset came
  int          sweep = 0;

  bit          take_on = 1'b0;
  int          take_percent = 0;
  int          batch_limit = 0;
  bit          send_on = 1'b0;
  bit          hold_new = 1'b0;
  int          long_percent = 0;
  int          reset_left = 0;
  int          reset_length = 0;

  // EVENTS OF THE CURRENT CYCLE
  bit          ev_rst = 1'b1;       // the table starts in reset
  bit          ev_take;
  int          ev_take_id;
  bit          ev_send;
  int          ev_send_id;
  int          ev_send_flit;
  bit          ev_send_last;
  logic [31:0] ev_anchor;
  bit          ev_clear;
  int          ev_clear_id;
  int          ev_clear_flit;
  bit          ev_compare;
  int          ev_read_id;
  int          ev_read_flit;
  logic [31:0] ev_read_expect;

  // EXPECTED REGISTERED OUTPUTS
  bit          expect_empty;
  int          overlooked;          // an ID free in the cycle before, other than the one taken, or -1
  bit          compare_pending;
  int          compare_id;
  int          compare_flit;
  logic [31:0] compare_expect;

  // COUNTS
  int          cycle = 0;
  int          since_reset = 0;
  int          takes = 0;
  int          one_flit = 0;
  int          two_flit = 0;
  int          clears = 0;
  int          lookups = 0;
  int          random_lookups = 0;
  int          reads = 0;
  int          resets = 0;
  int          most_busy = 0;
  int          full_cycles = 0;
  int          reserved_idle = 0;   // cycles with flit 1 waiting and flit 0 answered
  int          fewest_takes;
  int          fewest_clears;
  int          takes_of [IDS];
  int          clears_of [IDS][2];

  task automatic fail(input string what, input int id);
    $display("batch_table: FAIL %s, ID %0d, cycle %0d", what, id, cycle);
    $fatal(1, "batch_table: stopped at the first error");
  endtask

  function automatic bit percent(input int chance);
    return $urandom_range(99) < chance;
  endfunction

  function automatic bit is_free(input int id);
    return !reserved[id] && inflight[id] == 2'b00;
  endfunction

  function automatic int free_count();
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      count += int'(is_free(id));
    end
    return count;
  endfunction

  function automatic int round_trip();
    if (percent(long_percent)) begin
      return $urandom_range(1500, 200);
    end
    return $urandom_range(40, MIN_AGE);
  endfunction

  // MODEL UPDATE
  // Called at the edge that ends a cycle, with that cycle's events, as the table applies them.
  task automatic apply_events();
    expect_empty = 1'b1;
    overlooked   = -1;
    for (int id = 0; id < IDS; id++) begin
      if (!is_free(id)) begin
        expect_empty = 1'b0;
      end else if (overlooked < 0 && !(ev_take && ev_take_id == id)) begin
        overlooked = id;
      end
    end
    compare_pending = ev_compare;
    compare_id      = ev_read_id;
    compare_flit    = ev_read_flit;
    compare_expect  = ev_read_expect;

    if (ev_rst) begin
      expect_empty    = 1'b1;
      overlooked      = -1;
      compare_pending = 1'b0;
      for (int id = 0; id < IDS; id++) begin
        for (int flit = 0; flit < 2; flit++) begin
          if (inflight[id][flit]) begin
            stale.push_back(2 * id + flit);
          end
          due[id][flit] = HELD;
        end
        reserved[id] = 1'b0;
        inflight[id] = 2'b00;
      end
      batch_id.delete();
      batch_two.delete();
      batch_taken_at.delete();
      recheck.delete();
      next_flit   = 0;
      stall       = 0;
      since_reset = 0;
      return;
    end

    if (ev_clear) begin
      inflight[ev_clear_id][ev_clear_flit] = 1'b0;
      due[ev_clear_id][ev_clear_flit]      = HELD;
      recheck.push_back(2 * ev_clear_id + ev_clear_flit);
      clears++;
      clears_of[ev_clear_id][ev_clear_flit]++;
    end
    if (ev_send) begin
      inflight[ev_send_id][ev_send_flit] = 1'b1;
      anchor[ev_send_id][ev_send_flit]   = ev_anchor;
      sent_at[ev_send_id][ev_send_flit]  = cycle - 1;
      due[ev_send_id][ev_send_flit]      = hold_new ? HELD : cycle + round_trip();
      if (ev_send_last) begin
        reserved[ev_send_id] = 1'b0;
      end
    end
    if (ev_take) begin
      reserved[ev_take_id] = 1'b1;
      takes++;
      takes_of[ev_take_id]++;
    end
    since_reset++;
  endtask

  // REGISTERED OUTPUTS
  // The offer is a register loaded from the state of the cycle before, so an ID that was free then, other than one
  // taken then, must give an offer now.
  task automatic check_registered();
    int busy;
    if (bt_free_valid === 1'b1) begin
      if (bt_free_id >= IDS) begin
        fail("offered ID out of range", int'(bt_free_id));
      end
      if (reserved[bt_free_id]) begin
        fail("offered ID is reserved", int'(bt_free_id));
      end
      if (inflight[bt_free_id] != 2'b00) begin
        fail($sformatf("offered ID is in flight (flits %b)", inflight[bt_free_id]), int'(bt_free_id));
      end
    end else if (bt_free_valid !== 1'b0) begin
      fail("bt_free_valid unknown", -1);
    end else if (overlooked >= 0) begin
      fail("free in the cycle before but no ID offered", overlooked);
    end
    if (bt_empty !== expect_empty) begin
      fail($sformatf("bt_empty is %b, model %b", bt_empty, expect_empty), -1);
    end
    if (compare_pending && bt_rd_anchor !== compare_expect) begin
      fail($sformatf("anchors of flit %0d read back as %h, written %h", compare_flit, bt_rd_anchor, compare_expect),
           compare_id);
    end

    busy = IDS - free_count();
    if (busy > most_busy) begin
      most_busy = busy;
    end
    if (bt_free_valid === 1'b0 && !rst) begin
      full_cycles++;
    end
    if (batch_id.size() > 0 && next_flit == 1 && inflight[batch_id[0]] == 2'b00) begin
      reserved_idle++;
    end
  endtask

  // RETURN SIDE
  // Pick a due response of a flit sent at least MIN_AGE cycles ago, from a random start.
  function automatic int pick_response();
    int start;
    int flat;
    start = $urandom_range(2 * IDS - 1);
    for (int step = 0; step < 2 * IDS; step++) begin
      flat = (start + step) % (2 * IDS);
      if (inflight[flat / 2][flat % 2] && due[flat / 2][flat % 2] <= cycle
          && sent_at[flat / 2][flat % 2] <= cycle - MIN_AGE) begin
        return flat;
      end
    end
    return -1;
  endfunction

  // ONE CYCLE
  // The table and the model take the events at the rising edge. Inputs change 1 ns after it, and the in-flight lookup
  // is compared 0.5 ns later.
  task automatic step();
    int  target;
    int  id;
    int  flit;
    bit  clear;
    bit  read;
    bit  expect_inflight;

    @(posedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached", -1);
    end
    apply_events();
    #1;
    check_registered();

    bt_take      = 1'b0;
    bt_wr_en     = 1'b0;
    bt_send_en   = 1'b0;
    bt_send_last = 1'b0;
    bt_rd_en     = 1'b0;
    bt_clear_en  = 1'b0;
    ev_rst       = 1'b0;
    ev_take      = 1'b0;
    ev_send      = 1'b0;
    ev_clear     = 1'b0;
    ev_compare   = 1'b0;

    // Traffic goes on in the first cycle of a reset, and stops after it.
    if (reset_left > 0) begin
      rst    = 1'b1;
      ev_rst = 1'b1;
      reset_left--;
      if (reset_left < reset_length - 1) begin
        #1;
        return;
      end
    end else begin
      rst = 1'b0;
    end

    // BATCHER SIDE
    if (take_on && bt_free_valid === 1'b1 && batch_id.size() < batch_limit
        && (percent(take_percent) || since_reset < 4)) begin
      bt_take    = 1'b1;
      ev_take    = 1'b1;
      ev_take_id = int'(bt_free_id);
      batch_id.push_back(ev_take_id);
      batch_two.push_back(percent(50));
      batch_taken_at.push_back(cycle);
    end

    if (send_on && batch_id.size() > 0 && batch_taken_at[0] < cycle) begin
      if (stall > 0) begin
        stall--;
      end else if (percent(next_flit == 1 ? 12 : 2)) begin
        stall = $urandom_range(60, 5);
      end else if (percent(85)) begin
        ev_send      = 1'b1;
        ev_send_id   = batch_id[0];
        ev_send_flit = next_flit;
        ev_send_last = !batch_two[0] || next_flit == 1;
        ev_anchor    = $urandom;
        bt_send_en   = 1'b1;
        bt_send_id   = 8'(ev_send_id);
        bt_send_flit = 1'(ev_send_flit);
        bt_send_last = ev_send_last;
        bt_wr_en     = 1'b1;
        bt_wr_id     = 8'(ev_send_id);
        bt_wr_flit   = 1'(ev_send_flit);
        bt_wr_anchor = ev_anchor;
        if (ev_send_last) begin
          if (batch_two[0]) begin
            two_flit++;
          end else begin
            one_flit++;
          end
          void'(batch_id.pop_front());
          void'(batch_two.pop_front());
          void'(batch_taken_at.pop_front());
          next_flit = 0;
        end else begin
          next_flit = 1;
        end
      end
    end

    // RETURN SIDE
    // One lookup a cycle: flits lost in a reset, flits just cleared, a due response, a random ID and flit, or the sweep
    // over every ID and flit.
    target = -1;
    clear  = 1'b0;
    read   = 1'b0;
    if (stale.size() > 0) begin
      target = stale.pop_front();
      read   = 1'b1;
    end else if (recheck.size() > 0 && percent(75)) begin
      target = recheck.pop_front();
    end else if (percent(60)) begin
      target = pick_response();
      clear  = target >= 0;
      read   = target >= 0;
    end
    if (target < 0 && percent(4)) begin
      target = 2 * $urandom_range(255) + $urandom_range(1);
      read   = target < 2 * IDS;
      random_lookups++;
    end
    if (target < 0) begin
      target = sweep;
      sweep  = (sweep + 1) % (2 * IDS);
      read   = percent(50);
    end
    id   = target / 2;
    flit = target % 2;

    bt_check_id   = 8'(id);
    bt_check_flit = 1'(flit);
    if (read) begin
      bt_rd_en   = 1'b1;
      bt_rd_id   = 8'(id);
      bt_rd_flit = 1'(flit);
      if (id < IDS && inflight[id][flit] && sent_at[id][flit] <= cycle - MIN_AGE) begin
        ev_compare     = !ev_rst;
        ev_read_id     = id;
        ev_read_flit   = flit;
        ev_read_expect = anchor[id][flit];
      end
    end

    #0.5;
    expect_inflight = id < IDS && inflight[id][flit];
    if (bt_check_inflight !== expect_inflight) begin
      fail($sformatf("in-flight lookup of flit %0d reads %b, model %b", flit, bt_check_inflight, expect_inflight), id);
    end
    lookups++;

    if (clear) begin
      bt_clear_en   = 1'b1;
      bt_clear_id   = 8'(id);
      bt_clear_flit = 1'(flit);
      ev_clear      = 1'b1;
      ev_clear_id   = id;
      ev_clear_flit = flit;
    end
    if (ev_compare) begin
      reads++;
    end
    #0.5;
  endtask

  // PHASES
  task automatic set_traffic(input bit take, input int chance, input int limit, input bit send, input bit hold,
                             input int long_share);
    take_on      = take;
    take_percent = chance;
    batch_limit  = limit;
    send_on      = send;
    hold_new     = hold;
    long_percent = long_share;
  endtask

  task automatic release_held(input int latest);
    for (int id = 0; id < IDS; id++) begin
      for (int flit = 0; flit < 2; flit++) begin
        if (inflight[id][flit] && due[id][flit] == HELD) begin
          due[id][flit] = cycle + $urandom_range(latest, 0);
        end
      end
    end
  endtask

  task automatic bring_forward(input int latest);
    int soon;
    for (int id = 0; id < IDS; id++) begin
      for (int flit = 0; flit < 2; flit++) begin
        soon = cycle + $urandom_range(latest, 0);
        if (inflight[id][flit] && due[id][flit] > soon) begin
          due[id][flit] = soon;
        end
      end
    end
  endtask

  task automatic reset_table(input int length);
    reset_left   = length;
    reset_length = length;
    resets++;
    repeat (length + 1) step();
  endtask

  // Every offered ID is taken and no response returns, until no ID is free and every batch has left.
  task automatic fill();
    int start;
    start = cycle;
    set_traffic(1'b1, 90, 4, 1'b1, 1'b1, 0);
    while (free_count() != 0 || batch_id.size() != 0) begin
      step();
      if (cycle - start > PHASE_LIMIT) begin
        fail("the table never filled up", -1);
      end
    end
    repeat (4) step();
  endtask

  task automatic churn(input int cycles);
    set_traffic(1'b1, 80, 3, 1'b1, 1'b0, 30);
    release_held(600);
    repeat (cycles) step();
  endtask

  // No takes, every batch sent and every response returned, until the table is empty.
  task automatic drain();
    int start;
    start = cycle;
    set_traffic(1'b0, 0, 0, 1'b1, 1'b0, 0);
    release_held(30);
    bring_forward(30);
    while (free_count() != IDS || batch_id.size() != 0) begin
      step();
      if (cycle - start > PHASE_LIMIT) begin
        fail("the table never drained", -1);
      end
    end
    repeat (4) step();
  endtask

  // Every offered ID is taken and none is sent, until no ID is free. Each free ID must be offered once.
  task automatic exhaust(input int stop_after);
    int start;
    int takes_before;
    start        = cycle;
    takes_before = takes;
    set_traffic(1'b1, 95, IDS + 1, 1'b0, 1'b0, 0);
    while (free_count() != 0) begin
      step();
      if (takes - takes_before >= stop_after) begin
        return;
      end
      if (cycle - start > PHASE_LIMIT) begin
        fail("the table never ran out of IDs", -1);
      end
    end
    repeat (4) step();
  endtask

  // STIMULUS
  initial begin
    for (int id = 0; id < IDS; id++) begin
      for (int flit = 0; flit < 2; flit++) begin
        due[id][flit]       = HELD;
        sent_at[id][flit]   = 0;
        anchor[id][flit]    = '0;
        clears_of[id][flit] = 0;
      end
      takes_of[id] = 0;
    end
    reset_table(8);

    for (int round = 0; round < ROUNDS; round++) begin
      fill();
      if (round == 4) begin
        reset_table(8);
        fill();
      end
      churn(700);
      if (round == 1 || round == 3) begin
        reset_table(round == 1 ? 8 : 11);
      end
      churn(900);
      drain();
      exhaust(round == 2 ? 120 : IDS + 1);
      if (round == 2) begin
        reset_table(8);
        exhaust(IDS + 1);
      end
      drain();
    end

    fewest_takes  = takes;
    fewest_clears = clears;
    for (int id = 0; id < IDS; id++) begin
      fewest_takes  = takes_of[id] < fewest_takes ? takes_of[id] : fewest_takes;
      fewest_clears = clears_of[id][0] < fewest_clears ? clears_of[id][0] : fewest_clears;
      if (takes_of[id] < MIN_TAKES) begin
        fail($sformatf("taken only %0d times", takes_of[id]), id);
      end
      if (clears_of[id][0] < MIN_CLEARS) begin
        fail($sformatf("flit 0 cleared only %0d times", clears_of[id][0]), id);
      end
      if (clears_of[id][1] == 0) begin
        fail("flit 1 never cleared", id);
      end
    end

    $display("batch_table: every ID taken at least %0d times and its flit 0 cleared at least %0d times, %0d anchor reads",
             fewest_takes, fewest_clears, reads);
    $display("batch_table: %0d random lookups, up to %0d IDs busy, %0d cycles without an offer, %0d cycles with flit 1 waiting and flit 0 answered",
             random_lookups, most_busy, full_cycles, reserved_idle);
    $display("batch_table: PASS %0d cycles, %0d takes, %0d one-flit and %0d two-flit batches, %0d clears, %0d lookups, %0d resets",
             cycle, takes, one_flit, two_flit, clears, lookups, resets);
    $finish;
  end

endmodule
