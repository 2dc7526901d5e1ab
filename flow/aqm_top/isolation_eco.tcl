# Isolation ECO: no buffer between a switched slice and its clamps

# The flow holds the nets from slices 2 and 3 to their clamps against repair only
# after global placement, and the timing-driven global placement of Top route 3 had
# already kept a buffer on one of them (place6458 on u_slice2/cfg_ack). Such a buffer
# sits on the always-on supply with a floating input while VDD_SW is off. Remove every
# buffer that a switched slice output drives, and route the joined net again.
foreach corner_lib [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [string map {CORNER slow} $::env(ISO_BLOCK_LIBS)]] {
  read_liberty $corner_lib
}
read_db $::env(ISO_DB)
set block [ord::get_db_block]

# Buffers on the outputs of the switched slices
set buffers {}
set nets {}
set pins {}
foreach name {u_slice2 u_slice3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getSigType] != "SIGNAL" || ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set cell [[$load getInst] getMaster]
      if { [$load isInputSignal] && [string match sg13g2_buf_* [$cell getName]] } {
        lappend buffers [[$load getInst] getName]
        lappend nets $net
        lappend pins [list $name [[$iterm getMTerm] getName]]
      }
    }
  }
}
utl::info FLW 997 "Buffers on switched slice outputs: [llength $buffers] ([join $buffers {, }])"

if { [llength $buffers] } {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach net $nets {
    $net setDoNotTouch 0
  }
  remove_buffers {*}$buffers

  # Route each joined net anew
  foreach pin $pins {
    lassign $pin name terminal
    set net [[[$block findInst $name] findITerm $terminal] getNet]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] } {
        utl::error FLW 998 "a buffer is still on [$net getName]"
      }
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 999 "Routing $name/$terminal again on [$net getName]"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ISO_REPORTS)/isolation_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  # the joined net meets the clamp gate with no buffer between, so antennas are repaired as in the timing ECO
  source [file join [file dirname [file normalize [info script]]] .. common antenna_gates.tcl]
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    if {$round < 2} {
      repair_antennas
    } else {
      add_gate_diodes [violating_gates $::env(ISO_REPORTS)/isolation_antennas_round$round.log]
    }
    detailed_route -output_drc $::env(ISO_REPORTS)/isolation_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $::env(ISO_REPORTS)/isolation_antennas.log

  # Hold the joined nets again, once their antenna diodes are in
  foreach pin $pins {
    lassign $pin name terminal
    [[[$block findInst $name] findITerm $terminal] getNet] setDoNotTouch 1
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
}
write_db $::env(ISO_OUT)
