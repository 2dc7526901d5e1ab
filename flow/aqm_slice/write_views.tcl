# Slice views for the top

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set results [file dirname $::env(VIEW_DB)]
puts "Writing the $corner views of aqm_slice"

# Load the corner's libraries alone, because with several corners loaded
# the fast model is written with the slow clock-to-output delays
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(VIEW_DB)

# Read the functional constraints without the port drivers, because
# write_timing_model would add the driver's delay to every arc
set ::clock_tree_built 1
rename set_driving_cell ""
proc set_driving_cell {args} {}

# Leave out the port loads as well. write_timing_model sets them aside only after the
# parasitics were reduced with them, so every clock-to-output arc kept the SDC's 20 fF
# at its zero-load point (31 to 97 ps in the closing run's views) and the top counted
# its own load on top of it.
rename set_load ""
proc set_load {args} {}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner
write_timing_model -library_name aqm_slice_$corner $view_dir/aqm_slice_$corner.lib
puts "Wrote $view_dir/aqm_slice_$corner.lib"

# Write the abstract once, with the TopMetal1 supply pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/aqm_slice.lef
  puts "Wrote $view_dir/aqm_slice.lef"
}
