# SPARE CELLS
# Sourced by the placement stage after global placement and before the scan
# chains are stitched (plan, section Spare cells). Groups of spare gates and
# one spare scan flop are placed by query from the rows and the placed
# registers:
#   1. a grid at the plan's pitch over the core, each point kept only where a
#      clk_core register lies within reach of it, and moved to the nearest
#      place whose footprint is clear of the macros' halos and the placement
#      keep-outs;
#   2. one group at the centre of each focus set of registers, where the plan
#      expects a late control change;
#   3. a group beside each register still farther than the aim from every
#      group, until none is.
# Each group's gate inputs and flop data input are tied low by one tie cell of
# the group; gate outputs stay open. Gates, ties and tie nets are dont_touch.
# The flop is clocked from clk_core, takes the scan enable, and is left free
# for the clock tree builder; the stitching script then takes it into a chain
# like any other clk_core flop.

source $::env(FLOW_DIR)/keepouts.tcl

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_core [$spare_block getCoreArea]
set spare_keepouts [concat [macro_keepouts $spare_block $macro_halo] [placement_keepouts $spare_block]]
set spare_row_height [[lindex [$spare_block getRows] 0] getSite]
set spare_row_height [$spare_row_height getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

proc spare_master {type} {
  set master [$::spare_db findMaster ${type}_ASAP7_75t_$::spare_flavor]
  if {$master eq "NULL"} { error "spares: no master ${type}_ASAP7_75t_$::spare_flavor" }
  return $master
}

# The group's cells in placing order: gates, flop, tie.
set spare_members {}
foreach {type count} $spare_gates {
  for {set i 0} {$i < $count} {incr i} { lappend spare_members [list gate $type] }
}
lappend spare_members [list flop $spare_flop] [list tie $spare_tie]
set spare_width 0
foreach member $spare_members {
  incr spare_width [[spare_master [lindex $member 1]] getWidth]
}
set spare_widest 0
foreach member $spare_members {
  set spare_widest [expr {max($spare_widest, [[spare_master [lindex $member 1]] getWidth])}]
}
# Two rows, each holding half the group's width and room for the widest cell.
set spare_row_width [expr {int(ceil($spare_width / 2.0 / $spare_site_width)) * $spare_site_width + $spare_widest}]

# clk_core registers (scan flops only; the SRAMs are not moved by a change)
set spare_registers {}
foreach cell [all_registers -clock clk_core -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  lappend spare_registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $spare_registers] == 0} { error "spares: no clk_core scan register found" }

# A group takes one of two shapes: two rows, each holding half its width
# (wide), or one cell a row, as narrow as its widest cell (column), for the
# rows between a facing pair of tag RAMs, which are 2 um wide inside the
# halos. The footprint of a group of a shape centred at x y: its lower row,
# and its box.
set spare_shape(wide) [list 2 $spare_row_width]
set spare_shape(column) [list [llength $spare_members] $spare_widest]

proc spare_footprint {shape x y} {
  global spare_core spare_row_height spare_site_width spare_shape
  lassign $spare_shape($shape) rows width
  set row [expr {int(round(double($y - [$spare_core yMin]) / $spare_row_height - $rows / 2.0))}]
  set x0 [expr {[$spare_core xMin] + int(round(double($x - $width / 2 - [$spare_core xMin]) / $spare_site_width)) * $spare_site_width}]
  set y0 [expr {[$spare_core yMin] + $row * $spare_row_height}]
  return [list $row $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $spare_row_height}]]
}

proc spare_legal {shape x y} {
  global spare_core spare_keepouts spare_groups
  lassign [spare_footprint $shape $x $y] row x0 y0 x1 y1
  if {$x0 < [$spare_core xMin] || $y0 < [$spare_core yMin] || $x1 > [$spare_core xMax] || $y1 > [$spare_core yMax]} {
    return 0
  }
  if {[keepout_hit $spare_keepouts $x0 $y0 $x1 $y1] ne ""} { return 0 }
  # No two groups closer than a wide group's width.
  set gap [lindex $::spare_shape(wide) 1]
  foreach group $spare_groups {
    lassign $group name kind gshape gx0 gy0 gx1 gy1
    if {$x0 < $gx1 + $gap && $x1 > $gx0 - $gap && $y0 < $gy1 + $gap && $y1 > $gy0 - $gap} { return 0 }
  }
  return 1
}

