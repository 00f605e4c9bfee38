Release 1.1
===========

Release 1.1 of Kudu-SGW is commit d2830e8, with both revisions: the base
(``kudu_sgw_base``) and the final with range flush (``kudu_sgw_final``), in
the outline sized for a 50% start (``runs/outline_1_1.rst``). The RTL, the
testbench and the constraints are those of release 1.0.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
d2830e8 from 08:51 to 10:22 on 2026-12-21 (1 h 30 min on 15 cores, with the
CI run and the seed draws of the outline record beside it). It synthesized
both levels, built them to GDS (base at 08:58, final at 09:07) and built the
hand-off views, then ran every own check of both levels and the sign-off
command at both, and wrote ``runs/signoff.csv``. The last lines of the run:

::

    signoff: kudu_sgw_base SIGNOFF PASS kudu_sgw_base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_base 0 of the project's checks failed
    signoff: kudu_sgw_final SIGNOFF PASS kudu_sgw_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_final 0 of the project's checks failed
    signoff: 0 of 2 levels failed

The own checks of that run, at each level, all in the same build:

========================= ====================================================
Step                      Result at both levels
========================= ====================================================
``check-floorplan``       0 failed; start 49.82% (base) and 52.66% (final)
                          on the grid checkpoint, placed 52.25% and 55.69%
                          reported; macros, keep-outs, orientation, macro
                          row, pin edges, layers, supply pins pass; the final's
                          10 macros and 344 straps equal the base's
``clock-report``          PASS (13,017 registers of ``clk_core`` at the base,
                          972 on port paths, 10 SRAM clock pins)
``scan-checks``           scan shift of all 16 chains PASS, and the broken
                          chain caught; four-state check PASS, and the
                          missing reset caught; SLVT share 0.0%, and the
                          SLVT-heavy layout refused; the spoiled placed
                          netlist not proved equal to the RTL
``handoff``               every view built, LEF and Liberty read back, the
                          view check passed (1,182 LEF pins, 1,245 pin-order
                          entries); the final's pins equal the base's
``handoff-bad``           each spoiled view set failed as its case lists;
                          the level comparison passed on a copy and failed
                          on a moved pin and on a missing level
========================= ====================================================

The floorplan check's placed mode lists ``SKIP scan-chains``, because the
chains are stitched after global placement; they are judged by the scan-shift
simulation of the scan-checks step, which passed. The spoiled outline of the
floorplan check (``tests/cases/outline_bad``) runs in CI, which passed on a
clean clone at d2830e8 with an empty environment and HOME in 24 minutes
(6 of 6 steps at both levels, among them the start check failing on the
spoiled outline).

Figures of the run (sign-off report, ``build/signoff/LEVEL/report.json``):

=========================================== ================== ==================
Figure                                      base               final
=========================================== ================== ==================
setup slack, func SS                        +41.2 ps           +45.1 ps
setup slack, shift SS                       +552.4 ps          +378.0 ps
hold slack, FF (SS)                         +3.5 ps (+22.3)    +3.9 ps (+21.2)
port-register skew, SS                      14.1 ps            14.9 ps
clock slew, TT                              26.6 ps            27.4 ps
static IR drop, VDD / VSS                   1.20% / 1.37%      1.19% / 1.22%
power, workload (estimate)                  73.7 mW            74.4 mW
synthesized cells                           67,028             71,020
cells placed and routed                     77,876             83,201
wire length                                 831,452 um         877,901 um
router violations, DRC markers judged       0, 0               0, 0
coverage, lines / branches                  99.6% / 99.4%      99.5% / 99.2%
mutants, all / control                      96.7% / 95%        100% / 95%
frozen (pins, order, outline, V7 to M9)     n/a                0 changes
=========================================== ================== ==================

The flow's own figures in the same run: global route ended with 0 gcell
edges over the reserved share at both levels, with the limit at 0 (tightest
117%, 4.5% of the die above 100% at the base and 5.9% at the final); the
ECO stage ended with 0 router violations, setup +31.8 ps and hold +3.48 ps
at the base, +28.2 ps and +3.83 ps at the final. Surviving mutants: base 26
(all) and 93 (control), final 94 (control), as listed in the README.

Release runs
------------

The clean clone, untouched but for the record it had written, then ran
``signoff run signoff/LEVEL.toml --release -j 4 --out
build/release/LEVEL`` at both levels side by side from 10:36, with the
locked limits placed beside the clone so that the lock check could run.

::

    SIGNOFF PASS kudu_sgw_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kudu_sgw_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's run ended at 11:27 (51 min) and the final's at 11:37 (60
min). Both reports mark the run as one at the release bars, with no check
left out (``"release": true``, ``"not_run": []`` in ``report.json``). Lock
passed at both levels against the locked limits, and the record check found
every figure of both levels in ``runs/signoff.csv`` and within its bar (21
items each). The record they read is the one that the clean-checkout run
had written in the clone, committed unchanged as ``runs/signoff.csv`` after
the release commit. Every figure of the table above came out the same as in the
clean-checkout run, the mutant survivors included.

The notes of both runs say what the checks left out or estimated, among
them: the equivalence check compared the netlist with ``scan_en`` and
``test_mode`` at 0 and left the 16 scan outputs out, and 8 compare points
(of 40,951 at the base and 42,031 at the final) rest on 20,000 random
cycles, not a proof (``u_l2_port.u_req_in.ready_q``,
``u_upg_table.free_count[0]`` and ``[1]`` and 5 more); the kit has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins and no device was extracted; the SRAMs have no layout and
typical views only; the DRC deck ran on 74 of the die's 370 windows, and
about 48,600 (base) and 49,300 (final) markers in rules that stock blocks
also break are not judged; activity comes from a simulation without cell
delays, so glitch power is left out.

Skipped and not applicable
--------------------------

* ``lock`` in the clean-checkout run: a clone has no locked copy beside it,
  so nothing was compared. In the release runs the locked limits stood
  beside the clone and lock passed at both levels.
* ``frozen`` at the base: its configuration freezes nothing; the final's
  frozen check compares it with the base.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no committed view is listed; the views are built by
  ``make handoff`` and never committed.
* ``levels``: the block has no hardened sub-block.
* ``faults``: the configurations plant no fault.
* ``record`` in the clean-checkout run, which wrote the record.
* The sign-off DRC ran the deck on 74 of the die's 370 windows (its note);
  the markers of 14 (base) and 13 (final) rules that stock blocks also
  break are not judged.
* Not run: flat chip timing with the hand-off views, and any SRAM view
  other than the kit's typical one, so SRAM paths, power and IR drop are
  estimates. The two added placement seeds stop at global route.

Open at the release
-------------------

``signoff/pending`` holds one row of the project's own, ``cells_placed``:
77,876 and 83,201 cells placed and routed against about 52,000 in the
requirements. Only an RTL change can reach the target, the RTL is frozen for
this release, and two attempts aimed at the size are on record, so the row
does not meet the rule of three attempts. Mutants 26 and 93 (base) and 94
(final) survive, as in release 1.0.
