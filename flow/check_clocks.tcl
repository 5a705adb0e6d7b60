# Reads the routed design with its extracted wires in one mode and fails where a pin of the clock tree has more slew
# than its limit at either corner, or where a register that a port path starts or ends at is clocked further from the
# mean register than the limit allows. Writes the tree's figures for each clock and gated branch to REPORT.
source flow/settings.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rau_func.sdc"}]
set slew_limit 60.0        ;# ps at the clock pins of registers, gates and macros, at both corners
set port_limit 30.0        ;# ps from the mean arrival, at each corner
read_kit_lefs
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
report_worst_slack -max
set failed 0

# The database keeps the escapes of the DEF's names, and the timer prints names without them.
proc plain {name} {
  string map {\\ ""} $name
}

proc verdict {good line} {
  global failed
  if {$good} {
    puts "pass  $line"
  } else {
    puts "FAIL  $line"
    set failed 1
  }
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
      verdict 0 "port registers of $line: none found"
    } else {
      verdict [expr {$over == 0}] "port registers of $line"
    }
  }
}

# CLOCK TREE
# The tree is walked from each clock port through buffers, inverters and clock gates. A clock gate starts a gated
# branch, named after the gate.
set block [ord::get_db_block]
set tree_pins {}
set sinks {}
set strays {}
proc walk {net clock branch} {
  global tree_pins sinks strays
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$iterm getMTerm]
    set name "[$inst getName]/[$pin getName]"
    if {![$iterm isInputSignal]} {
      lappend tree_pins [list $name $clock $branch driver]
      continue
    }
    if {[$master isBlock]} {
      lappend tree_pins [list $name $clock $branch clock_pin]
      lappend sinks [list $name $clock $branch macro]
    } elseif {[string match ICG* [$master getName]] && [$pin getName] eq "CLK"} {
      lappend tree_pins [list $name $clock $branch clock_pin]
      walk [[$inst findITerm GCLK] getNet] $clock [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$pin getName] eq "A"} {
      lappend tree_pins [list $name $clock $branch buffer]
      walk [[$inst findITerm Y] getNet] $clock $branch
    } elseif {[$master isSequential] && [$pin getName] eq "CLK"} {
      lappend tree_pins [list $name $clock $branch clock_pin]
      lappend sinks [list $name $clock $branch register]
    } else {
      lappend strays $name
    }
  }
}
foreach clock {core_clk reg_clk} {
  walk [[$block findBTerm $clock] getNet] $clock $clock
}
verdict [expr {[llength $strays] == 0}] "clock tree: [llength $tree_pins] pins, [llength $sinks] of them clock pins of registers and macros, [llength $strays] other loads[expr {[llength $strays] ? " ([lindex $strays 0])" : ""}]"

# Slew at every pin of the tree, the rising or falling one whichever is greater. The project's own limit holds at the clock pins
# of registers, gates and macros. The timer's limits, from the SDC's clock-path limit and the Liberty limits, hold at
# every pin.
set slews [open $::env(REPORT).slews w]
puts $slews "corner clock branch pin slew_ps"
set own_over {}
set unread {}
foreach corner {slow fast} {
  set scenes [list [sta::find_scene $corner]]
  set tree_worst($corner) {0.0 ""}
  foreach entry $tree_pins {
    lassign $entry name clock branch kind
    set vertex [lindex [sta::Pin_vertices [sta::find_pin $name]] end]
    set slew 0.0
    foreach transition {rise fall} {
      set value [sta::Vertex_slew_scenes_string $vertex $transition $scenes max 0 2]
      if {![string is double -strict $value]} {
        lappend unread "$name at $corner"
        set value 0.0
      }
      set slew [expr {max($slew, $value)}]
    }
    puts $slews "$corner $clock [plain $branch] [plain $name] $slew"
    if {$kind eq "clock_pin" && $slew > $slew_limit} {
      lappend own_over "[plain $name] $slew ps at $corner"
    }
    if {$slew > [lindex $tree_worst($corner) 0]} {
      set tree_worst($corner) [list $slew [plain $name]]
    }
    if {![info exists worst_clock($corner,$clock)] || $slew > $worst_clock($corner,$clock)} {
      set worst_clock($corner,$clock) $slew
    }
    if {$kind eq "clock_pin" && (![info exists worst_sink($corner,$clock)] || $slew > $worst_sink($corner,$clock))} {
      set worst_sink($corner,$clock) $slew
    }
  }
}
close $slews
verdict [expr {[llength $unread] == 0}] "clock tree slew read at every pin[expr {[llength $unread] ? ", not at [llength $unread] ([lindex $unread 0])" : ""}]"
foreach corner {slow fast} {
  lassign $tree_worst($corner) slew pin
  puts [format "clock tree slew, %s corner: worst %.1f ps at %s" $corner $slew $pin]
}

