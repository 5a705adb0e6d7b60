// Free list of one 128-entry record memory, offering one free index a cycle from a bitmap.
module rau_free_list
  import rau_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  output logic       free_valid,
  output logic [6:0] free_index,
  input  logic       take,
  input  logic       release_en,
  input  logic [6:0] release_index,
  output logic [7:0] free_count
);

  logic [POOL_RECORDS-1:0] free_map;    // free and not on offer
  logic [POOL_RECORDS-1:0] released_map;
  logic                    taken;
  logic                    refill;
  logic [3:0]              group_any;
  logic [3:0][4:0]         group_index;
  logic [1:0]              first_group;
  logic [6:0]              found_index;

  // SEARCH
  // The offered index is kept out of the bitmap, so the search never depends on take. A take only decides
  // whether the found index replaces the offer. A released index joins the search one cycle later.
  assign taken  = take & free_valid;
  assign refill = take | !free_valid;

  always_comb begin
    released_map = free_map;
    if (release_en) begin
      released_map[release_index] = 1'b1;
    end
  end

  // Four 32-bit priority encoders, then a pick among the groups, to keep the search shallow.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g]   = |free_map[32*g +: 32];
      group_index[g] = '0;
      for (int i = 31; i >= 0; i--) begin
        if (free_map[32*g + i]) begin
          group_index[g] = 5'(i);
        end
      end
    end

    first_group = 2'd3;
    for (int g = 3; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 2'(g);
      end
    end
    found_index = {first_group, group_index[first_group]};
  end

  // STATE
  // The bitmap, the offer and the count change only on a take, a release or a refill of an empty offer.
  logic list_clk;

  rau_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (take || release_en || !free_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst) begin
      free_map    <= '1;
      free_map[0] <= 1'b0;
      free_valid  <= 1'b1;
      free_index  <= '0;
      free_count  <= 8'(POOL_RECORDS);
    end else begin
      free_map <= released_map;
      if (refill) begin
        free_valid <= |group_any;
        free_index <= found_index;
        if (|group_any) begin
          free_map[found_index] <= 1'b0;
        end
      end
      free_count <= free_count + 8'(release_en) - 8'(taken);
    end
  end

endmodule
