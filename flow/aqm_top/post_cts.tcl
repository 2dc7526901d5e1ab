# After the clock tree of the block

# The Liberty fanout limit of 8 holds on clock nets too. The tree builder can leave a
# root that drives more than 8 branches (clkbuf_0_pclk drove 16 in Top route 1).
# Split each such net: every load moves under one of ceil(n/8) new buffers of the
# driver's own cell, placed at the centre of its loads, so that all its sinks gain
# the same one stage and the net's skew stays as built.
set limit 8
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  # Nets of the built tree, by the names that the tree builder gives them
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]]} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
    utl::error FLW 971 "Clock net [$net getName] drives [llength $loads] loads from $cell, which cannot be split"
  }
  # Groups of neighbouring loads, in order of x then y
  set sorted [lsort -command {apply {{a b} {
    set pa [[$a getInst] getLocation]
    set pb [[$b getInst] getLocation]
    if {[lindex $pa 0] != [lindex $pb 0]} { return [expr {[lindex $pa 0] < [lindex $pb 0] ? -1 : 1}] }
    return [expr {[lindex $pa 1] < [lindex $pb 1] ? -1 : ([lindex $pa 1] > [lindex $pb 1])}]
  }}} $loads]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm $members {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set location [[$iterm getInst] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set x [expr {$x / [llength $members] / $dbu}]
    set y [expr {$y / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name "clkfanout_${split}_$g" -net_name "clknet_fanout_${split}_$g"
  }
  utl::info FLW 972 "Clock net [$net getName]: [llength $loads] loads split under $groups buffers of $cell"
  incr split
}
utl::info FLW 973 "Clock nets split for fanout: $split"

# Balance the branches of the trunk
if {$::env(TOP_CLOCK_TRUNK)} {
  source $::env(TOP_FLOW_DIR)/clock_balance.tcl
}

# Timing repair, as on the slice (flow/common/post_cts.tcl), with one bound more
# Read the constraints again so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Slice reset assertion, first part
# The path from the core reset synchronizer, or a slice's hold bit, into each slice synchronizer's clear pins is
# part of the slice reset assertion path (see aqm_top_flow.sdc). Bound it for this repair, where the live netlist
# finds the pins. The stages write their constraints out with the generate index of these pins unescaped, so a later
# stage would not find them: the bound is taken off again before the stage writes them. The recovery check is the
# same path on the rising edge, and the falling edge takes the same cells.
set slice_reset_clears [get_pins -quiet {g_slice_reset*.u_reset.stage*/RESET_B}]
if {[llength $slice_reset_clears] != 8} {
  utl::error FLW 974 "Found [llength $slice_reset_clears] of 8 clear pins of the slice reset synchronizers"
}
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks clk] -to $slice_reset_clears

# Repair setup and hold, then legalize
repair_timing_helper
report_checks -to $slice_reset_clears -path_delay max -format end
unset_path_exceptions -from [get_clocks clk] -to $slice_reset_clears
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
