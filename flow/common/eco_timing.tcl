# Timing ECO on the routed slice

# Load the slow and fast corners with the sign-off parasitics of the routed
# database, because the flow's own extraction read setup 0.36 ns better
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib

  # The block reads the slice views, the slice its SRAMs. The memories come from the kit as in
  # sign-off, because the platform's 1P copy gives max_capacitance as the string "6.4e-14".
  if {[info exists ::env(ECO_BLOCK_LIBS)]} {
    read_liberty -corner $corner [string map [list CORNER $corner] $::env(ECO_BLOCK_LIBS)]
    continue
  }
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size up the drivers of pins over their slew or capacitance limit
# repair_design sees only estimated parasitics and misses these on extracted nets.
with_output_to_variable slew_report { report_check_types -max_slew -max_capacitance -violators }
# The block's flow constraints hold scan_mode at 0, and the timer checks no limit on a constant net, so
# the nets that carry scan_mode alone are read with it free as well (ECO_DRV_FREE_PORTS), as in shift.
if {[info exists ::env(ECO_DRV_FREE_PORTS)]} {
  set free_ports [get_ports $::env(ECO_DRV_FREE_PORTS)]
  unset_case_analysis $free_ports
  with_output_to_variable free_report { report_check_types -max_slew -max_capacitance -violators }
  append slew_report "\n" $free_report
  set_case_analysis 0 $free_ports
}
set slow_pins [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    dict set slow_pins $pin_name 1
  }
}
set unsized [dict create]
foreach pin_name [dict keys $slow_pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(.*_)(\d+)$} [get_property $inst ref_name] -> stem drive]} {
      continue
    }
    set bigger $stem[expr {2 * $drive}]
    if {[get_lib_cells -quiet */$bigger] ne ""} {
      puts "Slew at $pin_name: [get_full_name $inst] to $bigger"
      replace_cell [get_full_name $inst] $bigger
    } elseif {[get_property $pin direction] eq "input"} {
      dict lappend unsized [get_full_name $inst] $pin_name
    }
  }
}

# Buffer the slow loads of a driver that has no larger size, beside the loads
# An o21ai_1 drove the write enables of a sojourn macro 430 um away, above the macro's 0.595 ns slew limit.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slew_buffers 0
dict for {driver pin_names} $unsized {
  set pin_names [lsort -unique $pin_names]
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $pin_names] / $dbu}]
  set y [expr {$y / [llength $pin_names] / $dbu}]
  puts [format "Slew at %s: %s has no larger size, so a buffer at (%.1f, %.1f) um drives them" \
    [join $pin_names] $driver $x $y]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_names] -location [list $x $y] \
    -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}

# The next larger drive of a cell, or "" where the library has none
proc larger_cell { ref steps } {
  if {![regexp {^(.*_)(\d+)$} $ref -> stem drive]} {
    return ""
  }
  set drives {}
  foreach cell [get_lib_cells -quiet */${stem}*] {
    if {[regexp "^${stem}(\\d+)\$" [get_name $cell] -> size] && $size > $drive} {
      lappend drives $size
    }
  }
  set drives [lsort -integer -unique $drives]
  if {![llength $drives]} {
    return ""
  }
  return $stem[lindex $drives [expr {min($steps, [llength $drives]) - 1}]]
}

# Size up each slow stage of every setup path within the margin, on the extracted parasitics
# A stage is slow when its cell takes more than ECO_STAGE_NS from input to output. Buffers and inverters
# over twice that go up two sizes. Each cell is sized once in a pass, and sizing keeps every wire and
# place but the cell's own, so the extraction that chose the cell still holds for its nets.
proc size_slow_stages { margin stage_ns limit } {
  set sized [dict create]
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path_end $path_ends {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [get_cells -quiet -of_objects $pin]
      if {$previous ne "" && $inst ne "" && [get_property $pin direction] eq "output"} {
        set name [get_full_name $inst]
        set delay [expr {$arrival - $previous}]
        if {$delay > $stage_ns && ![dict exists $sized $name] && [dict size $sized] < $limit} {
          set ref [get_property $inst ref_name]
          set steps [expr {[regexp {^sg13g2_(buf|inv)_} $ref] && $delay > 2 * $stage_ns ? 2 : 1}]
          set bigger [larger_cell $ref $steps]
          if {$bigger ne ""} {
            puts [format "Size %s %s to %s, stage %.3f ns, path slack %.3f ns" $name $ref $bigger $delay \
              [get_property $path_end slack]]
            replace_cell $name $bigger
            dict set sized $name $bigger
          }
        }
      }
      set previous $arrival
    }
  }
  puts "Paths within the setup margin: [llength $path_ends], cells sized: [dict size $sized]"
  return [dict size $sized]
}

# ECO_MODE size: size slow stages on the extracted parasitics, then repair hold.
# ECO_MODE repair (default): repair design and timing with the resizer.
# ECO_MODE hold: repair hold alone, for a round after one that changed the clock tree.
# ECO_HOLD_MARGIN (default 0.05 ns) is the hold slack that the repair aims to leave.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "repair"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
if {$mode eq "size"} {
  set stage_ns [expr {[info exists ::env(ECO_STAGE_NS)] ? $::env(ECO_STAGE_NS) : 0.3}]
  # A larger cell loads its driver more, so time again and size what became slow, in up to four passes
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {![size_slow_stages $setup_margin $stage_ns 200]} {
      break
    }
    puts "After sizing pass $pass, with the extraction of the sized nets as before"
    report_worst_slack -max
  }
} elseif {$mode ni {repair hold}} {
  error "ECO_MODE must be size, repair or hold, not $mode"
}

# Repair on the extracted parasitics, with the platform's wire RC for new nets
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$mode eq "repair"} {
  repair_design
  # Repair to a margin, because the resizer times the nets that it changes without their wires
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin

# Legalize with every unchanged cell locked but those within 20 um of a new or resized
# cell, so that only those cells and their near neighbours move.
set bucket [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set grid [dict create]
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict lappend grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
  } else {
    lappend changed [list [expr {$x / $bucket}] [expr {$y / $bucket}]]
  }
}
foreach cell $changed {
  lassign $cell bx by
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict unset grid "[expr {$bx + $dx}],[expr {$by + $dy}]"
    }
  }
}
set locked [concat {*}[dict values $grid]]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
puts "Legalizing [llength $changed] new or resized cells, with [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets to route again: [dict size $touched]"
global_route -end_incremental

# Route the changed nets, then repair antennas as the flow does
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# From the third round, each gate that still fails gets a diode of its own beside it
source [file join [file dirname [file normalize [info script]]] antenna_gates.tcl]
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  if {$round < 2} {
    repair_antennas
  } else {
    add_gate_diodes [violating_gates $::env(ECO_REPORTS)/eco_antennas_round$round.log]
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

# Fill and connect the supplies of new cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $::env(ECO_OUT)
puts "Wrote $::env(ECO_OUT)"
