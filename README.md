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

**Release 1.4 is commit f973cc4, with both revisions laid out again with
the upgrade table's mend of the Retry window behind a victim lookup, in
release 1.3's outline, pins, macro places and grid, and passing sign-off.**
One `make signoff` from a clean checkout at that commit, alone on the
machine, rebuilt both levels to GDS and the hand-off views and ended in
SIGNOFF PASS at both levels in the same run (28 and 29 checks passed); the
release runs of the sign-off command (`signoff run --release`) then ended in
SIGNOFF PASS at both levels on the same commit (runs/release_1_4.rst). Every
own check passed in that run but one: the timing-model check failed on the
base's slow shift-mode view, whose 16 `reg_addr` setup arcs are pessimistic
by up to 16.6 ps against the check's bound of 15 ps (see Open), so R-8 is
not met by this release. One requirement is missed: the size, 75,389 and
83,907 cells as placed (of them 1,134 and 1,092 spare cells) against about
52,000, which stands in `signoff/pending` with three attempts on record.
Main also holds the specification of a late change to range flush (a start
refused while the inputs are disabled), which the RTL does not yet carry.

| base | final (range flush) |
|---|---|
| ![Base revision, placed](doc/images/kudu_sgw_base.png) | ![Final revision, placed](doc/images/kudu_sgw_final.png) |

Both pictures are the placed databases of release 1.4, drawn by
`scripts/layout_picture.tcl` at 0.25 um a pixel from
`build/LEVEL/5_place.def` of the working build at f973cc4, which is byte
for byte the release run's: the tag RAMs in facing pairs, two groups of four, and the buffer pair
at the east end with the 256-bit data pins over it, the link pins on the
north edge and the L2 pins on the south. The rows under the two data pin
fields are held to half density during global placement, and the corners of
the buffer pair are kept clear of cells during global placement and of
spare cells after it. The spare groups stand on a
staggered grid over the logic rows (plan, section Spare cells), and the
picture does not draw them apart.

## Targets and results

Figures are from the release 1.4 run: `make signoff THREADS=4
SIGNOFF_RECORD=1` on a clean clone at commit f973cc4 (runs/release_1_4.rst),
with the testbench figures from its bench group; the utilization is the
floorplan check's in that run, and global route is the flow's in that run.
The record `runs/signoff.csv` is that run's. Release 1.3's figures are in
runs/release_1_3.rst.

| target | limit | base | final | from |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 800 MHz, slack >= 0 | +50.9 ps (func), +547.8 ps (shift) | +49.9 ps (func), +455.7 ps (shift) | sign-off slack |
| hold at FF (and SS) | slack >= 0 | +4.4 ps at FF, +23.3 ps at SS | +5.8 ps at FF, +16.7 ps at SS | sign-off slack |
| register-port clock | 100 MHz, asynchronous | met | met | sign-off slack, crossings |
| uncertainty | setup 30 ps, hold 10 ps | in the SDC | in the SDC | sign-off sdc |
| link, L2 and register port budgets | 500/560, 680/625, 4,500/4,500 ps | met | met | sign-off sdc and slack |
| port-register skew | 5% or 30 ps | 12.6 ps (clock report: 12.4 ps) | 11.3 ps (clock report: 11.8 ps) | sign-off clocks; `make clock-report` holds 30 ps |
| SLVT share | at most 32% of cells | 0% | 0% | `make check-vt` |
| static IR drop per rail | at most 2% | 1.59% VDD, 1.17% VSS | 1.66% VDD, 1.62% VSS | sign-off ir |
| snoop miss latency | at most 8 cycles | 7 | 7 | testbench `workload` |
| snoop lookups per cycle | at least 1.0, where no lookup meets an earlier one of its set (plan, Throughput) | 1.0000 | 1.0000 | `workload`, 10,000 cycles, at its addresses; about 0.995 at random addresses |
| upgrades per cycle | at least 1.0, under the same condition | 1.0000 | 1.0000 | `workload`, at its addresses, host granting 8 cycles after it samples `lnk_req` |
| dirty data | at least 12.8 GB/s | 13.12 GB/s | 13.12 GB/s | `workload` |
| cells | about 52,000 as placed; synthesized at most 1.5 x the planned 96,000 / 104,000 | 65,001 synthesized, **75,389** placed and routed, 1,134 of them spares (76,209 in 1.3) | 71,636 synthesized, **83,907** placed and routed, 1,092 of them spares (82,898 in 1.3) | sign-off size and placement; over the requirement |
| die area | 32,462 to 32,465 um2 (locked limits) | 32,463 um2 (356.778 x 90.99 um) | the same | sign-off design |
| utilization, plan's definition | 50% to start, final near 54% (51% to 57%) | 49.77% at the floorplan, 52.96% placed (52.35% without spares) | 53.53% at the floorplan, 57.07% placed (56.48% without spares) | `make check-floorplan` |
| outline, pins, macros, grid of the final | equal to the base's | | pins, order, outline, V7 to M9: 0 changes; 10 macros, 343 straps equal | sign-off frozen; `make check-floorplan` |
| power at the workload | none | 74.4 mW (an estimate) | 74.1 mW | sign-off power |
| timing models | none | within 2 ps optimistic; pessimistic up to +16.59 ps, over the check's 15 ps in the slow shift view (**check failed**) | within 2 ps optimistic, largest +14.60 ps | `make check-model` |
| scan | 16 chains, clock gating | 16 chains, 277 clock gates | 16 chains, 279 clock gates | scan stitch, `make scan-sim` |
| spare cells | about 1% of placed cells, every `clk_core` register near a group | 81 groups, 1,134 cells (1.5%), farthest register 13.84 um | 78 groups, 1,092 cells (1.3%), 14.19 um | `make check-spares-final` (reach 15 um) |
| routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | the same | floorplan check, sign-off routing |
| global route | no overflow | 0 edges (margin check after the release: seed 2 0 edges, seed 3 **3 edges** over) | 0 edges (seed 2: 0, seed 3: **1 edge** over) | flow (limit 0); `make grt-seed` |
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
  `RANGE_FLUSH` so that the base netlist is unchanged by it. The RTL is that
  of release 1.0 but for the upgrade table's Retry-window mend of release
  1.4: an exposed upgrade is retried at its set's victim decision whether it
  then waits or sits in the issue register (interface, Two upgrades to one
  line or one set).
