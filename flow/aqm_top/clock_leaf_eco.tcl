# Clock ECO: registers on a clock trunk

# The tree builder can hang a register on a level net between two branch buffers,
# far from that net's driver. In the closing run g_group[2].u_pipe.slice_desc_data[79]
# sat 950 um from the buffer of clknet_6_57_0_clk_regs and saw 261 ps of clock slew at
# the typical corner, against sign-off's 150 ps. Move each register whose clock pin is
# over the limit onto the output of the nearest leaf buffer on the same net, which
# keeps it on the same clock and gate. Where every leaf buffer there is at the fanout
# limit of 8, give the register a leaf buffer of its own beside it. Then route the
# touched nets again.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty [string map {CORNER typ} $::env(CLOCK_ECO_BLOCK_LIBS)]
read_db $::env(CLOCK_ECO_DB)
read_spef $::env(CLOCK_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_ECO_SDC)
set_propagated_clock [all_clocks]
set limit [expr { $::env(CLOCK_ECO_SLEW_PS) / 1000.0 }]
set block [ord::get_db_block]

# Find each register clock pin over the limit
set moves {}
set new_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew <= $limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y

  # Take the nearest leaf clock buffer on the same net with room under the fanout limit of 8
  set best ""
  set leaf_master ""
  foreach other [$net getITerms] {
    set master [[[$other getInst] getMaster] getName]
    if { ![$other isInputSignal] || ![string match sg13g2_buf_* $master] } {
      continue
    }
    set leaf_master [[$other getInst] getMaster]
    set loads 0
    foreach load [[[[$other getInst] findITerm X] getNet] getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    if { $loads >= 8 } {
      continue
    }
    lassign [[$other getInst] getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best [$other getInst]
      set best_distance $distance
    }
  }
  if { $best == "" && $leaf_master == "" } {
    utl::error FLW 985 "[get_full_name $pin]: no clock buffer on [$net getName] to take as a leaf"
  }
  if { $best == "" } {
    set count [llength $new_leaves]
    set best [odb::dbInst_create $block $leaf_master clock_eco_leaf_$count]
    set leaf_net [odb::dbNet_create $block clock_eco_net_$count]
    $leaf_net setSigType CLOCK
    $best setLocation $x $y
    $best setPlacementStatus PLACED
    [$best findITerm A] connect $net
    [$best findITerm X] connect $leaf_net
    lappend new_leaves $best
    set best_distance 0
  } else {
    set leaf_net [[$best findITerm X] getNet]
  }
  puts [format "Clock ECO: %s at %.0f ps, from %s to %s (%s, %.1f um away)" [get_full_name $pin] \
    [expr { $slew * 1000.0 }] [$net getName] [$leaf_net getName] [$best getName] [expr { $best_distance / 1000.0 }]]
  lappend moves [list $iterm $net $leaf_net]
}
utl::info FLW 986 "Register clock pins over [expr { $::env(CLOCK_ECO_SLEW_PS) }] ps: [llength $moves]"

# Reconnect and route the touched nets again
if { [llength $moves] } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set touched [dict create]
  foreach move $moves {
    lassign $move iterm net leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    dict set touched [$net getName] $net
    dict set touched [$leaf_net getName] $leaf_net
  }

  # Legalize the new leaf buffers alone, every other cell held in place
  if { [llength $new_leaves] } {
    set held {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_leaves $inst] < 0 } {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(CLOCK_ECO_REPORTS)/clock_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(CLOCK_ECO_REPORTS)/clock_antennas.log
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
}
write_db $::env(CLOCK_ECO_OUT)
