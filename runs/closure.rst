Closure runs of both revisions
==============================

These runs took the base revision from its first sign-off to the review's
findings R-1 and R-2, added the final revision with range flush in the
base's frozen outline, and brought both levels to a clean detailed route. The
runs used the layout flow at 4 threads a stage (the detailed router and ECO
at 4 or 8), and each figure below names the stage and the run it comes from.

Upgrade rate over a long window (R-1)
-------------------------------------

The ``workload`` run now measures over one steady window of 10,000 cycles
after 800 cycles of warm-up, with the host granting 8 cycles after it samples
``lnk_req`` (a round trip of 9 cycles). With one issue slot the table issued a
lookup in every cycle and each lookup cancelled by a tracker entry of its set
(70 in the window) left one more entry waiting for good:

=========================== ============== ================== =============
RTL                         upgrades/cycle full-table cycles   snoops/cycle
=========================== ============== ================== =============
one issue slot              0.992          79                 0.989
two slots, even/odd banks   0.9999         0 to 1             0.989
two slots, west/east banks  1.0000         0                  0.9908
24 host tracker entries     1.0000         0                  1.0000
=========================== ============== ================== =============

The second issue slot first split the banks even/odd, so that both buses
crossed the buffer pair. Global route of the base then stopped (GRT-0116):
2,834 nets had to cross x = 180.1 um, where the router counted 2,824 tracks.
Splitting west/east keeps the first buses in the west half, and global route
completed again with 3 edges over.

Snoop rate with 12.8 GB/s of dirty data
---------------------------------------

The long window also showed 0.989 snoop lookups a cycle at 28% dirty snoops
(1.000 up to 14%). A probe in a scratch copy of the bench counted the cycles
in which the queue head could not leave: 100 of 108 had no host tracker entry
free. ``lnk_rsp`` is 98.9% busy at one response a snoop, misses wait there
behind dirty responses while they hold their entries, and by Little's law
0.989 x 10.72 cycles needs 10.6 of the 16 entries on average, with the tail
at 16. With 24 host entries, a bank snoop input that takes a snoop in the
cycle it grants its oldest, and host entries answered from the tags no longer
holding back the queue head, the rate is 1.0000 with no cycle without a
credit. Synthesis grew from 62,041 to 66,426 cells.

Global route beside the buffer pair (R-2)
-----------------------------------------

The clock-tree stage's hold repair put 2,422 hold cells on 507 failing ends,
about 420 of them the ``l2_dat`` and other L2 pin registers. Before repair
``l2_dat_data[100]`` missed hold by 17 ps at the fast corner: its register's
clock, behind the pin stage's clock gate on a late leaf, arrives 35 ps after
the reference register at the mean, with the 5% derates on the whole
latency. After repair the same end had +54 ps, from a 79 ps chain for a 22 ps
need: at a margin of zero or more the repair also pads ends that already pass.
A margin of -0.01 ps repairs failing ends only.

The overflow itself did not follow the hold cells (with 1,700 fewer the count
of nets across the middle was unchanged). Every edge over lay in the pin
bands beside the buffer pair, where the east-west buses can cross (the
macros block M1 to M4, so over them only M6 is left) and where the via stacks
of the M5 straps down to the rails cut the M2 and M4 tracks.

============================================================ ============ ============
Change (base, merged RTL, global route stage)                hold cells   edges over
============================================================ ============ ============
start (hold margin 5 ps)                                     not counted  3
band straps beside the channel without via stacks            not counted  4
hold repair at failing ends only, and no via stacks in the   1,533 + 4    1
bands over the whole buffer pair
pin fields at half density in global placement               1,276 + 148  3
============================================================ ============ ============

On the older base netlist of the first sign-off, repairing at failing ends
only took the clock-tree stage from 2,422 to 1,017 hold cells.

A further trial lowered the reserve of M2 and M4 in the bands by a region
adjustment, which the router adds to the layer's reserve instead of
replacing it: 63 edges, and it was dropped. Routability-driven placement gave
the same 1 edge. The edges over are one track each with free raw tracks, and
detailed route is clean at both levels, so the flow kept its limit of 3 (2
since the corner clearances below) and the item stays open in
``signoff/pending``.

Final revision in the frozen outline
------------------------------------

The final revision takes die, rows, tracks, pins, macro places and the power
grid from the base's grid checkpoint (``flow/2_floorplan_frozen.tcl``), and the
floorplan check compares its macros and M5 to M7 straps with the base's:
10 of 10 macros and 340 of 340 straps equal.

