# aqm_top scan shift mode

# Test inputs held for shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Reserved verdict bits
# The slice drives verdict bits 2:0 to 0, and its timing views give them no arc. Hold them at 0, so that the top's
# verdict registers behind them count as constant rather than unconstrained.
set_case_analysis 0 [get_pins {u_slice*/verdict_data[0] u_slice*/verdict_data[1] u_slice*/verdict_data[2]}]

# Shift clock on both clock ports
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Reference of the tester timing
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Tester timing, a fifth of the shift period each way
set core_inputs [get_ports {desc*_valid desc*_data[*] report*_valid report*_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {verdict*_valid verdict*_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[10]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[10]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Crossing capture registers
set core_crossing_ends [get_pins {u_apb.core_req_*/D u_apb.u_req_sync.stage1*/D}]
set apb_crossing_ends [get_pins {u_apb.prdata*/D u_apb.response_ok*/D u_apb.u_ack_sync.stage1*/D u_apb.u_link_sync.stage1*/D u_apb.u_apb_link_reset.stage1*/D}]

# Crossings between the two shift clocks
# No chain runs from one clock to the other, so only the functional crossings join them, and their
# synchronizers take nothing that a shift uses. One shift period bounds each path as in the functional
# modes, and hold does not apply across the tester's two clock pins. The bounds end on the same capture
# registers as in the functional modes.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks pclk] -to $core_crossing_ends
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to $apb_crossing_ends
set_false_path -hold -from [get_clocks pclk] -to $core_crossing_ends
set_false_path -hold -from [get_clocks clk] -to $apb_crossing_ends

# Reset endpoints while shifting
set reset_ends [concat [all_registers] [get_cells {g_group*.u_counters.u_gate.u_cell u_regs.u_file_gate.u_cell}] [get_pins {u_slice*/rst_n}]]

# Resets while shifting
# The tester holds rst_n and presetn released during shift. They reach the flops directly through the synchronizer
# bypass, and one shift period bounds them. Hold does not apply to an asynchronous pin. The bound ends on the
# registers, the enables of the top's clock gates and the slice reset pins, because routing hangs antenna diodes
# on the reset tree and each diode input is an endpoint of its own.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_ends
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_ends
