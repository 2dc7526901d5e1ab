# Slice placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# Find the slices by their master
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "aqm_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 902 "expected 4 aqm_slice instances, found [llength $slices]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

# Slice corners on the site grid
set west_x [expr { ceil($::env(TOP_WEST_CHANNEL) / 0.48) * 0.48 }]
set east_x [expr { floor(($die_width - $::env(TOP_EAST_STRIP) - $slice_width) / 0.48) * 0.48 }]
set south_y [expr { ceil($::env(TOP_EDGE_CHANNEL) / 3.78) * 3.78 }]
set north_y [expr { floor(($die_height - $::env(TOP_EDGE_CHANNEL) - $slice_height) / 3.78) * 3.78 }]

# Place slices 0 and 1 west, 2 and 3 east, with the south rows mirrored so that every south gap faces the spine
set layout {
  u_slice0 west north R0
  u_slice1 west south MX
  u_slice2 east north R0
  u_slice3 east south MX
}
foreach {name side row orient} $layout {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 903 "slice $name not found"
  }
  set x [set ${side}_x]
  set y [set ${row}_y]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts "Placed $name $orient at [format %.2f $x] [format %.2f $y]"
}

# Report the channels that result
set spine [expr { $north_y - $south_y - $slice_height }]
set column [expr { $east_x - $west_x - $slice_width }]
puts "Spine [format %.2f $spine] um, centre column [format %.2f $column] um"

# Keep the spine and column logic off the slice edges that face them
source $::env(TOP_FLOW_DIR)/slice_keepout.tcl
