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
# then reach the slice's reset gate (rst_sampled_n) before the next clk edge: see the slice's "Reset on a clock
# edge". The flow leaves the clear arcs off, so it sees the last part of this path only as the synchronizer's
# release into the slice. Bound that part well inside the period, so that the whole assertion path, which flat
# timing checks with the arcs on, keeps its margin. The bound only tightens paths that the sign-off constraints
# time already; sign-off reads constraints/ alone. The part into the synchronizers' clear pins is not bounded here:
# the flow writes the constraints out at each stage with the generate index of those pins unescaped, and the next
# stage would not find them.
set slice_reset_pins [get_pins -quiet {u_slice*/rst_n}]
if {[llength $slice_reset_pins] != 4} {
  error "aqm_top_flow.sdc: found [llength $slice_reset_pins] of 4 slice reset pins"
}
set_max_delay 2.5 -ignore_clock_latency -from [get_clocks clk] -to $slice_reset_pins
