Release 1.2
===========

Release 1.2 of Kudu-SGW is commit f59ec46, with both revisions: the base
(``kudu_sgw_base``) and the final with range flush (``kudu_sgw_final``). It
carries the area recovery of ``runs/area_1_2.rst``: synthesis at the sign-off
derate without the registers that hold a constant, a layout that keeps no
buffers of the placer's timing mode and spreads the repair's buffers, delay
cells as the port buffers of pin-register inputs, SRAM clocks 100 ps early,
and an outline sized again at 50% from the new base netlist. The RTL, the
testbench and the constraints are those of release 1.1.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
f59ec46 from 15:53 to 17:25 on 2026-12-21 (1 h 32 min on 15 cores). It
synthesized both levels, built them to GDS and the hand-off views, then ran
every own check of both levels and the sign-off command at both, and wrote
``runs/signoff.csv``. The last lines of the run:

::

    signoff: kudu_sgw_base SIGNOFF PASS kudu_sgw_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_base 0 of the project's checks failed
    signoff: kudu_sgw_base passed
    signoff: kudu_sgw_final no verdict line in build/kudu_sgw_final/signoff.log (exit 137)
    signoff: kudu_sgw_final 0 of the project's checks failed
    signoff: kudu_sgw_final failed
    signoff: 1 of 2 levels failed

Every own check passed at both levels. The final's sign-off command was
killed by the kernel's out-of-memory killer at 16:41, after its equivalence
check, while a CI run and two partial sign-off runs of the working build ran
beside it; those were stopped. The same command that the make recipe runs,
``signoff run signoff/kudu_sgw_final.toml -j 4 --record``, was then run again
on the same build in the same clone, from 16:45 to 17:48, and ended in

::

    SIGNOFF PASS kudu_sgw_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first clean-checkout run at commit 71c465d had failed the clock report at
both levels: the SRAM clock pins led the register mean by 93 to 102 ps,
outside the report's window of 30 to 90 ps, which had not followed the clock
tree stage's new aim of 100 ps. Commit f59ec46 moves the window to 70 to
130 ps, and that run was stopped.

The own checks of that run, at each level, all in the same build:

========================= ====================================================
Step                      Result at both levels
========================= ====================================================
``check-floorplan``       0 failed; start 49.86% (base) and 53.20% (final)
                          on the grid checkpoint, placed 52.55% and 56.04%
                          reported; macros, keep-outs, orientation, macro
                          row, pin edges, layers, supply pins pass; the final's
                          10 macros and 343 straps equal the base's
``clock-report``          PASS (12,608 registers of ``clk_core`` at the base
                          and 12,944 at the final, 859 and 860 on port paths,
                          10 SRAM clock pins leading the mean by 93.0 to
                          101.9 ps and 92.1 to 105.1 ps at the slow corner)
``scan-checks``           scan shift of all 16 chains PASS, and the broken
                          chain caught; four-state check PASS, and the
                          missing reset caught; SLVT share 0.0%, and the
                          SLVT-heavy layout refused; the spoiled placed
                          netlist not proved equal to the RTL
``handoff``               every view built, shift models included, LEF and
                          Liberty read back, the view check passed (1,182 LEF
                          pins, 1,245 pin-order entries); the final's pins
                          equal the base's
``handoff-bad``           each spoiled view set failed as its case lists;
                          the level comparison passed on a copy and failed
                          on a moved pin and on a missing level
``check-model``           0 of 4 cases failed at each level (slow and fast,
                          func and shift); largest difference +6.06 ps
                          (base) and +11.94 ps (final), both pessimistic
``check-model-bad``       the spoiled model's 866 (base) and 914 (final)
                          setup arcs failed as optimistic, and nothing else
========================= ====================================================

The floorplan check's placed mode lists ``SKIP scan-chains``, because the
chains are stitched after global placement; they are judged by the scan-shift
simulation of the scan-checks step, which passed. CI passed on a clean clone
at 71c465d with an empty environment and HOME (24 minutes, 6 of 6 steps at
both levels); f59ec46 changes only the clock report, which CI does not run.
A CI run at f59ec46 was started and stopped to free memory.

Figures of the run (sign-off report, ``build/signoff/LEVEL/report.json``),
with release 1.1's beside them:

