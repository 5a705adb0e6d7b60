// Batch table: anchor pointers of every batch in flight, batch ID allocation and the in-flight check.
module rau_batch_table
  import rau_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // BATCHER SIDE
  output logic            bt_free_valid,
  output logic [7:0]      bt_free_id,
  input  logic            bt_take,
  input  logic            bt_wr_en,
  input  logic [7:0]      bt_wr_id,
  input  logic            bt_wr_flit,
  input  logic [3:0][7:0] bt_wr_anchor,   // {valid, index} of slot i
  input  logic            bt_send_en,
  input  logic [7:0]      bt_send_id,
  input  logic            bt_send_flit,
  input  logic            bt_send_last,

  // RETURN SIDE
  input  logic [7:0]      bt_check_id,
  input  logic            bt_check_flit,
  output logic            bt_check_inflight,
  input  logic            bt_rd_en,
  input  logic [7:0]      bt_rd_id,
  input  logic            bt_rd_flit,
  output logic [3:0][7:0] bt_rd_anchor,
  input  logic            bt_clear_en,
  input  logic [7:0]      bt_clear_id,
  input  logic            bt_clear_flit,

  output logic            bt_empty
);

  localparam int GROUPS     = BATCH_IDS / 16;
  localparam int FIELD_BITS = 21;

  // A row holds three batches, so the row is id / 3, taken as (id * 171) >> 9, which is exact below 256.
  function automatic logic [5:0] row_of(input logic [7:0] id);
    return 6'(({8'd0, id} * 16'd171) >> 9);
  endfunction

  function automatic logic [1:0] field_of(input logic [7:0] id);
    logic [7:0] base;
    base = {2'b00, row_of(id)} * 8'd3;
    return 2'(id - base);
  endfunction

  // WRITE STAGE
  // The write is registered before the macros, because the field mask fans out to 32 macro pins.
  // A row therefore lands one cycle after bt_wr_en, long before any response to that flit can return.
  logic            write_en;
  logic [5:0]      write_row;
  logic [5:0]      write_select;    // one bit for each field and flit
  logic [3:0][7:0] write_anchor;

  logic            write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= bt_wr_en;
    end
  end

  rau_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bt_wr_en || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_row    <= 6'd0;
      write_select <= 6'd0;
      write_anchor <= '0;
    end else begin
      write_row    <= row_of(bt_wr_id);
      write_select <= 6'd1 << {field_of(bt_wr_id), bt_wr_flit};
      write_anchor <= bt_wr_anchor;
    end
  end

  // MACROS
  // The anchor is repeated in every field, and the mask picks the one written.
  logic [63:0]      wr_mask;
  logic [5:0]       rd_row;
  logic [3:0][63:0] wr_data;
  logic [3:0][63:0] rd_data;

  always_comb begin
    wr_mask = 64'd0;
    for (int field = 0; field < 3; field++) begin
      wr_mask[FIELD_BITS * field +: 8]     = {8{write_select[2 * field]}};
      wr_mask[FIELD_BITS * field + 8 +: 8] = {8{write_select[2 * field + 1]}};
    end
    for (int i = 0; i < LANES; i++) begin
      wr_data[i] = 64'd0;
      for (int field = 0; field < 3; field++) begin
        wr_data[i][FIELD_BITS * field +: 8]     = write_anchor[i];
        wr_data[i][FIELD_BITS * field + 8 +: 8] = write_anchor[i];
      end
    end
    rd_row = row_of(bt_rd_id);
  end

  rau_rf64x64 u_btab_0 (
    .clk     (clk),
    .rd_en   (bt_rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[0]),
    .wr_en   (write_en),
    .wr_addr (write_row),
    .wr_data (wr_data[0]),
    .wr_mask (wr_mask)
  );

  rau_rf64x64 u_btab_1 (
    .clk     (clk),
    .rd_en   (bt_rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[1]),
    .wr_en   (write_en),
    .wr_addr (write_row),
    .wr_data (wr_data[1]),
    .wr_mask (wr_mask)
  );

  rau_rf64x64 u_btab_2 (
    .clk     (clk),
    .rd_en   (bt_rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[2]),
    .wr_en   (write_en),
    .wr_addr (write_row),
    .wr_data (wr_data[2]),
    .wr_mask (wr_mask)
  );

  rau_rf64x64 u_btab_3 (
    .clk     (clk),
    .rd_en   (bt_rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[3]),
    .wr_en   (write_en),
    .wr_addr (write_row),
    .wr_data (wr_data[3]),
    .wr_mask (wr_mask)
  );

  // READ FIELD SELECT
  logic [1:0] rd_field;
  logic       rd_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_field <= 2'd0;
      rd_flit  <= 1'b0;
    end else if (bt_rd_en) begin
      rd_field <= field_of(bt_rd_id);
      rd_flit  <= bt_rd_flit;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      bt_rd_anchor[i] = 8'd0;
      for (int field = 0; field < 3; field++) begin
        if (rd_field == 2'(field)) begin
          bt_rd_anchor[i] = rd_flit ? rd_data[i][FIELD_BITS * field + 8 +: 8] : rd_data[i][FIELD_BITS * field +: 8];
        end
      end
    end
  end

  // IN-FLIGHT AND RESERVED IDS
  // Each group of 16 IDs has its own clock gate, opened by a clear, send or take of an ID in the group.
  logic [BATCH_IDS-1:0][1:0] inflight;
  logic [BATCH_IDS-1:0]      reserved;

  for (genvar group = 0; group < GROUPS; group++) begin : g_id_group
    logic             id_clk;
    logic             id_load;
    logic [15:0][1:0] group_inflight;
    logic [15:0]      group_reserved;

    assign id_load = (bt_clear_en && bt_clear_id[7:4] == 4'(group))
                  || (bt_send_en && bt_send_id[7:4] == 4'(group))
                  || (bt_take && bt_free_id[7:4] == 4'(group));

    rau_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (id_load || rst),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      if (rst) begin
        group_inflight <= '0;
        group_reserved <= '0;
      end else begin
        for (int k = 0; k < 16; k++) begin
          if (bt_clear_en && bt_clear_id == 8'(16 * group + k)) begin
            group_inflight[k][bt_clear_flit] <= 1'b0;
          end
          if (bt_send_en && bt_send_id == 8'(16 * group + k)) begin
            group_inflight[k][bt_send_flit] <= 1'b1;
          end
          if (bt_send_en && bt_send_last && bt_send_id == 8'(16 * group + k)) begin
            group_reserved[k] <= 1'b0;
          end
          if (bt_take && bt_free_id == 8'(16 * group + k)) begin
            group_reserved[k] <= 1'b1;
          end
        end
      end
    end

    assign inflight[16 * group +: 16] = group_inflight;
    assign reserved[16 * group +: 16] = group_reserved;
  end

  always_comb begin
    bt_check_inflight = 1'b0;
    if (bt_check_id < 8'(BATCH_IDS)) begin
      bt_check_inflight = inflight[bt_check_id][bt_check_flit];
    end
  end

  // FREE ID SEARCH
  // The offered ID is left out of the search, so a take gets a different ID in the next cycle.
  logic [BATCH_IDS-1:0]          candidate;
  logic [GROUPS-1:0]             group_any;
  logic [GROUPS-1:0][3:0]        group_first;
  logic                          found;
  logic [7:0]                    found_id;

  always_comb begin
    for (int id = 0; id < BATCH_IDS; id++) begin
      candidate[id] = !reserved[id] && inflight[id] == 2'b00 && !(bt_free_valid && bt_free_id == 8'(id));
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |candidate[16 * g +: 16];
      group_first[g] = 4'd0;
      for (int k = 15; k >= 0; k--) begin
        if (candidate[16 * g + k]) begin
          group_first[g] = 4'(k);
        end
      end
    end
  end

  always_comb begin
    found    = 1'b0;
    found_id = 8'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        found    = 1'b1;
        found_id = {4'(g), group_first[g]};
      end
    end
  end

  logic free_clk;

  rau_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (!bt_free_valid || bt_take || rst),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      bt_free_valid <= 1'b0;
      bt_free_id    <= 8'd0;
    end else if (!bt_free_valid || bt_take) begin
      bt_free_valid <= found;
      bt_free_id    <= found_id;
    end
  end

  // EMPTY
  always_ff @(posedge clk) begin
    if (rst) begin
      bt_empty <= 1'b1;
    end else begin
      bt_empty <= reserved == '0 && inflight == '0;
    end
  end

endmodule
