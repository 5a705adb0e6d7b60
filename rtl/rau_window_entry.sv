// One coalescing window entry with its tag compare and accumulator.
module rau_window_entry
  import rau_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // W1 COMPARE
  input  logic [3:0][3:0]  port_dest,
  input  logic [3:0][15:0] port_addr,
  input  logic [3:0][3:0]  port_opcode,
  input  logic [3:0]       port_first,      // valid and first of its address in the beat
  input  logic [3:0]       port_closes,     // a later port of the beat allocates the same address
  output logic [3:0]       hit,

  // ALLOCATION
  input  logic             alloc,
  input  logic             alloc_open,
  input  logic [7:0]       hold_time,
  input  logic [3:0]       alloc_dest,
  input  logic [15:0]      alloc_addr,
  input  logic [3:0]       alloc_opcode,
  input  logic [31:0]      alloc_operand2,
  input  logic [3:0]       alloc_slot,
  input  logic [4:0]       alloc_lane,

  // CLOSING AND DEPARTURE
  input  logic             close_early,
  input  logic             pop,

  // W2 MERGE
  input  logic             w2_new,
  input  logic [3:0]       w2_select,       // leader port whose group lands here
  input  logic [3:0]       w2_update,       // ports that add a record to this entry
  input  logic [3:0][31:0] w2_operand,
  input  logic [3:0][6:0]  w2_record,

  // STATE
  output logic             valid,
  output logic             closed,
  output logic [3:0]       dest,
  output logic [15:0]      addr,
  output logic [3:0]       opcode,
  output logic [31:0]      acc,
  output logic [31:0]      operand2,
  output logic [3:0]       slot,
  output logic [4:0]       lane,
  output logic [3:0]       list_valid,
  output logic [3:0][6:0]  list_ptr
);

  logic       is_open;
  logic [7:0] remaining;                    // open cycles left after this one
  logic [3:0] addr_match;
  logic [3:0] opcode_match;
  logic       close_now;
  logic       tag_clk;
  logic       data_clk;
  logic       data_write;
  logic [31:0] merge_operand;

  // TAG COMPARE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      addr_match[p]   = is_open && port_first[p] && (dest == port_dest[p]) && (addr == port_addr[p]);
      opcode_match[p] = (opcode == port_opcode[p]);
      hit[p]          = addr_match[p] && opcode_match[p];
    end
  end

  // A first lane-op of the address that does not stay in this entry starts a newer one
  assign close_now = |(addr_match & (~opcode_match | port_closes)) || close_early || (remaining == 8'd0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid     <= 1'b0;
      is_open   <= 1'b0;
      remaining <= 8'd0;
    end else begin
      valid   <= alloc || (valid && !pop);
      if (alloc) begin
        // Open for HOLD_TIME cycles from the allocation, the last one included. At HOLD_TIME 0 the entry is
        // never open, and remaining is not read.
        is_open   <= alloc_open;
        remaining <= hold_time - 8'd1;
      end else if (is_open) begin
        if (close_now) begin
          is_open <= 1'b0;
        end else begin
          remaining <= remaining - 8'd1;
        end
      end
    end
  end

  assign closed = valid && !is_open;

  // TAG REGISTERS
  rau_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (alloc || rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      dest     <= '0;
      addr     <= '0;
      opcode   <= '0;
      operand2 <= '0;
      slot     <= '0;
      lane     <= '0;
    end else begin
      dest     <= alloc_dest;
      addr     <= alloc_addr;
      opcode   <= alloc_opcode;
      operand2 <= alloc_operand2;
      slot     <= alloc_slot;
      lane     <= alloc_lane;
    end
  end

  // W2 ACCUMULATE
  assign data_write = |w2_select;

  always_comb begin
    merge_operand = '0;
    for (int p = 0; p < 4; p++) begin
      merge_operand |= w2_select[p] ? w2_operand[p] : 32'd0;
    end
  end

  rau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_write || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      acc        <= '0;
      list_valid <= '0;
      list_ptr   <= '0;
    end else begin
      acc        <= w2_new ? merge_operand : combine(opcode, acc, merge_operand);
      list_valid <= w2_update | (w2_new ? 4'd0 : list_valid);
      for (int p = 0; p < 4; p++) begin
        if (w2_update[p]) begin
          list_ptr[p] <= w2_record[p];
        end
      end
    end
  end

endmodule
