Outline for a 50% start (release 1.1)
=====================================

The outline frozen at RTL freeze (die 347.868 x 88.830 um, core 345.708 x
86.67 um) followed the netlist of that time, 57,752 synthesized cells. The
RTL then grew to 67,038 synthesized cells at the base, and that core started
the base at 56.5% and placed it at 58.2% (final 61.8%), against the
requirements' 50% to start so that the final lands near 54% (requirements,
section Outline and modes). The floorplan check held the measured 59% and
62.5% as placed, so it passed on the miss (design review, R-6). These runs
sized the outline again from the base netlist, re-implemented both levels in
it and checked the margin of global route. The netlists of both levels are
those of the RTL freeze and did not change. Every run used the layout flow
at 4 threads a stage.

Sizing
------

The locked limits now hold the die at 33,200 to 33,650 um2 at both levels.
The floorplan stage's formula at 50% on the base netlist, as it stood,
gave a core of 359.91 x 90.18 um (die 33,434 um2). Built, that outline
started the base at 48.89% by the plan's definition, measured by the new
start check on the grid checkpoint (cells 10,339 um2 with the placed taps,
core 32,457 um2, macros and halos 11,309 um2): the formula counted a tap
every 25 um in every row and twice the endcaps beside the macros (281 um2,
where tapcell placed 4,516 cells of 0.029 um2, 132 um2), and it counted
B1's east halo, which lies outside the core with the pair flush with the
core's east edge.

The formula now estimates the taps as tapcell places them (125 um2) and
leaves out B1's east halo (2,578 um2 of halos). At 50% it gives a core of
357.642 x 89.64 um (6,623 sites, 332 rows), which is frozen in
``flow/settings.tcl``. With the margin of 1.08 um the die would be 33,030
um2, below the allotment, so the margin is the smallest, alike on all sides,
on the site and row grid that puts the die inside it: 1.35 um. The die is
360.342 x 92.34 um, 33,274 um2. The plan, section Core size, gives the
derivation.

The start check (``make check-floorplan``, on ``4_pdn.def``) then measured:

======== ============ ======= ============== ========================
Level    cells (um2)  start   target         result
======== ============ ======= ============== ========================
base     10,339       49.82%  49.5 to 50.5%  pass
final    10,928       52.66%  51.0 to 57.0%  pass
======== ============ ======= ============== ========================

On the grid checkpoint cut to 24 fewer rows (``tests/cases/outline_bad``)
the check fails the start utilization alone, at 56.09% (base) and 59.29%
(final).

The added length went to the west cluster (71.5 to 83.4 um), which the
floorplan stage's settings give the remainder of the row. In the placed base
of the previous outline (the full sign-off at cd22b6c) ``scripts/cut_nets.py``
counted the nets across lines every 10 um of the row:

============================== ============================
Lines (x, um)                  nets across each line
============================== ============================
10 to 80 (west corner, T0-T3)  615 to 1,223
90 to 140 (west cluster)       1,557 to 2,601
150 to 250 (T4-T7, east field) 841 to 1,370
260 to 340 (buffer pair)       291 to 1,018
============================== ============================

and global route's tightest area was in the west cluster's south band
(x = 126.5 um). The response field kept its 18 um. The grid's M5 offset is
now derived from the buffer pair's place (straps of VDD and VSS at 317.03
and 322.43 um in the channel, offset 2.48 um), where it had been the
number 3.0 that suited the old outline.

Global route in the new outline
-------------------------------

Through global route at both levels, with the flow of commit d4a7e4f less
its placement-stage change (placement at the flow's seed 1 and, by
``make grt-seed``, at seeds 2 and 3), then with trials in scratch copies of
the flow; edges over the reserved share after the stage's repair, and the
router's tightest area with the share of the die above what detailed routing
can fill:

================================ ==== ========= ===================== =====================
Flow                             seed base      final                 tightest, above 100%
                                                                      (base; final)
================================ ==== ========= ===================== =====================
new outline                      1    0         1 (M3, x = 149.6 um)  116%, 3.8%; 117%, 6.3%
the same                         2    0         0                     116%, 3.5%; 117%, 5.6%
the same                         3    0         0                     116%, 4.0%; 117%, 6.9%
single-cut stacks M2 to M5       1    0         0                     117%, 4.9%; 118%, 5.9%
the same                         2    not run   0                     -; 117%, 6.4%
the same                         3    not run   0                     -; 117%, 6.9%
placer given the route reserves  1    0         0                     117%, 4.5%; 117%, 5.9%
(taken)
the same                         2    0         0                     117%, 3.3%; 118%, 6.2%
the same                         3    0         0                     117%, 3.7%; 117%, 7.4%
================================ ==== ========= ===================== =====================

The trials ran in scratch copies of the flow. The taken flow was then
committed (d4a7e4f, with d2830e8 changing only which inputs redo the
placement stage). Its placed DEFs at seed 1 equal the trial's (same checksum
of the components), and the release 1.1 run (``runs/release_1_1.rst``)
repeated the seed-1 figures: 0 edges at both levels, tightest 117% with
4.5% (base) and 5.9% (final) of the die above 100%, setup +21.9 and +7.6 ps
after the stage's repair. ``make grt-seed SEED=2`` and ``SEED=3``, run at
both levels in a working build at commit d2830e8 beside that run, repeated
the figures of seeds 2 and 3 above, with setup slack after the stage's
repair of +9.0 and +66.0 ps (base) and +24.5 and +17.0 ps (final), and hold
of +1.7 to +6.6 ps. Those two draws stop at global route: they are a check
of the route's margin, and were not routed in detail.

The final's edge at seed 1 was one vertical M3 edge one track over the
reserved share at (149.34, 53.58) um, in the west cluster at mid-height,
with free raw tracks (GRT-9010). It lay on the VSS M5 strap at x = 149.63
um. Each via stack from an M5 strap down to a rail has three V2 cuts, with
an M3 pad 90 nm wide, and a second pad of 80 nm for V3, so about four M3
tracks are lost along every strap column. The 19 nets through the edge were
the upgrade table's compare logic and its repair buffers.

Single-cut stacks (``add_pdn_connect -max_columns 1``) took one M3 track a
column and left 13,000 more M3 resources in the router's count (+1.5%),
and global route ended at 0 at both levels. The grid's own drop analysis
(``analyze_power_grid`` on the global-route databases, default activity)
raised the average drop on VDD from 5.32 to 5.98 mV at the base and its
worst from 2.64% to 3.69%, against 3.45% and 3.39% on VSS; the sign-off
drops of the previous outline were 1.14% to 1.78% against a 2% limit. The
trial was not taken.

The placer judges congestion from global routes, but without the
global-route stage's layer reserves (M2 15%, M3 20%, M4 5%, M5 10%, M7
10%), so it saw more capacity than global route then has. The placement
stage now sets the same reserves before global placement. Its routing
estimate moved little (top 1% of the bins at 1.205 of the target, against
1.209), so the change at seed 1 at the final (1 edge to 0) is no larger
than a new draw; what shows margin is the count over three draws, 0 at
every draw at both levels, with 3.3% to 7.4% of the die above what
detailed routing can fill.
