# Reads the routed design with its extracted wires and fails where a clock pin's slew exceeds the limit, or where
# a register that a port path starts or ends at is clocked further from the mean register than the limit allows.
source flow/settings.tcl
set slew_limit 60.0        ;# ps, at the slow corner, which bounds the typical one
set port_limit 30.0        ;# ps from the mean arrival, at each corner
read_kit_lefs
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc constraints/rau_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
report_worst_slack -max

# CLOCK PIN SLEW
set failed 0
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_slew > $slew_limit} {
  puts [format "FAIL  clock pin slew: %.1f ps at %s (at most %.0f)" $worst_slew $worst_pin $slew_limit]
  set failed 1
} else {
  puts [format "pass  clock pin slew: %.1f ps at %s (at most %.0f)" $worst_slew $worst_pin $slew_limit]
}

# REGISTERS ON PORT PATHS
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk reg_clk}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set inst [get_property $pin full_name]
  dict set port_registers [file dirname $inst] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [file dirname [get_property $pin full_name]] 1
}
# The slow corner is read from the late arrivals and the fast corner from the early ones, each against the mean of
# every register of the clock read the same way.
foreach clock {core_clk reg_clk} {
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival]} {
        dict set arrivals [file dirname [get_full_name $pin]] $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set worst 0.0
    set worst_name ""
    set count 0
    set over 0
    dict for {name arrival} $arrivals {
      if {![dict exists $port_registers $name]} continue
      incr count
      set gap [expr {$arrival - $mean}]
      if {abs($gap) > $port_limit} {
        incr over
      }
      if {abs($gap) > abs($worst)} {
        set worst $gap
        set worst_name $name
      }
    }
    set line [format "%s, %s corner: %d port registers, %d beyond the limit, furthest %+.1f ps from the mean %.1f ps (%s; at most %.0f)" \
      $clock $corner $count $over $worst $mean $worst_name $port_limit]
    if {$count == 0} {
      puts "FAIL  port registers of $line: none found"
      set failed 1
    } elseif {$over > 0} {
      puts "FAIL  port registers of $line"
      set failed 1
    } else {
      puts "pass  port registers of $line"
    }
  }
}
if {$failed} {
  puts "check_clocks: FAIL"
  exit 1
}
puts "check_clocks: PASS"
