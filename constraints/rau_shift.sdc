# CLOCKS
# Both clocks shift at 100 MHz. Crossings and resets keep the functional bound of one core period.
set shift_period 10000
set core_period 952
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files ship a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports spm_* -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# LSU request and return, west
set lsu_inputs [get_ports lsu_* -filter "direction == input"]
set lsu_outputs [get_ports lsu_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 380 $lsu_inputs
set_input_delay {*}$core_edge -min 0 $lsu_inputs
set_output_delay {*}$core_edge -max 380 $lsu_outputs
set_output_delay {*}$core_edge -min 0 $lsu_outputs

# Network links, east
set net_inputs [get_ports net_* -filter "direction == input"]
set net_outputs [get_ports net_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 520 $net_inputs
set_input_delay {*}$core_edge -min 0 $net_inputs
set_output_delay {*}$core_edge -max 520 $net_outputs
set_output_delay {*}$core_edge -min 0 $net_outputs

# Scratchpad bank port, north
set spm_inputs [get_ports spm_* -filter "direction == input"]
set spm_outputs [get_ports spm_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 620 $spm_inputs
set_input_delay {*}$core_edge -min 0 $spm_inputs
set_output_delay {*}$core_edge -max 620 $spm_outputs
set_output_delay {*}$core_edge -min 0 $spm_outputs

# Register port, south
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$reg_edge -max 2000 $csr_inputs
set_input_delay {*}$reg_edge -min 0 $csr_inputs
set_output_delay {*}$reg_edge -max 2000 $csr_outputs
set_output_delay {*}$reg_edge -min 0 $csr_outputs

# Scan ports, south
# Chains 0 to 22 hold core_clk flops and chain 23 holds the reg_clk flops.
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_edge -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[23]}]

# CLOCK CROSSINGS
# The register port passes request and acknowledge levels through two-flop synchronisers and holds address, data and
# read data stable until the far side has seen the level, so the crossing is only bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same handshake, back towards the register clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Asynchronous clocks, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asserted asynchronously. reg_rst_n reaches only its reset synchroniser. core_rst_n reaches one in each
# clock domain and, through the core one, lsu_req_ready at once. Each synchroniser feeds one flop of its domain (the
# core's reset register, the register port's view of the core reset), so the logic sees a reset only at an edge of
# its clock; the register port's acknowledge flop alone also takes its synchroniser's output. The synchronisers
# release in step with their clock, so the raw pins are only bounded in delay.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n}]
# The reset pins change at any time, so no hold time can be asked of them.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
