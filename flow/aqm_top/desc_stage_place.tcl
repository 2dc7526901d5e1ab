# Descriptor stages of the west channel

# The descriptors of groups 0 and 1 enter at the west pins and pass two stages in the 40 um channel
# before they reach the west edge of slices 0 and 1. In the first block run on the 1.2 RTL the
# global placer pulled a quarter of each stage into the spine corner, up to 124 um east of the
# channel and below the lowest pin, and the nets from there to the slice pins, 300 um north or
# south, overflowed global routing in the channel and over the slices (1,191 overflows). So take
# each register of these stages that lies outside the channel back into it, a first-stage
# register beside its block pin and a register that drives a slice pin beside that pin, and let
# detailed placement legalize them. Moving every one of them instead left 37 that detailed
# placement could not fit, since two of these 16.8 um registers fill a row of the channel.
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

# Move a register that does not lie wholly in the channel, and count it
proc desc_stage_move {inst x y} {
  global desc_stage_found desc_stage_moved desc_stage_farthest
  incr desc_stage_found
  set box [$inst getBBox]
  if {[$box xMax] <= $::desc_stage_channel_right} {
    return
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr desc_stage_moved
  set desc_stage_farthest [expr { max($desc_stage_farthest, abs($old_x - $x) + abs($old_y - $y)) }]
}

# First stage beside each descriptor pin of groups 0 and 1
set ::desc_stage_channel_right $channel_right
set ::desc_stage_found 0
set ::desc_stage_moved 0
set ::desc_stage_farthest 0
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
  desc_stage_move $register $pin_side_x [expr { ([$box yMin] + [$box yMax]) / 2 }]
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
    desc_stage_move $register $x [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
if {$::desc_stage_found < 2 * 2 * 129} {
  utl::error FLW 861 "only $::desc_stage_found descriptor stage registers found, not [expr {2 * 2 * 129}]"
}
utl::info FLW 860 [format "Descriptor stage registers outside the west channel placed beside their pins: %d of %d, the farthest moved %.1f um" \
  $::desc_stage_moved $::desc_stage_found [expr { $::desc_stage_farthest / double($dbu) }]]
