package rau_tb_pkg;

  import rau_pkg::*;

  // SIZES
  localparam int INST_RING   = 1024;
  localparam int CSR_TIMEOUT = 400;     // register clock cycles
  localparam int ERROR_LIMIT = 40;
  localparam int HOME        = 16;      // space of the home executor reference
  localparam int WORDS       = 65536;

  // TRAFFIC SHAPES
  localparam int SHAPE_WORKLOAD  = 0;   // 8 words of one destination, 4 lanes each
  localparam int SHAPE_SCATTER   = 1;   // 32 distinct words of one destination
  localparam int SHAPE_AGGREGATE = 2;   // every lane on one word
  localparam int SHAPE_LANE16    = 3;   // lane l to destination l mod 16
  localparam int SHAPE_MIXED     = 4;   // random opcodes on few words of few destinations

  // TRANSACTION TYPES
  typedef struct packed {
    logic [3:0]  opcode;
    logic [3:0]  dest;
    logic [15:0] addr;
    logic [31:0] operand;
    logic [31:0] operand2;
  } lane_op_t;

  typedef struct packed {
    int              inst;                // instruction number
    logic [5:0]      warp;
    logic            first;
    logic            last;
    logic [7:0]      gap;                 // idle cycles before the beat
    logic [3:0]      valid;
    logic [3:0][4:0] lane;
    lane_op_t [3:0]  op;
  } beat_t;

  typedef struct packed {
    int           ready;                  // first cycle it may enter the link
    logic         stray;                  // response that the bench knows is not in flight
    logic         injected;               // request from another SM
    logic [255:0] flit;
  } link_entry_t;

  typedef struct packed {
    logic [15:0] addr;
    logic [31:0] data;
  } bank_write_t;

  typedef struct packed {
    logic [15:0] addr;
    logic [1:0]  lane;
    int          cycle;
  } bank_read_t;

  // SERIAL SEMANTICS
  function automatic logic [31:0] atomic_result(input logic [3:0] opcode, input logic [31:0] old,
                                                input logic [31:0] operand, input logic [31:0] operand2);
    case (opcode)
      OP_ADD:  return old + operand;
      OP_MIN:  return ($signed(old) < $signed(operand)) ? old : operand;
      OP_MAX:  return ($signed(old) > $signed(operand)) ? old : operand;
      OP_AND:  return old & operand;
      OP_OR:   return old | operand;
      OP_XOR:  return old ^ operand;
      OP_XCHG: return operand;
      OP_CAS:  return (old == operand) ? operand2 : old;
      default: return old;
    endcase
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_ADD:  return "ADD";
      OP_MIN:  return "MIN";
      OP_MAX:  return "MAX";
      OP_AND:  return "AND";
      OP_OR:   return "OR";
      OP_XOR:  return "XOR";
      OP_XCHG: return "XCHG";
      OP_CAS:  return "CAS";
      default: return $sformatf("RSV%0d", opcode);
    endcase
  endfunction

  // Starting contents of every scratchpad, so that no word reads as zero.
  function automatic logic [31:0] initial_word(input int sm, input int addr);
    logic [31:0] x;
    x = 32'(sm) * 32'h9e3779b1 ^ 32'(addr) * 32'h85ebca6b ^ 32'h5bd1e995;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return x;
  endfunction

  // FLIT FIELDS
  function automatic logic [51:0] request_slot(input logic [3:0] opcode, input logic [15:0] addr, input logic [31:0] operand);
    return {operand, addr, opcode};
  endfunction

  function automatic logic [255:0] request_flit(input logic [3:0] dest, input logic [3:0] source, input logic [7:0] batch,
                                                input logic index, input logic [3:0] valid, input logic [1:0] cas_pair,
                                                input logic [3:0][51:0] slots);
    logic [255:0] flit;
    flit = '0;
    flit[HDR_DEST +: 4] = dest;
    flit[HDR_SRC +: 4] = source;
    flit[HDR_BATCH +: 8] = batch;
    flit[HDR_FLIT] = index;
    flit[HDR_SLOT_VALID +: 4] = valid;
    flit[HDR_CAS_PAIR +: 2] = cas_pair;
    for (int i = 0; i < 4; i++) begin
      flit[REQ_HEADER_BITS + REQ_SLOT_BITS * i +: REQ_SLOT_BITS] = slots[i];
    end
    return flit;
  endfunction

  function automatic logic [51:0] flit_slot(input logic [255:0] flit, input int i);
    return flit[REQ_HEADER_BITS + REQ_SLOT_BITS * i +: REQ_SLOT_BITS];
  endfunction

  // Response header fields copied from the request, with source and destination swapped.
  function automatic logic [63:0] response_header(input logic [255:0] request, input logic [3:0] home);
    logic [63:0] header;
    header = '0;
    header[HDR_DEST +: 4] = request[HDR_SRC +: 4];
    header[HDR_SRC +: 4] = home;
    header[HDR_BATCH +: 8] = request[HDR_BATCH +: 8];
    header[HDR_FLIT] = request[HDR_FLIT];
    header[HDR_SLOT_VALID +: 4] = request[HDR_SLOT_VALID +: 4];
    header[HDR_CAS_PAIR +: 2] = request[HDR_CAS_PAIR +: 2];
    return header;
  endfunction

endpackage