- Testbench: 10 runs at the base and 12 at the final pass in Verilator and in
  the four-state simulator; the workload measures over a 10,000-cycle window
  with the host granting 8 cycles after it samples `lnk_req`. The run
  `test=races+upg_window` holds the directed case of the Retry window behind
  a victim lookup: 280 trials of two upgrades to one set at every spacing in
  every bank, with the lookup held 0 to 3 cycles, each judged against the
  edges it observes; it also passed at `UPG_DEPTH` 48 in the four-state
  simulator (runs/release_1_4.rst). The buffer
  SRAMs' enable rule (R-4) is in the specification and is an RTL assertion
  at their pins (see the open mutant below). The reference model holds the
  buffer line field at 0 where the interface asks it, in a `lnk_rsp`
  without data and in an `l2_snp` without data allowed (interface,
  Messages). Each bench check fails on its
  patched copy (`make bench-bad`, 28 cases, among them release 1.3's
  Retry-window term at both levels and a non-zero buffer line in each of
  those two fields), among them the directed
  range-flush cases that catch the final's mutants 6, 23, 26 and 100.
- R-1: one upgrade a cycle over the long window (1.0000, no full table), and
  one snoop a cycle with 13.1 GB/s of dirty data.
- R-2: global route ends with 0 edges over at both levels with the flow's
  limit at 0, since the buffer pair stands at the east end (runs/closure.rst).
- R-3: the tools check is `make tools-check` in `tools/`.
- R-5: the plan's size is corrected from the measured figures (plan, section
  Measured size).
- R-6: the outline is sized from the base netlist at 50% (plan, section Core
  size), again for release 1.2: core 354.618 x 88.83 um, die 356.778 x
  90.99 um. The base starts at 49.86% and the final at 53.20%. The floorplan check holds the
  requirement on the grid checkpoint (base 49.5% to 50.5%, final 51% to
  57%), reports the placed figure beside it, and fails the start on an
  outline 24 rows shorter (`tests/cases/outline_bad`, in CI).
- R-7: `signoff/pending` lists each open miss with its figure and cause.
- R-8: the release run is one clean-checkout `make signoff` at the release
  commit in which every own check passed, for releases 1.0 to 1.3. Release
  1.4's run failed one own check, the timing-model check (see Open).
- R-9: release 1.2 covers main, and the integration notes list every pin and
  the changes from release 1.1.
- R-10: global route at two more placement seeds at both levels ended at 0
  edges over (runs/outline_1_1.rst, section Global route in the new
  outline), and again at seeds 2 and 3 in the outline of release 1.2
  (runs/area_1_2.rst). Release 1.4's layout ended over at seed 3 (see
  Open).
