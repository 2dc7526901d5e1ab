# Netlists of one level

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set stem $::env(HANDOFF_OUT)
puts "handoff: writing the netlists of [$block getName]"

# Find the cells without a signal pin (fill and decoupling)
set physical {}
foreach master [lsort -unique [lmap instance [$block getInsts] { $instance getMaster }]] {
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "handoff: left out of the logical netlist: [lsort $physical]"

# Write the logical netlist, and the one with supply pins and every cell for LVS
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd $stem.pg.v
foreach file [list $stem.v $stem.pg.v] {
  if {![file size $file]} {
    puts "handoff: $file is empty"
    exit 1
  }
}
puts "handoff: wrote $stem.v and $stem.pg.v"
