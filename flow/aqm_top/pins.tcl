# Block pins at their release positions

# Place every signal pin where release 1.0 placed it, since the chip's wiring to the block
# depends on it. The pin placer then finds no pin left to place.
source $::env(TOP_FLOW_DIR)/pin_positions.tcl

# Stop on a port that has no frozen position
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { ![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 963 "[llength $unplaced] block pins have no release position: [lrange $unplaced 0 9]"
}
utl::info FLW 964 "All signal pins at their release 1.0 positions"