=========================================== ============ ============ ============ ============
Figure                                      base 1.1     base 1.2     final 1.1    final 1.2
=========================================== ============ ============ ============ ============
setup slack, func SS                        +41.2 ps     +59.5 ps     +45.1 ps     +66.7 ps
setup slack, shift SS                       +552.4 ps    +305.6 ps    +378.0 ps    +515.7 ps
hold slack, FF                              +3.5 ps      +4.1 ps      +3.9 ps      +2.7 ps
hold slack, SS                              +22.3 ps     +6.1 ps      +21.2 ps     +19.8 ps
port-register skew, SS                      14.1 ps      10.0 ps      14.9 ps      12.2 ps
clock slew                                  26.6 ps      28.1 ps      27.4 ps      28.8 ps
static IR drop, VDD / VSS                   1.20% /      1.65% /      1.19% /      1.49% /
                                            1.37%        1.24%        1.22%        1.29%
power, workload (estimate)                  73.7 mW      74.0 mW      74.4 mW      74.4 mW
synthesized cells                           67,028       65,184       71,020       70,785
cells placed and routed                     77,876       75,094       83,201       81,475
die area                                    33,274 um2   32,463 um2   the same     the same
wire length                                 831,452 um   835,492 um   877,901 um   906,276 um
router violations, DRC markers judged       0, 0         0, 0         0, 0         0, 0
coverage, lines / branches                  99.6% /      99.6% /      99.5% /      99.5% /
                                            99.4%        99.4%        99.2%        99.2%
mutants, all / control                      96.7% / 95%  96.7% / 95%  100% / 95%   100% / 95%
frozen (pins, order, outline, V7 to M9)     n/a          n/a          0 changes    0 changes
=========================================== ============ ============ ============ ============

The flow's own figures in the same run: global route ended with 0 gcell
edges over the reserved share at both levels, with the limit at 0 (tightest
108%, 0.5% of the die above 100% at the base, and 114%, 2.0% at the final);
the ECO stage ended with 0 router violations, setup +43.9 ps and hold
+4.4 ps at the base, +53.8 ps and +2.8 ps at the final. The final DEFs of
both levels equal those of the working build at d127db4, whose seeds 2 and 3
(``make grt-seed``) ended global route at 0 edges at both levels
(``runs/area_1_2.rst``).

Release runs
------------

The clean clone, untouched but for the record it had written, then ran
``signoff run signoff/LEVEL.toml --release -j 4 --out build/release/LEVEL``,
the base from 17:25 and the final from 17:51, once the final's record was
written, with the locked limits beside the clone so that the lock check
could run.

::

    SIGNOFF PASS kudu_sgw_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kudu_sgw_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's run ended at 18:11 (46 min) and the final's at 18:44 (53
min). Both reports mark the run as one at the release bars, with no check
left out (``"release": true``, ``"not_run": []`` in ``report.json``). Lock
passed at both levels against the locked limits, and the record check found
every figure of both levels in ``runs/signoff.csv`` and within its bar (21
items each). The record they read is the one that the clean-checkout run
had written in the clone, committed unchanged as ``runs/signoff.csv``. The
figures of the table above came out the same in the release runs.

The notes of both runs say what the checks left out or estimated, among
them: the equivalence check compared the netlist with ``scan_en`` and
``test_mode`` at 0 and left the 16 scan outputs out, and 8 compare points
(of 39,972 at the base and 41,145 at the final) rest on 20,000 random
cycles, not a proof (``u_l2_port.u_req_in.ready_q``,
``u_upg_table.free_count[0]`` and ``[1]`` and 5 more); the kit has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted; the SRAMs have no layout and typical views only; the
DRC deck ran on 72 of the die's 360 windows, and about 47,500 (base) and
49,100 (final) markers in rules that stock blocks also break are not judged;
activity comes from a simulation without cell delays, so glitch power is
left out.

Skipped and not applicable
--------------------------

* ``frozen`` at the base: its configuration freezes nothing; the final's
  frozen check compares it with the base.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no committed view is listed; the views are built by
  ``make handoff`` and never committed.
* ``levels``: the block has no hardened sub-block.
* ``faults``: the configurations plant no fault.
* ``record`` in the clean-checkout run, which wrote the record.
* Not run: flat chip timing with the hand-off views (the model check compares
  the views with the block's own port timing, ``runs/model_check.rst``), and
  any SRAM view other than the kit's typical one, so SRAM paths, power and IR
  drop are estimates. The added placement seeds stop at global route.

Open at the release
-------------------

``signoff/pending`` holds one row of the project's own, ``cells_placed``:
75,094 and 81,475 cells placed and routed against about 52,000 in the
requirements, with the three attempts aimed at the size and what limits each
(``runs/area_1_2.rst``). Mutants 26 and 93 (base) and 94 (final) survive,
as in releases 1.0 and 1.1.
