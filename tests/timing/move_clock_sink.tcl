# Move one clock sink away from its driver

set database $::env(CLOCK_DB)
set moved $::env(CLOCK_MOVED_DB)
set distance $::env(CLOCK_MOVE_UM)
if {![file isfile $database]} {
  puts "move: $database is missing"
  exit 1
}

# Load the cells and the database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Pick the first register, by name, whose clock pin hangs on a buffered clock net
# Spare flops are tied off, so their nets are no clock nets.
set chosen {}
foreach pin [sta::sort_by_full_name [all_registers -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set chosen [list $iterm $candidate]
      break
    }
  }
  if {[llength $chosen]} {
    break
  }
}
if {![llength $chosen]} {
  puts "move: no register on a buffered clock net"
  exit 1
}
lassign $chosen sink driver
set net [$sink getNet]
set register [$sink getInst]

# Shift the register along x, towards the middle of the die, until its clock pin is the distance from the driver
lassign [$driver getAvgXY] found driver_x driver_y
lassign [$sink getAvgXY] found sink_x sink_y
set die [$block getDieArea]
set direction [expr {$driver_x < ([$die xMin] + [$die xMax]) / 2 ? 1 : -1}]
set target_x [expr {$driver_x + $direction * round($distance * $micron)}]
lassign [$register getLocation] x y
$register setLocation [expr {$x + $target_x - $sink_x}] $y
lassign [$sink getAvgXY] found sink_x sink_y
set spread [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($micron)}]
puts [format "move: %s moved to %.1f um from %s on net %s" [$register getName] $spread \
  [[$driver getInst] getName]/[[$driver getMTerm] getName] [$net getName]]
puts "move: net [$net getName]"

write_db $moved
puts "move: wrote $moved"
