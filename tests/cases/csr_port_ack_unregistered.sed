s/^  assign csr_ack = ack_pulse;/  assign csr_ack = ack_pulse \&\& !core_reset;/
