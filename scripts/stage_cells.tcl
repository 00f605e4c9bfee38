# CELLS OF EACH LAYOUT STAGE BY CAUSE
# Reads the stage's database STAGE_DB and prints one line per class. A
# cell's class follows from the name that the stage which added it gives it,
# so synthesized cells are those under no other name.
# Spare cells (plan, section Spare cells) are a class of their own, their
# tie cells included. Taps and row-end cells are counted apart, as sign-off's placed count leaves
# them and the SRAMs out.
proc cell_class {name master} {
  if {[string match fakeram* $master]} { return macro }
  if {[string match TAPCELL* $master] || [string match PHY_EDGE* $name]} { return tap }
  if {[string match FILLER* $master] || [string match DECAP* $master]} { return fill }
  foreach {pattern class} {
    spare_g*           spare
    hold*              hold
    clkbuf*            clock_tree
    clkload*           clock_tree
    sram_clock_buffer* clock_tree
    port_buffer*       port_buffer
    rebuffer*          timing_buffer
    split*             timing_buffer
    gate_clone*        timing_buffer
    load_slew*         slew_buffer
    wire*              slew_buffer
    max_length*        slew_buffer
    max_cap*           slew_buffer
  } {
    if {[string match $pattern $name]} { return $class }
  }
  if {[string match TIE* $master]} { return tie }
  return synthesized
}

set classes {synthesized timing_buffer slew_buffer port_buffer tie clock_tree hold spare tap macro fill}
set stage [file rootname [file tail $::env(STAGE_DB)]]
read_db $::env(STAGE_DB)
foreach class $classes { dict set counts $class 0 }
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [cell_class [$inst getName] [[$inst getMaster] getName]]
}
foreach class $classes {
  puts "stage_cells: $stage $class [dict get $counts $class]"
}
