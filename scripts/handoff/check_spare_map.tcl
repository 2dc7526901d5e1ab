# Spare map against the configured clusters

set clusters $::env(SPARE_CLUSTERS)
set map $::env(SPARE_MAP)
puts "spare_map: checking $map against $clusters clusters"
if {![string is integer -strict $clusters] || $clusters < 1} {
  puts "spare_map: SPARE_CLUSTERS is '$clusters', not a cluster count"
  puts "spare_map: FAIL"
  exit 1
}
set scripts [file dirname [file normalize [info script]]]
source [file join $scripts .. .. flow common spare_kinds.tcl]
source [file join $scripts spare_state.tcl]

# Read the database that the map was written from, when given, else the cell library alone
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : ""}]
if {$database ne ""} {
  read_db $database
  puts "spare_map: states and nets compared with $database"
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
}

# List the cells that the clusters must hold
set expected [dict create]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set id [format %02d $cluster]
  set inputs 0
  foreach cell [lindex $spare_kinds [expr {$cluster % 2}]] {
    dict set expected spare_${id}_[spare_role $cell] $cell
    incr inputs [llength [spare_inputs [[ord::get_db] findMaster $cell]]]
  }
  for {set tie 0} {$tie * $spare_tie_fanout < $inputs} {incr tie} {
    dict set expected spare_${id}_tielo_$tie $spare_tie_cell
  }
}

# Read the map
set problems {}
if {![file readable $map]} {
  puts "spare_map: $map is missing"
  puts "spare_map: FAIL"
  exit 1
}
set stream [open $map]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
if {[lindex $lines 0] ne "name,cell,x_um,y_um,state,nets"} {
  lappend problems "header is '[lindex $lines 0]'"
}
set found [dict create]
set states [dict create]
set connections [dict create]
set names {}
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] name cell x y state nets
  if {[llength [split $line ,]] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
      || $state ni {free taken}} {
    lappend problems "unreadable row '$line'"
    continue
  }
  if {[dict exists $found $name]} {
    lappend problems "$name stands twice"
  }
  dict set found $name $cell
  dict set states $name $state
  dict set connections $name $nets
  lappend names $name
}
if {$names ne [lsort $names]} {
  lappend problems "rows are not sorted by name"
}

# Compare each state and its nets with the database, which alone says what an ECO took
if {$database ne ""} {
  set block [ord::get_db_block]
  set tie_nets [spare_tie_nets $block]
  dict for {name cell} $found {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is not in $database"
      continue
    }
    lassign [spare_state $inst $tie_nets] state nets
    if {$state ne [dict get $states $name]} {
      lappend problems "$name is $state in the database but [dict get $states $name] in the map"
    } elseif {$nets ne [dict get $connections $name]} {
      lappend problems "$name has nets '$nets' in the database but '[dict get $connections $name]' in the map"
    }
  }
}

# List the spares that an ECO took, each driving a net with every input connected
dict for {name state} $states {
  if {$state ne "taken"} {
    continue
  }
  set cell [dict get $found $name]
  puts "spare_map: $name ($cell) is taken: [dict get $connections $name]"
  set master [[ord::get_db] findMaster $cell]
  set outputs {}
  if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
  }
  set pins {}
  foreach pair [dict get $connections $name] {
    lappend pins [lindex [split $pair =] 0]
  }
  set driven 0
  foreach pin $outputs {
    if {$pin in $pins} {
      set driven 1
    }
  }
  if {!$driven} {
    lappend problems "$name is taken but its output is open"
  }
  if {$master ne "NULL"} {
    foreach pin [spare_inputs $master] {
      if {$pin ni $pins} {
        lappend problems "$name is taken with its input $pin open"
      }
    }
  }
}

# Compare cell by cell
dict for {name cell} $expected {
  if {![dict exists $found $name]} {
    lappend problems "missing $name ($cell)"
  } elseif {[dict get $found $name] ne $cell} {
    lappend problems "$name is [dict get $found $name], not $cell"
  }
}
dict for {name cell} $found {
  if {![dict exists $expected $name]} {
    lappend problems "unexpected $name ($cell)"
  }
}

# Count each cell kind, where taken cells still count as found
set counts [dict create]
dict for {name cell} $expected {
  dict incr counts $cell
}
dict for {cell count} $counts {
  set have 0
  set taken 0
  dict for {name kind} $found {
    if {$kind eq $cell} {
      incr have
      if {[dict get $states $name] eq "taken"} {
        incr taken
      }
    }
  }
  puts [format "spare_map: %-16s %4d expected %4d found %4d taken" $cell $count $have $taken]
}

foreach problem $problems {
  puts "spare_map: $problem"
}
if {[llength $problems]} {
  puts "spare_map: FAIL"
  exit 1
}
set taken [llength [lsearch -all -exact [dict values $states] taken]]
puts "spare_map: PASS, [dict size $expected] cells in $clusters clusters, $taken of them taken"
