Full sign-off run of the base revision
======================================

This run of the sign-off command covers the routed base revision after the
grid change of runs/ir_drop.rst: RTL 77ef0d2, flow of commit 4b23c37, bench
of commit 6e33a35 with the port checks for DR-27 to DR-31, and configuration
of commit b91ed9f (``patience = 3``). It was made with ``signoff run
signoff/kudu_sgw_base.toml -j 8 --record`` on 8 cores, which wrote
``runs/signoff.csv``, and took 57 minutes, of which about 45 went to the
timing audit of the 1,009 ports in each mode, run side by side.

Verdict::

    SIGNOFF PASS kudu_sgw_base: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The record check is not applicable in the run that writes the record; later
runs compare their figures with it.

Figures
-------

=============================== ================================
Figure                          Value
=============================== ================================
setup slack, func SS            +65.9 ps
setup slack, shift SS           +481.9 ps
hold slack, FF (both modes)     +8.9 ps
hold slack, SS (both modes)     +26.7 ps
port-register skew              13.4 ps
clock slew                      28.0 ps
power, workload                 68.7 mW (57.0 mW in the SRAMs)
static IR drop                  1.30% (9.1 mV)
placed cells                    71,412
cell area                       10,319 um2
wire length                     865,044 um
DRC, router violations          0, 0
line and branch coverage        99.6%, 99.4%
mutants caught                  97% of 30, 100% of 20 in control
=============================== ================================

Notes
-----

The command notes what it left out or estimated. The ones that bear on the
figures:

* Paths through the SRAMs use their typical timing views at every corner,
  since the kit gives no other.
* The SRAMs' power is what their Liberty and ``power.macro_mw`` give, so the
  power and the IR drop are estimates. The drop is static, fed from the 31
  VDD and 32 VSS pin shapes on M9.
* DRC ran on 63 of the die's 315 windows, the deck's own sample.
* LVS traced the GDS's metal and vias to the cells' pins, without device
  extraction, which the kit has no deck for, and took the SRAMs as their LEF
  pins.
* Equivalence and the RTL match hold ``scan_en`` and ``test_mode`` at 0, and
  8 of 37,651 compare points of the RTL match rest on 20,000 random cycles.

Mutant 27 survives: the buffer RAM 1 enable stuck at 1, which adds reads that
no output uses. Only power changes, so no port test can see it, and the
command's own analysis did not set it aside within its time. Mutants 28 and
107, which survived the first run, are now caught by two directed cases in
the ``bank_stall`` run.

What the run does not cover: the project's own checks (``make
check-floorplan``, ``clock-report``, ``scan-checks``, ``handoff`` and
``handoff-bad``), which were run separately on the same database and passed.

Check lines of the run (times in seconds from its start)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  crossings    5 of 5 items passed, 233 s
    PASS  bench        14 of 14 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  coverage     3 of 3 items passed, 547 s
    PASS  equiv        6 of 6 items passed, 569 s
    PASS  parasitics   3 of 3 items passed, 750 s
    PASS  electrical   13 of 13 items passed, 750 s
    PASS  slack        36 of 36 items passed, 753 s
    PASS  corners      11 of 11 items passed, 753 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  macros       11 of 11 items passed, 1168 s
    PASS  power        4 of 4 items passed, 1182 s
    PASS  routing      6 of 6 items passed, 1462 s
    PASS  ir           2 of 2 items passed, 1493 s
    PASS  gatesim      20 of 20 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  exceptions   3 of 3 items passed, 3407 s
    PASS  clocks       16 of 16 items passed, 3408 s
    PASS  constrained  19 of 19 items passed, 3408 s
    PASS  sdc          23 of 23 items passed, 3410 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` on a clean clone at commit 29763e2, with ``build/``
linked to an empty folder, synthesized the RTL, built the layout, ran the
project's own checks and then the sign-off command. It took 78 minutes. The
final DEF and netlist were identical, byte for byte, to those of the run
above, every own check passed, and the sign-off command gave::

    signoff: SIGNOFF PASS kudu_sgw_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    signoff: 0 of the project's checks failed

Its record check compared the figures with ``runs/signoff.csv`` (19 of 19
within 2%).
