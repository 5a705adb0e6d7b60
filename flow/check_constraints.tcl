# Reads the routed design in one mode and fails on any gap that the timer's setup check finds: inputs or outputs
# without a delay, unclocked or doubly clocked registers, untimed endpoints, loops and loose generated clocks.
source flow/settings.tcl
set mode $::env(MODE)
set report $::env(REPORT)
read_kit_lefs
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
check_setup -verbose > $report
set block [ord::get_db_block]

# ACCEPTED GAPS
# The resets are asynchronous and bounded by set_max_delay, which the timer's check does not count as a delay.
# Input bits that drive no cell (reserved flit and register bits) show as untimed endpoints and time nothing.
proc accepted {section name} {
  global block
  if {[string match "*missing set_input_delay*" $section] && $name in {core_rst_n reg_rst_n}} {
    return "asynchronous reset, bounded by set_max_delay"
  }
  if {[string match "*unconstrained endpoints*" $section]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      return "input that drives no cell"
    }
  }
  return ""
}

set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set section ""
set gaps 0
set notes {}
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {![string match "  *" $line]} {
    set section $line
    if {![regexp {^Warning: There (is|are) [0-9]+ } $line]} {
      puts "gap   $mode: unread line of the report: $line"
      incr gaps
    }
    continue
  }
  set name [string trim $line]
  set reason [accepted $section $name]
  if {$reason eq ""} {
    puts "gap   $mode: $section $name"
    incr gaps
  } else {
    dict lappend notes $reason $name
  }
}
dict for {reason names} $notes {
  puts "note  $mode: [llength $names] accepted ($reason): [lrange $names 0 5][expr {[llength $names] > 6 ? " ..." : ""}]"
}
if {$gaps > 0} {
  puts "check_constraints: FAIL in $mode mode, $gaps gaps, see $report"
  exit 1
}
puts "check_constraints: PASS in $mode mode"
