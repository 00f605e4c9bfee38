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
revisions: the base (`kudu_sgw_base`, this work) and the final with range
flush in the same outline and pins (`kudu_sgw_final`, not started).

**The base revision is signed off:** the full sign-off run ends in SIGNOFF
PASS (see Targets and results). What remains open is listed under Status and
in `signoff/pending`.

![Base revision, placed: tag RAMs in facing pairs at both ends, the buffer pair in the middle, pins on the long edges](doc/images/kudu_sgw_base.png)

The picture is the placed database of the routed run below, drawn by
`scripts/layout_picture.tcl` from `build/kudu_sgw_base/5_place.def` at
0.25 um a pixel. The routed database, drawn the same way at 0.5 um a pixel
from `final.def` (`make route-picture`), is in
[doc/images/kudu_sgw_base_routed.png](doc/images/kudu_sgw_base_routed.png).

## Targets and results

Figures are from the RTL of commit 77ef0d2 (frozen) and the flow of commit
4b23c37, on the routed database that the flow builds with three global-route
edges accepted over the reserved share (see Open). "Sign-off" means the full
run of the installed `signoff` command on that database at commit
b91ed9f (runs/signoff_base.rst); its figures are recorded in
`runs/signoff.csv`.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 800 MHz, slack >= 0 | +65.9 ps (func), +481.9 ps (shift) | sign-off slack, both modes |
| hold at FF (and SS) | slack >= 0 | +8.9 ps at FF, +26.7 ps at SS, both modes | sign-off slack |
| register-port clock | 100 MHz, asynchronous | met; crossings bounded at 1.25 ns | sign-off slack, crossings |
| uncertainty | setup 30 ps, hold 10 ps | in the SDC | sign-off sdc |
| link, L2 and register port budgets | 500/560, 680/625, 4,500/4,500 ps | met | sign-off sdc and slack |
| port-register skew | 5% or 30 ps | 13.4 ps (sign-off); 12.5 ps slow, 6.6 ps fast | sign-off clocks; `make clock-report` |
| SLVT share | at most 32% of cells | 0.0% | `make check-vt` |
| static IR drop per rail | at most 2% | 1.30% (9.1 mV) VSS, 1.21% VDD | sign-off ir |
| snoop miss latency | at most 8 cycles | 7 | testbench `workload` |
| snoop lookups per cycle | at least 1.0 | 1.000 | testbench `workload` |
| upgrades per cycle | at least 1.0 | 1.000 (seeds 1 to 5); 0.997 with an 8-cycle host | testbench `workload` |
| dirty data | at least 12.8 GB/s | 14.29 GB/s | testbench `workload` |
| cells | about 48,000 as placed in the plan; synthesized at most 1.5 x the limits' planned 96,000 | 57,752 synthesized; 71,412 after routing (65,827 after placement) | sign-off size and placement; placed count **over the plan** |
| utilization, plan's definition | 50% to start | 52.1% at placement | `make check-floorplan` |
| power at the workload | none | 68.7 mW, of which 57.0 mW in the SRAMs | sign-off power |
| scan | 16 chains, clock gating | 15 x 794 or 795 clk_core flops, 1 x 69 clk_reg flops; 242 clock gates | scan stitch, `make scan-sim` |
| routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | floorplan check, sign-off routing |
| DRC, LVS | clean | DRC 3 of 3 (the deck ran on 63 of 315 windows, its sample); LVS 7 of 7 | sign-off |

