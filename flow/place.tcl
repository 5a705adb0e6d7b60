source flow/settings.tcl
source flow/scan_nets.tcl
set build $::env(BUILD)
read_db $build/3_scan.odb
read_sdc constraints/rau_func.sdc
set_kit_rc
set block [ord::get_db_block]

source flow/scan_timing.tcl
set_dont_use $flow_dont_use

# Synthesis chose the flavours, within the SLVT share. Repairs size cells within their flavour.
set_opt_config -keep_sizing_vt 1

# GLOBAL PLACEMENT
# Signals stay on M1 to M7, since M8 and M9 carry the power mesh. The placer's routing estimate reads this too.
set_routing_layers -signal M2-M7 -clock M4-M7
set place_density 0.62
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Flops are stitched by place after global placement. The core_clk flops fill 23 chains of equal length, in strips
# that run from west to east in the order of their scan_in pins. Each chain goes north on the west half of its strip
# and comes back south on the east half, so both of its ends lie near the south edge.
set core_chains 23
set reg_chain 23
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $x $y $inst]
  switch [clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops $entry }
    reg_clk { lappend reg_flops $entry }
    default { error "place: [$inst getName] is on no known clock" }
  }
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Takes the tie off a scan output and drives it from the last flop of its chain, keeping the port buffer.
proc drive_scan_out {chain net} {
  global block
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port [$bterm getNet]
  set driver [driver_of $port]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port
    $bterm disconnect
    $bterm connect $net
  }
  if {[llength [input_loads $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    set tie [driver_of $tie_net]
    odb::dbNet_destroy $tie_net
    if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
  }
}

proc stitch {chain flops} {
  set net [port_net "scan_in\[$chain\]"]
  foreach entry $flops {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  drive_scan_out $chain $net
}

proc snake {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
         [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
}

set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pins [list [$box xMin] $chain]
}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set start 0
set strip 0
foreach pin [lsort -integer -index 0 $pins] {
  set chain [lindex $pin 1]
  set length [expr {$total / $core_chains + ($strip < $total % $core_chains ? 1 : 0)}]
  stitch $chain [snake [lrange $core_flops $start [expr {$start + $length - 1}]]]
  puts "place: chain $chain holds $length core_clk flops"
  incr start $length
  incr strip
}
stitch $reg_chain [snake $reg_flops]
puts "place: chain $reg_chain holds [llength $reg_flops] reg_clk flops"

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Synthesis sized the high-fanout selects and enables by fan-out alone, so their nets are buffered and sized again
# for slack once the cells have places.
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
