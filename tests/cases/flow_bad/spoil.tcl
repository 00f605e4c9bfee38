source $::env(FLOW_DIR)/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$tag_master.lef
read_lef $platform_dir/lef/$buffer_master.lef
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tags {}
set buffers {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tag_master} {
    lappend tags $inst
  } elseif {$master eq $buffer_master} {
    lappend buffers $inst
  } elseif {[llength $flops] < 2 && [string match "SDFH*" $master]} {
    lappend flops $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set tags [lsort -dictionary -command $by_name $tags]
set buffers [lsort -command $by_name $buffers]
proc shift {inst dx dy} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# B1 pushed onto B0
set gap [expr {[[[lindex $buffers 1] getBBox] xMin] - [[[lindex $buffers 0] getBBox] xMax]}]
shift [lindex $buffers 1] [expr {-$gap - $dbu}] 0

# T0 pushed past the west edge of the core
set margin [expr {[[[lindex $tags 0] getBBox] xMin] - [[$block getCoreArea] xMin]}]
shift [lindex $tags 0] [expr {-$margin - 5 * $dbu}] 0

# T3 nudged by 12 nm, which takes its pins off the M4 tracks
shift [lindex $tags 3] 0 [expr {12 * $dbu / 1000}]

# A scan flop moved off its site
shift [lindex $flops 0] [expr {$dbu / 1000}] 0

# A flop whose VDD pin is left open
[[lindex $flops 1] findITerm VDD] disconnect

# A length of VDD on M3, which no via joins to the grid
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M3]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer [expr {[$core xMin] + 2 * $dbu}] [expr {[$core yMin] + $dbu}] \
  [expr {[$core xMin] + 2 * $dbu + [$layer getWidth]}] [expr {[$core yMin] + 3 * $dbu}] STRIPE

write_def $::env(BAD_DEF)