# The legal centre nearest x y within the search radius, or {}. Offsets are
# tried in order of distance, on a grid of one row height.
set spare_offsets {}
set spare_step [ord::microns_to_dbu 0.27]
set spare_search [expr {int([ord::microns_to_dbu $spare_search_um] / $spare_step)}]
for {set i -$spare_search} {$i <= $spare_search} {incr i} {
  for {set j -$spare_search} {$j <= $spare_search} {incr j} {
    if {hypot($i, $j) <= $spare_search} { lappend spare_offsets [list [expr {hypot($i, $j)}] $i $j] }
  }
}
set spare_offsets [lsort -real -index 0 $spare_offsets]

proc spare_nearest_legal {x y} {
  global spare_offsets spare_step
  foreach offset $spare_offsets {
    lassign $offset distance i j
    set cx [expr {$x + $i * $spare_step}]
    set cy [expr {$y + $j * $spare_step}]
    foreach shape {wide column} {
      if {[spare_legal $shape $cx $cy]} { return [list $shape $cx $cy] }
    }
  }
  return {}
}

proc spare_centre {group} {
  lassign $group name kind shape x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Distance in dbu from x y to the nearest group centre.
proc spare_distance {x y} {
  set best 1e18
  foreach group $::spare_groups {
    lassign [spare_centre $group] gx gy
    set best [expr {min($best, hypot($x - $gx, $y - $gy))}]
  }
  return $best
}

proc spare_add {kind x y} {
  global spare_groups
  set place [spare_nearest_legal $x $y]
  if {$place eq {}} { return 0 }
  lassign [spare_footprint {*}$place] row x0 y0 x1 y1
  lappend spare_groups [list [format "spare_g%02d" [llength $spare_groups]] $kind [lindex $place 0] $x0 $y0 $x1 $y1]
  return 1
}

set spare_groups {}
set spare_reach [ord::microns_to_dbu $spare_reach_um]
set spare_aim [ord::microns_to_dbu $spare_aim_um]

# 1. GRID
# Staggered: lines half a y pitch apart from each other's columns. Even
# lines take a point in the middle of each column, odd lines one on each
# column edge, the core's edges included.
lassign $spare_pitch_um pitch_x pitch_y
set core_w [expr {[$spare_core xMax] - [$spare_core xMin]}]
set core_h [expr {[$spare_core yMax] - [$spare_core yMin]}]
set columns [expr {int(round($core_w / double([ord::microns_to_dbu $pitch_x])))}]
set lines [expr {int(round($core_h / double([ord::microns_to_dbu $pitch_y])))}]
set grid_dropped 0
for {set line 0} {$line < $lines} {incr line} {
  set points [expr {$line % 2 ? $columns + 1 : $columns}]
  for {set column 0} {$column < $points} {incr column} {
    set x [expr {[$spare_core xMin] + int(($column + ($line % 2 ? 0.0 : 0.5)) * $core_w / $columns)}]
    set y [expr {[$spare_core yMin] + int(($line + 0.5) * $core_h / $lines)}]
    set wanted 0
    foreach register $spare_registers {
      if {hypot([lindex $register 1] - $x, [lindex $register 2] - $y) <= $spare_reach} { set wanted 1; break }
    }
    if {!$wanted || ![spare_add grid $x $y]} { incr grid_dropped }
  }
}
set grid_groups [llength $spare_groups]

# 2. FOCUS SETS
set focus_found {}
foreach {label patterns} $spare_focus {
  set xs {}
  set ys {}
  foreach register $spare_registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 0]]} {
        lappend xs [lindex $register 1]
        lappend ys [lindex $register 2]
        break
      }
    }
  }
  if {[llength $xs] == 0} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[spare_add focus $x $y]} { lappend focus_found "$label ([llength $xs] registers)" }
}
set focus_groups [expr {[llength $spare_groups] - $grid_groups}]

