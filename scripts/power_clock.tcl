# Clock share of the power run: the run's activity with every data pin held still, so what toggles is the clock
# network alone. Inputs come from the environment: POWER_RUN (sign-off's power folder of one layout), UNITS (the
# instance and unit map of make units) and OUT (the per-instance table to write).

# INPUTS
set run $::env(POWER_RUN)
set script [open $run/power/power.tcl]
set text [read $script]
close $script
foreach name {libs odb spef annotate} {
  if {![regexp "set ::so::$name (\[^\n\]+)" $text -> value]} { error "power_clock: no $name in $run/power/power.tcl" }
  set input($name) [lindex [eval list $value] 0]
}
regexp {set ::so::libs \[list ([^]]+)\]} $text -> libs
foreach lib [eval list $libs] { read_liberty $lib }
read_db $input(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $input(spef)] 1]
read_spef $input(spef)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $input(annotate)

# CLOCK NETWORK
# Tree buffers and inverters keep every pin, clock gates their clock pins, registers and register files only their
# clock pins. Everything else, gate enables included, is held at zero activity.
set unit_of {}
set units [open $::env(UNITS)]
while {[gets $units line] >= 0} {
  set space [string first " " $line]
  dict set unit_of [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $units
set held 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set tree [expr {[dict exists $unit_of $name] && [dict get $unit_of $name] eq "clock tree"}]
  if {[string match macro_clock* $name]} { set tree 1 }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [get_property $pin lib_pin_name]
    if {$tree} continue
    if {[string match ICG* $cell] && $port in {CLK GCLK}} continue
    if {$port in {CLK rclk wclk}} continue
    sta::set_power_pin_activity $pin 0 0
    incr held
  }
}
puts "power_clock: $held pins held still"

# TABLE
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
