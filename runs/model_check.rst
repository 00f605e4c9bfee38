Timing model check
==================

The hand-off's Liberty views stand in for the block at the chip. ``make
check-model`` compares each slow and fast view, in the functional and the
shift mode, with the routed block's own timing at its ports, and ``make
check-model-bad`` shows that the comparison fails on a spoiled view. The
views of shift mode are new with this check: the hand-off now writes them as
it writes the functional ones, one session a corner, from a copy of
``constraints/shift.sdc`` without ``set_driving_cell``.

Method
------

Both views are timed by the open timer (``sta``, OpenSTA 3.1.0; sign-off
runs the same timer inside OpenROAD), four threads, one session a view,
corner and mode:

- the block: the hand-off netlist ``kudu_sgw.v`` with the corner's hand-off
  SPEF, the kit's libraries of the corner as the hand-off session reads them;
- the model: the corner and mode's Liberty view as one cell in a wrapper with
  the block's ports, written at run time from the view's own pins.

Both read the same SDC, the copy that the view was written from, and
propagate the clocks. The port budgets count from the edge at the clock
port, as the model's arcs do, so the SDC's reference pins are not taken.
Neither view has a driving cell, so every input and the clock ports switch
in 0 ps in both, and both see the SDC's 5 fF at every output. The derates
reach each view as they reach a chip that reads the model: the model's
clock-to-output arcs are cell delays under the SDC's derates, its check
tables are read as written.

