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

**Release 1.1 is commit d2830e8, with both revisions in a new outline sized
for a 50% start and passing sign-off.** One `make signoff` from a clean
checkout at that commit rebuilt both levels to GDS and the hand-off views,
passed every own check in the same run, and ended in SIGNOFF PASS at the
base (27 checks passed) and the final (28 passed); the release runs of the
sign-off command (`signoff run --release`) then ended in SIGNOFF PASS at
both levels on the same commit (runs/release_1_1.rst). One requirement is
missed: the size, 77,876 and 83,201 cells as placed against about 52,000,
which stands in `signoff/pending` (see Open).

Main holds the work toward release 1.2, which has not had its release runs
yet: synthesis at the sign-off derate without the registers that hold a
constant, and a layout that adds fewer cells, bring the base to 65,194
cells synthesized and 75,094 as placed and the final to 70,795 and 81,475,
in an outline sized again at 50% (runs/area_1_2.rst, at commit d127db4).
The tables below are those of release 1.1.

| base | final (range flush) |
|---|---|
| ![Base revision, placed](doc/images/kudu_sgw_base.png) | ![Final revision, placed](doc/images/kudu_sgw_final.png) |

Both pictures are the placed databases of the release 1.1 run, drawn by
`scripts/layout_picture.tcl` from `build/LEVEL/5_place.def` at 0.25 um a
pixel: the tag RAMs in facing pairs, two groups of four, and the buffer pair
at the east end with the 256-bit data pins over it, the link pins on the
north edge and the L2 pins on the south. The rows under the two data pin
fields are held to half density during global placement, and the corners of
the buffer pair are kept clear of cells.

## Targets and results

Figures are from the release 1.1 run: `make signoff THREADS=4
SIGNOFF_RECORD=1` on a clean clone at commit d2830e8 (runs/release_1_1.rst),
with the testbench figures from its bench group; the utilization is the
floorplan check's in that run, and global route is the flow's in that run.
The record `runs/signoff.csv` is that run's. The release runs on the same
commit measured the same figures, and their record check passed.

| target | limit | base | final | from |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 800 MHz, slack >= 0 | +41.2 ps (func), +552.4 ps (shift) | +45.1 ps (func), +378.0 ps (shift) | sign-off slack |
| hold at FF (and SS) | slack >= 0 | +3.5 ps at FF, +22.3 ps at SS | +3.9 ps at FF, +21.2 ps at SS | sign-off slack |
| register-port clock | 100 MHz, asynchronous | met | met | sign-off slack, crossings |
| uncertainty | setup 30 ps, hold 10 ps | in the SDC | in the SDC | sign-off sdc |
| link, L2 and register port budgets | 500/560, 680/625, 4,500/4,500 ps | met | met | sign-off sdc and slack |
| port-register skew | 5% or 30 ps | 14.1 ps | 14.9 ps | sign-off clocks |
| SLVT share | at most 32% of cells | 0% | 0% | `make check-vt` |
| static IR drop per rail | at most 2% | 1.20% VDD, 1.37% VSS | 1.19% VDD, 1.22% VSS | sign-off ir |
| snoop miss latency | at most 8 cycles | 7 | 7 | testbench `workload` |
| snoop lookups per cycle | at least 1.0 | 1.0000 | 1.0000 | `workload`, 10,000 cycles |
| upgrades per cycle | at least 1.0 | 1.0000 | 1.0000 | `workload`, host 8 cycles |
| dirty data | at least 12.8 GB/s | 13.12 GB/s | 13.12 GB/s | `workload` |
| cells | about 52,000 as placed; synthesized at most 1.5 x the planned 96,000 / 104,000 | 67,028 synthesized, **77,876** placed and routed | 71,020 synthesized, **83,201** placed and routed | sign-off size and placement; over the requirement |
| die area | 33,200 to 33,650 um2 (locked limits) | 33,274 um2 (360.342 x 92.34 um) | the same | sign-off design |
| utilization, plan's definition | 50% to start, final near 54% (51% to 57%) | 49.82% at the floorplan, 52.25% placed | 52.66% at the floorplan, 55.69% placed | `make check-floorplan` |
| outline, pins, macros, grid of the final | equal to the base's | | pins, order, outline, V7 to M9: 0 changes; 10 macros, 344 straps equal | sign-off frozen; `make check-floorplan` |
| power at the workload | none | 73.7 mW (an estimate) | 74.4 mW | sign-off power |
| scan | 16 chains, clock gating | 16 chains, 277 clock gates | 16 chains, 279 clock gates | scan stitch, `make scan-sim` |
| routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | the same | floorplan check, sign-off routing |
| global route | no overflow | 0 edges (seeds 2 and 3: 0) | 0 edges (seeds 2 and 3: 0) | flow (limit 0); seeds 2 and 3 in runs/outline_1_1.rst |
| DRC, LVS | clean | pass, pass | pass, pass | sign-off |
| coverage, mutants | 90%; 85% and 70% | 99.6% / 99.4%; 96.7% and 95% | 99.5% / 99.2%; 100% and 95% | sign-off |

