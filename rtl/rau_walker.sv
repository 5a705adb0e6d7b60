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
  logic        alloc_pending;
  logic [31:0] taken_old;
  logic [3:0]  taken_opcode;
  logic [3:0]  taken_slot;
  logic [4:0]  taken_lane;
  logic [31:0] list_old;
  logic [3:0]  list_opcode;
  logic        result_pending;
  logic [31:0] result_prefix;
  logic [3:0]  result_slot;
  logic [4:0]  result_lane;

  // LIST WALK
  // The record's next pointer goes straight from the macro output to its read address, so a list costs one
  // cycle a record. The completion port takes one lane a cycle. An allocator result is written one cycle after
  // its job is taken and a record result two cycles after its read, so a job with an allocator result may only
  // start when no record was read in the previous cycle, and no job starts while a list continues.
  assign walking  = record_pending & rec_rd_data[MR_NEXT_VALID];
  assign job_take = job_valid & !walking & (!record_pending | !job_alloc);

  assign rec_rd_en    = walking | (job_take & job_list);
  assign rec_rd_index = walking ? rec_rd_data[MR_NEXT_PTR +: 7] : job_list_ptr;

  // Records are freed as they are read. A freed index can be written again at the earliest one edge after
  // this read has captured it.
  assign rec_release       = record_pending;
  assign rec_release_index = record_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
      alloc_pending  <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      record_pending <= rec_rd_en;
      alloc_pending  <= job_take & job_alloc;
      result_pending <= record_pending;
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
    list_old    <= taken_old;
    list_opcode <= taken_opcode;
    if (record_pending) begin
      result_prefix <= rec_rd_data[MR_PREFIX +: 32];
      result_slot   <= rec_rd_data[MR_SLOT +: 4];
      result_lane   <= rec_rd_data[MR_LANE +: 5];
    end
  end

  // COMPLETION WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_en <= 1'b0;
    end else begin
      cw_en <= result_pending | alloc_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (result_pending) begin
      cw_slot <= result_slot;
      cw_lane <= result_lane;
      cw_data <= combine(list_opcode, list_old, result_prefix);
    end else begin
      cw_slot <= taken_slot;
      cw_lane <= taken_lane;
      cw_data <= taken_old;
    end
  end

  assign walker_idle = !record_pending & !alloc_pending & !result_pending & !cw_en;

endmodule