- R-11: three attempts of different kinds aimed at the size are recorded
  with their figures at synthesis and placement (runs/area_1_2.rst); the
  synthesis and layout attempts are taken and the RTL attempt was rejected.
  The size itself stays open (below).
- R-12: `make size-report` counts the cells of every layout stage by cause;
  the layout adds 9,910 cells at the base, against 10,848, with 552 hold
  cells against 1,555.
- R-13: `make check-model` compares the slow and fast timing models of both
  modes with the block's own port timing, and fails on a spoiled model
  (runs/model_check.rst); it runs in `make signoff`.
- Static IR drop within 2% at both levels: the band rails over the buffer
  pair are fed every 21.6 um by via stacks on alternate strap columns (plan,
  section Power grid).
- The final revision takes outline, rows, pins, macros and grid from the
  base's grid checkpoint; sign-off's frozen check (pins, pin order, outline,
  V7 to M9) and the floorplan check (10 macros, 343 straps on M5 to M7) find
  them equal to the base's.
- Hand-off views of both levels from `make handoff`, timing models of the
  functional and the shift mode included, with a view check that compares
  every view's ports with the netlist and the pin order, and the final's
  pins with the base's, and fails on six spoiled inputs.
- Spare cells in both revisions (plan, section Spare cells): 81 and 78
  groups of 12 gates, a scan flop and a tie cell on a staggered grid, with
  every `clk_core` register within 15 um of a group, placed by query after
  global placement and moved out of any keep-out that legalization put them
  in, the flops in the scan chains; `make check-spares` judges
  them and fails on a spoiled copy (in CI). The size report counts them
  apart, and the integration notes list the groups by region.
- R-14: the release run ran alone on the machine, and `make signoff`
  records each sign-off command's peak memory (16.5 and 19.3 GB in the
  release 1.4 run) and runs the two side by side only where 44 GB are
  available, in turn otherwise.
- R-15: the release record gives the five worst setup and hold paths of
  each level with what bounds them (`scripts/worst_paths.py`).
- `make ci` runs both levels side by side (see below).

Open:

- Size: 75,389 cells placed and routed at the base and 83,907 at the
  final in release 1.4, of them 1,134 and 1,092 spare cells, against about
  52,000 in the requirements (76,209 and 82,898 in release 1.3). The
  sign-off size check on synthesized cells passes. Three attempts aimed at the size are recorded
  in runs/area_1_2.rst, and the row `cells_placed` in `signoff/pending`
  gives what limits each: the RTL's 65,001 synthesized cells with 12,677
  flops carry the second issue slot, the 24 host tracker entries and each
  bank's row read, merge and write that the rates need, a conflict matrix
  costs more flops than it saves, and the layout still adds about 10,000
  cells, mostly the clock tree and the setup repair at the slow corner. The
  base's hold cells rose from 552 to 952 with the spares in release 1.3,
  424 of them on the `l2_dat` pin-register inputs, and were not traced
  further; in release 1.4's layout the size report counts 758 at the base
  and 662 at the final.
- Spare count: 1.5% (base) and 1.3% (final) of the placed cells rather than
  about 1%, because a reach of 15 um over a core cut into bands and
  channels by the macro row needs about 75 groups, and each group holds a
  whole fix's mix.
- Timing-model check (R-13) failed in the release 1.4 run on the base's
  slow shift-mode view: 16 `reg_addr` setup arcs ask 15.49 to 16.59 ps more
  setup than the block has, against the check's pessimistic bound of 15 ps.
  The view is pessimistic only (no arc is optimistic beyond 2 ps), on a
  4,500 ps register-port budget. The same arc is +12.06 ps in the
  functional view, and the router's timer writes the shift view's whole
  table 4.57 ps higher from the same database and SPEF, an offset that
  comes with `scan_en` held at 1 (written again without that case
  analysis, the view gives the functional figure). `scan_en` is also the
  address registers' scan enable, so in shift mode their D input is not the
  one captured; the cell arc behind the offset was not looked up, and the
  functional view's +12.06 ps was not traced. The check's bound was not
  changed (runs/release_1_4.rst, section Timing-model check).
- Margins of release 1.4: the base's setup slack is +50.9 ps, 6.0 ps below
  release 1.3's, and the final's +49.9 ps, 3.5 ps below; not traced beyond
  the worst paths in the release record. Global route of the release's
  netlists at placement seeds 2 and 3 (`make grt-seed`, after the release)
  ended with 0 edges over at seed 2 at both levels, but 3 edges over at the
  base and 1 at the final at seed 3, where release 1.3's layout had 0 at
  both: the routing margin of R-10 is not held at seed 3, and the tight
  areas were not traced.
