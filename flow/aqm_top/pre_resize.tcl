# Before the placement repair of slew, capacitance and fanout

# The flow's constraints hold scan_mode at 0, and the timer checks no limit on a net that is
# constant, so repair left alone every net that carries scan_mode alone. Each slice's reset gate
# takes ~scan_mode, and once the gates sit beside their slices, that net runs across the die:
# in Release run 1 _07984_ (sg13g2_inv_1) drove 488 fF against 300 fF, seen only in the shift
# mode of sign-off. Free scan_mode for this repair, which sizes and buffers nets by their load
# alone and changes no timing path's constraint; the later stages read the constraints again.
unset_case_analysis [get_ports scan_mode]
utl::info FLW 830 "scan_mode is free for the repair of slew, capacitance and fanout"
