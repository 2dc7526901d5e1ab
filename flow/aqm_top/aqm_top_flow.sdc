# aqm_top flow constraints

# Functional constraints with scan_en left free, so that placement and repair also see the shift paths
set_case_analysis 0 [get_ports scan_mode]

set ::aqm_flow_constraints 1
source constraints/aqm_top_core.sdc

# Shift enable
# Every sign-off mode holds scan_en by case analysis, and it changes only between shift and capture, within the
# tester's 50 ns cycle. Bound its tree to 20 ns here rather than the 120 MHz clock, which it cannot meet across the
# die and which no mode asks for. The bound ends on the clocks, because the flow replaces the flops after it reads
# these constraints.
set_max_delay 20.0 -from [get_ports scan_en] -to [all_clocks]

# Slice reset assertion
# A core reset, or a slice's hold bit, clears that slice's synchronizer between edges, and the slice's rst_n must
# then fall at the slice's reset gate (rst_sampled_n) before the next clk edge: see the slice's "Reset on a clock
# edge". The flow leaves the clear arcs off, so it sees this path only in two parts: into each synchronizer's clear
# pins, which post_cts.tcl bounds, and from the synchronizer's last stage into the slice, bounded here on the falling
# edge. The rising edge at rst_n is the release, which the slice's recovery value already bounds, and a max delay on
# it would be taken less that value. The bounds only tighten paths that the sign-off constraints time already;
# sign-off reads constraints/ alone.
set slice_reset_pins [get_pins -quiet {u_slice*/rst_n}]
if {[llength $slice_reset_pins] != 4} {
  error "aqm_top_flow.sdc: found [llength $slice_reset_pins] of 4 slice reset pins"
}
set_max_delay 2.5 -ignore_clock_latency -from [get_clocks clk] -fall_to $slice_reset_pins
