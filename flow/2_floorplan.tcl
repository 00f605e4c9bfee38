source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design kudu_sgw

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }
proc master_width {name} { return [um [[[ord::get_db] findMaster $name] getWidth]] }
proc master_height {name} { return [um [[[ord::get_db] findMaster $name] getHeight]] }
proc by_name {a b} { return [string compare -nocase [$a getName] [$b getName]] }

# CELL AND MACRO AREA
set cell_area 0.0
set tags {}
set buffers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tag_master} {
    lappend tags $inst
  } elseif {$name eq $buffer_master} {
    lappend buffers $inst
  } else {
    # Each flop counts at the size of its scan twin, which replaces it next.
    if {[regexp $scan_swap_pattern $name -> drive flavor]} {
      set name [format $scan_twin_format $drive $flavor]
    }
    set cell_area [expr {$cell_area + [master_width $name] * [master_height $name]}]
  }
}
set tags [lsort -dictionary -command by_name $tags]
set buffers [lsort -command by_name $buffers]
if {[llength $tags] != 8 || [llength $buffers] != 2} {
  error "expected 8 $tag_master and 2 $buffer_master, found [llength $tags] and [llength $buffers]"
}

set tag_width [master_width $tag_master]
set tag_height [master_height $tag_master]
set buffer_width [master_width $buffer_master]
set buffer_height [master_height $buffer_master]
set macro_area [expr {8 * $tag_width * $tag_height + 2 * $buffer_width * $buffer_height}]
set halo_area [expr {8 * (($tag_width + 2 * $macro_halo) * ($tag_height + 2 * $macro_halo) - $tag_width * $tag_height) \
  + 2 * (($buffer_width + 2 * $macro_halo) * ($buffer_height + 2 * $macro_halo) - $buffer_width * $buffer_height)}]

# CORE SIZE
# Aspect first, then stretched to hold the macro row and both bands. B1 lies
# flush with the core's east edge, so its east halo is outside the core and
# is not counted. The taps are estimated from the first guess as tapcell
# places them: in each row one tap every twice the tap distance (neighbouring
# rows staggered by the distance) over the row's free width, and an endcap at
# each end of each row segment. Rows across the tag SRAMs and their halos are
# cut into a segment west of T0 and one in each gap wider than two halos;
# rows across the buffer SRAMs only, into the field west of B0 and the buffer
# channel.
set site_width [um [[[$db findMaster $tap_master] getSite] getWidth]]
set row_height [um [[[$db findMaster $tap_master] getSite] getHeight]]
set tap_area [expr {[master_width $tap_master] * [master_height $tap_master]}]
set group_width [expr {4 * $tag_width + 2 * $tag_channel + $tag_back_gap}]
set row_width [expr {$register_corner_width + 2 * $group_width + 2 * $buffer_width + $buffer_channel \
  + 2 * $cluster_min_width}]
set min_height [expr {$buffer_height + 2 * $macro_halo + 2 * $band_height}]
set halo_area [expr {$halo_area - ($buffer_height + 2 * $macro_halo) * $macro_halo}]

set tag_gaps [list $tag_channel $tag_back_gap $tag_channel 0 $tag_channel $tag_back_gap $tag_channel \
  $response_field_width $buffer_channel]
set tag_segments 1
foreach gap $tag_gaps {
  if {$gap > 2 * $macro_halo} { incr tag_segments }
}
set tag_band_rows [expr {ceil(($tag_height + 2 * $macro_halo) / $row_height)}]
set buffer_band_rows [expr {ceil(($buffer_height + 2 * $macro_halo) / $row_height) - $tag_band_rows}]
set tag_row_blocked [expr {8 * ($tag_width + 2 * $macro_halo) + 2 * ($buffer_width + 2 * $macro_halo)}]
set buffer_row_blocked [expr {2 * ($buffer_width + 2 * $macro_halo)}]

