// Directed test of the register port with its core reset synchroniser: back-to-back transfers with the shortest gap in
// csr_req, then core resets that fall inside an acknowledge and at many points of a transfer.
module rau_csr_port_tb;

  localparam int ACK_RISE  = 2;   // reg_clk cycles from req_level rising to ack_level rising
  localparam int ACK_FALL  = 2;   // reg_clk cycles from req_level falling to ack_level falling
  localparam int ACK_LIMIT = 12;  // reg_clk cycles from csr_req rising to csr_ack
  localparam int RESET_LIMIT = 12; // reg_clk cycles from the core reset's rise to csr_ack

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        req_level;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level = 1'b0;
  logic [31:0] core_rdata = '0;
  logic        core_rst_n = 1'b1;
  logic        core_reset;
  logic        core_side_reset;

  realtime     last_edge = 0.0;
  realtime     reset_fall = 0.0;
  realtime     reset_rise = 0.0;
  realtime     ack_rise = 0.0;
  int          edges_since_fall = 0;
  bit          counting = 1'b0;
  int          performs = 0;

  logic [31:0] core_registers [256];
  logic [31:0] expected [256];
  int          rise_count = 0;
  int          fall_count = 0;
  int          transfers = 0;
  int          acks = 0;
  int          longest = 0;
  int          errors = 0;
  int          resets = 0;
  int          edges_at_ack = 0;

  rau_csr_port dut (
    .clk        (clk),
    .rst        (rst),
    .core_reset (core_reset),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata)
  );

  rau_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // The core side's own view of the core reset, as in the block, where each domain has its synchroniser
  rau_reset_sync u_core_side_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .reset (core_side_reset)
  );

  always #2.5 clk = !clk;

  // OUTPUT TIMING
  // csr_ack and csr_rdata are flops: they change only at a rising edge of reg_clk, whatever core_rst_n does.
  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(csr_ack) begin
    if (!rst && $realtime != last_edge) begin
      errors++;
      $error("csr_port: csr_ack changes to %b at %0.3f ns, %0.3f ns after the reg_clk edge", csr_ack, $realtime,
             $realtime - last_edge);
    end
  end

  always @(csr_rdata) begin
    if (!rst && $realtime != last_edge) begin
      errors++;
      $error("csr_port: csr_rdata changes at %0.3f ns, %0.3f ns after the reg_clk edge", $realtime,
             $realtime - last_edge);
    end
  end

  always @(posedge csr_ack) begin
    ack_rise     = $realtime;
    edges_at_ack = edges_since_fall;
  end

  always @(negedge core_rst_n) begin
    reset_fall       = $realtime;
    edges_since_fall = 0;
  end

  always @(posedge clk) begin
    edges_since_fall++;
  end

  // CORE SIDE
  // The core makes the access and raises its acknowledge ACK_RISE cycles after the request level rises, and drops it
  // ACK_FALL cycles after the request level falls, so the synchronised acknowledge is still high in the gap. A core
  // reset, seen through its own synchroniser, returns its registers to their reset values.
  always @(posedge clk) begin
    if (core_side_reset) begin
      rise_count <= 0;
      fall_count <= 0;
      ack_level  <= 1'b0;
      for (int address = 0; address < 256; address++) begin
        core_registers[address] <= 32'h5a00_0000 | address;
      end
    end else if (req_level && !ack_level) begin
      fall_count <= 0;
      if (rise_count == ACK_RISE - 1) begin
        rise_count <= 0;
        ack_level  <= 1'b1;
        if (counting) begin
          performs <= performs + 1;
        end
        if (hold_write) begin
          core_registers[hold_addr] <= hold_wdata;
        end else begin
          core_rdata <= core_registers[hold_addr];
        end
      end else begin
        rise_count <= rise_count + 1;
      end
    end else if (!req_level && ack_level) begin
      rise_count <= 0;
      if (fall_count == ACK_FALL - 1) begin
        fall_count <= 0;
        ack_level  <= 1'b0;
      end else begin
        fall_count <= fall_count + 1;
      end
    end else begin
      rise_count <= 0;
      fall_count <= 0;
    end
  end

  // ACKNOWLEDGE COUNT
  always @(posedge clk) begin
    if (!rst && csr_ack) begin
      acks <= acks + 1;
    end
  end

  // SOC SIDE
  // Inputs change on the falling edge, and gap is the number of rising edges that see csr_req low between requests.
  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] data, input int gap);
    int cycles;
    @(negedge clk);
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!csr_ack && cycles < ACK_LIMIT);
    if (!csr_ack) begin
      $error("csr_port: transfer %0d (%s of 0x%02h) has no csr_ack within %0d reg_clk cycles", transfers,
             write ? "write" : "read", addr, ACK_LIMIT);
      $finish;
    end
    if (!write && csr_rdata !== expected[addr]) begin
      errors++;
      $error("csr_port: transfer %0d reads 0x%08h from 0x%02h, expected 0x%08h", transfers, csr_rdata, addr,
             expected[addr]);
    end
    if (write) begin
      expected[addr] = data;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    transfers++;

    // The SoC sees csr_ack at the next rising edge and drops the request after it
    @(negedge clk);
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
    repeat (gap) @(posedge clk);
  endtask

  // CORE RESETS
  // The SoC's view after a core reset: every register holds its reset value.
  task automatic expect_reset_values();
    for (int address = 0; address < 256; address++) begin
      expected[address] = 32'h5a00_0000 | address;
    end
  endtask

  // A write whose acknowledge rises at a rising edge; core_rst_n falls after_ns later, inside that cycle, and stays
  // low for low_ns. The acknowledge must stay high up to the next edge (see OUTPUT TIMING).
  task automatic reset_in_ack(input logic [7:0] addr, input logic [31:0] data, input realtime after_ns,
                              input realtime low_ns);
    fork
      transfer(1'b1, addr, data, 1);
      begin
        @(posedge csr_ack);
        #(after_ns) core_rst_n = 1'b0;
        #(low_ns) core_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk);
    expect_reset_values();
  endtask

  // A write during which core_rst_n falls at_ns after csr_req rises, and stays low for low_ns. The write must be
  // acknowledged once, within RESET_LIMIT cycles of the reset's rise. An acknowledge before the rise may come before
  // the fall or at the first two edges after it, and the write has then been undone by the reset. An acknowledge after
  // the rise follows exactly one performance of the write after the reset.
  task automatic reset_in_transfer(input logic [7:0] addr, input logic [31:0] data, input realtime at_ns,
                                   input realtime low_ns);
    int cycles;
    int acks_before;
    @(negedge clk);
    acks_before = acks;
    csr_req   = 1'b1;
    csr_write = 1'b1;
    csr_addr  = addr;
    csr_wdata = data;
    fork
      begin
        #(at_ns) core_rst_n = 1'b0;
        #(low_ns) core_rst_n = 1'b1;
        reset_rise = $realtime;
      end
      begin
        @(posedge core_rst_n);
        counting = 1'b1;
        performs = 0;
      end
    join_none
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!csr_ack && cycles < ACK_LIMIT + RESET_LIMIT + int'(low_ns / 5.0) + 4);
    if (!csr_ack) begin
      $error("csr_port: write of 0x%02h with a core reset %0.2f ns into it has no csr_ack", addr, at_ns);
      $finish;
    end
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
    wait fork;
    repeat (8) @(posedge clk);
    counting = 1'b0;
    transfers++;
    expect_reset_values();
    if (acks != acks_before + 1) begin
      errors++;
      $error("csr_port: write of 0x%02h with a core reset %0.2f ns into it has %0d acknowledges", addr, at_ns,
             acks - acks_before);
    end
    if (ack_rise < reset_rise) begin
      if (ack_rise > reset_fall && edges_at_ack > 2) begin
        errors++;
        $error("csr_port: write of 0x%02h acknowledged at edge %0d after the core reset's fall", addr, edges_at_ack);
      end
      if (performs != 0) begin
        errors++;
        $error("csr_port: write of 0x%02h acknowledged before the reset's rise, performed %0d times after it", addr,
               performs);
      end
    end else begin
      if (ack_rise - reset_rise > RESET_LIMIT * 5.0) begin
        errors++;
        $error("csr_port: write of 0x%02h acknowledged %0.2f ns after the core reset's rise", addr,
               ack_rise - reset_rise);
      end
      if (performs != 1) begin
        errors++;
        $error("csr_port: write of 0x%02h performed %0d times after the core reset", addr, performs);
      end
      expected[addr] = data;
    end
    resets++;
    transfer(1'b0, addr, '0, 1);
  endtask

  // STIMULUS
  initial begin
    for (int address = 0; address < 256; address++) begin
      core_registers[address] = 32'h5a00_0000 | address;
      expected[address]       = 32'h5a00_0000 | address;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // Writes, then reads back, with the shortest gap
    for (int i = 0; i < 16; i++) begin
      transfer(1'b1, 8'(i), 32'h1000_0000 ^ (i * 32'h9e37_79b9), 1);
    end
    for (int i = 0; i < 16; i++) begin
      transfer(1'b0, 8'(i), '0, 1);
    end

    // Reads and writes mixed, with longer gaps among the shortest
    for (int i = 0; i < 32; i++) begin
      transfer(i % 2 == 0, 8'((i * 5) % 16), 32'hc000_0000 + i * 32'h0101_0101, (i % 4 == 3) ? 2 + i % 7 : 1);
    end

    // Addresses never written
    transfer(1'b0, 8'hf0, '0, 1);
    transfer(1'b0, 8'hff, '0, 3);

    // A core reset that falls inside the cycle in which csr_ack is 1, at the shortest length of 8 core_clk cycles
    // of 1.05 GHz and at three reg_clk cycles
    reset_in_ack(8'h40, 32'hdead_0040, 0.8, 7.62);
    transfer(1'b0, 8'h40, '0, 1);
    reset_in_ack(8'h41, 32'hdead_0041, 4.9, 15.0);
    transfer(1'b0, 8'h41, '0, 1);

    // A core reset that falls at points all over a write, from its request to past its acknowledge
    for (int point = 0; point < 48; point++) begin
      reset_in_transfer(8'(8'h80 + point), 32'hbeef_0000 + point, 0.1 + point * 0.83, (point % 2) ? 15.0 : 7.62);
    end
    $display("csr_port: %0d core resets inside writes", resets);

    repeat (20) @(posedge clk);
    if (acks != transfers) begin
      errors++;
      $error("csr_port: %0d acknowledges for %0d transfers", acks, transfers);
    end
    $display("csr_port: longest wait for csr_ack %0d reg_clk cycles", longest);
    if (errors == 0) begin
      $display("csr_port: PASS %0d transfers", transfers);
    end
    $finish;
  end

endmodule
