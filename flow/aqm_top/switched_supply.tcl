# VDD_SW straps and supply taps

# Build the VDD_SW straps in a second pass, since a macro grid with straps of its own clears the VDD and VSS straps over its slices.
global tm2_switched_width tm2_pitch tm2_offset
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set switched_patterns {}
foreach inst [$block getInsts] {
  set vdd [$inst findITerm VDD]
  if { $vdd == "NULL" || [[$vdd getNet] getName] != "VDD_SW" } {
    continue
  }
  lappend switched_patterns "^[$inst getName]\$"

  # Offset each slice's straps from its own lower edge, since a macro grid counts from there and the core grid from
  # the core edge, so that they fall midway between the VSS and VDD straps
  set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]
  set slice_y [expr { [[$inst getBBox] yMin] / double($dbu) }]
  set offset [expr { fmod($core_y + $tm2_offset + $tm2_pitch / 4 - $slice_y, $tm2_pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $tm2_pitch }]
  }
  define_pdn_grid -macro -name [$inst getName]_switched -instances "^[$inst getName]\$" -grid_over_pg_pins
  add_pdn_stripe -grid [$inst getName]_switched -layer TopMetal2 -width $tm2_switched_width -pitch $tm2_pitch \
    -offset [format %.2f $offset] -nets {VDD_SW}
  add_pdn_connect -grid [$inst getName]_switched -layers {TopMetal1 TopMetal2}
}
pdngen -dont_add_pins

# Join the VDD_SW straps of both switched slices in the east strip
# Each slice's macro grid ends at its own edge, which leaves VDD_SW in two pieces. Extend every VDD_SW strap
# into the strip and tie them with a TopMetal1 strap that has no vias below it, so that it closes no track.
set switched_net [$block findNet VDD_SW]
set top_via ""
set via_width 0
foreach swire [$switched_net getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] && [$box getBlockVia] != "NULL" && [[$box getBlockVia] getBottomLayer] != "NULL" && [[[$box getBlockVia] getBottomLayer] getName] == "TopMetal1" } {
      set top_via [$box getBlockVia]
      set via_width [$box getDX]
      break
    }
  }
  if { $top_via != "" } {
    break
  }
}
if { $top_via == "" } {
  utl::error FLW 944 "no TopVia2 via on VDD_SW to reuse"
}
set strip_x0 [expr { [[[$block findInst u_slice2] getBBox] xMax] + round(3.0 * $dbu) }]
set strip_x1 [expr { $strip_x0 + $via_width }]
set join_wire [odb::dbSWire_create $switched_net ROUTED]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set join_low ""
set join_high ""
foreach swire [$switched_net getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" || [$box xMax] >= $strip_x1 } {
      continue
    }
    odb::dbSBox_create $join_wire $tm2 [$box xMax] [$box yMin] $strip_x1 [$box yMax] STRIPE
    odb::dbSBox_create $join_wire $top_via [expr { ($strip_x0 + $strip_x1) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] STRIPE
    if { $join_low == "" || [$box yMin] < $join_low } {
      set join_low [$box yMin]
    }
    if { $join_high == "" || [$box yMax] > $join_high } {
      set join_high [$box yMax]
    }
  }
}
odb::dbSBox_create $join_wire $tm1 $strip_x0 $join_low $strip_x1 $join_high STRIPE
utl::info FLW 945 "Joined the VDD_SW straps on TopMetal1 from [expr { $join_low / double($dbu) }] to [expr { $join_high / double($dbu) }] um"

# Supply trunks on TopMetal1
source $::env(TOP_FLOW_DIR)/supply_trunks.tcl

# Supply taps on TopMetal2

# Remove the pins that pdngen put at every strap end, so that supply enters only at the taps
foreach net_name {VDD VSS VDD_SW} {
  set bterm [$block findBTerm $net_name]
  if { $bterm != "NULL" } {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
proc strap_boxes { net_name } {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2" } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc add_tap { net_name box x } {
  set block [ord::get_db_block]
  set tap_length [expr { 20 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setSigType [[$block findNet $net_name] getSigType]
    $bterm setIoType INOUT
  }
  # Start each tap on the 10 nm grid, since fractions of the die width fall off the kit's 5 nm drawing grid
  set x0 [expr { round(max([$box xMin], $x - $tap_length / 2) / 10.0) * 10 }]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] $x0 [$box yMin] [expr { $x0 + $tap_length }] [$box yMax]
  $bpin setPlacementStatus FIRM
}

# Three taps each for VDD and VSS on the outermost straps along the north and south edges
set die_width [[$block getDieArea] dx]
foreach net_name {VDD VSS} {
  set south ""
  set north ""
  foreach box [strap_boxes $net_name] {
    if { [$box getDX] < 0.9 * $die_width } {
      continue
    }
    if { $south == "" || [$box yMin] < [$south yMin] } {
      set south $box
    }
    if { $north == "" || [$box yMin] > [$north yMin] } {
      set north $box
    }
  }
  foreach edge_box [list $south $north] {
    foreach fraction {0.1667 0.5 0.8333} {
      add_tap $net_name $edge_box [expr { round($die_width * $fraction) }]
    }
  }
}

# Two VDD_SW taps over each switched slice, on the strap nearest its middle
foreach pattern $switched_patterns {
  set slice_box [[$block findInst [string trim $pattern {^$}]] getBBox]
  set middle [expr { ([$slice_box yMin] + [$slice_box yMax]) / 2 }]
  set nearest ""
  foreach box [strap_boxes VDD_SW] {
    if { [$box xMin] >= [$slice_box xMin] - 1 && [$box xMax] <= [$slice_box xMax] + 1 && [$box yMin] > [$slice_box yMin] && [$box yMax] < [$slice_box yMax] } {
      set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $middle) }]
      if { $nearest == "" || $distance < $best } {
        set nearest $box
        set best $distance
      }
    }
  }
  foreach fraction {0.25 0.75} {
    add_tap VDD_SW $nearest [expr { round([$slice_box xMin] + ([$slice_box xMax] - [$slice_box xMin]) * $fraction) }]
  }
}

foreach net_name {VDD VSS VDD_SW} {
  puts "Taps on $net_name: [llength [[$block findBTerm $net_name] getBPins]]"
}

# Measure the TopMetal2 spacing rule TM2.bR: lines wider than 5 um keep 5 um apart where they run side by side for over 50 um
set boxes {}
foreach net_name {VDD VSS VDD_SW} {
  foreach box [strap_boxes $net_name] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set wide [expr { 5.0 * $dbu }]
set run [expr { 50.0 * $dbu }]
set closest ""
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if { $by0 < $ay1 || min($ay1 - $ay0, $by1 - $by0) <= $wide || min($ax1, $bx1) - max($ax0, $bx0) <= $run } {
      continue
    }
    set gap [expr { $by0 - $ay1 }]
    if { $closest == "" || $gap < $closest } {
      set closest $gap
    }
  }
}
if { $closest != "" && $closest < $wide } {
  utl::error FLW 930 "TopMetal2 straps [expr { $closest / double($dbu) }] um apart, under the 5 um of TM2.bR"
}
puts "Closest parallel TopMetal2 straps: [expr { $closest / double($dbu) }] um"
