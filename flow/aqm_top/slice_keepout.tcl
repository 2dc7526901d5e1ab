# Placement keep-out beside the slice edges that face the spine and the centre column

# Without it, the spine and column logic abutted the slices. In Top route 2 detailed
# routing kept 55 spacing and short violations on Metal2 to Metal5, all within 10 um
# of the two slice corners where the west half of the spine meets the column and its
# wires turn, until a stubborn-tiles pass; each later antenna round met them again.
# The 40 um west channel and east strip keep their full width for the descriptor
# stages and the verdict clamps.
set keepout 6.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr { round($keepout * $dbu) }]

# Each slice keeps a band along the edge that faces the spine (south for the north row, north for the south row)
# and along the edge that faces the column (east for the west half, west for the east half), corner included
set column_x0 [[[$block findInst u_slice0] getBBox] xMax]
set spine_y0 [[[$block findInst u_slice1] getBBox] yMax]
set count 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set north [expr { $y0 > $spine_y0 }]
  set west [expr { $x1 <= $column_x0 }]
  if { $north } {
    odb::dbBlockage_create $block $x0 [expr { $y0 - $band }] $x1 $y0
    set corner_y0 [expr { $y0 - $band }]
    set corner_y1 $y1
  } else {
    odb::dbBlockage_create $block $x0 $y1 $x1 [expr { $y1 + $band }]
    set corner_y0 $y0
    set corner_y1 [expr { $y1 + $band }]
  }
  if { $west } {
    odb::dbBlockage_create $block $x1 $corner_y0 [expr { $x1 + $band }] $corner_y1
  } else {
    odb::dbBlockage_create $block [expr { $x0 - $band }] $corner_y0 $x0 $corner_y1
  }
  incr count 2
}
utl::info FLW 981 "Placement keep-outs of $keepout um beside the slices: $count"
