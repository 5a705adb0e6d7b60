// Shared constants and field positions of the remote atomic unit.
package rau_pkg;

  // OPCODES
  // The encoding is not approved yet, so every unit takes it from here.
  localparam logic [3:0] OP_ADD      = 4'd0;
  localparam logic [3:0] OP_MIN      = 4'd1;
  localparam logic [3:0] OP_MAX      = 4'd2;
  localparam logic [3:0] OP_AND      = 4'd3;
  localparam logic [3:0] OP_OR       = 4'd4;
  localparam logic [3:0] OP_XOR      = 4'd5;
  localparam logic [3:0] OP_XCHG     = 4'd6;
  localparam logic [3:0] OP_CAS      = 4'd7;
  localparam logic [3:0] OP_FADD16X2 = 4'd8;
  localparam logic [3:0] OP_BFADD16X2 = 4'd9;

  // SIZES
  localparam int LANES          = 4;
  localparam int SMS            = 16;
  localparam int QUEUE_WORDS    = 64;
  localparam int BATCH_IDS      = 192;
  localparam int POOL_RECORDS   = 128;
  localparam int SLOTS          = 16;
  localparam int REQ_FIFO_DEPTH = 8;
  localparam int RSP_FIFO_DEPTH = 8;
  localparam int RSP_TX_DEPTH   = 8;

  // REQUEST FLIT
  localparam int REQ_FLIT_BITS   = 256;
  localparam int REQ_HEADER_BITS = 48;
  localparam int REQ_SLOT_BITS   = 52;
  localparam int HDR_DEST        = 0;   // [3:0]
  localparam int HDR_SRC         = 4;   // [7:4]
  localparam int HDR_BATCH       = 8;   // [15:8]
  localparam int HDR_FLIT        = 16;
  localparam int HDR_SLOT_VALID  = 17;  // [20:17]
  localparam int HDR_CAS_PAIR    = 21;  // [22:21]
  localparam int SLOT_OPCODE     = 0;   // [3:0]
  localparam int SLOT_ADDR       = 4;   // [19:4]
  localparam int SLOT_OPERAND    = 20;  // [51:20]

  // RESPONSE FLIT
  localparam int RSP_FLIT_BITS   = 192;
  localparam int RSP_HEADER_BITS = 64;

  // QUEUE WORD
  localparam int QW_OPCODE       = 0;   // [3:0]
  localparam int QW_ADDR         = 4;   // [19:4]
  localparam int QW_OPERAND      = 20;  // [51:20]
  localparam int QW_ANCHOR_INDEX = 52;  // [58:52]
  localparam int QW_ANCHOR_POOL  = 59;  // [60:59]
  localparam int QW_ANCHOR_VALID = 61;
  localparam int QW_SWAP         = 62;
  localparam int QW_SLOT_VALID   = 63;

  // ANCHOR RECORD
  localparam int AN_SLOT         = 0;   // [3:0]
  localparam int AN_LANE         = 4;   // [8:4]
  localparam int AN_OPCODE       = 9;   // [12:9]
  localparam int AN_HEAD_VALID   = 13;  // [16:13]
  localparam int AN_HEAD_PTR     = 17;  // port k at [17+7k +: 7]

  // MERGE RECORD
  localparam int MR_PREFIX       = 0;   // [31:0]
  localparam int MR_SLOT         = 32;  // [35:32]
  localparam int MR_LANE         = 36;  // [40:36]
  localparam int MR_NEXT_VALID   = 41;
  localparam int MR_NEXT_PTR     = 42;  // [48:42]

  // REGISTER MAP
  localparam logic [7:0] CSR_ENABLE       = 8'h00;
  localparam logic [7:0] CSR_SM_ID        = 8'h01;
  localparam logic [7:0] CSR_HOLD_TIME    = 8'h02;
  localparam logic [7:0] CSR_BATCH_WAIT   = 8'h03;
  localparam logic [7:0] CSR_REQ_CREDITS  = 8'h04;
  localparam logic [7:0] CSR_RSP_CREDITS  = 8'h05;
  localparam logic [7:0] CSR_STATUS       = 8'h06;
  localparam logic [7:0] CSR_CNT_BASE     = 8'h10;
  localparam int         COUNTERS         = 12;

  // COUNTER INDEX
  localparam int CNT_LANE_OPS     = 0;
  localparam int CNT_MERGES       = 1;
  localparam int CNT_ENTRIES      = 2;
  localparam int CNT_BATCHES      = 3;
  localparam int CNT_FLITS        = 4;
  localparam int CNT_EXEC_OPS     = 5;
  localparam int CNT_RET_LANES    = 6;
  localparam int CNT_STALL_WINDOW = 7;
  localparam int CNT_STALL_RECORD = 8;
  localparam int CNT_STALL_SLOT   = 9;
  localparam int CNT_STALL_CREDIT = 10;
  localparam int CNT_STRAY        = 11;

  // Merge is allowed only between equal combinable opcodes.
  function automatic logic combinable(input logic [3:0] opcode);
    return opcode <= OP_XOR;
  endfunction

  // Integer combine of two operands, also used for old value and prefix.
  function automatic logic [31:0] combine(input logic [3:0] opcode, input logic [31:0] left, input logic [31:0] right);
    logic [31:0] result;
    case (opcode)
      OP_ADD: result = left + right;
      OP_MIN: result = ($signed(left) < $signed(right)) ? left : right;
      OP_MAX: result = ($signed(left) > $signed(right)) ? left : right;
      OP_AND: result = left & right;
      OP_OR:  result = left | right;
      OP_XOR: result = left ^ right;
      default: result = right;
    endcase
    return result;
  endfunction

endpackage
