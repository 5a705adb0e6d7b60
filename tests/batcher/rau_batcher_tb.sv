// Directed and random test of the batcher over the queue macros, with departure, batch IDs and credits modelled.
module rau_batcher_tb;
  import rau_pkg::*;

  localparam logic [3:0] SM_ID         = 4'd9;
  localparam int         CREDITS       = 6;
  localparam int         WAIT          = 6;
  localparam int         RANDOM_CYCLES = 4000;
  localparam int         DRAIN_LIMIT   = 2000;
  localparam int         ID_HOLD       = 64;     // cycles from flit 0 to the ID's release
  localparam int         WORDS         = 4096;   // words kept per destination

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  int                  cycle = 0;

  // DUT SIGNALS
  logic [15:0][6:0]    q_wp = '0;
  logic [15:0][6:0]    q_rp;
  logic [15:0]         q_rd_en;
  logic [15:0][5:0]    q_rd_row;
  logic [15:0][63:0]   q_rd_data;
  logic [15:0]         q_wr_en = '0;
  logic [15:0][5:0]    q_wr_row = '0;
  logic [15:0][63:0]   q_wr_data = '0;
  logic                credit_load = 1'b0;
  logic [255:0]        net_req_tx_flit;
  logic                net_req_tx_valid;
  logic                net_req_tx_credit = 1'b0;
  logic                bt_free_valid = 1'b0;
  logic [7:0]          bt_free_id = '0;
  logic                bt_take;
  logic                bt_wr_en;
  logic [7:0]          bt_wr_id;
  logic                bt_wr_flit;
  logic [3:0][7:0]     bt_wr_anchor;
  logic                bt_send_en;
  logic [7:0]          bt_send_id;
  logic                bt_send_flit;
  logic                bt_send_last;
  logic                ev_batches;
  logic                ev_flits;
  logic                ev_stall_credit;
  logic                queues_empty;

  // MODEL STATE
  logic [63:0]         content [16][WORDS];
  int                  written [16];        // words presented for writing
  int                  sent [16];           // words carried by flits
  int                  pending [16];        // words presented in this cycle
  int                  plan [16];           // words to present in the next cycle
  bit                  plan_cas [16];
  int                  credit_delay_max = 2;
  int                  id_offer_percent = 100;
  bit                  ids_held = 1'b0;

  // COUNTS
  int                  flits = 0;
  int                  batches = 0;
  int                  pairs = 0;
  int                  partial = 0;
  int                  reads = 0;
  int                  cas_words = 0;
  int                  last_flit_cycle = 0;

  rau_batcher dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .q_wp              (q_wp),
    .q_rp              (q_rp),
    .q_rd_en           (q_rd_en),
    .q_rd_row          (q_rd_row),
    .q_rd_data         (q_rd_data),
    .sm_id             (SM_ID),
    .batch_wait        (8'(WAIT)),
    .credit_load       (credit_load),
    .req_credits       (5'(CREDITS)),
    .net_req_tx_flit   (net_req_tx_flit),
    .net_req_tx_valid  (net_req_tx_valid),
    .net_req_tx_credit (net_req_tx_credit),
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
    .ev_batches        (ev_batches),
    .ev_flits          (ev_flits),
    .ev_stall_credit   (ev_stall_credit),
    .queues_empty      (queues_empty)
  );

  rau_queues u_queues (
    .clk       (clk),
    .q_wr_en   (q_wr_en),
    .q_wr_row  (q_wr_row),
    .q_wr_data (q_wr_data),
    .q_rd_en   (q_rd_en),
    .q_rd_row  (q_rd_row),
    .q_rd_data (q_rd_data)
  );

  always #0.5 clk = !clk;

  // Every process samples at the rising edge, so cycle names the cycle that the edge ends.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("batcher: FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "batcher: first error, stopping");
  endtask

  // QUEUE MEMORY ORGANISATION
  // Specification, section Departure and destination queues: word n of destination d lies in macro
  // 4*(d mod 4) + (n mod 4), row (d/4)*16 + (n/4) mod 16.
  function automatic int word_macro(input int d, input int n);
    return 4 * (d % 4) + n % 4;
  endfunction

  function automatic int block_row(input int d, input int block);
    return (d / 4) * 16 + block % 16;
  endfunction

  function automatic logic [15:0] group_macros(input int d);
    return 16'hf << (4 * (d % 4));
  endfunction

  // QUEUE WORDS
  // An operation word carries an anchor of pool (n + d) mod 4. A CAS is a compare word at an even index and its swap
  // word, written in one cycle. No pad words are written, so every word is a valid slot.
  function automatic logic [63:0] operation_word(input int d, input int n);
    logic [63:0] word;
    logic [3:0]  opcode;
    opcode = 4'($urandom_range(0, 8));
    if (opcode == OP_CAS) begin
      opcode = OP_BFADD16X2;
    end
    word = '0;
    word[QW_OPCODE +: 4]       = opcode;
    word[QW_ADDR +: 16]        = 16'($urandom);
    word[QW_OPERAND +: 32]     = $urandom;
    word[QW_ANCHOR_INDEX +: 7] = 7'($urandom);
    word[QW_ANCHOR_POOL +: 2]  = 2'(n + d);
    word[QW_ANCHOR_VALID]      = 1'b1;
    word[QW_SLOT_VALID]        = 1'b1;
    return word;
  endfunction

  // DEPARTURE
  // The words presented in a cycle are written at its closing edge, and q_wp covers them from that edge on.
  // Room is judged on the q_rp of the cycle before, as departure does.
  task automatic present();
    logic [15:0]       enable;
    logic [15:0][5:0]  row;
    logic [15:0][63:0] data;
    enable = '0;
    row    = '0;
    data   = '0;
    for (int d = 0; d < 16; d++) begin
      q_wp[d] <= q_wp[d] + 7'(pending[d]);
    end
    for (int d = 0; d < 16; d++) begin
      int n;
      int stop;
      n    = written[d];
      stop = written[d] + plan[d];
      while (n < stop) begin
        content[d][n] = operation_word(d, n);
        if (plan_cas[d] && n % 2 == 0 && n + 1 < stop) begin
          content[d][n][QW_OPCODE +: 4]           = OP_CAS;
          content[d][n + 1]                       = content[d][n];
          content[d][n + 1][QW_OPERAND +: 32]     = $urandom;
          content[d][n + 1][QW_ANCHOR_INDEX +: 7] = 7'd0;
          content[d][n + 1][QW_ANCHOR_POOL +: 2]  = 2'd0;
          content[d][n + 1][QW_ANCHOR_VALID]      = 1'b0;
          content[d][n + 1][QW_SWAP]              = 1'b1;
          cas_words += 2;
          n += 2;
        end else begin
          n += 1;
        end
      end
      for (n = written[d]; n < stop; n++) begin
        int m;
        m = word_macro(d, n);
        if (enable[m]) begin
          fail($sformatf("test plan writes macro %0d twice in one cycle", m));
        end
        enable[m] = 1'b1;
        row[m]    = 6'(block_row(d, n / 4));
        data[m]   = content[d][n];
      end
      written[d]  = stop;
      pending[d]  = plan[d];
      plan[d]     = 0;
      plan_cas[d] = 1'b0;
    end
    q_wr_en   <= enable;
    q_wr_row  <= row;
    q_wr_data <= data;
  endtask

  function automatic int room(input int d);
    return 64 - int'(7'(7'(written[d]) - q_rp[d]));
  endfunction

  // One cycle: wait for the edge, then present the plan for the cycle that starts
  task automatic step();
    @(posedge clk);
    present();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // BATCH IDS
  // A taken ID is held until ID_HOLD cycles after its flit 0, then offered again.
  int  taken [$];
  bit  id_busy [192];
  int  id_release [192];
  int  offer_pointer = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (bt_take) begin
        if (!bt_free_valid) begin
          fail("bt_take without bt_free_valid");
        end
        taken.push_back(bt_free_id);
        id_busy[bt_free_id]    = 1'b1;
        id_release[bt_free_id] = -1;
        batches++;
      end
      for (int id = 0; id < 192; id++) begin
        if (id_busy[id] && id_release[id] == cycle) begin
          id_busy[id] = 1'b0;
        end
      end
      bt_free_valid <= 1'b0;
      if (!ids_held && $urandom_range(1, 100) <= id_offer_percent) begin
        for (int k = 0; k < 192; k++) begin
          int id;
          id = (offer_pointer + k) % 192;
          if (!id_busy[id]) begin
            bt_free_valid <= 1'b1;
            bt_free_id    <= 8'(id);
            offer_pointer = (id + 1) % 192;
            break;
          end
        end
      end
    end
  end

  // CROSSBAR CREDITS
  // Each flit's credit comes back 1 to credit_delay_max cycles after it, one pulse a cycle.
  int outstanding = 0;
  int credit_due [$];
  bit credits_held = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (net_req_tx_credit) begin
        outstanding--;
      end
      if (net_req_tx_valid) begin
        outstanding++;
        if (outstanding > CREDITS) begin
          fail($sformatf("flit sent with %0d flits already holding the %0d credits", outstanding - 1, CREDITS));
        end
        credit_due.push_back(cycle + $urandom_range(1, credit_delay_max));
      end
      net_req_tx_credit <= 1'b0;
      if (!credits_held && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        net_req_tx_credit <= 1'b1;
      end
    end
  end

  // QUEUE READ MONITOR
  // A read enables the four macros of one group, all at the row of one block.
  typedef struct {
    logic [15:0] enable;
    logic [5:0]  row;
    int          cycle;
  } read_t;

  read_t reads_open [$];

  always @(posedge clk) begin
    if (!rst && q_rd_en != '0) begin
      read_t read;
      int    group;
      group = -1;
      for (int g = 0; g < 4; g++) begin
        if (q_rd_en == 16'hf << (4 * g)) begin
          group = g;
        end
      end
      if (group < 0) begin
        fail($sformatf("q_rd_en 0x%04h enables macros outside the four of one queue group", q_rd_en));
      end
      for (int k = 1; k < 4; k++) begin
        if (q_rd_row[4 * group + k] != q_rd_row[4 * group]) begin
          fail($sformatf("group %0d reads rows %0d and %0d in macros %0d and %0d", group, q_rd_row[4 * group],
                         q_rd_row[4 * group + k], 4 * group, 4 * group + k));
        end
      end
      read.enable = q_rd_en;
      read.row    = q_rd_row[4 * group];
      read.cycle  = cycle;
      reads_open.push_back(read);
      reads++;
    end
  end

  // FLIT MONITOR
  int          previous_dest = -1;
  int          previous_block = 0;
  int          previous_index = 1;
  int          previous_id = 0;
  bit          previous_full = 1'b0;

  always @(posedge clk) begin
    if (!rst && bt_wr_en !== net_req_tx_valid) begin
      fail($sformatf("bt_wr_en %b with net_req_tx_valid %b", bt_wr_en, net_req_tx_valid));
    end
    if (!rst && net_req_tx_valid) begin
      check_flit();
    end
  end

  task automatic check_flit();
    logic [255:0]    flit;
    int              d;
    int              id;
    int              index;
    logic [3:0]      valid;
    logic [1:0]      cas;
    int              first;
    int              last;
    int              block;
    logic [3:0]      expected_valid;
    logic [1:0]      expected_cas;
    logic [3:0][7:0] expected_anchor;
    read_t           read;
    string           where;

    flit  = net_req_tx_flit;
    d     = flit[HDR_DEST +: 4];
    id    = flit[HDR_BATCH +: 8];
    index = flit[HDR_FLIT];
    valid = flit[HDR_SLOT_VALID +: 4];
    cas   = flit[HDR_CAS_PAIR +: 2];
    block = sent[d] / 4;
    first = sent[d] % 4;
    where = $sformatf("flit %0d to destination %0d, block %0d", flits, d, block);

    // Header
    if (flit[HDR_SRC +: 4] != SM_ID) begin
      fail($sformatf("%s has source %0d, expected %0d", where, flit[HDR_SRC +: 4], SM_ID));
    end
    if (flit[REQ_HEADER_BITS - 1:23] != '0) begin
      fail($sformatf("%s has header bits [47:23] 0x%h, expected 0", where, flit[REQ_HEADER_BITS - 1:23]));
    end
    if (id >= 192) begin
      fail($sformatf("%s has batch ID %0d", where, id));
    end

    // Words from the read pointer, in slot n mod 4
    if (valid == '0) begin
      fail($sformatf("%s has no valid slot, though no pad word was written", where));
    end
    last = 3;
    while (!valid[last]) begin
      last--;
    end
    expected_valid = 4'((5'd1 << (last + 1)) - 5'd1) & ~4'((5'd1 << first) - 5'd1);
    if (valid != expected_valid) begin
      fail($sformatf("%s has slot valid 0x%h, expected the words from slot %0d on in order (0x%h)", where, valid,
                     first, expected_valid));
    end
    if (4 * block + last + 1 > written[d]) begin
      fail($sformatf("%s carries word %0d of %0d written", where, 4 * block + last, written[d]));
    end

    // Slots, CAS pairs and anchors
    expected_anchor = '0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word;
      logic [51:0] slot;
      word = content[d][4 * block + i];
      slot = flit[REQ_HEADER_BITS + REQ_SLOT_BITS * i +: REQ_SLOT_BITS];
      if (valid[i]) begin
        if (slot != word[REQ_SLOT_BITS - 1:0]) begin
          fail($sformatf("%s has slot %0d 0x%h, expected word %0d 0x%h", where, i, slot, 4 * block + i,
                         word[REQ_SLOT_BITS - 1:0]));
        end
        if (word[QW_ANCHOR_VALID]) begin
          expected_anchor[i] = {1'b1, word[QW_ANCHOR_INDEX +: 7]};
        end
      end else if (slot != '0) begin
        fail($sformatf("%s has invalid slot %0d not zero (0x%h)", where, i, slot));
      end
    end
    for (int j = 0; j < 2; j++) begin
      logic [63:0] compare;
      compare = content[d][4 * block + 2 * j];
      expected_cas[j] = valid[2 * j + 1] && content[d][4 * block + 2 * j + 1][QW_SWAP];
      if (valid[2 * j] && compare[QW_OPCODE +: 4] == OP_CAS && !compare[QW_SWAP] && !valid[2 * j + 1]) begin
        fail($sformatf("%s splits the CAS pair in slots %0d and %0d", where, 2 * j, 2 * j + 1));
      end
    end
    if (cas != expected_cas) begin
      fail($sformatf("%s has CAS pair flags %b, expected %b", where, cas, expected_cas));
    end

    // Batch table write
    if (bt_wr_id != 8'(id) || bt_wr_flit != 1'(index) || bt_wr_anchor != expected_anchor) begin
      fail($sformatf("%s writes batch table ID %0d flit %0d anchors 0x%h, expected ID %0d flit %0d anchors 0x%h",
                     where, bt_wr_id, bt_wr_flit, bt_wr_anchor, id, index, expected_anchor));
    end

    // Batch ID and flit index
    if (index == 0) begin
      if (taken.size() == 0) begin
        fail($sformatf("%s has flit index 0 but no batch ID was taken", where));
      end
      if (id != taken[0]) begin
        fail($sformatf("%s has batch ID %0d, expected the taken ID %0d", where, id, taken[0]));
      end
      void'(taken.pop_front());
      id_release[id] = cycle + ID_HOLD;
    end else begin
      if (previous_index != 0 || previous_dest != d || previous_id != id || previous_block + 1 != block) begin
        fail($sformatf("%s is flit 1 of batch %0d, but the flit before it is flit %0d of batch %0d to %0d, block %0d",
                       where, id, previous_index, previous_id, previous_dest, previous_block));
      end
      if (!previous_full || valid != 4'hf) begin
        fail($sformatf("%s is flit 1 of batch %0d, but the two blocks are not both full", where, id));
      end
      pairs++;
    end

    // The read that fetched this block
    if (reads_open.size() == 0) begin
      fail($sformatf("%s was not read from the queue macros", where));
    end
    read = reads_open.pop_front();
    if (read.enable != group_macros(d) || read.row != 6'(block_row(d, block))) begin
      fail($sformatf("%s was read in cycle %0d with q_rd_en 0x%04h at row %0d, expected macros 0x%04h at row %0d",
                     where, read.cycle, read.enable, read.row, group_macros(d), block_row(d, block)));
    end

    sent[d]         = 4 * block + last + 1;
    previous_dest   = d;
    previous_block  = block;
    previous_index  = index;
    previous_id     = id;
    previous_full   = last == 3;
    partial        += valid != 4'hf;
    last_flit_cycle = cycle;
    flits++;
  endtask

  // DIRECTED CASES
  // Wait for the next flit to destination d and hold its arrival to the specified delay.
  task automatic expect_flit(input int d, input int write_cycle, input int delay, input string what);
    int target;
    target = sent[d];
    while (sent[d] == target) begin
      step();
      if (cycle > write_cycle + delay + 20) begin
        fail($sformatf("%s: no flit to destination %0d within %0d cycles of the write", what, d, delay + 20));
      end
    end
    if (last_flit_cycle != write_cycle + delay) begin
      fail($sformatf("%s: flit to destination %0d on the pins %0d cycles after the write, expected %0d", what, d,
                     last_flit_cycle - write_cycle, delay));
    end
  endtask

  task automatic drain(input string what);
    int start;
    bit busy;
    start = cycle;
    do begin
      step();
      busy = 1'b0;
      for (int d = 0; d < 16; d++) begin
        busy |= sent[d] != written[d];
      end
      if (cycle - start > DRAIN_LIMIT) begin
        for (int d = 0; d < 16; d++) begin
          if (sent[d] != written[d]) begin
            fail($sformatf("%s: destination %0d has sent %0d of %0d words after %0d cycles", what, d, sent[d],
                           written[d], DRAIN_LIMIT));
          end
        end
      end
    end while (busy);
    idle(4);
  endtask

  initial begin
    for (int d = 0; d < 16; d++) begin
      written[d]  = 0;
      sent[d]     = 0;
      pending[d]  = 0;
      plan[d]     = 0;
      plan_cas[d] = 1'b0;
    end

    // Reset, then the credit load that the first rise of ENABLE makes
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    credit_load <= 1'b1;
    @(posedge clk);
    credit_load <= 1'b0;
    idle(2);

    // A full block to each destination is on the pins 5 cycles after its write
    for (int d = 0; d < 16; d++) begin
      int write_cycle;
      plan[d] = 4;
      step();
      write_cycle = cycle + 1;
      expect_flit(d, write_cycle, 5, "full block");
      idle(2);
    end

    // A lone word waits BATCH_WAIT cycles, and the rest of its block then starts at slot 1
    for (int d = 15; d >= 0; d--) begin
      int write_cycle;
      plan[d] = 1;
      step();
      write_cycle = cycle + 1;
      expect_flit(d, write_cycle, WAIT + 5, "lone word");
      plan[d] = 3;
      step();
      write_cycle = cycle + 1;
      expect_flit(d, write_cycle, 5, "rest of block");
      idle(2);
    end

    // Two full blocks written while no batch ID is free leave as one batch of two flits
    for (int d = 0; d < 16; d++) begin
      int pairs_before;
      pairs_before = pairs;
      ids_held = 1'b1;
      plan[d] = 4;
      step();
      plan[d] = 4;
      plan_cas[d] = 1'b1;
      step();
      idle(3);
      ids_held = 1'b0;
      drain("two blocks");
      if (pairs != pairs_before + 1) begin
        fail($sformatf("two full blocks to destination %0d left as %0d batches of two flits", d,
                       pairs - pairs_before));
      end
    end

    // Random traffic: up to four words for one destination of each group a cycle, in busy and quiet spells,
    // with credits back late or held and batch IDs not always on offer
    credit_delay_max = 12;
    id_offer_percent = 85;
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      int rate;
      rate = (c / 250) % 2 == 0 ? 40 : 6;
      for (int g = 0; g < 4; g++) begin
        if ($urandom_range(1, 100) <= rate) begin
          int d;
          d = g + 4 * $urandom_range(0, 3);
          plan[d]     = $urandom_range(1, 4);
          plan_cas[d] = $urandom_range(1, 100) <= 20;
          if (plan_cas[d] && written[d] % 2 == 1 && plan[d] == 2) begin
            plan[d] = 3;
          end
          if (plan[d] > room(d) || written[d] + plan[d] > WORDS) begin
            plan[d] = 0;
          end
        end
      end
      credits_held = c % 500 >= 460;
      step();
    end
    credits_held     = 1'b0;
    id_offer_percent = 100;
    drain("random traffic");

    // END CHECKS
    if (reads_open.size() != 0) begin
      fail($sformatf("%0d reads of the queue macros fetched no flit, the first in cycle %0d", reads_open.size(),
                     reads_open[0].cycle));
    end
    if (taken.size() != 0) begin
      fail($sformatf("%0d batch IDs were taken but not sent", taken.size()));
    end
    if (!queues_empty) begin
      fail("queues_empty is 0 with every written word sent");
    end
    for (int d = 0; d < 16; d++) begin
      if (written[d] < 128) begin
        fail($sformatf("destination %0d took only %0d words, so its pointers never wrapped", d, written[d]));
      end
    end
    $display("batcher: PASS %0d flits (%0d partial), %0d batches (%0d of two flits), %0d reads, %0d CAS words, %0d %s",
             flits, partial, batches, pairs, reads, cas_words, cycle, "cycles");
    $finish;
  end

endmodule
