source $::env(FLOW_DIR)/load.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mode $::env(CHECK_MODE)
set failures 0
proc um {value} { return [expr {double($value) / $::dbu}] }
proc verdict {name ok text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

# CONSTRAINTS READ CLEAN
# Every warning while the SDC is read counts, because a pattern that matches
# nothing is only a warning and leaves its constraint out.
set sdc_messages ""
set sdc_error [catch {with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }} sdc_result]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_messages]
if {$sdc_error} { lappend warnings $sdc_result }
verdict sdc-$mode [expr {[llength $warnings] == 0}] \
  "[file tail $::env(CHECK_SDC)] read with [llength $warnings] warnings [lrange $warnings 0 3]"

# UNCONSTRAINED ENDPOINTS
# Judged in functional mode only. With scan_en held at 1 the timer passes no
# clock through the clock gates, so in shift mode every gated register reads
# as unclocked here, and sign-off times that mode instead.
if {$::env(CHECK_UNCONSTRAINED)} {
  # check_setup also lists pins that only a set_max_delay from an unclocked port
  # bounds, so each listed pin is kept only if no constrained path reaches it.
  # Ports are judged on their worst path, which exists only if they drive or are
  # driven by something timed.
  set report ""
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
  set unconstrained {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} { continue }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
    if {[llength $pins] == 0} {
      lappend unconstrained $name
    } elseif {[llength [find_timing_paths -to $pins]] == 0} {
      lappend unconstrained $name
    }
}
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_names [get_full_name $source] }
}
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -unconstrained]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend unconstrained [get_full_name $port]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_names} { continue }
  set paths [find_timing_paths -from $port -unconstrained]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend unconstrained [get_full_name $port]
  }
}
verdict unconstrained-$mode [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] endpoints or ports without a timed path [lrange $unconstrained 0 4]"
}

if {!$::env(CHECK_LAYOUT)} {
  puts "flow check: $failures failed"
  exit [expr {$failures > 0}]
}

# PLACEMENT
set placement_error [catch {check_placement -verbose} placement_result]
verdict placement [expr {!$placement_error}] "check_placement [expr {$placement_error ? $placement_result : {found no fault}}]"

# MACROS
# Inside the core, fixed, apart, on the manufacturing grid, and with every
# signal pin centred on a routing track of its layer. Pins here are single
# rectangles, so the pin's box stands for its shape.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc on_track {layer box} {
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if {$tracks eq "NULL"} { return 0 }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [expr {[lsearch -exact -integer -sorted [$tracks getGridY] [expr {([$box yMin] + [$box yMax]) / 2}]] >= 0}]
  }
  return [expr {[lsearch -exact -integer -sorted [$tracks getGridX] [expr {([$box xMin] + [$box xMax]) / 2}]] >= 0}]
}
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults [format "%s off the manufacturing grid at (%.4f, %.4f)" $name [um $x] [um $y]]
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {![on_track $layer [$iterm getBBox]]} { incr off_track }
  }
  if {$off_track > 0} {
    lappend faults "$name has $off_track pins off their tracks"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {[$other getId] <= [$macro getId]} { continue }
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# SUPPLY
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} grid_result]
  verdict grid-$net [expr {!$grid_error && $grid_result == 1}] "check_power_grid on $net returned [expr {$grid_error ? "an error: $grid_result" : $grid_result}]"
}

set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply-pins [expr {$checked > 0 && [llength $open_pins] == 0}] \
  "$checked supply pins, [llength $open_pins] not on a supply net of their kind [lrange $open_pins 0 4]"

puts "flow check: $failures failed"
exit [expr {$failures > 0}]
