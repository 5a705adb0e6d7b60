// Core-domain register block: configuration, status, event counters and the core side of the register transfer.
module rau_regs
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TRANSFER FROM THE REGISTER PORT
  input  logic        req_level,
  input  logic        hold_write,
  input  logic [7:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] core_rdata,

  // CONFIGURATION
  output logic        enable,
  output logic [3:0]  sm_id,
  output logic [7:0]  hold_time,
  output logic [7:0]  batch_wait,
  output logic [4:0]  req_credits,
  output logic [4:0]  rsp_credits,
  output logic        credit_load,

  // STATUS AND EVENTS
  input  logic        idle,
  input  logic [2:0]  ev_lane_ops,
  input  logic [2:0]  ev_merges,
  input  logic [2:0]  ev_entries,
  input  logic        ev_batches,
  input  logic        ev_flits,
  input  logic [2:0]  ev_exec_ops,
  input  logic [2:0]  ev_ret_lanes,
  input  logic        ev_stall_window,
  input  logic        ev_stall_record,
  input  logic        ev_stall_slot,
  input  logic        ev_stall_credit,
  input  logic        ev_stray
);

  logic                          req_sync;
  logic                          credits_loaded;
  logic                          enable_delayed;
  logic                          access;
  logic [COUNTERS-1:0][2:0]      increment;
  logic [COUNTERS-1:0][2:0]      increment_late;
  logic [COUNTERS-1:0][31:0]     counter;
  logic [31:0]                   read_value;
  logic [7:0]                    counter_index;

  rau_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  // TRANSFER
  // The address and data from the register domain are stable while the synchronised request is high.
  assign access = req_sync && !ack_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  // The configuration and the read data load only on an access.
  logic access_clk;

  rau_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access || rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      enable      <= 1'b0;
      sm_id       <= 4'd0;
      hold_time   <= 8'd8;
      batch_wait  <= 8'd16;
      req_credits <= 5'd8;
      rsp_credits <= 5'd8;
    end else if (access && hold_write) begin
      case (hold_addr)
        CSR_ENABLE:      enable      <= hold_wdata[0];
        CSR_SM_ID:       sm_id       <= hold_wdata[3:0];
        CSR_HOLD_TIME:   hold_time   <= hold_wdata[7:0];
        CSR_BATCH_WAIT:  batch_wait  <= hold_wdata[7:0];
        CSR_REQ_CREDITS: req_credits <= hold_wdata[4:0];
        CSR_RSP_CREDITS: rsp_credits <= hold_wdata[4:0];
        default: ;
      endcase
    end
  end

  // CREDIT LOAD
  // Credits load only at the first rise of enable after a core reset, because flits may still be outstanding later.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_delayed <= 1'b0;
      credits_loaded <= 1'b0;
      credit_load    <= 1'b0;
    end else begin
      enable_delayed <= enable;
      credit_load    <= 1'b0;
      if (enable && !enable_delayed && !credits_loaded) begin
        credits_loaded <= 1'b1;
        credit_load    <= 1'b1;
      end
    end
  end

  // EVENT COUNTERS
  assign increment[CNT_LANE_OPS]     = ev_lane_ops;
  assign increment[CNT_MERGES]       = ev_merges;
  assign increment[CNT_ENTRIES]      = ev_entries;
  assign increment[CNT_BATCHES]      = {2'b00, ev_batches};
  assign increment[CNT_FLITS]        = {2'b00, ev_flits};
  assign increment[CNT_EXEC_OPS]     = ev_exec_ops;
  assign increment[CNT_RET_LANES]    = ev_ret_lanes;
  assign increment[CNT_STALL_WINDOW] = {2'b00, ev_stall_window};
  assign increment[CNT_STALL_RECORD] = {2'b00, ev_stall_record};
  assign increment[CNT_STALL_SLOT]   = {2'b00, ev_stall_slot};
  assign increment[CNT_STALL_CREDIT] = {2'b00, ev_stall_credit};
  assign increment[CNT_STRAY]        = {2'b00, ev_stray};

  // The events come from units across the block, so they are registered here before the 32-bit adds.
  // A counter therefore shows an event one cycle after it happens, and its clock runs only in that cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (rst) begin
        increment_late[index] <= '0;
      end else begin
        increment_late[index] <= increment[index];
      end
    end

    rau_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (increment_late[index] != 3'd0 || rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + {29'd0, increment_late[index]};
      end
    end

    assign counter[index] = count;
  end

  // READ
  assign counter_index = hold_addr - CSR_CNT_BASE;

  always_comb begin
    read_value = '0;
    case (hold_addr)
      CSR_ENABLE:      read_value = {31'd0, enable};
      CSR_SM_ID:       read_value = {28'd0, sm_id};
      CSR_HOLD_TIME:   read_value = {24'd0, hold_time};
      CSR_BATCH_WAIT:  read_value = {24'd0, batch_wait};
      CSR_REQ_CREDITS: read_value = {27'd0, req_credits};
      CSR_RSP_CREDITS: read_value = {27'd0, rsp_credits};
      CSR_STATUS:      read_value = {30'd0, idle, credits_loaded};
      default: begin
        if (hold_addr >= CSR_CNT_BASE && counter_index < 8'(COUNTERS)) begin
          read_value = counter[counter_index];
        end
      end
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (rst) begin
      core_rdata <= '0;
    end else if (access) begin
      core_rdata <= read_value;
    end
  end

endmodule
