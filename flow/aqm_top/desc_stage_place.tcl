# Descriptor stages of the west channel

# The descriptors of groups 0 and 1 enter at the west pins and pass two stages in the 40 um channel
# before they reach the west edge of slices 0 and 1. In the first block run on the 1.2 RTL the
# global placer pulled a quarter of each stage into the spine corner, up to 124 um east of the
# channel and below the lowest pin, and the nets from there to the slice pins, 300 um north or
# south, overflowed global routing in the channel and over the slices (1,191 overflows). So put
# each first-stage register beside its block pin and each register that drives a slice pin
# beside that pin, and let detailed placement legalize them in the channel.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_right [expr { round($::env(TOP_WEST_CHANNEL) * $dbu) }]
set pin_side_x [expr { round(8.0 * $dbu) }]
set slice_side_gap [expr { round(12.0 * $dbu) }]

# Register whose input a net reaches through buffers alone
proc desc_stage_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
        return $inst
      }
      if {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Register that drives a net, through buffers alone
proc desc_stage_driver {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc desc_stage_move {inst x y} {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr { abs($old_x - $x) + abs($old_y - $y) }]
}

# First stage beside each descriptor pin of groups 0 and 1
set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {desc[01]_*} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] != 0} {
    continue
  }
  set register [desc_stage_register [$bterm getNet]]
  if {$register eq ""} {
    continue
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set farthest [expr { max($farthest, [desc_stage_move $register $pin_side_x $y]) }]
  incr moved
}

# Register that drives each west input pin of slices 0 and 1
foreach name {u_slice0 u_slice1} {
  set slice [$block findInst $name]
  set west [[$slice getBBox] xMin]
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || ![string match desc_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] != $west} {
      continue
    }
    set register [desc_stage_driver [$iterm getNet]]
    if {$register eq ""} {
      continue
    }
    set width [[$register getMaster] getWidth]
    set x [expr { min($channel_right, $west) - $slice_side_gap - $width }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set farthest [expr { max($farthest, [desc_stage_move $register $x $y]) }]
    incr moved
  }
}
if {$moved < 2 * 2 * 129} {
  utl::error FLW 861 "only $moved descriptor stage registers found in the west channel, not [expr {2 * 2 * 129}]"
}
utl::info FLW 860 [format "Descriptor stage registers placed beside their west pins: %d, the farthest moved %.1f um" \
  $moved [expr { $farthest / double($dbu) }]]
