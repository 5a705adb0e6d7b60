// Lane completion: per-instruction slots, returned lanes in four memories, and in-order beats to the LSU.
module rau_completion
  import rau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // SLOT ALLOCATION AND BEATS FROM THE INPUT STAGE
  output logic [3:0]            cmpl_free_slot,
  output logic [4:0]            cmpl_free_count,
  input  logic                  cmpl_alloc,
  input  logic [5:0]            cmpl_alloc_warp,
  input  logic                  cmpl_beat,
  input  logic [3:0]            cmpl_beat_slot,
  input  logic [3:0]            cmpl_beat_lane_valid,
  input  logic [3:0][4:0]       cmpl_beat_lane,
  input  logic                  cmpl_beat_last,

  // LANE RESULTS FROM THE WALKERS
  input  logic [3:0]            cw_en,
  input  logic [3:0][3:0]       cw_slot,
  input  logic [3:0][4:0]       cw_lane,
  input  logic [3:0][31:0]      cw_data,

  // LSU RETURN
  output logic                  lsu_rsp_valid,
  input  logic                  lsu_rsp_ready,
  output logic [5:0]            lsu_rsp_warp,
  output logic [2:0]            lsu_rsp_beat,
  output logic [3:0]            lsu_rsp_lane_valid,
  output logic [3:0][31:0]      lsu_rsp_data,
  output logic                  lsu_rsp_last,

  output logic [2:0]            ev_ret_lanes,
  output logic                  cmpl_empty
);

  localparam int OUT_DEPTH = 3;  // output register and two skid entries

  // LANE RESULT REGISTERS
  // The walkers sit at the record pools, so their results take one registered hop to this column.
  logic [3:0]       result_en;
  logic [3:0][3:0]  result_slot;
  logic [3:0][4:0]  result_lane;
  logic [3:0][31:0] result_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_en <= '0;
    end else begin
      result_en <= cw_en;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= cw_slot;
    result_lane <= cw_lane;
    result_data <= cw_data;
  end

  // SLOT STATE
  logic [SLOTS-1:0]            busy;
  logic [SLOTS-1:0][5:0]       warp;
  logic [SLOTS-1:0][31:0]      expected;
  logic [SLOTS-1:0][5:0]       expected_count;
  logic [SLOTS-1:0][5:0]       returned_count;
  logic [SLOTS-1:0]            last_seen;
  logic [SLOTS-1:0]            streaming;      // picked by the beat generator
  logic [SLOTS-1:0][SLOTS-1:0] wait_for;       // older slots of the same warp not yet picked
  logic [SLOTS-1:0]            ready;
  logic [31:0]                 beat_lanes;
  logic [2:0]                  beat_count;
  logic                        pick;
  logic [3:0]                  pick_slot;
  logic                        release_valid;
  logic [3:0]                  release_slot;
  logic [SLOTS-1:0]            alloc_here;
  logic [SLOTS-1:0]            beat_here;
  logic [SLOTS-1:0][2:0]       result_count;

  always_comb begin
    beat_lanes = '0;
    beat_count = '0;
    for (int k = 0; k < LANES; k++) begin
      if (cmpl_beat_lane_valid[k]) begin
        beat_lanes[cmpl_beat_lane[k]] = 1'b1;
      end
      beat_count = beat_count + 3'(cmpl_beat_lane_valid[k]);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = busy[s] & last_seen[s] & !streaming[s] & (returned_count[s] == expected_count[s])
               & (wait_for[s] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= '0;
      streaming <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_here[s]) begin
          busy[s]      <= 1'b1;
          streaming[s] <= 1'b0;
        end else if (release_valid && release_slot == 4'(s)) begin
          busy[s]      <= 1'b0;
          streaming[s] <= 1'b0;
        end else if (pick && pick_slot == 4'(s)) begin
          streaming[s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_here[s]   = cmpl_alloc && cmpl_free_slot == 4'(s);
      beat_here[s]    = cmpl_beat && cmpl_beat_slot == 4'(s);
      result_count[s] = '0;
      for (int k = 0; k < LANES; k++) begin
        result_count[s] = result_count[s] + 3'(result_en[k] && result_slot[k] == 4'(s));
      end
    end
  end

  // SLOT REGISTERS
  // A slot's clock runs on its allocation, its beats and its lane results, and on a pick while it still waits
  // for another slot. At any other edge none of these registers would change.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clk;
    logic [5:0]       slot_warp;
    logic [SLOTS-1:0] slot_wait_for;
    logic [31:0]      slot_expected;
    logic [5:0]       slot_expected_count;
    logic [5:0]       slot_returned_count;
    logic             slot_last_seen;

    rau_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (alloc_here[s] || beat_here[s] || result_count[s] != '0 || (pick && wait_for[s] != '0)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // A new slot waits for every busy slot of its warp that the generator has not picked yet. Picking a slot
    // releases the slots that wait for it, because the generator and the output queue keep pick order.
    always_ff @(posedge slot_clk) begin
      if (alloc_here[s]) begin
        slot_warp <= cmpl_alloc_warp;
        for (int t = 0; t < SLOTS; t++) begin
          slot_wait_for[t] <= busy[t] & !streaming[t] & !(pick && pick_slot == 4'(t)) & (warp[t] == cmpl_alloc_warp);
        end
      end else if (pick) begin
        slot_wait_for[pick_slot] <= 1'b0;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (alloc_here[s]) begin
        slot_expected       <= beat_here[s] ? beat_lanes : '0;
        slot_expected_count <= beat_here[s] ? 6'(beat_count) : '0;
        slot_last_seen      <= beat_here[s] & cmpl_beat_last;
        slot_returned_count <= '0;
      end else begin
        if (beat_here[s]) begin
          slot_expected       <= slot_expected | beat_lanes;
          slot_expected_count <= slot_expected_count + 6'(beat_count);
          slot_last_seen      <= slot_last_seen | cmpl_beat_last;
        end
        slot_returned_count <= slot_returned_count + 6'(result_count[s]);
      end
    end

    assign warp[s]           = slot_warp;
    assign wait_for[s]       = slot_wait_for;
    assign expected[s]       = slot_expected;
    assign expected_count[s] = slot_expected_count;
    assign returned_count[s] = slot_returned_count;
    assign last_seen[s]      = slot_last_seen;
  end

  // FREE SLOT
  logic [SLOTS-1:0] busy_next;

  logic [4:0]       free_count_next;

  always_comb begin
    busy_next = busy;
    if (cmpl_alloc) begin
      busy_next[cmpl_free_slot] = 1'b1;
    end
    if (release_valid) begin
      busy_next[release_slot] = 1'b0;
    end
    free_count_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count_next = free_count_next + 5'(!busy_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_free_slot  <= '0;
      cmpl_free_count <= '0;
    end else begin
      cmpl_free_count <= free_count_next;
      cmpl_free_slot  <= '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!busy_next[s]) begin
          cmpl_free_slot <= 4'(s);
        end
      end
    end
  end

  assign cmpl_empty = busy == '0;

  // COMPLETION MEMORIES
  // Memory k holds the lanes with lane[1:0] == k: row slot*4 + lane[4:3], lane[2] selects the half word.
  logic        read_en;
  logic [5:0]  read_row;
  logic [3:0][63:0] read_data;

  for (genvar k = 0; k < LANES; k++) begin : g_memory
    logic [63:0] write_mask;

    assign write_mask = result_lane[k][2] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

    rau_rf64x64 u_cmpl (
      .clk     (clk),
      .rd_en   (read_en),
      .rd_addr (read_row),
      .rd_data (read_data[k]),
      .wr_en   (result_en[k]),
      .wr_addr ({result_slot[k], result_lane[k][4:3]}),
      .wr_data ({result_data[k], result_data[k]}),
      .wr_mask (write_mask)
    );
  end

  // BEAT GENERATOR
  // Round robin over slots ready to stream. A slot sends its non-empty beats in ascending order, and an
  // instruction without lanes sends beat 0 alone. A beat is read only when the output queue is sure to hold it.
  logic [3:0]  last_pick;
  logic        generating;
  logic [3:0]  generate_slot;
  logic [5:0]  generate_warp;
  logic [31:0] generate_lanes;
  logic [7:0]  beat_pending;
  logic [2:0]  next_beat;
  logic        next_last;
  logic        issue;
  logic [1:0]  out_count;
  logic        read_pending;

  // ROUND ROBIN
  // The pick is the first ready slot after the last one, found one-hot: the first above it if there is
  // one, else the first from slot 0. The lanes and warp of the pick come from an AND-OR of that vector.
  logic [SLOTS-1:0] above_last;
  logic [SLOTS-1:0] ready_above;
  logic [SLOTS-1:0] pick_onehot;
  logic [5:0]       pick_warp;
  logic [31:0]      pick_lanes;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] seen;
    seen = '0;
    for (int s = 1; s < SLOTS; s++) begin
      seen[s] = seen[s - 1] | vector[s - 1];
    end
    return vector & ~seen;
  endfunction

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      above_last[s] = 4'(s) > last_pick;
    end
    ready_above = ready & above_last;
    pick_onehot = (ready_above != '0) ? lowest(ready_above) : lowest(ready);
    pick_slot   = '0;
    pick_warp   = '0;
    pick_lanes  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_slot  |= pick_onehot[s] ? 4'(s) : 4'd0;
      pick_warp  |= pick_onehot[s] ? warp[s] : 6'd0;
      pick_lanes |= pick_onehot[s] ? expected[s] : 32'd0;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beat_pending[b] = |generate_lanes[4*b +: 4];
    end
    next_beat = '0;
    for (int b = 7; b >= 0; b--) begin
      if (beat_pending[b]) begin
        next_beat = 3'(b);
      end
    end
    next_last = (beat_pending & ~(8'd1 << next_beat)) == '0;
  end

  assign issue    = generating & ({1'b0, out_count} + 3'(read_pending) <= 3'(OUT_DEPTH - 1));
  assign pick     = (ready != '0) & (!generating | (issue & next_last));
  assign read_en  = issue;
  assign read_row = {generate_slot, next_beat[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      generating <= 1'b0;
      last_pick  <= 4'(SLOTS - 1);
    end else begin
      if (pick) begin
        generating <= 1'b1;
        last_pick  <= pick_slot;
      end else if (issue & next_last) begin
        generating <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      generate_slot  <= pick_slot;
      generate_warp  <= pick_warp;
      generate_lanes <= pick_lanes;
    end else if (issue) begin
      generate_lanes[4*next_beat +: 4] <= '0;
    end
  end

  // READ STAGE
  typedef struct packed {
    logic [3:0] slot;
    logic [5:0] warp;
    logic [2:0] beat;
    logic [3:0] lane_valid;
    logic       last;
  } beat_info_t;

  typedef struct packed {
    beat_info_t       info;
    logic [3:0][31:0] data;
  } beat_t;

  beat_info_t read_info;
  beat_t      arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_info.slot       <= generate_slot;
      read_info.warp       <= generate_warp;
      read_info.beat       <= next_beat;
      read_info.lane_valid <= generate_lanes[4*next_beat +: 4];
      read_info.last       <= next_last;
    end
  end

  always_comb begin
    arriving.info = read_info;
    for (int k = 0; k < LANES; k++) begin
      arriving.data[k] = read_info.lane_valid[k] ? read_data[k][32*read_info.beat[0] +: 32] : '0;
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // The output register drives the pins. lsu_rsp_ready reaches only its load enable and the skid pointers,
  // never the skid data. A beat arriving from the memories is always written at the skid's write pointer,
  // which advances only when the output register does not take the beat itself.
  beat_t            out_beat;
  beat_t [1:0]      skid_beat;
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;
  logic             out_load;
  logic             out_pop;
  logic             skid_push;
  logic             skid_pop;

  assign out_pop   = lsu_rsp_valid & lsu_rsp_ready;
  assign out_load  = !lsu_rsp_valid | lsu_rsp_ready;
  assign skid_pop  = out_load & (skid_count != '0);
  assign skid_push = read_pending & !(out_load & (skid_count == '0));
  assign out_count = 2'(lsu_rsp_valid) + skid_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_rsp_valid <= 1'b0;
      out_beat      <= '0;
      skid_write    <= 1'b0;
      skid_read     <= 1'b0;
      skid_count    <= '0;
    end else begin
      if (out_load) begin
        lsu_rsp_valid <= (skid_count != '0) | read_pending;
      end
      if (out_load && (skid_count != '0 || read_pending)) begin
        out_beat <= (skid_count != '0) ? skid_beat[skid_read] : arriving;
      end
      skid_write <= skid_write ^ skid_push;
      skid_read  <= skid_read ^ skid_pop;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      skid_beat[skid_write] <= arriving;
    end
  end

  assign lsu_rsp_warp       = out_beat.info.warp;
  assign lsu_rsp_beat       = out_beat.info.beat;
  assign lsu_rsp_lane_valid = out_beat.info.lane_valid;
  assign lsu_rsp_data       = out_beat.data;
  assign lsu_rsp_last       = out_beat.info.last;

  // SLOT RELEASE
  // The slot is freed in the cycle after its last beat is taken, which keeps lsu_rsp_ready off the slot state.
  logic [2:0] out_lanes;

  always_comb begin
    out_lanes = '0;
    for (int k = 0; k < LANES; k++) begin
      out_lanes = out_lanes + 3'(out_beat.info.lane_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      ev_ret_lanes  <= '0;
    end else begin
      release_valid <= out_pop & out_beat.info.last;
      ev_ret_lanes  <= out_pop ? out_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= out_beat.info.slot;
  end

endmodule
