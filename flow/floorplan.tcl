# OUTLINE
set core_width 258.0
set core_height 172.0

source flow/settings.tcl
set build $::env(BUILD)
read_kit_lefs
read_verilog $build/synth.v
link_design rau
read_sdc constraints/rau_func.sdc
set_kit_rc

# The die leaves a ring of 2.16 um (eight rows) round the core for the wires to the pins.
set core_margin 2.16
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACRO COLUMNS
# A group is the macros whose wrapper instance (the level above the macro) matches its pattern. It fills its
# columns bottom up, four macros a column, in the order of the numbers in the instance name.
# x and y are core coordinates of the lower left corner. MY puts the pins, which lie on the west edge, on the east.
#  group     master               column x (um)                   y (um)  orientation
set macro_columns {
  {u_cmpl*   fakeregfile_64x64   {12.00}                          0.00   {MY}}
  {u_record* fakeregfile_128x64  {100.00}                        12.00   {MY}}
  {u_anchor* fakeregfile_128x64  {123.64}                        12.00   {R0}}
  {u_queue*  fakeregfile_64x64   {135.00 150.64 161.00 176.64}    0.00   {MY R0 MY R0}}
  {u_btab*   fakeregfile_64x64   {186.00}                         0.00   {MY}}
}
set macros_per_column 4
set macro_halo 2.0
# The macro pins lie on M4 tracks when a macro's y is a whole number of M4 pitches, so each macro of a column
# starts on the first such y that leaves the wide-metal spacing of M4 (0.072 um) to the obstruction of the macro
# below it.
set pin_track_pitch 0.048
set macro_gap 0.072

proc name_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    append key [format %06d $number]
  }
  return $key
}

set block [ord::get_db_block]
set placed {}
foreach column $macro_columns {
  lassign $column group master_name xs y orientations
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set wrapper [lindex [split [$inst getName] .] end-1]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match $group $wrapper]} {
      lappend members [list [name_key [$inst getName]] [$inst getName] [$master getHeight]]
    }
  }
  set members [lsort -index 0 $members]
  set capacity [expr {$macros_per_column * [llength $xs]}]
  if {[llength $members] != $capacity} {
    error "floorplan: $group has [llength $members] macros of $master_name, its columns hold $capacity"
  }
  set position 0
  foreach member $members {
    lassign $member key name height
    set column_index [expr {$position / $macros_per_column}]
    if {$position % $macros_per_column == 0} {
      set y_row [expr {$core_margin + $y}]
    }
    set y_row [expr {ceil($y_row / $pin_track_pitch - 1e-6) * $pin_track_pitch}]
    set x [expr {$core_margin + [lindex $xs $column_index]}]
    place_macro -macro_name $name -location [list $x $y_row] -orientation [lindex $orientations $column_index] -exact
    set y_row [expr {$y_row + [ord::dbu_to_microns $height] + $macro_gap}]
    lappend placed $name
    incr position
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "floorplan: macro [$inst getName] is in no column"
  }
}
foreach name $placed {
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 2 um short of every macro, which keeps cells off the macro pins.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The 128x64 register file has its M4 supply pins 48 nm from its signal pins. A via dropped on a signal pin puts
# its M4 landing within spacing of them, so M5 is kept out along the pin edge of every macro, and the router
# reaches the pins on M4 from outside.
set pin_edge_keepout 0.3
set m5 [[ord::get_db_tech] findLayer M5]
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  set edge [expr {[[$block findInst $name] getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set reach [ord::microns_to_dbu $pin_edge_keepout]
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# PINS
# Pins sit on M4 and M5, on the edge of the interface that they belong to.
set_io_pin_constraint -pin_names [get_ports lsu_*] -region left:*
set_io_pin_constraint -pin_names [get_ports net_*] -region right:*
set_io_pin_constraint -pin_names [get_ports spm_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {csr_* scan_* core_clk reg_clk core_rst_n reg_rst_n}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
