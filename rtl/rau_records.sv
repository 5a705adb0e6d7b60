// Contributor record pools: four anchor memories and four merge-record memories, each with its free list.
module rau_records
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // MERGE RECORDS
  output logic [3:0]          rec_free_valid,
  output logic [3:0][6:0]     rec_free_index,
  input  logic [3:0]          rec_take,
  output logic [3:0][7:0]     rec_free_count,
  input  logic [3:0]          rec_wr_en,
  input  logic [3:0][6:0]     rec_wr_index,
  input  logic [3:0][63:0]    rec_wr_data,
  input  logic [3:0]          rec_rd_en,
  input  logic [3:0][6:0]     rec_rd_index,
  output logic [3:0][63:0]    rec_rd_data,
  input  logic [3:0]          rec_release,
  input  logic [3:0][6:0]     rec_release_index,

  // ANCHORS
  output logic [3:0]          anc_free_valid,
  output logic [3:0][6:0]     anc_free_index,
  input  logic [3:0]          anc_take,
  output logic [3:0][7:0]     anc_free_count,
  input  logic [3:0]          anc_wr_en,
  input  logic [3:0][6:0]     anc_wr_index,
  input  logic [3:0][63:0]    anc_wr_data,
  input  logic [3:0]          anc_rd_en,
  input  logic [3:0][6:0]     anc_rd_index,
  output logic [3:0][63:0]    anc_rd_data,
  input  logic [3:0]          anc_release,
  input  logic [3:0][6:0]     anc_release_index,

  output logic              records_empty
);

  // FREE LISTS
  for (genvar k = 0; k < LANES; k++) begin : g_pool
    rau_free_list u_record_free (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .free_valid    (rec_free_valid[k]),
      .free_index    (rec_free_index[k]),
      .take          (rec_take[k]),
      .release_en    (rec_release[k]),
      .release_index (rec_release_index[k]),
      .free_count    (rec_free_count[k])
    );

    rau_free_list u_anchor_free (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .free_valid    (anc_free_valid[k]),
      .free_index    (anc_free_index[k]),
      .take          (anc_take[k]),
      .release_en    (anc_release[k]),
      .release_index (anc_release_index[k]),
      .free_count    (anc_free_count[k])
    );
  end

  always_comb begin
    records_empty = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      // Departure holds two anchors of each pool in reserve, so an idle pool shows two fewer.
      if (rec_free_count[k] != 8'(POOL_RECORDS) || anc_free_count[k] != 8'(POOL_RECORDS - 2)) begin
        records_empty = 1'b0;
      end
    end
  end

  // ANCHOR MEMORIES
  rau_rf128x64 u_anchor_0 (
    .clk     (clk),
    .rd_en   (anc_rd_en[0]),
    .rd_addr (anc_rd_index[0]),
    .rd_data (anc_rd_data[0]),
    .wr_en   (anc_wr_en[0]),
    .wr_addr (anc_wr_index[0]),
    .wr_data (anc_wr_data[0]),
    .wr_mask ('1)
  );

  rau_rf128x64 u_anchor_1 (
    .clk     (clk),
    .rd_en   (anc_rd_en[1]),
    .rd_addr (anc_rd_index[1]),
    .rd_data (anc_rd_data[1]),
    .wr_en   (anc_wr_en[1]),
    .wr_addr (anc_wr_index[1]),
    .wr_data (anc_wr_data[1]),
    .wr_mask ('1)
  );

  rau_rf128x64 u_anchor_2 (
    .clk     (clk),
    .rd_en   (anc_rd_en[2]),
    .rd_addr (anc_rd_index[2]),
    .rd_data (anc_rd_data[2]),
    .wr_en   (anc_wr_en[2]),
    .wr_addr (anc_wr_index[2]),
    .wr_data (anc_wr_data[2]),
    .wr_mask ('1)
  );

  rau_rf128x64 u_anchor_3 (
    .clk     (clk),
    .rd_en   (anc_rd_en[3]),
    .rd_addr (anc_rd_index[3]),
    .rd_data (anc_rd_data[3]),
    .wr_en   (anc_wr_en[3]),
    .wr_addr (anc_wr_index[3]),
    .wr_data (anc_wr_data[3]),
    .wr_mask ('1)
  );

  // MERGE RECORD MEMORIES
  rau_rf128x64 u_record_0 (
    .clk     (clk),
    .rd_en   (rec_rd_en[0]),
    .rd_addr (rec_rd_index[0]),
    .rd_data (rec_rd_data[0]),
    .wr_en   (rec_wr_en[0]),
    .wr_addr (rec_wr_index[0]),
    .wr_data (rec_wr_data[0]),
    .wr_mask ('1)
  );

  rau_rf128x64 u_record_1 (
    .clk     (clk),
    .rd_en   (rec_rd_en[1]),
    .rd_addr (rec_rd_index[1]),
    .rd_data (rec_rd_data[1]),
    .wr_en   (rec_wr_en[1]),
    .wr_addr (rec_wr_index[1]),
    .wr_data (rec_wr_data[1]),
    .wr_mask ('1)
  );

  rau_rf128x64 u_record_2 (
    .clk     (clk),
    .rd_en   (rec_rd_en[2]),
    .rd_addr (rec_rd_index[2]),
    .rd_data (rec_rd_data[2]),
    .wr_en   (rec_wr_en[2]),
    .wr_addr (rec_wr_index[2]),
    .wr_data (rec_wr_data[2]),
    .wr_mask ('1)
  );

  rau_rf128x64 u_record_3 (
    .clk     (clk),
    .rd_en   (rec_rd_en[3]),
    .rd_addr (rec_rd_index[3]),
    .rd_data (rec_rd_data[3]),
    .wr_en   (rec_wr_en[3]),
    .wr_addr (rec_wr_index[3]),
    .wr_data (rec_wr_data[3]),
    .wr_mask ('1)
  );

endmodule
