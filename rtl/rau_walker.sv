// Return walker of one LSU slot: allocator results and the contributor list walk, one lane a cycle.
module rau_walker
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // JOB FROM THE RETURN FRONT END
  input  logic        job_valid,
  input  logic [31:0] job_old,
  input  logic [3:0]  job_opcode,
  input  logic        job_alloc,          // allocating lane belongs to this slot
  input  logic [3:0]  job_alloc_slot,
  input  logic [4:0]  job_alloc_lane,
  input  logic        job_list,           // contributor list of this slot is not empty
  input  logic [6:0]  job_list_ptr,
  output logic        job_take,

  // RECORD MEMORY OF THIS SLOT
  output logic        rec_rd_en,
  output logic [6:0]  rec_rd_index,
  input  logic [63:0] rec_rd_data,
  output logic        rec_release,
  output logic [6:0]  rec_release_index,

  // COMPLETION WRITE
  output logic        cw_en,
  output logic [3:0]  cw_slot,
  output logic [4:0]  cw_lane,
  output logic [31:0] cw_data,

  output logic        walker_idle
);

  logic        record_pending;    // a record read was issued last cycle
  logic [6:0]  record_index;
  logic        walking;
  logic        alloc_owed;        // the allocator result of the job in progress follows its list
  logic        alloc_emit;
  logic        alloc_pending;
  logic [31:0] taken_old;
  logic [3:0]  taken_opcode;
  logic [3:0]  taken_slot;
  logic [4:0]  taken_lane;
  logic [31:0] list_old;
  logic [3:0]  list_opcode;
  logic        result_pending;
  logic        result_alloc;
  logic [31:0] result_prefix;
  logic [3:0]  result_slot;
  logic [4:0]  result_lane;

  // LIST WALK
  // The record's next pointer goes straight from the macro output to its read address, so a list costs one
  // cycle a record. An allocator result takes a cycle of its own, in place of a read, and reaches the
  // completion port on the same three-cycle path as a record, so no two results collide and no cycle is lost
  // between jobs. At full rate a walker has exactly one lane a cycle to return. A job with a list emits its
  // allocator result in the cycle after its last read.
  assign walking    = record_pending & rec_rd_data[MR_NEXT_VALID];
  assign alloc_emit = alloc_owed & !walking;
  assign job_take   = job_valid & !walking & !alloc_owed;

  assign rec_rd_en    = walking | (job_take & job_list);
  assign rec_rd_index = walking ? rec_rd_data[MR_NEXT_PTR +: 7] : job_list_ptr;

  // Records are freed as they are read. A freed index can be written again at the earliest one edge after
  // this read has captured it.
  assign rec_release       = record_pending;
  assign rec_release_index = record_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
      alloc_owed     <= 1'b0;
      alloc_pending  <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      record_pending <= rec_rd_en;
      alloc_owed     <= (job_take & job_alloc & job_list) | (alloc_owed & walking);
      alloc_pending  <= (job_take & job_alloc & !job_list) | alloc_emit;
      result_pending <= record_pending | alloc_pending;
    end
  end

  // JOB AND RECORD REGISTERS
  // The combine starts from flops, because a 32-bit add or compare does not fit after the macro output.
  // list_old trails the taken job by one cycle, so it still belongs to the job of the record in flight.
  always_ff @(posedge clk) begin
    if (rec_rd_en) begin
      record_index <= rec_rd_index;
    end
    if (job_take) begin
      taken_old    <= job_old;
      taken_opcode <= job_opcode;
      taken_slot   <= job_alloc_slot;
      taken_lane   <= job_alloc_lane;
    end
    list_old     <= taken_old;
    list_opcode  <= taken_opcode;
    result_alloc <= alloc_pending;
    if (record_pending) begin
      result_prefix <= rec_rd_data[MR_PREFIX +: 32];
      result_slot   <= rec_rd_data[MR_SLOT +: 4];
      result_lane   <= rec_rd_data[MR_LANE +: 5];
    end else if (alloc_pending) begin
      result_prefix <= taken_old;
      result_slot   <= taken_slot;
      result_lane   <= taken_lane;
    end
  end

  // COMPLETION WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_en <= 1'b0;
    end else begin
      cw_en <= result_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (result_pending) begin
      cw_slot <= result_slot;
      cw_lane <= result_lane;
      cw_data <= result_alloc ? result_prefix : combine(list_opcode, list_old, result_prefix);
    end
  end

  assign walker_idle = !record_pending & !alloc_owed & !alloc_pending & !result_pending & !cw_en;

endmodule
