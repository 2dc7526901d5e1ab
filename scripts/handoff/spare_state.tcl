# Spare state from the database

# Return the nets of the spare tie cells
proc spare_tie_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_tielo_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Return the state of one spare and its PIN=net pairs.
# A spare is free while every input sits on a tie net and its outputs are open, and taken
# once an ECO has moved or freed any pin. A tie is taken once it drives a cell that is not a spare.
proc spare_state {inst tie_nets} {
  set tie [string match spare_*_tielo_* [$inst getName]]
  set state free
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {!$tie && [$iterm isInputSignal]} {
        set state taken
      }
      continue
    }
    lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    if {$tie} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
          set state taken
        }
      }
    } elseif {[$iterm isOutputSignal] || [$net getName] ni $tie_nets} {
      set state taken
    }
  }
  return [list $state [join [lsort $nets] " "]]
}
