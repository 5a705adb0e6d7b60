# The clock gate of the register block's fields loses its enable, reset term included, so the enable register keeps its unknown start value
/ \\u_regs\.u_access_gate\.u_icg /,/;$/s/\.ENA([^()]*)/.ENA(1'b0)/
