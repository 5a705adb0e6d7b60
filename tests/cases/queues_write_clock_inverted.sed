s/^module rau_rf64x64 (/module rau_rf64x64 #(parameter bit WRITE_CLOCK_INVERTED = 1'b0) (/
s/\.wclk      (clk),/.wclk      (clk ^ WRITE_CLOCK_INVERTED),/
s/^  rau_rf64x64 u_queue_10 (/  rau_rf64x64 #(.WRITE_CLOCK_INVERTED(1'b1)) u_queue_10 (/
