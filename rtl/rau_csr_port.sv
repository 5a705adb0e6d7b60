// Register port on reg_clk: turns each request/acknowledge transfer into a held level for the core domain.
module rau_csr_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,     // core reset from its reg_clk synchroniser, asserted at once

  // REGISTER PORT PINS
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // TO AND FROM THE CORE DOMAIN
  output logic        req_level,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DONE,
    RETRY
  } state_t;

  state_t      state;
  logic        req_pin;
  logic        write_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        ack_sync;
  logic        ack_pulse;
  logic        req_seen_low;   // csr_req seen low since the transfer started
  logic        core_reset_q;   // the port's view of the core reset, which changes only at an edge of clk
  logic        ack_offered;    // the acknowledge was offered at the last edge

  // CORE RESET
  // The synchroniser asserts at any moment of the cycle. One more flop gives the port's state one view of it, taken at
  // an edge. The acknowledge flop alone also takes the synchroniser's output, so that no acknowledge starts at an
  // edge after the fall; the state follows what that flop took at the next edge.
  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  // PIN FLOPS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= csr_write;
    addr_pin  <= csr_addr;
    wdata_pin <= csr_wdata;
  end

  rau_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      req_level    <= 1'b0;
      ack_pulse    <= 1'b0;
      ack_offered  <= 1'b0;
      req_seen_low <= 1'b0;
    end else begin
      ack_pulse   <= 1'b0;
      ack_offered <= 1'b0;
      case (state)
        IDLE: begin
          if (req_pin && !ack_sync && !core_reset_q) begin
            req_level    <= 1'b1;
            req_seen_low <= 1'b0;
            state        <= WAIT_ACK;
          end
        end
        // A core reset in mid-transfer withdraws the request, which is then made again once the reset is over. An
        // access that the core performed is acknowledged unless the core reset has begun, and is then made again
        // after the reset too.
        WAIT_ACK: begin
          if (core_reset_q) begin
            req_level <= 1'b0;
            state     <= RETRY;
          end else if (ack_sync) begin
            req_level   <= 1'b0;
            ack_pulse   <= !core_reset;
            ack_offered <= 1'b1;
            state       <= WAIT_DONE;
          end
        end
        RETRY: begin
          if (!core_reset_q && !ack_sync) begin
            state <= IDLE;
          end
        end
        // The gap between two requests may be a single cycle in which the synchronised acknowledge is still high,
        // so the gap is remembered until the acknowledge falls.
        default: begin
          if (!req_pin) begin
            req_seen_low <= 1'b1;
          end
          if (ack_offered && !ack_pulse) begin
            state <= RETRY;
          end else if (!ack_sync && (req_seen_low || !req_pin) && !ack_pulse) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge is a flop, so it changes only at an edge of clk.
  assign csr_ack = ack_pulse;

  // The held request is deliberately left out of reset, so that a register reset in mid-transfer can never present the
  // core domain with a changing address or data while its synchroniser still sees the request.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_pin && !ack_sync && !core_reset_q) begin
      hold_write <= write_pin;
      hold_addr  <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // Read data is stable in the core domain while the acknowledge level is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      csr_rdata <= '0;
    end else if (state == WAIT_ACK && ack_sync && !core_reset_q) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
