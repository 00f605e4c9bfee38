# A spoiled outline: the grid checkpoint with its core 24 rows shorter, 12
# rows off each long side, as if the core had been sized for fewer cells.
# The start utilization must then fail, and nothing else.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cut [expr {12 * $row_height}]
set south [expr {[$core yMin] + $cut}]
set north [expr {[$core yMax] - $cut}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south || [$box yMax] > $north} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "outline_bad: $removed row segments removed, core now [expr {([$core yMax] - [$core yMin] - 2 * $cut) / double([$block getDefUnits])}] um high"
write_def $::env(BAD_DEF)
