s/core_reset_q <= core_reset;/core_reset_q <= 1'b0;/
s/ack_pulse   <= !core_reset;/ack_pulse   <= 1'b1;/
