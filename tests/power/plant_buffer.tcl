# Bad input for the power-intent check: a buffer before a clamp

read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set slice [$block findInst u_slice2]
if { $slice == "NULL" } {
  utl::error FLW 980 "u_slice2 not found"
}
set source [$slice findITerm cfg_ack]
set net [$source getNet]
if { $net == "NULL" } {
  utl::error FLW 981 "u_slice2/cfg_ack is not connected"
}

# Move every load of the net behind a new always-on buffer
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] planted_buffer]
set buffered [odb::dbNet_create $block planted_net]
set moved 0
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] != $slice } {
    $iterm disconnect
    $iterm connect $buffered
    incr moved
  }
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
[$buffer findITerm VDD] connect [$block findNet VDD]
[$buffer findITerm VSS] connect [$block findNet VSS]
puts "plant: buffer on u_slice2/cfg_ack ahead of $moved loads"
write_db $::env(PLANT_OUT)
