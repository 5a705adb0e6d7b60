// One read-modify-write lane of the home executor.
module rau_executor_lane
  import rau_pkg::*;
#(
  parameter bit HAS_SWAP = 1'b1,
  parameter int AGES     = 4,           // older writes not yet on the port at a read
  parameter int TAG_BITS = 3
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // ISSUE
  input  logic                              issue,
  input  logic [15:0]                       issue_addr,
  input  logic [3:0]                        issue_opcode,
  input  logic [31:0]                       issue_operand,
  // Odd lanes never carry a swap value.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                       issue_swap,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TAG_BITS-1:0]               issue_tag,

  // OLDER LANE-OPS OF ALL LANES, [age - 1][lane] AND [write, history][lane]
  input  logic [AGES-1:0][LANES-1:0]        older_valid,
  input  logic [AGES-1:0][LANES-1:0][15:0]  older_addr,
  input  logic [AGES-2:0][LANES-1:0][31:0]  older_data,

  // OWN STAGES, SEEN BY EVERY LANE
  output logic [AGES-1:0]                   stage_valid,
  output logic [AGES-1:0][15:0]             stage_addr,
  output logic [AGES-2:0][31:0]             stage_data,

  // SCRATCHPAD PORT
  output logic                              spm_rd_valid,
  output logic [15:0]                       spm_rd_addr,
  input  logic [31:0]                       spm_rd_data,
  output logic                              spm_wr_valid,
  output logic [15:0]                       spm_wr_addr,
  output logic [31:0]                       spm_wr_data,

  // OLD VALUE TO THE RESPONSE
  output logic                              done,
  output logic [TAG_BITS-1:0]               done_tag,
  output logic [31:0]                       done_old
);

  // The stages after the read on the port, the last of which computes.
  localparam int STAGES = AGES - 1;

  logic                                   lane_clk;
  logic                                   issue_clk;
  logic                                   write_clk;
  logic                                   busy;

  logic [3:0]                             read_opcode;
  logic [31:0]                            read_operand;
  logic [TAG_BITS-1:0]                    read_tag;
  logic [AGES-1:0][LANES-1:0]             hit;
  logic [AGES-1:0][LANES-1:0]             newest;
  logic                                   found;

  logic [STAGES:1]                        valid;
  logic [STAGES:1][15:0]                  addr;
  logic [STAGES:1][3:0]                   opcode;
  logic [STAGES:1][31:0]                  operand;
  logic [31:0]                            compute_swap;
  logic [STAGES:1][TAG_BITS-1:0]          tag;
  logic [STAGES-1:1][AGES-1:0][LANES-1:0] forward;
  logic [31:0]                            older_select;
  logic [31:0]                            read_data;

  logic                                   use_bank;
  logic [LANES-1:0]                       use_newest;
  logic [31:0]                            older_value;
  logic [31:0]                            old_value;
  logic [31:0]                            new_value;
  logic [AGES-4:0]                        history_valid;
  logic [AGES-3:0][31:0]                  history_data;

  // CLOCK GATES
  // The lane clock runs while a lane-op is in the pipeline or in the part of the
  // history that other lanes still read.
  assign busy = rst | issue | spm_rd_valid | (|valid) | spm_wr_valid | (|history_valid);

  rau_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  rau_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (rst | issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  rau_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (rst | valid[STAGES]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // READ ISSUE
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      spm_rd_addr  <= '0;
      read_opcode  <= '0;
      read_operand <= '0;
      read_tag     <= '0;
    end else begin
      spm_rd_addr  <= issue_addr;
      read_opcode  <= issue_opcode;
      read_operand <= issue_operand;
      read_tag     <= issue_tag;
    end
  end

  // OLDER WRITES TO THE SAME WORD
  // Older lane-ops of one age never share a word, so at most one lane hits per age.
  always_comb begin
    for (int age = 0; age < AGES; age++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[age][lane] = older_valid[age][lane] && older_addr[age][lane] == spm_rd_addr;
      end
    end
  end

  always_comb begin
    found = 1'b0;
    for (int age = 0; age < AGES; age++) begin
      newest[age] = found ? '0 : hit[age];
      found       = found | (|hit[age]);
    end
  end

  // PIPELINE
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      spm_rd_valid <= 1'b0;
      valid        <= '0;
      addr         <= '0;
      opcode       <= '0;
      operand      <= '0;
      tag          <= '0;
      forward      <= '0;
      read_data    <= '0;
    end else begin
      spm_rd_valid <= issue;
      valid        <= {valid[STAGES-1:1], spm_rd_valid};
      addr         <= {addr[STAGES-1:1], spm_rd_addr};
      opcode       <= {opcode[STAGES-1:1], read_opcode};
      operand      <= {operand[STAGES-1:1], read_operand};
      tag          <= {tag[STAGES-1:1], read_tag};
      forward[1]   <= newest;
      for (int stage = 2; stage < STAGES; stage++) begin
        forward[stage] <= forward[stage - 1];
      end
      read_data    <= spm_rd_data;
    end
  end

  // OLDER VALUE
  // Writes of age 2 and above are already in the write and history registers one
  // cycle before the compute, so they are selected there. Age 1 is the result of
  // the cycle before and is taken in the compute cycle.
  always_comb begin
    older_select = '0;
    for (int age = 1; age < AGES; age++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        older_select = older_select | (older_data[age - 1][lane] & {32{forward[STAGES-1][age][lane]}});
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      use_bank    <= 1'b0;
      use_newest  <= '0;
      older_value <= '0;
    end else begin
      use_bank    <= !(|forward[STAGES-1]);
      use_newest  <= forward[STAGES-1][0];
      older_value <= older_select;
    end
  end

  // SWAP VALUE
  if (HAS_SWAP) begin : g_swap
    logic [31:0]           read_swap;
    logic [STAGES:1][31:0] swap;

    always_ff @(posedge issue_clk) begin
      if (rst) begin
        read_swap <= '0;
      end else begin
        read_swap <= issue_swap;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        swap <= '0;
      end else begin
        swap <= {swap[STAGES-1:1], read_swap};
      end
    end

    assign compute_swap = swap[STAGES];
  end else begin : g_no_swap
    assign compute_swap = operand[STAGES];
  end

  // COMPUTE
  always_comb begin
    old_value = (read_data & {32{use_bank}}) | older_value;
    for (int lane = 0; lane < LANES; lane++) begin
      old_value = old_value | (older_data[0][lane] & {32{use_newest[lane]}});
    end
  end

  always_comb begin
    if (opcode[STAGES] == OP_CAS) begin
      new_value = (old_value == operand[STAGES]) ? compute_swap : old_value;
    end else if (opcode[STAGES] <= OP_XCHG) begin
      new_value = combine(opcode[STAGES], old_value, operand[STAGES]);
    end else begin
      new_value = old_value;
    end
  end

  // WRITE AND HISTORY
  always_ff @(posedge write_clk) begin
    if (rst) begin
      spm_wr_addr <= '0;
      spm_wr_data <= '0;
    end else begin
      spm_wr_addr <= addr[STAGES];
      spm_wr_data <= new_value;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      spm_wr_valid  <= 1'b0;
      history_valid <= '0;
      history_data  <= '0;
    end else begin
      spm_wr_valid     <= valid[STAGES];
      history_valid[0] <= spm_wr_valid;
      history_data[0]  <= spm_wr_data;
      for (int position = 1; position < AGES - 3; position++) begin
        history_valid[position] <= history_valid[position - 1];
      end
      for (int position = 1; position < AGES - 2; position++) begin
        history_data[position] <= history_data[position - 1];
      end
    end
  end

  // VIEW FOR THE OTHER LANES
  assign stage_valid = {spm_wr_valid, valid};
  assign stage_addr  = {spm_wr_addr, addr};
  assign stage_data  = {history_data, spm_wr_data};

  assign done     = valid[STAGES];
  assign done_tag = tag[STAGES];
  assign done_old = old_value;

endmodule
