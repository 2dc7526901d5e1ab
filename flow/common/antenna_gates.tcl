# Antenna diodes beside failing gates

# A diode that repair_antennas places where its global route runs can end up on the
# far side of the violating wire. A hold buffer at a slice port, whose gate is smaller
# than the port buffer's, failed so in every round of the slice's first sized ECO
# (desc_data[108], Metal2 ratio 231 against 200). From the third round, each gate that
# still fails gets a diode of its own beside it, which the router joins on Metal1 or
# Metal2 next to the gate.
proc violating_gates { report } {
  check_antennas -report_file $report
  set gates {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $net ne "" && $pin ne "" && [lsearch -exact $gates [list $net $pin]] < 0} {
      lappend gates [list $net $pin]
    }
  }
  close $file
  return $gates
}

proc add_gate_diodes { gates } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  global_route -start_incremental
  set diodes {}
  foreach gate $gates {
    lassign $gate net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna report names $net_name at $pin_name, which the database does not hold"
    }
    set diode [odb::dbInst_create $block $master "eco_diode_[llength $diodes]_[$inst getId]"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    puts "Diode beside $pin_name on $net_name"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
}

