# SCAN PORTS IN THE FLOW
# The functional constraints hold scan_en and scan_in at 0. The flow frees both, so that scan_en gets a buffer tree and
# the shift paths, from the scan inputs and between the flops of a chain, get hold repair. The scan inputs take the
# shift mode's hold budget and a setup budget that the functional clock can meet. Chain 23 holds the reg_clk flops.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set scan_core_edge [at_mean_arrival core_clk]
set scan_reg_edge [at_mean_arrival reg_clk]
set scan_core_inputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$scan_core_edge -max 200 $scan_core_inputs
set_input_delay {*}$scan_core_edge -min 0 $scan_core_inputs
set_input_delay {*}$scan_reg_edge -max 200 [get_ports {scan_in[23]}]
set_input_delay {*}$scan_reg_edge -min 0 [get_ports {scan_in[23]}]
