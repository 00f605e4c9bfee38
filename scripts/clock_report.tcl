source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_network.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]

# LIMITS
# Port registers must lie within the specification's 30 ps of the mean. The
# SRAM clock pins are hung back about 100 ps early at the slow corner, and
# must never come after the mean at either corner.
set port_skew_limit [expr {[info exists ::env(CLOCK_PORT_SKEW_PS)] ? $::env(CLOCK_PORT_SKEW_PS) : 30.0}]
set sram_lead_min [expr {[info exists ::env(CLOCK_SRAM_LEAD_MIN_PS)] ? $::env(CLOCK_SRAM_LEAD_MIN_PS) : 70.0}]
set sram_lead_max [expr {[info exists ::env(CLOCK_SRAM_LEAD_MAX_PS)] ? $::env(CLOCK_SRAM_LEAD_MAX_PS) : 130.0}]
set corners {slow fast}
set clock clk_core

if {$::env(CLOCK_PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set lines {}
set failures {}
proc note {text} {
  global lines
  lappend lines $text
  puts $text
}
proc fail {text} {
  global failures
  lappend failures $text
  note "FAIL $text"
}

# REGISTERS OF THE CLOCK
set registers {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
  if {[is_register [get_property [get_property $pin instance] ref_name]]} {
    lappend registers [get_full_name $pin]
  }
}
if {[llength $registers] == 0} {
  error "$clock reaches no register"
}

# PORT REGISTERS
# Registers that a port path starts or ends at, on ports with a budget.
set budget_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|scan_en$|test_mode$)} $name]} {
    continue
  }
  lappend budget_inputs $port
}
set port_registers {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
  set instance [get_property $pin instance]
  if {[is_register [get_property $instance ref_name]]} {
    dict set port_registers "[get_full_name $instance]/CLK" 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set instance [get_property $pin instance]
  if {[is_register [get_property $instance ref_name]]} {
    dict set port_registers "[get_full_name $instance]/CLK" 1
  }
}
set clocked {}
foreach name [dict keys $port_registers] {
  if {[catch {pin_clock_arrival $name slow $clock}] == 0} {
    lappend clocked $name
  }
}
set port_registers $clocked
if {[llength $port_registers] == 0} {
  error "no $clock register on a port path"
}

# SRAM CLOCK PINS
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tag_master $buffer_master]} {
    lappend sram_pins "[$inst getName]/clk"
  }
}

note [format "clock report: %s, %d registers, %d on port paths, %d SRAM clock pins" \
  $clock [llength $registers] [llength $port_registers] [llength $sram_pins]]
note [format "limits: port registers within %.0f ps of the mean; SRAM lead %.0f to %.0f ps at the slow corner, over 0 at the fast one" \
  $port_skew_limit $sram_lead_min $sram_lead_max]

foreach corner $corners {
  # INSERTION AND SKEW
  set arrivals {}
  foreach name $registers {
    dict set arrivals $name [pin_clock_arrival $name $corner $clock]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  note ""
  note "corner $corner"
  note [format "  %-28s %8s %8s %8s %8s" "group" "min ps" "mean ps" "max ps" "spread"]
  note [format "  %-28s %8.1f %8.1f %8.1f %8.1f" "all registers" $low $mean $high [expr {$high - $low}]]

  # PORT REGISTERS AGAINST THE MEAN
  set offsets {}
  foreach name $port_registers {
    lappend offsets [list [expr {[dict get $arrivals $name] - $mean}] $name]
  }
  set port_values [lmap entry $offsets {lindex $entry 0}]
  set port_low [tcl::mathfunc::min {*}$port_values]
  set port_high [tcl::mathfunc::max {*}$port_values]
  note [format "  %-28s %8.1f %8.1f %8.1f %8.1f" "port registers" [expr {$mean + $port_low}] \
    [expr {$mean + ([tcl::mathop::+ {*}$port_values] / [llength $port_values])}] \
    [expr {$mean + $port_high}] [expr {$port_high - $port_low}]]
  set worst {0.0 {}}
  foreach entry $offsets {
    if {abs([lindex $entry 0]) > abs([lindex $worst 0])} {
      set worst $entry
    }
  }
  note [format "  port skew: %.1f ps at %s" [lindex $worst 0] [lindex $worst 1]]
  if {abs([lindex $worst 0]) > $port_skew_limit} {
    fail [format "%s: port register %s lies %.1f ps from the mean, over %.0f ps" $corner [lindex $worst 1] \
      [lindex $worst 0] $port_skew_limit]
  }

  # SRAM PINS AGAINST THE MEAN
  foreach name $sram_pins {
    set arrival [pin_clock_arrival $name $corner $clock]
    set lead [expr {$mean - $arrival}]
    note [format "  %-44s %8.1f ps, %6.1f ps before the mean" [string map {\\ ""} $name] $arrival $lead]
    if {$corner eq "slow" && ($lead < $sram_lead_min || $lead > $sram_lead_max)} {
      fail [format "%s: SRAM clock %s leads the mean by %.1f ps, outside %.0f to %.0f" \
        $corner $name $lead $sram_lead_min $sram_lead_max]
    } elseif {$lead <= 0} {
      fail [format "%s: SRAM clock %s comes %.1f ps after the mean" $corner $name [expr {-$lead}]]
    }
  }
}

set out [open $::env(CLOCK_REPORT) w]
puts $out [join $lines \n]
close $out
if {[llength $failures] > 0} {
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: PASS"
