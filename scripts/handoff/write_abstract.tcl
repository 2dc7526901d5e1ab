# Block abstract for the chip

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
puts "handoff: writing the abstract of [[ord::get_db_block] getName]"

# Cover every layer that the block uses, as the slice abstract does
write_abstract_lef -bloat_occupied_layers $out
if {![file size $out]} {
  puts "handoff: $out is empty"
  exit 1
}
puts "handoff: wrote $out"
