// Return path: response flits in, batch table and anchor lookups, and jobs for the four walkers.
module rau_return
  import rau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // RESPONSE LINK
  input  logic [191:0]         net_rsp_rx_flit,
  input  logic                 net_rsp_rx_valid,
  output logic                 net_rsp_rx_credit,

  // BATCH TABLE
  output logic [7:0]           bt_check_id,
  output logic                 bt_check_flit,
  input  logic                 bt_check_inflight,
  output logic                 bt_rd_en,
  output logic [7:0]           bt_rd_id,
  output logic                 bt_rd_flit,
  input  logic [3:0][7:0]      bt_rd_anchor,
  output logic                 bt_clear_en,
  output logic [7:0]           bt_clear_id,
  output logic                 bt_clear_flit,

  // ANCHOR MEMORIES
  output logic [3:0]           anc_rd_en,
  output logic [3:0][6:0]      anc_rd_index,
  input  logic [3:0][63:0]     anc_rd_data,
  output logic [3:0]           anc_release,
  output logic [3:0][6:0]      anc_release_index,

  // MERGE RECORD MEMORIES
  output logic [3:0]           rec_rd_en,
  output logic [3:0][6:0]      rec_rd_index,
  input  logic [3:0][63:0]     rec_rd_data,
  output logic [3:0]           rec_release,
  output logic [3:0][6:0]      rec_release_index,

  // COMPLETION WRITES
  output logic [3:0]           cw_en,
  output logic [3:0][3:0]      cw_slot,
  output logic [3:0][4:0]      cw_lane,
  output logic [3:0][31:0]     cw_data,

  output logic                 ev_stray,
  output logic                 return_idle
);

  localparam int GROUPS = 5;  // flits between the batch table read and the walkers

  // RESPONSE PIN FLOPS
  // Only the batch ID, the flit index and the old values are used. Slot valids and CAS flags are not needed,
  // because the batch table marks swap and pad slots with an invalid anchor.
  logic                 pin_valid;
  logic [7:0]           pin_batch;
  logic [1:0]           pin_group;
  logic                 pin_flit;
  logic [3:0][31:0]     pin_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= net_rsp_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_batch <= net_rsp_rx_flit[HDR_BATCH +: 8];
    pin_group <= net_rsp_rx_flit[HDR_SRC +: 2];
    pin_flit  <= net_rsp_rx_flit[HDR_FLIT];
    for (int i = 0; i < LANES; i++) begin
      pin_old[i] <= net_rsp_rx_flit[RSP_HEADER_BITS + 32*i +: 32];
    end
  end

  // RESPONSE FIFO
  // The crossbar holds one credit per entry, so a flit from the pins always finds room.
  logic [RSP_FIFO_DEPTH-1:0][7:0]       fifo_batch;
  logic [RSP_FIFO_DEPTH-1:0]            fifo_flit;
  logic [RSP_FIFO_DEPTH-1:0][1:0]       fifo_group;
  logic [RSP_FIFO_DEPTH-1:0][3:0][31:0] fifo_old;
  logic [3:0]                           fifo_wr_ptr;
  logic [3:0]                           fifo_rd_ptr;
  logic [3:0]                           fifo_rd_next;
  logic                                 fifo_valid;
  logic [7:0]                           head_batch;
  logic                                 head_flit;
  logic [1:0]                           head_group;
  logic [3:0][31:0]                     head_old;
  logic                                 pop;

  assign fifo_valid   = fifo_wr_ptr != fifo_rd_ptr;
  assign fifo_rd_next = fifo_rd_ptr + 4'd1;
  assign head_old     = fifo_old[fifo_rd_ptr[2:0]];

  // HEAD REGISTER
  // The head's batch ID, flit and group are kept in flops beside the FIFO, so the in-flight lookup and the batch
  // table address start from a register rather than from the read multiplexer. The copy follows every pop and
  // every write into an empty FIFO, and takes the pin flops where the written entry becomes the head.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (fifo_wr_ptr == fifo_rd_next) begin
        head_batch <= pin_batch;
        head_flit  <= pin_flit;
        head_group <= pin_group;
      end else begin
        head_batch <= fifo_batch[fifo_rd_next[2:0]];
        head_flit  <= fifo_flit[fifo_rd_next[2:0]];
        head_group <= fifo_group[fifo_rd_next[2:0]];
      end
    end else if (!fifo_valid) begin
      head_batch <= pin_batch;
      head_flit  <= pin_flit;
      head_group <= pin_group;
    end
  end

  for (genvar entry = 0; entry < RSP_FIFO_DEPTH; entry++) begin : g_fifo
    logic             fifo_clk;
    logic [7:0]       stored_batch;
    logic             stored_flit;
    logic [1:0]       stored_group;
    logic [3:0][31:0] stored_old;

    rau_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (pin_valid && fifo_wr_ptr[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      stored_batch <= pin_batch;
      stored_flit  <= pin_flit;
      stored_group <= pin_group;
      stored_old   <= pin_old;
    end

    assign fifo_batch[entry] = stored_batch;
    assign fifo_flit[entry]  = stored_flit;
    assign fifo_group[entry] = stored_group;
    assign fifo_old[entry]   = stored_old;
  end

  // IN-FLIGHT CHECK AND POP
  // A flit that is not in flight is dropped without a group. The batch table is read whenever a group is free,
  // even for a flit that turns out to be stray, to keep the in-flight lookup off the macro's read enable.
  logic       group_space;
  logic       stray;
  logic       accept;
  logic [2:0] group_alloc;
  logic [2:0] group_head;
  logic [2:0] group_count;
  logic       head_done;

  assign bt_check_id   = head_batch;
  assign bt_check_flit = head_flit;

  assign group_space = (group_count < 3'(GROUPS)) | head_done;
  assign stray       = !bt_check_inflight;
  assign pop         = fifo_valid & (stray | group_space);
  assign accept      = pop & !stray;

  assign bt_rd_en      = fifo_valid & group_space;
  assign bt_rd_id      = head_batch;
  assign bt_rd_flit    = head_flit;
  assign bt_clear_en   = accept;
  assign bt_clear_id   = head_batch;
  assign bt_clear_flit = head_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr       <= '0;
      fifo_rd_ptr       <= '0;
      net_rsp_rx_credit <= 1'b0;
      ev_stray          <= 1'b0;
    end else begin
      fifo_wr_ptr       <= fifo_wr_ptr + 4'(pin_valid);
      fifo_rd_ptr       <= fifo_rd_ptr + 4'(pop);
      net_rsp_rx_credit <= pop;
      ev_stray          <= pop & stray;
    end
  end

  // BATCH TABLE AND ANCHOR STAGES
  // The batch table output is registered before it addresses the anchor memories, which stand in another column.
  logic            table_valid;
  logic [2:0]      table_group;
  logic            anchor_valid;
  logic [2:0]      anchor_group;
  logic [3:0][7:0] anchor_pointer;
  logic            group_valid;
  logic [2:0]      group_target;
  logic [3:0]      group_slot_valid;
  logic [1:0]      table_rotate;             // queue group of the responding SM
  logic [1:0]      anchor_rotate;
  logic [1:0]      group_rotate;
  logic [3:0][63:0] slot_anchor;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid  <= 1'b0;
      anchor_valid <= 1'b0;
      group_valid  <= 1'b0;
    end else begin
      table_valid  <= accept;
      anchor_valid <= table_valid;
      group_valid  <= anchor_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_group    <= group_alloc;
    anchor_group   <= table_group;
    anchor_pointer <= bt_rd_anchor;
    group_target   <= anchor_group;
    table_rotate   <= head_group;
    anchor_rotate  <= table_rotate;
    group_rotate   <= anchor_rotate;
    for (int i = 0; i < LANES; i++) begin
      group_slot_valid[i] <= anchor_pointer[i][7];
    end
  end

  // Anchors are freed as they are read. A freed anchor can be written again one edge after this read at the earliest.
  // The anchor of slot i lies in pool (i + group) mod 4, where group is the responding SM's queue group.
  always_comb begin
    for (int pool = 0; pool < LANES; pool++) begin
      logic [1:0] slot;
      slot                    = 2'(pool) - anchor_rotate;
      anc_rd_en[pool]         = anchor_valid & anchor_pointer[slot][7];
      anc_rd_index[pool]      = anchor_pointer[slot][6:0];
      anc_release[pool]       = anc_rd_en[pool];
      anc_release_index[pool] = anchor_pointer[slot][6:0];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] pool;
      pool           = 2'(i) + group_rotate;
      slot_anchor[i] = anc_rd_data[pool];
    end
  end

  // JOB GROUPS
  // A group holds one flit's anchors and old values. Its place is taken when the flit is accepted, the old values
  // are written then, and the anchors arrive three cycles later. pending[walker][slot] marks the jobs still to
  // be taken, and the oldest group leaves once none is left.
  logic [GROUPS-1:0]                 group_written;
  logic [GROUPS-1:0][3:0][31:0]      group_old;
  logic [GROUPS-1:0][3:0][3:0]       group_opcode;
  logic [GROUPS-1:0][3:0][3:0]       group_slot;
  logic [GROUPS-1:0][3:0][4:0]       group_lane;
  logic [GROUPS-1:0][3:0][3:0]       group_list_valid;
  logic [GROUPS-1:0][3:0][3:0][6:0]  group_list_ptr;
  logic [GROUPS-1:0][3:0][3:0]       group_pending;

  assign head_done = group_written[group_head] & (group_pending[group_head] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_alloc <= '0;
      group_head  <= '0;
      group_count <= '0;
    end else begin
      if (accept) begin
        group_alloc <= (group_alloc == 3'(GROUPS - 1)) ? '0 : group_alloc + 3'd1;
      end
      if (head_done) begin
        group_head <= (group_head == 3'(GROUPS - 1)) ? '0 : group_head + 3'd1;
      end
      group_count <= group_count + 3'(accept) - 3'(head_done);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  old_clk;
    logic                  anchor_clk;
    logic [3:0][31:0]      stored_old;
    logic [3:0][3:0]       stored_opcode;
    logic [3:0][3:0]       stored_slot;
    logic [3:0][4:0]       stored_lane;
    logic [3:0][3:0]       stored_list_valid;
    logic [3:0][3:0][6:0]  stored_list_ptr;

    // OLD VALUES
    rau_clock_gate u_old_gate (
      .clk         (clk),
      .enable      (accept && group_alloc == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (old_clk)
    );

    always_ff @(posedge old_clk) begin
      stored_old <= head_old;
    end

    // ANCHORS
    rau_clock_gate u_anchor_gate (
      .clk         (clk),
      .enable      (group_valid && group_target == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (anchor_clk)
    );

    always_ff @(posedge anchor_clk) begin
      for (int i = 0; i < LANES; i++) begin
        stored_opcode[i]     <= slot_anchor[i][AN_OPCODE +: 4];
        stored_slot[i]       <= slot_anchor[i][AN_SLOT +: 4];
        stored_lane[i]       <= slot_anchor[i][AN_LANE +: 5];
        stored_list_valid[i] <= slot_anchor[i][AN_HEAD_VALID +: 4];
        for (int k = 0; k < LANES; k++) begin
          stored_list_ptr[i][k] <= slot_anchor[i][AN_HEAD_PTR + 7*k +: 7];
        end
      end
    end

    assign group_old[g]        = stored_old;
    assign group_opcode[g]     = stored_opcode;
    assign group_slot[g]       = stored_slot;
    assign group_lane[g]       = stored_lane;
    assign group_list_valid[g] = stored_list_valid;
    assign group_list_ptr[g]   = stored_list_ptr;
  end

  // WALKER JOBS
  // Each walker takes the first pending job of the oldest group that has one for it, so no group waits behind
  // younger ones. The choice is formed one-hot over groups and slots, and the job fields are picked by an
  // AND-OR of the one-hot select, which keeps the group and slot counters off the path to the walkers.
  logic [3:0]                    job_valid;
  logic [3:0][GROUPS-1:0][3:0]   job_select;   // [walker][group][slot]
  logic [3:0][31:0]              job_old;
  logic [3:0][3:0]               job_opcode;
  logic [3:0]                    job_alloc;
  logic [3:0][3:0]               job_alloc_slot;
  logic [3:0][4:0]               job_alloc_lane;
  logic [3:0]                    job_list;
  logic [3:0][6:0]               job_list_ptr;
  logic [3:0]                    job_take;
  logic [3:0]                    walker_idle;
  logic [GROUPS-1:0]             head_onehot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_onehot[g] = group_head == 3'(g);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [GROUPS-1:0]      has;
      logic [GROUPS-1:0][3:0] first;
      logic [GROUPS-1:0]      chosen;
      for (int g = 0; g < GROUPS; g++) begin
        has[g]   = group_pending[g][k] != '0;
        first[g] = group_pending[g][k] & ~(group_pending[g][k] << 1) & ~(group_pending[g][k] << 2)
                   & ~(group_pending[g][k] << 3);
      end

      // Group g is chosen when it has a job and no group from the head up to it has one.
      for (int g = 0; g < GROUPS; g++) begin
        chosen[g] = 1'b0;
        for (int h = 0; h < GROUPS; h++) begin
          logic older;
          older = 1'b0;
          for (int step = 0; step < GROUPS - 1; step++) begin
            if ((h + step) % GROUPS != g && ((g - h + GROUPS) % GROUPS) > step) begin
              older |= has[(h + step) % GROUPS];
            end
          end
          chosen[g] |= head_onehot[h] & has[g] & !older;
        end
      end

      job_valid[k]      = |has;
      job_old[k]        = '0;
      job_opcode[k]     = '0;
      job_alloc_slot[k] = '0;
      job_alloc_lane[k] = '0;
      job_list[k]       = 1'b0;
      job_list_ptr[k]   = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < LANES; i++) begin
          job_select[k][g][i] = chosen[g] & first[g][i];
          if (job_select[k][g][i]) begin
            job_old[k]        |= group_old[g][i];
            job_opcode[k]     |= group_opcode[g][i];
            job_alloc_slot[k] |= group_slot[g][i];
            job_alloc_lane[k] |= group_lane[g][i];
            job_list[k]       |= group_list_valid[g][i][k];
            job_list_ptr[k]   |= group_list_ptr[g][i][k];
          end
        end
      end
      job_alloc[k] = job_alloc_lane[k][1:0] == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_written <= '0;
      group_pending <= '0;
    end else begin
      if (head_done) begin
        group_written[group_head] <= 1'b0;
      end
      for (int k = 0; k < LANES; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int i = 0; i < LANES; i++) begin
            if (job_take[k] && job_select[k][g][i]) begin
              group_pending[g][k][i] <= 1'b0;
            end
          end
        end
      end
      if (group_valid) begin
        group_written[group_target] <= 1'b1;
        for (int k = 0; k < LANES; k++) begin
          for (int i = 0; i < LANES; i++) begin
            group_pending[group_target][k][i] <= group_slot_valid[i]
                                                 & ((slot_anchor[i][AN_LANE +: 2] == 2'(k))
                                                    | slot_anchor[i][AN_HEAD_VALID + k]);
          end
        end
      end
    end
  end

  // WALKERS
  for (genvar k = 0; k < LANES; k++) begin : g_walker
    rau_walker u_walker (
      .clk               (clk),
      .rst               (rst),
      .job_valid         (job_valid[k]),
      .job_old           (job_old[k]),
      .job_opcode        (job_opcode[k]),
      .job_alloc         (job_alloc[k]),
      .job_alloc_slot    (job_alloc_slot[k]),
      .job_alloc_lane    (job_alloc_lane[k]),
      .job_list          (job_list[k]),
      .job_list_ptr      (job_list_ptr[k]),
      .job_take          (job_take[k]),
      .rec_rd_en         (rec_rd_en[k]),
      .rec_rd_index      (rec_rd_index[k]),
      .rec_rd_data       (rec_rd_data[k]),
      .rec_release       (rec_release[k]),
      .rec_release_index (rec_release_index[k]),
      .cw_en             (cw_en[k]),
      .cw_slot           (cw_slot[k]),
      .cw_lane           (cw_lane[k]),
      .cw_data           (cw_data[k]),
      .walker_idle       (walker_idle[k])
    );
  end

  assign return_idle = !pin_valid & !fifo_valid & (group_count == '0) & (&walker_idle);

endmodule
