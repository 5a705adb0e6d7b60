// Coalescing window: a ring of entries that merges lane-ops to one word and releases them in order.
module rau_window
  import rau_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 40
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // BEAT
  input  logic                 beat_valid,
  input  logic [3:0]           beat_lane_valid,
  input  logic [3:0][3:0]      beat_opcode,
  input  logic [3:0][3:0]      beat_dest,
  input  logic [3:0][15:0]     beat_addr,
  input  logic [3:0][31:0]     beat_operand,
  input  logic [3:0][31:0]     beat_operand2,
  input  logic [3:0][4:0]      beat_lane,
  input  logic [3:0]           beat_slot,
  input  logic [3:0][3:0]      beat_same_addr,
  input  logic [3:0][3:0]      beat_same_opcode,
  input  logic [3:0]           beat_combinable,

  // CONFIGURATION
  input  logic [7:0]           hold_time,

  // MERGE RECORDS
  input  logic [3:0]           rec_free_valid,
  input  logic [3:0][6:0]      rec_free_index,
  output logic [3:0]           rec_take,
  output logic [3:0]           rec_wr_en,
  output logic [3:0][6:0]      rec_wr_index,
  output logic [3:0][63:0]     rec_wr_data,

  // HEAD VIEW
  input  logic [2:0]           pop_count,
  input  logic [3:0]           pop_take,
  output logic [3:0]           head_valid,
  output logic [3:0][3:0]      head_dest,
  output logic [3:0][3:0]      head_opcode,
  output logic [3:0][15:0]     head_addr,
  output logic [3:0][31:0]     head_operand,
  output logic [3:0][31:0]     head_operand2,
  output logic [3:0][3:0]      head_slot,
  output logic [3:0][4:0]      head_lane,
  output logic [3:0][3:0]      head_list_valid,
  output logic [3:0][3:0][6:0] head_list_ptr,

  // STATUS
  output logic [6:0]           win_free_count,
  output logic [2:0]           ev_merges,
  output logic                 win_empty
);

  // The ring is four banks of ROWS entries (entry = row * 4 + bank), so each bank takes at most one
  // allocation and gives at most one head entry a cycle. WINDOW_ENTRIES must be a multiple of 4.
  localparam int ENTRIES   = WINDOW_ENTRIES;
  localparam int ROWS      = ENTRIES / 4;
  localparam int NEAR_FULL = ENTRIES / 2;   // free entries below which the oldest rows close

  function automatic logic [ROWS-1:0] next_row(input logic [ROWS-1:0] row);
    return {row[ROWS-2:0], row[ROWS-1]};
  endfunction

  // RING POINTERS
  // Each bank keeps its own one-hot row for the tail and the head, so no row is computed from the bank.
  logic [1:0]           tail_bank;
  logic [3:0][ROWS-1:0] bank_tail_row;
  logic [1:0]           head_bank;
  logic [3:0]           head_bank_onehot;   // rotates the decision fields and the pops
  logic [3:0][ROWS-1:0] bank_head_row;
  logic [6:0]           free_count;
  logic                 near_full;

  // ENTRY STATE
  logic [ENTRIES-1:0][3:0]      entry_hit;
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0]           entry_closed;
  logic [ENTRIES-1:0][3:0]      entry_dest;
  logic [ENTRIES-1:0][15:0]     entry_addr;
  logic [ENTRIES-1:0][3:0]      entry_opcode;
  logic [ENTRIES-1:0][31:0]     entry_acc;
  logic [ENTRIES-1:0][31:0]     entry_operand2;
  logic [ENTRIES-1:0][3:0]      entry_slot;
  logic [ENTRIES-1:0][4:0]      entry_lane;
  logic [ENTRIES-1:0][3:0]      entry_list_valid;
  logic [ENTRIES-1:0][3:0][6:0] entry_list_ptr;

  // W1 PORT RELATIONS
  logic [3:0]      port_valid;
  logic [3:0]      port_combinable;
  logic [3:0][3:0] same_addr;               // [p][q], q < p
  logic [3:0][3:0] same_tag;
  logic [3:0][3:0] link;                    // p joins the group of q
  logic [3:0]      port_first;
  logic [3:0]      port_join;
  logic [3:0]      port_leader;
  logic [3:0]      port_closes;
  logic [3:0]      port_open;

  always_comb begin
    same_addr = '0;
    same_tag  = '0;
    link      = '0;
    for (int p = 0; p < 4; p++) begin
      port_valid[p]      = beat_valid && beat_lane_valid[p];
      port_combinable[p] = beat_combinable[p];
    end
    for (int p = 1; p < 4; p++) begin
      for (int q = 0; q < p; q++) begin
        same_addr[p][q] = port_valid[p] && port_valid[q] && beat_same_addr[p][q];
        same_tag[p][q]  = same_addr[p][q] && beat_same_opcode[p][q];
      end
    end
    for (int p = 1; p < 4; p++) begin
      for (int q = 0; q < p; q++) begin
        logic broken;
        broken = 1'b0;
        for (int r = q + 1; r < p; r++) begin
          broken |= same_addr[p][r] && !same_tag[p][r];
        end
        link[p][q] = same_tag[p][q] && port_combinable[p] && !broken;
      end
    end
    for (int p = 0; p < 4; p++) begin
      port_join[p]   = |link[p];
      port_first[p]  = port_valid[p] && !(|same_addr[p]);
      port_leader[p] = port_valid[p] && !port_join[p];
    end
    for (int p = 0; p < 4; p++) begin
      port_closes[p] = 1'b0;
      for (int r = p + 1; r < 4; r++) begin
        port_closes[p] |= same_addr[r][p] && port_leader[r];
      end
      port_open[p] = port_combinable[p] && !port_closes[p] && (hold_time != 8'd0);
    end
  end

  // W1 ALLOCATION
  logic [3:0]           port_hit;
  logic [3:0]           port_alloc;
  logic [3:0][1:0]      port_rank;
  logic [2:0]           alloc_count;
  logic [3:0][3:0]      bank_port;          // [bank][port]
  logic [3:0][3:0]      bank_dest;
  logic [3:0][15:0]     bank_addr;
  logic [3:0][3:0]      bank_opcode;
  logic [3:0][31:0]     bank_operand2;
  logic [3:0][4:0]      bank_lane;
  logic [3:0]           bank_open;
  logic [ENTRIES-1:0]   entry_alloc;
  logic [3:0][ENTRIES-1:0] port_target;

  always_comb begin
    port_hit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      port_hit |= entry_hit[e];
    end
    alloc_count = '0;
    for (int p = 0; p < 4; p++) begin
      port_alloc[p] = port_leader[p] && !port_hit[p];
      port_rank[p]  = alloc_count[1:0];
      alloc_count   = alloc_count + {2'd0, port_alloc[p]};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset           = 2'(b) - tail_bank;
      bank_dest[b]     = '0;
      bank_addr[b]     = '0;
      bank_opcode[b]   = '0;
      bank_operand2[b] = '0;
      bank_lane[b]     = '0;
      bank_open[b]     = 1'b0;
      for (int p = 0; p < 4; p++) begin
        bank_port[b][p] = port_alloc[p] && (port_rank[p] == offset);
        if (bank_port[b][p]) begin
          bank_dest[b]     |= beat_dest[p];
          bank_addr[b]     |= beat_addr[p];
          bank_opcode[b]   |= beat_opcode[p];
          bank_operand2[b] |= beat_operand2[p];
          bank_lane[b]     |= beat_lane[p];
          bank_open[b]     |= port_open[p];
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_alloc[e] = |bank_port[e % 4] && bank_tail_row[e % 4][e / 4];
      for (int p = 0; p < 4; p++) begin
        port_target[p][e] = entry_hit[e][p] || (bank_port[e % 4][p] && bank_tail_row[e % 4][e / 4]);
      end
    end
  end

  // W1 GROUP REDUCTION
  // Every combinable op is associative and commutative. The pairs of ports 0-1 and 2-3 are combined while
  // the tags are still being compared, so only one combine follows the group selection.
  logic [3:0][31:0] group_operand;          // whole group, for its leader
  logic [3:0][31:0] before_operand;         // members ahead of the port
  logic [3:0]       port_fresh;             // the port joins a group that allocated
  logic [31:0]      pair_low;               // ports 0 and 1, valid where both are in one group
  logic [31:0]      pair_high;              // ports 2 and 3

  function automatic logic [31:0] identity(input logic [3:0] opcode);
    case (opcode)
      OP_AND:  return 32'hffff_ffff;
      OP_MIN:  return 32'h7fff_ffff;
      OP_MAX:  return 32'h8000_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  assign pair_low  = combine(beat_opcode[1], beat_operand[0], beat_operand[1]);
  assign pair_high = combine(beat_opcode[3], beat_operand[2], beat_operand[3]);

  always_comb begin
    logic [1:0][31:0] high;                 // ports 2 and 3 as seen by the groups of ports 0 and 1
    logic [31:0]      low;
    logic [31:0]      first_two;
    for (int l = 0; l < 2; l++) begin
      logic in2;
      logic in3;
      in2 = link[2][l];
      in3 = link[3][l];
      if (in2 && in3) begin
        high[l] = pair_high;
      end else if (in2) begin
        high[l] = beat_operand[2];
      end else if (in3) begin
        high[l] = beat_operand[3];
      end else begin
        high[l] = identity(beat_opcode[l]);
      end
    end
    low              = link[1][0] ? pair_low : beat_operand[0];
    group_operand[0] = port_combinable[0] ? combine(beat_opcode[0], low, high[0]) : beat_operand[0];
    group_operand[1] = port_combinable[1] ? combine(beat_opcode[1], beat_operand[1], high[1]) : beat_operand[1];
    group_operand[2] = link[3][2] ? pair_high : beat_operand[2];
    group_operand[3] = beat_operand[3];

    before_operand[0] = identity(beat_opcode[0]);
    before_operand[1] = link[1][0] ? beat_operand[0] : identity(beat_opcode[1]);
    if (link[2][0] && link[2][1]) begin
      before_operand[2] = pair_low;
    end else if (link[2][0]) begin
      before_operand[2] = beat_operand[0];
    end else if (link[2][1]) begin
      before_operand[2] = beat_operand[1];
    end else begin
      before_operand[2] = identity(beat_opcode[2]);
    end
    if (link[3][0] && link[3][1]) begin
      first_two = pair_low;
    end else if (link[3][0]) begin
      first_two = beat_operand[0];
    end else if (link[3][1]) begin
      first_two = beat_operand[1];
    end else begin
      first_two = identity(beat_opcode[3]);
    end
    before_operand[3] = combine(beat_opcode[3], first_two, link[3][2] ? beat_operand[2] : identity(beat_opcode[3]));

    for (int p = 0; p < 4; p++) begin
      port_fresh[p] = |(link[p] & port_alloc);
    end
  end

  // JOINERS FOLLOW THEIR LEADER
  logic [ENTRIES-1:0][3:0] entry_update;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < 4; p++) begin
        logic joined;
        joined = 1'b0;
        for (int q = 0; q < p; q++) begin
          joined |= link[p][q] && port_target[q][e];
        end
        entry_update[e][p] = entry_hit[e][p] || joined;
      end
    end
  end

  // W1/W2 BOUNDARY
  logic [ENTRIES-1:0]      w2_new;
  logic [ENTRIES-1:0][3:0] w2_select;
  logic [ENTRIES-1:0][3:0] w2_update;
  logic [3:0][31:0]        w2_group;
  logic [3:0][31:0]        w2_before;
  logic [3:0]              w2_merge;
  logic [3:0]              w2_fresh;
  logic [3:0][3:0]         w2_opcode;
  logic [3:0][4:0]         w2_lane;
  logic [3:0]              w2_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      w2_new    <= '0;
      w2_select <= '0;
      w2_update <= '0;
      w2_group  <= '0;
      w2_before <= '0;
      w2_merge  <= '0;
      w2_fresh  <= '0;
      w2_opcode <= '0;
      w2_lane   <= '0;
      w2_slot   <= '0;
    end else begin
      w2_new    <= entry_alloc;
      w2_update <= entry_update;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int p = 0; p < 4; p++) begin
          w2_select[e][p] <= port_target[p][e];
        end
      end
      w2_group  <= group_operand;
      w2_before <= before_operand;
      w2_merge  <= port_valid & ~port_alloc;
      w2_fresh  <= port_fresh;
      w2_opcode <= beat_opcode;
      w2_lane   <= beat_lane;
      w2_slot   <= beat_slot;
    end
  end

  // ENTRIES
  logic [ROWS-1:0]         near_rows;       // the three oldest rows
  logic [3:0]              bank_pop;
  logic [3:0]              slot_ready;

  assign near_rows = bank_head_row[3] | next_row(bank_head_row[3]) | next_row(next_row(bank_head_row[3]));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_pop[b] = 1'b0;
      for (int h = 0; h < 4; h++) begin
        bank_pop[b] |= head_bank_onehot[h] & pop_take[(b - h + 4) % 4];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    rau_window_entry u_entry (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .port_dest      (beat_dest),
      .port_addr      (beat_addr),
      .port_opcode    (beat_opcode),
      .port_first     (port_first),
      .port_closes    (port_closes),
      .hit            (entry_hit[e]),
      .alloc          (entry_alloc[e]),
      .alloc_open     (bank_open[e % 4]),
      .hold_time      (hold_time),
      .alloc_dest     (bank_dest[e % 4]),
      .alloc_addr     (bank_addr[e % 4]),
      .alloc_opcode   (bank_opcode[e % 4]),
      .alloc_operand2 (bank_operand2[e % 4]),
      .alloc_slot     (beat_slot),
      .alloc_lane     (bank_lane[e % 4]),
      .close_early    (near_full && near_rows[e / 4]),
      .pop            (bank_pop[e % 4] && bank_head_row[e % 4][e / 4]),
      .w2_new         (w2_new[e]),
      .w2_select      (w2_select[e]),
      .w2_update      (w2_update[e]),
      .w2_operand     (w2_group),
      .w2_record      (rec_free_index),
      .valid          (entry_valid[e]),
      .closed         (entry_closed[e]),
      .dest           (entry_dest[e]),
      .addr           (entry_addr[e]),
      .opcode         (entry_opcode[e]),
      .acc            (entry_acc[e]),
      .operand2       (entry_operand2[e]),
      .slot           (entry_slot[e]),
      .lane           (entry_lane[e]),
      .list_valid     (entry_list_valid[e]),
      .list_ptr       (entry_list_ptr[e])
    );
  end

  // W2 RECORDS
  logic [3:0][31:0] read_acc;
  logic [3:0]       read_list_valid;
  logic [3:0][6:0]  read_list_ptr;
  logic [3:0][31:0] prefix;

  always_comb begin
    read_acc        = '0;
    read_list_valid = '0;
    read_list_ptr   = '0;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (w2_update[e][p]) begin
          read_acc[p]        |= entry_acc[e];
          read_list_valid[p] |= entry_list_valid[e][p];
          read_list_ptr[p]   |= entry_list_ptr[e][p];
        end
      end
      prefix[p] = w2_fresh[p] ? w2_before[p] : combine(w2_opcode[p], read_acc[p], w2_before[p]);
    end
  end

  assign rec_take  = w2_merge;
  assign ev_merges = 3'(w2_merge[0]) + 3'(w2_merge[1]) + 3'(w2_merge[2]) + 3'(w2_merge[3]);

  // W3 RECORD WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_wr_en    <= '0;
      rec_wr_index <= '0;
      rec_wr_data  <= '0;
    end else begin
      rec_wr_en    <= w2_merge;
      rec_wr_index <= rec_free_index;
      for (int p = 0; p < 4; p++) begin
        rec_wr_data[p]                   <= '0;
        rec_wr_data[p][MR_PREFIX +: 32]  <= prefix[p];
        rec_wr_data[p][MR_SLOT +: 4]     <= w2_slot;
        rec_wr_data[p][MR_LANE +: 5]     <= w2_lane[p];
        rec_wr_data[p][MR_NEXT_VALID]    <= read_list_valid[p] && !w2_fresh[p];
        rec_wr_data[p][MR_NEXT_PTR +: 7] <= read_list_ptr[p];
      end
    end
  end

  // HEAD VIEW
  // An entry that is closed now may leave in the next cycle, when its last merge has been written.
  // The fields that the departure decides on are therefore registered for each bank, from the head row
  // or, where the bank pops this cycle, from the row after it.
  logic [3:0]           bank_ready;
  logic [3:0][3:0]      bank_ready_dest;
  logic [3:0][3:0]      bank_ready_opcode;
  logic [3:0][3:0]      bank_view_dest;
  logic [3:0][15:0]     bank_view_addr;
  logic [3:0][3:0]      bank_view_opcode;
  logic [3:0][31:0]     bank_view_acc;
  logic [3:0][31:0]     bank_view_operand2;
  logic [3:0][3:0]      bank_view_slot;
  logic [3:0][4:0]      bank_view_lane;
  logic [3:0][3:0]      bank_view_list_valid;
  logic [3:0][3:0][6:0] bank_view_list_ptr;
  logic [3:0]           bank_view_closed;
  logic [3:0]           bank_next_closed;
  logic [3:0][3:0]      bank_next_dest;
  logic [3:0][3:0]      bank_next_opcode;

  always_comb begin
    bank_view_closed     = '0;
    bank_view_dest       = '0;
    bank_view_opcode     = '0;
    bank_view_addr       = '0;
    bank_view_acc        = '0;
    bank_view_operand2   = '0;
    bank_view_slot       = '0;
    bank_view_lane       = '0;
    bank_view_list_valid = '0;
    bank_view_list_ptr   = '0;
    bank_next_closed     = '0;
    bank_next_dest       = '0;
    bank_next_opcode     = '0;
    for (int b = 0; b < 4; b++) begin
      logic [ROWS-1:0] next;
      next = next_row(bank_head_row[b]);
      for (int r = 0; r < ROWS; r++) begin
        if (bank_head_row[b][r]) begin
          bank_view_closed[b]     |= entry_closed[r * 4 + b];
          bank_view_dest[b]       |= entry_dest[r * 4 + b];
          bank_view_opcode[b]     |= entry_opcode[r * 4 + b];
          bank_view_addr[b]       |= entry_addr[r * 4 + b];
          bank_view_acc[b]        |= entry_acc[r * 4 + b];
          bank_view_operand2[b]   |= entry_operand2[r * 4 + b];
          bank_view_slot[b]       |= entry_slot[r * 4 + b];
          bank_view_lane[b]       |= entry_lane[r * 4 + b];
          bank_view_list_valid[b] |= entry_list_valid[r * 4 + b];
          bank_view_list_ptr[b]   |= entry_list_ptr[r * 4 + b];
        end
        if (next[r]) begin
          bank_next_closed[b] |= entry_closed[r * 4 + b];
          bank_next_dest[b]   |= entry_dest[r * 4 + b];
          bank_next_opcode[b] |= entry_opcode[r * 4 + b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready        <= '0;
      bank_ready_dest   <= '0;
      bank_ready_opcode <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_ready[b]        <= bank_pop[b] ? bank_next_closed[b] : bank_view_closed[b];
        bank_ready_dest[b]   <= bank_pop[b] ? bank_next_dest[b] : bank_view_dest[b];
        bank_ready_opcode[b] <= bank_pop[b] ? bank_next_opcode[b] : bank_view_opcode[b];
      end
    end
  end

  always_comb begin
    slot_ready  = '0;
    head_dest   = '0;
    head_opcode = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] bank;
      for (int b = 0; b < 4; b++) begin
        if (head_bank_onehot[(b + 4 - i) % 4]) begin
          slot_ready[i]  |= bank_ready[b];
          head_dest[i]   |= bank_ready_dest[b];
          head_opcode[i] |= bank_ready_opcode[b];
        end
      end
      bank               = head_bank + 2'(i);
      head_addr[i]       = bank_view_addr[bank];
      head_operand[i]    = bank_view_acc[bank];
      head_operand2[i]   = bank_view_operand2[bank];
      head_slot[i]       = bank_view_slot[bank];
      head_lane[i]       = bank_view_lane[bank];
      head_list_valid[i] = bank_view_list_valid[bank];
      head_list_ptr[i]   = bank_view_list_ptr[bank];
    end
  end

  assign head_valid[0] = slot_ready[0];
  assign head_valid[1] = slot_ready[1] && slot_ready[0];
  assign head_valid[2] = slot_ready[2] && slot_ready[1] && slot_ready[0];
  assign head_valid[3] = &slot_ready;

  // RING UPDATE
  // Allocations and departures are both decided late in the cycle, so the nine possible counts are formed
  // from the register and the two numbers only pick one.
  logic [8:0][6:0] free_step;               // free_count + k - 4
  logic [3:0]      step;
  logic [6:0]      free_next;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      free_step[k] = free_count + 7'(k) - 7'd4;
    end
    step      = 4'(pop_count) + 4'd4 - 4'(alloc_count);
    free_next = free_step[8];
    for (int k = 0; k < 8; k++) begin
      if (step == 4'(k)) begin
        free_next = free_step[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank        <= '0;
      bank_tail_row    <= {4{ROWS'(1)}};
      head_bank        <= '0;
      head_bank_onehot <= 4'b0001;
      bank_head_row    <= {4{ROWS'(1)}};
      free_count       <= 7'(ENTRIES);
      near_full        <= 1'b0;
      win_empty        <= 1'b1;
    end else begin
      tail_bank <= tail_bank + alloc_count[1:0];
      head_bank <= head_bank + pop_count[1:0];
      case (pop_count[1:0])
        2'd1:    head_bank_onehot <= {head_bank_onehot[2:0], head_bank_onehot[3]};
        2'd2:    head_bank_onehot <= {head_bank_onehot[1:0], head_bank_onehot[3:2]};
        2'd3:    head_bank_onehot <= {head_bank_onehot[0], head_bank_onehot[3:1]};
        default: head_bank_onehot <= head_bank_onehot;
      endcase
      for (int b = 0; b < 4; b++) begin
        if (|bank_port[b]) begin
          bank_tail_row[b] <= next_row(bank_tail_row[b]);
        end
        if (bank_pop[b]) begin
          bank_head_row[b] <= next_row(bank_head_row[b]);
        end
      end
      free_count <= free_next;
      near_full  <= free_count < 7'(NEAR_FULL);
      win_empty  <= free_count == 7'(ENTRIES);
    end
  end

  assign win_free_count = free_count;

  // CHECKS
  // The checks start once the first core reset has acted, since the state before it is random.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end else if (checks_on) begin
      assert (WINDOW_ENTRIES % 4 == 0 && WINDOW_ENTRIES >= 8)
        else $error("window: WINDOW_ENTRIES %0d is not a multiple of 4 of at least 8", WINDOW_ENTRIES);
      assert (7'(alloc_count) <= free_count)
        else $error("window: %0d allocations with %0d entries free", alloc_count, free_count);
      assert ((rec_take & ~rec_free_valid) == 4'd0)
        else $error("window: records taken 0x%h without a free one 0x%h", rec_take, rec_free_valid);
      assert (pop_count <= 3'(head_valid[0]) + 3'(head_valid[1]) + 3'(head_valid[2]) + 3'(head_valid[3]))
        else $error("window: %0d entries leave with head_valid 0x%h", pop_count, head_valid);
      assert ((entry_alloc & entry_valid) == '0)
        else $error("window: allocation of a valid entry");
    end
  end
`endif

endmodule
