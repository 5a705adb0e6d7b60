// Sixteen destination-queue macros in four groups, striped by word index.
module rau_queues (
  input  logic              clk,
  input  logic [15:0]       q_wr_en,
  input  logic [15:0][5:0]  q_wr_row,
  input  logic [15:0][63:0] q_wr_data,
  input  logic [15:0]       q_rd_en,
  input  logic [15:0][5:0]  q_rd_row,
  output logic [15:0][63:0] q_rd_data
);

  // MACROS
  // Macro m is column m mod 4 of group m / 4, so a group serves destinations g, g+4, g+8 and g+12.
  rau_rf64x64 u_queue_0 (
    .clk     (clk),
    .rd_en   (q_rd_en[0]),
    .rd_addr (q_rd_row[0]),
    .rd_data (q_rd_data[0]),
    .wr_en   (q_wr_en[0]),
    .wr_addr (q_wr_row[0]),
    .wr_data (q_wr_data[0]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_1 (
    .clk     (clk),
    .rd_en   (q_rd_en[1]),
    .rd_addr (q_rd_row[1]),
    .rd_data (q_rd_data[1]),
    .wr_en   (q_wr_en[1]),
    .wr_addr (q_wr_row[1]),
    .wr_data (q_wr_data[1]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_2 (
    .clk     (clk),
    .rd_en   (q_rd_en[2]),
    .rd_addr (q_rd_row[2]),
    .rd_data (q_rd_data[2]),
    .wr_en   (q_wr_en[2]),
    .wr_addr (q_wr_row[2]),
    .wr_data (q_wr_data[2]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_3 (
    .clk     (clk),
    .rd_en   (q_rd_en[3]),
    .rd_addr (q_rd_row[3]),
    .rd_data (q_rd_data[3]),
    .wr_en   (q_wr_en[3]),
    .wr_addr (q_wr_row[3]),
    .wr_data (q_wr_data[3]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_4 (
    .clk     (clk),
    .rd_en   (q_rd_en[4]),
    .rd_addr (q_rd_row[4]),
    .rd_data (q_rd_data[4]),
    .wr_en   (q_wr_en[4]),
    .wr_addr (q_wr_row[4]),
    .wr_data (q_wr_data[4]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_5 (
    .clk     (clk),
    .rd_en   (q_rd_en[5]),
    .rd_addr (q_rd_row[5]),
    .rd_data (q_rd_data[5]),
    .wr_en   (q_wr_en[5]),
    .wr_addr (q_wr_row[5]),
    .wr_data (q_wr_data[5]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_6 (
    .clk     (clk),
    .rd_en   (q_rd_en[6]),
    .rd_addr (q_rd_row[6]),
    .rd_data (q_rd_data[6]),
    .wr_en   (q_wr_en[6]),
    .wr_addr (q_wr_row[6]),
    .wr_data (q_wr_data[6]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_7 (
    .clk     (clk),
    .rd_en   (q_rd_en[7]),
    .rd_addr (q_rd_row[7]),
    .rd_data (q_rd_data[7]),
    .wr_en   (q_wr_en[7]),
    .wr_addr (q_wr_row[7]),
    .wr_data (q_wr_data[7]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_8 (
    .clk     (clk),
    .rd_en   (q_rd_en[8]),
    .rd_addr (q_rd_row[8]),
    .rd_data (q_rd_data[8]),
    .wr_en   (q_wr_en[8]),
    .wr_addr (q_wr_row[8]),
    .wr_data (q_wr_data[8]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_9 (
    .clk     (clk),
    .rd_en   (q_rd_en[9]),
    .rd_addr (q_rd_row[9]),
    .rd_data (q_rd_data[9]),
    .wr_en   (q_wr_en[9]),
    .wr_addr (q_wr_row[9]),
    .wr_data (q_wr_data[9]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_10 (
    .clk     (clk),
    .rd_en   (q_rd_en[10]),
    .rd_addr (q_rd_row[10]),
    .rd_data (q_rd_data[10]),
    .wr_en   (q_wr_en[10]),
    .wr_addr (q_wr_row[10]),
    .wr_data (q_wr_data[10]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_11 (
    .clk     (clk),
    .rd_en   (q_rd_en[11]),
    .rd_addr (q_rd_row[11]),
    .rd_data (q_rd_data[11]),
    .wr_en   (q_wr_en[11]),
    .wr_addr (q_wr_row[11]),
    .wr_data (q_wr_data[11]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_12 (
    .clk     (clk),
    .rd_en   (q_rd_en[12]),
    .rd_addr (q_rd_row[12]),
    .rd_data (q_rd_data[12]),
    .wr_en   (q_wr_en[12]),
    .wr_addr (q_wr_row[12]),
    .wr_data (q_wr_data[12]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_13 (
    .clk     (clk),
    .rd_en   (q_rd_en[13]),
    .rd_addr (q_rd_row[13]),
    .rd_data (q_rd_data[13]),
    .wr_en   (q_wr_en[13]),
    .wr_addr (q_wr_row[13]),
    .wr_data (q_wr_data[13]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_14 (
    .clk     (clk),
    .rd_en   (q_rd_en[14]),
    .rd_addr (q_rd_row[14]),
    .rd_data (q_rd_data[14]),
    .wr_en   (q_wr_en[14]),
    .wr_addr (q_wr_row[14]),
    .wr_data (q_wr_data[14]),
    .wr_mask ({64{1'b1}})
  );

  rau_rf64x64 u_queue_15 (
    .clk     (clk),
    .rd_en   (q_rd_en[15]),
    .rd_addr (q_rd_row[15]),
    .rd_data (q_rd_data[15]),
    .wr_en   (q_wr_en[15]),
    .wr_addr (q_wr_row[15]),
    .wr_data (q_wr_data[15]),
    .wr_mask ({64{1'b1}})
  );

endmodule
