# Kudu-SGW

Kudu-SGW is the snoop gateway between a GPU's coherent chip-to-chip link and
two of its L2 slices. The host is home for every line that the L2 caches over
the link, and the gateway keeps an inclusive record of the host lines that its
two slices hold, in eight 256x64 SRAM tag banks (4,096 lines). A host snoop to
a line that the L2 does not hold is answered at the gateway; snoops that hit
go to the L2, and dirty data comes back through a 64-line buffer (two 64x256
SRAMs) to the link. Ownership upgrades from the L2 are held in a flop table
that is checked against every snoop in one cycle. The block is built in ASAP7
at 800 MHz from SystemVerilog RTL to GDS, as one flat level, in two
revisions: the base (`kudu_sgw_base`) and the final with range flush
(`kudu_sgw_final`), placed and routed inside the base's frozen outline, pins,
macro places and power grid.

**Both revisions are signed off with the buffer pair at the east end, and
global route ends with no overflow at either.** The full sign-off of both
levels from a clean checkout at commit cd22b6c ended in SIGNOFF PASS at the
base (27 checks passed) and at the final (28 passed), and the project's own
checks all passed on that build at commit 252b864 (runs/closure.rst).
Release 1.0 is the earlier commit faf5ce4, with the pair in the middle of
the row (see Release below).

| base | final (range flush) |
|---|---|
| ![Base revision, placed](doc/images/kudu_sgw_base.png) | ![Final revision, placed](doc/images/kudu_sgw_final.png) |

Both pictures are the placed databases of the runs below, drawn by
`scripts/layout_picture.tcl` from `build/LEVEL/5_place.def` at 0.25 um a
pixel: the tag RAMs in facing pairs, two groups of four, and the buffer pair
at the east end with the 256-bit data pins over it, the link pins on the
north edge and the L2 pins on the south. The rows under the two data pin
fields are held to half density during global placement, and the corners of
the buffer pair are kept clear of cells.

## Targets and results

Figures are from the full sign-off run of `make signoff` on a clean clone at
commit cd22b6c (runs/closure.rst, section Full sign-off of the moved
floorplan), with the testbench figures from its bench group; the utilization
is the floorplan check's on that build. The record `runs/signoff.csv` is
that run's.

| target | limit | base | final | from |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 800 MHz, slack >= 0 | +53.1 ps (func), +499.4 ps (shift) | +45.9 ps (func), +404.2 ps (shift) | sign-off slack |
| hold at FF (and SS) | slack >= 0 | +6.1 ps at FF, +22.9 ps at SS | +4.4 ps at FF, +26.4 ps at SS | sign-off slack |
| register-port clock | 100 MHz, asynchronous | met | met | sign-off slack, crossings |
| uncertainty | setup 30 ps, hold 10 ps | in the SDC | in the SDC | sign-off sdc |
| link, L2 and register port budgets | 500/560, 680/625, 4,500/4,500 ps | met | met | sign-off sdc and slack |
| port-register skew | 5% or 30 ps | 19.4 ps | 17.2 ps | sign-off clocks |
| SLVT share | at most 32% of cells | 0% | 0% | `make check-vt` |
| static IR drop per rail | at most 2% | 1.14% VDD, 1.67% VSS | 1.50% VDD, 1.78% VSS | sign-off ir |
| snoop miss latency | at most 8 cycles | 7 | 7 | testbench `workload` |
| snoop lookups per cycle | at least 1.0 | 1.0000 | 1.0000 | `workload`, 10,000 cycles |
| upgrades per cycle | at least 1.0 | 1.0000 | 1.0000 | `workload`, host 8 cycles |
| dirty data | at least 12.8 GB/s | 13.12 GB/s | 13.12 GB/s | `workload` |
| cells | about 52,000 as placed; synthesized at most 1.5 x the planned 96,000 / 104,000 | 67,028 synthesized, **77,665** placed and routed | 71,020 synthesized, **83,393** placed and routed | sign-off size and placement; over the requirement |
| utilization, plan's definition | 50% to start, final near 54% | **58.2%** at placement | **61.8%** at placement | `make check-floorplan`; over the requirement |
| outline, pins, macros, grid of the final | equal to the base's | | pins, order, outline, V7 to M9: 0 changes; 10 macros, 340 straps equal | sign-off frozen; `make check-floorplan` |
| power at the workload | none | 73.8 mW (57 mW in the SRAMs, an estimate) | 74.5 mW | sign-off power |
| scan | 16 chains, clock gating | 16 chains, 277 clock gates | 16 chains, 279 clock gates | scan stitch, `make scan-sim` |
| routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | the same | floorplan check, sign-off routing |
| global route | no overflow | 0 edges | 0 edges | flow (limit 0), runs/closure.rst |
| DRC, LVS | clean | pass, pass | pass, pass | sign-off |
| coverage, mutants | 90%; 85% and 70% | 99.6% / 99.4%; 96.7% and 95% | 99.5% / 99.2%; 100% and 95% | sign-off |

