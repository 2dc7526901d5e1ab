# Slice reset placement

# Place each slice's reset synchronizer, its output gate and its branch buffer in a row 12 um
# outside the slice's rst_n pin, beyond the 6 um keep-out. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr { round(12.0 * $dbu) }]
set step [expr { round(4.0 * $dbu) }]

foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set pin [$slice findITerm rst_n]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set branch [$block findInst slice_reset_branch$index]
  if { $driver eq "" || $branch == "NULL" } {
    utl::error FLW 818 "the reset net of u_slice$index was not set up before global placement"
  }

  # Collect the two flops by their RTL names, which the database keeps with escaped brackets
  set cells [list $driver]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string first "g_slice_reset\[$index\].u_reset.stage" $name] == 0 && [string match {*$_DFF_*_} $name] } {
      lappend cells $inst
    }
  }
  if { [llength $cells] != 3 } {
    utl::error FLW 816 "the synchronizer of u_slice$index has [expr { [llength $cells] - 1 }] flops, not 2"
  }
  lappend cells $branch

  # Find the slice edge that holds the pin
  set box [$slice getBBox]
  lassign [$pin getAvgXY] found x pin_y
  if { abs($pin_y - [$box yMin]) < $step } {
    set y [expr { [$box yMin] - $offset }]
  } elseif { abs($pin_y - [$box yMax]) < $step } {
    set y [expr { [$box yMax] + $offset }]
  } else {
    utl::error FLW 817 "u_slice$index/rst_n is not on a north or south edge"
  }
  utl::info FLW 819 "u_slice$index reset: [$driver getName] and its flops placed at ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"

  # Place the row
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + $step }]
  }
}
