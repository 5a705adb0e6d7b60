# Bad case for the constraint check: clocks alone, with no port delays.
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
