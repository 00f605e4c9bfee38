source $::env(CHECK_SETTINGS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$tag_master.lef
read_lef $platform_dir/lef/$buffer_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc um {value} { return [expr {double($value) / $::dbu}] }
proc verdict {name ok text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}
proc by_name {a b} { return [string compare -nocase [$a getName] [$b getName]] }

# OBJECTS
set tags {}
set buffers {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    switch [$master getName] $tag_master { lappend tags $inst } $buffer_master { lappend buffers $inst }
  } elseif {![string match -nocase "*FILLER*" [$master getName]] && ![string match -nocase "DECAP*" [$master getName]]} {
    lappend cells $inst
  }
}
set tags [lsort -dictionary -command by_name $tags]
set buffers [lsort -command by_name $buffers]
verdict macros [expr {[llength $tags] == 8 && [llength $buffers] == 2}] \
  "[llength $tags] $tag_master, [llength $buffers] $buffer_master"

# UTILIZATION
# Cell area, taps included, over the core less the macros and their halos.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set halo [expr {round($macro_halo * $dbu)}]
set keepout_area 0.0
set keepouts {}
foreach macro [concat $tags $buffers] {
  set box [$macro getBBox]
  set x0 [expr {max([$box xMin] - $halo, $core_x0)}]
  set y0 [expr {max([$box yMin] - $halo, $core_y0)}]
  set x1 [expr {min([$box xMax] + $halo, $core_x1)}]
  set y1 [expr {min([$box yMax] + $halo, $core_y1)}]
  lappend keepouts [list $x0 $y0 $x1 $y1 [$macro getName]]
  set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_g* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]
set figures [format "cells %.0f um2, core %.2f x %.2f um (%.0f um2), macros and halos %.0f um2" \
  $cell_area [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $core_area $keepout_area]

# At the start (the grid checkpoint: flops at their scan twins, taps in, no
# cell placed yet) the utilization is held to the requirement. As placed it is
# reported beside that, and not judged: the requirement sets the start.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage eq "start"} {
  source $::env(FLOW_DIR)/floorplan_targets.tcl
  if {![dict exists $start_utilization $::env(CHECK_LEVEL)]} {
    verdict start-util 0 "no start target for $::env(CHECK_LEVEL)"
  } else {
    lassign [dict get $start_utilization $::env(CHECK_LEVEL)] low high
    verdict start-util [expr {$utilization >= $low && $utilization <= $high}] \
      [format "%.2f%% at the start (%s; %.1f to %.1f%% allowed)" $utilization $figures $low $high]
  }
  puts "floorplan check: $failures failed"
  exit [expr {$failures > 0}]
} elseif {$stage ne "placed"} {
  verdict stage 0 "unknown CHECK_STAGE $stage"
}
puts [format "INFO  %-14s %.2f%% as placed (%s; reported, not judged)" placed-util $utilization $figures]
puts [format "INFO  %-14s %.2f%% as placed without the %d spare cells (%.1f um2; reported, not judged)" placed-util \
  [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $keepout_area)}] $spare_count $spare_area]

# KEEP-OUTS
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend intruders "[$inst getName] (unplaced)"
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 macro
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $macro"
    }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo of $macro_halo um [lrange $intruders 0 4]"

# MACRO ORIENTATION AND ORDER
set wrong {}
foreach macro [concat $tags $buffers] orient [concat $tag_orientations $buffer_orientations] {
  if {[$macro getOrient] ne $orient} {
    lappend wrong "[$macro getName] [$macro getOrient] (planned $orient)"
  }
}
verdict orientation [expr {[llength $wrong] == 0}] "[llength $wrong] macros differ from the plan [lrange $wrong 0 4]"

