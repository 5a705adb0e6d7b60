// Home executor: applies the atomics of incoming request flits to the local scratchpad.
module rau_executor
  import rau_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // REQUEST FLITS IN
  // The destination and the spare header bits are not needed here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REQ_FLIT_BITS-1:0]       net_req_rx_flit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           net_req_rx_valid,
  output logic                           net_req_rx_credit,

  // SCRATCHPAD BANK PORT
  output logic [LANES-1:0]               spm_rd_valid,
  output logic [LANES-1:0][15:0]         spm_rd_addr,
  input  logic [LANES-1:0][31:0]         spm_rd_data,
  output logic [LANES-1:0]               spm_wr_valid,
  output logic [LANES-1:0][15:0]         spm_wr_addr,
  output logic [LANES-1:0][31:0]         spm_wr_data,

  // RESPONSE FLITS OUT
  output logic [RSP_FLIT_BITS-1:0]       net_rsp_tx_flit,
  output logic                           net_rsp_tx_valid,
  input  logic                           net_rsp_tx_credit,

  // CONFIGURATION AND EVENTS
  input  logic [3:0]                     sm_id,
  input  logic                           credit_load,
  input  logic [4:0]                     rsp_credits,
  output logic [2:0]                     ev_exec_ops,
  output logic                           exec_idle
);

  // Bits of an index below count.
  function automatic int index_bits(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int AGES      = 4;
  localparam int PAIRS     = LANES * (LANES - 1) / 2;
  localparam int FIFO_BITS = index_bits(REQ_FIFO_DEPTH);
  localparam int TAG_BITS  = index_bits(RSP_TX_DEPTH);

  typedef struct packed {
    logic [3:0]       source;
    logic [7:0]       batch;
    logic             flit;
    logic [LANES-1:0] slot_valid;
    logic [1:0]       cas_pair;
  } header_t;

  typedef struct packed {
    header_t                header;
    logic [PAIRS-1:0]       same;      // slot pairs on one word
    logic [LANES-1:0][3:0]  opcode;
    logic [LANES-1:0][15:0] addr;
    logic [LANES-1:0][31:0] operand;
  } request_t;

  // Bit of the slot pair (later, earlier) in the packed lower triangle.
  function automatic int pair_index(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  // The second slot of a CAS pair carries the swap value and is idle.
  function automatic logic [LANES-1:0] swap_slots(input logic [1:0] cas_pair);
    logic [LANES-1:0] slots;
    for (int slot = 0; slot < LANES; slot++) begin
      slots[slot] = slot % 2 == 1 && cas_pair[slot / 2];
    end
    return slots;
  endfunction

  logic                                       rx_valid;
  header_t                                    rx_header;
  logic [LANES-1:0][3:0]                      rx_opcode;
  logic [LANES-1:0][15:0]                     rx_addr;
  logic [LANES-1:0][31:0]                     rx_operand;
  request_t                                   rx_request;

  logic [REQ_FIFO_DEPTH-1:0]                  fifo_clk;
  request_t [REQ_FIFO_DEPTH-1:0]              fifo_entry;
  logic [FIFO_BITS-1:0]                       write_pointer;
  logic [FIFO_BITS-1:0]                       read_pointer;
  logic [FIFO_BITS:0]                         fifo_count;
  logic [FIFO_BITS:0]                         fifo_count_next;
  logic                                       fifo_valid;

  request_t                                   head;
  logic [LANES-1:0]                           head_active;
  logic [LANES-1:0]                           head_done;
  logic [LANES-1:0]                           head_pending;
  logic [LANES-1:0]                           head_blocked;
  logic                                       head_started;
  logic                                       issue_ok;
  logic                                       reserve;
  logic                                       pop;
  logic [LANES-1:0]                           issue_lanes;
  logic [TAG_BITS-1:0]                        issue_tag;
  logic [LANES-1:0][31:0]                     issue_swap;

  logic [LANES-1:0][AGES-1:0]                 lane_stage_valid;
  logic [LANES-1:0][AGES-1:0][15:0]           lane_stage_addr;
  logic [LANES-1:0][AGES-2:0][31:0]           lane_stage_data;
  logic [AGES-1:0][LANES-1:0]                 older_valid;
  logic [AGES-1:0][LANES-1:0][15:0]           older_addr;
  logic [AGES-2:0][LANES-1:0][31:0]           older_data;
  logic [LANES-1:0]                           lane_done;
  logic [LANES-1:0][TAG_BITS-1:0]             lane_tag;
  logic [LANES-1:0][31:0]                     lane_old;

  header_t [RSP_TX_DEPTH-1:0]                 rsp_header;
  logic [RSP_TX_DEPTH-1:0][LANES-1:0]         rsp_pending;
  logic [RSP_TX_DEPTH-1:0][LANES-1:0][31:0]   rsp_old;
  logic [TAG_BITS-1:0]                        rsp_head;
  logic [TAG_BITS-1:0]                        rsp_tail;
  logic [TAG_BITS:0]                          rsp_count;
  logic [TAG_BITS:0]                          rsp_count_next;
  logic                                       rsp_room;
  logic [RSP_TX_DEPTH-1:0][LANES-1:0]         finishing;
  logic [LANES-1:0]                           send_active;
  logic                                       credit_available;
  logic                                       send;

  logic                                       transmit_clk;
  header_t                                    tx_header;
  logic [3:0]                                 tx_source;
  logic [LANES-1:0][31:0]                     tx_old;

  // RECEIVE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid   <= 1'b0;
      rx_header  <= '0;
      rx_opcode  <= '0;
      rx_addr    <= '0;
      rx_operand <= '0;
    end else begin
      rx_valid             <= net_req_rx_valid;
      rx_header.source     <= net_req_rx_flit[HDR_SRC +: 4];
      rx_header.batch      <= net_req_rx_flit[HDR_BATCH +: 8];
      rx_header.flit       <= net_req_rx_flit[HDR_FLIT];
      rx_header.slot_valid <= net_req_rx_flit[HDR_SLOT_VALID +: LANES];
      rx_header.cas_pair   <= net_req_rx_flit[HDR_CAS_PAIR +: 2];
      for (int slot = 0; slot < LANES; slot++) begin
        rx_opcode[slot]  <= net_req_rx_flit[REQ_HEADER_BITS + REQ_SLOT_BITS * slot + SLOT_OPCODE +: 4];
        rx_addr[slot]    <= net_req_rx_flit[REQ_HEADER_BITS + REQ_SLOT_BITS * slot + SLOT_ADDR +: 16];
        rx_operand[slot] <= net_req_rx_flit[REQ_HEADER_BITS + REQ_SLOT_BITS * slot + SLOT_OPERAND +: 32];
      end
    end
  end

  // Same-word slot pairs are found on the way in, so issue only reads them.
  always_comb begin
    rx_request.header  = rx_header;
    rx_request.opcode  = rx_opcode;
    rx_request.addr    = rx_addr;
    rx_request.operand = rx_operand;
    rx_request.same    = '0;
    for (int later = 1; later < LANES; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        rx_request.same[pair_index(later, earlier)] = rx_addr[later] == rx_addr[earlier];
      end
    end
  end

  // REQUEST FIFO
  for (genvar entry = 0; entry < REQ_FIFO_DEPTH; entry++) begin : g_fifo
    request_t stored;

    rau_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (rx_valid && write_pointer == FIFO_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[entry])
    );

    always_ff @(posedge fifo_clk[entry]) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= rx_request;
      end
    end

    assign fifo_entry[entry] = stored;
  end

  assign fifo_count_next = fifo_count + (FIFO_BITS+1)'(rx_valid) - (FIFO_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      fifo_count        <= '0;
      fifo_valid        <= 1'b0;
      net_req_rx_credit <= 1'b0;
    end else begin
      write_pointer     <= write_pointer + FIFO_BITS'(rx_valid);
      read_pointer      <= read_pointer + FIFO_BITS'(pop);
      fifo_count        <= fifo_count_next;
      fifo_valid        <= fifo_count_next != '0;
      net_req_rx_credit <= pop;
    end
  end

  // ISSUE
  // A flit reserves its response entry when its first lanes issue, so nothing
  // after the read can stall. Lanes that share a word with an earlier remaining
  // lane wait for a later cycle.
  assign head         = fifo_entry[read_pointer];
  assign head_active  = head.header.slot_valid & ~swap_slots(head.header.cas_pair);
  assign head_pending = head_active & ~head_done;
  assign head_started = |head_done;

  always_comb begin
    for (int later = 0; later < LANES; later++) begin
      head_blocked[later] = 1'b0;
      for (int earlier = 0; earlier < later; earlier++) begin
        head_blocked[later] = head_blocked[later] | (head_pending[earlier] & head.same[pair_index(later, earlier)]);
      end
    end
  end

  assign issue_ok    = fifo_valid && (head_started || rsp_room);
  assign issue_lanes = issue_ok ? head_pending & ~head_blocked : '0;
  assign pop         = issue_ok && (head_pending & head_blocked) == '0;
  assign reserve     = issue_ok && !head_started;
  assign issue_tag   = head_started ? rsp_tail - 1'b1 : rsp_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_done <= '0;
    end else if (pop) begin
      head_done <= '0;
    end else begin
      head_done <= head_done | issue_lanes;
    end
  end

  // A lone CAS has no swap value and leaves the word unchanged.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 2 == 0 && head.header.cas_pair[lane / 2]) begin
        issue_swap[lane] = head.operand[lane + 1];
      end else begin
        issue_swap[lane] = head.operand[lane];
      end
    end
  end

  // LANES
  always_comb begin
    for (int age = 0; age < AGES; age++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        older_valid[age][lane] = lane_stage_valid[lane][age];
        older_addr[age][lane]  = lane_stage_addr[lane][age];
      end
    end
    for (int position = 0; position < AGES - 1; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        older_data[position][lane] = lane_stage_data[lane][position];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rau_executor_lane #(
      .HAS_SWAP (lane % 2 == 0),
      .AGES     (AGES),
      .TAG_BITS (TAG_BITS)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .issue         (issue_lanes[lane]),
      .issue_addr    (head.addr[lane]),
      .issue_opcode  (head.opcode[lane]),
      .issue_operand (head.operand[lane]),
      .issue_swap    (issue_swap[lane]),
      .issue_tag     (issue_tag),
      .older_valid   (older_valid),
      .older_addr    (older_addr),
      .older_data    (older_data),
      .stage_valid   (lane_stage_valid[lane]),
      .stage_addr    (lane_stage_addr[lane]),
      .stage_data    (lane_stage_data[lane]),
      .spm_rd_valid  (spm_rd_valid[lane]),
      .spm_rd_addr   (spm_rd_addr[lane]),
      .spm_rd_data   (spm_rd_data[lane]),
      .spm_wr_valid  (spm_wr_valid[lane]),
      .spm_wr_addr   (spm_wr_addr[lane]),
      .spm_wr_data   (spm_wr_data[lane]),
      .done          (lane_done[lane]),
      .done_tag      (lane_tag[lane]),
      .done_old      (lane_old[lane])
    );
  end

  // RESPONSE ENTRIES
  always_comb begin
    for (int entry = 0; entry < RSP_TX_DEPTH; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        finishing[entry][lane] = lane_done[lane] && lane_tag[lane] == TAG_BITS'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < RSP_TX_DEPTH; entry++) begin : g_rsp
    logic    header_clk;
    header_t header;

    rau_clock_gate u_gate_header (
      .clk         (clk),
      .enable      (rst | (reserve && rsp_tail == TAG_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      if (rst) begin
        header <= '0;
      end else begin
        header <= head.header;
      end
    end

    assign rsp_header[entry] = header;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
      logic        slot_clk;
      logic [31:0] old;

      rau_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (rst | finishing[entry][lane]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (rst) begin
          old <= '0;
        end else begin
          old <= lane_old[lane];
        end
      end

      assign rsp_old[entry][lane] = old;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_pending <= '0;
      rsp_head    <= '0;
      rsp_tail    <= '0;
      rsp_count   <= '0;
      rsp_room    <= 1'b1;
    end else begin
      for (int entry = 0; entry < RSP_TX_DEPTH; entry++) begin
        if (reserve && rsp_tail == TAG_BITS'(entry)) begin
          rsp_pending[entry] <= head_active;
        end else begin
          rsp_pending[entry] <= rsp_pending[entry] & ~finishing[entry];
        end
      end
      rsp_head  <= rsp_head + TAG_BITS'(send);
      rsp_tail  <= rsp_tail + TAG_BITS'(reserve);
      rsp_count <= rsp_count_next;
      rsp_room  <= rsp_count_next != (TAG_BITS+1)'(RSP_TX_DEPTH);
    end
  end

  // SEND
  assign send_active    = rsp_header[rsp_head].slot_valid & ~swap_slots(rsp_header[rsp_head].cas_pair);
  assign send           = rsp_count != '0 && rsp_pending[rsp_head] == '0 && credit_available;
  assign rsp_count_next = rsp_count + (TAG_BITS+1)'(reserve) - (TAG_BITS+1)'(send);

  rau_credit_counter u_rsp_credit (
    .clk        (clk),
    .rst        (rst),
    .load       (credit_load),
    .load_value (rsp_credits),
    .credit_in  (net_rsp_tx_credit),
    .take       (send),
    .available  (credit_available)
  );

  // TRANSMIT PIN REGISTERS
  rau_clock_gate u_gate_transmit (
    .clk         (clk),
    .enable      (rst | send),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      net_rsp_tx_valid <= 1'b0;
    end else begin
      net_rsp_tx_valid <= send;
    end
  end

  always_ff @(posedge transmit_clk) begin
    if (rst) begin
      tx_header <= '0;
      tx_source <= '0;
      tx_old    <= '0;
    end else begin
      tx_header <= rsp_header[rsp_head];
      tx_source <= sm_id;
      for (int lane = 0; lane < LANES; lane++) begin
        tx_old[lane] <= send_active[lane] ? rsp_old[rsp_head][lane] : '0;
      end
    end
  end

  always_comb begin
    net_rsp_tx_flit                                  = '0;
    net_rsp_tx_flit[HDR_DEST +: 4]                   = tx_header.source;
    net_rsp_tx_flit[HDR_SRC +: 4]                    = tx_source;
    net_rsp_tx_flit[HDR_BATCH +: 8]                  = tx_header.batch;
    net_rsp_tx_flit[HDR_FLIT]                        = tx_header.flit;
    net_rsp_tx_flit[HDR_SLOT_VALID +: LANES]         = tx_header.slot_valid;
    net_rsp_tx_flit[HDR_CAS_PAIR +: 2]               = tx_header.cas_pair;
    net_rsp_tx_flit[RSP_FLIT_BITS-1:RSP_HEADER_BITS] = tx_old;
  end

  // EVENTS
  always_comb begin
    ev_exec_ops = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_exec_ops = ev_exec_ops + 3'(spm_wr_valid[lane]);
    end
  end

  assign exec_idle = !rx_valid && !fifo_valid && rsp_count == '0 && spm_wr_valid == '0 && !net_rsp_tx_valid;

endmodule
