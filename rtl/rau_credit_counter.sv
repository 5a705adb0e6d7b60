// Transmit credit counter of one credited flit link.
module rau_credit_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,        // first rise of enable after reset
  input  logic [4:0] load_value,
  input  logic       credit_in,   // straight from the pin
  input  logic       take,        // a flit leaves this cycle
  output logic       available
);

  logic       credit_q;
  logic [4:0] count;
  logic [4:0] count_next;

  // The credit pin is captured here, so users connect the top port directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_in;
    end
  end

  // COUNT
  always_comb begin
    if (load) begin
      count_next = load_value;
    end else begin
      count_next = count + {4'd0, credit_q} - {4'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= 5'd0;
      available <= 1'b0;
    end else begin
      count     <= count_next;
      available <= count_next != 5'd0;
    end
  end

endmodule
