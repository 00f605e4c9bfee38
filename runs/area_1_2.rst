Area recovery for release 1.2
=============================

Release 1.1 placed the base at 77,876 cells and the final at 83,201, against
the plan's first estimate of 48,000 at the base and about 52,000 as placed in
the requirements. We made three attempts of different kinds on the size: one
on the microarchitecture of the largest unit, one on synthesis and one on
the cells that the layout adds. Each started from the size report (plan,
section Measured size), named its cause and expected saving first, and was
measured at synthesis and at placement. The second and third are taken, the
first was rejected with its figures. Both revisions were then built again in
an outline sized from the smaller netlist.

The size report is ``make size-report``. It counts the synthesized cells by
unit, a combinational cell going to the first register, clock gate or SRAM
in name order whose input cone reaches it, and counts the cells of each
layout stage's database by the cause that the name of each added cell gives
(``scripts/stage_cells.tcl``). Counts include the ten SRAMs in the netlist
and leave out taps, endcaps and fill as placed. Placed setup slack is the
placement stage's report at the slow corner with scan flops, clock gates, OCV
derates and uncertainty in and ideal clocks (``make place-report``). Global
route figures are those of the stage after its repair. Every run used 4
threads a stage.

Where the cells were
--------------------

Base of release 1.1 (d2830e8), synthesized and as routed at global route:

================================ ========= ====== ==================================
Unit (synthesis)                 cells     flops  Layout stage (global route)
================================ ========= ====== ==================================
tag banks (8)                    21,865    3,992  synthesized 65,444
upgrade table                    18,706    2,401  timing buffers 7,954
link port                        5,118     1,281  slew and load buffers 219
snoop tracker                    4,919     1,840  port buffers 458
dirty buffer                     4,639     745    tie cells 166
response builder                 3,981     1,022  clock tree 2,066
L2 port                          3,285     717    hold cells 1,555
only to outputs                  1,617     0
register file and port           1,514     279
snoop ingress                    1,374     798
top level and synchronizers      20        11
total                            67,038    13,086 placed 77,862
================================ ========= ====== ==================================

Of the 7,954 timing buffers, 7,315 were already in the placement stage's
database. They came from global placement's timing mode, which buffers and
sizes during its passes and keeps what it added. Of the 1,555 hold cells, about
830 sat on the paths from input pins to their pin registers (582 on the 263
``l2_dat`` pins), whose minimum input delay is 0 ps at the fast corner, and
405 on SRAM inputs.

Attempt 1: the upgrade table's conflict check
---------------------------------------------

Cause and expectation. The upgrade table is the largest unit but one, and its
conflict check compares the allocated upgrade and the head snoop against all
32 entries and the tracker's 32 entries each cycle. A conflict matrix, written
when an upgrade or a tracker entry arrives and compared against the new
arrival only, or a check on fewer bits, was expected to save 1,000 to 2,000
cells.

The table was synthesized on its own (25,885 cells with its port logic) with
one part of the check at a time taken out. These knock-outs break the
function and only bound what each part costs:

======================================================= ===================
Part taken out (standalone synthesis of the table)      cells saved at most
======================================================= ===================
head snoop and allocated upgrade against the entries    1,479
second issue slot                                       1,427
second grant-update bus                                 1,177
victim check against the entries                        1,430
======================================================= ===================

* A conflict matrix replaces the first row, at most 1,479 cells. It needs a
  bit for each pair of a queued snoop and a table entry, 16 x 32 = 512 flops
  with their set and clear logic, which costs more than it saves. Rejected.
* Decoding each bank's result by the entry index instead of a one-hot match
  added 63 cells. Rejected.
* The second issue slot and the second grant-update bus serve one upgrade a
  cycle (plan, section Size and table depth) and stay.
* ``UPG_DEPTH`` 28 fails the locked testbench's ``workload`` run (26 errors,
  the first "l2_req_ready low with 4 of 32 entries free"), so the depth stays
  at 32.
* The snoop tracker already compares 8 bits of the tag (``CHECK_TAG_W``).

The tag banks' row read, merge and write and their owed-write queues were not
changed: no change to them was found that keeps one lookup and one upgrade a
cycle in each bank, and none was tried. No placement was run for this
attempt, because none of its changes kept the function at a saving. The RTL
is that of release 1.1.

Attempt 2: synthesis for area
-----------------------------

