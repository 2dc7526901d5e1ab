# Slice pin sides

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOORPLAN_TARGETS)
set halo [dict get $floorplan_targets macro_halo_um]

# Find the logic band and the south gap from the placed macros
set band_low [$core yMin]
set band_high [$core yMax]
set gap_low [$core xMin]
set gap_high [$core xMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
    if {[$box xMin] == [$core xMin]} {
      set gap_low [expr {max($gap_low, [$box xMax])}]
    } else {
      set gap_high [expr {min($gap_high, [$box xMin])}]
    }
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# Keep pins, whose shapes overhang their track, 1 um clear of the macro halos
set clearance [expr {round(($halo + 1.0) * $dbu)}]
set band_low [expr {($band_low + $clearance) / double($dbu)}]
set band_high [expr {($band_high - $clearance) / double($dbu)}]
set gap_low [expr {($gap_low + $clearance) / double($dbu)}]
set gap_high [expr {($gap_high - $clearance) / double($dbu)}]
utl::info FLW 930 "Logic band $band_low to $band_high um, south gap $gap_low to $gap_high um"

proc slice_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Descriptors enter on the west, verdicts and reports use the east
set sides [dict get $floorplan_targets pin_sides]
set west_pins [slice_ports $block [dict get $sides west]]
set east_pins [slice_ports $block [dict get $sides east]]
set south_pins [slice_ports $block [dict get $sides south]]

set placed_count [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_pins]}]
set signal_count [llength [slice_ports $block *]]
if {$placed_count != $signal_count} {
  utl::error FLW 931 "Pin sides cover $placed_count of $signal_count signal ports"
}

set_io_pin_constraint -pin_names $east_pins -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap_low-$gap_high

# West pins in the order of the block's descriptor pins
# The block pins stay at their release 1.0 positions (flow/aqm_top/pin_positions.tcl), and the
# 40 um west channel of the block joins each of them to the same bit at the west edge of slice 0
# (R0) and of slice 1 (MX). The pin placer's own order crossed 35% of the pairs of nets there in
# the first block run on the 1.2 RTL, and global routing overflowed in the channel. So place
# the west pins evenly over the logic band in the order of group 0's block pins. Group 1's pins
# mirror them about the spine but for 103 of the 8,256 pairs.
set block_pins {}
set positions [open $::env(SLICE_BLOCK_PINS)]
while {[gets $positions line] >= 0} {
  if {[regexp {^place_pin -pin_name \{desc0_(\S+)\} -layer \S+ -location \{\S+ (\S+)\}} $line -> field y]} {
    lappend block_pins [list desc_$field $y]
  }
}
close $positions
if {[llength $block_pins] != [llength $west_pins]} {
  utl::error FLW 933 "[llength $block_pins] descriptor pins of group 0 in $::env(SLICE_BLOCK_PINS), [llength $west_pins] west pins"
}
set track 0.42
set step [expr {floor(($band_high - $band_low) / ([llength $block_pins] - 1) / $track) * $track}]
set first [expr {ceil($band_low / $track) * $track}]
set rank 0
foreach entry [lsort -real -index 1 $block_pins] {
  set name [lindex $entry 0]
  if {$name ni $west_pins} {
    utl::error FLW 934 "$name of the block's descriptor pins is not a west pin of the slice"
  }
  place_pin -pin_name $name -layer Metal3 -location [list 0.360 [format %.3f [expr {$first + $rank * $step}]]] -pin_size {0.720 0.200}
  incr rank
}
utl::info FLW 932 [format "West pins: %d in the order of the block's descriptor pins, %.2f um apart from %.2f um" \
  $rank $step $first]
