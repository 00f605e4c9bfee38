# Utilization targets of the floorplan check, from the requirements (Outline and modes:
# 50% to start, so that the final revision lands near 54% in the same
# outline), by the plan's definition (plan, section Core size): standard-cell
# area, taps in, flops at their scan twins, over the core less the macros and
# their halos, on the grid checkpoint, before placement adds any cell.
# Each entry is the lowest and highest start allowed, in percent.
set start_utilization {
  kudu_sgw_base  {49.5 50.5}
  kudu_sgw_final {51.0 57.0}
}