Cause and expectation. Synthesis timed the logic at a 10% cell derate, 5%
beyond sign-off's, and kept every register, constant ones included. The
placed base of release 1.1 had +57.0 ps of setup slack at placement and
+21.9 ps at global route, and the netlist holds 409 flops that hold a
constant from reset (the zero fields of the output messages and their skid
registers). We expected 500 to 1,500 cells from the derate and about 1,500
from the constant registers and the inverters behind them.

Synthesis of the base (release 1.1 RTL):

=================================================== ======= ====== =================================
Setting                                             cells   flops  result
=================================================== ======= ====== =================================
release 1.1 (10% derate, every register kept)       67,038  13,086
mapping for area (``-goal area``)                   67,038  13,086 the same netlist
registers free to hold their complement             67,038  13,086 the same netlist
cells of reduced width (``xp``) allowed             68,011  13,086 +973 cells, -11% area; estimate
                                                                   misses the clock by 27 ps;
                                                                   rejected
5% derate                                           66,451  13,086 -587
5% derate, constant registers go (taken)            65,194  12,677 -1,844
5% derate, register policy free                     63,089  12,676 -3,949; fails sign-off's RTL
                                                                   check; rejected
=================================================== ======= ====== =================================

At the final the taken setting gives 70,795 cells against 71,030 (-235).
The saving is smaller there: the 5% derate alone gave 70,719 and the
constant registers alone 70,759, so the two do not add up at that level.

The taken netlist keeps every other register with its name and polarity, and
sign-off's RTL check passed on it at the base in 437 s (8 of 39,972 compare
points rest on 20,000 random cycles, the rest proved). The 114 output bits
behind the constant registers are now tied low, as the interface
specification has them (section Messages: bits not listed are 0 when the
gateway sends them). Sign-off's structure check lists them under
``[[allow]] what = "constant_output"`` in both configurations.

The free policy also joins equal registers, moves logic across registers and
lets them hold their complement, and saves 2,105 more cells. Sign-off's
equivalence check (placed netlist against synthesized) passed on it, but its
RTL check failed after 1,563 s: 22 registers of the RTL and 18 of the
netlist had no partner, and the next states of 9,306 of 12,292 paired
registers, 6 outputs and 608 SRAM inputs could not be matched to the RTL.
Rejected.

Placement with the taken setting, in the flow of attempt 3 (trial builds in
scratch copies; the outline sized from the new netlist, core 354.618 x 88.83
um):

============================================== ========= ========== ============= ======================
Base                                           placed at placed     global route  setup after route
                                               grt       setup      edges over    repair
============================================== ========= ========== ============= ======================
release 1.1 netlist, flow of attempt 3         75,044    +61.3 ps   0             +25.3 ps
5% derate only, seed 1, margin 1.35 um         not run   not run    3             stopped
taken setting, margin 1.35 um                  73,661    +82.1 ps   0             +15.2 ps
taken setting, margin 1.08 um (47f7c32)        74,248    +69.6 ps   0             +12.5 ps
the same with the placement of d127db4         75,073    +60.2 ps   0             +25.9 ps
============================================== ========= ========== ============= ======================

The 5% derate alone ran in an outline sized from its own netlist (core 357.16
x 89.37 um) and stopped at global route with 3 edges one track over at
(133.4, 41.0) um in the west cluster, so it was not measured further. The
taken setting gives up none of the placed slack. The last row has the
placement stage that global route at other seeds called for (section
Global route at other seeds below).

Attempt 3: cells that the layout adds
-------------------------------------

Cause and expectation, by stage:

* Timing buffers (7,954). Global placement's timing mode kept 7,315 buffers
  and resizes made during its passes, on wires that the final placement no
  longer has. Placement now keeps none of them
  (``-keep_resize_below_overflow 0``), and the repair after placement buffers
  the placed wires. Expected: several thousand.
* Hold cells at input pins (about 830). The inputs that meet only pin
  registers now get a delay cell (HB3xp67) as their port buffer instead of a
  BUFx2, which gives the fast-corner delay that hold repair added as one to
  three cells behind it. Expected: about 500.
