source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/clock_network.tcl
read_db $::env(RESULTS_DIR)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# SHIFT PATHS
# The scan enable is left free while repairing, so that hold repair also
# covers the scan paths that shift mode times.
unset_case_analysis [get_ports scan_en]

set start [clock seconds]
set rules $platform_dir/rcx_patterns.rules

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc report_state {label} {
  puts [format "eco: %-8s setup %7.2f ps, hold %7.2f ps, %d slew, load or fanout violations" \
    $label [worst_slack max] [worst_slack min] [limit_violations]]
}

# TIMING ON ROUTED WIRES
# A sign-off run's own parasitics of this database (ECO_SPEF_DIR, with
# SS.spef and FF.spef) time the first round as sign-off does; without them
# the router's extraction stands in.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}
report_state before

# ROUTED DATABASE
# A database with nothing to move or mend goes on unchanged.
file copy -force $::env(RESULTS_DIR)/8_route.odb $::env(RESULTS_DIR)/9_eco.odb
file mtime $::env(RESULTS_DIR)/9_eco.odb [clock seconds]

# PORT REGISTER CLOCKS
# Port budgets count from the register mean, so a port register's clock must
# stay within 30 ps of it at the slow corner (the clock report). The tree
# builder bounds skew over its own sinks only, and an ungated port register
# of the final came 32 ps after the mean. A port register beyond 28 ps moves
# to the leaf net within 60 um, under the same clock gate, that brings it
# nearest the mean, if that is within 20 ps, counting 0.1 ps a micron of the
# longer wire. A leaf net takes at most four such registers. Only the nets of
# each move are routed again.
set port_skew_aim 28.0
set port_skew_target 20.0
set port_move_reach [ord::microns_to_dbu 60.0]
set port_wire_ps_per_dbu [expr {0.1 / [ord::microns_to_dbu 1.0]}]
set block [ord::get_db_block]

proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_en$|test_mode$)} [get_full_name $port]]} { lappend inputs $port }
  }
  set pins [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set instance [get_property $pin instance]
    if {[is_register [get_property $instance ref_name]]} { dict set pins "[get_full_name $instance]/CLK" 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set instance [get_property $pin instance]
    if {[is_register [get_property $instance ref_name]]} { dict set pins "[get_full_name $instance]/CLK" 1 }
  }
  return [dict keys $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The clock gate above a clock net, or "root" for the ungated tree.
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "root" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "root" }
    set net [$input getNet]
  }
  return "root"
}

set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set registers 0
      foreach sink [$net getITerms] {
        if {[is_register [[[$sink getInst] getMaster] getName]]} { incr registers }
      }
      if {$registers > 0 && [llength [$net getITerms]] <= 24} { lappend leaf_nets [list $net $iterm] }
    }
  }
}

set register_mean [register_mean_arrival clk_core slow]
set moved_nets {}
set added [dict create]
foreach name [port_register_pins] {
  if {[catch {pin_clock_arrival $name slow} arrival]} continue
  set offset [expr {$arrival - $register_mean}]
  if {abs($offset) <= $port_skew_aim} continue
  regexp {^(.*)/CLK$} $name -> instance_name
  set inst [$block findInst $instance_name]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set wire [expr {$arrival - [pin_clock_arrival [pin_name [net_driver $old_net]] slow]}]
  set gate [gate_above $old_net]
  lassign [$inst getLocation] x y
  lassign [[[net_driver $old_net] getInst] getLocation] old_x old_y
  set old_distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
  set best {}
  set best_offset $port_skew_target
  foreach entry $leaf_nets {
    lassign $entry net driver
    if {$net eq $old_net || [dict exists $added $net] && [dict get $added $net] >= 4} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $port_move_reach} continue
    if {[gate_above $net] ne $gate} continue
    set estimate [expr {[pin_clock_arrival [pin_name $driver] slow] + $wire - $register_mean \
      + max(0, $distance - $old_distance) * $port_wire_ps_per_dbu}]
    if {abs($estimate) < abs($best_offset)} {
      set best $net
      set best_offset $estimate
    }
  }
  if {$best eq {}} {
    puts [format "eco: port register %s lies %.1f ps from the mean, and no leaf net within reach brings it within %.0f ps" \
      $name $offset $port_skew_target]
    continue
  }
  dict incr added $best
  puts [format "eco: port register %s moves from %s (%.1f ps from the mean) to %s (about %.1f ps)" \
    $name [$old_net getName] $offset [$best getName] $best_offset]
  lappend moved_nets $old_net $best $clock_pin
}
if {[llength $moved_nets] > 0} {
  global_route -start_incremental
  foreach {old_net new_net clock_pin} $moved_nets {
    $clock_pin disconnect
    $clock_pin connect $new_net
    foreach net [list $old_net $new_net] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_time_limit 1800 -verbose 1
  puts "eco: port register clocks, [expr {[llength $moved_nets] / 3}] moved, [router_violations $::env(RESULTS_DIR)/9_eco_drc.rpt] router violations"
  write_db $::env(RESULTS_DIR)/9_eco.odb
  extract_parasitics -for_timing -ext_model_file $rules
  report_state "clocks"
}

# REPAIR ROUND
# Only a round with something to mend touches the routed database. Changed
# cells are placed again where they stand, and the incremental global route
# gives the detailed router the guides of the touched nets alone. Each round
# is written ahead of its extraction, which drops the router's patches.
# A margin of zero or more also pads ends that already pass: at 1 ps one round
# added 1,427 hold cells for a worst hold of -0.46 ps. The flow's extraction
# gave the same fast-corner hold as sign-off's, so the round mends only ends
# that fail.
set hold_margin -0.01
set rounds 0
# Slew and load are repaired 5% inside their limits, since rerouting the
# repaired nets moves their slews by a few ps: one end was left 1.2 ps over
# after two rounds without the margin.
while {$rounds < 3 && ([worst_slack max] < 0 || [worst_slack min] < 0 || [limit_violations] > 0)} {
  incr rounds
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_time_limit 1800 -verbose 1
  check_placement -verbose
  puts "eco: round $rounds, [router_violations $::env(RESULTS_DIR)/9_eco_drc.rpt] router violations"
  write_db $::env(RESULTS_DIR)/9_eco.odb
  extract_parasitics -for_timing -ext_model_file $rules
  report_state "round $rounds"
}
puts [format "eco: %d rounds, total %d s" $rounds [expr {[clock seconds] - $start}]]