## Status

The outline was frozen at RTL freeze: a die of 347.868 x 88.830 um (30,901
um2, a goal of the locked limits) with a core of 345.708 x 86.67 um. Since the
first sign-off the RTL changed for review findings R-1 (second upgrade issue
slot) and the snoop rate over the long window (24 host tracker entries), and
the final revision added range flush.

Closed:

- Specification, interface, design review (DR-1 to DR-31, R-1 to R-5 on the
  base as landed, FR-1 to FR-15 on range flush and the second issue slot,
  FP-1 to FP-8 on the buffer pair's move) and
  integration notes for both revisions in `doc/`. The two protocol models
  include the walk and pass, and each of their fifteen variants fails
  (`make model`).
- RTL of every unit at full size, `UPG_DEPTH` 32, with range flush under
  `RANGE_FLUSH` so that the base netlist is unchanged by it.
- Testbench: 10 runs at the base and 12 at the final pass in Verilator and in
  the four-state simulator; the workload measures over a 10,000-cycle window
  with the host granting 8 cycles after it samples `lnk_req`. The buffer
  SRAMs' enable rule (R-4) is in the specification and is an RTL assertion
  at their pins (see the open mutant below). Each bench
  check fails on its patched copy (`make bench-bad`, 24 cases), among them
  the directed range-flush cases that catch the final's mutants 6, 23, 26
  and 100.
- R-1: one upgrade a cycle over the long window (1.0000, no full table), and
  one snoop a cycle with 13.1 GB/s of dirty data.
- Static IR drop within 2% at both levels (1.67% and 1.78%, VSS): the band
  rails over the buffer pair are fed every 21.6 um by via stacks on alternate
  strap columns (plan, section Power grid).
- R-2: global route ends with 0 edges over at both levels, with the flow's
  limit at 0. With the buffer pair in the middle of the row, the upgrade
  table and the snoop tracker lay on either side of it, about 2,100 nets
  crossed it where only M6 runs east-west, and the count of edges over was a
  draw of placement (0 to 8, or a stopped route, over five seeds). The pair
  now stands at the east end, the response pins lie between the east tag
  group and the pair, and a port's lone buffer or inverter is placed beside
  its pin. The share of the die above routing capacity fell from 25% to
  6.5% at the base, and the move was reviewed (design review, FP-1 to
  FP-8). The pin positions differ from release 1.0's (integration notes,
  section Outline and pins).
- R-3: the tools check is `make tools-check` in `tools/`.
- R-5: the plan's size is corrected from the measured figures (plan, section
  Measured size).
- The final revision takes outline, rows, pins, macros and grid from the
  base's grid checkpoint; sign-off's frozen check (pins, pin order, outline,
  V7 to M9) and the floorplan check (10 macros, 340 straps on M5 to M7) find
  them equal to the base's.
- Hand-off views of both levels from `make handoff`, with a view check that
  compares every view's ports with the netlist and the pin order, and the
  final's pins with the base's, and fails on six spoiled inputs.
- `make ci` runs both levels side by side (see below).

Open:

