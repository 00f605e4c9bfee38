Spare cells for release 1.3
===========================

Release 1.2 carried no spare cells, so a fix after the base layers were fixed
needed a new layout. Release 1.3 places groups of spare cells in both
revisions, in release 1.2's outline, pins, macro places and grid, with the
RTL, testbench and constraints unchanged (plan, section Spare cells). This
record gives the runs that sized the groups and closed both levels with
them. Every run used 4 threads a stage, on the working build of commit
e9934f4 unless another commit is named.

Sizing the grid
---------------

We placed the groups in the placement stage after global placement, and
measured the distance from every ``clk_core`` scan register to the nearest
group's centre as the stage printed it, before and after legalization.

=================================== ====== ====== ====== ============== ==============
Grid (base)                         grid   focus  fill   groups, cells  farthest after
                                                                         legalization
=================================== ====== ====== ====== ============== ==============
20 x 22.2 um, square, fill at 13.5  62     1      42     105, 1,470     stopped at the
                                                                        fill-in
21 x 17.8 um, staggered, fill at 14 75     1      5      81, 1,134      17.14 um
21 x 17.8 um, staggered, with       75     1      2      78, 1,092      14.08 um
points on the core's edges
=================================== ====== ====== ====== ============== ==============

The square grid left every corner of a cell of the grid 14.9 um from its
points, so the fill-in added a group beside most registers of the bands'
outer rows, and stopped on registers that global placement had left inside a
tag RAM's halo, with no clear place for a group within 8 um. Such registers
are now left to the reach measured after legalization, which moves them out
of the halo. The first staggered grid had no point within 10 um of the
core's east edge on every other line, and the incremental placement pass
then pushed the ``lnk_dat`` and ``l2_dat`` output registers against that
edge: 96 registers ended beyond 14 um and the farthest at 17.14 um. Points on
both core edges on the odd lines closed that gap. The final, with the same
grid, has 81 groups (75 grid, 2 focus, 4 fill-in) and its farthest register
lies 14.07 um from a group.

The first spare groups had no supply connection until the clock tree stage
connected every cell, and the flow check on the placed DEF failed its
supply pin check on 2,184 pins. The placement stage now connects each spare
cell's VDD and VSS when it places it.

Closure
-------

Both levels were rebuilt from placement with the spares and reached the
flow's end without any other change to the flow. Global route ended with 0
edges over at the flow's seed and at seeds 2 and 3 (``make grt-seed``) at
both levels.

======================================= ============= ============= ============= =============
Figure                                  base 1.2      base 1.3      final 1.2     final 1.3
======================================= ============= ============= ============= =============
cells placed and routed                 75,094        76,209        81,475        82,899
of them spare cells                     0             1,092         0             1,134
hold cells                              552           952           390           367
utilization as placed                   52.55%        53.22%        56.04%        56.70%
utilization as placed, without spares   52.55%        52.63%        56.04%        56.09%
flow's setup at its end                 +43.85 ps     +42.68 ps     +53.80 ps     +43.49 ps
flow's hold at its end                  +4.39 ps      +1.78 ps      +2.79 ps      +1.74 ps
global route, seeds 1, 2, 3 (edges)     0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
sign-off setup, func, SS                +59.5 ps      +56.9 ps      +66.7 ps      +53.4 ps
sign-off hold, FF                       +4.1 ps       +2.4 ps       +2.7 ps       +1.9 ps
sign-off static IR drop, worse rail     1.65%         1.54%         1.49%         1.49%
sign-off power at the workload          74.0 mW       73.8 mW       74.4 mW       74.9 mW
======================================= ============= ============= ============= =============

The 1.2 figures are those of the release 1.2 run (``runs/release_1_2.rst``),
and the 1.3 sign-off figures those of the preview runs below. The base adds
400 hold cells over release 1.2, 424 of them on the paths from the
``l2_dat`` pins to their pin registers (241 in release 1.2): the spare
groups in the south band stand among those registers, and the clock tree
that reaches them changed. We did not trace it further, and the size stays
open (``signoff/pending``).

