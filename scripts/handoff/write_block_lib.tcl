# Block timing model of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set start [clock seconds]
puts "handoff: writing the $corner timing model of aqm_top"

# Load the corner's libraries alone, because with several corners loaded
# the fast model is written with the slow clock-to-output delays
read_liberty $::env(HANDOFF_LIBS)/sg13g2_stdcell_$corner.lib
read_liberty $::env(HANDOFF_SLICE_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints without the port drivers, because
# write_timing_model would count the clock port's driver into every arc
set ::clock_tree_built 1
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Leave out the port loads as well. write_timing_model sets them aside only after the
# parasitics were reduced with them, so every clock-to-output arc would keep the SDC's
# load at its zero-load point and count the chip's load on top of it.
rename set_load ""
proc set_load {args} {}
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name aqm_top_$corner -cell_name aqm_top $out
if {![file size $out]} {
  puts "handoff: $out is empty"
  exit 1
}
puts "handoff: wrote $out in [expr {[clock seconds] - $start}] s"
