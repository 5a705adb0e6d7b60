// Remote atomic unit of one SM: coalesces, ships and executes scratchpad atomics.
module rau
  import rau_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic           core_clk,
  input  logic           reg_clk,
  input  logic           core_rst_n,
  input  logic           reg_rst_n,

  // LSU REQUEST
  input  logic           lsu_req_valid,
  output logic           lsu_req_ready,
  input  logic [5:0]     lsu_req_warp,
  input  logic           lsu_req_last,
  input  logic [3:0]     lsu_req_lane_valid,
  input  logic [15:0]    lsu_req_opcode,
  input  logic [15:0]    lsu_req_dest,
  input  logic [63:0]    lsu_req_addr,
  input  logic [127:0]   lsu_req_operand,
  input  logic [127:0]   lsu_req_operand2,
  input  logic [19:0]    lsu_req_lane,

  // LSU RETURN
  output logic           lsu_rsp_valid,
  input  logic           lsu_rsp_ready,
  output logic [5:0]     lsu_rsp_warp,
  output logic [2:0]     lsu_rsp_beat,
  output logic [3:0]     lsu_rsp_lane_valid,
  output logic [127:0]   lsu_rsp_data,
  output logic           lsu_rsp_last,

  // NETWORK REQUEST LINKS
  output logic [255:0]   net_req_tx_flit,
  output logic           net_req_tx_valid,
  input  logic           net_req_tx_credit,
  input  logic [255:0]   net_req_rx_flit,
  input  logic           net_req_rx_valid,
  output logic           net_req_rx_credit,

  // NETWORK RESPONSE LINKS
  output logic [191:0]   net_rsp_tx_flit,
  output logic           net_rsp_tx_valid,
  input  logic           net_rsp_tx_credit,
  input  logic [191:0]   net_rsp_rx_flit,
  input  logic           net_rsp_rx_valid,
  output logic           net_rsp_rx_credit,

  // SCRATCHPAD BANK PORT
  output logic [3:0]     spm_rd_valid,
  output logic [63:0]    spm_rd_addr,
  input  logic [127:0]   spm_rd_data,
  output logic [3:0]     spm_wr_valid,
  output logic [63:0]    spm_wr_addr,
  output logic [127:0]   spm_wr_data,

  // REGISTER PORT
  input  logic           csr_req,
  input  logic           csr_write,
  input  logic [7:0]     csr_addr,
  input  logic [31:0]    csr_wdata,
  output logic           csr_ack,
  output logic [31:0]    csr_rdata,

  // SCAN
  input  logic           scan_en,
  input  logic [23:0]    scan_in,
  output logic [23:0]    scan_out
);

  // RESETS
  logic core_reset_sync;
  logic reg_reset_sync;
  logic core_reset;
  logic reg_reset;
  logic core_reset_in_reg;

  rau_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset_sync)
  );

  rau_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_reset_sync)
  );

  // The register port's own synchroniser of the core reset. The port registers its output once more, so that it
  // sees the reset only at an edge of reg_clk.
  rau_reset_sync u_core_reset_reg_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .reset (core_reset_in_reg)
  );

  // One more stage gives the synchronous reset a full cycle to reach every flop of its domain.
  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
  end

  always_ff @(posedge reg_clk) begin
    reg_reset <= reg_reset_sync;
  end

  // CONFIGURATION AND EVENTS
  logic        enable;
  logic [3:0]  sm_id;
  logic [7:0]  hold_time;
  logic [7:0]  batch_wait;
  logic [4:0]  req_credits;
  logic [4:0]  rsp_credits;
  logic        credit_load;
  logic [2:0]  ev_lane_ops;
  logic [2:0]  ev_merges;
  logic [2:0]  ev_entries;
  logic        ev_batches;
  logic        ev_flits;
  logic [2:0]  ev_exec_ops;
  logic [2:0]  ev_ret_lanes;
  logic        ev_stall_window;
  logic        ev_stall_record;
  logic        ev_stall_slot;
  logic        ev_stall_credit;
  logic        ev_stray;
  logic        win_empty;
  logic        queues_empty;
  logic        bt_empty;
  logic        records_empty;
  logic        cmpl_empty;
  logic        exec_idle;
  logic        return_idle;
  logic        idle;

  // REGISTER TRANSFER
  logic        req_level;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;

  // INPUT TO WINDOW
  logic                  beat_valid;
  logic [3:0]            beat_lane_valid;
  logic [3:0][3:0]       beat_opcode;
  logic [3:0][3:0]       beat_same_addr;
  logic [3:0][3:0]       beat_same_opcode;
  logic [3:0]            beat_combinable;
  logic [3:0][3:0]       beat_dest;
  logic [3:0][15:0]      beat_addr;
  logic [3:0][31:0]      beat_operand;
  logic [3:0][31:0]      beat_operand2;
  logic [3:0][4:0]       beat_lane;
  logic [3:0]            beat_slot;
  logic [6:0]            win_free_count;

  // COMPLETION SLOTS
  logic [4:0]            cmpl_free_count;
  logic [3:0]            cmpl_free_slot;
  logic                  cmpl_alloc;
  logic [5:0]            cmpl_alloc_warp;
  logic                  cmpl_beat;
  logic [3:0]            cmpl_beat_slot;
  logic [3:0]            cmpl_beat_lane_valid;
  logic [3:0][4:0]       cmpl_beat_lane;
  logic                  cmpl_beat_last;

  // RECORDS AND ANCHORS
  logic [3:0]            rec_free_valid;
  logic [3:0][6:0]       rec_free_index;
  logic [3:0]            rec_take;
  logic [3:0][7:0]       rec_free_count;
  logic [3:0]            rec_wr_en;
  logic [3:0][6:0]       rec_wr_index;
  logic [3:0][63:0]      rec_wr_data;
  logic [3:0]            rec_rd_en;
  logic [3:0][6:0]       rec_rd_index;
  logic [3:0][63:0]      rec_rd_data;
  logic [3:0]            rec_release;
  logic [3:0][6:0]       rec_release_index;
  logic [3:0]            anc_free_valid;
  logic [3:0][6:0]       anc_free_index;
  logic [3:0]            anc_take;
  logic [3:0][7:0]       anc_free_count;
  logic [3:0]            anc_wr_en;
  logic [3:0][6:0]       anc_wr_index;
  logic [3:0][63:0]      anc_wr_data;
  logic [3:0]            anc_rd_en;
  logic [3:0][6:0]       anc_rd_index;
  logic [3:0][63:0]      anc_rd_data;
  logic [3:0]            anc_release;
  logic [3:0][6:0]       anc_release_index;

  // HEAD VIEW
  logic [2:0]            pop_count;
  logic [3:0]            pop_take;
  logic [3:0]            head_valid;
  logic [3:0][3:0]       head_dest;
  logic [3:0][3:0]       head_opcode;
  logic [3:0][15:0]      head_addr;
  logic [3:0][31:0]      head_operand;
  logic [3:0][31:0]      head_operand2;
  logic [3:0][3:0]       head_slot;
  logic [3:0][4:0]       head_lane;
  logic [3:0][3:0]       head_list_valid;
  logic [3:0][3:0][6:0]  head_list_ptr;

  // QUEUES
  logic [15:0]           q_wr_en;
  logic [15:0][5:0]      q_wr_row;
  logic [15:0][63:0]     q_wr_data;
  logic [15:0]           q_rd_en;
  logic [15:0][5:0]      q_rd_row;
  logic [15:0][63:0]     q_rd_data;
  logic [15:0][6:0]      q_wp;
  logic [15:0][6:0]      q_rp;

  // BATCH TABLE
  logic                  bt_free_valid;
  logic [7:0]            bt_free_id;
  logic                  bt_take;
  logic                  bt_wr_en;
  logic [7:0]            bt_wr_id;
  logic                  bt_wr_flit;
  logic [3:0][7:0]       bt_wr_anchor;
  logic                  bt_send_en;
  logic [7:0]            bt_send_id;
  logic                  bt_send_flit;
  logic                  bt_send_last;
  logic [7:0]            bt_check_id;
  logic                  bt_check_flit;
  logic                  bt_check_inflight;
  logic                  bt_rd_en;
  logic [7:0]            bt_rd_id;
  logic                  bt_rd_flit;
  logic [3:0][7:0]       bt_rd_anchor;
  logic                  bt_clear_en;
  logic [7:0]            bt_clear_id;
  logic                  bt_clear_flit;

  // COMPLETION WRITES
  logic [3:0]            cw_en;
  logic [3:0][3:0]       cw_slot;
  logic [3:0][4:0]       cw_lane;
  logic [3:0][31:0]      cw_data;

  // REGISTER PORT AND REGISTERS
  rau_csr_port u_csr_port (
    .clk        (reg_clk),
    .rst        (reg_reset),
    .core_reset (core_reset_in_reg),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata)
  );

  assign idle = win_empty && queues_empty && bt_empty && records_empty && cmpl_empty && exec_idle && return_idle;

  rau_regs u_regs (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack_level       (ack_level),
    .core_rdata      (core_rdata),
    .enable          (enable),
    .sm_id           (sm_id),
    .hold_time       (hold_time),
    .batch_wait      (batch_wait),
    .req_credits     (req_credits),
    .rsp_credits     (rsp_credits),
    .credit_load     (credit_load),
    .idle            (idle),
    .ev_lane_ops     (ev_lane_ops),
    .ev_merges       (ev_merges),
    .ev_entries      (ev_entries),
    .ev_batches      (ev_batches),
    .ev_flits        (ev_flits),
    .ev_exec_ops     (ev_exec_ops),
    .ev_ret_lanes    (ev_ret_lanes),
    .ev_stall_window (ev_stall_window),
    .ev_stall_record (ev_stall_record),
    .ev_stall_slot   (ev_stall_slot),
    .ev_stall_credit (ev_stall_credit),
    .ev_stray        (ev_stray)
  );

  // INPUT STAGE
  rau_input u_input (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .reset_early          (core_reset_sync),
    .lsu_req_valid        (lsu_req_valid),
    .lsu_req_ready        (lsu_req_ready),
    .lsu_req_warp         (lsu_req_warp),
    .lsu_req_last         (lsu_req_last),
    .lsu_req_lane_valid   (lsu_req_lane_valid),
    .lsu_req_opcode       (lsu_req_opcode),
    .lsu_req_dest         (lsu_req_dest),
    .lsu_req_addr         (lsu_req_addr),
    .lsu_req_operand      (lsu_req_operand),
    .lsu_req_operand2     (lsu_req_operand2),
    .lsu_req_lane         (lsu_req_lane),
    .enable               (enable),
    .win_free_count       (win_free_count),
    .rec_free_count       (rec_free_count),
    .cmpl_free_count      (cmpl_free_count),
    .cmpl_free_slot       (cmpl_free_slot),
    .beat_valid           (beat_valid),
    .beat_lane_valid      (beat_lane_valid),
    .beat_opcode          (beat_opcode),
    .beat_dest            (beat_dest),
    .beat_addr            (beat_addr),
    .beat_operand         (beat_operand),
    .beat_operand2        (beat_operand2),
    .beat_lane            (beat_lane),
    .beat_slot            (beat_slot),
    .beat_same_addr       (beat_same_addr),
    .beat_same_opcode     (beat_same_opcode),
    .beat_combinable      (beat_combinable),
    .cmpl_alloc           (cmpl_alloc),
    .cmpl_alloc_warp      (cmpl_alloc_warp),
    .cmpl_beat            (cmpl_beat),
    .cmpl_beat_slot       (cmpl_beat_slot),
    .cmpl_beat_lane_valid (cmpl_beat_lane_valid),
    .cmpl_beat_lane       (cmpl_beat_lane),
    .cmpl_beat_last       (cmpl_beat_last),
    .ev_lane_ops          (ev_lane_ops),
    .ev_stall_window      (ev_stall_window),
    .ev_stall_record      (ev_stall_record),
    .ev_stall_slot        (ev_stall_slot)
  );

  // COALESCING WINDOW
  rau_window #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_window (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_lane_valid (beat_lane_valid),
    .beat_opcode     (beat_opcode),
    .beat_dest       (beat_dest),
    .beat_addr       (beat_addr),
    .beat_operand    (beat_operand),
    .beat_operand2   (beat_operand2),
    .beat_lane       (beat_lane),
    .beat_slot       (beat_slot),
    .beat_same_addr  (beat_same_addr),
    .beat_same_opcode (beat_same_opcode),
    .beat_combinable (beat_combinable),
    .hold_time       (hold_time),
    .rec_free_valid  (rec_free_valid),
    .rec_free_index  (rec_free_index),
    .pop_count       (pop_count),
    .pop_take        (pop_take),
    .win_free_count  (win_free_count),
    .rec_take        (rec_take),
    .rec_wr_en       (rec_wr_en),
    .rec_wr_index    (rec_wr_index),
    .rec_wr_data     (rec_wr_data),
    .head_valid      (head_valid),
    .head_dest       (head_dest),
    .head_opcode     (head_opcode),
    .head_addr       (head_addr),
    .head_operand    (head_operand),
    .head_operand2   (head_operand2),
    .head_slot       (head_slot),
    .head_lane       (head_lane),
    .head_list_valid (head_list_valid),
    .head_list_ptr   (head_list_ptr),
    .ev_merges       (ev_merges),
    .win_empty       (win_empty)
  );

  // DEPARTURE
  rau_depart u_depart (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_dest       (head_dest),
    .head_opcode     (head_opcode),
    .head_addr       (head_addr),
    .head_operand    (head_operand),
    .head_operand2   (head_operand2),
    .head_slot       (head_slot),
    .head_lane       (head_lane),
    .head_list_valid (head_list_valid),
    .head_list_ptr   (head_list_ptr),
    .q_rp            (q_rp),
    .anc_free_valid  (anc_free_valid),
    .anc_free_index  (anc_free_index),
    .pop_count       (pop_count),
    .pop_take        (pop_take),
    .anc_take        (anc_take),
    .anc_wr_en       (anc_wr_en),
    .anc_wr_index    (anc_wr_index),
    .anc_wr_data     (anc_wr_data),
    .q_wr_en         (q_wr_en),
    .q_wr_row        (q_wr_row),
    .q_wr_data       (q_wr_data),
    .q_wp            (q_wp),
    .ev_entries      (ev_entries)
  );

  // DESTINATION QUEUES
  rau_queues u_queues (
    .clk       (core_clk),
    .q_wr_en   (q_wr_en),
    .q_wr_row  (q_wr_row),
    .q_wr_data (q_wr_data),
    .q_rd_en   (q_rd_en),
    .q_rd_row  (q_rd_row),
    .q_rd_data (q_rd_data)
  );

  // BATCHER
  rau_batcher u_batcher (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .q_wp              (q_wp),
    .q_rd_data         (q_rd_data),
    .sm_id             (sm_id),
    .batch_wait        (batch_wait),
    .credit_load       (credit_load),
    .req_credits       (req_credits),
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
    .q_rp              (q_rp),
    .q_rd_en           (q_rd_en),
    .q_rd_row          (q_rd_row),
    .net_req_tx_flit   (net_req_tx_flit),
    .net_req_tx_valid  (net_req_tx_valid),
    .ev_batches        (ev_batches),
    .ev_flits          (ev_flits),
    .ev_stall_credit   (ev_stall_credit),
    .queues_empty      (queues_empty)
  );

  // BATCH TABLE
  rau_batch_table u_batch_table (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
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

  // HOME EXECUTOR
  rau_executor u_executor (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .net_req_rx_flit   (net_req_rx_flit),
    .net_req_rx_valid  (net_req_rx_valid),
    .net_req_rx_credit (net_req_rx_credit),
    .spm_rd_valid      (spm_rd_valid),
    .spm_rd_addr       (spm_rd_addr),
    .spm_rd_data       (spm_rd_data),
    .spm_wr_valid      (spm_wr_valid),
    .spm_wr_addr       (spm_wr_addr),
    .spm_wr_data       (spm_wr_data),
    .net_rsp_tx_flit   (net_rsp_tx_flit),
    .net_rsp_tx_valid  (net_rsp_tx_valid),
    .net_rsp_tx_credit (net_rsp_tx_credit),
    .sm_id             (sm_id),
    .credit_load       (credit_load),
    .rsp_credits       (rsp_credits),
    .ev_exec_ops       (ev_exec_ops),
    .exec_idle         (exec_idle)
  );

  // RECORDS AND ANCHORS
  rau_records u_records (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .rec_free_valid    (rec_free_valid),
    .rec_free_index    (rec_free_index),
    .rec_take          (rec_take),
    .rec_free_count    (rec_free_count),
    .rec_wr_en         (rec_wr_en),
    .rec_wr_index      (rec_wr_index),
    .rec_wr_data       (rec_wr_data),
    .rec_rd_en         (rec_rd_en),
    .rec_rd_index      (rec_rd_index),
    .rec_rd_data       (rec_rd_data),
    .rec_release       (rec_release),
    .rec_release_index (rec_release_index),
    .anc_free_valid    (anc_free_valid),
    .anc_free_index    (anc_free_index),
    .anc_take          (anc_take),
    .anc_free_count    (anc_free_count),
    .anc_wr_en         (anc_wr_en),
    .anc_wr_index      (anc_wr_index),
    .anc_wr_data       (anc_wr_data),
    .anc_rd_en         (anc_rd_en),
    .anc_rd_index      (anc_rd_index),
    .anc_rd_data       (anc_rd_data),
    .anc_release       (anc_release),
    .anc_release_index (anc_release_index),
    .records_empty     (records_empty)
  );

  // RETURN PATH
  rau_return u_return (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .net_rsp_rx_flit   (net_rsp_rx_flit),
    .net_rsp_rx_valid  (net_rsp_rx_valid),
    .net_rsp_rx_credit (net_rsp_rx_credit),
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
    .anc_rd_en         (anc_rd_en),
    .anc_rd_index      (anc_rd_index),
    .anc_rd_data       (anc_rd_data),
    .anc_release       (anc_release),
    .anc_release_index (anc_release_index),
    .rec_rd_en         (rec_rd_en),
    .rec_rd_index      (rec_rd_index),
    .rec_rd_data       (rec_rd_data),
    .rec_release       (rec_release),
    .rec_release_index (rec_release_index),
    .cw_en             (cw_en),
    .cw_slot           (cw_slot),
    .cw_lane           (cw_lane),
    .cw_data           (cw_data),
    .ev_stray          (ev_stray),
    .return_idle       (return_idle)
  );

  // LANE COMPLETION
  rau_completion u_completion (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .cmpl_alloc           (cmpl_alloc),
    .cmpl_alloc_warp      (cmpl_alloc_warp),
    .cmpl_beat            (cmpl_beat),
    .cmpl_beat_slot       (cmpl_beat_slot),
    .cmpl_beat_lane_valid (cmpl_beat_lane_valid),
    .cmpl_beat_lane       (cmpl_beat_lane),
    .cmpl_beat_last       (cmpl_beat_last),
    .cw_en                (cw_en),
    .cw_slot              (cw_slot),
    .cw_lane              (cw_lane),
    .cw_data              (cw_data),
    .lsu_rsp_ready        (lsu_rsp_ready),
    .cmpl_free_count      (cmpl_free_count),
    .cmpl_free_slot       (cmpl_free_slot),
    .lsu_rsp_valid        (lsu_rsp_valid),
    .lsu_rsp_warp         (lsu_rsp_warp),
    .lsu_rsp_beat         (lsu_rsp_beat),
    .lsu_rsp_lane_valid   (lsu_rsp_lane_valid),
    .lsu_rsp_data         (lsu_rsp_data),
    .lsu_rsp_last         (lsu_rsp_last),
    .ev_ret_lanes         (ev_ret_lanes),
    .cmpl_empty           (cmpl_empty)
  );

  // SCAN
  // Chains are stitched after synthesis; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
