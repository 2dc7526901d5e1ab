# Spare-cell helpers of the metal-only ECO

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
set ::eco_touched [dict create]
set ::eco_taken {}
set ::eco_ties [dict create]

# Stop the ECO on a structure that differs from the one the patch was written for
proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name is not in the start database"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "net $name is not in the start database"
  }
  return $net
}

proc eco_pin {inst_name pin_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "$inst_name has no pin $pin_name"
  }
  return $iterm
}

# Check a cell's master and the net on one of its pins
proc eco_expect {inst_name master pin_name net_name} {
  set inst [eco_inst $inst_name]
  if {[[$inst getMaster] getName] ne $master} {
    eco_fail "$inst_name is [[$inst getMaster] getName], not $master"
  }
  set net [[eco_pin $inst_name $pin_name] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    eco_fail "$inst_name/$pin_name is not on $net_name"
  }
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]]
}

# A spare is free while every input is on a spare tie net
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a role nearest a point, free its inputs and lift its dont_touch
proc eco_take {role x y} {
  set best ""
  set best_distance Inf
  foreach inst [$::eco_block getInsts] {
    if {![regexp "^spare_\\d+_${role}\$" [$inst getName]] || [lsearch -exact $::eco_taken [$inst getName]] >= 0 || ![eco_spare_free $inst]} {
      continue
    }
    lassign [eco_center $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare $role is left"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set tie [$iterm getNet]
      dict set ::eco_ties [$best getName]/[[$iterm getMTerm] getName] $tie
      eco_touch $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  lappend ::eco_taken [$best getName]
  puts [format "ECO: spare %s (%s) taken for a point at (%.1f, %.1f) um, %.1f um away" [$best getName] \
    [[$best getMaster] getName] $x $y $best_distance]
  return $best
}

# Leave an unused input of a taken spare on its tie net
proc eco_tie {inst pin_name} {
  set key [$inst getName]/$pin_name
  if {![dict exists $::eco_ties $key]} {
    eco_fail "$key was not tied"
  }
  set tie [dict get $::eco_ties $key]
  $tie setDoNotTouch 0
  [$inst findITerm $pin_name] connect $tie
  $tie setDoNotTouch 1
  puts "ECO: $key stays tied low"
}

# Connect a pin to a net and mark the net for routing
proc eco_connect {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin_name"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts "ECO: [$inst getName]/$pin_name to [$net getName]"
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  return [odb::dbNet_create $::eco_block $name]
}

proc eco_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr sinks
    }
  }
  return $sinks
}

# The net on a flop pin nearest a point whose driver has room for one more load
# Used for a spare flop's clock leaf and reset, within the fanout limit of 8.
proc eco_leaf_net {pin_name x y exclude} {
  set best ""
  set best_distance Inf
  foreach inst [$::eco_block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [lsearch -exact $exclude [$net getName]] >= 0} {
      continue
    }
    if {[eco_sinks $net] >= 8} {
      continue
    }
    lassign [eco_center $inst] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no $pin_name net with room near ($x, $y)"
  }
  puts [format "ECO: %s net %s with %d loads, its nearest flop %.1f um away" $pin_name [$best getName] [eco_sinks $best] $best_distance]
  return $best
}

# Reroute every touched net: remove its wires, then route incrementally
proc eco_route {reports} {
  dict for {name net} $::eco_touched {
    if {[$::eco_block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: nets to route again: [dict size $::eco_touched] ([join [lsort [dict keys $::eco_touched]] {, }])"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
}

# Print the taken spares as the hand-off's spare map names them
proc eco_summary {} {
  puts "ECO: spares taken: [llength $::eco_taken] ([join [lsort $::eco_taken] {, }])"
}
