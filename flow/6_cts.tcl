source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_network.tcl
source $::env(FLOW_DIR)/route_checks.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]
set start [clock seconds]

# PORT BUFFERS
# A switching port must meet only buffers or inverters, never logic or a
# register. Ports that meet anything else get a buffer of their own beside
# the pin, so the step adds nothing where placement has buffered them. They
# are kept out of later repairs, which would otherwise remove them.
# An input that meets only pin registers gets a delay cell instead. Its
# budget at the fast corner starts at 0 ps, so hold repair added one to three
# delay cells behind each such buffer (830 in all at the base of release
# 1.1); the port's own cell now gives that delay (runs/area_1_2.rst).
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_delay_master [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R]
set port_buffers 0
set port_delay_buffers 0
set port_cells_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^clk_} [$bterm getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set logic 1
    }
  }
  # A port whose only cell is a buffer or inverter gets that cell beside its
  # pin, so that the pin's wire does not run along the die edge.
  if {!$logic} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set cell [[lindex $iterms 0] getInst]
      set box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr port_cells_moved
    }
    continue
  }
  set master $port_buffer_master
  if {[$bterm getIoType] eq "INPUT"} {
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      set master $port_delay_master
      incr port_delay_buffers
    }
  }
  set buffer [odb::dbInst_create $block $master port_buffer_$port_buffers]
  set port_net [odb::dbNet_create $block port_net_$port_buffers]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  # The net on the pin keeps the port's name. A netlist names a port's net
  # after the port, so an inner net of that name would join the pin to the
  # buffer's far side and short the buffer.
  set port_name [$net getName]
  $net rename port_core_$port_buffers
  $port_net rename $port_name
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers ports buffered ($port_delay_buffers by delay cells), $port_cells_moved port cells moved beside their pins"

# SRAM CLOCK PINS
# Left on the net, the SRAMs would get a macro tree of their own, balanced
# apart from the registers. Their pins come off here and go back on the
# register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tag_master $buffer_master]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# CLOCK TREES
# LVT buffers keep the insertion delay short. The skew bound keeps the tree
# builder from spending skew on data paths, and the sink slew is set so that
# clock pins stay under 60 ps at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_sink_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set built [clock seconds]

# SRAM CLOCKS HUNG BACK
# Each SRAM gets a buffer of its own beside its clock pin, which carries
# 25 fF, fed from a net of the ungated core tree. Of the tree nets within
# reach, the one that brings the pin closest to 100 ps before the register
# mean at the slow corner is kept, which covers the SRAMs' 50 ps hold. At
# 60 ps hold repair put 405 delay cells on SRAM inputs, whose setup had 80 ps
# and more to spare (runs/area_1_2.rst).
# Trials go in the order that the buffer, about 45 ps, and the wire to it
# predict. The east end of the strip lies farthest from the clock pin, and
# its ungated nets within 60 um came 25 ps after the mean, so the reach is
# 130 um.
set sram_lead 100.0
set sram_allowance 45.0
set sram_reach 130.0
set sram_wire_delay 0.3                   ;# ps per um, predicted
set sram_trials 12
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set register_mean [register_mean_arrival clk_core slow]
set target [expr {$register_mean - $sram_lead}]
set candidates {}
foreach driver [ungated_tree_drivers [[$block findBTerm clk_core] getNet]] {
  lappend candidates [list $driver [pin_clock_arrival [pin_name $driver] slow]]
}
set units [$block getDefUnits]
set index 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  incr index

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate driver arrival
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
    if {$distance <= $sram_reach} {
      set predicted [expr {$arrival + $sram_allowance + $sram_wire_delay * $distance}]
      lappend ranked [list [expr {abs($predicted - $target)}] $driver]
    }
  }
  if {[llength $ranked] == 0} {
    error "no ungated clock tree net within $sram_reach um of [pin_name $pin]"
  }
  set best {}
  foreach trial [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_trials - 1}]] {
    set driver [lindex $trial 1]
    $input connect [$driver getNet]
    estimate_parasitics -placement
    set miss [expr {abs([pin_clock_arrival [pin_name $pin] slow] - $target)}]
    $input disconnect
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $driver]
    }
  }
  $input connect [[lindex $best 1] getNet]
}
global_connect
estimate_parasitics -placement
foreach pin $sram_pins {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  puts [format "sram clock: %-40s %6.1f ps against a register mean of %.1f ps, from %s" [pin_name $pin] \
    [pin_clock_arrival [pin_name $pin] slow] $register_mean [[[$buffer findITerm A] getNet] getName]]
}

set hung [clock seconds]

# TRUNK RULE
# Root and trunk nets of both trees, which reach no register or SRAM, get
# double spacing.
# Their width stays the layer's own: the kit's width tables allow one or five
# times the minimum on M2 to M7, and the router writes a double-width rule as
# taper, without its spacing either (DRT-9973).
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach port {clk_core clk_reg} {
  foreach net [clock_trunk_nets [[$block findBTerm $port] getNet]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the double rule"

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SHIFT PATHS
# The scan enable is left free while repairing, so that hold repair also
# covers the scan paths that shift mode times.
unset_case_analysis [get_ports scan_en]

# WIRES FOR REPAIR
# Repair works on global routes, not on placement estimates. Clock nets that
# detour round the crowded bands came up to 30 ps later on their routes at the
# fast corner, and the scan hops behind them then needed a second round of
# hold cells in the global-route stage.
global_route_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing

# REPAIR
# Hold is repaired at both corners, at the failing ends only. At a margin of
# zero or more the repair also pads ends that already meet hold, which cost
# 2,422 hold cells for 507 failing ends, and a margin just under zero stops
# that. The repaired ends still come out a few ps over, which covers what
# placing the new cells and routing again change. The delay cells, which
# placement keeps barred, are free for hold repair from here on.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin -0.01
repair_timing -setup -hold -hold_margin $hold_margin
set repaired [clock seconds]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
set legal [clock seconds]

report_clock_latency -clocks clk_core
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "cts: tree %d s, SRAM clocks %d s, repair %d s, detailed %d s, total %d s" \
  [expr {$built - $start}] [expr {$hung - $built}] [expr {$repaired - $hung}] [expr {$legal - $repaired}] \
  [expr {$legal - $start}]]

write_db $::env(RESULTS_DIR)/6_cts.odb