- Mutants that survive and change no output seen at the ports: at the base,
  26 (buffer RAM 1's enable held at 1), which the RTL assertion of R-4
  catches in the simulator but which no check of the sign-off run can see,
  because the command draws mutants from the RTL without its assertions and
  the bench may not reach inside the design; 93 at the base and 94 at the
  final (bank bits of an internal tracker entry), which changes no output.
  The final's cases for mutants 23 and 26 rest on the table's lowest-free
  allocation, which the ports do not show.
- Size: 77,665 cells placed and routed at the base and 83,393 at the final,
  against about 52,000 in the requirements, and utilization 58.2% and 61.8%
  against a start of 50% and about 54%. The causes are in the plan, section
  Measured size; the sign-off size check on synthesized cells passes.

## Release

Release 1.0 is commit faf5ce4, with both revisions. `make signoff` from a
clean checkout at b33efad, whose synthesis and layout inputs faf5ce4 keeps
unchanged, rebuilt both levels to GDS and the hand-off views, passed every
own check and ended in SIGNOFF PASS at both levels. On that checkout moved to
faf5ce4, `signoff run signoff/LEVEL.toml --release` then ended in SIGNOFF PASS
at the base (28 passed) and the final (29 passed). Both runs, their verdict
lines, run times and what was not applicable are in runs/release_1_0.rst.
`signoff/pending` then held one row of the project's own, `grt_overflow`.

After release 1.0 the buffer pair moved to the east end of the row (R-2),
which moves the data and response pins, and `signoff/pending` is gone, with
nothing left open there.
Commit cd22b6c is signed off by `make signoff` from a clean checkout, as
above, but the release runs (`signoff run --release`) have not been run on
it, so no later release is declared.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are installed, builds the base through its grid
stage, and then runs the steps of both levels side by side: the sign-off
command's lock, design, bench, coverage and mutant checks; the bench checks
on their bad inputs; the flow through placement with the flow checks and the
equivalence proof of the placed netlist; the early sign-off run on the placed
DEF; the floorplan check with the frozen comparison; and the scan-shift,
four-state and Vt-share checks. Every step runs even when an earlier one
fails, and each level's log ends with its count of passed and failed steps.
On a clean clone at commit 252b864, with an empty environment and HOME, it
took 36 minutes on 15 cores beside a full sign-off run, and both levels
passed 6 of 6 steps.

Every target takes `LEVEL=kudu_sgw_base` (the default) or
`LEVEL=kudu_sgw_final`:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/LEVEL/synth/` |
| `make place` | floorplan (the final's from the base's grid checkpoint), scan flops, power grid, placement with scan stitching |
| `make final gds` | clock trees, routing, ECO, final database, netlist and GDS |
| `make handoff` | GDS, netlists, abstract, timing models, SPEF, SDC and pin order, with the view check |
| `make signoff` | both levels from the sources, their own checks, and the sign-off command at both |
| `make sim TEST=races` | one testbench run in the four-state simulator |
| `make bench-bad` | each bench check on its patched copy, which must fail |
| `make model` | the two protocol models and their failing variants (outside CI) |
| `make tools-check` | the installed tools that the build and CI call |

`build/` is scratch and is never committed; a team member links it to a
folder under `/var/cache`.

Required tools: the sign-off command `signoff`, which judges every result
(only SIGNOFF PASS is signed off); the synthesis, layout, simulation and
equivalence tools listed with their versions and the step each runs in
[tools/README.rst](tools/README.rst); OpenROAD, KLayout and Verilator; and
Debian's `rumur` for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/cells/` holds the clock-gate, synchronizer and SRAM wrappers |
| `sim/models/` | simulation models of the SRAMs and of the kit's clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one layout script per stage, with `flow/settings.tcl` |
| `tools/` | everything that names the tools: make rules, synthesis script, equivalence job |
| `scripts/` | the project's own checks and the GDS merge and picture scripts |
| `designs/`, `signoff/` | the design file, the sign-off configuration and the locked limits |
| `doc/` | the plan (the specification), the interface, the design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check must fail, among them patched copies for the bench checks |
