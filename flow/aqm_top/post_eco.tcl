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

# Start the incremental global route ahead of every change
# It routes only the nets that change after it starts, and a net that a new buffer drives is made at
# once: in Release run 4 a buffer added before the start was left with its output net unrouted.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental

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

# Speed up the slow stages of the setup paths within the margin at the slow corner
# In Release run 2 round 1 left g_group[0].u_pipe.verdict_data[6] to g_group[0].u_counters.count[31] at
# -0.87 ns: the flow's extraction had read the two long nets of that path 40% lighter than sign-off does.
# Round 1 sizes only the cells after the launch register, and the resizer's own repair stops on a routed
# block (RSZ-0074, no global route to rebuffer from). So each stage over 0.3 ns goes up one size, the
# launch register too, and a stage with no larger size gets a buffer beside it for all its loads. The paths
# within the margin are taken as well, because a change can load a near path: a single pass of this left
# one new miss of -0.038 ns on Release run 2's database.
set setup_margin $::env(POST_ECO_SETUP_MARGIN)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 991 [format "Setup WNS at the slow corner before the repair %.3f ns" $setup_slack]
set buffered {}
if { $setup_slack < $setup_margin } {
  # Choose every change first, because an edit of the netlist frees the paths found before it
  set stage_limit 0.3
  set changes [dict create]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  set paths {}
  foreach endpoint $endpoints {
    # Read the points of up to five paths to the endpoint before any other query, which would free them
    foreach path_end [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 5 \
        -endpoint_path_count 5 -slack_max $setup_margin] {
      set points {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend points [list [get_full_name $pin] [get_property $point arrival] [get_property $pin direction]]
      }
      lappend paths $points
    }
  }
  foreach points $paths {
    # The points begin at the launch register's output, so its stage counts from its clock pin
    set previous ""
    set start_cell [get_cells -quiet -of_objects [get_pins -quiet [lindex $points 0 0]]]
    if { $start_cell ne "" } {
      set clock_pin [get_pins -quiet [get_full_name $start_cell]/CLK]
      if { $clock_pin ne "" } {
        set previous [get_property $clock_pin arrival_max_rise]
      }
    }
    foreach point $points {
      lassign $point pin_name arrival direction
      set inst [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
      if { $previous ne "" && $inst ne "" && $direction eq "output" && $arrival - $previous > $stage_limit } {
        set name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        set stage [expr { $arrival - $previous }]
        if { ![dict exists $changes $name] && ![[$db_inst getMaster] isBlock] && ![$db_inst isDoNotTouch] && ![$net isDoNotTouch] } {
          set ref [get_property $inst ref_name]
          set bigger [larger_cell $ref]
          if { $bigger ne "" } {
            dict set changes $name [list size $bigger $stage]
          } elseif { ![regexp {^sg13g2_(buf|inv)_} $ref] && $stage > 3 * $stage_limit } {
            # A slow stage of the largest size drives a long net: drive the net from a buffer beside it
            dict set changes $name [list buffer $pin_name $stage]
          }
        }
      }
      set previous $arrival
    }
  }

  # Apply them
  dict for {name change} $changes {
    lassign $change kind what stage
    set db_inst [sta::sta_to_db_inst [get_cells $name]]
    set ref [[$db_inst getMaster] getName]
    if { $kind eq "size" } {
      puts [format "Setup: %s %s to %s, stage %.3f ns" $name $ref $what $stage]
      replace_cell $name $what
      lappend resized $db_inst
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $what]] -filter "direction == input"]
      lassign [$db_inst getLocation] x y
      set count [llength $buffered]
      puts [format "Setup: %s %s has no larger size, so post_eco_setup_%d drives its %d loads, stage %.3f ns" \
        $name $ref $count [llength $loads] $stage]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name post_eco_setup_$count -net_name post_eco_setup_net_$count
      # The buffer drives the loads now, whatever name it was given
      lappend buffered [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    }
  }
  set resized [lsort -unique $resized]
  utl::info FLW 992 "Setup repair: [llength $resized] cells sized in all, [llength $buffered] buffers added"
}
set new_leaves [concat $new_leaves $buffered]

# Reconnect, legalize the new and resized cells alone, and route the touched nets again
if { [llength $moves] || [llength $resized] || [llength $buffered] } {
  remove_fillers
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
} else {
  global_route -end_incremental
}
write_db $::env(POST_ECO_OUT)
