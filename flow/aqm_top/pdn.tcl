# aqm_top power grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# Supply nets
foreach {name type} {VDD POWER VSS GROUND VDD_SW POWER} {
  if { [$block findNet $name] == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

# Global connections, with the VDD pins of slices 2 and 3 on the switched supply
# The first rule that matches a pin wins, so the switched slices come first.
add_global_connection -net VDD_SW -inst_pattern {^u_slice[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Slices and channels by query
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "aqm_slice" } {
    lappend slices $inst
  }
}
set slice_patterns [lmap inst $slices { string cat ^ [$inst getName] $ }]
proc slice_box { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
}
lassign [slice_box u_slice0] west_x0 - west_x1
lassign [slice_box u_slice2] east_x0 - east_x1

# Standard cell grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 north-south straps, one pair in each 40 um strip, two pairs in the centre column and every 100 um across the spine
# The west pair of the column is laid by supply_trunks.tcl and joins TopMetal2 alone. With via stacks
# to Metal1 in every row, as here, it closed Metal2 to Metal5 over 16 um and left a 29 um lane beside
# u_slice0 and u_slice1, where about 60 descriptor nets of group 3 turn south into the column (and those
# of group 2 north). Detailed routing met its stubborn corner there, at the north-east corner of u_slice1:
# on the closing run's global route the first detailed route took 57 min with one iteration of 32 min,
# and with those stacks taken out 18.5 min and no such iteration. The column's rows draw from the east pair.
set tm1_width 6.0
set tm1_gap 4.0
set pair [expr { 2 * $tm1_width + $tm1_gap }]
set column_width [expr { $east_x0 - $west_x1 }]
set strap_x [list [expr { $west_x1 + 3 * $column_width / 4 - $pair / 2 }]]
global column_west_pair_x column_pair_width column_pair_gap
set column_west_pair_x [expr { $west_x1 + $column_width / 4 - $pair / 2 }]
set column_pair_width $tm1_width
set column_pair_gap $tm1_gap

# Keep the strip pairs narrow, because their via stacks to Metal1 close Metal2 and Metal4
# under them, and the west strip must route the descriptor stages of groups 0 and 1
set strip_width 2.5
set strip_gap 2.0
set strip_pair [expr { 2 * $strip_width + $strip_gap }]
# Each pair sits beside its slice, so that the outer side of the strip is free for the supply trunks
foreach x [list [expr { $west_x0 - $strip_pair - 4.0 }] [expr { $east_x1 + 9.0 }]] {
  add_pdn_stripe -grid top -layer TopMetal1 -width $strip_width -spacing $strip_gap -offset [format %.2f $x] \
    -pitch [expr { 2 * $strip_pair }] -number_of_straps 1 -nets {VDD VSS}
}
foreach {x0 x1} [list $west_x0 $west_x1 $east_x0 $east_x1] {
  set count [expr { int(($x1 - $x0) / 100.0) }]
  set step [expr { ($x1 - $x0) / $count }]
  for {set i 0} {$i < $count} {incr i} {
    lappend strap_x [expr { $x0 + ($i + 0.5) * $step - $pair / 2 }]
  }
}
foreach x $strap_x {
  add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_gap -offset [format %.2f $x] \
    -pitch [expr { 2 * $pair }] -number_of_straps 1 -nets {VDD VSS}
}

# TopMetal2 east-west straps, VSS and VDD every 100 um
# At 30 um the VDD and VSS straps keep 6 um from the 8 um VDD_SW straps that run midway between them
# over slices 2 and 3, which TM2.bR needs (5 um beside a line over 5 um wide for over 50 um).
set tm2_width 30.0
set tm2_switched_width 8.0
set tm2_pitch 100.0
set tm2_offset 4.0
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
  -spacing [expr { $tm2_pitch / 2 - $tm2_width }] -nets {VSS VDD}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Every slice joins the straps that cross its TopMetal1 pins of the same net
define_pdn_grid -macro -name slices -instances $slice_patterns -grid_over_pg_pins
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# TopMetal1 trunks, laid after the grid by supply_trunks.tcl
set trunk_width 10.0
set trunk_gap 2.0
set strip_trunk_width 8.0
