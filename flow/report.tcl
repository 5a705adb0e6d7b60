source flow/settings.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
read_db $build/$stage.odb

# Behind the clock tree the port budgets follow the tree, and routed stages are extracted.
if {$stage in {5_cts 6_route 7_eco}} {
  set ::clock_tree_built 1
}
read_sdc constraints/rau_func.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set_kit_rc
if {$stage in {6_route 7_eco}} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# SUMMARY
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# PATHS
# The worst path to each of the 40 worst endpoints, with its start and end, for fixes in the RTL.
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