Sign-off of the working build
-----------------------------

We ran the whole sign-off command on the working build of both levels, the
base first and the final beside it, each under ``scripts/peak_memory.py``:

.. code-block:: text

    SIGNOFF PASS kudu_sgw_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    peak_memory: base-preview peak 17.8 GB at 827 s of 3250 s, lowest available 13.4 GB, exit 0
    SIGNOFF PASS kudu_sgw_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    peak_memory: final-preview peak 21.6 GB at 877 s of 2988 s, lowest available 13.4 GB, exit 0

The equivalence, RTL, structure and gate-level checks pass with the spares
in the netlist, so no entry in the sign-off configuration is needed for
them. The peak is the sum of the resident memory of the command's processes,
which counts shared pages once a process, and both levels reach it in the
timing phase, about 14 minutes into the run. The base's run overlapped a CI
run of e9934f4 for its first 24 minutes and the final's run for its last 31,
and the machine never had less than 13.4 GB available.

The machine has 47 GB, and about 45 GB are available when it is idle. Two
runs side by side that peak together need at most 39.4 GB by these figures.
``make signoff`` takes ``SIGNOFF_MEMORY_GB`` as 22 (the final's peak,
rounded up) and runs the two levels' sign-off commands side by side only
where 44 GB are available, and in turn otherwise.

Cost of the spares
------------------

At the base the spares are 1,092 cells and 118.4 um2, which raise the
placed utilization from 52.63% to 53.22% in the same outline. They add 78
sinks to the ``clk_core`` tree (the tree has 2,062 cells, against 2,067 in
release 1.2). At the workload's activity, from the sign-off power check's
per-instance table (``scripts/spare_cost.py``), the spare flops' clock pins
draw 76 uW and all spare cells leak 0.12 uW, in a block of 73.8 mW:

.. code-block:: text

    class                    cells   internal  switching    leakage
    spare gates and ties      1014       0.00       0.00       0.10
    spare flops                 78      75.95       0.00       0.02
    other standard cells    396755    9250.96    7408.86      32.50

The final's 81 spare flops draw 79 uW, and its spare cells leak 0.12 uW,
in a block of 74.9 mW. The other standard cells include fill and taps, and
the table leaves the SRAMs out. The clock-tree buffers that drive the spare flops are not counted
in the spares' share.

Port register skew at the final
-------------------------------

A first clean-checkout ``make signoff`` at commit 2c1b84d failed the final's
clock report, which the preview runs above had not included:

.. code-block:: text

    FAIL slow: port register u_lnk_port.u_req_out.skid1_valid$_SDFF_PP0_/CLK lies 32.3 ps from the mean, over 30 ps

Sign-off's own clock check passed, since its bound for ASAP7 is 5% of the
period (62.5 ps) where that is more than 30 ps, but the project holds port
registers within 30 ps. With the spares in place the final's tree put the
three valid registers of the ``lnk_req`` output stage on a leaf net 32 ps
after the register mean at the slow corner (the base's port registers lie
within 10.8 ps). We stopped that run. The ECO stage now moves each port
register beyond 28 ps to a leaf net within 60 um, under the same clock gate,
that brings it within 20 ps of the mean, and routes only the touched nets
again. At the final it moved four registers (the three ``lnk_req`` valids,
32.2 to 32.3 ps, and ``u_upg_table.walk_held[5]``, 30.4 ps) to leaf nets
about 0 to 1 ps from the mean, with 0 router violations, and the clock report
passes with the largest port offset at 28.1 ps
(``u_lnk_port.u_gnt_in.out_data[2]``, which no leaf net within reach
brings nearer). The base has no port register beyond 28 ps, and its routed
DEF and netlist are byte for byte those before the change.
