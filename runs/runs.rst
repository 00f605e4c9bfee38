Runs
====

One row a run that reached a stage worth comparing. WNS, TNS and hold are the
slow-corner setup and the worst hold in ps, from the flow's own timing unless
a sign-off run is named. The size column, "cells placed", counts standard
cells as placed, fill, decap, taps and endcaps left out (sign-off's
``placed_cells`` where a sign-off run is named); it is a count, not an area.
The utilization of each outline is in its run record.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells placed
     - record
   * - depth 24, first trial
     - 58c1e89
     - placement
     - -18.9
     - -102
     - -8.8 (ideal clock)
     - n/a
     - n/a
     - 49,489
     - trial_depth.rst
   * - depth 32, first trial
     - 58c1e89 (32)
     - placement
     - 0.0
     - 0
     - -9.0 (ideal clock)
     - n/a
     - n/a
     - 53,849
     - trial_depth.rst
   * - depth 48, first trial
     - 58c1e89 (48)
     - placement
     - -34.3
     - -212
     - -7.6 (ideal clock)
     - n/a
     - n/a
     - 63,803
     - trial_depth.rst
   * - first route
     - 58c1e89
     - final, GDS
     - +92.9 (sign-off +99.4)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - about 52,000
     - first_route.rst
   * - depth 24, second trial
     - d7bdb1c (24)
     - placement
     - -63.9
     - -900
     - -7.6 (ideal clock)
     - n/a
     - n/a
     - 57,464
     - trial_depth.rst
   * - depth 28, second trial
     - d7bdb1c
     - placement
     - -68.8
     - -2,829
     - -11.5 (ideal clock)
     - n/a
     - n/a
     - 61,797
     - trial_depth.rst
   * - depth 28, setup repair at placement
     - d7bdb1c
     - placement
     - 0.0
     - 0
     - -11.5 (ideal clock)
     - n/a
     - n/a
     - about 62,000
     - trial_depth.rst
   * - depth 28, full flow
     - d7bdb1c
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 45 edges
     - n/a
     - n/a
     - route_hold.rst
   * - depth 28, tree repair on global routes
     - d7bdb1c
     - final (overflow check bypassed)
     - +71.1 (sign-off +78)
     - 0
     - +6.9 (sign-off +7.6)
     - 6 edges
     - 0
     - 72,361
     - route_hold.rst
   * - depth 32, placement
     - 77ef0d2
     - placement
     - 0.0
     - 0
     - -9.0 (ideal clock)
     - n/a
     - n/a
     - 65,140
     - trial_depth.rst
   * - depth 32, chains within clock-gating groups
     - 77ef0d2
     - final, GDS (1 edge accepted)
     - +53.5 (sign-off +65.1)
     - 0
     - +4.8 (sign-off +4.4)
     - 1 edge
     - 0
     - 73,108
     - signoff_first.rst
   * - grid with straps of both nets over every SRAM
     - 77ef0d2
     - final, GDS (3 edges accepted)
     - +50.8 (sign-off +65.9)
     - 0
     - +9.6 (sign-off +8.9)
     - 3 edges
     - 0
     - 71,412
     - ir_drop.rst, signoff_base.rst
   * - base, second issue slot even/odd
     - 1b6022d
     - global route stopped (GRT-0116)
     - -16.4 (at global route)
     - n/a
     - -4.8
     - 2,834 nets for 2,824 tracks across x 180 um
     - n/a
     - n/a
     - closure.rst
   * - base, issue slots west/east, 24 host trackers
     - 9768df8
     - global route
     - +35.9
     - 0
     - +5.2
     - 3 edges
     - n/a
     - n/a
     - closure.rst
   * - base, hold at failing ends, band vias off over the buffer pair
     - f1fe547
     - global route
     - +45.3
     - 0
     - +0.2
     - 1 edge
     - n/a
     - n/a
     - closure.rst
   * - base, pin fields at half density
     - b2912c1
     - final, GDS (3 edges accepted)
     - +38.2
     - 0
     - +5.3
     - 3 edges
     - 0
     - 80,362
     - closure.rst
   * - final, 44-bit range compare in every way
     - 9768df8
     - global route failed
     - n/a
     - n/a
     - n/a
     - 114 tracks on 99 edges
     - n/a
     - n/a
     - closure.rst
   * - final, split range compare, pin fields at half density
     - b2912c1
     - final, GDS (3 edges accepted)
     - +17.2
     - 0
     - +4.5
     - 3 edges
     - 0
     - 86,709
     - closure.rst
   * - final, band via stacks on alternate rails (scratch copy)
     - 8ec7074
     - final database (27 edges accepted)
     - +6.0
     - 0
     - +4.3
     - 27 edges
     - 0
     - not counted
     - closure.rst
   * - base, alternate-rail band vias, pair corners kept clear
     - b33efad
     - GDS, full sign-off (PASS; slack and hold from it)
     - +67.5
     - 0
     - +4.6
     - 2 edges
     - 0
     - 82,973
     - closure.rst
   * - final, alternate-rail band vias, pair corners kept clear
     - b33efad
     - GDS, full sign-off (PASS; slack and hold from it)
     - +33.1
     - 0
     - +5.2
     - 1 edge
     - 0
     - 86,938
     - closure.rst
   * - base, global placement seeds 2 to 5, with and without
       ``improve_placement`` (scratch copies of the flow)
     - 7c04300
     - global route
     - not compared
     - not compared
     - not compared
     - 0 to 14 edges; seed 2 stopped
     - n/a
     - not compared
     - closure.rst
   * - final, global placement seeds 2 to 5, with and without
       ``improve_placement`` (scratch copies of the flow)
     - 7c04300
     - global route
     - not compared
     - not compared
     - not compared
     - 1 to 18 edges
     - n/a
     - not compared
     - closure.rst
   * - base, buffer pair at the east end, 18 um east cluster, port
       cells beside their pins (scratch copy)
     - 78cd01f
     - final stage (flow's own checks)
     - +38.3
     - 0
     - +6.2
     - 0 edges
     - 0
     - not counted
     - closure.rst
   * - final, buffer pair at the east end, 18 um east cluster, port
       cells beside their pins (scratch copy)
     - 78cd01f
     - final stage (flow's own checks)
     - +34.1
     - 0
     - +5.4
     - 0 edges
     - 0
     - not counted
     - closure.rst
   * - base, buffer pair at the east end
     - cd22b6c
     - GDS, full sign-off (PASS; slack and hold from it)
     - +53.1
     - 0
     - +6.1
     - 0 edges
     - 0
     - 77,665
     - closure.rst
   * - final, buffer pair at the east end
     - cd22b6c
     - GDS, full sign-off (PASS; slack and hold from it)
     - +45.9
     - 0
     - +4.4
     - 0 edges
     - 0
     - 83,393
     - closure.rst
   * - base, outline of release 1.1 (core 357.642 x 89.64 um), seed 1
     - d4a7e4f without its placement-stage change
     - global route
     - +10.3
     - 0
     - +5.5
     - 0 edges
     - n/a
     - not counted
     - outline_1_1.rst
   * - final, the same
     - d4a7e4f without its placement-stage change
     - global route (stopped at the overflow check)
     - +13.0 (before repair)
     - 0
     - -1.8 (before repair)
     - 1 edge (M3, strap column)
     - n/a
     - not counted
     - outline_1_1.rst
   * - both levels, the same at seeds 2 and 3 (``make grt-seed``)
     - d4a7e4f without its placement-stage change
     - global route
     - +14.1 to +27.4
     - 0
     - +1.0 to +6.7
     - 0 edges
     - n/a
     - not counted
     - outline_1_1.rst
   * - both levels, single-cut via stacks M2 to M5 (scratch copy), seeds 1 to 3 (base seed 1 only)
     - d4a7e4f without its placement-stage change
     - global route
     - not compared
     - not compared
     - not compared
     - 0 edges
     - n/a
     - not counted
     - outline_1_1.rst
   * - both levels, placer given the route reserves (taken), seeds 1 to 3
       (seed 1 in the release run, seeds 2 and 3 by ``make grt-seed``)
     - d4a7e4f
     - global route
     - +7.6 to +66.0
     - 0
     - +1.7 to +6.6
     - 0 edges at every draw
     - n/a
     - not counted
     - outline_1_1.rst
   * - base, release 1.1 (``make signoff``, clean checkout; sign-off figures)
     - d2830e8
     - GDS, sign-off and release run
     - +41.2
     - 0
     - +3.5
     - 0 edges
     - 0
     - 77,876
     - release_1_1.rst
   * - final, release 1.1 (the same)
     - d2830e8
     - GDS, sign-off and release run
     - +45.1
     - 0
     - +3.9
     - 0 edges
     - 0
     - 83,201
     - release_1_1.rst
   * - base, release 1.1 netlist, layout of attempt 3 (working copy at b57ea02)
     - d2830e8 RTL
     - global route
     - +25.3
     - 0
     - +3.2
     - 0 edges
     - n/a
     - 75,044
     - area_1_2.rst
   * - base, synthesis at 5% derate without constant registers, outline sized again, seed 1
     - 47f7c32
     - GDS
     - +31.3
     - 0
     - +3.2
     - 0 edges
     - 0
     - 74,281
     - area_1_2.rst
   * - final, the same
     - 47f7c32
     - GDS
     - +52.5
     - 0
     - +3.1
     - 0 edges (seed 2: 8)
     - 0
     - 80,818
     - area_1_2.rst
   * - final, placement trials at seed 2 (scratch copies)
     - 30e3226 with one change each
     - global route
     - +6.8 to +49.4
     - 0
     - not compared
     - 0 to 2 edges
     - n/a
     - 81,055 to 82,420 (three counted)
     - area_1_2.rst
   * - base, incremental placement pass after repair, seeds 1 to 3
     - d127db4
     - GDS (seed 1), global route (2, 3)
     - +43.9
     - 0
     - +4.4
     - 0 edges at every draw
     - 0
     - 75,094
     - area_1_2.rst
   * - final, the same
     - d127db4
     - GDS (seed 1), global route (2, 3)
     - +53.8
     - 0
     - +2.8
     - 0 edges at every draw
     - 0
     - 81,475
     - area_1_2.rst
   * - base, release 1.2 (``make signoff``, clean checkout; sign-off figures)
     - f59ec46
     - GDS, sign-off and release run
     - +59.5
     - 0
     - +4.1
     - 0 edges (seeds 2 and 3: 0)
     - 0
     - 75,094
     - release_1_2.rst
   * - final, release 1.2 (the same)
     - f59ec46
     - GDS, sign-off and release run
     - +66.7
     - 0
     - +2.7
     - 0 edges (seeds 2 and 3: 0)
     - 0
     - 81,475
     - release_1_2.rst
   * - base with spares, sign-off of the working build
     - e9934f4
     - GDS, sign-off
     - +56.9
     - 0
     - +2.4
     - 0 edges (seeds 2 and 3: 0)
     - 0
     - 76,209
     - spares_1_3.rst
   * - final with spares, sign-off of the working build
     - e9934f4
     - GDS, sign-off
     - +53.4
     - 0
     - +1.9
     - 0 edges (seeds 2 and 3: 0)
     - 0
     - 82,899
     - spares_1_3.rst
   * - both levels, first clean-checkout run of release 1.3 (stopped: the final's clock report failed)
     - 2c1b84d
     - GDS, own checks
     - n/a
     - n/a
     - n/a
     - 0 edges
     - n/a
     - n/a
     - spares_1_3.rst
   * - base, release 1.3 (spares)
     - a9ecc53
     - GDS, sign-off and release run
     - +56.9
     - 0
     - +2.4
     - 0 edges (seeds 2 and 3: 0)
     - 0
     - 76,209
     - release_1_3.rst
   * - final, release 1.3 (spares, port registers moved by the ECO stage)
     - a9ecc53
     - GDS, sign-off and release run
     - +53.4
     - 0
     - +1.9
     - 0 edges (seeds 2 and 3: 0)
     - 0
     - 82,898
     - release_1_3.rst
   * - both levels, Retry-window mend and shift link budgets, working build
     - 7cec392
     - GDS
     - +26.1 / +54.3
     - 0
     - +4.1 / +4.0
     - 0 edges (base; final not read)
     - 0
     - n/a
     - upg_window_layout.rst
   * - base, release 1.4 (Retry-window mend, spare keep-out mend)
     - f973cc4
     - GDS, sign-off and release run
     - +50.9
     - 0
     - +4.4
     - 0 edges
     - 0
     - 75,389
     - release_1_4.rst
   * - final, release 1.4 (Retry-window mend, spare keep-out mend)
     - f973cc4
     - GDS, sign-off and release run
     - +49.9
     - 0
     - +5.8
     - 0 edges
     - 0
     - 83,907
     - release_1_4.rst
