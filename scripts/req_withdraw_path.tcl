# Reports, at one corner of a sign-off run, the parts of the register port's reset-withdrawal margin that the layout
# takes (Specification, Register block): the request level's path into the core's request synchroniser with both clock
# trees, the reset pin's rise at the core's reset synchroniser, its fall through the port's reset synchroniser to the
# port's reset view flop, and the clock trees at the flops whose edges the margin counts. Run in openroad: RUN (a
# sign-off run folder), CORNER (SS, TT or FF) and LIBS (the run's Liberty list, as in its timing script) come from the
# environment.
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
# The clock trees at the two flops; the margin counts edges at the flops, so it takes only their differences below.
foreach {clock pin} [list reg_clk [get_pins -hierarchical {u_csr_port.req_level*/CLK}] \
                          core_clk [get_pins -hierarchical {u_regs.u_req_sync.stage1*/CLK}]] {
  puts "req_withdraw_path: $clock at [get_full_name $pin]: [format %.1f [get_property $pin arrival_max_rise]] ps"
}
# The rise of the reset pin at the core's reset synchroniser's first stage, with that flop's recovery time: a later
# arrival delays the core's first sample after a reset, and a negative recovery time brings it forward.
set first [get_pins -hierarchical {u_core_reset_sync.stage1*/RESETN}]
if {[llength $first] != 1} {
  puts "req_withdraw_path: FAIL found [llength $first] first stages of the core's reset synchroniser"
  exit 1
}
report_checks -rise_from [get_ports core_rst_n] -to $first -path_delay max -format full -digits 1
# The fall of the reset pin through the port's synchroniser (its clear-to-output arc) to the port's reset view flop,
# with that flop's setup time: the part of the withdrawal's delay that the layout adds on the port side.
sta::set_preset_clr_arcs_enabled 1
set view [get_pins -hierarchical {u_csr_port.core_reset_q*/D}]
if {[llength $view] != 1} {
  puts "req_withdraw_path: FAIL found [llength $view] reset view flops"
  exit 1
}
report_checks -fall_from [get_ports core_rst_n] -to $view -path_delay max -format full -digits 1
# The clock trees at the flops whose edges the margin counts: the port's reset view flop against the request level flop,
# and the core's reset synchroniser against its request synchroniser.
foreach {clock pattern} {reg_clk u_csr_port.core_reset_q*/CLK core_clk u_core_reset_sync.stage1*/CLK} {
  foreach pin [get_pins -hierarchical $pattern] {
    puts "req_withdraw_path: $clock at [get_full_name $pin]: [format %.1f [get_property $pin arrival_max_rise]] ps"
  }
}
puts "req_withdraw_path: DONE"
