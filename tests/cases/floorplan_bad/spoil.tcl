set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tags {}
set cell "NULL"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend tags $inst
  } elseif {$cell eq "NULL" && [string match "SDFH*" [$master getName]]} {
    set cell $inst
  }
}
set tags [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tags]

# T1 mirrored in place, so its pins face away from the channel
set macro [lindex $tags 1]
set before [$macro getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$macro setPlacementStatus PLACED
$macro setOrient MY
set after [$macro getBBox]
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]

# A scan flop moved into the halo east of T0
set box [[lindex $tags 0] getBBox]
$cell setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + 2 * $dbu}]

# A link pin moved to the south edge
set pin [lindex [[$block findBTerm lnk_rsp_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set width [expr {[$shape xMax] - [$shape xMin]}]
set length [expr {[$shape yMax] - [$shape yMin]}]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $length

write_def $::env(BAD_DEF)
