Release 1.0
===========

Release 1.0 of Kudu-SGW is commit faf5ce4, with both revisions: the base
(``kudu_sgw_base``) and the final with range flush (``kudu_sgw_final``).

Clean-checkout sign-off
-----------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
b33efad from 16:56 to 19:17 on 2026-12-20 (2 h 21 min on 15 cores, a CI run
beside it for 38 minutes). It synthesized both levels, built them to GDS,
built the hand-off views, ran every own check of both levels and the
sign-off command at both, and wrote ``runs/signoff.csv``:

    SIGNOFF PASS kudu_sgw_base: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_sgw_final: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

Commit faf5ce4 differs from b33efad in the bench (e545a7f, four calls of one
range-flush case and two bad cases) and in records and documents only. No
input of synthesis or layout changed, so the built databases, GDS and views
of that run are those of faf5ce4.

Release runs
------------

The clean clone was then moved to faf5ce4 (a fast-forward, with no build
step rerun) and ``signoff run signoff/LEVEL.toml --release -j 4`` ran at both
levels side by side, from 19:18:

    SIGNOFF PASS kudu_sgw_base: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS kudu_sgw_final: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults

The final's run ended at 20:51 (1 h 33 min) and the base's at 20:59 (1 h 41
min). Both report that they ran at the release bars with no check left out,
and the record check found every figure of both levels within 2% of
``runs/signoff.csv``. With the bench of e545a7f the final's mutants were 30
of 30 caught in the full draw and 19 of 20 in the control draw (survivor 94,
which changes no output); the base's were 29 of 30 and 19 of 20 (survivors
26 and 93, in the run record of the closure runs).

========================== ================== ==================
Figure (release runs)      base               final
========================== ================== ==================
setup slack, func SS       +67.5 ps           +33.1 ps
hold slack, FF             +4.6 ps            +5.2 ps
static IR drop, worst rail 1.41%              1.54%
power, workload            75.5 mW            75.2 mW
mutants, all / control     96.7% / 95%        100% / 95%
DRC, LVS                   pass, pass         pass, pass
========================== ================== ==================

Skipped and not applicable
--------------------------

* ``lock``: a clone has no locked copy beside it, so nothing was compared.
  ``signoff lock`` passes in the working checkout and in CI.
* ``frozen`` at the base: its configuration freezes nothing; the final's
  frozen check compares it with the base.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no committed view is listed; the views are built by
  ``make handoff`` and never committed.
* ``levels``: the block has no hardened sub-block.
* ``faults``: the configurations plant no fault.
* ``record`` in the clean-checkout run, which wrote the record.

Open at the release
-------------------

``signoff/pending`` holds one row of the project's own, ``grt_overflow``:
global route ends with 2 edges over the reserved share at the base and 1 at
the final, one track each with free raw tracks, after the attempts in the
run record of the closure runs. Detailed route is clean at both levels.