set limit_over {}
set tree_names {}
foreach entry $tree_pins {
  dict set tree_names [plain [lindex $entry 0]] 1
}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew]
        && [dict exists $tree_names $pin]} {
      lappend limit_over "$pin $slew ps over $limit at $corner"
    }
  }
}
verdict [expr {[llength $limit_over] == 0}] "clock tree slew within the SDC and Liberty limits: [llength $limit_over] pins over[expr {[llength $limit_over] ? " ([lindex $limit_over 0])" : ""}]"
verdict [expr {[llength $own_over] == 0}] "clock pin slew within $slew_limit ps: [llength $own_over] pins over[expr {[llength $own_over] ? " ([lindex $own_over 0])" : ""}]"

# SKEW AND INSERTION DELAY
# Read without the derates of the SDC, so that the slow corner is the late arrival and the fast corner the early one
# of the same nominal tree.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
set report [open $::env(REPORT) w]
set branches [open $::env(REPORT).branches w]
puts $report "mode $mode, constraints $sdc, parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "none"}], design $::env(DEF)"
puts $report "times in ps, without derates, the slow corner from late arrivals and the fast corner from early ones"
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set groups {}
  foreach sink $sinks {
    lassign $sink name clock branch kind
    set arrival [get_property [get_pins [list $name]] $property]
    if {![string is double -strict $arrival]} {
      verdict 0 "clock arrival at $name, $corner corner: none"
      continue
    }
    set group [expr {$kind eq "macro" ? "$clock macros" : ($branch eq $clock ? "$clock ungated" : "$clock gated [plain $branch]")}]
    dict lappend groups $group $arrival
    if {$kind eq "register"} {
      dict lappend groups "$clock registers" $arrival
    }
  }
  foreach clock {core_clk reg_clk} {
    set gated_skew 0.0
    set gated_count 0
    dict for {group arrivals} $groups {
      if {![string match "$clock gated *" $group]} continue
      incr gated_count
      set gated_skew [expr {max($gated_skew, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    }
    foreach group [list "$clock registers" "$clock ungated" "$clock macros"] {
      if {![dict exists $groups $group]} continue
      set arrivals [dict get $groups $group]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%s %s %s: %d pins, insertion %.1f %.1f, skew %.1f" $mode $corner $group [llength $arrivals] \
        $early $late [expr {$late - $early}]]
    }
    if {$gated_count} {
      puts $report [format "%s %s %s gated branches: %d, worst skew within a branch %.1f" $mode $corner $clock \
        $gated_count $gated_skew]
    }
    puts $report [format "%s %s %s slew: worst %.1f in the tree, %.1f at clock pins" $mode $corner $clock \
      $worst_clock($corner,$clock) $worst_sink($corner,$clock)]
  }
  dict for {group arrivals} $groups {
    if {![string match "* gated *" $group]} continue
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts $branches [format "%s %s %s: %d pins, insertion %.1f %.1f, skew %.1f" $mode $corner $group [llength $arrivals] \
      $early $late [expr {$late - $early}]]
  }
}
close $report
close $branches
puts "clock tree figures written to $::env(REPORT), each gated branch to $::env(REPORT).branches, every pin's slew to $::env(REPORT).slews"

if {$failed} {
  puts "check_clocks: FAIL"
  exit 1
}
puts "check_clocks: PASS"
