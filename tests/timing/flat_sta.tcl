# Flat timing of the block

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set cells $::env(FLAT_CELLS)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc constraints/aqm_top_$mode.sdc
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "flat: mode $mode, corner $corner, cell library $cells"

# Refuse a missing input
set inputs [list $top_netlist $slice_netlist $slice_spef $sdc]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "flat: $file is missing"
    puts "flat: FAIL"
    exit 1
  }
}

# Load this corner's libraries only
# The platform's cell Liberty (revision 0.1.3) is the one that the flow and sign-off read, and the
# kit's own copy (revision 0.1.4) times the cells slower. Both must pass.
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $cells {
  platform { set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
  kit      { set cell_dir $kit/sg13g2_stdcell/lib }
  default {
    puts "flat: unknown cell library $cells"
    puts "flat: FAIL"
    exit 1
  }
}
set cell_lib $cell_dir/sg13g2_stdcell_$corner_suffix.lib
if {![file isfile $cell_lib]} {
  puts "flat: $cell_lib is missing"
  puts "flat: FAIL"
  exit 1
}
read_liberty $cell_lib
puts "flat: cells from [lindex [regexp -inline {Revision: ([0-9.]+)} [exec grep -m1 {revision} $cell_lib]] 1] at $cell_lib"

# Read the memories from the kit, as sign-off does. Its copy of the 1P macro equals the
# platform's but for max_capacitance, which the platform writes as the string "6.4e-14".
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# Link the top with the slice netlist
puts "flat: top netlist $top_netlist"
puts "flat: slice netlist $slice_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {link_design -no_black_boxes aqm_top} message]} {
  puts "flat: link failed: $message"
  puts "flat: FAIL"
  exit 1
}

# Check that every leaf has a cell model
set black_boxes {}
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $instance]
  }
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {[llength $instance] != 1 || [$instance is_leaf]} {
    lappend black_boxes $slice
  }
}
puts "flat: $leaf_count leaf instances, [llength $black_boxes] without a cell model"
if {[llength $black_boxes]} {
  puts "flat: black boxes: [lrange $black_boxes 0 19]"
  puts "flat: FAIL"
  exit 1
}

# Read the parasitics
if {$top_spef eq ""} {
  puts "flat: top parasitics: none, so top nets carry pin loads only"
} else {
  puts "flat: top parasitics $top_spef"
  read_spef $top_spef
}
puts "flat: slice parasitics $slice_spef, once for each slice"
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
report_parasitic_annotation

# Constrain the mode as sign-off does
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat: setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
puts [format "flat: hold WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]

# Paths across a slice boundary
set boundary [get_pins -of_objects [get_cells $slices]]
puts "flat: [llength $boundary] slice boundary pins"
set report $out/${mode}_${corner}_$cells.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -through $boundary -fields {capacitance slew fanout} -digits 3 >> $report
report_checks -path_delay min -through $boundary -fields {capacitance slew fanout} -digits 3 >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report

# Keep the lowest of the worst paths of each path group
set crossing {max "" min ""}
foreach side {max min} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    continue
  }
  dict set crossing $side [format %.3f [sta::time_sta_ui [$worst slack]]]
  puts [format "flat: worst %s path across a slice boundary %s ns, %s to %s" \
    [dict get {max setup min hold} $side] [dict get $crossing $side] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Reset into each slice
# The recovery and removal checks that the reset reaches through each slice's rst_n pin
set reset_margin {max "" min ""}
foreach slice $slices {
  set pin [get_pins -quiet $slice/rst_n]
  if {[llength $pin] != 1} {
    puts "flat: $slice/rst_n is missing"
    puts "flat: FAIL"
    exit 1
  }
  foreach side {max min} {
    set path_ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      puts "flat: no [dict get {max recovery min removal} $side] path through $slice/rst_n"
      continue
    }
    set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    puts [format "flat: reset into %s, %s slack %.3f ns at %s" $slice [dict get {max recovery min removal} $side] \
      $slack [get_full_name [get_property [lindex $path_ends 0] endpoint]]]
    if {[dict get $reset_margin $side] eq "" || $slack < [dict get $reset_margin $side]} {
      dict set reset_margin $side [format %.3f $slack]
    }
  }
}

