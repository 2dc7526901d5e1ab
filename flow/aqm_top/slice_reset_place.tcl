# Slice reset placement

# Place each slice's reset synchronizer, its output gate and its branch buffer in a row 12 um
# outside the slice's rst_n pin, beyond the 6 um keep-out. Detailed placement legalizes them.
# With ::slice_reset_flops_only set, as before the scan chains are stitched, only the two flops
# go to their places: the output gate and the branch buffer do not exist yet.
set block [ord::get_db_block]
set flops_only [expr { [info exists ::slice_reset_flops_only] && $::slice_reset_flops_only }]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr { round(12.0 * $dbu) }]
set step [expr { round(4.0 * $dbu) }]

foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set pin [$slice findITerm rst_n]
  set cells {}
  if { !$flops_only } {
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
    lappend cells $driver
  }

  # Collect the two flops by their RTL names, which the database keeps with escaped brackets
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string first "g_slice_reset\[$index\].u_reset.stage" $name] == 0 && [string match {*$_DFF_*_} $name] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] != 2 } {
    utl::error FLW 816 "the synchronizer of u_slice$index has [llength $flops] flops, not 2"
  }
  lappend cells {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  if { !$flops_only } {
    lappend cells $branch
  }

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
  utl::info FLW 819 "u_slice$index reset: [lmap inst $cells {$inst getName}] placed from ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"

  # Place the row
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + $step }]
  }
}