# 3. FILL-IN
# Global placement leaves some registers inside a macro's halo, where
# legalization will move them out; a register with no legal place nearer
# than the aim is left to the reach measured after legalization.
set fill_rounds 0
set spare_unreachable {}
while 1 {
  set far {}
  set far_distance 0
  foreach register $spare_registers {
    if {[lindex $register 0] in $spare_unreachable} continue
    set distance [spare_distance [lindex $register 1] [lindex $register 2]]
    if {$distance > $spare_aim && $distance > $far_distance} {
      set far $register
      set far_distance $distance
    }
  }
  if {$far eq {}} break
  if {[incr fill_rounds] > 200} { error "spares: fill-in did not end after 200 rounds" }
  if {![spare_add fill [lindex $far 1] [lindex $far 2]] ||
      [spare_distance [lindex $far 1] [lindex $far 2]] > $spare_aim} {
    lappend spare_unreachable [lindex $far 0]
  }
}
set fill_groups [expr {[llength $spare_groups] - $grid_groups - $focus_groups}]

# CELLS
set clock_net [[$spare_block findBTerm clk_core] getNet]
set supply_net(POWER) [$spare_block findNet VDD]
set supply_net(GROUND) [$spare_block findNet VSS]
if {$supply_net(POWER) eq "NULL" || $supply_net(GROUND) eq "NULL"} { error "spares: no VDD or VSS net" }
set scan_enable_net [[$spare_block findBTerm $scan_enable_port] getNet]
set spare_cells {}
set spare_area 0
foreach group $spare_groups {
  lassign $group name kind shape x0 y0 x1 y1
  set tie_net [odb::dbNet_create $spare_block ${name}_tie0]
  set x $x0
  set row 0
  set counts [dict create]
  foreach member $spare_members {
    lassign $member role type
    set master [spare_master $type]
    dict incr counts $type
    set suffix [string tolower $type]
    set inst [odb::dbInst_create $spare_block $master ${name}_${suffix}_[dict get $counts $type]]
    if {$x > $x0 && $x + [$master getWidth] > $x1} {
      incr row
      set x $x0
    }
    $inst setLocation $x [expr {$y0 + $row * $spare_row_height}]
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        $iterm connect $supply_net([$mterm getSigType])
        continue
      }
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      switch -- $role {
        gate { if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net } }
        tie { if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net } }
        flop {
          switch -- $pin {
            D { $iterm connect $tie_net }
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable_net }
          }
        }
      }
    }
    lappend spare_cells $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
  # Connections are made first: a dont_touch net or cell takes none.
  $tie_net setDoNotTouch 1
}
foreach inst $spare_cells {
  if {[$inst findITerm SI] eq "NULL"} { $inst setDoNotTouch 1 }
}

# REACH
# The farthest clk_core register from the centre of the nearest group, as
# the cells stand; the placement stage measures it again after legalization.
proc spare_reach {} {
  global spare_block
  set centres {}
  set members [dict create]
  foreach inst [$spare_block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  dict for {group points} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres [list $x $y]
  }
  set farthest 0
  set farthest_name ""
  foreach cell [all_registers -clock clk_core -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL" || [string match spare_g* [$inst getName]]} continue
    set box [$inst getBBox]
    set rx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e18
    foreach centre $centres {
      set best [expr {min($best, hypot($rx - [lindex $centre 0], $ry - [lindex $centre 1]))}]
    }
    if {$best > $farthest} {
      set farthest $best
      set farthest_name [$inst getName]
    }
  }
  return [list [expr {$farthest / [ord::microns_to_dbu 1.0]}] $farthest_name [dict size $members]]
}

puts [format "spares: %d groups (%d grid, %d focus, %d fill-in; %d grid points dropped), %d cells, %.2f um2" \
  [llength $spare_groups] $grid_groups $focus_groups $fill_groups $grid_dropped [llength $spare_cells] \
  [expr {$spare_area / 1.0e6}]]
puts [format "spares: focus groups at %s" [expr {[llength $focus_found] ? [join $focus_found ", "] : "none"}]]
puts [format "spares: %d registers with no legal place within the aim before legalization" [llength $spare_unreachable]]
lassign [spare_reach] farthest farthest_name
puts [format "spares: farthest clk_core register %.2f um from a group centre before legalization (%s)" $farthest $farthest_name]