# Reset assertion
# Every reset asserts just after an edge of its synchronizer's clock, so the paths from the last stage
# through the asynchronous pins of the registers it clears are timed like any other path. They matter
# where they reach what that reset does not clear: the flow table, which each slice keeps across a
# reset, and registers of another reset domain. The analysis turns on the clear and preset arcs, which
# it leaves off by default, for these paths alone. In shift mode the synchronizers are bypassed and the
# reset ports are bounded instead.
#
# Each slice takes its rst_n on a clk edge into rst_sampled_n, holds the flow table's enable low from
# that edge, and clears its registers only once rst_sampled_n is low too. The flow table is judged in
# the two states that this leaves:
#   - rst_sampled_n must take the falling rst_n at the first clk edge after it (setup and hold);
#   - with rst_sampled_n held at 1, as up to that edge, no path from the core reset may pass a clear
#     pin inside a slice, and what the core reset does reach at the flow table's pins through the
#     top's registers must meet that edge;
#   - with rst_sampled_n held at 0, as from that edge until release, the flow table's enable, write
#     and read pins must be constant.
# The swept memories are reported and not judged: the sweep rewrites every entry after each reset.
set reset_assertion {max "" min ""}
proc keep_worst {side slack} {
  global reset_assertion
  if {[dict get $reset_assertion $side] eq "" || $slack < [dict get $reset_assertion $side]} {
    dict set reset_assertion $side [format %.3f $slack]
  }
}
proc flat_fail {message} {
  puts "flat: $message"
  puts "flat: FAIL"
  exit 1
}
# The flow names each flop's tie cell after the flop, so keep the flop alone
proc one_flop {name} {
  set found {}
  foreach cell [get_cells -quiet $name] {
    if {[string match *df* [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    flat_fail "register $name is missing"
  }
  return [lindex $found 0]
}
proc worst_path {side from to label} {
  set path_ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    flat_fail "no [dict get {max setup min hold} $side] path from [get_full_name $from] to $label"
  }
  set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
  puts [format "flat: reset assertion from %s to %s, %s slack %.3f ns at %s" [get_full_name $from] $label \
    [dict get {max setup min hold} $side] $slack [get_full_name [get_property [lindex $path_ends 0] endpoint]]]
  return $slack
}
if {$mode ne "shift"} {
  set gate_case on
  if {[info exists ::env(FLAT_RESET_GATE)] && $::env(FLAT_RESET_GATE) eq "off"} {
    puts "flat: bad input: the slice reset gate is not held at its states"
    set gate_case off
  }
  if {![info exists ::env(FLAT_RESET_ARCS)] || $::env(FLAT_RESET_ARCS) ne "off"} {
    sta::set_preset_clr_arcs_enabled 1
  }
  set core_stage [one_flop u_core_reset.stage2*]
  set memory_pins {}
  set flow_pins {}
  set flow_enables {}
  set gate_pins {}
  set gate_outputs {}
  set clear_pins {}
  foreach slice $slices {
    set gate [one_flop $slice/rst_sampled_n*]
    lappend gate_pins [get_pins [get_full_name $gate]/D]
    lappend gate_outputs [get_pins [get_full_name $gate]/Q]
    foreach memory [get_cells -quiet $slice/*] {
      if {![string match RM_IHPSG13_* [get_property $memory ref_name]]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
        if {[string match *CLK [get_full_name $pin]]} {
          continue
        }
        if {[string match */u_flow_mem.* [get_full_name $pin]]} {
          lappend flow_pins $pin
          if {[regexp {/A_(MEN|WEN|REN)$} [get_full_name $pin]]} {
            lappend flow_enables $pin
          }
        } else {
          lappend memory_pins $pin
        }
      }
    }
    foreach pin [get_pins -quiet $slice/*/RESET_B] {
      lappend clear_pins $pin
    }
  }
  puts "flat: [llength $flow_pins] flow-table pins ([llength $flow_enables] enables), [llength $memory_pins] swept memory pins, [llength $clear_pins] slice clear pins"
  if {[llength $flow_enables] != 12 || [llength $clear_pins] == 0} {
    flat_fail "the flow tables' enables or the slices' clear pins are not all found"
  }

  # The gate flops take the falling rst_n at the first edge
  foreach side {max min} {
    set path_ends [find_timing_paths -to $gate_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      flat_fail "no [dict get {max setup min hold} $side] path to the slice reset gates"
    }
    set path_end [lindex $path_ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "flat: slice reset gate, %s slack %.3f ns from %s at %s" [dict get {max setup min hold} $side] $slack \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    keep_worst $side $slack
    report_checks -to $gate_pins -path_delay $side -digits 3 >> $report
  }

  # Up to the gate edge: the slices are not cleared, and what reaches the flow table meets the edge.
  # With the gates free, the core reset must reach through the clear pins, or the arcs are not on.
  # A clear pin ends no check on the asserting edge, so the paths are taken through it.
  if {![llength [find_timing_paths -from $core_stage -through $clear_pins -path_delay max -group_path_count 1]]} {
    flat_fail "no path from the core reset through a slice clear pin with the slice reset gates free"
  }
  if {$gate_case eq "on"} {
    set_case_analysis 1 $gate_outputs
  }
  # (report_checks with these pins as -through crashed the analyser, so only the end is named)
  set leaks [find_timing_paths -from $core_stage -through $clear_pins -path_delay max -group_path_count 1]
  if {[llength $leaks]} {
    flat_fail "the core reset reaches through a slice clear pin to [get_full_name [get_property [lindex $leaks 0] endpoint]] while the slice reset gate is high"
  }
  puts "flat: no path from the core reset through a slice clear pin while the slice reset gates are high"
  foreach side {max min} {
    set path_ends [find_timing_paths -from $core_stage -to $flow_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      puts "flat: reset assertion to the flow-table pins before the gate edge: no [dict get {max setup min hold} $side] path"
      continue
    }
    set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    puts [format "flat: reset assertion to the flow-table pins before the gate edge, %s slack %.3f ns at %s" \
      [dict get {max setup min hold} $side] $slack [get_full_name [get_property [lindex $path_ends 0] endpoint]]]
    keep_worst $side $slack
    report_checks -from $core_stage -to $flow_pins -path_delay $side -digits 3 >> $report
  }

  # From the gate edge until release: the flow table's enables are constant
  if {$gate_case eq "on"} {
    unset_case_analysis $gate_outputs
    set_case_analysis 0 $gate_outputs
  }
  foreach side {max min} {
    set path_ends [find_timing_paths -to $flow_enables -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends]} {
      report_checks -to $flow_enables -path_delay $side -digits 3 >> $report
      flat_fail "[get_full_name [get_property [lindex $path_ends 0] endpoint]] is timed while the slice reset gate is low"
    }
  }
  puts "flat: the flow tables' enable, write and read pins are constant while the slice reset gates are low"
  if {$gate_case eq "on"} {
    unset_case_analysis $gate_outputs
  }

  # The other synchronizers into registers of another reset domain
  set synchronizers {
    u_apb.u_apb_reset.stage2* {the APB half's request} {u_apb.req_* u_apb.req_toggle*}
    u_apb.u_apb_link_reset.stage2* {the APB half's transfer state and outputs} {u_apb.busy* u_apb.pready* u_apb.closing*}
  }
  foreach {name label ends} $synchronizers {
    set start [one_flop $name]
    set to [get_pins -quiet -of_objects [get_cells -quiet $ends] -filter "direction == input"]
    if {[string match *outputs $label]} {
      set to [concat $to [get_ports {pslverr prdata[*]}]]
    }
    foreach side {max min} {
      keep_worst $side [worst_path $side $start $to $label]
    }
  }

  # Swept memories, reported only
  foreach side {max min} {
    set path_ends [find_timing_paths -from $core_stage -to $memory_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends]} {
      puts [format "flat: reset assertion to the swept memories, %s slack %.3f ns at %s (not judged: swept after the reset)" \
        [dict get {max setup min hold} $side] [sta::time_sta_ui [[lindex $path_ends 0] slack]] \
        [get_full_name [get_property [lindex $path_ends 0] endpoint]]]
    }
    report_checks -from $core_stage -to $memory_pins -path_delay $side -digits 3 >> $report
  }
  sta::set_preset_clr_arcs_enabled 0
}

# Compare with the 0.1 ns goal of release 1.1
foreach {name value} [list setup $setup_wns hold $hold_wns "reset recovery" [dict get $reset_margin max] \
    "reset removal" [dict get $reset_margin min]] {
  if {$value ne ""} {
    puts [format "flat: goal of 0.1 ns, %s %.3f ns: %s" $name $value [expr {$value >= 0.1 ? "met" : "not met"}]]
  }
}

# One row of the table
set row [open $out/${mode}_${corner}_$cells.csv w]
puts $row [join [list $mode $corner $cells \
  [format %.3f $setup_wns] [format %.3f $setup_tns] [format %.3f $hold_wns] [format %.3f $hold_tns] \
  [dict get $crossing max] [dict get $crossing min] [dict get $reset_margin max] [dict get $reset_margin min] \
  [expr {$top_spef eq "" ? "none" : $top_spef}] $slice_spef] ,]
close $row

foreach side {max min} {
  set slack [dict get $reset_assertion $side]
  if {$slack ne "" && $slack < 0} {
    puts "flat: negative [dict get {max setup min hold} $side] slack on a reset assertion path in $mode at the $corner corner"
    puts "flat: FAIL"
    exit 1
  }
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat: negative slack in $mode at the $corner corner with the $cells cells"
  puts "flat: FAIL"
  exit 1
}
puts "flat: PASS"