- The spare keep-out step of release 1.4 let a later round's legalization
  push a moved spare back into the keep-out: at seed 2 the final stopped
  with one spare still inside. Main after the release (a9cba8b) holds every
  moved spare until the last round; at seed 1 both levels' placed DEFs are
  then byte for byte release 1.4's, and the final at seed 2 needed all three
  rounds for spare group 31 beside the east buffer's south-west corner, so
  the step has little room left there.
- The reference model accepts either outcome for an upgrade taken inside
  the Retry window behind a victim lookup, so only the bench's edge check
  in `upg_window` judges that window.
- Refused flush start: the specification, plan and review (RS-1 to RS-10)
  of a late change to range flush are on main since release 1.3; the RTL,
  bench cases, patch and a metal-only ECO on a released final are not yet
  done, and release 1.4 does not carry them.
- Mutants that survive and change no output seen at the ports: at the base,
  26 (buffer RAM 1's enable held at 1), which the RTL assertion of R-4
  catches in the simulator but which no check of the sign-off run can see,
  because the command draws mutants from the RTL without its assertions and
  the bench may not reach inside the design; 93 at the base and 94 at the
  final (bank bits of an internal tracker entry), which changes no output.
  The final's cases for mutants 23 and 26 rest on the table's lowest-free
  allocation, which the ports do not show.

## Release

Release 1.4 is commit f973cc4, with both revisions. `make signoff` from a
clean checkout at that commit, alone on the machine, rebuilt both levels to
GDS and the hand-off views and ended in SIGNOFF PASS at both levels in the
same run, with the two sign-off commands side by side (peaks of 16.5 and
19.3 GB). Every own check passed at the final; at the base every own check
passed but the timing-model check, which failed on the pessimistic side of
the slow shift-mode view (see Open). On the same checkout, `signoff run
signoff/LEVEL.toml --release` then ended in SIGNOFF PASS at the base and
the final, lock and record included. Both runs, their verdict
lines, run times, the worst paths, the routed databases' checksums, the
bench case of the Retry window and what was not applicable or not run are
in runs/release_1_4.rst.

Changes from release 1.3 (commit a9ecc53), and why:

- Upgrade table: an upgrade taken while a victim lookup of its set is in
  flight is now retried at the decision whether it then waits or sits in
  the issue register. An upgrade that waits behind such a lookup moves
  between the two every cycle while its issue is cancelled, and the victim
  rule took it only while waiting, so whether it was retried depended on
  the parity of the decision cycle (an upgrade taken two edges after the
  lookup's issue was granted instead). The testbench's run
  `test=races+upg_window` judges every spacing in every bank, with held
  lookups, and fails on release 1.3's term at both levels.
- `shift.sdc` gives the link ports the specification's 500 ps in and 560
  ps out and the L2 ports 680 ps and 625 ps, as `func.sdc` does; release
  1.3's shift view gave every link and L2 port the L2 budgets. The block's
  own timing was not at risk, since those figures were stricter.
- Placement moves a spare cell that legalization left in a keep-out to the
  nearest clear place and legalizes again (plan, section Spare cells): on
  the new netlists two gates of one group landed a row inside a buffer
  corner at both levels.
- Both levels were laid out again from synthesis in release 1.3's outline,
  pins, macro places and grid (no metal-only ECO on release 1.3's
  databases), and the hand-off views were rebuilt. No ECO script or patch
  of an earlier release is left out of the flow: the ECO stage and its
  port-register move are part of every build and ran at this commit.
- The interface, plan and README were corrected where they were wrong or
  silent (Retry window edges, in-flight and holding edges, walk time, bank
  hash and gateway ID, counters, the workload's host), and the plan states
  the address condition of the rate targets.

Release 1.3 is commit a9ecc53, with both revisions. `make signoff` from a
clean checkout at that commit, alone on the machine, rebuilt both levels to
GDS and the hand-off views, passed every own check at both levels, and
ended in SIGNOFF PASS at both levels in the same run, with the two sign-off
commands side by side (peaks of 18.8 and 20.7 GB). On the same checkout,
`signoff run signoff/LEVEL.toml --release` then ended in SIGNOFF PASS at
the base and the final, lock and record included. Both runs, their verdict
lines, run times, the worst paths, the routed databases' checksums and what
was not applicable or not run are in runs/release_1_3.rst. Release 1.2
(f59ec46) is recorded in runs/release_1_2.rst and release 1.1 (d2830e8) in
runs/release_1_1.rst.

Release 1.3 changed from release 1.2 (commit f59ec46) as follows.

- Spare cells, so that a late fix can be made in metal only: the placement
  stage places 78 groups at the base and 81 at the final after global
  placement, each with a NAND2, NOR2, AND2, OR2, two inverters, AOI21,
  OAI21, XOR2, AO22, BUFx2, HB1 delay cell, SDFHx1 scan flop and a tie
  cell, and the flops join the scan chains (runs/spares_1_3.rst). They add
  0.6 points of placed utilization in the same outline, 78 and 81 clock
  sinks, and about 80 uW of clock power at the workload.
- The ECO stage moves a port register more than 28 ps from the register
  mean to a nearby leaf net of the same clock gate: the final's tree with
  the spares put three `lnk_req` output-stage registers 32 ps after the
  mean, over the clock report's 30 ps. The base's routed database is
  unchanged by it.
- `make signoff` runs the two sign-off commands under a peak-memory record,
  side by side only where the machine has room (R-14); the release record
  gives the worst paths (R-15).
- The die area is locked at 32,462 to 32,465 um2. The outline, pins, macro
  places, grid, RTL, testbench and constraints are those of release 1.2.

Release 1.2 changed from release 1.1 as follows.

- Size (R-11, R-12): synthesis times the logic at the sign-off derate of
  5% (was 10%) and no longer keeps the 409 registers that hold a constant
  from reset, whose 114 output bits are now tied low as the interface has
  them; placement keeps no buffers of its timing mode and spreads the
  repair's buffers with an incremental pass; inputs that meet only pin
  registers get a delay cell as their port buffer; the SRAM clocks hang
  back 100 ps instead of 60. The base went from 67,028 to 65,184
  synthesized cells and from 77,876 to 75,094 as placed, the final from
  71,020 to 70,785 and from 83,201 to 81,475 (runs/area_1_2.rst).
- Outline: the core was sized again at 50% from the new base netlist,
  354.618 x 88.83 um (was 357.642 x 89.64 um), with the plan's margin of
  1.08 um now that the allotment has no lower bound; the die is 356.778 x
  90.99 um (32,463 um2, was 33,274 um2). The west cluster takes 80.4 um of
  the row (was 83.4 um). Pins keep their order and edges and move by up to
  3.3 um (integration notes, section Outline and pins).
- Timing models (R-13): the hand-off adds shift-mode models, and
  `make check-model` compares every model with the block's own port timing.
- Records: `runs/area_1_2.rst` (the three attempts), `runs/model_check.rst`,
  and the size report (`make size-report`).
- The RTL, the testbench and the constraints are those of release 1.1.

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
The floorplan step includes the spare-cell check and its spoiled copy. On a
clean clone at commit 1a4cc2a (release 1.4's records), with an empty
environment and HOME, `.ci/run` took 24 minutes on 15 cores, and both
levels passed 6 of 6 steps (runs/release_1_4.rst, section CI). After
the spare step's change (a9cba8b) it passed again on a clean clone at
f117be0 in 21 minutes, 6 of 6 steps at both levels, and after the
reference model's buffer-line field checks at 77eefc9 in 21 minutes, 6 of 6
steps at both levels.

Every target takes `LEVEL=kudu_sgw_base` (the default) or
`LEVEL=kudu_sgw_final`:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/LEVEL/synth/` |
| `make place` | floorplan (the final's from the base's grid checkpoint), scan flops, power grid, placement with scan stitching |
| `make final gds` | clock trees, routing, ECO, final database, netlist and GDS |
| `make handoff` | GDS, netlists, abstract, timing models of both modes, SPEF, SDC and pin order, with the view check |
| `make check-model` | each slow and fast timing model of both modes against the routed block's own port timing (`runs/model_check.rst`); `make check-model-bad` runs it on a spoiled model, which must fail |
| `make size-report` | cells by unit of the synthesized netlist and by cause at each layout stage (`build/LEVEL/size_report.txt`) |
| `make signoff` | both levels from the sources, their own checks side by side, and the sign-off command at both under a peak-memory record, side by side where 2 x `SIGNOFF_MEMORY_GB` is available |
| `make check-spares` | the spare groups of the placed database against the plan (`check-spares-final`: the routed one; `check-spares-bad`: a spoiled copy, which must fail) |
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
