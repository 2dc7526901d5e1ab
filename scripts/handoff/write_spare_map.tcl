# Spare map of one level

source [file join [file dirname [file normalize [info script]]] spare_state.tcl]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_map: reading [$block getName] from $::env(SPARE_DB)"

# Collect every spare and tie cell with its origin, state and nets
set tie_nets [spare_tie_nets $block]
set rows {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [concat [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] [spare_state $inst $tie_nets]]
}
if {![llength $rows]} {
  puts "spare_map: no spare cells in [$block getName]"
  exit 1
}

# Write the rows sorted by name
set stream [open $::env(SPARE_MAP) w]
puts $stream "name,cell,x_um,y_um,state,nets"
set taken 0
foreach row [lsort -index 0 $rows] {
  puts $stream [join $row ,]
  if {[lindex $row 4] eq "taken"} {
    incr taken
    puts "spare_map: [lindex $row 0] ([lindex $row 1]) is taken: [lindex $row 5]"
  }
}
close $stream
puts "spare_map: wrote [llength $rows] cells, $taken of them taken, to $::env(SPARE_MAP)"
