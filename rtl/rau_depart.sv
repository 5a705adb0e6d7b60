// Departure: moves the oldest window entries into the destination queues and writes their anchors.
module rau_depart
  import rau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // HEAD VIEW
  input  logic [3:0]            head_valid,
  input  logic [3:0][3:0]       head_dest,
  input  logic [3:0][3:0]       head_opcode,
  input  logic [3:0][15:0]      head_addr,
  input  logic [3:0][31:0]      head_operand,
  input  logic [3:0][31:0]      head_operand2,
  input  logic [3:0][3:0]       head_slot,
  input  logic [3:0][4:0]       head_lane,
  input  logic [3:0][3:0]       head_list_valid,
  input  logic [3:0][3:0][6:0]  head_list_ptr,
  output logic [2:0]            pop_count,
  output logic [3:0]            pop_take,        // head entries 0 to i leave when bit i is set

  // QUEUES
  input  logic [15:0][6:0]      q_rp,
  output logic [15:0]           q_wr_en,
  output logic [15:0][5:0]      q_wr_row,
  output logic [15:0][63:0]     q_wr_data,
  output logic [15:0][6:0]      q_wp,

  // ANCHORS
  input  logic [3:0]            anc_free_valid,
  input  logic [3:0][6:0]       anc_free_index,
  output logic [3:0]            anc_take,
  output logic [3:0]            anc_wr_en,
  output logic [3:0][6:0]       anc_wr_index,
  output logic [3:0][63:0]      anc_wr_data,

  output logic [2:0]            ev_entries
);

  // CLAIMED WORDS
  // The words of last cycle's departures are written now, so the claim is q_wp plus those words.
  logic [3:0]       leave;
  logic [3:0][3:0]  leave_dest;
  logic [3:0][1:0]  leave_words;
  logic [15:0][6:0] claim_wp;
  logic [15:0][3:0] space;                  // free words of each queue, at most 15

  // The words in a queue are counted from the pointers and the departures in parallel, so only one add
  // stands ahead of the room check.
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      logic [3:0] added;
      logic [6:0] used;
      added = '0;
      for (int i = 0; i < 4; i++) begin
        if (leave[i] && leave_dest[i] == 4'(d)) begin
          added = added + {2'd0, leave_words[i]};
        end
      end
      claim_wp[d] = q_wp[d] + 7'(added);
      used        = (q_wp[d] - q_rp[d]) + 7'(added);
      space[d]    = (used <= 7'd49) ? 4'd15 : 4'(7'd64 - used);
    end
  end

  // WRITE POINTERS
  // The write pointers move only after a departure.
  logic pointer_clk;

  rau_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (leave != 4'd0 || rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      q_wp <= '0;
    end else begin
      q_wp <= claim_wp;
    end
  end

  // ANCHOR PREFETCH
  // Two anchors of each pool wait here, so a departure needs no anchor from the free list in its own cycle
  // and the take comes straight from registers.
  logic [3:0][1:0][6:0] anchor;
  logic [3:0][1:0]      anchor_count;
  logic [3:0]           anchor_use;

  assign anc_take = anc_free_valid & ~{anchor_count[3][1], anchor_count[2][1], anchor_count[1][1], anchor_count[0][1]};

  // The prefetched anchors change only when one is used or taken.
  logic anchor_clk;

  rau_clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (anchor_use != 4'd0 || anc_take != 4'd0 || rst),
    .test_enable (scan_en),
    .gated_clk   (anchor_clk)
  );

  always_ff @(posedge anchor_clk) begin
    if (rst) begin
      anchor       <= '0;
      anchor_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] kept;
        kept = anchor_count[k] - 2'(anchor_use[k]);
        if (anchor_use[k]) begin
          anchor[k][0] <= anchor[k][1];
        end
        if (anc_take[k]) begin
          anchor[k][kept[0]] <= anc_free_index[k];
        end
        anchor_count[k] <= kept + 2'(anc_take[k]);
      end
    end
  end

  // DECIDE
  logic [3:0]       is_cas;
  logic [3:0][3:0]  offset;                 // words of older departing entries of the same queue
  logic [3:0]       pad;
  logic [3:0][1:0]  words;
  logic [3:0][1:0]  pool;
  logic [3:0][1:0]  column;                 // word index mod 4 of the first word, pad included
  logic [3:0]       fit;
  logic [3:0]       take;

  always_comb begin
    logic [15:0]     macros_before;
    logic [3:0]      pools_before;
    logic [3:0][1:0] count;
    macros_before = '0;
    pools_before  = '0;
    count         = '0;
    for (int i = 0; i < 4; i++) begin
      logic [3:0]  columns;
      logic [15:0] macros;
      logic        room;
      is_cas[i] = (head_opcode[i] == OP_CAS);
      offset[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (head_dest[j] == head_dest[i]) begin
          offset[i] = offset[i] + {2'd0, count[j]};
        end
      end
      column[i] = claim_wp[head_dest[i]][1:0] + offset[i][1:0];
      pad[i]    = is_cas[i] && column[i][0];
      count[i]  = is_cas[i] ? (pad[i] ? 2'd3 : 2'd2) : 2'd1;
      pool[i]   = column[i] + 2'(pad[i]) + head_dest[i][1:0];
      case (count[i])
        2'd1:    columns = 4'b0001;
        2'd2:    columns = 4'b0011;
        default: columns = 4'b0111;
      endcase
      columns = (columns << column[i]) | (columns >> (3'd4 - {1'b0, column[i]}));
      macros  = 16'(columns) << {head_dest[i][1:0], 2'b00};
      room    = {1'b0, offset[i]} + {3'd0, count[i]} <= {1'b0, space[head_dest[i]]};
      fit[i]  = head_valid[i] && room && (anchor_count[pool[i]] != 2'd0) && !(|(macros & macros_before)) && !pools_before[pool[i]];
      macros_before |= macros;
      pools_before[pool[i]] = 1'b1;
    end
    words = count;
  end

  assign take[0] = fit[0];
  assign take[1] = fit[1] && fit[0];
  assign take[2] = fit[2] && fit[1] && fit[0];
  assign take[3] = &fit;

  assign pop_count = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);
  assign pop_take  = take;

  always_comb begin
    anchor_use = '0;
    for (int i = 0; i < 4; i++) begin
      anchor_use[pool[i]] |= take[i];
    end
  end

  // DEPARTING ENTRIES
  // Each lane's registers load only when the lane takes an entry, because the queue and anchor writes read them
  // only under leave.
  logic [3:0][6:0]  leave_index;
  logic [3:0]       leave_pad;
  logic [3:0]       leave_cas;
  logic [3:0][1:0]  leave_pool;
  logic [3:0][6:0]  leave_anchor;
  logic [3:0][3:0]  leave_opcode;
  logic [3:0][15:0] leave_addr;
  logic [3:0][31:0] leave_operand;
  logic [3:0][31:0] leave_operand2;
  logic [3:0][63:0] leave_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      leave <= '0;
    end else begin
      leave <= take;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_leave
    logic        lane_clk;
    logic [3:0]  dest;
    logic [1:0]  lane_words;
    logic [6:0]  index;
    logic        lane_pad;
    logic        cas;
    logic [1:0]  lane_pool;
    logic [6:0]  lane_anchor;
    logic [3:0]  opcode;
    logic [15:0] addr;
    logic [31:0] operand;
    logic [31:0] operand2;
    logic [63:0] record;

    rau_clock_gate u_leave_gate (
      .clk         (clk),
      .enable      (take[i] || rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        dest        <= '0;
        lane_words  <= '0;
        index       <= '0;
        lane_pad    <= '0;
        cas         <= '0;
        lane_pool   <= '0;
        lane_anchor <= '0;
        opcode      <= '0;
        addr        <= '0;
        operand     <= '0;
        operand2    <= '0;
        record      <= '0;
      end else begin
        dest                        <= head_dest[i];
        lane_words                  <= words[i];
        index                       <= claim_wp[head_dest[i]] + 7'(offset[i]);
        lane_pad                    <= pad[i];
        cas                         <= is_cas[i];
        lane_pool                   <= pool[i];
        lane_anchor                 <= anchor[pool[i]][0];
        opcode                      <= head_opcode[i];
        addr                        <= head_addr[i];
        operand                     <= head_operand[i];
        operand2                    <= head_operand2[i];
        record                      <= '0;
        record[AN_SLOT +: 4]        <= head_slot[i];
        record[AN_LANE +: 5]        <= head_lane[i];
        record[AN_OPCODE +: 4]      <= head_opcode[i];
        record[AN_HEAD_VALID +: 4]  <= head_list_valid[i];
        record[AN_HEAD_PTR +: 28]   <= head_list_ptr[i];
      end
    end

    assign leave_dest[i]     = dest;
    assign leave_words[i]    = lane_words;
    assign leave_index[i]    = index;
    assign leave_pad[i]      = lane_pad;
    assign leave_cas[i]      = cas;
    assign leave_pool[i]     = lane_pool;
    assign leave_anchor[i]   = lane_anchor;
    assign leave_opcode[i]   = opcode;
    assign leave_addr[i]     = addr;
    assign leave_operand[i]  = operand;
    assign leave_operand2[i] = operand2;
    assign leave_record[i]   = record;
  end

  // QUEUE WRITES
  always_comb begin
    q_wr_en   = '0;
    q_wr_row  = '0;
    q_wr_data = '0;
    for (int m = 0; m < 16; m++) begin
      for (int i = 0; i < 4; i++) begin
        logic [1:0] word;
        logic [3:0] quad;
        logic       first;
        logic [63:0] data;
        word  = 2'(m % 4) - leave_index[i][1:0];
        quad  = leave_index[i][5:2] + 4'(leave_index[i][1:0] > 2'(m % 4));
        first = (word == 2'(leave_pad[i]));
        data  = '0;
        data[QW_OPCODE +: 4]       = leave_opcode[i];
        data[QW_ADDR +: 16]        = leave_addr[i];
        data[QW_OPERAND +: 32]     = first ? leave_operand[i] : leave_operand2[i];
        data[QW_ANCHOR_INDEX +: 7] = first ? leave_anchor[i] : 7'd0;
        data[QW_ANCHOR_POOL +: 2]  = first ? leave_pool[i] : 2'd0;
        data[QW_ANCHOR_VALID]      = first;
        data[QW_SWAP]              = !first;
        data[QW_SLOT_VALID]        = 1'b1;
        if (leave_pad[i] && word == 2'd0) begin
          data = '0;
        end
        if (leave[i] && leave_dest[i][1:0] == 2'(m / 4) && word <= {1'b0, leave_cas[i]} + {1'b0, leave_pad[i]}) begin
          q_wr_en[m]   = 1'b1;
          q_wr_row[m]  |= {leave_dest[i][3:2], quad};
          q_wr_data[m] |= data;
        end
      end
    end
  end

  // ANCHOR WRITES
  always_comb begin
    anc_wr_en    = '0;
    anc_wr_index = '0;
    anc_wr_data  = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (leave[i] && leave_pool[i] == 2'(k)) begin
          anc_wr_en[k]    = 1'b1;
          anc_wr_index[k] |= leave_anchor[i];
          anc_wr_data[k]  |= leave_record[i];
        end
      end
    end
  end

  assign ev_entries = 3'(leave[0]) + 3'(leave[1]) + 3'(leave[2]) + 3'(leave[3]);

  // CHECKS
  // At most one departing lane writes a queue macro's word in a cycle. The checks start once the first core reset
  // has acted, since the state before it is random.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end else if (checks_on) begin
      for (int m = 0; m < 16; m++) begin
        logic [2:0] writers;
        writers = '0;
        for (int i = 0; i < 4; i++) begin
          logic [1:0] word;
          word    = 2'(m % 4) - leave_index[i][1:0];
          writers = writers + 3'(leave[i] && leave_dest[i][1:0] == 2'(m / 4)
                                 && word <= {1'b0, leave_cas[i]} + {1'b0, leave_pad[i]});
        end
        assert (writers <= 3'd1)
          else $error("depart: %0d lanes write queue macro %0d in one cycle", writers, m);
      end
    end
  end
`endif

endmodule
