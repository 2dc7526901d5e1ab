# Block ECO round 2: clock slew and capacitance on the sign-off extraction

# Round 2 mends what the sign-off timing of round 1 still finds. In the closing run the
# tree builder had hung g_group[2].u_pipe.slice_desc_data[79] on clknet_6_57_0_clk_regs,
# 950 um from that net's buffer, where it saw 262 ps of clock slew at the typical corner
# against sign-off's 150 ps, and the driver place6349 carried 332 fF against 300 fF at the
# slow corner. Each register clock pin over the limit moves behind the nearest leaf buffer
# of the same net with room under the fanout limit of 8, which keeps it on the same clock
# and gate, or behind a new leaf buffer beside it where none has room. Each driver over its
# capacitance limit goes up one size. The touched nets are routed again.
# The clock check is made at the typical corner and the capacitance check at the slow one,
# each in a session with only that corner loaded: POST_ECO_STEP find lists the clock pins,
# and POST_ECO_STEP apply sizes, moves and routes.
set step $::env(POST_ECO_STEP)
set corner [dict get {find typ apply slow} $step]
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
read_liberty [string map [list CORNER $corner] $::env(POST_ECO_BLOCK_LIBS)]
read_db $::env(POST_ECO_DB)
read_spef $::env(POST_ECO_SPEF_DIR)/$suffix.spef
set ::clock_tree_built 1
read_sdc $::env(POST_ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set clock_list $::env(POST_ECO_REPORTS)/post_eco_clock_pins.txt

# List the register clock pins over the slew limit at the typical corner
if { $step eq "find" } {
  set limit [expr { $::env(POST_ECO_CLOCK_SLEW_PS) / 1000.0 }]
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $limit } {
      puts [format "Clock pin %s: %.0f ps" [get_full_name $pin] [expr { $slew * 1000.0 }]]
      lappend over [get_full_name $pin]
    }
  }
  set stream [open $clock_list w]
  puts $stream [join $over "\n"]
  close $stream
  utl::info FLW 986 "Register clock pins over $::env(POST_ECO_CLOCK_SLEW_PS) ps at the typical corner: [llength $over]"
  exit
}

# Move each listed clock pin
set moves {}
set new_leaves {}
set stream [open $clock_list]
set names [split [string trim [read $stream]] "\n"]
close $stream
foreach name $names {
  if { $name eq "" } {
    continue
  }
  set pin [get_pins $name]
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
  # A leaf net of the block's own trunk has registers alone, so take the cell of its driver
  if { $leaf_master == "" } {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set leaf_master [[$driver getInst] getMaster]
    }
  }
  if { $best == "" && $leaf_master == "" } {
    utl::error FLW 985 "$name: no clock buffer on [$net getName] to take as a leaf"
  }
  if { $best == "" } {
    set count [llength $new_leaves]
    set best [odb::dbInst_create $block $leaf_master post_eco_leaf_$count]
    set leaf_net [odb::dbNet_create $block post_eco_clock_$count]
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
  puts [format "Clock pin %s: from %s to %s (%s, %.1f um away)" $name [$net getName] [$leaf_net getName] \
    [$best getName] [expr { $best_distance / 1000.0 }]]
  lappend moves [list $iterm $net $leaf_net]
}
utl::info FLW 990 "Register clock pins moved: [llength $moves]"

# The next larger drive of a cell, or "" where the library has none
proc larger_cell { ref } {
  if { ![regexp {^(.*_)(\d+)$} $ref -> stem drive] } {
    return ""
  }
  set drives {}
  foreach cell [get_lib_cells -quiet */${stem}*] {
    if { [regexp "^${stem}(\\d+)\$" [get_name $cell] -> size] && $size > $drive } {
      lappend drives $size
    }
  }
  if { ![llength $drives] } {
    return ""
  }
  return $stem[lindex [lsort -integer -unique $drives] 0]
}

# Size up each driver over its capacitance limit at the slow corner
set file $::env(POST_ECO_REPORTS)/post_eco_capacitance.rpt
report_check_types -max_capacitance -violators > $file
set stream [open $file]
set report [read $stream]
close $stream
set resized {}
foreach line [split $report "\n"] {
  if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins $name]
  set inst [get_cells -of_objects $pin]
  set ref [get_property $inst ref_name]
  set bigger [larger_cell $ref]
  if { $bigger eq "" } {
    utl::error FLW 987 "$name: $ref has no larger drive"
  }
  puts "Capacitance at $name: [get_full_name $inst] $ref to $bigger"
  replace_cell [get_full_name $inst] $bigger
  lappend resized [sta::sta_to_db_inst $inst]
}
utl::info FLW 988 "Drivers over their capacitance limit at the slow corner: [llength $resized]"

# Repair the setup paths that still miss at the slow corner
# In Release run 2 round 1 left g_group[0].u_pipe.verdict_data[6] to g_group[0].u_counters.count[31] at
# -0.87 ns: the flow's extraction had read the two long nets of that path 40% lighter than sign-off does,
# and no larger nor3 exists for sizing alone. The repair keeps every pin and clone as it is, so that only
# new and resized cells change their nets, and aims at a margin for the nets that it estimates.
set setup_margin $::env(POST_ECO_SETUP_MARGIN)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set repair_setup [expr { $setup_slack < 0 }]
utl::info FLW 991 [format "Setup WNS at the slow corner before the repair %.3f ns" $setup_slack]

# Reconnect, legalize the new and resized cells alone, and route the touched nets again
if { [llength $moves] || [llength $resized] || $repair_setup } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  if { $repair_setup } {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
    set repaired 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
        if { [lsearch -exact $resized $inst] < 0 } {
          lappend resized $inst
        }
        incr repaired
      }
    }
    utl::info FLW 992 "Cells added or resized by the setup repair: $repaired"
  }
  set touched [dict create]
  foreach move $moves {
    lassign $move iterm net leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    dict set touched [$net getName] $net
    dict set touched [$leaf_net getName] $leaf_net
  }
  set movable [concat $new_leaves $resized]
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $movable $inst] < 0 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  global_connect
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 989 "Nets routed again: [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $::env(POST_ECO_REPORTS)/post_eco_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(POST_ECO_REPORTS)/post_eco_antennas.log
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
}
write_db $::env(POST_ECO_OUT)
