# Supply taps on the manufacturing grid

# The taps stand at fixed fractions of the die width, which put the pin shapes of the
# taps at x = 635.169 and 3215.071 um off the kit's 5 nm drawing grid (the kit's DRC,
# topmetal2_pin_Offgrid, Top route 3). Move every supply pin shape to the nearest
# 10 nm, keeping its size. The TopMetal2 straps beneath are on the grid already.
read_db $::env(SNAP_DB)
set block [ord::get_db_block]
set grid 10
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set placement [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set dx [expr { round($x0 / double($grid)) * $grid - $x0 }]
      set dy [expr { round($y0 / double($grid)) * $grid - $y0 }]
      if { $dx != 0 || $dy != 0 } {
        incr moved
      }
      odb::dbBox_create $bpin $layer [expr { $x0 + $dx }] [expr { $y0 + $dy }] [expr { $x1 + $dx }] [expr { $y1 + $dy }]
    }
    $bpin setPlacementStatus $placement
  }
}
utl::info FLW 996 "Supply pin shapes moved onto the $grid nm grid: $moved"
write_db $::env(SNAP_OUT)