* Hold cells at SRAM inputs (405). The SRAM clocks were hung back 60 ps
  before the register mean, which covers part of the SRAMs' 50 ps hold. They
  now hang back 100 ps: the SRAM input paths had at least 79.6 ps of setup
  slack (the tag SRAMs' write data) and 142 ps at the buffer SRAMs. Expected:
  about 400.
* Clock tree (2,066). Sink clusters of 32 within 60 um instead of the
  defaults were tried.

On the release 1.1 netlist and outline (base, seed 1, in working copies at
b57ea02):

================================================ ========== ======== ============ ===============
Flow                                             placed at  hold     global route setup at global
                                                 grt        cells    edges over   route
================================================ ========== ======== ============ ===============
release 1.1                                      77,862     1,555    0            +21.9 ps
placement keeps no buffers                       75,707     791      0            +23.6 ps
and delay cells at pin-register inputs, SRAM     75,044     451      0            +25.3 ps
clocks 100 ps early (taken)
and clock sink clusters of 32 within 60 um       -109       not      0            +6.7 ps
                                                 clock      counted
                                                 buffers
================================================ ========== ======== ============ ===============

The cluster setting cut 109 clock buffers but took 18.6 ps of setup slack at
global route, and was rejected. By stage, at global route:

================ ========== ============ ============ ============
Class            release    attempt 3    attempts 2   the same,
                 1.1        (1.1 RTL)    and 3        d127db4
                                         (47f7c32)
================ ========== ============ ============ ============
synthesized      65,444     66,445       64,975       64,830
timing buffers   7,954      2,820        3,407        4,538
slew and load    219        2,518        2,738        2,593
port buffers     458        455          453          449
tie cells        166        166          44           44
clock tree       2,066      2,189        2,057        2,067
hold cells       1,555      451          574          552
placed           77,862     75,044       74,248       75,073
================ ========== ============ ============ ============

Placement now leaves more slew and load buffers for the repair after it
(2,518 against 219), since its timing mode no longer buffers the long nets,
but in all it adds 2,818 fewer cells. The placement stage's setup slack rose
from +57.0 to +61.3 ps, and global route stayed at 0 edges. The pass that
spreads the repair's buffers (d127db4) gives back 825 of the cells saved at
the base, as timing buffers.

Global route at other seeds
---------------------------

With attempts 2 and 3 in the new outline, global route ended at 0 edges at
seed 1 at both levels, and ``make grt-seed`` gave 0 at seeds 2 and 3 at the
base, but the final went 8 edges over at seed 2, in the M5 strap column at
x = 135.5 um in the north band over the west cluster, and the share of the
die above what detailed routing can fill rose from 5.9% (final of release
1.1) to 10.4% to 14.4%. The repairs after placement add about 5,600 buffers
at the final (2,744 for timing and 2,930 for slew and load) to a placement
spread without them, and legalization left them where they landed, while
the placer's timing mode of release 1.1 had placed its buffers with the rest
of the cells. Trials at the final's worst draw, each a scratch copy of the
placement stage at 30e3226 with one change, then the clock tree stage and
global route:

============================================== ============ ============ ================ ==============
Placement stage                                final seed 2 other draws  setup at global  placed at
                                                                         route (seed 2)   global route
                                                                                          (seed 2)
============================================== ============ ============ ================ ==============
attempt 3 as first taken                       8 (13.9%)    final 1: 0   not compared     79,731
                                                            (10.4%), 3: 0
                                                            (14.4%)
repair passes of the placer kept at 0.18       2 (9.7%)                  +21.4 ps         82,244
placer aiming at 90% of the route capacity     1 (12.7%)                 +49.4 ps         not counted
placer keeps its buffers (release 1.1)         0 (6.6%)     final 1: 0,  +10.4 ps         82,420
                                                            3: 1 (6.3%)
an incremental pass of the placer after        0 (7.9%)     base 1: 1    +14.6 ps         81,055
repair                                                      (3.3%); final
                                                            1, 3: 0
the same, aiming at 90% of the route           0 (5.2%)     base 1: 0    +33.4 ps (base   not counted
capacity                                                    (0.2%)       1: +0.4 ps)
and repair again after the pass (taken)        0 (6.0%)     base 1: 0    +6.8 ps (base 1: not counted
                                                            (0.5%)       +25.9 ps)
============================================== ============ ============ ================ ==============

Figures are edges over the reserved share and, in brackets, the share of
the die above what detailed routing can fill. The incremental pass spreads
the repair's buffers for routes, and aiming it at 90% of the capacity took
the base's seed-1 draw from one edge over to 0. That pass stretched some
repaired wires, so the placement stage's setup slack at the base fell to
-282 ps, which the clock tree stage's repair recovered (+27.0 ps at the
end); the taken stage repairs again after the pass, and places its
database with the slack that the table at the top of this record gives.