======================================================== ======= ==================
Run                                                      cells   global route
======================================================== ======= ==================
range flush, 44-bit compare in every way                 72,384  failed: a third of
                                                                 the die over, 114
                                                                 tracks on 99 edges
pin fields at half density                               72,384  8 edges over
range compare split (tag per way, low part in walker)    71,030  3 edges over
======================================================== ======= ==================

Cells are synthesized counts. Before the pin fields were held, 2,504 nets
crossed x = 180 um in the final's placement against 1,631 in the base's.

Routed results
--------------

Both levels were routed from the commits that follow, with the overflow check
set to accept the edges found, and the ECO stage ran until no slew, load or
fanout violation was left (it was given a 5% margin and three rounds after one
end stayed 1.2 ps over with two).

========================= ================ ================
Figure (flow's own)       base             final
========================= ================ ================
synthesized cells         67,038           71,030
placed and routed cells   80,362           86,709
  of which repair         11,647           14,011
  hold cells              1,427            1,100
  clock tree buffers      2,389            2,185
utilization at placement  58.9%            62.5%
setup WNS, SS             +38.2 ps         +17.2 ps
hold WNS                  +5.3 ps          +4.5 ps
global route edges over   3                3
router violations         0                0
========================= ================ ================

The requirements expected about 52,000 cells as placed and a final near 54%
utilization. The measured size and its causes are in the plan, section
Measured size.

Full sign-off from a clean checkout
-----------------------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
b2912c1. It rebuilt both levels to GDS with the same final DEF as the working
build (equal SHA-256 at both levels), built the hand-off views, and every own
check of both levels passed (floorplan with the frozen comparison, clock
report, scan shift and four-state checks, Vt share, the placed netlist's
equivalence, the views and their bad inputs). The sign-off command took 95
minutes for the two levels side by side:

    SIGNOFF FAIL kudu_sgw_base (not signed off): 26 passed; failed: ir;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kudu_sgw_final (not signed off): 27 passed; failed: ir;
    not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked copy
beside it; ``signoff lock`` passes in the working checkout and in CI.

=============================== ================= =================
Figure                          base              final
=============================== ================= =================
setup slack, func SS            +51.0 ps          +41.9 ps
setup slack, shift SS           +550.7 ps         +370.9 ps
hold slack, FF (both modes)     +4.7 ps           +3.8 ps
hold slack, SS                  +22.9 ps          +25.9 ps
port-register skew, SS          15.6 ps           13.7 ps
clock slew, TT                  27.2 ps           29.6 ps
power, workload                 75.1 mW           75.4 mW
static IR drop, VDD / VSS       10.48% / 7.37%    11.39% / 8.95%
placed cells                    80,362            86,709
coverage, lines / branches      99.6% / 99.4%     99.5% / 99.2%
mutants, all / control          96.7% / 95%       90% / 90%
DRC, LVS                        pass, pass        pass, pass
frozen (pins, order, outline,   n/a               pass, 0 changes
V7 to M9)
=============================== ================= =================

Both drops sit in the south pin band over the buffer pair (VDD at
``port_buffer_36``, 174.1 um; final ``port_buffer_29``, 172.8 um), where the
band straps had lost their via stacks for R-2: the band rails there were fed
only from the straps on either side of the pair, about 90 um apart. The
first sign-off of the base had 1.30% with every stack in place.

Two grids that feed the band rails closer were tried after this run, each
through global route only (so their drop was not measured):

=============================================== ========== ===========
Band via stacks over the buffer pair            base       final
=============================================== ========== ===========
none (this run)                                 3 edges    3 edges
on alternate rails, each rail fed every 21.6 um 2 edges    27 edges
all but the two columns beside the channel      15 edges   78 edges
all (the first sign-off's grid)                 21 edges   not run
=============================================== ========== ===========

The alternate-rail grid ran in a scratch copy of the flow at 8 threads (the
flow's stages run at 4), from the base's scan checkpoint and, for the final,
from the frozen floorplan that it gives. The base went on to a clean
detailed route (setup +34.4 ps, hold +4.1 ps in the flow's timing), and the
sign-off command's power and IR checks alone, on that scratch database with
the base's configuration pointed at it, gave 74.4 mW and a static drop of
1.13% (VDD) and 1.63% (VSS), both within 2%.

Band grid and the buffer pair's corners
---------------------------------------

The alternate-rail grid left the final 27 edges over. A map of the nets in
the overflowing gcells (global route guides of the final, traced through the
logic to the nearest named registers) showed where they came from. Of the
340 nets through the gcells at B0's south-west corner, 197 belonged to the
upgrade table and 144 to the snoop tracker, and at the channel's south mouth
the same two units and the banks' index registers. The table spans both
sides of the pair (its registers from x = 71 to 226 um), since it talks to
the west banks, the L2 request pins and the host on one side and to the east
banks and the tracker on the other, so its own nets cross the pair in the
bands. The routes that pass the pair or leave the channel turn at the pair's
corners, and the overflow sat in the gcells there.

Each row below is one scratch run of the flow from the base's scan
checkpoint through global route at 4 threads, with the final taking its
floorplan from that run's base grid, on the netlists of commit 8ec7074
(edges over the reserved share after the global-route stage's repair):

================================================================ ====== =====
Change from the alternate-rail grid                              base   final
================================================================ ====== =====
none                                                             2      27
bands over the pair held to half density in global placement     5      75
upgrade table's registers held west of the pair, snoop tracker's failed failed
east (placement regions)
corners of the pair kept 5 um clear at 30% density               0      7
corners of the pair kept 4 um clear (taken)                      2      1
corners 4 um clear, buffer channel at half density               2      3
M3 collector straps under the band straps, every rail joined by  28     4
a V2, tied to M5 on every 4th rail (in place of alternate rails)
collectors tied on every 8th rail                                4      2
collectors tied on every 8th rail, corners 4 um clear            2      9
collectors tied on every 6th rail, corners 4 um clear            1      2
collectors tied on every 4th rail, corners 4 um clear            1      17
collectors on every 6th rail, corners clear, and 2 um strips     547    16
along the pair's long edges kept clear
collectors on every 6th rail, corners clear, channel at half     0      5
density
================================================================ ====== =====

Placement regions hold the cells of no region out of them, so the west half
held only the table's registers and the rest of the die rose to 86% and 92%
(the final stopped, GPL-0301). Holding the bands to half density moved logic
that talks to the pins away from them, and more nets crossed. Keeping the
corners clear brought the final from 27 edges to 1; every further change
moved the count by a few edges either way, and none reached 0 at both
levels. Giving global route 150 congestion rounds in place of 50 changed
nothing at two of these runs: the router stopped improving after 55 rounds.
The M3 collectors route as well and feed the rails as well (the collectors
on every 6th rail with clear corners routed clean at both levels, and the
sign-off command's IR check gave 1.02% and 1.31% at the base, 0.97% and
1.57% at the final), but they add code without a better route, so the flow
takes the alternate-rail grid with clear corners. On that grid without
corner clearance, the final routed clean despite its 27 edges over, and its
IR check gave 1.32% (VDD) and 1.34% (VSS).

The flow built from commit b33efad repeats those counts exactly (base 2,
final 1 edge, each one track over the reserved share with free raw tracks:
base in the south band under B0 and at B1's north-west corner, final at the
south die edge under B1's west end), and the accepted count is 2. Detailed route then left 0
violations at both levels, and the ECO stage ended with setup +58.4 ps and
+9.2 ps and hold +4.7 ps and +5.4 ps in the flow's timing (base, final).

Placement draws and the cut across the buffer pair
--------------------------------------------------

After the full sign-off, further runs at commit 7c04300 (whose synthesis and
layout inputs are those of b33efad) went through global route only, in
scratch copies of the flow at 4 threads, as above. None of them changed the
flow.

================================================================ ====== =====
Change from the flow of b33efad                                  base   final
================================================================ ====== =====
none (the flow's own result)                                     2      1
``improve_placement`` after detailed placement in the placement  0      1
stage
the same with routability-driven global placement asked for      0      1
(the same databases: the placer already makes room for routes)
``-skip_register_spreading`` in global placement (registers      2      1
placed as before)
``improve_placement`` also after the clock-tree stage's repair   5      0
M5 straps of the buffer pair's macro grid at twice the pitch     4      14
(5.4 um), with ``improve_placement``
================================================================ ====== =====

On the final database with 1 edge over (``improve_placement`` row), a full
new global route gave 3 edges, and four more incremental rounds left the 1.
Padding the cells within 2 or 3 um of the edge and placing them again moved
the edge by one gcell; clearing all cells within 1.5 um of it moved it round
the die for four rounds (1 edge each time), and within 3 um it rose to 9.

Each run of the next table draws a new global placement
(``global_placement -random_seed``; the flow gives none, which is seed 1) and
takes it through global route, with and without ``improve_placement``. The
third column counts, in the base's placed DEF, the nets with pins on both
sides of x = 180.1 um, the west edge of B1 (``scripts/cut_nets.py``). Every
such net crosses that line, and the buffer pair leaves it only M6 over the
macros (M1 to M4 are blocked there, and M7 runs north-south) besides M2, M4
and M6 in the two pin bands.

====== =================== ============= ======================= ==============
seed   flow as it is       nets across   ``improve_placement``   nets across
       (base, final)       x = 180.1 um  added (base, final)     x = 180.1 um
====== =================== ============= ======================= ==============
1      2, 1                2,095         0, 1                    2,072
2      stopped, 1          2,550         stopped, 7              2,538
3      0, 6                1,963         8, 4                    1,938
4      8, 2                2,445         3, 18                   2,439
5      8, 14               2,004         14, 6                   1,988
====== =================== ============= ======================= ==============

At seed 2 the base's global route stopped (GRT-0116). The router's own
account was that 2,570 nets (2,613 with ``improve_placement``) must cross the
line x = 180.1 um, where at the flow's layer adjustments it counts 2,818
(2,802) tracks. The two draws that stopped are the two with over 2,500 nets
across; below that the count of edges does not follow the nets across, and
the base's edges sit at the pair's corners and the buffer channel's mouths.
The final's count across the line varies less (2,043 to 2,219 over these
draws); its edges sit at the same corners and also in the upgrade table's
field west of B0 (x = 104 to 123 um, y = 30 to 48 um, vertical).

So the count of edges over is a draw: across the pair the design needs
about 2,000 to 2,600 of some 2,800 tracks, and small changes of placement
decide whether global route ends at 0, at a few edges or not at all. Seed 1,
which the flow has always used, is among the better draws at both levels. A
setting that helps one draw does not help the next, and no flow setting
tried moves the demand. The demand comes from the RTL and floorplan. The
upgrade table has 18,706 of the base's 67,038 synthesized cells (28%, about
twice the plan's; plan, section Measured size), while the field between the
west tag group and B0, about 39 by 87 um, is 16% of the core outside the
macros, so the table spans the pair; the snoop tracker, whose entries the
table compares in the same cycle, lies east of it. Traced to their nearest
registers (``scripts/cut_nets.py --units``), 1,085 of the 2,095 nets across
x = 180.1 um at seed 1 belong to these two units. Closing R-2 at both
levels with margin needs less demand across the pair (a smaller table,
or table and tracker on one side of it) or a floorplan in which the buffer
pair is not between them, such as the pair at one end of the die with its
data pins. The next section takes the second way.

Buffer pair at the east end (R-2 closed)
----------------------------------------

The floorplan stage now places the buffer pair flush with the core's east
edge, the east tag group 18 um west of it, and the response pins
(``lnk_rsp``, ``l2_snp``, ``l2_rsp``) between the group and the pair; the data
pins stay over the pair. The upgrade table and the snoop tracker then share
the field between the two tag groups and the field east of the second, with
no SRAM row between them. The clock-tree stage also places a port's lone
buffer or inverter beside its pin: with the pair at the east end, the
remaining edges over were the wires of output pins whose inverter (behind a
scan flop's inverted output) the placer had put up to 40 um from the pin,
running along the die edge. The outline, pin edges, macro orientations and
grid rules are unchanged, and the final takes the base's new floorplan as it
took the old one.

Each row is a scratch copy of the flow from the floorplan stage through
global route at 4 threads, on the netlists of commit 78cd01f (edges over
after the global-route stage's repair; seeds as in the section above):

=============================================== ======= ======= ========== ====================
Floorplan and placement                          seed    base    final      die over capacity
                                                                            (base, final)
=============================================== ======= ======= ========== ====================
pair in the middle (the flow of b33efad)         1       2       1          25.2%, 27.2%
pair at the east end, 25 um east cluster         1       0       3          6.9%, 10.3%
the same                                         2       1       2          7.5%, 16.0%
the same                                         3       0       1          6.1%, 10.1%
pair at the east end, 25 um, port cells beside   1       0       1          6.9%, 10.9%
their pins
the same                                         2       0       1          not kept
the same                                         3       0       3          not kept, 10.5%
pair at the east end, 12 um, port cells beside   1       1       1          not kept
their pins
pair at the east end, 18 um, port cells beside   1       0       0          6.5%, 10.4%
their pins (taken)
the same                                         2       0       1          5.3%, 11.4%
=============================================== ======= ======= ========== ====================

"Die over capacity" is the router's own figure for the share of the die
that asks for more than detailed routing can fill. The global route's
wirelength fell from 1.164 to 0.992 m at the base. Nets across lines of the
row at seed 1, counted in the placed DEF with the SRAMs' pins at their own
places (``scripts/cut_nets.py --lef``), base and final:

================================== ====================== ======================
Line                               pair in the middle     pair at the east end
================================== ====================== ======================
west tag group's east edge         1,869, 1,952 (91.9)    1,569, 1,559 (91.9)
busiest line, table's field        2,776, 2,748 (113)     2,627, 2,632 (128)
B0's west edge                     2,216, 2,325 (134.7)   358, 497 (268.3)
buffer channel                     2,480, 2,465 (174)     1,130, 1,210 (307)
B1's west edge                     2,095, 2,191 (180.1)   608, 624 (313.6)
east tag group's west edge         1,004, 1,361 (263.9)   1,232, 1,302 (163.4)
================================== ====================== ======================

The busiest line stays in the upgrade table's field, where all layers are
free, and no SRAM row now faces more than about 1,600 nets, against 2,000 to
2,500 at the pair in the middle. The trials chose the 18 um east cluster by its result at seed 1,
and the seed 2 draw at the final ended 1 edge over, so the count can still
come out over at a draw of placement, though far less often than with the
pair in the middle. The scratch run with the 18 um cluster went on through
detailed route, the ECO stage and the final stage: 0 router violations at
both levels, setup +38.3 ps and +34.1 ps and hold +6.2 ps and +5.4 ps in
the flow's timing (base, final). The flow of the commit that took it
repeated the same placed DEF and global-route guides at both levels (equal
checksums), and ``GRT_OVERFLOW_LIMIT`` is back at 0.

Full sign-off of the moved floorplan
------------------------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
cd22b6c from 23:30 to 01:40 (2 h 10 min, of which the sign-off command took
about 1 h 45 min for the two levels side by side, beside a CI run). It
rebuilt both levels to GDS and the hand-off views. Global route ended with
0 edges over at both levels with the limit at 0 (``grt: 0 gcell edges over
capacity, 0 accepted``), and detailed route, the ECO stage and the final
stage left 0 router violations. The sign-off command passed at both levels
and wrote the figure record ``runs/signoff.csv``:

    SIGNOFF PASS kudu_sgw_base: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_sgw_final: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

Of the project's own checks, the floorplan check failed at both levels in
that run, because it still required the old row order (T0 to T3, B0, B1,
T4 to T7). Commit 252b864 changed the check to the new order and the
bad-flow case, whose spoil pushed T7 past the east edge that B1 now holds,
and nothing that the build reads. On the same clone moved to 252b864, the
project's checks of ``make signoff`` (floorplan with the frozen comparison,
clock report, scan shift and four-state checks, Vt share, the placed
netlist's equivalence, the views and their bad inputs) then ran again on
the same build for both levels and all passed. CI (``.ci/run``) passed on a
clean clone at 252b864 with an empty environment and HOME, 6 of 6 at both
levels, in 36 min.

=============================== ================= =================
Figure                          base              final
=============================== ================= =================
setup slack, func SS            +53.1 ps          +45.9 ps
setup slack, shift SS           +499.4 ps         +404.2 ps
hold slack, FF (both modes)     +6.1 ps           +4.4 ps
hold slack, SS                  +22.9 ps          +26.4 ps
port-register skew, SS          19.4 ps           17.2 ps
clock slew, TT                  26.0 ps           26.3 ps
power, workload                 73.8 mW           74.5 mW
static IR drop, VDD / VSS       1.14% / 1.67%     1.50% / 1.78%
placed cells                    77,665            83,393
wire length                     810 mm            862 mm
utilization, plan's definition  58.2%             61.8%
coverage, lines / branches      99.6% / 99.4%     99.5% / 99.2%
mutants, all / control          96.7% / 95%       100% / 95%
DRC, LVS                        pass, pass        pass, pass
frozen (pins, order, outline,   n/a               pass, 0 changes
V7 to M9)
=============================== ================= =================

Against the run at b33efad, with the pair in the middle, the base lost
14 ps of setup slack and the final gained 13 ps. Placed cells fell by 5,308
and 3,545, and wire length by 14% and 13%, since less repair was needed. The
worst setup paths are the upgrade table's request to the ``lnk_req`` output
register (base) and a tag bank's write data (final). The worst static drops
are at the die's north-east corner (VSS) and at clock buffers near x = 249
um (VDD); the band rails over B1 end at the core edge and passed without
added stacks. The mutant survivors are those of the earlier run (base 26
and 93, final 94), with the same reasons as below.

Full sign-off at b33efad
------------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
b33efad from 16:56 to 19:17 (2 h 21 min, of which the sign-off command took
1 h 45 min for the two levels side by side, beside a CI run for part of it).
It rebuilt both levels to GDS with the same final DEF as the working build
(equal SHA-256 at both levels), built the hand-off views, passed every own
check of both levels, and wrote the figure record ``runs/signoff.csv``:

    SIGNOFF PASS kudu_sgw_base: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_sgw_final: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

The lock check has no locked copy beside a clone; ``signoff lock`` passes in
the working checkout and in CI. The record check is not applicable in a run
that writes the record.

=============================== ================= =================
Figure                          base              final
=============================== ================= =================
setup slack, func SS            +67.5 ps          +33.1 ps
setup slack, shift SS           +548.4 ps         +405.7 ps
hold slack, FF (both modes)     +4.6 ps           +5.2 ps
hold slack, SS                  +19.4 ps          +24.5 ps
port-register skew, SS          17.4 ps           19.2 ps
clock slew, TT                  27.9 ps           28.6 ps
power, workload                 75.5 mW           75.2 mW
static IR drop, VDD / VSS       1.15% / 1.41%     1.29% / 1.54%
placed cells                    82,973            86,938
coverage, lines / branches      99.6% / 99.4%     99.5% / 99.2%
mutants, all / control          96.7% / 95%       93.3% / 95%
DRC, LVS                        pass, pass        pass, pass
frozen (pins, order, outline,   n/a               pass, 0 changes
V7 to M9)
=============================== ================= =================

The worst drops now lie at a port buffer on the south edge under B0 and at
the die's north-east corner, no longer in the bands over the buffer pair.
This run's bench is that of b33efad, so the final's mutants 23 and 26 still
survived in it (28 of 30); the cases of commit e545a7f catch them, as below.

Surviving mutants
-----------------

At the base, 26 (buffer RAM 1's enable stuck at 1) survives: the RTL
assertion of R-4 catches it in the four-state simulator, but the sign-off
command draws its mutants from the RTL without assertions, and the bench may
not reach inside the design. The RAM model changes ``rd_out`` only when
enabled, and the extra reads change RAM 1's output only in cycles whose data
the ``lnk_dat`` output stage does not load, so nothing reaches the pins.
Mutant 93 at the base (94 at the final) holds bit 0 of the bank register of
bank 3's internal tracker entry at 1. That register is only ever loaded with
bank 3, and every read of it is gated by the entry's line flag or grant
request, which follow that load, so the mutant changes no output.

At the final, directed cases in the ``flush`` run now catch mutants 6 (a bit
of the walker's base-tag fold: a base edge in a tag with bit 27 set), 100
(the walk's set interlock against a read of the same set in bank 6: an
upgrade lookup of the set in the cycle before the walk's), and 23 and 26
(the bank compare of the upgrade table's pending mask for the walk's set,
stuck at 1 and inverted). Sign-off mutates one unrolled compare, entry 3 and
bank 5 for mutant 23 and entry 13 and bank 1 for mutant 26, as its mutated
netlist shows. The case ``flush_other_bank_waits`` holds the walk at set 0
in two banks while upgrades of one of them wait in the table, and checks
that a line that another bank acquires after finishing the set stays
tracked. It runs four times with the held banks rotated, and twice with the
waiting upgrades pushed to entries 4 to 31, so that every entry and bank is
covered (a sweep of all 256 single compares stuck at 1 in a scratch copy
caught every one). Which entry an upgrade takes cannot be seen at the
ports, so that coverage rests on the table's lowest-free allocation. The
sign-off run of the bench and mutant groups on commit e545a7f gave 30 of 30
caught in the full draw and 19 of 20 in the control draw (survivor 94, the
equivalent one above), with 25.1 s of simulation for the 12 runs.
