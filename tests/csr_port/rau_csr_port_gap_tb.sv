// Register port against a core side clocked by core_clk, over core clock periods and csr_req gaps.
`timescale 1ps/1ps
module rau_csr_port_gap_tb;

  localparam int REG_HALF_PS = 2500;  // reg_clk at 200 MHz
  localparam int HANG_LIMIT  = 40;    // reg_clk cycles without csr_ack that count as a hang
  localparam int TRANSFERS   = 24;    // transfers at each point of the sweep
  localparam int GAPS        = 4;

  // Core clock periods in ps: 1.05 GHz, 801 MHz, 400 MHz and 200 MHz. The half periods are even and the core
  // clock starts on an odd picosecond, so its edges never meet those of reg_clk.
  localparam int PERIODS = 4;
  localparam int CORE_PERIOD_PS [PERIODS] = '{952, 1248, 2500, 5000};

  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst = 1'b1;
  logic        core_rst = 1'b1;
  logic        csr_req = 1'b0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        req_level;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        req_sync;
  logic        ack_level;

  int          core_half_ps = CORE_PERIOD_PS[0] / 2;
  int          stretch_ps = 0;
  int          hangs;
  int          completed;

  rau_csr_port dut (
    .clk        (reg_clk),
    .rst        (rst),
    .core_reset (1'b0),
    .csr_req    (csr_req),
    .csr_write  (1'b0),
    .csr_addr   (8'h00),
    .csr_wdata  (32'h0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_rdata (32'h0)
  );

  // CLOCKS
  always #(REG_HALF_PS) reg_clk = !reg_clk;

  initial begin
    #1;
    forever begin
      #(core_half_ps);
      core_clk = !core_clk;
      if (!core_clk && stretch_ps != 0) begin
        #(stretch_ps);
        stretch_ps = 0;
      end
    end
  end

  // CORE SIDE
  // The same handshake as the register block: the request level through a two-flop synchroniser, and the
  // acknowledge level raised on an access and dropped once the synchronised request is low.
  rau_sync #(.WIDTH(1)) u_req_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_level <= 1'b0;
    end else if (req_sync && !ack_level) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // SOC SIDE
  // One read, then csr_req low for gap rising edges of reg_clk. A request without csr_ack is dropped and both
  // sides are reset before the next one.
  task automatic transfer(input int gap);
    int cycles;
    @(negedge reg_clk);
    csr_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!csr_ack && cycles < HANG_LIMIT);
    if (csr_ack) begin
      completed++;
      @(negedge reg_clk);
      csr_req = 1'b0;
      repeat (gap) @(posedge reg_clk);
    end else begin
      hangs++;
      csr_req = 1'b0;
      reset_both();
    end
  endtask

  task automatic reset_both();
    @(negedge reg_clk);
    rst      = 1'b1;
    core_rst = 1'b1;
    repeat (8) @(negedge reg_clk);
    rst      = 1'b0;
    core_rst = 1'b0;
    repeat (4) @(negedge reg_clk);
  endtask

  // SWEEP
  initial begin
    for (int period = 0; period < PERIODS; period++) begin
      for (int gap = 1; gap <= GAPS; gap++) begin
        core_half_ps = CORE_PERIOD_PS[period] / 2;
        reset_both();
        hangs     = 0;
        completed = 0;
        for (int i = 0; i < TRANSFERS; i++) begin
          stretch_ps = 2 * $urandom_range(CORE_PERIOD_PS[period] / 2 - 1, 0);
          transfer(gap);
        end
        $display("csr_port_gap: core_clk_ps %0d gap %0d completed %0d hangs %0d", CORE_PERIOD_PS[period], gap,
                 completed, hangs);
      end
    end
    $display("csr_port_gap: DONE");
    $finish;
  end

endmodule
