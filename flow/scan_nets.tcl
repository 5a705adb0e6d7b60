proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc driver_of {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return $candidate }
  }
  return ""
}

# Registers in the fan-in of a pin, up to a few gates back.
proc fanin_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth < 0} { return {} }
  set driver [driver_of $net]
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return [list $inst] }
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend found {*}[fanin_registers $term [expr {$depth - 1}]] }
  }
  return $found
}

proc input_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

# The one register that a net feeds, through a few gates that feed nothing else, else empty.
proc single_load_register {net depth} {
  set loads [input_loads $net]
  if {[llength $loads] != 1 || $depth < 0} { return "" }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] isSequential]} { return $inst }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [single_load_register [$term getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}
