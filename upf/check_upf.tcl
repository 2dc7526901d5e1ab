# Power intent check

set upf_file $::env(UPF_FILE)
set out_dir $::env(UPF_OUT)
set failures 0
read_db $::env(UPF_DB)
set block [ord::get_db_block]
puts "upf: [$block getName] from $::env(UPF_DB)"

# Read the UPF one command at a time.
# OpenROAD knows only part of IEEE 1801, so each command that it cannot read
# is listed and left to the checks below.
set accepted 0
set unread {}
set command ""
set stream [open $upf_file]
foreach line [split [read $stream] \n] {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} continue
  append command [string trimright $line "\\"] " "
  if {[string match {*\\} $line] || ![info complete $command]} continue
  set name [lindex $command 0]
  if {[info commands $name] eq "" || $name eq "upf_version"} {
    lappend unread "no command: [string range $command 0 60]"
  } elseif {[catch {uplevel #0 $command} message]} {
    if {[string match "*STA-0562*" $message] || [string match "*not a known keyword*" $message]} {
      lappend unread "option: [string range $command 0 60]"
    } else {
      puts "upf: FAIL OpenROAD rejects: $command ($message)"
      incr failures
    }
  } else {
    incr accepted
  }
  set command ""
}
close $stream
puts "upf: OpenROAD read $accepted commands and cannot read [llength $unread]:"
foreach item $unread {
  puts "upf:   $item"
}

# Compare what OpenROAD kept with the intent
write_upf $out_dir/openroad.upf
set stream [open $out_dir/openroad.upf]
set kept [regsub -all {\\\n\s*} [read $stream] " "]
close $stream
foreach {pattern what} {
  {create_power_domain PD_TOP\s+-elements \{\.\}} "PD_TOP holds the top scope"
  {create_power_domain PD_SW\s+-elements \{\{u_slice2\} \{u_slice3\}\}} "PD_SW holds u_slice2 and u_slice3"
  {set_isolation ISO_SLICE2\s+-domain \{PD_SW\}\s+-applies_to outputs\s+-location parent\s+-clamp_value 0\s+-isolation_signal \{slice_held\[2\]\}\s+-isolation_sense high} "slice 2 clamps to 0 at the parent on slice_held\[2\]"
  {set_isolation ISO_SLICE3\s+-domain \{PD_SW\}\s+-applies_to outputs\s+-location parent\s+-clamp_value 0\s+-isolation_signal \{slice_held\[3\]\}\s+-isolation_sense high} "slice 3 clamps to 0 at the parent on slice_held\[3\]"
} {
  if {[regexp $pattern $kept]} {
    puts "upf: kept by OpenROAD: $what"
  } else {
    puts "upf: FAIL not kept by OpenROAD: $what"
    incr failures
  }
}

# Net behind the buffers that placement adds to a fanout
proc buffer_root {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Check every output of a switched slice against its clamps in the netlist
foreach slice {2 3} {
  set inst [$block findInst u_slice$slice]
  if {$inst eq "NULL"} {
    puts "upf: FAIL u_slice$slice is not in the netlist"
    incr failures
    continue
  }
  set outputs 0
  set diodes 0
  set enables {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm isSpecial]} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} continue
    incr outputs
    if {[llength [$net getBTerms]] > 0} {
      puts "upf: FAIL u_slice$slice/$pin reaches a port without a clamp"
      incr failures
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set cell [$load getInst]
      set load_pin [[$load getMTerm] getName]
      # An antenna diode has no supply, so a floating input draws no current in it
      if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
        continue
      }
      # A clamp is an AND2 of any drive: the flow sizes those whose outputs run far from their slice pin
      if {![string match "sg13g2_and2_*" [[$cell getMaster] getName]] || $load_pin ne "A"
          || ![string match "u_clamp$slice.*" [$cell getName]]} {
        puts "upf: FAIL u_slice$slice/$pin drives [$cell getName]/$load_pin, which is no clamp"
        incr failures
        continue
      }
      set enable [buffer_root [[$cell findITerm B] getNet]]
      if {$enable ne "NULL" && [lsearch -exact $enables [$enable getName]] < 0} {
        lappend enables [$enable getName]
      }
    }
  }
  if {$outputs != 53} {
    puts "upf: FAIL u_slice$slice has $outputs connected outputs, expected 53"
    incr failures
  }
  if {[llength $enables] != 1} {
    puts "upf: FAIL the clamps of u_slice$slice have [llength $enables] enable nets: $enables"
    incr failures
  } else {
    set driver [[[$block findNet [lindex $enables 0]] getFirstOutput] getInst]
    if {[string match "u_slice*" [$driver getName]]} {
      puts "upf: FAIL the clamp enable of u_slice$slice comes from [$driver getName]"
      incr failures
    }
    puts "upf: u_slice$slice: $outputs outputs, clamp enable [lindex $enables 0], $diodes antenna diodes on them"
  }
}

if {$failures > 0} {
  puts "upf: FAIL, $failures errors"
  exit 1
}
puts "upf: PASS"
