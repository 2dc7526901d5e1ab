# aqm_top: sign-off configuration of the block

include = "signoff/aqm_top.limits.toml"
design = "designs/aqm_top.json"
patience = 3

# the block after its three ECO rounds, and the slice views and GDS that it was built on
[vars]
top_results = "build/aqm_top/results/ihp-sg13g2/aqm_top/eco3"
slice_views = "build/aqm_slice/views"
slice_gds = "build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.gds"

[files]
synth = "$top_results/../base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# hardened slice, placed four times
[[macro]]
name = "aqm_slice"
lef = "$slice_views/aqm_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/aqm_slice_slow.lib", typical = "$slice_views/aqm_slice_typ.lib", fast = "$slice_views/aqm_slice_fast.lib" }

# memories inside the slice
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/aqm_top_func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/aqm_top_func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_top_shift.sdc"]

# scan
# APB byte address of word registers
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored (Gyumri-AQM interface, ports)"

# APB access phase
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "a transfer starts on the registered psel and ends on pready; an APB master always follows the setup phase with the access phase and holds psel, the address and the data until pready, so penable adds nothing to the slave's decision (Gyumri-AQM interface, ports)"

# clock-domain crossings between pclk and clk, all inside the APB slave (specification, Clocking and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_apb.ack_toggle", "u_apb.core_up", "u_core_reset.stage2"]
reason = "the request and acknowledge toggles of the APB handshake, the core half's link-up level and the core reset, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted and released at any time; each enters one two-flop synchronizer on its own domain's clock (rst_n on clk, presetn on pclk), which asserts and releases that domain's reset on its clock edges, so that no register sees another reset domain change its inputs between edges; the core reset reaches the APB half's handshake registers through a further synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "the APB half holds the request from its toggle until the acknowledge; the core half loads it on a change of its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.resp_error", "u_apb.resp_rdata"]
reason = "the core half holds the response from its acknowledge toggle until the next request; the APB half loads it on a change of its synchronized acknowledge toggle"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the top's own three chains after global placement"

# port budgets that the block's limits leave open
# shift: every port at 20 MHz, a fifth of the 50 ns period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports outside shift, where they carry no traffic
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