set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $tap_estimate) / $core_utilization + $macro_area + $halo_area}]
  set core_width [expr {sqrt($core_aspect * $core_area)}]
  set core_height [expr {max($core_area / $core_width, $min_height)}]
  set core_width [expr {max($core_area / $core_height, $row_width)}]
  set rows [expr {ceil($core_height / $row_height)}]
  set open_rows [expr {$rows - $tag_band_rows - $buffer_band_rows}]
  set taps [expr {$open_rows * ($core_width / (2 * $tap_distance) + 2) \
    + $tag_band_rows * (($core_width - $tag_row_blocked) / (2 * $tap_distance) + 2 * $tag_segments) \
    + $buffer_band_rows * (($core_width - $buffer_row_blocked) / (2 * $tap_distance) + 4)}]
  set tap_estimate [expr {$taps * $tap_area}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {$core_width_frozen > 0} {
  set core_width [expr {round($core_width_frozen / $site_width) * $site_width}]
  set core_height [expr {round($core_height_frozen / $row_height) * $row_height}]
}
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2 (taps %.0f), macros %.0f, halos %.0f, core %.2f x %.2f um" \
  $cell_area $tap_estimate $macro_area $halo_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
# West group after the register corner, buffer pair flush with the east core
# edge, east group one response field west of the pair. Pairs face each other
# across their channels. With the pair in the middle, the upgrade table and
# the snoop tracker sat on either side of it and their nets overflowed global
# route in its bands.
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
set tag_x {}
set x [expr {$core_x0 + $register_corner_width}]
foreach gap [list $tag_channel $tag_back_gap $tag_channel 0] {
  lappend tag_x $x
  set x [expr {$x + $tag_width + $gap}]
}
set pair_x0 [expr {$core_x1 - 2 * $buffer_width - $buffer_channel}]
set buffer_x [list $pair_x0 [expr {$pair_x0 + $buffer_width + $buffer_channel}]]
set east_group_x0 [expr {$pair_x0 - 2 * $macro_halo - $response_field_width - $group_width}]
set x $east_group_x0
foreach gap [list $tag_channel $tag_back_gap $tag_channel 0] {
  lappend tag_x $x
  set x [expr {$x + $tag_width + $gap}]
}

set middle [expr {($core_y0 + $core_y1) / 2.0}]
set tag_y [expr {$core_y0 + [snap [expr {$middle - $tag_height / 2.0 - $core_y0}] $row_height]}]
set buffer_y [expr {$core_y0 + [snap [expr {$middle - $buffer_height / 2.0 - $core_y0}] $row_height]}]

foreach inst $tags x $tag_x orient $tag_orientations {
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $tag_y] -orientation $orient
}
foreach inst $buffers x $buffer_x orient $buffer_orientations {
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $buffer_y] -orientation $orient
}
foreach inst [concat $tags $buffers] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# On the long edges the data pins lie over the buffer pair, the response pins
# between the east tag group and the pair, and the rest west of the east tag
# group. Regions on the west edge split it around clk_core at mid-height.
set pair_left [expr {[lindex $buffer_x 0] - $macro_halo}]
set pair_right [expr {[lindex $buffer_x 1] + $buffer_width + $macro_halo}]
set region(west) [list [expr {$core_x0 + 1.0}] $east_group_x0]
set region(response) [list $east_group_x0 $pair_left]
set region(data) [list $pair_left $pair_right]
set region(north) [list [expr {$middle + 1.0}] [expr {$core_y1 - 1.0}]]
set region(centre) [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set region(south) [list [expr {$core_y0 + 1.0}] [expr {$middle - 1.0}]]

set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set pins_placed 0
foreach edge {north south west} {
  foreach entry $pin_plan($edge) {
    set names {}
    foreach prefix [lrange $entry 1 end] {
      set matched {}
      foreach port [get_ports $prefix*] {
        lappend matched [get_full_name $port]
      }
      lappend names {*}[lsort -dictionary $matched]
    }
    lassign $region([lindex $entry 0]) low high
    set pitch [expr {min(($high - $low) / [llength $names], $pin_max_pitch)}]
    set position [expr {($low + $high) / 2.0 - $pitch * ([llength $names] - 1) / 2.0}]
    if {$edge eq "west"} {
      # North to south on the west edge.
      set position [expr {($low + $high) / 2.0 + $pitch * ([llength $names] - 1) / 2.0}]
      set pitch [expr {-$pitch}]
    }
    foreach name $names {
      if {$edge eq "west"} {
        set y [expr {$pin_track_offset + round(($position - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_length / 2.0}] $y] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      } else {
        set x [expr {$pin_track_offset + round(($position - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
        set y [expr {$edge eq "north" ? $die_y1 - $pin_length / 2.0 : $pin_length / 2.0}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
      set position [expr {$position + $pitch}]
      incr pins_placed
    }
  }
}
set unplaced [expr {[llength [get_ports *]] - $pins_placed}]
if {$unplaced != 0} {
  error "$unplaced ports have no place in the pin plan"
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
