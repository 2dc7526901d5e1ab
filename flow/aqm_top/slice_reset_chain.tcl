# Slice reset synchronizers in the scan chains

# The chains are stitched by location before global placement, and slice_reset_place.tcl moves
# each synchronizer beside its slice's rst_n pin afterwards. In Release run 1 stage2 of slice 3
# then drove its chain successor far away (313 fF at sign-off), and placing the flops there
# before stitching was not enough, as global placement started afresh: a placement buffer
# 916 um away came to sit between stage2 of slice 1 and its reset gate. So take each pair out of
# its chain and put it back in after the scan flop nearest to its new place.
set block [ord::get_db_block]

# Port that a clock pin hangs from, through clock gates and buffers
proc reset_chain_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach name {CLK A} {
      set input [[$driver getInst] findITerm $name]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Remove the buffers that a net drives, moving their loads onto the net
proc reset_chain_unbuffer {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

set dbu [$block getDbUnitsPerMicron]
foreach index {0 1 2 3} {
  # Find the pair by its RTL names
  set stages {}
  foreach stage {stage1 stage2} {
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string first "g_slice_reset\[$index\].u_reset.$stage" $name] == 0 && [string match {*$_DFF_*_} $name]} {
        lappend stages $inst
      }
    }
  }
  if {[llength $stages] != 2} {
    utl::error FLW 840 "the synchronizer of u_slice$index has [llength $stages] flops, not 2"
  }
  lassign $stages first second
  if {[[$second findITerm SCD] getNet] ne [[$first findITerm Q] getNet]} {
    utl::error FLW 841 "stage2 of u_slice$index does not follow stage1 in its scan chain"
  }

  # Take out the placement buffers behind both stages
  set removed [expr {[reset_chain_unbuffer [[$first findITerm Q] getNet]] + [reset_chain_unbuffer [[$second findITerm Q] getNet]]}]

  # Close the chain over the pair: its successors take the pair's scan input
  set before [[$first findITerm SCD] getNet]
  set output [[$second findITerm Q] getNet]
  set successors {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" || [string match scan_out*_buffer [[$iterm getInst] getName]])} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    utl::error FLW 842 "stage2 of u_slice$index has [llength $successors] scan successors, not 1"
  }
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect $before
  [$first findITerm SCD] disconnect

  # Find the nearest scan flop of the same clock that feeds one plain scan successor
  # Synchronizer stages and flops whose successor takes their Q as data too are passed over.
  set clock [reset_chain_clock_root [$first findITerm CLK]]
  lassign [$first getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [string match {*u_reset.stage*} [$inst getName]]} {
      continue
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      continue
    }
    set next ""
    set plain 1
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          set plain 0
        }
        set next $iterm
      }
    }
    if {$next eq "" || !$plain || [[[$next getInst] findITerm D] getNet] eq $q} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {($nearest eq "" || $distance < $nearest_distance) && [reset_chain_clock_root [$inst findITerm CLK]] eq $clock} {
      set nearest $inst
      set nearest_distance $distance
      set nearest_next $next
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 843 "no scan flop of clock $clock can take the synchronizer of u_slice$index"
  }

  # Insert the pair after it
  $nearest_next disconnect
  $nearest_next connect $output
  [$first findITerm SCD] connect [[$nearest findITerm Q] getNet]
  utl::info FLW 844 [format "u_slice%d reset: synchronizer relinked after %s, %.1f um away, %d placement buffers removed" \
    $index [$nearest getName] [expr {$nearest_distance / double($dbu)}] $removed]
}
