# SCAN CHAINS IN CLOCK-TREE ORDER
# Each chain keeps its flops and its ports, but is stitched again in the order of the tree's leaves: flops that
# share a leaf net (a tree buffer or clock gate output) follow each other, so a link sees almost no skew and needs
# no hold buffer. Buffers that the old links held and that feed nothing else go.

proc scan_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list flop $inst] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Removes cells that drive nothing, back from a net, through buffers and inverters only.
proc scan_prune {net} {
  global block
  while {$net ne "NULL" && [llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_removed
    set net $input
  }
}

proc scan_leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Clock nets from the root to a leaf net, each with the arrival at its driver's output.
proc scan_clock_path {net} {
  global scan_clock_paths
  set name [$net getName]
  if {[info exists scan_clock_paths($name)]} { return $scan_clock_paths($name) }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set path [list [list $name 0.0]]
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set path [concat [scan_clock_path [$input getNet]] [list [list $name $arrival]]]
  }
  set scan_clock_paths($name) $path
  return $path
}

# Hold slack that a link between two leaf nets loses to skew and to the derates on the part of the tree that the
# two do not share.
proc scan_link_loss {from to} {
  set common 0.0
  foreach a $from b $to {
    if {[lindex $a 0] ne [lindex $b 0]} break
    set common [lindex $a 1]
  }
  set launch [lindex $from end 1]
  set capture [lindex $to end 1]
  expr {$capture - $launch + 0.05 * ($launch - $common + $capture - $common)}
}

# MEMBERS
set scan_chains {}
set scan_next {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set from [scan_predecessor $inst]
  if {$from eq ""} { error "scan_order: [$inst getName] has no scan predecessor" }
  lassign $from kind source
  if {$kind eq "port"} {
    dict set scan_chains $source $inst
  } else {
    dict set scan_next [$source getName] $inst
  }
}
set scan_removed 0
set scan_order_total 0
set scan_skew_price 8.0
set scan_length 0.0
dict for {port first} $scan_chains {
  regexp {\[(\d+)\]} $port -> chain
  set flops [list $first]
  while {[dict exists $scan_next [[lindex $flops end] getName]]} {
    lappend flops [dict get $scan_next [[lindex $flops end] getName]]
  }
  incr scan_order_total [llength $flops]

  # UNSTITCH
  set start [[$first findITerm SI] getNet]
  set old_nets {}
  foreach flop $flops {
    set term [$flop findITerm SI]
    lappend old_nets [$term getNet]
    $term disconnect
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_driver [driver_of [$out_port getNet]]
  if {$out_driver eq "" || [[$out_driver getInst] findITerm A] eq "NULL"} { error "scan_order: scan_out\[$chain\] has no port buffer" }
  set out_input [[$out_driver getInst] findITerm A]
  lappend old_nets [$out_input getNet]
  $out_input disconnect

  # LEAF GROUPS
  # The next group is the one nearest in wire (um) plus a price on each picosecond of hold slack that the link loses.
  set groups {}
  foreach flop $flops {
    dict lappend groups [scan_leaf $flop] $flop
  }
  set pending {}
  dict for {leaf members} $groups {
    set sx 0
    set sy 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $members]
    set clock_path [scan_clock_path [[[lindex $members 0] findITerm CLK] getNet]]
    lappend pending [list [expr {$sx / $count}] [expr {$sy / $count}] $clock_path $members]
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set here_x [$pin_box xMin]
  set here_y [$pin_box yMin]
  set here_path ""
  set path {}
  while {[llength $pending] > 0} {
    set best 0
    set best_cost ""
    for {set index 0} {$index < [llength $pending]} {incr index} {
      lassign [lindex $pending $index] x y clock_path
      set cost [expr {[ord::dbu_to_microns [expr {abs($x - $here_x) + abs($y - $here_y)}]]}]
      if {$here_path ne ""} {
        set cost [expr {$cost + $scan_skew_price * max(0.0, [scan_link_loss $here_path $clock_path])}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
    }
    set entry [lindex $pending $best]
    lappend path $entry
    set pending [lreplace $pending $best $best]
    lassign $entry here_x here_y here_path
  }

  # ORDER
  # Within a group the next flop is the nearest one left.
  set order {}
  set last ""
  foreach entry $path {
    set left [lindex $entry 3]
    while {[llength $left] > 0} {
      set best 0
      if {$last ne ""} {
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          set distance [scan_distance $last [lindex $left $index]]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
        }
      }
      set last [lindex $left $best]
      lappend order $last
      set left [lreplace $left $best $best]
    }
  }

  # STITCH
  set net $start
  set previous ""
  foreach flop $order {
    if {$previous ne ""} { set scan_length [expr {$scan_length + [ord::dbu_to_microns [scan_distance $previous $flop]]}] }
    set previous $flop
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  $out_input connect $net
  foreach old $old_nets {
    if {$old ne "NULL"} { scan_prune $old }
  }
  puts "scan_order: chain $chain restitched, [llength $order] flops in [dict size $groups] leaf groups"
}
puts [format "scan_order: %d flops in %d chains, %.0f um of links, %d link buffers removed" $scan_order_total \
  [dict size $scan_chains] $scan_length $scan_removed]
