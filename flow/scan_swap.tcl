source flow/settings.tcl
source flow/scan_nets.tcl
set build $::env(BUILD)
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Each plain flop takes the scan flop of the same drive and flavour. The reset synchronisers use flops with an
# asynchronous reset, which have no scan twin and stay as they are.
set scan_masters {}
foreach drive {1 2 3} {
  foreach flavour {L SL} {
    dict set scan_masters DFFHQNx${drive}_ASAP7_75t_$flavour SDFHx${drive}_ASAP7_75t_$flavour
  }
}

# SYNCHRONISER FIRST STAGES
# A flop that reads a register of another clock and feeds exactly one flop of its own clock, and nothing else, is
# the first stage of a synchroniser. It stays plain, so that no chain runs through it.
set first_stages {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_masters [[$inst getMaster] getName]]} continue
  set own_clock [clock_root [$inst findITerm CLK]]
  set foreign 0
  foreach source [fanin_registers [$inst findITerm D] 3] {
    set source_clock [$source findITerm CLK]
    if {$source_clock ne "NULL" && [clock_root $source_clock] ne $own_clock} { set foreign 1 }
  }
  if {!$foreign} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set next [single_load_register $output 2]
  if {$next ne "" && $next ne $inst && [$next findITerm CLK] ne "NULL" && [clock_root [$next findITerm CLK]] eq $own_clock} {
    lappend first_stages [$inst getName]
  }
}
puts "scan_swap: [llength $first_stages] synchroniser first stages stay plain: $first_stages"

# SWAP
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} continue
  set name [$inst getName]
  if {$name in $first_stages} continue
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master_name]] $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

write_db $build/3_scan.odb
