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
