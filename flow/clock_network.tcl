# CLOCK NETWORK QUERIES

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising-edge arrival of the clock at a pin, midway between early and late, in ps.
proc pin_clock_arrival {name corner {clock clk_core}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $name in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_tree_node {master_name} {
  return [regexp {^(BUF|INV|CKINV|ICG)} $master_name]
}

proc is_register {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]
}

# Mean arrival over the rising-edge registers of a clock, gated or not.
proc register_mean_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![is_register [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set total [expr {$total + [pin_clock_arrival [get_full_name $pin] $corner $clock]}]
    incr count
  }
  if {$count == 0} {
    error "$clock reaches no register"
  }
  return [expr {$total / $count}]
}

# Output pins of the buffers between the root net and the first clock gate.
proc ungated_tree_drivers {root} {
  set drivers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $drivers
}

# Nets of the clock network that drive only buffers, inverters and clock gates.
proc clock_trunk_nets {root} {
  set trunks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_node [[$inst getMaster] getName]]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}
