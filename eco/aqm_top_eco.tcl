# Release 1.2 functional ECO of the block

# The 1.1 sequencer sends upd_valid[g] only when slice_ok[g] holds, which also
# waits for the broadcast registers, so a broadcast write drops an update. After
# the patch, upd_valid[g]' = fire & slice_ready[g] & ~slice_held[g]. In the 1.1
# netlist each upd_valid[g] flop is fed by a nor2 of ~fire and the nand of the
# slice_ok terms. The patch gives that input the inverted ready of the slice:
# raw_ready[g] for slices 0 and 1, and the clamped ready for slices 2 and 3,
# which already holds ~slice_held[g].

read_db $::env(ECO_START)
source [file join [file dirname [file normalize [info script]]] spares.tcl]
source $::env(FASTROUTE_TCL)

# Follow a net back through buffers to its logic driver
proc eco_logic_driver {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

global_route -start_incremental

for {set group 0} {$group < 4} {incr group} {
  # Find the ready of the group as the sequencer must now read it
  set raw_ready [[[eco_inst u_slice$group] findITerm slice_ready] getNet]
  if {$group < 2} {
    set ready $raw_ready
  } else {
    set clamp [eco_inst "u_clamp$group.g_bit\\\[2\\\].u_and"]
    if {[[[$clamp findITerm A] getNet] getName] ne [$raw_ready getName]} {
      eco_fail "u_clamp$group bit 2 does not take the slice's ready"
    }
    set ready [[$clamp findITerm X] getNet]
  }

  # Find the nor2 before the flop and its slice_ok input
  set flop [eco_inst "u_update_seq.upd_valid\\\[$group\\\]\$_DFF_PN0_"]
  set gate [eco_logic_driver [[$flop findITerm D] getNet]]
  if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_nor2_1"} {
    eco_fail "upd_valid\[$group\] is not driven by a nor2_1"
  }
  set ok_pin ""
  foreach pin {A B} {
    set source [eco_logic_driver [[$gate findITerm $pin] getNet]]
    if {$source eq ""} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm getNet] eq $ready && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set ok_pin $pin
      }
    }
  }
  if {$ok_pin eq ""} {
    eco_fail "neither input of [$gate getName] comes from a nand of the ready of group $group"
  }
  puts "ECO: group $group: [$gate getName]/$ok_pin takes slice_ok, to be replaced by ~ready ([$ready getName])"

  # Invert the ready into that input, with the inverter beside the ready's driver
  # The slice pin has no diffusion in its abstract, so a long ready net broke the antenna
  # rule at the inverter's gate (raw_ready[1], 218.7 against 200 on Metal3) when the
  # inverter sat beside the nor2; placed at the source, the long net is the inverter's own.
  lassign [[$ready getFirstOutput] getAvgXY] found x y
  set inverter [eco_take inv [expr {$x / $::eco_dbu}] [expr {$y / $::eco_dbu}]]
  set live_n [eco_new_net eco_slice_live_n$group]
  eco_connect $inverter A $ready
  eco_connect $inverter Y $live_n
  eco_connect $gate $ok_pin $live_n
}

# Route the changed nets and check them
eco_route $::env(ECO_REPORTS)
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
global_connect
eco_summary
write_db $::env(ECO_OUT)
puts "ECO: wrote $::env(ECO_OUT)"