Sign-off verdict of that run: `SIGNOFF PASS kudu_sgw_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (record is not applicable in the run that writes `runs/signoff.csv`).
`make signoff` on a clean clone at commit 29763e2 rebuilt the same final DEF
and netlist byte for byte, passed every own check, and ended in `SIGNOFF PASS
kudu_sgw_base: 29 passed`, with the record check within 2% of
`runs/signoff.csv` (runs/signoff_base.rst).

## Status

RTL freeze: the RTL is frozen at commit 77ef0d2. Later RTL changes need a
reason from a report, a review or a failing test. The outline at freeze is a
die of 347.868 x 88.830 um (30,901 um2) with a core of 345.71 x 86.67 um
(29,963 um2), 52.1% utilized by the plan's definition after placement.

Closed:

- Specification, interface, design review (DR-1 to DR-31) and integration
  notes in `doc/`; the two protocol models pass and each of their eight
  variants fails (`make model`).
- RTL of every unit at full size, `UPG_DEPTH` 32 (runs/trial_depth.rst).
- Testbench: all ten runs pass in Verilator and in the four-state simulator,
  with port checks in every run for coherence, inclusion after a core reset,
  upgrade-index reuse, order of a WriteBack and its response, and buffer-line
  pairing (DR-27 to DR-31). Each of these checks fails on its patched copy
  (`make bench-bad`). Coverage 99.6% of lines and 99.4% of branches; mutants
  97% over all modules and 100% in control logic.
- Flow from synthesis to GDS, one script a stage, each stage redone only when
  the content of its inputs changes; routed with no router violation.
- Power grid with straps of both nets over every SRAM (runs/ir_drop.rst).
- Own checks, each seen to fail on its bad input: floorplan, flow (unmatched
  constraints, unconstrained endpoints, illegal macros, open supplies),
  placed-netlist equivalence, scan shift through all 16 chains, four-state
  reset, SLVT share, clock skew at port registers and SRAM pins, hand-off
  views, bench checks, the grid's buffer-channel straps.
- CI: `make ci` on a clean checkout.

Open (the first also in `signoff/pending`):

- Global route ends with three gcell edges one track over the reserved share,
  in the columns of two M5 straps in the bands beside the buffer channel,
  where about 370 hold buffers of the `l2_dat` input registers crowd one
  4 um bin to 91%. All have free raw tracks, the flow accepts three
  (`GRT_OVERFLOW_LIMIT` in `tools/route.mk`), and detailed route is clean.
- The cell count is 71,412 as placed and routed against the planned 48,000
  (hold and repair buffers, scan, a table of 32 entries); the plan's estimate
  does not hold for this RTL. The sign-off size check, on the synthesized
  count, passes.
- One upgrade a cycle holds over the workload's window with one entry to
  spare: the table issues one lookup a cycle, and each lookup cancelled by a
  tracker conflict leaves a lasting backlog. A second issue slot is not built.
- One mutant of the last run survives (a RAM enable that only a read which no
  output uses depends on); see runs/signoff_base.rst.
- Review findings still open: DR-21 (the final revision's walk and the
  per-bank internal entries).
- The final revision (range flush) is not started.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks; the bench checks on their bad inputs; the flow through placement with
the flow checks and the equivalence proof of the placed netlist; the early
sign-off run on the placed DEF; the floorplan check; and the scan-shift,
four-state and Vt-share checks. Every step runs even when an earlier one
fails, and the last line counts passed and failed steps. On a clean clone at
commit ed4177d, with an empty environment and HOME, it ended with 6 passed and
0 failed in 24 minutes on 15 cores.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/kudu_sgw_base/synth/` |
| `make place` | floorplan, scan flops, power grid, placement with scan stitching |
| `make final gds` | clock trees, routing, ECO, final database, netlist and GDS |
| `make handoff` | GDS, netlist, abstract, timing models, SPEF, SDC and pin order |
| `make signoff` | all of the above from the sources, the project's own checks, and the sign-off command |
| `make sim TEST=races` | one testbench run in the four-state simulator |
| `make bench-bad` | each bench check on its patched copy, which must fail |
| `make model` | the two protocol models and their failing variants (outside CI) |

`build/` is scratch and is never committed; a team member links it to a
folder under `/var/cache`.

Required tools: the sign-off command `signoff`, which judges every result
(only SIGNOFF PASS is signed off); the synthesis, layout, simulation and
equivalence tools listed with their versions in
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
| `designs/`, `signoff/` | the design file, the sign-off configuration, the locked limits and `signoff/pending` |
| `doc/` | the plan (the specification), the interface, the design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check must fail, among them patched copies for the bench checks |