For each input and each edge at the port, the check takes the worst path to
every endpoint and keeps, for each clock and edge, the largest setup
(data delay less the capture clock's latency plus the library setup time)
and the largest hold (latency less data delay plus hold time). Inputs are
searched in batches whose fanouts share no endpoint, which gives each
endpoint's path of its one input. For each output it takes the latest and the
earliest arrival from each launching clock edge, which is the clock-to-output
delay at the operating point. A port with no arc in either view must have a
reason: a clock port, a port held by case analysis, an output tied to a
constant, or an input listed under ``[[allow]] unread_input`` in the level's
sign-off configuration.

Comparing inside the timer, rather than reading the tables with a parser,
makes the timer choose the table entries at the slews and the load that the
block's own analysis has, and apply the derates to the same arcs as a chip
would.

The check fails on anything it cannot read, a timing session that ends early
or runs past 900 s, a missing report, a port or an arc in one view and not
the other, a port without arcs and without a reason, or an arc beyond the
tolerance.

Tolerance
---------

An arc fails where the model is optimistic by more than 2 ps (it gives the
chip slack that the block does not have: a smaller setup, hold or latest
delay, or a larger earliest delay) or pessimistic by more than 15 ps.

- Rounding: the timer's path reports give four significant digits, so an
  arrival of up to 1 ns is known to 0.05 ps and the register port's 4.5 ns
  input budget to 0.5 ps.
- Table lookups: the model's tables are read at their first slew entry, and
  at 5 fF between two load entries. Clock-to-output differed by at most
  1.34 ps, and setup and hold, apart from the four ports below, by at most
  0.86 ps.
- The router's timer, which writes the models: four ready inputs,
  ``lnk_req_ready``, ``lnk_rsp_ready``, ``lnk_dat_ready`` and
  ``l2_gnt_ready``, differ by 2.6 to 12.4 ps, every one on the safe side.
  On ``lnk_req_ready`` a BUFx2 port buffer drives 18 fF with 150 ps of slew,
  and one OA331x1 on its path takes 102.5 ps in the router's timer and
  96.3 ps in the open timer (slow corner, same SPEF), so the models ask
  6.6 ps more setup and up to 12.4 ps more hold there than the block has in
  the open timer. The other three were not traced to a cell.

The most optimistic arc of any run was 0.65 ps in the first runs and 0.52 ps
in the release 1.2 run.

Results
-------

``make check-model`` in the release 1.2 run (``runs/release_1_2.rst``), on
the views of both levels built from their routed databases. Differences are
the model's value less the block's, in ps; a positive setup or hold
difference and a positive latest delay are pessimistic.

===== ====== ===== ===== ===== ================================ ================================ =======
Level Corner Mode  Ports Arcs  Largest difference               Most optimistic                  Verdict
===== ====== ===== ===== ===== ================================ ================================ =======
base  slow   func  897   3,586 +6.06 lnk_req_ready fall hold    0.48 reg_wdata[5] rise setup     pass
base  slow   shift 897   3,586 +6.06 lnk_req_ready fall hold    0.49 scan_in[10] fall setup      pass
base  fast   func  897   3,586 +3.04 lnk_req_ready rise hold    0.47 reg_wdata[6] fall setup     pass
base  fast   shift 897   3,586 +3.43 lnk_dat_ready rise hold    0.47 reg_wdata[6] fall setup     pass
final slow   func  921   3,682 +11.94 reg_addr[8] rise setup    0.48 reg_wdata[17] rise setup    pass
final slow   shift 921   3,682 +11.94 reg_addr[8] rise setup    0.48 reg_wdata[17] rise setup    pass
final fast   func  921   3,682 +6.92 reg_addr[11] fall setup    0.49 reg_wdata[22] fall setup    pass
final fast   shift 921   3,682 +6.92 reg_addr[11] fall setup    0.52 scan_in[6] fall setup       pass
===== ====== ===== ===== ===== ================================ ================================ =======

Ports counts the ports compared (base 432 inputs and 465 outputs, final 456
and 465); the tolerance is 2 ps optimistic and 15 ps pessimistic in every
row. The largest differences by kind, at the slow corner in functional mode:

========= ================================ ================================
Arc       base                             final
========= ================================ ================================
setup     +1.34 reg_addr[15] rise          +11.94 reg_addr[8] rise
hold      +6.06 lnk_req_ready fall         +5.45 lnk_req_ready rise
max       +1.20 lnk_req_data[55] fall      +1.15 lnk_dat_valid fall
min       -0.74 l2_dat_ready fall          -0.96 lnk_dat_id[5] rise
========= ================================ ================================

The final's largest difference, +11.94 ps of setup on ``reg_addr[8]`` in
the model, is on the safe side and was not traced to a cell; the register
port's 4.5 ns budget is known to 0.5 ps in the reports.

Ports without arcs, the same in both modes: ``clk_core`` and ``clk_reg``
(clocks, whose latency is inside every arc), ``scan_en`` and ``test_mode``
(held by case analysis), the 114 output bits tied low (listed as constant 0
by the check), and the unread inputs of the sign-off configuration, 165 at
the base and 141 at the final (the final reads ``reg_wdata[31:8]``).

In the first runs of the check, on the netlists of release 1.1 built again
(a clone at b57ea02 with these changes), every output had arcs, and the
largest difference was +12.38 ps of hold on ``lnk_req_ready`` at the final.

Spoiled model
-------------

``make check-model-bad`` writes a copy of the slow functional view with every
setup value 40 ps lower into the build folder and runs the same comparison.
It passes only when every setup arc, and nothing else, fails as optimistic.
At the base in the release 1.2 run (the final alike, with 914 setup arcs):

::

    INFO  kudu_sgw_base slow func: setup: 866 arcs, 866 beyond the tolerance, largest difference -40.48 ps at reg_wdata[5] rise setup clk_reg rise
    FAIL  kudu_sgw_base slow func: reg_wdata[5] rise setup clk_reg rise: model -13.62 ps, block 26.86 ps, -40.48 ps, optimistic beyond 2.0 ps
    FAIL  kudu_sgw_base slow func: 897 ports compared (432 inputs, 465 outputs), 3586 arcs, largest difference -40.48 ps ...; 866 arcs beyond it; 283 ports without arcs; 0 other failures
    check-model-bad: every setup arc of the spoiled model failed as optimistic, and nothing else failed

Outside the targets, in the first runs, the comparison also failed on the fast view
set against the slow block (363.9 ps), on the base's views set against the
final's block (96 arcs missing and 3,205 beyond the tolerance), on a view
with one output's arcs taken out, on a report cut short, on an unreadable
arrival line, on an unknown report section, on an unread input taken off the
allowed list, and with a 5 s time-out.

Clock gates in shift mode
-------------------------

The open timer drops a clock gate's unconditioned clock arc once one of its
conditional arcs holds, and the kit's conditional arcs of ICGx* carry only
the falling edge. With ``scan_en`` at 1 no rising edge passed the gates, the
gated registers went untimed, and the first shift runs found 3,852 of the
model's arcs on 963 ports missing in the block. The block is therefore timed
with copies of the sequential libraries without those conditional arcs,
written at run time into the build folder. In functional mode the enable is
not constant, the rising edge takes the unconditioned arc with or without
the copies, and the largest differences of the functional runs did not move.

Not checked
-----------

- The typical views.
- Only one point of each table: input and clock slews of 0 ps and 5 fF at
  the outputs. The tables' shape at other slews and loads is not compared.
- The clock ports' own arcs in the models (clock insertion, minimum period
  and pulse width).
- The block is timed on the hand-off SPEF, the router's extraction, and not
  on sign-off's own.
- The check reads the libraries with the same choice of files as the
  hand-off session, written out again in ``scripts/model_ports.tcl``.
