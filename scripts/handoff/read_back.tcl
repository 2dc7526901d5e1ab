# Hand-off views read back as chip integration reads them

set handoff $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
puts "read_back: $level at $corner in mode $mode"

# Read the abstracts over the kit's technology, cells and memories
foreach lef [concat $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_CELL_LEF) $::env(HANDOFF_MACRO_LEFS)] {
  read_lef $lef
}
if {[[ord::get_db] findMaster $level] ne "NULL"} {
  puts "read_back: $level is a master already"
  exit 1
}

# Link the netlist on the views of this corner
read_liberty $::env(HANDOFF_LIBS)/sg13g2_stdcell_$corner.lib
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $handoff/$level/$level.v
link_design $level

# Time it with its SPEF and the constraints as sign-off resolved them
read_spef $handoff/$level/${level}_$corner.spef
read_sdc $handoff/$level/${level}_${mode}_$corner.sdc
report_parasitic_annotation
puts [format "read_back: worst setup slack %.6f ns, hold %.6f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Read the level's own abstract and model last, since their cell has the name of the linked design
read_lef $handoff/$level/$level.lef
if {[[ord::get_db] findMaster $level] eq "NULL"} {
  puts "read_back: $handoff/$level/$level.lef has no macro $level"
  exit 1
}
read_liberty $handoff/$level/${level}_$corner.lib
puts "read_back: read $level.lef and ${level}_$corner.lib"
