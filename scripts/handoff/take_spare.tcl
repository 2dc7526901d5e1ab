# Bad input for the spare map: a copy with one more spare flop taken

source [file join [file dirname [file normalize [info script]]] spare_state.tcl]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Pick the first free spare flop
set tie_nets [spare_tie_nets $block]
set spare ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_*_dfrbp [$inst getName]] && [lindex [spare_state $inst $tie_nets] 0] eq "free"} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  utl::error FLW 990 "No free spare flop in [$block getName]"
}

# Move its pins from the tie net onto the clock, the reset and a new output net.
# The tie net is dont_touch, which OpenROAD would refuse to disconnect a pin from.
foreach {pin port} {CLK clk RESET_B rst_n D scan_en} {
  set iterm [$spare findITerm $pin]
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    utl::error FLW 991 "No net $port in [$block getName]"
  }
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
[$spare findITerm Q] connect [odb::dbNet_create $block taken_spare_q]
puts "take_spare: [$spare getName] takes clk, rst_n and scan_en and drives taken_spare_q"
write_db $::env(SPARE_TAKEN_DB)
