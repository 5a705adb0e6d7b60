source flow/settings.tcl
source flow/scan_nets.tcl
set build $::env(BUILD)
read_db $build/4_place.odb
read_sdc constraints/rau_func.sdc
set_kit_rc
set block [ord::get_db_block]

source flow/scan_timing.tcl
set_dont_use $flow_dont_use

# MACRO CLOCK PINS OFF THE TREE
# The register files are taken off the clock net while the tree is built. Their clock pins (25 fF each) would
# otherwise load the tree's upper levels, and they are to be clocked ahead of the registers anyway.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
  lappend macros $inst
}

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run, in place of the platform's mean of all layers.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 25

# MACRO CLOCK TREE
# The register files get a tree of their own: a root buffer beside the register tree's root, a buffer for each
# macro column, and a buffer beside the clock pins of each macro. A chain of buffers ahead of each column buffer
# has the column clocked about 50 ps before the mean register. Their inputs need 50 ps of hold, which that covers.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
set register_latency [mean_clock_arrival core_clk slow]
set macro_lead 50.0
set macro_aim [expr {$register_latency - $macro_lead}]
set macro_tolerance 10.0
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set pin_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set stage_delay 15.0

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc add_clock_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set tree_root [$block findInst clkbuf_0_core_clk]
if {$tree_root eq "NULL"} { error "cts: the register tree has no root buffer clkbuf_0_core_clk" }
lassign [$tree_root getLocation] root_x root_y
set macro_root [add_clock_buffer $clock_buffer macro_clock_root [$block findNet core_clk] $root_x \
  [expr {$root_y + [ord::microns_to_dbu 0.54]}]]
set macro_trunk [[$macro_root findITerm Y] getNet]

set columns {}
foreach macro $macros {
  dict lappend columns [[$macro getBBox] xMin] $macro
}
set column_buffers {}
dict for {column_x members} $columns {
  set first [lindex $members 0]
  set box [$first getBBox]
  if {[$first getOrient] eq "MY"} {
    set x [expr {[$box xMax] + [ord::microns_to_dbu 2.5]}]
  } else {
    set x [expr {[$box xMin] - [ord::microns_to_dbu 4.0]}]
  }
  set pins_y [lmap macro $members { [[$macro findITerm rclk] getBBox] yMin }]
  set y [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
  set column [llength $column_buffers]
  set buffer [add_clock_buffer $clock_buffer "macro_clock_$column" $macro_trunk $x $y]
  set row 0
  foreach macro $members pin_y $pins_y {
    set name "macro_clock_${column}_[incr row]"
    set local [add_clock_buffer $pin_buffer $name [[$buffer findITerm Y] getNet] $x $pin_y]
    foreach pin {rclk wclk} {
      [$macro findITerm $pin] connect [[$local findITerm Y] getNet]
    }
  }
  lappend column_buffers [list $buffer $members]
}
detailed_placement

# Delay is added ahead of each column buffer until its macros reach the aim.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach column $column_buffers {
    lassign $column buffer members
    set arrivals [lmap macro $members { arrival [$macro getName]/rclk }]
    set early [expr {$macro_aim - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$early <= $macro_tolerance} continue
    set input [$buffer findITerm A]
    set stages [expr {max(1, int(round($early / $stage_delay)))}]
    lassign [$buffer getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set feed [$input getNet]
      set name "[$buffer getName]_delay_[incr delay_count($buffer)]"
      set delay [add_clock_buffer $delay_buffer $name $feed $x [expr {$y - [ord::microns_to_dbu 0.27]}]]
      $input disconnect
      $input connect [[$delay findITerm Y] getNet]
    }
    incr added $stages
  }
  if {$added == 0} break
  detailed_placement
}
estimate_parasitics -placement
foreach column $column_buffers {
  lassign $column buffer members
  foreach macro $members {
    set lead [expr {$register_latency - [arrival [$macro getName]/rclk]}]
    puts [format "cts: %-36s clocked %6.1f ps before the mean register" [$macro getName] $lead]
  }
}

# CLOCK GATE INPUTS
# A leaf buffer that drives clock gates spread over a unit left their clock pins at up to 64 ps after extraction,
# over the 60 ps limit and about 7 ps above this estimate. Such a buffer is sized up.
estimate_parasitics -placement
set gate_drivers {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $gate]/CLK]
  if {[get_property $pin slew_max] < 45.0} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $cell ref_name]]} { dict set gate_drivers [get_full_name $cell] 1 }
  }
}
foreach driver [dict keys $gate_drivers] {
  replace_cell [get_cells $driver] BUFx24_ASAP7_75t_L
}
puts "cts: [dict size $gate_drivers] tree buffers ahead of clock gates sized up"

source flow/scan_order.tcl

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree built.
read_sdc constraints/rau_func.sdc
source flow/scan_timing.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $build/5_cts.odb
