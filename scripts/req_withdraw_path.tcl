# Reports the register port's request level path into the core's request synchroniser, with both clock trees, at one
# corner of a sign-off run: the part of the reset-withdrawal margin that the layout takes (Specification, Register
# block). Run in openroad: RUN (a sign-off run folder), CORNER (SS, TT or FF) and LIBS (the run's Liberty list, as in
# its timing script) come from the environment.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RUN)/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RUN)/parasitics/$::env(CORNER).spef] 1]
read_spef $::env(RUN)/parasitics/$::env(CORNER).spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/../constraints/rau_func.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set from [get_pins -hierarchical {u_csr_port.req_level*/CLK}]
set to [get_pins -hierarchical {u_regs.u_req_sync.stage1*/D}]
if {[llength $from] != 1 || [llength $to] != 1} {
  puts "req_withdraw_path: FAIL found [llength $from] launch and [llength $to] capture pins"
  exit 1
}
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1
# The clock trees' insertion delays at the two flops, which the bound above leaves out.
foreach {clock pin} [list reg_clk [get_pins -hierarchical {u_csr_port.req_level*/CLK}] \
                          core_clk [get_pins -hierarchical {u_regs.u_req_sync.stage1*/CLK}]] {
  puts "req_withdraw_path: $clock at [get_full_name $pin]: [format %.1f [get_property $pin arrival_max_rise]] ps"
}
# The reset pin's path to each of its two synchronisers, which shifts the fall and the rise that each side sees.
foreach sync {u_core_reset_sync u_core_reset_reg_sync} {
  foreach pin [get_pins -hierarchical "$sync.stage*/RESETN"] {
    report_checks -from [get_ports core_rst_n] -to $pin -path_delay max -format end -digits 1
  }
}
puts "req_withdraw_path: DONE"
