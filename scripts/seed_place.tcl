# The flow's placement stage with global placement at another seed
# (PLACE_SEED), for the margin check of global route (runs/closure.rst,
# section Margin of global route). Nothing else in the stage changes; the
# flow itself gives no seed, which is seed 1.
if {![info exists ::env(PLACE_SEED)] || ![string is integer -strict $::env(PLACE_SEED)]} {
  error "PLACE_SEED must name an integer seed"
}
rename global_placement global_placement_at_seed_1
proc global_placement {args} {
  puts "seed: global placement at seed $::env(PLACE_SEED)"
  uplevel 1 [list global_placement_at_seed_1 {*}$args -random_seed $::env(PLACE_SEED)]
}
source $::env(FLOW_DIR)/5_place.tcl