## Status

Closed:

- Specification, interface, design review (DR-1 to DR-31, R-1 to R-10 on
  the base as landed, FR-1 to FR-15 on range flush and the second issue
  slot, FP-1 to FP-8 on the buffer pair's move) and integration notes for
  both revisions in `doc/`. The two protocol models include the walk and
  pass, and each of their fifteen variants fails (`make model`).
- RTL of every unit at full size, `UPG_DEPTH` 32, with range flush under
  `RANGE_FLUSH` so that the base netlist is unchanged by it. The RTL and
  both netlists are unchanged since release 1.0.
- Testbench: 10 runs at the base and 12 at the final pass in Verilator and in
  the four-state simulator; the workload measures over a 10,000-cycle window
  with the host granting 8 cycles after it samples `lnk_req`. The buffer
  SRAMs' enable rule (R-4) is in the specification and is an RTL assertion
  at their pins (see the open mutant below). Each bench check fails on its
  patched copy (`make bench-bad`, 24 cases), among them the directed
  range-flush cases that catch the final's mutants 6, 23, 26 and 100.
- R-1: one upgrade a cycle over the long window (1.0000, no full table), and
  one snoop a cycle with 13.1 GB/s of dirty data.
- R-2: global route ends with 0 edges over at both levels with the flow's
  limit at 0, since the buffer pair stands at the east end (runs/closure.rst).
- R-3: the tools check is `make tools-check` in `tools/`.
- R-5: the plan's size is corrected from the measured figures (plan, section
  Measured size).
- R-6: the outline is sized from the base netlist at 50% (plan, section Core
  size): core 357.642 x 89.64 um, die 360.342 x 92.34 um. The base starts at
  49.82% and the final at 52.66%. The floorplan check holds the
  requirement on the grid checkpoint (base 49.5% to 50.5%, final 51% to
  57%), reports the placed figure beside it, and fails the start on an
  outline 24 rows shorter (`tests/cases/outline_bad`, in CI).
- R-7: `signoff/pending` lists each open miss with its figure and cause.
- R-8: the release run is one clean-checkout `make signoff` at the release
  commit in which every own check passed.
- R-9: release 1.1 covers main, and the integration notes list every pin and
  the changes from release 1.0.
- R-10: global route at two more placement seeds at both levels ended at 0
  edges over (runs/outline_1_1.rst, section Global route in the new
  outline).
- Static IR drop within 2% at both levels: the band rails over the buffer
  pair are fed every 21.6 um by via stacks on alternate strap columns (plan,
  section Power grid).
- The final revision takes outline, rows, pins, macros and grid from the
  base's grid checkpoint; sign-off's frozen check (pins, pin order, outline,
  V7 to M9) and the floorplan check (10 macros, 344 straps on M5 to M7) find
  them equal to the base's.
- Hand-off views of both levels from `make handoff`, with a view check that
  compares every view's ports with the netlist and the pin order, and the
  final's pins with the base's, and fails on six spoiled inputs.
- `make ci` runs both levels side by side (see below).

Open:

