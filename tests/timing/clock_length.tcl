# Clock leaf net length

set level $::env(CLOCK_LEVEL)
set stage $::env(CLOCK_STAGE)
set database $::env(CLOCK_DB)
set table $::env(CLOCK_LEAVES)
puts "clock: leaf nets of $level ($stage)"

# Refuse a missing input
set sdc [dict get {aqm_slice constraints/aqm_slice.sdc aqm_top constraints/aqm_top_func.sdc} $level]
set inputs [list $database $sdc]
if {$level eq "aqm_top"} {
  set slice_view $::env(CLOCK_SLICE_VIEWS)/aqm_slice_slow.lib
  lappend inputs $slice_view
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "clock: $file is missing"
    puts "clock: FAIL"
    exit 1
  }
}
if {$stage ni {final cts place}} {
  puts "clock: unknown stage $stage"
  puts "clock: FAIL"
  exit 1
}

# Load the slow libraries, which only tell registers from other cells here
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "aqm_slice"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
} else {
  read_liberty $slice_view
}
read_db $database
puts "clock: database $database"
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the nets that drive a clocked register or macro pin
# Spare flops have their clock pin tied off, so a pin that no clock reaches is left out.
set leaves {}
set clocks {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set clocks [$net getName] $clock
  dict incr leaves [$net getName]
}
if {![dict size $leaves]} {
  puts "clock: no clock reaches a register"
  puts "clock: FAIL"
  exit 1
}

# Add up the centreline length of a wire's segments
# Vias and patches add no length, and a new path restarts from its own first point.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $total
}

# Measure a net from its driver pin to its farthest load pin, and its routed length
proc measure_net {net micron} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    }
  }
  if {![llength $driver]} {
    puts "clock: [$net getName] has no driver"
    puts "clock: FAIL"
    exit 1
  }
  lassign $driver driver_name driver_x driver_y
  set farthest 0
  foreach load $loads {
    set distance [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  set wire [$net getWire]
  set routed ""
  if {$wire ne "NULL"} {
    set routed [expr {[wire_length $wire] / double($micron)}]
  }
  return [list $driver_name [llength $loads] [expr {$farthest / double($micron)}] $routed]
}

# Measure each leaf net
# The limit applies to the distance from the driver pin to the farthest load pin. The routed length is printed
# beside it, and a routed database must have a wire on every leaf net.
set limit [dict get {aqm_slice {} aqm_top 300} $level]
set rows {}
set unrouted {}
dict for {name sinks} $leaves {
  lassign [measure_net [$block findNet $name] $micron] driver_name loads distance routed
  if {$stage eq "final" && ($routed eq "" || ($routed == 0 && $distance > 0))} {
    lappend unrouted $name
  }
  lappend rows [list $name [dict get $clocks $name] $driver_name $sinks $loads $distance $routed]
}

# Collect the trunk, tap and gate nets above the leaves, up to the nets of the clock ports
# The port nets are left out, because the pin placement sets their length.
set upper [dict create]
set pending [dict keys $leaves]
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set input "NULL"
  foreach input_name {A CLK} {
    set input [[$driver getInst] findITerm $input_name]
    if {$input ne "NULL"} {
      break
    }
  }
  if {$input eq "NULL" || [set above [$input getNet]] eq "NULL" || [llength [$above getBTerms]]} {
    continue
  }
  set above_name [$above getName]
  if {[dict exists $leaves $above_name] || [dict exists $upper $above_name]} {
    continue
  }
  dict set upper $above_name [dict get $clocks $name]
  dict set clocks $above_name [dict get $clocks $name]
  lappend pending $above_name
}
set upper_rows {}
dict for {name clock} $upper {
  lassign [measure_net [$block findNet $name] $micron] driver_name loads distance routed
  lappend upper_rows [list $name $clock $driver_name 0 $loads $distance $routed]
}
set upper_rows [lsort -real -decreasing -index 5 $upper_rows]
set rows [lsort -real -decreasing -index 5 $rows]
puts "clock: [llength $rows] leaf nets"
if {$stage eq "final"} {
  puts "clock: routed length is the centreline length of the database wires, for reference"
} else {
  puts "clock: the $stage database has no routed wires, so only the driver-to-load distance is measured"
}
if {$limit eq ""} {
  puts "clock: no length limit at $level, figures only"
} else {
  puts "clock: limit $limit um on the distance from the driver pin to the farthest load pin"
}

# Print and keep the longest five
set output [open $table w]
puts $output "level,net,clock,driver,sinks,loads,driver_to_load_um,routed_um"
puts [format "%-10s %-40s %-5s %5s %5s %16s %10s" level net clock sinks loads driver_to_load_um routed_um]
foreach row [lrange $rows 0 4] {
  lassign $row name clock driver_name sinks loads distance routed
  set routed_text [expr {$routed eq "" ? "-" : [format %.1f $routed]}]
  puts [format "%-10s %-40s %-5s %5d %5d %16.1f %10s" $level $name $clock $sinks $loads $distance $routed_text]
  puts $output [join [list $level $name $clock $driver_name $sinks $loads [format %.1f $distance] \
    [expr {$routed eq "" ? "" : [format %.1f $routed]}]] ,]
}

# Print and keep the longest five nets above the leaves, which have no limit of their own here
puts "clock: [llength $upper_rows] trunk, tap and gate nets above the leaves, figures only"
foreach row [lrange $upper_rows 0 4] {
  lassign $row name clock driver_name sinks loads distance routed
  set routed_text [expr {$routed eq "" ? "-" : [format %.1f $routed]}]
  puts [format "%-10s %-40s %-5s %5s %5d %16.1f %10s" $level $name $clock - $loads $distance $routed_text]
  puts $output [join [list $level $name $clock $driver_name "" $loads [format %.1f $distance] \
    [expr {$routed eq "" ? "" : [format %.1f $routed]}]] ,]
}
close $output

# Judge the nets
set failed 0
if {[llength $unrouted]} {
  puts "clock: FAIL: [llength $unrouted] leaf nets of the $stage database have no wire, first [lindex $unrouted 0]"
  set failed 1
}
if {$limit ne ""} {
  foreach row $rows {
    lassign $row name clock driver_name sinks loads distance
    if {$distance > $limit} {
      puts [format "clock: FAIL: %s runs %.1f um from %s to its farthest load, over %d um" $name $distance $driver_name $limit]
      set failed 1
    }
  }
}
if {$failed} {
  puts "clock: FAIL"
  exit 1
}
puts "clock: PASS"
