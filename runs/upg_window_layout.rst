Layout of the Retry-window mend and the shift link budgets
==========================================================

What was run
------------

A new layout of both levels on the working build at commit ed1f47b (the
upgrade table's victim rule taking an exposed entry in WAIT or ISSUE, and
``constraints/shift.sdc`` with the link budgets split from the L2 ones):
``make LEVEL=kudu_sgw_base pdn``, then ``make final gds`` at both levels side
by side, 4 layout threads each, from synthesis through GDS. Figures are the
flow's own reports (``final_timing.rpt``, ``7_grt.log``, ``final_drc.rpt``).

========================== ============ ============
figure                     base         final
========================== ============ ============
setup WNS, slow corner     +26.1 ps     +54.1 ps
setup TNS                  0            0
hold, worst                +4.1 ps      +4.0 ps
global route, last pass    3 edges over 1 edge over
router DRC after ECO       0            0
========================== ============ ============

What was not run
----------------

No sign-off command, no own check (clock report, model check, spare check,
equivalence) and no ``make signoff`` ran on this layout, and no release was
made from it. The global-route figures are the last overflow line of the
log; the flow's limit of 0 edges is not confirmed met by this record. The
base's setup margin of +26.1 ps is below release 1.3's flow figure and was not
traced.

Second run of the same commit
-----------------------------

The same layout was built again on a new machine on 2026-12-22 (commit
7cec392, whose RTL, constraints and flow are those of ed1f47b), with the
same steps and thread counts. It gave the same figures: setup +26.14 ps and
hold +4.11 ps at the base, +54.29 ps and +4.01 ps at the final. The flow's
own summary line of global route (``grt: 0 gcell edges over capacity``)
closes the question above at the base: the overflow lines of 3 and 1 edges
are passes before the last, and the route ends with 0 edges over. The
base's worst setup path runs from an upgrade table entry's phase register
through issue selection to the ``lnk_req`` output stage (skid register),
with a 96 ps BUFx2 slew buffer on a fanout of 8 on the way.

CI at 7cec392 failed at both levels on one step, the floorplan step's spare
check: legalization had put two gates of spare group 31 (``and2x2_1``,
``or2x2_1``) one row into the keep-out at the east buffer's south-west
corner (``buffer-corner-3``). Commit 1b3fec4 makes the placement stage move
such a spare to the nearest place clear of the keep-outs and of fixed
cells and legalize again (plan, section Spare cells); both levels then
moved those two cells by 0.27 and 0.16 um.

Layout with the spare mend
--------------------------

Both levels built again from placement at commit f973cc4 (the spare mend
and its plan text), with the same steps. Flow figures:

========================== ============ ============
figure                     base         final
========================== ============ ============
setup WNS, slow corner     +38.6 ps     +33.5 ps
hold, worst                +4.58 ps     +3.54 ps
global route               0 edges over 0 edges over
router violations, final   0            0
spare groups               81           78
farthest register          13.84 um     14.19 um
port registers (clock      12.4 ps      11.8 ps
report, slow corner)
========================== ============ ============

``make check-spares-final`` and ``make clock-report`` passed at both
levels on this build. The release run then rebuilt both levels from a clean
clone of the same commit (``runs/release_1_4.rst``).
