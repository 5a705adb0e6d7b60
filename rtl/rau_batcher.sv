// Batcher: picks ready destinations round robin and sends their queued words as request flits.
module rau_batcher
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // QUEUES
  input  logic [15:0][6:0]  q_wp,
  output logic [15:0][6:0]  q_rp,
  output logic [15:0]       q_rd_en,
  output logic [15:0][5:0]  q_rd_row,
  input  logic [15:0][63:0] q_rd_data,

  // CONFIGURATION
  input  logic [3:0]        sm_id,
  input  logic [7:0]        batch_wait,
  input  logic              credit_load,
  input  logic [4:0]        req_credits,

  // REQUEST LINK
  output logic [255:0]      net_req_tx_flit,
  output logic              net_req_tx_valid,
  input  logic              net_req_tx_credit,

  // BATCH TABLE
  input  logic              bt_free_valid,
  input  logic [7:0]        bt_free_id,
  output logic              bt_take,
  output logic              bt_wr_en,
  output logic [7:0]        bt_wr_id,
  output logic              bt_wr_flit,
  output logic [3:0][7:0]   bt_wr_anchor,
  output logic              bt_send_en,
  output logic [7:0]        bt_send_id,
  output logic              bt_send_flit,
  output logic              bt_send_last,

  // EVENTS
  output logic              ev_batches,
  output logic              ev_flits,
  output logic              ev_stall_credit,
  output logic              queues_empty
);

  // WRITE POINTER SNAPSHOT
  // Selection works on a registered copy of the write pointers, one cycle behind q_wp, so the wait timers
  // can see in advance which words become visible.
  logic [15:0][6:0] wp;
  logic             snapshot_clk;

  rau_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (q_wp != wp || rst),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      wp <= '0;
    end else begin
      wp <= q_wp;
    end
  end

  // READINESS
  logic [15:0]      nonempty;
  logic [15:0]      full;            // the block at rp is written up to its end
  logic [15:0]      second_full;     // and so is the block after it
  logic [15:0]      expired;
  logic [15:0]      ready;
  logic [15:0][6:0] flit_end;        // rp after the destination's next flit

  always_comb begin
    for (int d = 0; d < SMS; d++) begin
      nonempty[d]    = wp[d] != q_rp[d];
      full[d]        = wp[d][6:2] != q_rp[d][6:2];
      second_full[d] = 5'(wp[d][6:2] - q_rp[d][6:2]) >= 5'd2;
      ready[d]       = full[d] || (nonempty[d] && expired[d]);
      flit_end[d]    = full[d] ? {5'(q_rp[d][6:2] + 5'd1), 2'b00} : wp[d];
    end
  end

  // CREDITS
  logic issue;
  logic credit_available;

  rau_credit_counter u_credit (
    .clk        (clk),
    .rst        (rst),
    .load       (credit_load),
    .load_value (req_credits),
    .credit_in  (net_req_tx_credit),
    .take       (issue),
    .available  (credit_available)
  );

  // ROUND ROBIN SELECTION
  logic        second_pending;    // flit 1 of the last batch is still to issue
  logic [3:0]  second_dest;
  logic [7:0]  second_id;
  logic [15:0] priority_mask;     // destinations after the last grant
  logic [15:0] ready_high;
  logic [15:0] pick_from;
  logic [15:0] grant;
  logic        start_batch;
  logic [15:0] issue_onehot;
  logic [3:0]  issue_dest;
  logic [6:0]  issue_rp;
  logic [6:0]  issue_wp;
  logic        issue_full;
  logic        issue_second_full;
  logic        two_flits;
  logic [3:0]  issue_mask;

  always_comb begin
    ready_high  = ready & priority_mask;
    pick_from   = (ready_high != 16'd0) ? ready_high : ready;
    grant       = pick_from & (~pick_from + 16'd1);
    start_batch = !second_pending && ready != 16'd0 && credit_available && bt_free_valid;
    issue       = start_batch || (second_pending && credit_available);

    issue_onehot = second_pending ? (16'd1 << second_dest) : grant;
    issue_dest        = 4'd0;
    issue_rp          = 7'd0;
    issue_wp          = 7'd0;
    issue_full        = 1'b0;
    issue_second_full = 1'b0;
    for (int d = 0; d < SMS; d++) begin
      if (issue_onehot[d]) begin
        issue_dest        = issue_dest | 4'(d);
        issue_rp          = issue_rp | q_rp[d];
        issue_wp          = issue_wp | wp[d];
        issue_full        = issue_full | full[d];
        issue_second_full = issue_second_full | second_full[d];
      end
    end

    two_flits = start_batch && issue_full && issue_second_full;
    for (int i = 0; i < LANES; i++) begin
      issue_mask[i] = 2'(i) >= issue_rp[1:0] && (issue_full || 2'(i) < issue_wp[1:0]);
    end
  end

  assign bt_take = start_batch;

  // ISSUE CLOCK
  // The grant state, the read pointers and the read stage load only when a flit issues.
  logic issue_clk;

  rau_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else if (second_pending) begin
      second_pending <= !credit_available;
    end else begin
      second_pending <= two_flits;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      second_dest   <= 4'd0;
      second_id     <= 8'd0;
      priority_mask <= '1;
    end else if (start_batch) begin
      second_dest <= issue_dest;
      second_id   <= bt_free_id;
      for (int d = 0; d < SMS; d++) begin
        priority_mask[d] <= (grant & ((16'd1 << d) - 16'd1)) != 16'd0;
      end
    end
  end

  // READ POINTERS AND WAIT TIMERS
  // The timer holds the age of the oldest unsent word in the block of the newest word, and restarts when that
  // word is new (a block was entered, or every visible word was sent). Any older block is full and ready anyway.
  // Both outcomes are prepared before the grant, which only selects between them.
  logic [15:0]      sent;
  logic [15:0][6:0] rp_next;
  logic [15:0][6:0] newest_word;
  logic [15:0]      new_block;
  logic [15:0]      end_at_wp;
  logic [15:0]      fresh;
  logic [15:0][7:0] age;
  logic [15:0][7:0] age_step;
  logic [15:0][7:0] age_next;
  logic [15:0]      expired_next;

  always_comb begin
    for (int d = 0; d < SMS; d++) begin
      sent[d]        = issue && issue_onehot[d];
      rp_next[d]     = sent[d] ? flit_end[d] : q_rp[d];
      newest_word[d] = q_wp[d] - 7'd1;
      new_block[d]   = q_wp[d] != wp[d] && (wp[d][1:0] == 2'd0 || newest_word[d][6:2] != wp[d][6:2]);
      end_at_wp[d]   = flit_end[d] == wp[d];
      fresh[d]       = (sent[d] ? end_at_wp[d] : !nonempty[d]) || new_block[d];
      age_step[d]    = (age[d] == 8'hff) ? age[d] : age[d] + 8'd1;
      age_next[d]    = fresh[d] ? 8'd0 : age_step[d];
      expired_next[d] = fresh[d] ? batch_wait == 8'd0 : age_step[d] >= batch_wait;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      q_rp <= '0;
    end else begin
      q_rp <= rp_next;
    end
  end

  // An idle destination holds a zero age, so the timers of four destinations share a gate that opens only
  // while one of them holds words, sends, sees a new block or still shows an age.
  for (genvar group = 0; group < SMS / 4; group++) begin : g_age_group
    logic            age_clk;
    logic            age_load;
    logic [3:0][7:0] group_age;

    always_comb begin
      age_load = 1'b0;
      for (int k = 0; k < 4; k++) begin
        age_load = age_load || nonempty[4 * group + k] || sent[4 * group + k] || new_block[4 * group + k];
        age_load = age_load || age[4 * group + k] != 8'd0;
      end
    end

    rau_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (age_load || rst),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (rst) begin
        group_age <= '0;
      end else begin
        group_age <= age_next[4 * group +: 4];
      end
    end

    assign age[4 * group +: 4] = group_age;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expired <= '0;
    end else begin
      expired <= expired_next;
    end
  end

  // QUEUE READ
  logic       read_valid;
  logic [3:0] read_dest;
  logic [5:0] read_row;
  logic [3:0] read_mask;
  logic [7:0] read_id;
  logic       read_flit;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      read_dest <= 4'd0;
      read_row  <= 6'd0;
      read_mask <= 4'd0;
      read_id   <= 8'd0;
      read_flit <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_dest <= issue_dest;
      read_row  <= {issue_dest[3:2], issue_rp[5:2]};
      read_mask <= issue_mask;
      read_id   <= second_pending ? second_id : bt_free_id;
      read_flit <= second_pending;
      read_last <= second_pending || !two_flits;
    end
  end

  always_comb begin
    for (int m = 0; m < SMS; m++) begin
      q_rd_en[m]  = read_valid && read_dest[1:0] == 2'(m / 4);
      q_rd_row[m] = read_row;
    end
  end

  // FLIT ASSEMBLY
  logic       data_valid;
  logic [3:0] data_dest;
  logic [3:0] data_mask;
  logic [7:0] data_id;
  logic       data_flit;
  logic       data_last;

  logic       data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  rau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_dest <= 4'd0;
      data_mask <= 4'd0;
      data_id   <= 8'd0;
      data_flit <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_dest <= read_dest;
      data_mask <= read_mask;
      data_id   <= read_id;
      data_flit <= read_flit;
      data_last <= read_last;
    end
  end

  logic [3:0][63:0] word;
  logic [3:0]       slot_valid;
  logic [1:0]       cas_pair;
  logic [3:0][7:0]  anchor;
  logic [3:0][51:0] slot;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      word[i]       = q_rd_data[{data_dest[1:0], 2'(i)}];
      slot_valid[i] = data_mask[i] && word[i][QW_SLOT_VALID];
      anchor[i]     = 8'd0;
      slot[i]       = 52'd0;
      if (slot_valid[i] && word[i][QW_ANCHOR_VALID]) begin
        anchor[i] = {1'b1, word[i][QW_ANCHOR_INDEX +: 7]};
      end
      if (slot_valid[i]) begin
        slot[i] = word[i][REQ_SLOT_BITS-1:0];
      end
    end
    for (int j = 0; j < 2; j++) begin
      cas_pair[j] = slot_valid[2 * j + 1] && word[2 * j + 1][QW_SWAP];
    end
  end

  // LINK PINS AND BATCH TABLE WRITE
  logic [3:0]       tx_dest;
  logic [3:0]       tx_source;
  logic [7:0]       tx_id;
  logic             tx_flit_index;
  logic [3:0]       tx_slot_valid;
  logic [1:0]       tx_cas_pair;
  logic [3:0][51:0] tx_slot;
  logic             send_last;
  logic [3:0][7:0]  send_anchor;

  logic             transmit_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      net_req_tx_valid <= 1'b0;
    end else begin
      net_req_tx_valid <= data_valid;
    end
  end

  rau_clock_gate u_transmit_gate (
    .clk         (clk),
    .enable      (data_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge transmit_clk) begin
    if (rst) begin
      tx_dest       <= 4'd0;
      tx_source     <= 4'd0;
      tx_id         <= 8'd0;
      tx_flit_index <= 1'b0;
      tx_slot_valid <= 4'd0;
      tx_cas_pair   <= 2'd0;
      tx_slot       <= '0;
      send_last     <= 1'b0;
      send_anchor   <= '0;
    end else begin
      tx_dest       <= data_dest;
      tx_source     <= sm_id;
      tx_id         <= data_id;
      tx_flit_index <= data_flit;
      tx_slot_valid <= slot_valid;
      tx_cas_pair   <= cas_pair;
      tx_slot       <= slot;
      send_last     <= data_last;
      send_anchor   <= anchor;
    end
  end

  always_comb begin
    net_req_tx_flit = '0;
    net_req_tx_flit[HDR_DEST +: 4]       = tx_dest;
    net_req_tx_flit[HDR_SRC +: 4]        = tx_source;
    net_req_tx_flit[HDR_BATCH +: 8]      = tx_id;
    net_req_tx_flit[HDR_FLIT]            = tx_flit_index;
    net_req_tx_flit[HDR_SLOT_VALID +: 4] = tx_slot_valid;
    net_req_tx_flit[HDR_CAS_PAIR +: 2]   = tx_cas_pair;
    for (int i = 0; i < LANES; i++) begin
      net_req_tx_flit[REQ_HEADER_BITS + REQ_SLOT_BITS * i +: REQ_SLOT_BITS] = tx_slot[i];
    end

    bt_wr_en     = net_req_tx_valid;
    bt_wr_id     = tx_id;
    bt_wr_flit   = tx_flit_index;
    bt_wr_anchor = send_anchor;
    bt_send_en   = net_req_tx_valid;
    bt_send_id   = tx_id;
    bt_send_flit = tx_flit_index;
    bt_send_last = send_last;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stall_credit <= 1'b0;
    end else begin
      ev_stall_credit <= (second_pending || ready != 16'd0) && !credit_available;
    end
  end

  always_comb begin
    ev_flits     = net_req_tx_valid;
    ev_batches   = net_req_tx_valid && !tx_flit_index;
    queues_empty = q_wp == q_rp && !second_pending && !read_valid && !data_valid && !net_req_tx_valid;
  end

endmodule
