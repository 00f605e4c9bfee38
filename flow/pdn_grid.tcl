source $::env(FLOW_DIR)/pdn_supply.tcl

# M5 OFFSET
# The M5 straps of VDD and VSS alternate at half the pitch. Their offset puts
# a strap of each net a quarter pitch either side of the buffer channel's
# centre, wherever the outline puts the pair.
proc channel_strap_offset {width pitch} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::buffer_master} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 2} {
    error "M5 offset: expected 2 $::buffer_master, found [llength $boxes]"
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set centre [ord::dbu_to_microns [expr {([[lindex $boxes 0] xMax] + [[lindex $boxes 1] xMin]) / 2}]]
  set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set first [expr {$centre - $pitch / 4.0 - $core_x0}]
  set offset [expr {$first - floor($first / $pitch) * $pitch}]
  set offset [expr {round($offset * 100) / 100.0}]
  puts [format "pdn: M5 offset %.2f um, straps of VDD and VSS at %.2f and %.2f um in the buffer channel" \
    $offset [expr {$centre - $pitch / 4.0}] [expr {$centre + $pitch / 4.0}]]
  return $offset
}
if {[lindex $strap_m5 2] eq "channel"} {
  lset strap_m5 2 [channel_strap_offset [lindex $strap_m5 0] [lindex $strap_m5 1]]
}

# CORE GRID
# M7 straps only join the M6 straps to the mesh above, which runs parallel to them.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_v6 $cut_pitch_v6]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $cut_pitch_v7 $cut_pitch_v7]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_v8 $cut_pitch_v8]

# MACRO GRIDS
# The SRAMs have their rails on M4 across the whole macro, and dense M5 straps
# take them up to the core grid's M6. The grid's halo is half the placement
# halo, so that the core straps still reach the first rail beside a macro.
lassign $macro_strap_m5 width pitch offset
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $tag_master $buffer_master] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
