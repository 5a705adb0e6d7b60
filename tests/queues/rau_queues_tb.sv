// Directed and random test of the sixteen queue macros, with reads at the edge of a write and late write inputs.
module rau_queues_tb;

  localparam int RANDOM_CYCLES = 3000;
  localparam int QUEUES        = 16;
  localparam int ROWS          = 64;

  logic              clk = 1'b0;
  int                cycle = 0;

  logic [15:0]       q_wr_en = '0;
  logic [15:0][5:0]  q_wr_row = '0;
  logic [15:0][63:0] q_wr_data = '0;
  logic [15:0]       q_rd_en = '0;
  logic [15:0][5:0]  q_rd_row = '0;
  logic [15:0][63:0] q_rd_data;

  // MODEL
  logic [63:0]       memory [QUEUES][ROWS];
  int                written_cycle [QUEUES][ROWS];
  bit                written_late [QUEUES][ROWS];
  bit                late = 1'b0;          // this cycle's write inputs settle after the falling edge
  bit                read_due [QUEUES];
  logic [63:0]       read_expected [QUEUES];
  int                read_row [QUEUES];
  int                read_cycle [QUEUES];
  bit                read_collides [QUEUES];
  int                read_written_cycle [QUEUES];
  bit                read_written_late [QUEUES];

  // COUNTS
  int                reads = 0;
  int                writes = 0;
  int                collisions = 0;
  int                late_writes = 0;

  rau_queues dut (
    .clk       (clk),
    .q_wr_en   (q_wr_en),
    .q_wr_row  (q_wr_row),
    .q_wr_data (q_wr_data),
    .q_rd_en   (q_rd_en),
    .q_rd_row  (q_rd_row),
    .q_rd_data (q_rd_data)
  );

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("queues: FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "queues: first error, stopping");
  endtask

  // READ AND WRITE CHECK
  // Both clock pins of every macro take core_clk (Specification, section Memory map), so the read and the write of
  // a cycle happen at its closing rising edge, with the inputs present there. A read of the row written at that
  // edge returns the old word, as the macro model does, and the new word from the next cycle on.
  always @(posedge clk) begin
    for (int m = 0; m < QUEUES; m++) begin
      if (read_due[m] && q_rd_data[m] !== read_expected[m]) begin
        if (read_collides[m]) begin
          fail($sformatf({"queue %0d row %0d read in cycle %0d, the cycle of its write, returns 0x%016h, ",
                          "expected the old word 0x%016h"}, m, read_row[m], read_cycle[m], q_rd_data[m],
                         read_expected[m]));
        end else begin
          fail($sformatf("queue %0d row %0d read in cycle %0d returns 0x%016h, expected 0x%016h written in cycle %0d%s",
                         m, read_row[m], read_cycle[m], q_rd_data[m], read_expected[m], read_written_cycle[m],
                         read_written_late[m] ? " with inputs that settled after the falling edge" : ""));
        end
      end
      read_due[m] = 1'b0;
      if (q_rd_en[m]) begin
        read_due[m]           = 1'b1;
        read_row[m]           = q_rd_row[m];
        read_cycle[m]         = cycle;
        read_expected[m]      = memory[m][q_rd_row[m]];
        read_written_cycle[m] = written_cycle[m][q_rd_row[m]];
        read_written_late[m]  = written_late[m][q_rd_row[m]];
        read_collides[m]      = q_wr_en[m] && q_wr_row[m] == q_rd_row[m];
        reads++;
        collisions += read_collides[m];
      end
      if (q_wr_en[m]) begin
        memory[m][q_wr_row[m]]        = q_wr_data[m];
        written_cycle[m][q_wr_row[m]] = cycle;
        written_late[m][q_wr_row[m]]  = late;
        writes++;
        late_writes += late;
      end
    end
  end

  // STIMULUS
  // Inputs are driven just after the rising edge, as the flops of departure and the batcher drive them.
  function automatic logic [63:0] word(input int m, input int row);
    return {8'(m), 8'(row), 16'($urandom), 32'($urandom)};
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    late <= 1'b0;
  endtask

  task automatic write(input int m, input int row, input logic [63:0] data);
    q_wr_en[m]   <= 1'b1;
    q_wr_row[m]  <= 6'(row);
    q_wr_data[m] <= data;
  endtask

  task automatic read(input int m, input int row);
    q_rd_en[m]  <= 1'b1;
    q_rd_row[m] <= 6'(row);
  endtask

  task automatic quiet();
    q_wr_en <= '0;
    q_rd_en <= '0;
  endtask

  // Late inputs show a decoy after the rising edge and settle after the falling edge: data, row or enable
  task automatic decoy(input int m, input int row, input int kind);
    case (kind)
      0: write(m, row, ~word(m, row));
      1: write(m, (row + 32) % ROWS, word(m, row));
      default: begin
        q_wr_en[m]   <= 1'b0;
        q_wr_row[m]  <= 6'(row);
        q_wr_data[m] <= word(m, row);
      end
    endcase
  endtask

  task automatic settle(input int m, input int row, input int kind);
    case (kind)
      0: q_wr_data[m] = word(m, row);
      1: q_wr_row[m] = 6'(row);
      default: q_wr_en[m] = 1'b1;
    endcase
  endtask

  initial begin
    for (int m = 0; m < QUEUES; m++) begin
      read_due[m] = 1'b0;
    end
    next_cycle();

    // Every row of every queue, written and read back with queue-dependent rows
    for (int row = 0; row < ROWS; row++) begin
      for (int m = 0; m < QUEUES; m++) begin
        write(m, (row + 5 * m) % ROWS, word(m, (row + 5 * m) % ROWS));
      end
      next_cycle();
    end
    quiet();
    for (int row = 0; row < ROWS; row++) begin
      for (int m = 0; m < QUEUES; m++) begin
        read(m, (row + 7 * m) % ROWS);
      end
      next_cycle();
    end
    quiet();
    next_cycle();

    // A read at the edge that writes its row gets the old word, and the next read the new one
    for (int row = 0; row < ROWS; row++) begin
      for (int m = 0; m < QUEUES; m++) begin
        write(m, (row + 3 * m) % ROWS, word(m, (row + 3 * m) % ROWS));
        read(m, (row + 3 * m) % ROWS);
      end
      next_cycle();
      q_wr_en <= '0;
      next_cycle();
    end
    quiet();
    next_cycle();

    // Write inputs that settle after the falling edge
    for (int row = 0; row < ROWS; row++) begin
      late <= 1'b1;
      for (int m = 0; m < QUEUES; m++) begin
        decoy(m, (row + 11 * m) % ROWS, (row + m) % 3);
      end
      #0.75;
      for (int m = 0; m < QUEUES; m++) begin
        settle(m, (row + 11 * m) % ROWS, (row + m) % 3);
      end
      next_cycle();
      q_wr_en <= '0;
      for (int m = 0; m < QUEUES; m++) begin
        read(m, (row + 11 * m) % ROWS);
      end
      next_cycle();
      q_rd_en <= '0;
    end
    quiet();
    next_cycle();

    // Random reads and writes on eight rows of each queue, in some cycles with late inputs
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      bit          settle_late;
      logic [15:0] written;
      int          row [QUEUES];
      int          kind [QUEUES];
      settle_late = $urandom_range(1, 100) <= 20;
      late <= settle_late;
      for (int m = 0; m < QUEUES; m++) begin
        row[m]      = 8 * (m % 8) + $urandom_range(0, 7);
        kind[m]     = $urandom_range(0, 2);
        written[m]  = $urandom_range(1, 100) <= 50;
        q_rd_en[m]  <= $urandom_range(1, 100) <= 60;
        q_rd_row[m] <= 6'(8 * (m % 8) + $urandom_range(0, 7));
        if (!written[m]) begin
          q_wr_en[m] <= 1'b0;
        end else if (settle_late) begin
          decoy(m, row[m], kind[m]);
        end else begin
          write(m, row[m], word(m, row[m]));
        end
      end
      if (settle_late) begin
        #0.75;
        for (int m = 0; m < QUEUES; m++) begin
          if (written[m]) begin
            settle(m, row[m], kind[m]);
          end
        end
      end
      @(posedge clk);
    end
    quiet();
    next_cycle();
    next_cycle();

    if (collisions < QUEUES * ROWS || late_writes < QUEUES * ROWS) begin
      fail($sformatf("only %0d reads at the edge of their row's write and %0d late writes", collisions, late_writes));
    end
    $display("queues: PASS %0d writes (%0d with late inputs), %0d reads (%0d at the edge of their row's write), %0d %s",
             writes, late_writes, reads, collisions, cycle, "cycles");
    $finish;
  end

endmodule