- Size: 77,876 cells placed and routed at the base and 83,201 at the final,
  against about 52,000 in the requirements. The causes are in the plan,
  section Measured size; the sign-off size check on synthesized cells
  passes. The layout adds about 10,800 cells to a base netlist of 67,028, so
  only an RTL change can reach the target, and the RTL is frozen for this
  release. Two attempts aimed at the size are recorded (upgrade-table depth,
  hold repair at failing ends only), so the row `cells_placed` in
  `signoff/pending` does not yet meet the rule of three attempts.
- Mutants that survive and change no output seen at the ports: at the base,
  26 (buffer RAM 1's enable held at 1), which the RTL assertion of R-4
  catches in the simulator but which no check of the sign-off run can see,
  because the command draws mutants from the RTL without its assertions and
  the bench may not reach inside the design; 93 at the base and 94 at the
  final (bank bits of an internal tracker entry), which changes no output.
  The final's cases for mutants 23 and 26 rest on the table's lowest-free
  allocation, which the ports do not show.

## Release

Release 1.1 is commit d2830e8, with both revisions. `make signoff` from a
clean checkout at that commit rebuilt both levels to GDS and the hand-off
views, passed every own check and ended in SIGNOFF PASS at both levels; on
the same checkout, `signoff run signoff/LEVEL.toml --release` then ended in
SIGNOFF PASS at the base (29 passed) and the final (30 passed), lock and
record included. Both runs, their verdict lines, run times and what was not
applicable or not run are in runs/release_1_1.rst.

Changes from release 1.0 (commit faf5ce4), and why:

- Outline: the die grows from 347.868 x 88.830 um (30,901 um2) to 360.342 x
  92.34 um (33,274 um2), and the core from 345.708 x 86.67 um to 357.642 x
  89.64 um, because the outline of release 1.0 had been sized from the
  netlist of the RTL freeze, before the RTL grew for the upgrade and snoop
  rates, and started the base at 56.5% against 50% (R-6). The added length
  went to the west cluster, where the most nets cross the row.
- Buffer pair: the two buffer SRAMs moved from the middle of the row to the
  east end, because global route with the pair in the middle was a draw of
  placement that ended 0 to 8 edges over (R-2, runs/closure.rst).
- Pins: `lnk_dat` and `l2_dat` now lie over the pair at the east end,
  `lnk_rsp`, `l2_snp` and `l2_rsp` west of them, and the request and grant
  fields spread over the longer west part; the west edge keeps its order and
  rises by up to 1.8 um; there is one more M9 strap of each supply. The
  integration notes, section Outline and pins, list every port's position
  and the changes by interface.
- Flow: the placer gets global route's layer reserves, the grid's M5 offset
  is derived from the pair's place, and the floorplan check holds the
  requirement on the grid checkpoint instead of a measured figure.
- Records: `signoff/pending` lists the open size miss; release 1.0's row
  `grt_overflow` is closed.
- The RTL, the netlists and the testbench are those of release 1.0.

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
On a clean clone at commit 28597c1, with an empty environment and HOME, it
took 21 minutes on 15 cores, and both levels passed 6 of 6 steps; at the
release commit d2830e8 it took 24 minutes beside the release 1.1 run, with
the same result.

Every target takes `LEVEL=kudu_sgw_base` (the default) or
`LEVEL=kudu_sgw_final`:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/LEVEL/synth/` |
| `make place` | floorplan (the final's from the base's grid checkpoint), scan flops, power grid, placement with scan stitching |
| `make final gds` | clock trees, routing, ECO, final database, netlist and GDS |
| `make handoff` | GDS, netlists, abstract, timing models of both modes, SPEF, SDC and pin order, with the view check |
| `make check-model` | each slow and fast timing model of both modes against the routed block's own port timing (`runs/model_check.rst`); `make check-model-bad` runs it on a spoiled model, which must fail |
| `make signoff` | both levels from the sources, their own checks, and the sign-off command at both |
| `make grt-seed SEED=3` | a margin check of global route: the placement stage at another seed, the clock tree and global route in `build/LEVEL/seed_3/`, with the edges over and the tightest area |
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
