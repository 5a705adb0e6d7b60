# Output buffer of csr_ack becomes an inverter
/ BUFx2_ASAP7_75t_L output[0-9]* (\.A(.*),$/{
N
s/BUFx2_ASAP7_75t_L\(.*\.Y(csr_ack));\)$/INVx2_ASAP7_75t_L\1/
}