Result
------

Both levels were built with the taken settings in the outline sized again
from the new base netlist (plan, section Core size), through the whole flow
at commit d127db4:

============================== ============ ============ ============ ============
Figure                         base 1.1     base 1.2     final 1.1    final 1.2
============================== ============ ============ ============ ============
synthesized cells, with SRAMs 67,038       65,194       71,030       70,795
flops                          13,086       12,677       13,446       13,037
placed, as routed              77,876       75,094       83,201       81,475
of which added by the layout   10,848       9,910        12,181       10,690
core (um)                      357.642 x    354.618 x    the same     the same
                               89.64        88.83
die (um2)                      33,274       32,463       the same     the same
start utilization              49.82%       49.86%       52.66%       53.20%
placed utilization             52.25%       52.55%       55.69%       56.04%
placement setup slack          +57.0 ps     +60.2 ps     not run      +36.5 ps
global route, seed 1           0 edges      0 edges      0 edges      0 edges
die above what detailed        4.5%         0.5%         5.9%         2.0%
routing can fill, seed 1
setup after global route       +21.9 ps     +25.9 ps     +7.6 ps      +37.3 ps
global route, seeds 2 and 3    0, 0         0, 0         0, 0         0, 0
============================== ============ ============ ============ ============

The figures of release 1.1 are those of its release run
(``runs/release_1_1.rst``), its placement slack that of the same commit
built again at the base. The cells added by the layout are those placed less the synthesized
standard cells (the ten SRAMs left out), so cells that the repairs removed
count against them. By stage,
at the final of release 1.2 as routed: 5,480 timing buffers, 2,510 slew and
load buffers, 2,035 clock-tree cells, 462 port buffers, 390 hold cells and
44 ties. Seeds 2 and 3 are ``make grt-seed`` at d127db4, with setup after
global route of +18.1 and +14.0 ps (base) and +6.8 and +15.5 ps (final).

The release 1.2 run (``runs/release_1_2.rst``) built the same DEFs at
f59ec46. Its sign-off figures beside release 1.1's:

====================================== ============ ============ ============ ============
Figure (sign-off)                      base 1.1     base 1.2     final 1.1    final 1.2
====================================== ============ ============ ============ ============
setup slack, func SS                   +41.2 ps     +59.5 ps     +45.1 ps     +66.7 ps
hold slack, FF                         +3.5 ps      +4.1 ps      +3.9 ps      +2.7 ps
static IR drop, VDD / VSS              1.20% /      1.65% /      1.19% /      1.49% /
                                       1.37%        1.24%        1.22%        1.29%
power at the workload (estimate)       73.7 mW      74.0 mW      74.4 mW      74.4 mW
wire length                            831,452 um   835,492 um   877,901 um   906,276 um
====================================== ============ ============ ============ ============

Power at the workload, the sign-off estimate at the typical corner, moved by
less than 1% at both levels, while the placed count fell by 3.6% (base) and
2.1% (final): the SRAMs take 57.0 mW of it, and the cells that the attempts
removed were mostly buffers and constant registers.

What limits each attempt
------------------------

* Attempt 1: the conflict check, the second issue slot and the second
  grant-update bus are what one upgrade a cycle at depth 32 needs, and the
  matrix form costs more flops than it saves. A smaller table fails the
  workload.
* Attempt 2: the logic is mapped at the sign-off derate already, and mapping
  for area or narrower cells gave nothing. Only the free register policy
  saves more, and sign-off's RTL check can't pair its registers with the
  RTL.
* Attempt 3: the layout now adds 9,910 cells to 65,184 at the base, and
  most of them are the clock tree (2,067, one buffer for about six
  registers), timing and slew buffers (7,152) that the setup repair needs at
  the slow corner and that the spreading pass needs to keep global route
  clear, and 449 port buffers that every port must have.

The gap to about 52,000 is in the RTL: 65,194 synthesized cells with 12,677
flops, of which the rate targets need the second issue slot, the 24 host
tracker entries and a row read, merge and write in every bank.
