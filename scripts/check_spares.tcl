# SPARE-CELL CHECK
# Reads a placed or routed database and judges its spare groups against the
# plan (section Spare cells) and flow/settings.tcl:
#   mix         every group holds the planned gates, one scan flop and one tie
#   ties        gate inputs and the flop's data input are on the group's tie
#               net, which the group's tie cell drives; gate outputs are open
#   flop        the flop is clocked by clk_core and sits in a scan chain
#               (SI and QN connected)
#   dont-touch  gates, ties and tie nets are dont_touch, the flop is not
#   keep-outs   no spare cell in a macro's halo, a pin field or a corner of
#               the buffer pair
#   reach       every other clk_core scan register lies within the reach of
#               a group's centre
# Writes one line a group to CHECK_SPARE_TABLE: name, centre, region, cells.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/keepouts.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc verdict {name ok text} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

# GROUPS
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
verdict groups [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups, \
[tcl::mathop::+ 0 {*}[lmap {g members} $groups {llength $members}]] cells"

# MIX
# Repair may size a spare flop, which is left free: any drive and flavour of
# its type counts as the planned flop.
regexp {^([A-Z]+)x} $spare_flop -> flop_type
set planned [dict create]
foreach {type count} $spare_gates { dict incr planned ${type}_ASAP7_75t_$spare_flavor $count }
dict incr planned "${flop_type} flop"
dict incr planned ${spare_tie}_ASAP7_75t_$spare_flavor
set wrong_mix {}
dict for {group members} $groups {
  set found [dict create]
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[regexp "^${flop_type}x\\d+_ASAP7_75t_(R|L|SL)\$" $master]} { set master "${flop_type} flop" }
    dict incr found $master
  }
  if {[lsort -stride 2 [dict get $found]] ne [lsort -stride 2 [dict get $planned]]} {
    lappend wrong_mix "$group ([dict get $found])"
  }
}
verdict mix [expr {[llength $wrong_mix] == 0}] \
  "[expr {[dict size $groups] - [llength $wrong_mix]}] groups hold the planned [dict get $planned], [llength $wrong_mix] do not [lrange $wrong_mix 0 1]"

# TIES, FLOP AND DONT_TOUCH
set core_registers {}
foreach cell [all_registers -clock clk_core -cells] { lappend core_registers [[sta::sta_to_db_inst $cell] getName] }
set tie_faults {}
set flop_faults {}
set touch_faults {}
dict for {group members} $groups {
  set tie_net ""
  foreach inst $members {
    if {[string match ${spare_tie}_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
      }
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    lappend tie_faults "$group has no driven tie net"
    continue
  }
  if {![$tie_net isDoNotTouch]} { lappend touch_faults "net [$tie_net getName]" }
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set is_flop [expr {[$inst findITerm SI] ne "NULL"}]
    set is_tie [string match ${spare_tie}_* $master]
    if {$is_flop == [$inst isDoNotTouch]} { lappend touch_faults [$inst getName] }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$is_flop} {
        switch -- $pin {
          D { if {$net ne $tie_net} { lappend tie_faults "[$inst getName]/D" } }
          SI - QN { if {$net eq "NULL"} { lappend flop_faults "[$inst getName]/$pin open" } }
        }
      } elseif {!$is_tie} {
        if {[$mterm getIoType] eq "INPUT" && $net ne $tie_net} { lappend tie_faults "[$inst getName]/$pin" }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend tie_faults "[$inst getName]/$pin drives [$net getName]"
        }
      }
    }
    if {$is_flop && [$inst getName] ni $core_registers} { lappend flop_faults "[$inst getName] not clocked by clk_core" }
  }
}
verdict ties [expr {[llength $tie_faults] == 0}] "[llength $tie_faults] pins off their group's tie net or outputs in use [lrange $tie_faults 0 2]"
verdict flop [expr {[llength $flop_faults] == 0}] "[llength $flop_faults] spare flops unclocked or out of a chain [lrange $flop_faults 0 2]"
verdict dont-touch [expr {[llength $touch_faults] == 0}] \
  "[llength $touch_faults] gates, ties or tie nets not dont_touch, or flops that are [lrange $touch_faults 0 2]"

# KEEP-OUTS
set keepouts [concat [macro_keepouts $block $macro_halo] [placement_keepouts $block]]
set intruders {}
dict for {group members} $groups {
  foreach inst $members {
    set box [$inst getBBox]
    set hit [keepout_hit $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$hit ne ""} { lappend intruders "[$inst getName] in $hit" }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] "[llength $intruders] spare cells in a halo, pin field or buffer corner [lrange $intruders 0 1]"

# REACH AND REGIONS
# A group's region: the band north or south of the macro row (above or below
# a macro that spans its x), or the macro row between the nearest macros west
# and east of it (tag RAMs T0 to T7, buffer RAMs B0, B1, west to east).
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set macros [lsort -integer -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 2}]]
set row_top [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 3}]]
set macro_names {T0 T1 T2 T3 T4 T5 T6 T7 B0 B1}
proc region {x y} {
  global macros row_bottom row_top macro_names
  foreach macro $macros {
    if {$x >= [lindex $macro 0] && $x <= [lindex $macro 1]} {
      return [expr {$y > [lindex $macro 3] ? "north band" : "south band"}]
    }
  }
  if {$y < $row_bottom} { return "south band" }
  if {$y > $row_top} { return "north band" }
  set west "core edge"
  set east "core edge"
  foreach macro $macros name $macro_names {
    if {[lindex $macro 1] <= $x} { set west $name }
    if {[lindex $macro 0] >= $x && $east eq "core edge"} { set east $name }
  }
  return "macro row, $west to $east"
}
set centres {}
set table [open $::env(CHECK_SPARE_TABLE) w]
puts $table "group\tx_um\ty_um\tregion\tcells"
dict for {group members} $groups {
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $x $y]
  puts $table [format "%s\t%.1f\t%.1f\t%s\t%d" $group [expr {$x / $dbu}] [expr {$y / $dbu}] [region $x $y] [llength $members]]
}
close $table
set farthest 0
set farthest_name ""
set beyond 0
set registers 0
foreach name $core_registers {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] eq "NULL" || [string match spare_g* $name]} continue
  incr registers
  set box [$inst getBBox]
  set rx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best 1e18
  foreach centre $centres { set best [expr {min($best, hypot($rx - [lindex $centre 0], $ry - [lindex $centre 1]))}] }
  if {$best > $spare_reach_um * $dbu} { incr beyond }
  if {$best > $farthest} {
    set farthest $best
    set farthest_name $name
  }
}
verdict reach [expr {$registers > 0 && $beyond == 0}] [format "%d clk_core scan registers, %d beyond %.1f um of a group's centre, farthest %.2f um (%s)" \
  $registers $beyond $spare_reach_um [expr {$farthest / $dbu}] $farthest_name]

puts "spare check: $failures failed"
exit [expr {$failures > 0}]
