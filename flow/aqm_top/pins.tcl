# Block pins by side

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Span of a slice's pins along one axis, in microns
proc pin_span { slice patterns axis } {
  set low ""
  set high ""
  foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![llength [lmap pattern $patterns { if { [string match $pattern $name] } { set pattern } else { continue } }]] } {
      continue
    }
    set box [$iterm getBBox]
    set from [expr { $axis == "y" ? [$box yMin] : [$box xMin] }]
    set to [expr { $axis == "y" ? [$box yMax] : [$box xMax] }]
    if { $low == "" || $from < $low } {
      set low $from
    }
    if { $high == "" || $to > $high } {
      set high $to
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format "%.2f-%.2f" [expr { $low / double($dbu) }] [expr { $high / double($dbu) }]]
}

proc slice_edge { slice edge } {
  set box [[[ord::get_db_block] findInst $slice] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { [$box $edge] / double($dbu) }]
}

# Channels between the slices, with the column kept 2 um clear of the slice edges
set spine [format "%.2f-%.2f" [slice_edge u_slice1 yMax] [slice_edge u_slice0 yMin]]
set column [format "%.2f-%.2f" [expr { [slice_edge u_slice0 xMax] + 2 }] [expr { [slice_edge u_slice2 xMin] - 2 }]]

# Descriptors of groups 0 and 1 level with their slices, groups 2 and 3 into the spine
# The two register stages of a group need more of the 40 um west channel than the span of its slice's
# descriptor pins. Their ports take a window centred on that span and as tall as the stages need at the
# placement density, so that the stages spread evenly to both sides of the slice pins and each bit keeps
# its vertical run from stage to slice pin short. The stages grow by the hold, clock and tree buffers that
# later steps add beside them, about 1.45 times their flops' area (Top route 1, run 13).
proc stage_window { group slice } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  # Instance names of the flat netlist keep the escaped brackets of the generate block
  set prefix "g_group\\\[$group\\\].u_pipe."
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] == 0 && [regexp {^(desc_data_pin|desc_valid_pin|slice_desc_data|slice_desc_valid)} [string range $name [string length $prefix] end]] } {
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  if { $area == 0.0 } {
    utl::error FLW 961 "No descriptor stage registers of group $group"
  }
  set channel [expr { [slice_edge u_slice0 xMin] - [[$block getCoreArea] xMin] / double($dbu) }]
  set height [expr { 1.45 * $area / ($channel * $::env(PLACE_DENSITY)) }]
  lassign [split [pin_span $slice {desc_*} y] -] low high
  set height [expr { max($height, $high - $low) }]
  set core_low [expr { [[$block getCoreArea] yMin] / double($dbu) }]
  set core_high [expr { [[$block getCoreArea] yMax] / double($dbu) }]
  set from [expr { ($low + $high - $height) / 2 }]
  set from [expr { min(max($from, $core_low), $core_high - $height) }]
  set window [format "%.2f-%.2f" $from [expr { $from + $height }]]
  utl::info FLW 962 "Descriptor ports of group $group: [format %.0f $area] um2 of stage registers, pins $low-$high, window $window"
  return $window
}
set_io_pin_constraint -pin_names [get_ports {desc0_*}] -region left:[stage_window 0 u_slice0]
set_io_pin_constraint -pin_names [get_ports {desc1_*}] -region left:[stage_window 1 u_slice1]
set_io_pin_constraint -pin_names [get_ports {desc2_* desc3_*}] -region left:$spine

# Verdicts and reports of groups 2 and 3 level with their slices, groups 0 and 1 out of the spine
set_io_pin_constraint -pin_names [get_ports {verdict2_* report2_*}] -region right:[pin_span u_slice2 {verdict_* report_*} y]
set_io_pin_constraint -pin_names [get_ports {verdict3_* report3_*}] -region right:[pin_span u_slice3 {verdict_* report_*} y]
set_io_pin_constraint -pin_names [get_ports {verdict0_* report0_* verdict1_* report1_*}] -region right:$spine

# Clocks, resets and APB over the centre column, scan under it
set_io_pin_constraint -pin_names [get_ports {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
  -region top:$column
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:$column
