`timescale 1ns/1ps

package rau_tb_env_pkg;

  import rau_pkg::*;
  import rau_tb_pkg::*;

  class rau_tb_env;

    virtual rau_tb_if vif;
    real      core_period;
    real      reg_period;

    function new(virtual rau_tb_if bus);
      vif = bus;
    endfunction

    // RUN SETTINGS
    string       test_name;
    int          seed;
    int          sm_id;                   // own SM
    int          latency;                 // network round trip
    int          credit_delay;
    bit          bank_write_first;
    int          rsp_ready_pct;
    int          watchdog_cycles;
    int          extra_latency [16];
    int          response_jitter;         // responses of different batches may overtake each other

    // ERRORS
    int errors;
    int cycle;

    function void finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in %s", errors, test_name);
      end
      $finish;
    endfunction

    function void fail(input string message);
      errors++;
      $display("BENCH FAIL [cycle %0d] %s", cycle, message);
      if (errors >= ERROR_LIMIT) begin
        $display("too many errors, stopping");
        finish_run();
      end
    endfunction

    // RANDOM NUMBERS
    // Traffic and agents draw from separate generators, so DUT timing never changes the traffic.
    logic [63:0] main_state;
    logic [63:0] agent_state;

    function logic [31:0] rand32();
      main_state ^= main_state << 13;
      main_state ^= main_state >> 7;
      main_state ^= main_state << 17;
      return main_state[63:32] ^ main_state[31:0];
    endfunction

    function int rand_below(input int n);
      return int'(rand32() % 32'(n));
    endfunction

    function logic [31:0] agent_rand();
      agent_state ^= agent_state << 13;
      agent_state ^= agent_state >> 7;
      agent_state ^= agent_state << 17;
      return agent_state[63:32] ^ agent_state[31:0];
    endfunction

    // MEMORIES
    logic [31:0] ref_mem [16 * WORDS];      // serial reference of the LSU's lane-ops, index {dest, addr}
    logic [31:0] net_mem [17 * WORDS];      // other SMs' scratchpads, and the home executor reference
    logic [31:0] spm_mem [WORDS];           // own scratchpad bank
    logic [31:0] inject_shadow [WORDS];     // injected words as the generator predicts them

    function void init_memories();
      for (int s = 0; s < 16; s++) begin
        for (int a = 0; a < WORDS; a++) begin
          ref_mem[s * WORDS + a] = initial_word(s, a);
          net_mem[s * WORDS + a] = initial_word(s, a);
        end
      end
      for (int a = 0; a < WORDS; a++) begin
        spm_mem[a] = initial_word(sm_id, a);
        net_mem[HOME * WORDS + a] = spm_mem[a];
        inject_shadow[a] = spm_mem[a];
      end
    endfunction

    // After a core reset in mid-traffic the lost operations are unknown, so the references restart from the memories.
    function void resync_memories();
      for (int s = 0; s < 16; s++) begin
        if (s != sm_id) begin
          for (int a = 0; a < WORDS; a++) begin
            ref_mem[s * WORDS + a] = net_mem[s * WORDS + a];
          end
        end
      end
      for (int a = 0; a < WORDS; a++) begin
        ref_mem[sm_id * WORDS + a] = spm_mem[a];
        net_mem[HOME * WORDS + a] = spm_mem[a];
        inject_shadow[a] = spm_mem[a];
      end
    endfunction

    // BENCH STATE
    bit          bench_core_reset;        // core reset asserted by the bench
    int          core_reset_age;
    int          core_reset_length;
    bit          bench_reg_reset;
    int          reg_reset_age;
    int          reg_reset_length;
    bit          csr_abort;
    bit          ready_must_be_low;
    int          ready_check_cycle;
    bit          lsu_hold_in_reset;       // the LSU keeps its beat on the pins through a core reset
    int          reset_ready_at_fall;     // resets where lsu_req_ready was 1 just before the pin fell
    int          reset_beat_at_edge;      // resets with a beat on the pins at the first edge after the fall
    bit          release_inject;
    int          core_low_edges;
    int          core_release_edges;      // edges since the pin rose, -1 while it is low
    int          reg_release_edges;
    int          reset_epoch;             // counts reset assertions, to judge the acknowledge time
    bit          enabled;
    realtime     core_reset_assert_time;
    realtime     core_reset_release_time;
    realtime     reg_reset_assert_time;

    // register values as the bench wrote them since the last core reset
    logic [31:0] reg_shadow [6];
    bit          enable_loaded;
    int          req_capacity;
    int          rsp_capacity;

    // events since the last core reset, for the counters
    int          count_lane_ops;
    int          count_flits;
    int          count_batches;
    int          count_exec;
    int          count_ret_lanes;
    int          count_stray;
    int          count_accepted_beats;
    int          count_accepted_insts;
    int          last_accept_cycle;
    int          first_flit_cycle;        // first request flit since the bench cleared it, -1 for none

    // waiting time of single words, and the return time of one watched instruction
    int          word_taken [int];        // cycle each word was taken, index {dest, addr}
    int          word_limit;              // longest wait from the beat to its flit, 0 for no check
    int          watch_warp;              // -1 for none
    int          watch_dest;
    int          watch_sent;              // cycle of the watched destination's request flit
    int          watch_limit;
    int          watch_delay;             // flit to last return beat, -1 until it returns

    // throughput window
    int          measure_from;
    int          measure_to;
    int          measure_lane_ops;
    int          measure_exec;
    realtime     measure_from_ns;
    realtime     measure_to_ns;

    // LSU REQUEST STATE
    lane_op_t    build_op [32];
    logic [31:0] build_mask;
    int          next_inst;
    beat_t       beat_queue [$];
    beat_t       lsu_beat;
    bit          lsu_busy;
    bit          lsu_started;             // a beat of the current instruction was accepted
    int          lsu_wait;
    int          order [32];

    // LSU RETURN STATE
    logic [31:0] inst_mask [INST_RING];
    logic [31:0] inst_data [INST_RING][32];
    bit          inst_closed [INST_RING];
    int          inst_beat [INST_RING];
    int          warp_queue [64][$];
    int          open_insts;
    bit          rsp_stalled;
    logic [143:0] rsp_held;
    int          rsp_open_warp;           // warp of an instruction whose return burst has begun, else -1

    // NETWORK STATE
    link_entry_t req_rx_queue [$];
    link_entry_t rsp_rx_queue [$];
    int          req_rx_credits;
    int          rsp_rx_credits;
    int          req_tx_out;
    int          rsp_tx_out;
    int          req_credit_due [$];
    int          rsp_credit_due [$];
    int          req_credit_allow;        // credits the network may still return, -1 for no limit
    int          rsp_credit_allow;
    bit          hold_responses;
    bit          in_flight [384];
    int          in_flight_count;
    logic [191:0] expected_responses [$];
    bit          previous_was_first;
    logic [11:0] previous_batch;

    // BANK STATE
    bank_read_t  bank_reads [$];
    bank_write_t bank_expect [$];
    logic [127:0] bank_pipe;

    // EXECUTION OF A REQUEST FLIT
    // Slots run in order; a CAS pair runs in its first slot with the swap value from the second.
    function logic [191:0] execute_flit(input int space, input logic [255:0] flit, input bit home);
      logic [127:0] data;
      logic [3:0]   valid;
      logic [1:0]   cas_pair;
      data = '0;
      valid = flit[HDR_SLOT_VALID +: 4];
      cas_pair = flit[HDR_CAS_PAIR +: 2];
      for (int i = 0; i < 4; i++) begin
        logic [51:0] slot;
        logic [3:0]  opcode;
        logic [15:0] addr;
        logic [31:0] operand;
        logic [31:0] operand2;
        logic [31:0] old;
        logic [31:0] result;
        if (!valid[i] || (i % 2 == 1 && cas_pair[i / 2])) begin
          continue;
        end
        slot = flit_slot(flit, i);
        opcode = slot[SLOT_OPCODE +: 4];
        addr = slot[SLOT_ADDR +: 16];
        operand = slot[SLOT_OPERAND +: 32];
        operand2 = '0;
        if (i % 2 == 0 && cas_pair[i / 2]) begin
          logic [51:0] swap;
          swap = flit_slot(flit, i + 1);
          operand2 = swap[SLOT_OPERAND +: 32];
        end
        old = net_mem[space * WORDS + 32'(addr)];
        result = atomic_result(opcode, old, operand, operand2);
        net_mem[space * WORDS + 32'(addr)] = result;
        data[32 * i +: 32] = old;
        if (home) begin
          bank_expect.push_back('{addr: addr, data: result});
        end
      end
      if (home) begin
        return {data, response_header(flit, 4'(sm_id))};
      end
      return {data, response_header(flit, 4'(space))};
    endfunction

    // CORE CLOCK AGENTS
    task core_agent();
      forever begin
        @(posedge vif.core_clk);
        cycle++;
        if (cycle >= watchdog_cycles) begin
          fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
          finish_run();
        end
        // The reset stays in effect up to the fourth edge that samples the pin high, and the agents start at that
        // edge, so that an access lands in the first cycle after the reset.
        if (bench_core_reset) begin
          core_reset_age++;
          reset_agents();
          check_quiet_in_reset();
          if (core_release_edges >= 0) begin
            core_release_edges++;
          end
          if (core_release_edges < 0 && core_reset_age >= core_reset_length) begin
            resync_memories();
            vif.core_rst_n <= 1'b1;
            core_release_edges = 0;
          end else if (core_release_edges == 4) begin
            bench_core_reset = 1'b0;
            lsu_hold_in_reset = 1'b0;
            core_reset_release_time = $realtime;
            ready_check_cycle = cycle + 1;
            if (release_inject) begin
              inject_random(16, 0);
              release_inject = 1'b0;
            end
          end
        end


        if (!bench_core_reset) begin
          if (cycle == ready_check_cycle && vif.lsu_req_ready) begin
            fail("lsu_req_ready is high in the first cycle after core reset");
          end
          if ((ready_must_be_low || !enabled) && vif.lsu_req_ready) begin
            fail("lsu_req_ready is high while ENABLE is 0");
          end
          lsu_return_agent();
          bank_agent();
          request_tx_agent();
          response_tx_agent();
          receive_links_agent();
          credit_return_agent();
          lsu_request_agent();
          if (cycle >= measure_from && cycle < measure_to) begin
            measure_exec += $countones(vif.spm_rd_valid);
          end
          if (cycle == measure_from) begin
            measure_from_ns = $realtime;
          end
          if (cycle == measure_to) begin
            measure_to_ns = $realtime;
          end
        end
      end
    endtask

    function void reset_agents();
      req_rx_queue.delete();
      rsp_rx_queue.delete();
      req_rx_credits = REQ_FIFO_DEPTH;
      rsp_rx_credits = RSP_FIFO_DEPTH;
      req_tx_out = 0;
      rsp_tx_out = 0;
      req_credit_due.delete();
      rsp_credit_due.delete();
      for (int i = 0; i < 384; i++) begin
        in_flight[i] = 1'b0;
      end
      in_flight_count = 0;
      expected_responses.delete();
      previous_was_first = 1'b0;
      bank_reads.delete();
      bank_expect.delete();
      for (int w = 0; w < 64; w++) begin
        warp_queue[w].delete();
      end
      open_insts = 0;
      rsp_stalled = 1'b0;
      rsp_open_warp = -1;
      enable_loaded = 1'b0;
      req_capacity = 0;
      rsp_capacity = 0;
      count_lane_ops = 0;
      count_flits = 0;
      count_batches = 0;
      count_exec = 0;
      count_ret_lanes = 0;
      count_stray = 0;

      // The LSU abandons an instruction that the reset cut, and starts again at the next one.
      if (lsu_started) begin
        lsu_busy = 1'b0;
        lsu_started = 1'b0;
        while (beat_queue.size() > 0 && !beat_queue[0].first) begin
          void'(beat_queue.pop_front());
        end
      end

      vif.net_req_rx_valid <= 1'b0;
      vif.net_rsp_rx_valid <= 1'b0;
      vif.net_req_tx_credit <= 1'b0;
      vif.net_rsp_tx_credit <= 1'b0;
      vif.lsu_rsp_ready <= 1'b0;
      if (!lsu_hold_in_reset) begin
        vif.lsu_req_valid <= 1'b0;
      end
      vif.spm_rd_data <= {agent_rand(), agent_rand(), agent_rand(), agent_rand()};
    endfunction

    // lsu_req_ready is 0 at every edge from the fall of the pin, so no beat is taken there. The other outputs
    // reach their reset values by the second edge after the fall.
    function void check_quiet_in_reset();
      if (core_reset_age == 1 && vif.lsu_req_valid) begin
        reset_beat_at_edge++;
      end
      if (vif.lsu_req_valid && vif.lsu_req_ready) begin
        fail($sformatf("LSU beat handed over at edge %0d after the core reset pin fell", core_reset_age));
      end else if (vif.lsu_req_ready) begin
        fail($sformatf("lsu_req_ready is high at edge %0d after the core reset pin fell", core_reset_age));
      end
      if (core_reset_age < 3) begin
        return;
      end
      if (vif.lsu_rsp_valid || vif.net_req_tx_valid || vif.net_rsp_tx_valid || vif.net_req_rx_credit || vif.net_rsp_rx_credit
          || vif.spm_rd_valid != 0 || vif.spm_wr_valid != 0) begin
        fail($sformatf("output active in core reset: ready %b rsp %b req_tx %b rsp_tx %b credits %b%b spm %b %b",
                       vif.lsu_req_ready, vif.lsu_rsp_valid, vif.net_req_tx_valid, vif.net_rsp_tx_valid, vif.net_req_rx_credit,
                       vif.net_rsp_rx_credit, vif.spm_rd_valid, vif.spm_wr_valid));
      end
    endfunction

    // LSU REQUEST AGENT
    function void lsu_accept(input beat_t beat);
      int id;
      id = beat.inst % INST_RING;
      if (beat.first) begin
        inst_mask[id] = '0;
        inst_closed[id] = 1'b0;
        inst_beat[id] = 0;
        warp_queue[beat.warp].push_back(beat.inst);
        open_insts++;
        count_accepted_insts++;
      end
      count_accepted_beats++;
      last_accept_cycle = cycle;
      for (int k = 0; k < 4; k++) begin
        lane_op_t    op;
        int          lane;
        int          index;
        logic [31:0] old;
        if (!beat.valid[k]) begin
          continue;
        end
        op = beat.op[k];
        lane = int'(beat.lane[k]);
        index = int'(op.dest) * WORDS + int'(op.addr);
        old = ref_mem[index];
        ref_mem[index] = atomic_result(op.opcode, old, op.operand, op.operand2);
        inst_mask[id][lane] = 1'b1;
        inst_data[id][lane] = old;
        count_lane_ops++;
        if (word_limit > 0) begin
          word_taken[index] = cycle;
        end
        if (cycle >= measure_from && cycle < measure_to) begin
          measure_lane_ops++;
        end
      end
      if (beat.last) begin
        inst_closed[id] = 1'b1;
      end
    endfunction

    function void lsu_request_agent();
      if (vif.lsu_req_valid && vif.lsu_req_ready) begin
        lsu_accept(lsu_beat);
        lsu_started = !lsu_beat.last;
        lsu_busy = 1'b0;
      end
      if (!lsu_busy && beat_queue.size() > 0) begin
        lsu_beat = beat_queue.pop_front();
        lsu_busy = 1'b1;
        lsu_wait = int'(lsu_beat.gap);
      end
      if (lsu_busy && lsu_wait == 0) begin
        vif.lsu_req_valid <= 1'b1;
        vif.lsu_req_warp <= lsu_beat.warp;
        vif.lsu_req_last <= lsu_beat.last;
        vif.lsu_req_lane_valid <= lsu_beat.valid;
        for (int k = 0; k < 4; k++) begin
          vif.lsu_req_opcode[4 * k +: 4] <= lsu_beat.op[k].opcode;
          vif.lsu_req_dest[4 * k +: 4] <= lsu_beat.op[k].dest;
          vif.lsu_req_addr[16 * k +: 16] <= lsu_beat.op[k].addr;
          vif.lsu_req_operand[32 * k +: 32] <= lsu_beat.op[k].operand;
          vif.lsu_req_operand2[32 * k +: 32] <= lsu_beat.op[k].operand2;
          vif.lsu_req_lane[5 * k +: 5] <= lsu_beat.lane[k];
        end
      end else begin
        vif.lsu_req_valid <= 1'b0;
        vif.lsu_req_warp <= 6'(agent_rand());
        vif.lsu_req_last <= agent_rand() % 2 == 0;
        vif.lsu_req_lane_valid <= 4'(agent_rand());
        vif.lsu_req_opcode <= 16'(agent_rand());
        vif.lsu_req_dest <= 16'(agent_rand());
        vif.lsu_req_addr <= {agent_rand(), agent_rand()};
        vif.lsu_req_operand <= {agent_rand(), agent_rand(), agent_rand(), agent_rand()};
        vif.lsu_req_operand2 <= {agent_rand(), agent_rand(), agent_rand(), agent_rand()};
        vif.lsu_req_lane <= 20'(agent_rand());
        if (lsu_busy) begin
          lsu_wait--;
        end
      end
    endfunction

    // LSU RETURN AGENT
    function void lsu_return_agent();
      logic [143:0] now;
      now = {vif.lsu_rsp_warp, vif.lsu_rsp_beat, vif.lsu_rsp_lane_valid, vif.lsu_rsp_data, vif.lsu_rsp_last};
      if (rsp_stalled && (!vif.lsu_rsp_valid || now != rsp_held)) begin
        fail("LSU return changed while it waited for lsu_rsp_ready");
      end
      rsp_stalled = vif.lsu_rsp_valid && !vif.lsu_rsp_ready;
      rsp_held = now;
      if (vif.lsu_rsp_valid && vif.lsu_rsp_ready) begin
        check_return();
      end
      vif.lsu_rsp_ready <= int'(agent_rand() % 100) < rsp_ready_pct;
    endfunction

    function void check_return();
      int          warp;
      int          inst;
      int          id;
      int          beat;
      bit          last;
      logic [3:0]  lanes;
      warp = int'(vif.lsu_rsp_warp);
      count_ret_lanes += $countones(vif.lsu_rsp_lane_valid);
      if (rsp_open_warp >= 0 && warp != rsp_open_warp) begin
        fail($sformatf("return beat of warp %0d inside the return burst of warp %0d", warp, rsp_open_warp));
      end
      if (warp_queue[warp].size() == 0) begin
        fail($sformatf("return for warp %0d, which has no atomic outstanding", warp));
        return;
      end
      inst = warp_queue[warp][0];
      id = inst % INST_RING;
      if (!inst_closed[id]) begin
        fail($sformatf("return for warp %0d before the last beat of its instruction was accepted", warp));
      end
      beat = inst_beat[id];
      while (beat < 8 && inst_mask[id][4 * beat +: 4] == 0) begin
        beat++;
      end
      if (beat == 8) begin
        beat = 0;
      end
      lanes = inst_mask[id][4 * beat +: 4];
      last = (inst_mask[id] >> (4 * beat + 4)) == 0 || beat == 7;
      if (int'(vif.lsu_rsp_beat) != beat || vif.lsu_rsp_lane_valid != lanes || vif.lsu_rsp_last != last) begin
        fail($sformatf("warp %0d instruction %0d: return beat %0d lanes %b last %b, expected beat %0d lanes %b last %b",
                       warp, inst, vif.lsu_rsp_beat, vif.lsu_rsp_lane_valid, vif.lsu_rsp_last, beat, lanes, last));
      end
      for (int k = 0; k < 4; k++) begin
        logic [31:0] expected;
        expected = lanes[k] ? inst_data[id][4 * beat + k] : 32'h0;
        if (vif.lsu_rsp_data[32 * k +: 32] != expected) begin
          fail($sformatf("warp %0d instruction %0d lane %0d: returned %h, expected %h",
                         warp, inst, 4 * beat + k, vif.lsu_rsp_data[32 * k +: 32], expected));
        end
      end
      inst_beat[id] = beat + 1;
      rsp_open_warp = last ? -1 : warp;
      if (last && warp == watch_warp && watch_sent >= 0) begin
        watch_delay = cycle - watch_sent;
        watch_warp = -1;
        if (watch_delay > watch_limit) begin
          fail($sformatf("warp %0d returned %0d cycles after its request flit left, limit %0d", warp, watch_delay,
                         watch_limit));
        end
      end
      if (last) begin
        void'(warp_queue[warp].pop_front());
        open_insts--;
      end
    endfunction

    // SCRATCHPAD BANK AGENT
    // Read data leaves exactly two cycles after the read. Every read must be followed by one write of its word
    // in the same lane, four cycles after the read, and never later than the fourth edge after its data.
    function void bank_agent();
      logic [127:0] read_data;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (vif.spm_rd_valid[i] && vif.spm_rd_valid[j] && vif.spm_rd_addr[16 * i +: 16] == vif.spm_rd_addr[16 * j +: 16]) begin
            fail($sformatf("bank lanes %0d and %0d read word %h in one cycle", i, j, vif.spm_rd_addr[16 * i +: 16]));
          end
          if (vif.spm_wr_valid[i] && vif.spm_wr_valid[j] && vif.spm_wr_addr[16 * i +: 16] == vif.spm_wr_addr[16 * j +: 16]) begin
            fail($sformatf("bank lanes %0d and %0d write word %h in one cycle", i, j, vif.spm_wr_addr[16 * i +: 16]));
          end
        end
      end
      if (!bank_write_first) begin
        read_data = bank_read();
      end
      for (int i = 0; i < 4; i++) begin
        logic [15:0] addr;
        logic [31:0] data;
        int          match;
        if (!vif.spm_wr_valid[i]) begin
          continue;
        end
        addr = vif.spm_wr_addr[16 * i +: 16];
        data = vif.spm_wr_data[32 * i +: 32];
        match = -1;
        for (int r = 0; r < bank_reads.size(); r++) begin
          if (bank_reads[r].addr == addr) begin
            match = r;
            break;
          end
        end
        if (match < 0) begin
          fail($sformatf("bank write lane %0d to %h without an outstanding read", i, addr));
        end else begin
          if (cycle - bank_reads[match].cycle < 4) begin
            fail($sformatf("bank write to %h only %0d cycles after its read", addr, cycle - bank_reads[match].cycle));
          end
          if (int'(bank_reads[match].lane) != i) begin
            fail($sformatf("bank write to %h in lane %0d, its read was in lane %0d", addr, i, bank_reads[match].lane));
          end
          bank_reads.delete(match);
        end
        match = -1;
        for (int e = 0; e < bank_expect.size(); e++) begin
          if (bank_expect[e].addr == addr) begin
            match = e;
            break;
          end
        end
        if (match < 0) begin
          fail($sformatf("bank write to %h that no executed lane-op explains", addr));
        end else begin
          if (bank_expect[match].data != data) begin
            fail($sformatf("bank write to %h: data %h, expected %h", addr, data, bank_expect[match].data));
          end
          bank_expect.delete(match);
        end
        spm_mem[addr] = data;
      end
      if (bank_write_first) begin
        read_data = bank_read();
      end
      while (bank_reads.size() > 0 && cycle - bank_reads[0].cycle > 6) begin
        fail($sformatf("bank read of %h in cycle %0d got no write within 4 edges of its data", bank_reads[0].addr,
                       bank_reads[0].cycle));
        void'(bank_reads.pop_front());
      end
      vif.spm_rd_data <= bank_pipe;
      bank_pipe = read_data;
    endfunction

    function logic [127:0] bank_read();
      logic [127:0] data;
      for (int i = 0; i < 4; i++) begin
        logic [15:0] addr;
        addr = vif.spm_rd_addr[16 * i +: 16];
        if (vif.spm_rd_valid[i]) begin
          data[32 * i +: 32] = spm_mem[addr];
          bank_reads.push_back('{addr: addr, lane: 2'(i), cycle: cycle});
          count_exec++;
        end else begin
          data[32 * i +: 32] = agent_rand();
        end
      end
      return data;
    endfunction

    // NETWORK: FLITS FROM THE BLOCK
    function void request_tx_agent();
      logic [255:0] flit;
      logic [3:0]   dest;
      logic [3:0]   valid;
      logic [1:0]   cas_pair;
      int           key;
      if (!vif.net_req_tx_valid) begin
        return;
      end
      flit = vif.net_req_tx_flit;
      dest = flit[HDR_DEST +: 4];
      valid = flit[HDR_SLOT_VALID +: 4];
      cas_pair = flit[HDR_CAS_PAIR +: 2];
      if (req_tx_out >= req_capacity) begin
        fail($sformatf("request flit sent with %0d of %0d credits in use", req_tx_out, req_capacity));
      end
      req_tx_out++;
      req_credit_due.push_back(cycle + credit_delay);
      count_flits++;
      if (first_flit_cycle < 0) begin
        first_flit_cycle = cycle;
      end
      if (!flit[HDR_FLIT]) begin
        count_batches++;
      end

      // header
      if (int'(flit[HDR_SRC +: 4]) != sm_id) begin
        fail($sformatf("request flit source %0d, SM_ID is %0d", flit[HDR_SRC +: 4], sm_id));
      end
      if (flit[REQ_HEADER_BITS - 1:23] != 0) begin
        fail("request flit header has bits set above the CAS pair flags");
      end
      if (flit[HDR_FLIT] && (!previous_was_first || previous_batch != {dest, flit[HDR_BATCH +: 8]})) begin
        fail($sformatf("second flit of batch %0d to SM %0d does not follow its first flit", flit[HDR_BATCH +: 8], dest));
      end
      previous_was_first = !flit[HDR_FLIT];
      previous_batch = {dest, flit[HDR_BATCH +: 8]};
      key = 2 * int'(flit[HDR_BATCH +: 8]) + int'(flit[HDR_FLIT]);
      if (flit[HDR_BATCH +: 8] >= BATCH_IDS) begin
        fail($sformatf("batch id %0d out of range", flit[HDR_BATCH +: 8]));
        key = 0;
      end else if (in_flight[key]) begin
        fail($sformatf("batch id %0d flit %0d sent again while in flight", flit[HDR_BATCH +: 8], flit[HDR_FLIT]));
      end else begin
        in_flight[key] = 1'b1;
        in_flight_count++;
      end

      // slots
      for (int i = 0; i < 4; i++) begin
        logic [51:0] slot;
        logic [51:0] partner;
        slot = flit_slot(flit, i);
        partner = flit_slot(flit, i ^ 1);
        if (valid[i] && slot[SLOT_OPCODE +: 4] == OP_CAS && !cas_pair[i / 2]) begin
          fail($sformatf("CAS in slot %0d outside a CAS pair", i));
        end
        if (cas_pair[i / 2] && (!valid[i] || slot[SLOT_OPCODE +: 4] != OP_CAS
                                || slot[SLOT_ADDR +: 16] != partner[SLOT_ADDR +: 16])) begin
          fail($sformatf("slot %0d of a CAS pair is not a CAS of the pair's word", i));
        end
      end

      // waiting times
      if (watch_warp >= 0 && int'(dest) == watch_dest) begin
        watch_sent = cycle;
      end
      if (word_limit > 0) begin
        for (int i = 0; i < 4; i++) begin
          logic [51:0] slot;
          int          index;
          slot = flit_slot(flit, i);
          index = int'(dest) * WORDS + int'(slot[SLOT_ADDR +: 16]);
          if (valid[i] && word_taken.exists(index)) begin
            if (cycle - word_taken[index] > word_limit) begin
              fail($sformatf("word %h of SM %0d left %0d cycles after it was taken, limit %0d", slot[SLOT_ADDR +: 16],
                             dest, cycle - word_taken[index], word_limit));
            end
            word_taken.delete(index);
          end
        end
      end

      // route
      if (int'(dest) == sm_id) begin
        req_rx_queue.push_back('{ready: cycle + latency / 2, stray: 1'b0, injected: 1'b0, flit: flit});
      end else begin
        logic [191:0] response;
        response = execute_flit(int'(dest), flit, 1'b0);
        rsp_rx_queue.push_back('{ready: cycle + latency + extra_latency[dest] + jitter(), stray: 1'b0, injected: 1'b0,
                                 flit: 256'(response)});
      end
    endfunction

    function void response_tx_agent();
      logic [191:0] flit;
      if (!vif.net_rsp_tx_valid) begin
        return;
      end
      flit = vif.net_rsp_tx_flit;
      if (rsp_tx_out >= rsp_capacity) begin
        fail($sformatf("response flit sent with %0d of %0d credits in use", rsp_tx_out, rsp_capacity));
      end
      rsp_tx_out++;
      rsp_credit_due.push_back(cycle + credit_delay);
      if (expected_responses.size() == 0) begin
        fail($sformatf("response flit %h with no request outstanding at the executor", flit));
      end else begin
        logic [191:0] expected;
        expected = expected_responses.pop_front();
        if (flit != expected) begin
          fail($sformatf("executor response\n  got      %h\n  expected %h", flit, expected));
        end
      end
      if (int'(flit[HDR_DEST +: 4]) == sm_id) begin
        rsp_rx_queue.push_back('{ready: cycle + latency / 2 + jitter(), stray: 1'b0, injected: 1'b0, flit: 256'(flit)});
      end
    endfunction

    function int jitter();
      return response_jitter > 0 ? int'(agent_rand() % 32'(response_jitter + 1)) : 0;
    endfunction

    // NETWORK: FLITS TO THE BLOCK
    function void receive_links_agent();
      int pick;
      if (vif.net_req_rx_credit) begin
        req_rx_credits++;
        if (req_rx_credits > REQ_FIFO_DEPTH) begin
          fail("net_req_rx_credit returned a credit that the network did not use");
          req_rx_credits = REQ_FIFO_DEPTH;
        end
      end
      if (vif.net_rsp_rx_credit) begin
        rsp_rx_credits++;
        if (rsp_rx_credits > RSP_FIFO_DEPTH) begin
          fail("net_rsp_rx_credit returned a credit that the network did not use");
          rsp_rx_credits = RSP_FIFO_DEPTH;
        end
      end

      pick = -1;
      for (int i = 0; i < req_rx_queue.size(); i++) begin
        if (req_rx_queue[i].ready <= cycle) begin
          pick = i;
          break;
        end
      end
      if (pick >= 0 && req_rx_credits > 0) begin
        link_entry_t entry;
        entry = req_rx_queue[pick];
        req_rx_queue.delete(pick);
        req_rx_credits--;
        vif.net_req_rx_valid <= 1'b1;
        vif.net_req_rx_flit <= entry.flit;
        expected_responses.push_back(execute_flit(HOME, entry.flit, 1'b1));
      end else begin
        vif.net_req_rx_valid <= 1'b0;
        vif.net_req_rx_flit <= {8{agent_rand()}};
      end

      pick = -1;
      for (int i = 0; i < rsp_rx_queue.size(); i++) begin
        if (rsp_rx_queue[i].ready <= cycle && (rsp_rx_queue[i].stray || !hold_responses)) begin
          pick = i;
          break;
        end
      end
      if (pick >= 0 && rsp_rx_credits > 0) begin
        link_entry_t entry;
        int          key;
        entry = rsp_rx_queue[pick];
        rsp_rx_queue.delete(pick);
        rsp_rx_credits--;
        vif.net_rsp_rx_valid <= 1'b1;
        vif.net_rsp_rx_flit <= entry.flit[191:0];
        key = 2 * int'(entry.flit[HDR_BATCH +: 8]) + int'(entry.flit[HDR_FLIT]);
        if (!entry.stray && key < 384) begin
          if (in_flight[key]) begin
            in_flight[key] = 1'b0;
            in_flight_count--;
          end
        end
      end else begin
        vif.net_rsp_rx_valid <= 1'b0;
        vif.net_rsp_rx_flit <= {6{agent_rand()}};
      end
    endfunction

    // NETWORK: CREDITS TO THE BLOCK
    // A pulse counts against the block's flits only from the edge that samples it.
    function void credit_return_agent();
      if (vif.net_req_tx_credit) begin
        req_tx_out--;
      end
      if (vif.net_rsp_tx_credit) begin
        rsp_tx_out--;
      end
      if (req_credit_due.size() > 0 && req_credit_due[0] <= cycle && req_credit_allow != 0) begin
        void'(req_credit_due.pop_front());
        if (req_credit_allow > 0) begin
          req_credit_allow--;
        end
        vif.net_req_tx_credit <= 1'b1;
      end else begin
        vif.net_req_tx_credit <= 1'b0;
      end
      if (rsp_credit_due.size() > 0 && rsp_credit_due[0] <= cycle && rsp_credit_allow != 0) begin
        void'(rsp_credit_due.pop_front());
        if (rsp_credit_allow > 0) begin
          rsp_credit_allow--;
        end
        vif.net_rsp_tx_credit <= 1'b1;
      end else begin
        vif.net_rsp_tx_credit <= 1'b0;
      end
    endfunction

    // REGISTER CLOCK AGENT

    task reg_agent();
      forever begin
        @(posedge vif.reg_clk);
        if (bench_reg_reset) begin
          reg_reset_age++;
          if (reg_reset_age >= 3 && vif.csr_ack) begin
            fail("csr_ack during register reset");
          end
          if (reg_release_edges >= 0) begin
            reg_release_edges++;
          end
          if (reg_release_edges < 0 && reg_reset_age >= reg_reset_length) begin
            vif.reg_rst_n <= 1'b1;
            reg_release_edges = 0;
          end else if (reg_release_edges == 4) begin
            bench_reg_reset = 1'b0;
            csr_abort = 1'b0;
          end
        end else if (vif.csr_ack && !vif.csr_req) begin
          fail("csr_ack without a request");
        end
        core_low_edges = vif.core_rst_n ? 0 : core_low_edges + 1;
        if (core_low_edges >= 2 && vif.csr_ack) begin
          fail($sformatf("csr_ack during core reset, asserted at %0.1f ns", core_reset_assert_time));
        end
      end
    endtask

    // REGISTER PORT
    logic [31:0] csr_data;
    bit          csr_acked;
    realtime     csr_ack_time;

    // With at_once the request is raised between edges as soon as the register reset is over, so that the
    // first edge after the reset samples it.
    task csr_access_at(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit at_once);
      int waited;
      int epoch;
      bit settled;
      if (at_once) begin
        do begin
          @(negedge vif.reg_clk);
        end while (bench_reg_reset);
      end else begin
        @(posedge vif.reg_clk);
      end
      vif.csr_req <= 1'b1;
      vif.csr_write <= write;
      vif.csr_addr <= addr;
      vif.csr_wdata <= wdata;
      csr_acked = 1'b0;
      waited = 0;
      epoch = reset_epoch;
      settled = !bench_core_reset && !bench_reg_reset;
      while (!csr_acked && !csr_abort && waited < CSR_TIMEOUT) begin
        @(posedge vif.reg_clk);
        waited++;
        if (vif.csr_ack && !bench_reg_reset) begin
          csr_acked = 1'b1;
          csr_data = vif.csr_rdata;
          csr_ack_time = $realtime;
        end
      end
      if (csr_acked && settled && epoch == reset_epoch && waited > 12) begin
        fail($sformatf("csr_ack came %0d reg_clk cycles after the request", waited));
      end
      vif.csr_req <= 1'b0;
      vif.csr_write <= agent_rand() % 2 == 0;
      vif.csr_addr <= 8'(agent_rand());
      vif.csr_wdata <= agent_rand();
      if (!csr_acked && !csr_abort) begin
        fail($sformatf("no csr_ack for %s of register %h", write ? "write" : "read", addr));
      end
      @(posedge vif.reg_clk);
    endtask

    task csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
      csr_access_at(write, addr, wdata, 1'b0);
    endtask

    task csr_write_reg(input logic [7:0] addr, input logic [31:0] data);
      csr_access(1'b1, addr, data);
      if (addr <= CSR_RSP_CREDITS) begin
        reg_shadow[addr] = data & register_mask(addr);
      end
    endtask

    task csr_read_reg(input logic [7:0] addr, output logic [31:0] data);
      csr_access(1'b0, addr, 32'(agent_rand()));
      data = csr_data;
    endtask

    task csr_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      csr_read_reg(addr, data);
      if (csr_acked && data != expected) begin
        fail($sformatf("register %h (%s) reads %h, expected %h", addr, what, data, expected));
      end
    endtask

    function logic [31:0] register_mask(input logic [7:0] addr);
      case (addr)
        CSR_ENABLE:      return 32'h1;
        CSR_SM_ID:       return 32'hf;
        CSR_HOLD_TIME:   return 32'hff;
        CSR_BATCH_WAIT:  return 32'hff;
        CSR_REQ_CREDITS: return 32'h1f;
        CSR_RSP_CREDITS: return 32'h1f;
        default:         return 32'h0;
      endcase
    endfunction

    function void default_registers();
      reg_shadow[CSR_ENABLE] = 0;
      reg_shadow[CSR_SM_ID] = 0;
      reg_shadow[CSR_HOLD_TIME] = 8;
      reg_shadow[CSR_BATCH_WAIT] = 16;
      reg_shadow[CSR_REQ_CREDITS] = 8;
      reg_shadow[CSR_RSP_CREDITS] = 8;
      enabled = 1'b0;
    endfunction

    // Credits load at the first rise of ENABLE after a core reset, which the network model follows.
    task set_enable(input bit on);
      if (on) begin
        if (!enable_loaded) begin
          req_capacity = int'(reg_shadow[CSR_REQ_CREDITS]);
          rsp_capacity = int'(reg_shadow[CSR_RSP_CREDITS]);
          enable_loaded = 1'b1;
        end
        ready_must_be_low = 1'b0;
        enabled = 1'b1;
        csr_write_reg(CSR_ENABLE, 1);
      end else begin
        csr_write_reg(CSR_ENABLE, 0);
        repeat (3) @(posedge vif.core_clk);
        ready_must_be_low = 1'b1;
      end
    endtask

    task configure(input int hold, input int batch_wait, input int req_credits, input int rsp_credits);
      logic [31:0] status;
      csr_write_reg(CSR_SM_ID, sm_id);
      csr_write_reg(CSR_HOLD_TIME, hold);
      csr_write_reg(CSR_BATCH_WAIT, batch_wait);
      csr_write_reg(CSR_REQ_CREDITS, req_credits);
      csr_write_reg(CSR_RSP_CREDITS, rsp_credits);
      set_enable(1'b1);
      csr_read_reg(CSR_STATUS, status);
      if (csr_acked && !status[0]) begin
        fail("STATUS does not show credits loaded after ENABLE");
      end
    endtask

    // RESETS
    // Assertion lands between edges, at phase (a fraction of the cycle after the rising edge) or at random;
    // release comes from the agents at the edge that ends the count. With hold the LSU keeps its beat on the pins
    // through this reset.
    task core_reset(input int length, input real phase = -1.0, input bit hold = 1'b0);
      @(posedge vif.core_clk);
      if (phase < 0.0) begin
        phase = 0.1 + 0.8 * real'(rand_below(100)) / 100.0;
      end
      #(core_period * phase);
      if (vif.lsu_req_ready) begin
        reset_ready_at_fall++;
      end
      core_reset_length = length;
      lsu_hold_in_reset = hold;
      core_reset_age = 0;
      core_release_edges = -1;
      reset_epoch++;
      bench_core_reset = 1'b1;
      vif.core_rst_n = 1'b0;
      core_reset_assert_time = $realtime;
      ready_must_be_low = 1'b0;
      default_registers();
      enable_loaded = 1'b0;
    endtask

    task reg_reset(input int length);
      @(posedge vif.reg_clk);
      #(reg_period * (0.1 + 0.8 * real'(rand_below(100)) / 100.0));
      reg_reset_length = length;
      reg_reset_age = 0;
      reg_release_edges = -1;
      reset_epoch++;
      bench_reg_reset = 1'b1;
      csr_abort = 1'b1;
      vif.reg_rst_n = 1'b0;
      reg_reset_assert_time = $realtime;
    endtask

    task wait_resets_done();
      while (bench_core_reset || bench_reg_reset) begin
        @(posedge vif.core_clk);
      end
      repeat (2) @(posedge vif.core_clk);
    endtask

    // INSTRUCTION BUILDING
    function void clear_build();
      build_mask = '0;
    endfunction

    function void set_lane(input int lane, input logic [3:0] opcode, input int dest, input int addr,
                                     input logic [31:0] operand, input logic [31:0] operand2);
      build_mask[lane] = 1'b1;
      build_op[lane] = '{opcode: opcode, dest: 4'(dest), addr: 16'(addr), operand: operand, operand2: operand2};
    endfunction

    function void permute(input int n);
      for (int i = 0; i < n; i++) begin
        order[i] = i;
      end
      for (int i = n - 1; i > 0; i--) begin
        int j;
        int t;
        j = rand_below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    endfunction

    // Operands that make MIN and MAX see both signs and CAS see equal values.
    function logic [31:0] random_operand(input logic [3:0] opcode);
      case (rand_below(4))
        0: return 32'(rand_below(16));
        1: return -32'(rand_below(16));
        default: return rand32();
      endcase
    endfunction

    // The lanes of slot k go to beats in lane order, or shuffled. With cas_hit_pct, a CAS compares with the value
    // that the reference will hold when it arrives, which is exact only while the LSU is idle.
    function void push_instruction(input int warp, input bit shuffle, input int beat_gap, input int last_gap,
                                             input int first_gap, input int cas_hit_pct, input bit empty_beat);
      int          lanes [4][8];
      int          count [4];
      int          beats;
      int          known_key [32];
      logic [31:0] known_value [32];
      int          known;
      for (int k = 0; k < 4; k++) begin
        count[k] = 0;
      end
      for (int l = 0; l < 32; l++) begin
        if (build_mask[l]) begin
          lanes[l % 4][count[l % 4]] = l;
          count[l % 4]++;
        end
      end
      if (shuffle) begin
        for (int k = 0; k < 4; k++) begin
          permute(count[k]);
          for (int i = 0; i < count[k]; i++) begin
            order[i] = lanes[k][order[i]];
          end
          for (int i = 0; i < count[k]; i++) begin
            lanes[k][i] = order[i];
          end
        end
      end
      beats = 1;
      for (int k = 0; k < 4; k++) begin
        if (count[k] > beats) begin
          beats = count[k];
        end
      end
      known = 0;
      for (int b = 0; b < beats + (empty_beat ? 1 : 0); b++) begin
        beat_t beat;
        int    source;
        beat = '0;
        beat.inst = next_inst;
        beat.warp = 6'(warp);
        beat.first = b == 0;
        beat.last = b == beats - 1 + (empty_beat ? 1 : 0);
        if (b == 0) begin
          beat.gap = 8'(first_gap);
        end else if (beat.last && last_gap >= 0) begin
          beat.gap = 8'(last_gap);
        end else begin
          beat.gap = 8'(beat_gap > 0 ? rand_below(beat_gap + 1) : 0);
        end
        source = b;
        if (empty_beat && b == beats - 1) begin
          source = -1;
        end else if (empty_beat && b == beats) begin
          source = beats - 1;
        end
        for (int k = 0; k < 4; k++) begin
          if (source >= 0 && source < count[k]) begin
            lane_op_t op;
            int       lane;
            int       key;
            int       slot;
            lane = lanes[k][source];
            op = build_op[lane];
            key = int'(op.dest) * WORDS + int'(op.addr);
            slot = -1;
            for (int i = 0; i < known; i++) begin
              if (known_key[i] == key) begin
                slot = i;
              end
            end
            if (slot < 0) begin
              slot = known;
              known_key[slot] = key;
              known_value[slot] = ref_mem[key];
              known++;
            end
            if (op.opcode == OP_CAS && rand_below(100) < cas_hit_pct) begin
              op.operand = known_value[slot];
            end
            known_value[slot] = atomic_result(op.opcode, known_value[slot], op.operand, op.operand2);
            beat.valid[k] = 1'b1;
            beat.lane[k] = 5'(lane);
            beat.op[k] = op;
          end else begin
            beat.lane[k] = 5'(rand32());
            beat.op[k] = {rand32(), rand32(), rand32()};
          end
        end
        beat_queue.push_back(beat);
      end
      next_inst++;
    endfunction

    task wait_lsu_idle();
      while (beat_queue.size() > 0 || lsu_busy) begin
        @(posedge vif.core_clk);
      end
    endtask

    task wait_queue_below(input int beats);
      while (beat_queue.size() >= beats) begin
        @(posedge vif.core_clk);
      end
    endtask

    function int lsu_addr();
      return rand_below(32768);
    endfunction

    function int remote_dest();
      int d;
      d = rand_below(15);
      return d >= sm_id ? d + 1 : d;
    endfunction

    function void build_shape(input int shape, input int dest, input logic [3:0] opcode);
      int words [32];
      clear_build();
      case (shape)
        SHAPE_WORKLOAD: begin
          for (int j = 0; j < 8; j++) begin
            words[j] = lsu_addr();
          end
          permute(32);
          for (int l = 0; l < 32; l++) begin
            set_lane(order[l], opcode, dest, words[l / 4], random_operand(opcode), rand32());
          end
        end
        SHAPE_SCATTER: begin
          int base;
          base = rand_below(32768 - 32 * 37);
          for (int l = 0; l < 32; l++) begin
            set_lane(l, opcode, dest, base + 37 * l, random_operand(opcode), rand32());
          end
        end
        SHAPE_AGGREGATE: begin
          int addr;
          addr = lsu_addr();
          for (int l = 0; l < 32; l++) begin
            set_lane(l, opcode, dest, addr, random_operand(opcode), rand32());
          end
        end
        SHAPE_LANE16: begin
          for (int j = 0; j < 16; j++) begin
            words[j] = lsu_addr();
          end
          for (int l = 0; l < 32; l++) begin
            set_lane(l, opcode, l % 16, words[l % 16], random_operand(opcode), rand32());
          end
        end
        default: begin
          int dests [3];
          for (int j = 0; j < 3; j++) begin
            words[j] = rand_below(64);
            dests[j] = rand_below(2) == 0 ? sm_id : remote_dest();
          end
          for (int l = 0; l < 32; l++) begin
            if (rand_below(8) != 0) begin
              int          j;
              logic [3:0]  op;
              j = rand_below(3);
              op = rand_below(4) == 0 ? 4'(rand_below(16)) : opcode;
              set_lane(l, op, dests[j], words[j], random_operand(op), rand32());
            end
          end
        end
      endcase
    endfunction

    // INJECTED REQUESTS
    // Injected words lie in the upper half of the scratchpad, which the LSU traffic never touches.
    logic [3:0]       inject_valid;
    logic [1:0]       inject_pair;
    logic [3:0][51:0] inject_slots;

    function void inject_clear();
      inject_valid = '0;
      inject_pair = '0;
      for (int i = 0; i < 4; i++) begin
        inject_slots[i] = {rand32(), rand32()};
      end
    endfunction

    function void inject_slot(input int i, input logic [3:0] opcode, input int addr, input logic [31:0] operand);
      logic [15:0] word;
      word = 16'(addr) | 16'h8000;
      inject_valid[i] = 1'b1;
      inject_slots[i] = request_slot(opcode, word, operand);
      inject_shadow[word] = atomic_result(opcode, inject_shadow[word], operand, 32'h0);
    endfunction

    // hit: the compare value is the word's value when the pair arrives
    function void inject_cas(input int pair, input int addr, input bit hit, input logic [31:0] swap);
      logic [15:0] word;
      logic [31:0] compare;
      word = 16'(addr) | 16'h8000;
      compare = hit ? inject_shadow[word] : inject_shadow[word] ^ (32'h1 << rand_below(32));
      inject_valid[2 * pair +: 2] = 2'b11;
      inject_pair[pair] = 1'b1;
      inject_slots[2 * pair] = request_slot(OP_CAS, word, compare);
      inject_slots[2 * pair + 1] = request_slot(OP_CAS, word, swap);
      inject_shadow[word] = atomic_result(OP_CAS, inject_shadow[word], compare, swap);
    endfunction

    function void inject_push(input int delay);
      int           source;
      logic [255:0] flit;
      source = remote_dest();
      flit = request_flit(4'(sm_id), 4'(source), 8'(rand_below(BATCH_IDS)), rand_below(2) == 1, inject_valid, inject_pair,
                          inject_slots);
      req_rx_queue.push_back('{ready: cycle + delay, stray: 1'b0, injected: 1'b1, flit: flit});
    endfunction

    function void inject_random(input int words, input int delay);
      inject_clear();
      for (int j = 0; j < 2; j++) begin
        if (rand_below(5) == 0) begin
          inject_cas(j, rand_below(words), rand_below(2) == 0, rand32());
        end else begin
          for (int i = 2 * j; i < 2 * j + 2; i++) begin
            if (rand_below(6) != 0) begin
              logic [3:0] opcode;
              opcode = 4'(rand_below(16));
              if (opcode == OP_CAS) begin
                opcode = OP_ADD;
              end
              inject_slot(i, opcode, rand_below(words), random_operand(opcode));
            end
          end
        end
      end
      inject_push(delay);
    endfunction

    task inject_stray(input int batch, input int index);
      logic [255:0] flit;
      flit = '0;
      flit[HDR_DEST +: 4] = 4'(sm_id);
      flit[HDR_SRC +: 4] = 4'(remote_dest());
      flit[HDR_BATCH +: 8] = 8'(batch);
      flit[HDR_FLIT] = 1'(index);
      flit[HDR_SLOT_VALID +: 4] = 4'hf;
      flit[RSP_HEADER_BITS +: 128] = {rand32(), rand32(), rand32(), rand32()};
      rsp_rx_queue.push_back('{ready: cycle, stray: 1'b1, injected: 1'b0, flit: flit});
      count_stray++;
    endtask

    // DRAIN AND FINAL CHECKS
    function bit bench_idle();
      return beat_queue.size() == 0 && !lsu_busy && open_insts == 0 && req_rx_queue.size() == 0 && rsp_rx_queue.size() == 0
             && expected_responses.size() == 0 && bank_reads.size() == 0 && bank_expect.size() == 0
             && req_rx_credits == REQ_FIFO_DEPTH && rsp_rx_credits == RSP_FIFO_DEPTH && req_tx_out == 0 && rsp_tx_out == 0
             && req_credit_due.size() == 0 && rsp_credit_due.size() == 0 && in_flight_count == 0;
    endfunction

    task drain(input int limit, input string where);
      int waited;
      waited = 0;
      while (!bench_idle() && waited < limit) begin
        @(posedge vif.core_clk);
        waited++;
      end
      if (!bench_idle()) begin
        fail({$sformatf("%s: not idle after %0d cycles: beats %0d lsu %b instructions %0d req_rx %0d rsp_rx %0d ",
                        where, limit, beat_queue.size(), lsu_busy, open_insts, req_rx_queue.size(), rsp_rx_queue.size()),
              $sformatf("responses %0d reads %0d writes %0d rx credits %0d %0d tx out %0d %0d batches %0d",
                        expected_responses.size(), bank_reads.size(), bank_expect.size(), req_rx_credits, rsp_rx_credits,
                        req_tx_out, rsp_tx_out, in_flight_count)});
      end
      repeat (4) @(posedge vif.core_clk);

      // With ENABLE set and nothing in flight the LSU port must be ready.
      if (enabled && !bench_core_reset && !vif.lsu_req_ready) begin
        fail($sformatf("%s: lsu_req_ready is 0 with ENABLE set and nothing in flight", where));
      end
    endtask

    function void check_memories(input string where);
      int wrong;
      wrong = 0;
      for (int s = 0; s < 16; s++) begin
        if (s == sm_id) begin
          continue;
        end
        for (int a = 0; a < WORDS; a++) begin
          if (net_mem[s * WORDS + a] != ref_mem[s * WORDS + a]) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("%s: SM %0d word %h is %h, reference %h", where, s, a, net_mem[s * WORDS + a],
                             ref_mem[s * WORDS + a]));
            end
          end
        end
      end
      for (int a = 0; a < WORDS; a++) begin
        logic [31:0] expected;
        expected = a < 32768 ? ref_mem[sm_id * WORDS + a] : net_mem[HOME * WORDS + a];
        if (spm_mem[a] != expected || spm_mem[a] != net_mem[HOME * WORDS + a]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: own scratchpad word %h is %h, reference %h", where, a, spm_mem[a], expected));
          end
        end
      end
      if (wrong > 4) begin
        fail($sformatf("%s: %0d words differ in all", where, wrong));
      end
    endfunction

    task read_counter(input int index, output logic [31:0] value);
      csr_read_reg(CSR_CNT_BASE + 8'(index), value);
    endtask

    task check_counters(input string where);
      logic [31:0] value [COUNTERS];
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, value[i]);
      end
      if (value[CNT_LANE_OPS] != 32'(count_lane_ops)) begin
        fail($sformatf("%s: CNT_LANE_OPS %0d, expected %0d", where, value[CNT_LANE_OPS], count_lane_ops));
      end
      if (value[CNT_MERGES] + value[CNT_ENTRIES] != 32'(count_lane_ops)) begin
        fail($sformatf("%s: CNT_MERGES %0d plus CNT_ENTRIES %0d, expected %0d lane-ops", where, value[CNT_MERGES],
                       value[CNT_ENTRIES], count_lane_ops));
      end
      if (value[CNT_BATCHES] != 32'(count_batches)) begin
        fail($sformatf("%s: CNT_BATCHES %0d, expected %0d", where, value[CNT_BATCHES], count_batches));
      end
      if (value[CNT_FLITS] != 32'(count_flits)) begin
        fail($sformatf("%s: CNT_FLITS %0d, expected %0d", where, value[CNT_FLITS], count_flits));
      end
      if (value[CNT_EXEC_OPS] != 32'(count_exec)) begin
        fail($sformatf("%s: CNT_EXEC_OPS %0d, expected %0d", where, value[CNT_EXEC_OPS], count_exec));
      end
      if (value[CNT_RET_LANES] != 32'(count_ret_lanes)) begin
        fail($sformatf("%s: CNT_RET_LANES %0d, expected %0d", where, value[CNT_RET_LANES], count_ret_lanes));
      end
      if (value[CNT_STRAY] != 32'(count_stray)) begin
        fail($sformatf("%s: CNT_STRAY %0d, expected %0d", where, value[CNT_STRAY], count_stray));
      end
      for (int i = CNT_STALL_WINDOW; i <= CNT_STALL_CREDIT; i++) begin
        if (value[i] > 32'(cycle)) begin
          fail($sformatf("%s: stall counter %0d reads %0d after %0d cycles", where, i, value[i], cycle));
        end
      end
      csr_expect(CSR_STATUS, {30'h0, 1'b1, enable_loaded}, {where, ": status when idle"});
    endtask

    task finish_phase(input string where);
      drain(4000, where);
      $display("%s: %0d instructions, %0d lane-ops, %0d request flits, %0d lanes executed, %0d lanes returned since reset",
               where, count_accepted_insts, count_lane_ops, count_flits, count_exec, count_ret_lanes);
      check_memories(where);
      check_counters(where);
    endtask

    // START OF A RUN
    // Both resets together at their minimum length, from whatever state the simulator started in.
    task start_run();
      vif.core_rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      vif.lsu_req_valid = 1'b0;
      vif.lsu_rsp_ready = 1'b0;
      vif.net_req_tx_credit = 1'b0;
      vif.net_req_rx_valid = 1'b0;
      vif.net_rsp_tx_credit = 1'b0;
      vif.net_rsp_rx_valid = 1'b0;
      vif.csr_req = 1'b0;
      vif.csr_write = 1'b0;
      vif.csr_addr = '0;
      vif.csr_wdata = '0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      csr_abort = 1'b0;
      core_low_edges = 0;
      ready_must_be_low = 1'b0;
      ready_check_cycle = -1;
      lsu_hold_in_reset = 1'b0;
      release_inject = 1'b0;
      lsu_busy = 1'b0;
      lsu_started = 1'b0;
      lsu_wait = 0;
      rsp_stalled = 1'b0;
      next_inst = 0;
      count_accepted_beats = 0;
      count_accepted_insts = 0;
      first_flit_cycle = -1;
      word_limit = 0;
      watch_warp = -1;
      watch_sent = -1;
      watch_delay = -1;
      measure_from = 32'h7fffffff;
      measure_to = 32'h7fffffff;
      measure_lane_ops = 0;
      measure_exec = 0;
      req_credit_allow = -1;
      rsp_credit_allow = -1;
      hold_responses = 1'b0;
      bank_pipe = '0;
      for (int d = 0; d < 16; d++) begin
        extra_latency[d] = 0;
      end
      response_jitter = 0;
      init_memories();
      reset_agents();
      fork
        core_reset(8);
        reg_reset(8);
      join
      wait_resets_done();
    endtask

    // MAIN
    task main();
      cycle = 0;
      errors = 0;
      bench_core_reset = 1'b1;
      core_reset_length = 32'h7fffffff;
      core_reset_age = 0;
      core_release_edges = -1;
      bench_reg_reset = 1'b1;
      reg_reset_length = 32'h7fffffff;
      reg_reset_age = 0;
      reg_release_edges = -1;
      reset_epoch = 0;
      enabled = 1'b0;
      watchdog_cycles = 200000;
      core_period = 0.952;
      void'($value$plusargs("period_ns=%f", core_period));
      reg_period = 5.0;
      void'($value$plusargs("reg_period_ns=%f", reg_period));
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      main_state = 64'h9e3779b97f4a7c15 ^ 64'(seed) * 64'hbf58476d1ce4e5b9;
      agent_state = 64'h94d049bb133111eb ^ 64'(seed) * 64'h2545f4914f6cdd1d;
      sm_id = test_name == "resets" ? 0 : 5;
      void'($value$plusargs("sm_id=%d", sm_id));
      latency = 40;
      void'($value$plusargs("latency=%d", latency));
      credit_delay = 2;
      void'($value$plusargs("credit_delay=%d", credit_delay));
      rsp_ready_pct = 100;
      void'($value$plusargs("rsp_ready_pct=%d", rsp_ready_pct));
      bank_write_first = $test$plusargs("bank=write_first");
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      $display("rau_tb: test %s seed %0d SM %0d latency %0d bank %s", test_name, seed, sm_id, latency,
               bank_write_first ? "write-first" : "read-first ");

      start_run();
      case (test_name)
        "workload": run_workload();
        "scatter":  run_scatter();
        "opcodes":  run_opcodes();
        "review":   run_review();
        "resets":   run_resets();
        "executor": run_executor();
        "control":  run_control();
        "mixed":    run_mixed();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      $display("FIGURE cycles %0d", cycle);
      finish_run();
    endtask

    // TESTS
    task lsu_traffic(input int shape, input int stop_cycle, input int dest_mode, input logic [3:0] opcode);
      while (cycle < stop_cycle) begin
        if (beat_queue.size() < 16) begin
          int dest;
          dest = dest_mode >= 0 ? dest_mode : rand_below(16);
          build_shape(shape, dest, opcode);
          push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
        end else begin
          @(posedge vif.core_clk);
        end
      end
    endtask

    // Only injected flits count towards the backlog. The block's own flits wait out their crossing in the same queue
    // and cannot fill the link before they arrive.
    task inject_traffic(input int stop_cycle);
      int word;
      word = 0;
      while (cycle < stop_cycle) begin
        if (injected_waiting() < 3) begin
          inject_clear();
          for (int i = 0; i < 4; i++) begin
            logic [3:0] opcode;
            opcode = 4'(rand_below(6));
            inject_slot(i, opcode, word, random_operand(opcode));
            word = (word + 1) % 32768;
          end
          inject_push(0);
        end
        @(posedge vif.core_clk);
      end
    endtask

    function int injected_waiting();
      int count;
      count = 0;
      foreach (req_rx_queue[i]) begin
        if (req_rx_queue[i].injected) begin
          count++;
        end
      end
      return count;
    endfunction

    function void print_rate(input string name, input int count);
      $display("FIGURE %s %0.3f", name, real'(count) / real'(measure_to - measure_from));
    endfunction

    // Sustained traffic: each instruction adds to 8 words of one random destination, 4 lanes a word, while the
    // home executor also takes injected flits of 4 distinct words at full rate.
    task run_workload();
      int length;
      length = 6000;
      void'($value$plusargs("cycles=%d", length));
      configure(8, 16, 8, 8);
      measure_from = cycle + 1500;
      measure_to = cycle + length;
      $display("workload: 32-lane ADD to 8 words of one random SM, 4 lanes a word, latency %0d, hold 8, window %0d cycles",
               latency, measure_to - measure_from);
      fork
        lsu_traffic(SHAPE_WORKLOAD, measure_to, -1, OP_ADD);
        inject_traffic(measure_to);
      join
      print_rate("lane_ops_in_per_cycle", measure_lane_ops);
      print_rate("lanes_executed_per_cycle", measure_exec);
      finish_phase("workload");

      // The steady-state window, for the power analysis.
      $display("FIGURE workload_from_ns %0.1f", measure_from_ns);
      $display("FIGURE workload_to_ns %0.1f", measure_to_ns);
      print_stalls("workload");
    endtask

    task print_stalls(input string where);
      logic [31:0] window;
      logic [31:0] record;
      logic [31:0] slot;
      logic [31:0] credit;
      read_counter(CNT_STALL_WINDOW, window);
      read_counter(CNT_STALL_RECORD, record);
      read_counter(CNT_STALL_SLOT, slot);
      read_counter(CNT_STALL_CREDIT, credit);
      $display("%s: stall cycles for window %0d, records %0d, completion slots %0d, credits %0d", where, window, record,
               slot, credit);
    endtask

    task run_scatter();
      int length;
      int dest;
      length = 2500;
      void'($value$plusargs("cycles=%d", length));
      configure(8, 16, 8, 8);
      dest = remote_dest();
      measure_from = cycle + 600;
      measure_to = cycle + length;
      $display("scatter: 32 distinct words of SM %0d per instruction", dest);
      lsu_traffic(SHAPE_SCATTER, measure_to, dest, OP_ADD);
      print_rate("scatter_lane_ops_in_per_cycle", measure_lane_ops);
      finish_phase("scatter to another SM");

      measure_lane_ops = 0;
      measure_exec = 0;
      measure_from = cycle + 600;
      measure_to = cycle + length;
      $display("scatter: 32 distinct words of the own SM per instruction");
      lsu_traffic(SHAPE_SCATTER, measure_to, sm_id, OP_ADD);
      print_rate("scatter_home_lane_ops_in_per_cycle", measure_lane_ops);
      print_rate("scatter_home_lanes_executed_per_cycle", measure_exec);
      finish_phase("scatter to the own SM");
    endtask

    // Every opcode with all lanes on one word and on few words, to this SM and another.
    task run_opcodes();
      logic [31:0] merges_before;
      logic [31:0] merges_after;
      rsp_ready_pct = 70;
      configure(8, 16, 8, 8);
      for (int opcode = 0; opcode < 16; opcode++) begin
        read_counter(CNT_MERGES, merges_before);
        for (int words = 1; words <= 4; words++) begin
          for (int target = 0; target < 2; target++) begin
            int dest;
            int addr [4];
            dest = target == 0 ? sm_id : remote_dest();
            for (int j = 0; j < words; j++) begin
              addr[j] = lsu_addr();
            end
            clear_build();
            for (int l = 0; l < 32; l++) begin
              if (words == 1 || rand_below(8) != 0) begin
                set_lane(l, 4'(opcode), dest, addr[rand_below(words)], random_operand(4'(opcode)), rand32());
              end
            end
            if (opcode == OP_CAS) begin
              wait_lsu_idle();
            end
            push_instruction(rand_below(64), rand_below(2) == 1, rand_below(2), -1, 0, 50, rand_below(4) == 0);
          end
        end
        drain(2000, $sformatf("opcode %s", opcode_name(4'(opcode))));
        read_counter(CNT_MERGES, merges_after);
        if (!combinable(4'(opcode)) && merges_after != merges_before) begin
          fail($sformatf("opcode %s merged %0d lane-ops", opcode_name(4'(opcode)), merges_after - merges_before));
        end
        if (combinable(4'(opcode)) && merges_after == merges_before) begin
          fail($sformatf("opcode %s never merged", opcode_name(4'(opcode))));
        end
      end
      check_memories("opcodes");

      // mixed opcodes on few words, so entries close on every change of opcode
      for (int n = 0; n < 24; n++) begin
        build_shape(SHAPE_MIXED, 0, 4'(rand_below(6)));
        wait_lsu_idle();
        push_instruction(rand_below(64), rand_below(2) == 1, rand_below(3), -1, 0, 50, 1'b0);
      end
      for (int n = 0; n < 4; n++) begin
        clear_build();
        push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
      end
      drain(2000, "mixed opcodes");
      opcode_changes(80);
      finish_phase("opcodes");
    endtask

    // Every beat meets the open entries of the previous beat's four words with another combinable opcode, in
    // shuffled slots. Half the changes flip only the lowest opcode bit. No lane-op may merge.
    task opcode_changes(input int count);
      int          dest;
      int          base;
      int          words [4];
      logic [3:0]  current [4];
      logic [31:0] merges_before;
      logic [31:0] merges_after;
      dest = remote_dest();
      base = lsu_addr() & 32'h7ffc;
      for (int j = 0; j < 4; j++) begin
        words[j] = base + j;
        current[j] = 4'(rand_below(6));
      end
      read_counter(CNT_MERGES, merges_before);
      for (int n = 0; n < count; n++) begin
        clear_build();
        for (int b = 0; b < 8; b++) begin
          permute(4);
          for (int k = 0; k < 4; k++) begin
            int         j;
            logic [3:0] opcode;
            j = order[k];
            opcode = rand_below(2) == 0 ? current[j] ^ 4'd1 : 4'((int'(current[j]) + 1 + rand_below(5)) % 6);
            set_lane(4 * b + k, opcode, dest, words[j], random_operand(opcode), rand32());
            current[j] = opcode;
          end
        end
        push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
      end
      drain(4000, "opcode changes on open entries");
      read_counter(CNT_MERGES, merges_after);
      if (merges_after != merges_before) begin
        fail($sformatf("%0d lane-ops merged into open entries of another opcode", merges_after - merges_before));
      end
      check_memories("opcode changes on open entries");
    endtask

    task run_review();
      int warp;
      int base_latency;
      int start;
      rsp_ready_pct = 80;
      configure(8, 16, 8, 8);

      // R1: one- and two-cycle gaps before the last beat, with the hold time swept over the beat timing
      for (int hold = 0; hold <= 10; hold++) begin
        csr_write_reg(CSR_HOLD_TIME, hold);
        for (int gap = 1; gap <= 2; gap++) begin
          for (int variant = 0; variant < 2; variant++) begin
            int dest;
            int words [4];
            dest = variant == 0 ? sm_id : remote_dest();
            for (int j = 0; j < 4; j++) begin
              words[j] = lsu_addr();
            end
            clear_build();
            for (int l = 0; l < 32; l++) begin
              set_lane(l, variant == 0 ? OP_ADD : OP_XOR, dest, words[variant == 0 ? l % 4 : l / 8], rand32(), 0);
            end
            push_instruction(rand_below(64), 1'b0, 0, gap, 0, 0, 1'b0);
          end
        end
        drain(2000, $sformatf("R1 gaps, hold %0d", hold));
      end
      check_memories("R1 gaps");

      // R1: early departure, with merges still arriving while the window is nearly full
      // With a hold time of 255 only the nearly-full rule lets entries leave, so the phase has a time bound.
      csr_write_reg(CSR_HOLD_TIME, 255);
      csr_write_reg(CSR_BATCH_WAIT, 4);
      start = cycle;
      for (int n = 0; n < 12; n++) begin
        int dest;
        int base;
        dest = rand_below(16);
        base = lsu_addr() & 16'h7f00;
        clear_build();
        for (int l = 0; l < 32; l++) begin
          set_lane(l, OP_ADD, dest, base + (l * 5 + n) % 48, rand32(), 0);
        end
        push_instruction(rand_below(64), rand_below(2) == 1, rand_below(2), n % 3, 0, 0, 1'b0);
      end
      wait_lsu_idle();
      $display("R1 early departure: 12 instructions entered in %0d cycles with HOLD_TIME 255", cycle - start);
      if (cycle - start > 400) begin
        fail($sformatf("R1 early departure: 12 instructions took %0d cycles to enter with HOLD_TIME 255", cycle - start));
      end
      drain(6000, "R1 early departure");
      csr_write_reg(CSR_HOLD_TIME, 8);
      csr_write_reg(CSR_BATCH_WAIT, 16);
      check_memories("R1 early departure");

      // A lone lane-op leaves after its hold time and its batch wait, and not much later.
      for (int n = 0; n < 8; n++) begin
        int hold;
        int batch_wait;
        int delay;
        hold = n < 4 ? 4 * n : rand_below(24);
        batch_wait = n < 4 ? 30 - 8 * n : rand_below(48);
        csr_write_reg(CSR_HOLD_TIME, hold);
        csr_write_reg(CSR_BATCH_WAIT, batch_wait);
        repeat (8) @(posedge vif.core_clk);
        clear_build();
        set_lane(4 * rand_below(8) + rand_below(4), OP_ADD, remote_dest(), lsu_addr(), rand32(), 0);
        first_flit_cycle = -1;
        push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
        drain(1000, "lone lane-op");
        delay = first_flit_cycle - last_accept_cycle;
        $display("lone lane-op: HOLD_TIME %0d, BATCH_WAIT %0d, first flit %0d cycles after the beat", hold, batch_wait, delay);
        if (delay < hold + batch_wait + 3 || delay > hold + batch_wait + 20) begin
          fail($sformatf("lone lane-op left %0d cycles after it was taken, HOLD_TIME %0d and BATCH_WAIT %0d", delay, hold,
                         batch_wait));
        end
      end

      // An entry stays open HOLD_TIME cycles from its allocation. A lane-op taken HOLD_TIME cycles after the one that
      // allocated it merges, and one taken a cycle later allocates an entry of its own.
      for (int hold = 1; hold <= 9; hold += 4) begin
        csr_write_reg(CSR_HOLD_TIME, hold);
        repeat (8) @(posedge vif.core_clk);
        for (int late = 0; late < 2; late++) begin
          logic [31:0] merges_before;
          logic [31:0] merges_after;
          int          dest;
          int          addr;
          dest = remote_dest();
          addr = lsu_addr();
          read_counter(CNT_MERGES, merges_before);
          clear_build();
          set_lane(0, OP_ADD, dest, addr, rand32(), 0);
          push_instruction(1, 1'b0, 0, -1, 0, 0, 1'b0);
          clear_build();
          set_lane(1, OP_ADD, dest, addr, rand32(), 0);
          push_instruction(2, 1'b0, 0, -1, hold - 1 + late, 0, 1'b0);
          drain(1000, "hold time");
          read_counter(CNT_MERGES, merges_after);
          if (merges_after - merges_before != (late == 0 ? 1 : 0)) begin
            fail($sformatf("HOLD_TIME %0d: a lane-op taken %0d cycles after the allocating one made %0d merges", hold,
                           hold + late, merges_after - merges_before));
          end
        end
      end

      // Words that trickle into each destination, 28 cycles apart, still leave BATCH_WAIT after the oldest
      // unsent one, although each new word comes before the wait ends.
      csr_write_reg(CSR_HOLD_TIME, 4);
      csr_write_reg(CSR_BATCH_WAIT, 32);
      repeat (8) @(posedge vif.core_clk);
      word_limit = 4 + 32 + 20;
      for (int d = 0; d < 16; d++) begin
        for (int j = 0; j < 3; j++) begin
          clear_build();
          set_lane(rand_below(32), OP_ADD, d, lsu_addr(), rand32(), 0);
          push_instruction(rand_below(64), 1'b0, 0, -1, j == 0 ? 0 : 27, 0, 1'b0);
        end
      end
      drain(2000, "trickled words");
      word_limit = 0;
      if (word_taken.size() != 0) begin
        fail($sformatf("%0d trickled words never left", word_taken.size()));
        word_taken.delete();
      end
      csr_write_reg(CSR_HOLD_TIME, 8);
      csr_write_reg(CSR_BATCH_WAIT, 16);

      // R2: a CAS at every slot position of a batch, between other operations
      for (int position = 0; position < 8; position++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int dest;
          int lane;
          dest = variant == 2 ? sm_id : remote_dest();
          clear_build();
          lane = 0;
          for (int j = 0; j < position; j++) begin
            set_lane(lane, variant == 1 ? OP_XCHG : OP_ADD, dest, lsu_addr(), rand32(), 0);
            lane++;
          end
          set_lane(lane, OP_CAS, dest, lsu_addr(), rand32(), rand32());
          lane++;
          for (int j = 0; j < 3 + variant; j++) begin
            set_lane(lane, j == 1 ? OP_CAS : OP_MAX, dest, lsu_addr(), rand32(), rand32());
            lane++;
          end
          wait_lsu_idle();
          push_instruction(rand_below(64), 1'b0, 0, -1, 0, 50, 1'b0);
        end
      end
      for (int n = 0; n < 8; n++) begin
        build_shape(SHAPE_MIXED, 0, OP_CAS);
        wait_lsu_idle();
        push_instruction(rand_below(64), 1'b1, 0, -1, 0, 50, 1'b0);
      end
      drain(3000, "R2 CAS positions");
      check_memories("R2 CAS positions");

      // R3: two atomics of one warp in flight, the second answered first
      for (int n = 0; n < 4; n++) begin
        int slow;
        int fast;
        slow = remote_dest();
        fast = remote_dest();
        while (fast == slow) begin
          fast = remote_dest();
        end
        extra_latency[slow] = 150;
        warp = rand_below(64);
        for (int i = 0; i < 2; i++) begin
          clear_build();
          for (int l = 0; l < 8; l++) begin
            set_lane(l * 4 + n % 4, OP_ADD, i == 0 ? slow : fast, lsu_addr(), rand32(), 0);
          end
          push_instruction(warp, 1'b0, 0, -1, 0, 0, 1'b0);
        end
        drain(3000, "R3 two atomics of one warp");
        extra_latency[slow] = 0;
      end
      check_memories("R3");

      // Walkers work apart. Twelve instructions merge 96 lanes of slot 0 into one entry, so walker 0 follows a list
      // of 95 records. The next response holds a job for walker 0, which waits for that list, and the one after it
      // a lane of slot 2, which must not. A lane of slot 1 on a slow link keeps the twelve from returning meanwhile.
      // Each round fills four job groups, so five rounds put the waiting job in each of the five groups.
      rsp_ready_pct = 100;
      csr_write_reg(CSR_HOLD_TIME, 120);
      for (int round = 0; round < 5; round++) begin
        int dests [4];
        int addr;
        int slow_addr;
        permute(15);
        for (int i = 0; i < 4; i++) begin
          dests[i] = order[i] >= sm_id ? order[i] + 1 : order[i];
        end
        addr = lsu_addr();
        slow_addr = lsu_addr();
        for (int n = 0; n < 12; n++) begin
          clear_build();
          for (int l = 0; l < 32; l += 4) begin
            set_lane(l, OP_ADD, dests[0], addr, rand32(), 0);
          end
          set_lane(1, OP_ADD, dests[3], slow_addr, rand32(), 0);
          push_instruction(n, 1'b0, 0, -1, 0, 0, 1'b0);
        end
        clear_build();
        set_lane(0, OP_XCHG, dests[1], lsu_addr(), rand32(), 0);
        push_instruction(41, 1'b0, 0, -1, 0, 0, 1'b0);
        clear_build();
        set_lane(2, OP_XCHG, dests[2], lsu_addr(), rand32(), 0);
        push_instruction(40, 1'b0, 0, -1, 0, 0, 1'b0);
        extra_latency[dests[1]] = 20;
        extra_latency[dests[2]] = 40;
        extra_latency[dests[3]] = 200;
        watch_dest = dests[2];
        watch_sent = -1;
        watch_delay = -1;
        watch_limit = latency + 40 + 24;         // network, response pins to completion write, one beat out
        watch_warp = 40;
        drain(3000, "walkers apart");
        for (int i = 1; i < 4; i++) begin
          extra_latency[dests[i]] = 0;
        end
        $display("walkers apart: lane of slot 2 returned %0d cycles after its request flit, network %0d", watch_delay,
                 latency + 40);
        if (watch_delay < 0) begin
          fail("walkers apart: the watched lane never returned");
        end
        watch_warp = -1;
      end
      csr_write_reg(CSR_HOLD_TIME, 8);
      rsp_ready_pct = 80;

      // R4: warp-aggregated atomics and lane mod 16 destinations at full rate
      lsu_traffic(SHAPE_AGGREGATE, cycle + 400, -1, OP_ADD);
      drain(3000, "R4 warp-aggregated");
      lsu_traffic(SHAPE_LANE16, cycle + 400, -1, OP_ADD);
      drain(3000, "R4 lane mod 16");
      finish_phase("R4");

      // R8: the longest network round trip that the throughput condition allows
      base_latency = latency;
      latency = 48;
      measure_lane_ops = 0;
      measure_from = cycle + 400;
      measure_to = cycle + 1600;
      lsu_traffic(SHAPE_WORKLOAD, measure_to, -1, OP_ADD);
      print_rate("latency48_lane_ops_in_per_cycle", measure_lane_ops);
      finish_phase("R8 latency 48");
      latency = base_latency;

      // R6: core reset alone in mid-traffic, then a response for a batch that is not in flight
      lsu_traffic(SHAPE_WORKLOAD, cycle + 150, -1, OP_ADD);
      core_reset(8);
      wait_resets_done();
      inject_stray(rand_below(BATCH_IDS), rand_below(2));
      while (rsp_rx_queue.size() > 0 || rsp_rx_credits != RSP_FIFO_DEPTH) begin
        @(posedge vif.core_clk);
        if (cycle > watchdog_cycles - 100) begin
          break;
        end
      end
      configure(8, 16, 8, 8);
      finish_phase("R6 core reset and stray response");
    endtask

    // Short traffic after a reset: the block must work again.
    task traffic_check(input string where);
      for (int n = 0; n < 3; n++) begin
        build_shape(n == 0 ? SHAPE_AGGREGATE : SHAPE_WORKLOAD, n == 1 ? sm_id : remote_dest(), OP_ADD);
        push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
      end
      inject_random(8, 0);
      drain(2000, where);
      check_memories(where);
    endtask

    // Core reset in each cycle of a register write. An acknowledge before the reset means the write was done and then
    // cleared; one well after the reset means it was done again after it.
    task reset_during_write(input bit core, input int offset);
      logic [31:0] value;
      logic [31:0] data;
      realtime     start;
      bit          write_acked;
      realtime     write_ack_time;
      value = 32'(20 + rand_below(200));
      fork
        begin
          csr_access(1'b1, CSR_HOLD_TIME, value);
        end
        begin
          while (!vif.csr_req) begin
            @(posedge vif.reg_clk);
          end
          start = $realtime;
          if (core) begin
            repeat (offset) @(posedge vif.core_clk);
            core_reset(8);
          end else begin
            repeat (offset) @(posedge vif.reg_clk);
            reg_reset(8);
          end
        end
      join
      // The read below is a transfer of its own, so the write's acknowledge is kept first.
      write_acked    = csr_acked;
      write_ack_time = csr_ack_time;
      wait_resets_done();
      csr_read_reg(CSR_HOLD_TIME, data);
      if (core) begin
        if (write_acked && write_ack_time < core_reset_assert_time) begin
          if (data != 8) begin
            fail($sformatf("HOLD_TIME %0d after a core reset that followed its write, expected 8", data));
          end
        end else if (write_acked && write_ack_time > core_reset_release_time + 4 * reg_period) begin
          if (data != value) begin
            fail($sformatf("HOLD_TIME %0d after a write pending across a core reset, expected %0d (request %0.1f ns, reset %0.1f to %0.1f ns, acknowledge %0.1f ns)",
                           data, value, start, core_reset_assert_time, core_reset_release_time, write_ack_time));
          end
        end else if (data != 8 && data != value) begin
          fail($sformatf("HOLD_TIME %0d after a write cut by a core reset, expected 8 or %0d", data, value));
        end
        if (!write_acked) begin
          fail("a write pending across a core reset was never acknowledged");
        end
      end else begin
        if (write_acked && data != value) begin
          fail($sformatf("HOLD_TIME %0d after an acknowledged write of %0d and a register reset", data, value));
        end
        if (!write_acked && data != value && data != reg_shadow[CSR_HOLD_TIME]) begin
          fail($sformatf("HOLD_TIME %0d after a write cut by a register reset", data));
        end
      end
      reg_shadow[CSR_HOLD_TIME] = data;
    endtask

    // A read cut by a register reset must not answer the first read after it.
    task reg_reset_during_read(input int offset);
      fork
        begin
          csr_access(1'b0, CSR_BATCH_WAIT, 0);
        end
        begin
          while (!vif.csr_req) begin
            @(posedge vif.reg_clk);
          end
          repeat (offset) @(posedge vif.reg_clk);
          reg_reset(8);
        end
      join
      while (bench_reg_reset) begin
        @(posedge vif.reg_clk);
      end
      csr_expect(CSR_SM_ID, 32'(sm_id), "first read after a register reset");
    endtask

    task run_resets();
      logic [31:0] counts_before [COUNTERS];
      logic [31:0] counts_after [COUNTERS];
      latency = 12;
      rsp_ready_pct = 80;
      configure(8, 16, 8, 8);
      traffic_check("after both resets from the start state");

      // core reset alone in mid-traffic, with an LSU beat and an injected flit waiting for the first cycle after it
      lsu_traffic(SHAPE_WORKLOAD, cycle + 120, -1, OP_ADD);
      for (int n = 0; n < 6; n++) begin
        inject_random(16, 0);
      end
      core_reset(8);
      release_inject = 1'b1;
      fork
        begin
          repeat (3) @(posedge vif.core_clk);
          csr_write_reg(CSR_HOLD_TIME, 9);
          if (!csr_acked) begin
            fail("a register write issued during a core reset was not done after it");
          end
        end
        wait_resets_done();
      join
      csr_expect(CSR_HOLD_TIME, 9, "write issued during a core reset");
      configure(8, 16, 8, 8);
      finish_phase("core reset alone");
      traffic_check("after core reset alone");

      // register reset alone in mid-traffic leaves the core side running
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, counts_before[i]);
      end
      fork
        lsu_traffic(SHAPE_WORKLOAD, cycle + 300, -1, OP_ADD);
        begin
          repeat (40) @(posedge vif.core_clk);
          reg_reset(8);
          while (bench_reg_reset) begin
            @(posedge vif.reg_clk);
          end
          csr_expect(CSR_HOLD_TIME, 8, "first read after a register reset");
        end
      join
      finish_phase("register reset alone");
      drain(100, "idle before counter compare");
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, counts_after[i]);
      end
      if (counts_after[CNT_LANE_OPS] <= counts_before[CNT_LANE_OPS] || counts_after[CNT_STRAY] != counts_before[CNT_STRAY]) begin
        fail("counters did not carry on across a register reset");
      end

      // both resets together in mid-traffic, and longer than the minimum
      lsu_traffic(SHAPE_WORKLOAD, cycle + 120, -1, OP_ADD);
      fork
        core_reset(8);
        reg_reset(8);
      join
      wait_resets_done();
      configure(8, 16, 8, 8);
      traffic_check("after both resets together");
      lsu_traffic(SHAPE_LANE16, cycle + 80, -1, OP_ADD);
      fork
        core_reset(40);
        reg_reset(12);
      join
      wait_resets_done();
      configure(8, 16, 8, 8);
      traffic_check("after both resets, long");

      // a reset in each cycle of a register transfer
      for (int offset = 0; offset < 36; offset += 2) begin
        reset_during_write(1'b1, offset);
        configure(8, 16, 8, 8);
        if (offset % 8 == 0) begin
          traffic_check($sformatf("after core reset %0d cycles into a register write", offset));
        end
      end
      for (int offset = 0; offset < 8; offset++) begin
        reset_during_write(1'b0, offset);
        reg_reset_during_read(offset);
      end
      csr_write_reg(CSR_HOLD_TIME, 8);
      finish_phase("resets");
      reset_under_beats();
    endtask

    // The LSU presents beats back to back and keeps its beat on the pins through the reset. The pin falls at
    // 48 points spread over the cycle, on random beats of 8-beat instructions, both sides of the falling edge
    // at which the pins change. The agents check ready at every edge from the fall, and the first cycle after.
    task reset_under_beats();
      int  resets;
      real phase;
      resets = 48;
      reset_ready_at_fall = 0;
      reset_beat_at_edge = 0;
      for (int n = 0; n < resets; n++) begin
        phase = 0.01 + 0.98 * (real'(n % 16) + real'(rand_below(100)) / 100.0) / 16.0;
        lsu_traffic(SHAPE_WORKLOAD, cycle + 10 + rand_below(30), -1, OP_ADD);
        core_reset(8 + rand_below(3), phase, 1'b1);
        wait_resets_done();
        configure(8, 16, 8, 8);
        if (n % 8 == 7) begin
          drain(4000, "after a core reset under a presented beat");
          check_memories("after a core reset under a presented beat");
        end
      end
      traffic_check("after resets under presented beats");
      $display("resets under presented beats: %0d, ready high as the pin fell in %0d, a beat on the pins at the first edge in %0d",
               resets, reset_ready_at_fall, reset_beat_at_edge);
      if (reset_ready_at_fall < resets / 2 || reset_beat_at_edge < resets / 2) begin
        fail($sformatf("resets under presented beats: only %0d with ready high and %0d with a beat at the first edge",
                       reset_ready_at_fall, reset_beat_at_edge));
      end
      finish_phase("resets under presented beats");
    endtask

    // Injected flits at the home executor: forwarding back to back and up to 4 cycles apart, same-word lanes in a
    // flit, failed CAS and every opcode.
    task run_executor();
      logic [3:0] sequence_ops [10];
      latency = 16;
      configure(8, 16, 8, 8);
      sequence_ops = '{OP_ADD, OP_XCHG, OP_CAS, OP_CAS, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR, 4'd11};

      // one word, flits 0 to 6 idle cycles apart, in every lane
      for (int spacing = 0; spacing <= 6; spacing++) begin
        for (int round = 0; round < 3; round++) begin
          for (int n = 0; n < 20; n++) begin
            logic [3:0] opcode;
            int         lane;
            opcode = sequence_ops[(n + spacing + round) % 10];
            lane = round == 0 ? n % 4 : rand_below(4);
            inject_clear();
            if (opcode == OP_CAS) begin
              inject_cas(lane / 2, spacing, n % 2 == 0, rand32());
            end else begin
              inject_slot(lane, opcode, spacing, random_operand(opcode));
            end
            inject_push(n * (spacing + 1));
          end
          drain(1000, $sformatf("executor spacing %0d", spacing));
        end
      end
      check_memories("executor spacing");

      // same-word lanes within a flit
      for (int n = 0; n < 40; n++) begin
        inject_clear();
        case (n % 5)
          0: begin
            for (int i = 0; i < 4; i++) begin
              inject_slot(i, sequence_ops[(n + i) % 10] == OP_CAS ? OP_ADD : sequence_ops[(n + i) % 10], 100, rand32());
            end
          end
          1: begin
            inject_cas(0, 101, n % 2 == 0, rand32());
            inject_slot(2, OP_ADD, 101, 1);
            inject_slot(3, OP_XCHG, 101, rand32());
          end
          2: begin
            inject_slot(0, OP_ADD, 102, 5);
            inject_slot(1, OP_ADD, 103, 7);
            inject_cas(1, 102, 1'b1, rand32());
          end
          3: begin
            inject_slot(0, OP_MIN, 104, random_operand(OP_MIN));
            inject_slot(1, OP_MAX, 105, random_operand(OP_MAX));
            inject_slot(2, OP_MAX, 104, random_operand(OP_MAX));
            inject_slot(3, OP_MIN, 105, random_operand(OP_MIN));
          end
          default: begin
            inject_slot(1, OP_XOR, 106, rand32());
            inject_slot(3, OP_XOR, 106, rand32());
          end
        endcase
        inject_push(n / 5);
      end
      drain(1000, "executor same-word lanes");

      // failed CAS, and CAS right after an ADD to the same word
      for (int n = 0; n < 16; n++) begin
        inject_clear();
        inject_slot(0, OP_ADD, 110 + n % 2, 3);
        inject_push(n);
        inject_clear();
        inject_cas(n % 2, 110 + n % 2, n % 4 < 2, rand32());
        inject_push(n);
      end
      drain(1000, "executor CAS");

      // every opcode
      for (int opcode = 0; opcode < 16; opcode++) begin
        inject_clear();
        if (opcode == OP_CAS) begin
          inject_cas(0, 120 + opcode, 1'b1, rand32());
          inject_cas(1, 121 + opcode, 1'b0, rand32());
        end else begin
          for (int i = 0; i < 4; i++) begin
            inject_slot(i, 4'(opcode), 120 + opcode + i * 16, random_operand(4'(opcode)));
          end
        end
        inject_push(0);
      end
      drain(1000, "executor opcodes");

      // random flits on few words, mixed with the LSU's own flits to this SM
      fork
        for (int n = 0; n < 300; n++) begin
          inject_random(6, rand_below(5));
          repeat (rand_below(3)) @(posedge vif.core_clk);
        end
        lsu_traffic(SHAPE_MIXED, cycle + 400, sm_id, OP_ADD);
      join
      finish_phase("executor random");

      // response credits scarce and slow, so the executor waits for response space
      core_reset(8);
      wait_resets_done();
      credit_delay = 9;
      configure(8, 16, 8, 1);
      for (int n = 0; n < 80; n++) begin
        inject_random(6, 0);
      end
      finish_phase("executor with one response credit");
      credit_delay = 2;
    endtask

    task run_control();
      logic [31:0] data;
      logic [31:0] stall_before;
      logic [31:0] stall_after;
      int          flits;
      int          accepted;

      // REGISTER MAP AFTER RESET
      for (int addr = 0; addr <= CSR_RSP_CREDITS; addr++) begin
        csr_expect(8'(addr), reg_shadow[addr], "reset value");
      end
      csr_expect(CSR_STATUS, 32'h2, "status after reset");
      for (int i = 0; i < COUNTERS; i++) begin
        csr_expect(CSR_CNT_BASE + 8'(i), 0, "counter after reset");
      end
      for (int addr = 0; addr < 256; addr += 17) begin
        if (addr > CSR_STATUS && (addr < CSR_CNT_BASE || addr >= CSR_CNT_BASE + COUNTERS)) begin
          csr_expect(8'(addr), 0, "unmapped address");
        end
      end

      // field widths, read-only and unmapped writes
      for (int addr = CSR_SM_ID; addr <= CSR_RSP_CREDITS; addr++) begin
        csr_write_reg(8'(addr), 32'hffffffff);
        csr_expect(8'(addr), register_mask(8'(addr)), "all ones written");
        csr_write_reg(8'(addr), 32'ha5a5a5a5);
        csr_expect(8'(addr), 32'ha5a5a5a5 & register_mask(8'(addr)), "pattern written");
      end
      csr_access(1'b1, CSR_STATUS, 32'hffffffff);
      csr_access(1'b1, CSR_CNT_BASE + 8'(CNT_LANE_OPS), 32'h12345678);
      csr_access(1'b1, 8'h07, 32'hffffffff);
      csr_access(1'b1, 8'h80, 32'hffffffff);
      csr_expect(CSR_STATUS, 32'h2, "status after a write to it");
      csr_expect(CSR_CNT_BASE + 8'(CNT_LANE_OPS), 0, "counter after a write to it");
      csr_expect(8'h07, 0, "unmapped address after a write");
      csr_expect(8'h80, 0, "unmapped address after a write");
      for (int addr = CSR_SM_ID; addr <= CSR_RSP_CREDITS; addr++) begin
        csr_expect(8'(addr), reg_shadow[addr], "after unmapped writes");
      end

      // CREDITS AND ENABLE
      // Two request credits, none returned: exactly two flits leave. Re-enabling must not reload the counter.
      req_credit_allow = 0;
      configure(8, 4, 2, 8);
      for (int n = 0; n < 6; n++) begin
        clear_build();
        for (int l = 0; l < 4; l++) begin
          set_lane(l, OP_ADD, (sm_id + 1 + n) % 16, lsu_addr(), rand32(), 0);
        end
        push_instruction(n, 1'b0, 0, -1, 0, 0, 1'b0);
      end
      repeat (200) @(posedge vif.core_clk);
      if (count_flits != 2) begin
        fail($sformatf("%0d request flits sent with 2 credits and none returned", count_flits));
      end
      read_counter(CNT_STALL_CREDIT, stall_before);
      set_enable(1'b0);
      set_enable(1'b1);
      repeat (100) @(posedge vif.core_clk);
      if (count_flits != 2) begin
        fail($sformatf("%0d request flits sent after ENABLE was set again with no credit returned", count_flits));
      end
      read_counter(CNT_STALL_CREDIT, stall_after);
      if (stall_after <= stall_before) begin
        fail("CNT_STALL_CREDIT does not count while a flit waits for a credit");
      end
      csr_expect(CSR_STATUS, 32'h1, "status with credits loaded and work pending");
      req_credit_allow = 1;
      repeat (100) @(posedge vif.core_clk);
      if (count_flits != 3) begin
        fail($sformatf("%0d request flits sent after one credit returned, expected 3", count_flits));
      end
      req_credit_allow = -1;
      finish_phase("credits");

      // ENABLE cleared in mid-traffic: taken lane-ops still complete and return
      lsu_traffic(SHAPE_WORKLOAD, cycle + 60, -1, OP_ADD);
      // An instruction cut by ENABLE stays open until ENABLE is set again, and every whole one returns meanwhile.
      set_enable(1'b0);
      accepted = count_accepted_beats;
      repeat (600) @(posedge vif.core_clk);
      if (count_accepted_beats != accepted) begin
        fail("beats accepted after ENABLE was cleared");
      end
      if (open_insts != (lsu_started ? 1 : 0)) begin
        fail($sformatf("%0d instructions taken before ENABLE was cleared have not returned", open_insts));
      end
      set_enable(1'b1);
      finish_phase("enable cleared in mid-traffic");

      // ENABLE low holds the LSU off
      set_enable(1'b0);
      accepted = count_accepted_beats;
      build_shape(SHAPE_WORKLOAD, remote_dest(), OP_ADD);
      push_instruction(3, 1'b0, 0, -1, 0, 0, 1'b0);
      repeat (150) @(posedge vif.core_clk);
      if (count_accepted_beats != accepted) begin
        fail("beats accepted while ENABLE was 0");
      end
      set_enable(1'b1);
      finish_phase("enable");

      // LONG GAPS INSIDE AN INSTRUCTION
      // The first beat's lanes return long before the last beat is offered, while the idle LSU drives random
      // values, lsu_req_last included. Short instructions ahead of it put the open one in each low slot.
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < n; i++) begin
          clear_build();
          set_lane(rand_below(32), OP_ADD, remote_dest(), lsu_addr(), rand32(), 0);
          push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
        end
        clear_build();
        for (int l = 0; l < 8; l++) begin
          set_lane(l, OP_ADD, remote_dest(), lsu_addr(), rand32(), 0);
        end
        push_instruction(rand_below(64), 1'b0, 0, 250, 0, 0, 1'b0);
        drain(1000, "long gap inside an instruction");
      end
      finish_phase("long gaps");

      // COMPLETION SLOTS
      // Fifteen slots held by withheld responses: an 8-beat instruction takes the last one whole, the next waits.
      hold_responses = 1'b1;
      for (int n = 0; n < 15; n++) begin
        clear_build();
        for (int l = 0; l < 4; l++) begin
          set_lane(4 * (n % 8) + l, OP_ADD, remote_dest(), lsu_addr(), rand32(), 0);
        end
        push_instruction(n < 12 ? n : n - 12, 1'b0, 0, -1, 0, 0, 1'b0);
      end
      wait_lsu_idle();
      read_counter(CNT_STALL_SLOT, stall_before);
      accepted = count_accepted_beats;
      build_shape(SHAPE_WORKLOAD, remote_dest(), OP_ADD);
      push_instruction(40, 1'b0, 0, -1, 0, 0, 1'b0);
      repeat (60) @(posedge vif.core_clk);
      if (count_accepted_beats != accepted + 8) begin
        fail($sformatf("%0d of 8 beats accepted into the last completion slot", count_accepted_beats - accepted));
      end
      clear_build();
      set_lane(0, OP_OR, remote_dest(), lsu_addr(), rand32(), 0);
      push_instruction(41, 1'b0, 0, -1, 0, 0, 1'b0);
      repeat (150) @(posedge vif.core_clk);
      if (count_accepted_beats != accepted + 8) begin
        fail("an instruction started with every completion slot held");
      end
      read_counter(CNT_STALL_SLOT, stall_after);
      if (stall_after <= stall_before) begin
        fail("CNT_STALL_SLOT does not count while every completion slot is held");
      end
      hold_responses = 1'b0;
      finish_phase("completion slots");

      // ANCHORS AND RECORDS AT CAPACITY
      // Withheld responses keep every anchor (32 distinct words an instruction) or every record (one word an
      // instruction) in use, so the free lists run through all their entries.
      for (int shape = 0; shape < 2; shape++) begin
        hold_responses = 1'b1;
        for (int n = 0; n < 18; n++) begin
          build_shape(shape == 0 ? SHAPE_SCATTER : SHAPE_AGGREGATE, remote_dest(), OP_ADD);
          push_instruction(rand_below(64), 1'b0, 0, -1, 0, 0, 1'b0);
        end
        repeat (500) @(posedge vif.core_clk);
        hold_responses = 1'b0;
        finish_phase(shape == 0 ? "anchors at capacity" : "records at capacity");
      end

      // a response that is not in flight, at idle
      inject_stray(rand_below(BATCH_IDS), rand_below(2));
      drain(200, "stray response at idle");
      traffic_check("after a stray response");
      finish_phase("control");
    endtask

    // Everything at once: random shapes, partial warps, gaps, empty beats, injected flits, a slow LSU, reordered
    // responses, and register writes and ENABLE changes during traffic.
    task run_mixed();
      int length;
      int stop_cycle;
      length = 20000;
      void'($value$plusargs("cycles=%d", length));
      rsp_ready_pct = 60;
      response_jitter = 24;
      latency = 30;
      configure(8, 16, 8, 8);
      stop_cycle = cycle + length;
      fork
        while (cycle < stop_cycle) begin
          if (beat_queue.size() < 12) begin
            logic [3:0] opcode;
            opcode = rand_below(3) == 0 ? 4'(rand_below(16)) : 4'(rand_below(6));
            build_shape(rand_below(5), rand_below(16), opcode);
            if (rand_below(3) == 0) begin
              build_mask &= rand32() | rand32();
            end
            push_instruction(rand_below(64), rand_below(2) == 1, rand_below(3), rand_below(4) == 0 ? rand_below(3) : -1,
                             rand_below(4) == 0 ? rand_below(6) : 0, 30, rand_below(8) == 0);
          end else begin
            @(posedge vif.core_clk);
          end
        end
        while (cycle < stop_cycle) begin
          if (rand_below(3) == 0 && req_rx_queue.size() < 4) begin
            inject_random(64, rand_below(3));
          end
          @(posedge vif.core_clk);
        end
        while (cycle < stop_cycle) begin
          repeat (300 + rand_below(300)) @(posedge vif.core_clk);
          case (rand_below(3))
            0: csr_write_reg(CSR_HOLD_TIME, rand_below(16));
            1: csr_write_reg(CSR_BATCH_WAIT, rand_below(40));
            default: begin
              set_enable(1'b0);
              repeat (rand_below(100)) @(posedge vif.core_clk);
              set_enable(1'b1);
            end
          endcase
        end
      join
      finish_phase("mixed");
      print_stalls("mixed");
    endtask

  endclass

endpackage
