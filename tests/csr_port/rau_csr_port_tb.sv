// Directed test of the register port alone, with back-to-back transfers and the shortest gap in csr_req.
module rau_csr_port_tb;

  localparam int ACK_RISE  = 2;   // reg_clk cycles from req_level rising to ack_level rising
  localparam int ACK_FALL  = 2;   // reg_clk cycles from req_level falling to ack_level falling
  localparam int ACK_LIMIT = 12;  // reg_clk cycles from csr_req rising to csr_ack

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

  logic [31:0] core_registers [256];
  logic [31:0] expected [256];
  int          rise_count = 0;
  int          fall_count = 0;
  int          transfers = 0;
  int          acks = 0;
  int          longest = 0;
  int          errors = 0;

  rau_csr_port dut (
    .clk        (clk),
    .rst        (rst),
    .core_reset (1'b0),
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

  always #2.5 clk = !clk;

  // CORE SIDE
  // The core makes the access and raises its acknowledge ACK_RISE cycles after the request level rises, and drops it
  // ACK_FALL cycles after the request level falls, so the synchronised acknowledge is still high in the gap.
  always @(posedge clk) begin
    if (req_level && !ack_level) begin
      fall_count <= 0;
      if (rise_count == ACK_RISE - 1) begin
        rise_count <= 0;
        ack_level  <= 1'b1;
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
