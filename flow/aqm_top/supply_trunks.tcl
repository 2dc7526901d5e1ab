# TopMetal1 supply trunks

# The edge taps feed the spine and the slices' TopMetal2 straps through TopMetal1 alone, since
# TopMetal2 runs east-west. The trunks carry that current north-south in the centre column and
# the two strips. They join TopMetal2 only and have no stacks down to Metal1, so that they close
# TopMetal1 tracks but leave Metal2 to Metal5 free for routing.
global trunk_width trunk_gap strip_trunk_width
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]

proc trunk_um { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Find the TopMetal2 straps of a net
proc trunk_straps { net_name } {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2" } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Make a TopVia2 array that fills a crossing of the given size
proc trunk_via { width height } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "trunk_via_${width}_${height}"
  set via [$block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set cut_size [trunk_um 0.9]
  set cut_space [trunk_um 1.06]
  set enclosure [trunk_um 0.5]
  set columns [expr { ($width - 2 * $enclosure + $cut_space) / ($cut_size + $cut_space) }]
  set rows [expr { ($height - 2 * $enclosure + $cut_space) / ($cut_size + $cut_space) }]
  set array_width [expr { $columns * $cut_size + ($columns - 1) * $cut_space }]
  set array_height [expr { $rows * $cut_size + ($rows - 1) * $cut_space }]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_space
  $params setYCutSpacing $cut_space
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure [expr { ($width - $array_width) / 2 }]
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure [expr { ($height - $array_height) / 2 }]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Lay one trunk from the lowest to the highest strap of its net, with a via at each crossing
proc add_trunk { net_name x0 width } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set x0 [trunk_um $x0]
  set x1 [expr { $x0 + [trunk_um $width] }]
  set crossings {}
  foreach box [trunk_straps $net_name] {
    if { [lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 } {
      lappend crossings $box
    }
  }
  if { [llength $crossings] < 2 } {
    utl::error FLW 970 "$net_name trunk at [expr { $x0 / 1000.0 }] um crosses [llength $crossings] straps"
  }
  set y0 [tcl::mathfunc::min {*}[lmap box $crossings { lindex $box 1 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $crossings { lindex $box 3 }]]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1 STRIPE
  foreach box $crossings {
    lassign $box - strap_y0 - strap_y1
    set via [trunk_via [expr { $x1 - $x0 }] [expr { $strap_y1 - $strap_y0 }]]
    odb::dbSBox_create $swire $via [expr { ($x0 + $x1) / 2 }] [expr { ($strap_y0 + $strap_y1) / 2 }] STRIPE
  }
  utl::info FLW 971 "$net_name trunk [format %.2f [expr { $x0 / 1000.0 }]] to [format %.2f [expr { $x1 / 1000.0 }]] um, [llength $crossings] vias"
}

# Check that a new trunk keeps clear of every TopMetal1 supply shape already there
proc trunk_clear { x0 width } {
  set block [ord::get_db_block]
  set low [trunk_um [expr { $x0 - 2.0 }]]
  set high [trunk_um [expr { $x0 + $width + 2.0 }]]
  foreach net_name {VDD VSS VDD_SW} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1" && [$box xMax] > $low && [$box xMin] < $high } {
          utl::error FLW 972 "trunk at $x0 um meets a $net_name TopMetal1 strap at [expr { [$box xMin] / 1000.0 }] um"
        }
      }
    }
  }
}

# Centre column: two trunks per net in the gap between the two strap pairs
set column_x0 [expr { [[[$block findInst u_slice0] getBBox] xMax] / double($dbu) }]
set column_x1 [expr { [[[$block findInst u_slice2] getBBox] xMin] / double($dbu) }]
set column_width [expr { $column_x1 - $column_x0 }]
set trunk_span [expr { 4 * $trunk_width + 3 * $trunk_gap }]
set x [expr { round(($column_x0 + $column_width / 2 - $trunk_span / 2) / 0.01) * 0.01 }]
set column_trunks {}
foreach net_name {VDD VSS VDD VSS} {
  lappend column_trunks $net_name $x $trunk_width
  set x [expr { $x + $trunk_width + $trunk_gap }]
}

# Centre column: the west strap pair of pdn.tcl, joined to TopMetal2 alone, so that no via stack to Metal1
# closes the lower layers beside u_slice0 and u_slice1
global column_west_pair_x column_pair_width column_pair_gap
set x [expr { round($column_west_pair_x / 0.01) * 0.01 }]
lappend column_trunks VDD $x $column_pair_width VSS [expr { $x + $column_pair_width + $column_pair_gap }] $column_pair_width

# Strips: one trunk per net on the side away from the slice
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set strip_trunks [list \
  VDD 3.0 $strip_trunk_width \
  VSS [expr { 3.0 + $strip_trunk_width + $trunk_gap }] $strip_trunk_width \
  VSS [expr { $die_width - 3.0 - $strip_trunk_width }] $strip_trunk_width \
  VDD [expr { $die_width - 3.0 - 2 * $strip_trunk_width - $trunk_gap }] $strip_trunk_width]

foreach {net_name x0 width} [concat $column_trunks $strip_trunks] {
  trunk_clear $x0 $width
}
foreach {net_name x0 width} [concat $column_trunks $strip_trunks] {
  add_trunk $net_name $x0 $width
}
