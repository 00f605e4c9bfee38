# Runs the grid stage and, once the grid is built, narrows the VDD strap in
# the buffer channel to a 24 nm sliver, as pdngen left it in one trial. The
# stage's channel check must stop the stage before its checkpoint is written.
rename source source_file
proc source {file args} {
  uplevel 1 [list source_file $file {*}$args]
  if {[file tail $file] ne "pdn_grid.tcl"} {
    return
  }
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::buffer_master} {
      lappend buffers [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min [[lindex $buffers 0] xMax] [[lindex $buffers 1] xMax]]
  set east [tcl::mathfunc::max [[lindex $buffers 0] xMin] [[lindex $buffers 1] xMin]]
  set narrowed 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box xMin] > $west && [$box xMax] < $east} {
        set layer [$box getTechLayer]
        set x [$box xMin]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x $y0 [expr {$x + 24}] $y1 STRIPE
        incr narrowed
      }
    }
  }
  puts "pdn_bad: $narrowed VDD straps narrowed in the buffer channel"
}
source $::env(FLOW_DIR)/4_pdn.tcl
