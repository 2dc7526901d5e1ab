# aqm_top functional clocks, ports and crossings

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Reserved verdict bits
# The slice drives verdict bits 2:0 to 0, and its timing views give them no arc. Hold them at 0, so that the top's
# verdict registers behind them count as constant rather than unconstrained.
set_case_analysis 0 [get_pins {u_slice*/verdict_data[0] u_slice*/verdict_data[1] u_slice*/verdict_data[2]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Reference of the port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Descriptors from the classifier on the west
set descriptor_ports [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $descriptor_ports
set_input_delay {*}$core_outside -min 0.0 $descriptor_ports

# Dequeue reports from the queue manager on the east
set report_ports [get_ports {report*_valid report*_data[*]}]
set_input_delay {*}$core_outside -max 4.2 $report_ports
set_input_delay {*}$core_outside -min 0.0 $report_ports

# Verdicts to the queue manager on the east
set verdict_ports [get_ports {verdict*_valid verdict*_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $verdict_ports
set_output_delay {*}$core_outside -min 0.0 $verdict_ports

# APB, 45% of the pclk period each way
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test ports
# scan_en and scan_mode are held by case analysis in operation. The scan ports keep a delay of their own so that
# every port is constrained, although they carry no data while scan_en is 0.
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 2.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 2.0 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max 2.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max 2.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]

# Crossing capture registers and reset synchronizers
# The flow reads these constraints before it replaces every flop by a new scan flop, and an exception that names
# the old flops then loses its -to and covers every path from its start. There the bounds end on the clocks, which
# reach the same registers and the antenna diodes besides.
if {[info exists ::aqm_flow_constraints]} {
  set core_crossing_ends [get_clocks clk]
  set apb_crossing_ends [get_clocks pclk]
  set reset_synchronizers [all_clocks]
} else {
  set core_crossing_ends [get_pins {u_apb.core_req_*/D u_apb.u_req_sync.stage1*/D}]
  set apb_crossing_ends [get_pins {u_apb.prdata*/D u_apb.response_ok*/D u_apb.u_ack_sync.stage1*/D u_apb.u_link_sync.stage1*/D u_apb.u_apb_link_reset.stage1*/D}]
  set reset_synchronizers [get_cells {u_core_reset.stage* u_apb.u_apb_reset.stage*}]
}

# Clock domain crossings
# Every crossing is a toggle or level into a two-flop synchronizer (the core reset into the APB half's link-reset
# synchronizer among them), or data that the source domain holds until the synchronized toggle qualifies it two
# destination edges later. One destination period bounds each path and keeps
# the skew between the bits of a held word well inside that window. Hold does not apply across unrelated clocks.
# The bounds end on the capture registers of the APB slave, so that any other path between the clocks is timed
# as a synchronous one.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to $core_crossing_ends
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to $apb_crossing_ends
set_false_path -hold -from [get_clocks pclk] -to $core_crossing_ends
set_false_path -hold -from [get_clocks clk] -to $apb_crossing_ends

# Asynchronous resets
# rst_n and presetn are asserted and released at any time. Each enters one synchronizer, which asserts and releases
# its domain's reset on that domain's clock edges, so everything after the synchronizer is timed. The bound of one
# clk period covers both destinations, and hold does not apply to a port that changes at any time. The bound ends on the
# synchronizer registers, because routing hangs antenna diodes on the reset nets and each diode input is an
# endpoint of its own.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_synchronizers
