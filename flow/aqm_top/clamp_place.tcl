# Isolation clamp placement

# Place each clamp of slices 2 and 3 12 um outside its slice pin, beyond the 6 um keep-out, and
# let detailed placement legalize it. The net from a switched slice pin to its clamp is held from
# repair (isolation_nets.tcl), so the global placer's choice stood as routed: in Release run 2 it
# put u_clamp3.g_bit[52].u_and 1,302 um from u_slice3/verdict_valid, next to the register that
# the clamp feeds, and sign-off read 2.577 ns of slew at the clamp against 2.507 ns. The clamp's
# output net is repaired as any other.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr { round(12.0 * $dbu) }]
set placed 0
set farthest 0
foreach inst [$block getInsts] {
  if { ![string match u_clamp* [$inst getName]] } {
    continue
  }
  set driver ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    set source [$net getFirstOutput]
    if { $source != "NULL" && [[$source getInst] isBlock] } {
      set driver $source
    }
  }
  if { $driver eq "" } {
    continue
  }

  # Step out of the slice edge nearest to the pin
  set box [[$driver getInst] getBBox]
  lassign [$driver getAvgXY] found x y
  set edges [list \
    [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $offset }] $y] \
    [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $offset }] $y] \
    [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $offset }]] \
    [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $offset }]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] depth new_x new_y
  lassign [$inst getLocation] old_x old_y
  set farthest [expr { max($farthest, abs($old_x - $new_x) + abs($old_y - $new_y)) }]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr placed
}
if { !$placed } {
  utl::error FLW 846 "no isolation clamp is fed by a slice pin"
}
utl::info FLW 845 [format "Isolation clamps placed beside their slice pins: %d, the farthest moved %.1f um" \
  $placed [expr { $farthest / double($dbu) }]]