set row [concat $tags $buffers]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set out_of_row {}
set previous $core_x0
foreach macro $row {
  set box [$macro getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] < $previous || abs($centre - $middle) > 0.01 * ($core_y1 - $core_y0)} {
    lappend out_of_row [$macro getName]
  }
  set previous [$box xMax]
}
verdict macro-row [expr {[llength $out_of_row] == 0}] \
  "T0-T7, B0, B1 west to east at mid-height; out of place: [lrange $out_of_row 0 4]"

# PIN EDGES
# Every port sits on the die edge of its prefix, on a layer up to the top signal layer.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
set misplaced {}
set supply_layers {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  incr ports
  set want ""
  foreach {edge prefixes} $pin_edges {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} { set want $edge }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set edge ""
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$edge ne $want || $level > $top_signal} {
        lappend misplaced "$name ($edge [[$box getTechLayer] getName], planned $want)"
      }
    }
  }
}
verdict pin-edges [expr {[llength $misplaced] == 0}] "$ports ports, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# ROUTING LAYERS
set bad_layers {}
foreach layer [list $signal_layer_max $clock_layer_min $signal_layer_min] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > 7} { lappend bad_layers $layer }
}
verdict layers [expr {[llength $bad_layers] == 0}] \
  "signals $signal_layer_min-$signal_layer_max, clocks from $clock_layer_min; above M7: $bad_layers"
set supply_layers [lsort -unique $supply_layers]
verdict supply-pins [expr {$supply_layers eq $power_pin_layer}] "block supply pins on $supply_layers (planned $power_pin_layer)"

# SCAN CHAINS
# A chain runs from scan_in[i] through SI and QN of each scan flop, and through
# buffers, inverters or lockup latches, to scan_out[i].
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
if {$::env(CHECK_SCAN_CHAINS)} {
  set chains 0
  set chained_flops 0
  set broken {}
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$i\]"} {
        set ended 1
        break
      }
      set follow "NULL"
      set loads [next_loads $net]
      set scan_loads [lsearch -all -inline -exact [lmap load $loads {[$load getMTerm] getName}] SI]
      foreach load $loads {
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ([llength $scan_loads] == 0 && [regexp {^(BUF|INV|HB|DLL)} $master])} {
          if {$pin eq "SI"} { incr length }
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set follow [$iterm getNet] }
          }
          break
        }
      }
      set net $follow
    }
    if {$ended && $length > 0} {
      incr chains
      set chained_flops [expr {$chained_flops + $length}]
    } else {
      lappend broken "scan_in\[$i\]"
    }
  }
  set scan_flops 0
  foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
  }
  verdict scan-chains [expr {$chains == $scan_chain_count && $chained_flops == $scan_flops}] \
    "$chains of $scan_chain_count chains from scan_in to scan_out, $chained_flops of $scan_flops scan flops; broken: [lrange $broken 0 4]"
} else {
  puts "SKIP  scan-chains    not judged: the chains are stitched after global placement"
}

# FROZEN MACROS AND STRAPS
# Against the summary of the frozen floorplan's source: macro places and
# orientations, and the M5 to M7 supply straps, line for line.
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}
if {[info exists ::env(CHECK_FROZEN_SUMMARY)]} {
  set ours [read_lines $::env(CHECK_SUMMARY)]
  set theirs [read_lines $::env(CHECK_FROZEN_SUMMARY)]
  foreach kind {macro strap} name {frozen-macros frozen-straps} {
    set a [lsearch -all -inline -glob $ours "$kind *"]
    set b [lsearch -all -inline -glob $theirs "$kind *"]
    set missing {}
    foreach line $b {
      if {[lsearch -exact -sorted $a $line] < 0} { lappend missing $line }
    }
    set extra {}
    foreach line $a {
      if {[lsearch -exact -sorted $b $line] < 0} { lappend extra $line }
    }
    verdict $name [expr {[llength $b] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
      "[llength $a] here, [llength $b] in the frozen source, [llength $missing] missing [lrange $missing 0 1], [llength $extra] extra [lrange $extra 0 1]"
  }
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
