# Clock insertion and skew

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set table $::env(CLOCK_TABLE)
puts "clock: $level at the $corner corner"

# Refuse a missing input
set sdc [dict get {aqm_slice constraints/aqm_slice.sdc aqm_top constraints/aqm_top_func.sdc} $level]
set inputs [list $database $sdc]
if {$spef ne ""} {
  lappend inputs $spef
}
if {$level eq "aqm_top"} {
  set slice_view $::env(CLOCK_SLICE_VIEWS)/aqm_slice_$corner.lib
  lappend inputs $slice_view
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "clock: $file is missing"
    puts "clock: FAIL"
    exit 1
  }
}

# Load this corner's libraries only
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_suffix.lib
if {$level eq "aqm_slice"} {
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
} else {
  read_liberty $slice_view
}
read_db $database
puts "clock: database $database"
if {$spef eq ""} {
  puts "clock: parasitics estimated from placement, so the figures are estimates"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "clock: parasitics $spef"
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the slice's internal latency from its timing view
# The view gives the earliest and latest register behind the clk pin, for a rising edge.
set internal {}
if {$level eq "aqm_top"} {
  set file [open $slice_view]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      puts "clock: no ${side}_clock_tree_path on the clk pin of $slice_view"
      puts "clock: FAIL"
      exit 1
    }
    dict set internal $side $value
  }
  puts [format "clock: slice view latency %.3f to %.3f ns (%s)" [dict get $internal min] [dict get $internal max] $slice_view]
}

# Collect the clock pins of registers and macros
# Each arrival is the midpoint of the early and late arrival, which takes out the symmetric OCV derates.
# Clock gates are left out, because they sit inside the tree and are no sinks.
set macro_group [dict get {aqm_slice srams aqm_top slice_pins} $level]
set arrivals {}
set unreached 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $instance] getMaster]
  set group [expr {[$master isBlock] ? $macro_group : "registers"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unreached
    continue
  }
  set arrival [expr {($late + $early) / 2.0}]
  foreach clock [get_property $pin clocks] {
    dict set arrivals [get_name $clock] $group [get_full_name $pin] $arrival
  }
}
puts "clock: $unreached register or macro clock pins without a clock arrival"

# Summarize a list of arrivals
proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  return [list [llength $values] $earliest $latest [expr {$latest - $earliest}] [expr {$total / [llength $values]}]]
}

# Tabulate each clock
# At the top, each slice adds the latency range of its view to the top tree's arrival at its clk pin.
# The view holds no mean, so the slice rows and the whole clock get none.
set rows {}
dict for {clock groups} $arrivals {
  set everything {}
  set has_mean 1
  dict for {group entries} $groups {
    set values [dict values $entries]
    lappend rows [list $clock $group {*}[summary $values]]
    if {$group ne "slice_pins"} {
      lappend everything {*}$values
      continue
    }
    set inside {}
    foreach pin [lsort [dict keys $entries]] {
      set arrival [dict get $entries $pin]
      puts [format "clock: %s arrives at %s at %.3f ns" $clock $pin $arrival]
      lappend inside [expr {$arrival + [dict get $internal min]}] [expr {$arrival + [dict get $internal max]}]
    }
    set row [lreplace [summary $inside] end end ""]
    lset row 0 [dict size $entries]
    lappend rows [list $clock slice_registers {*}$row]
    lappend everything {*}$inside
    set has_mean 0
  }
  set row [summary $everything]
  if {!$has_mean} {
    set row [lreplace $row end end ""]
    lset row 0 [expr {[lindex $row 0] - [dict size [dict get $groups slice_pins]]}]
  }
  lappend rows [list $clock all {*}$row]
}
if {![llength $rows]} {
  puts "clock: no clock reaches a register"
  puts "clock: FAIL"
  exit 1
}

# Print and keep the table
set output [open $table w]
puts [format "%-10s %-6s %-6s %-16s %6s %8s %8s %8s %8s" level corner clock sinks count min_ns max_ns skew_ns mean_ns]
foreach row $rows {
  lassign $row clock group count earliest latest spread mean
  set mean_text ""
  if {$mean ne ""} {
    set mean_text [format %.3f $mean]
  }
  puts [format "%-10s %-6s %-6s %-16s %6d %8.3f %8.3f %8.3f %8s" $level $corner $clock $group $count $earliest $latest $spread $mean_text]
  puts $output [join [list $level $corner $clock $group $count \
    [format %.3f $earliest] [format %.3f $latest] [format %.3f $spread] $mean_text] ,]
}
close $output

# Compare the top's register skew at the slow corner with the 0.3 ns aim of its tree, without judging it
if {$level eq "aqm_top" && $corner eq "slow"} {
  foreach row $rows {
    lassign $row clock group count earliest latest spread
    if {$clock eq "clk" && $group eq "registers"} {
      puts [format "clock: aim of 0.3 ns over the top's registers, skew %.3f ns: %s" $spread \
        [expr {$spread <= 0.3 ? "met" : "not met"}]]
    }
  }
}
puts "clock: PASS"
