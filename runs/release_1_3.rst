Release 1.3
===========

Release 1.3 of Kudu-SGW is commit a9ecc53, with both revisions: the base
(``kudu_sgw_base``) and the final with range flush (``kudu_sgw_final``). It
adds spare cells to both levels for metal-only fixes (plan, section Spare
cells; ``runs/spares_1_3.rst``), in release 1.2's outline, pins, macro places
and grid, with the final frozen from the base's grid checkpoint. The ECO
stage now also keeps port registers within the clock report's 30 ps of the
register mean. ``make signoff`` runs the two sign-off commands under a
record of their peak memory, side by side only where the machine has room
for both (R-14), and this record gives the worst paths of each level (R-15).
The RTL, the testbench and the constraints are those of release 1.2.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
a9ecc53, alone on the machine, from 21:55 to 23:03 on 2026-12-21 (1 h 8 min
on 15 cores). It synthesized both levels, built them to GDS and the hand-off
views (21:55 to 22:07), ran every own check of both levels side by side
(to 22:15), and then the two sign-off commands side by side (to 22:58 and
23:03), and wrote ``runs/signoff.csv``. The lines that the run printed:

.. code-block:: text

    signoff: sign-off commands side by side (46 GB available, 2 x 22 GB needed)
    signoff: kudu_sgw_base 0 of the project's checks failed
    peak_memory: kudu_sgw_base peak 18.8 GB at 1234 s of 2593 s, lowest available 12.6 GB, exit 0
    signoff: kudu_sgw_base SIGNOFF PASS kudu_sgw_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_base passed
    signoff: kudu_sgw_final 0 of the project's checks failed
    peak_memory: kudu_sgw_final peak 20.7 GB at 1312 s of 2876 s, lowest available 12.7 GB, exit 0
    signoff: kudu_sgw_final SIGNOFF PASS kudu_sgw_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_final passed
    signoff: 0 of 2 levels failed

The record check is not applicable in a run that writes the record. The own
checks of that run, at each level:

========================= ====================================================
Step                      Result at both levels
========================= ====================================================
``check-floorplan``       0 failed; start 49.86% (base) and 53.20% (final)
                          on the grid checkpoint; placed 53.22% and 56.70%,
                          52.63% and 56.09% without the spares, reported;
                          the final's 10 macros and 343 straps equal the
                          base's
``check-spares-final``    0 failed on the routed databases: 78 and 81 groups
                          of the planned mix, ties, flops in the chains,
                          dont_touch and keep-outs; farthest ``clk_core``
                          register 14.08 um (base) and 14.07 um (final) from
                          a group
``clock-report``          PASS; port registers within 10.8 ps (base) and
                          28.1 ps (final) of the mean at the slow corner
``scan-checks``           scan shift of all 16 chains PASS, spares included,
                          and the broken chain caught; four-state check PASS,
                          and the missing reset caught; SLVT share within
                          32%, and the SLVT-heavy layout refused; the placed
                          netlist proved equal to the RTL, and the spoiled
                          one not
``handoff``               every view built, LEF and Liberty read back, the
                          view check passed; the final's pins equal the base's
``handoff-bad``           each spoiled view set failed as its case lists
``check-model``           0 of 4 cases failed at each level; largest
                          difference +6.38 ps (base) and +12.68 ps (final),
                          both pessimistic
``check-model-bad``       the spoiled model's setup arcs failed as optimistic,
                          and nothing else
========================= ====================================================

A first clean-checkout run at commit 2c1b84d failed the final's clock
report (a port register 32.3 ps after the mean) and was stopped in its
sign-off commands; ``runs/spares_1_3.rst`` gives the cause and the ECO
stage's fix, which leaves the base's routed database unchanged. CI passed on
a clean clone at e9934f4 with an empty environment and HOME (23 min 48 s,
6 of 6 steps at both levels).

Memory
------

Each sign-off command ran under ``scripts/peak_memory.py``, which sums the
resident memory of the command's processes every second. The base's command
peaked at 18.8 GB and the final's at 20.7 GB, about 21 minutes into each,
while both ran side by side; the machine never had less than 12.6 GB
available. The previews of ``runs/spares_1_3.rst`` peaked at 17.8 and
21.6 GB, so ``SIGNOFF_MEMORY_GB`` stays at 22, and a machine with less than
44 GB available runs the two commands in turn. The release runs below ran
side by side under the same record, with 46 GB available at their start.

Figures
-------

Figures of the run (sign-off report, ``build/signoff/LEVEL/report.json``),
with release 1.2's beside them:

=========================================== ============ ============ ============ ============
Figure                                      base 1.2     base 1.3     final 1.2    final 1.3
=========================================== ============ ============ ============ ============
setup slack, func SS                        +59.5 ps     +56.9 ps     +66.7 ps     +53.4 ps
setup slack, shift SS                       +305.6 ps    +352.4 ps    +515.7 ps    +524.2 ps
hold slack, FF                              +4.1 ps      +2.4 ps      +2.7 ps      +1.9 ps
hold slack, SS                              +6.1 ps      +11.8 ps     +19.8 ps     +10.1 ps
port-register skew (sign-off's)             10.0 ps      11.0 ps      12.2 ps      29.6 ps
clock skew                                  (not noted)  35.6 ps      (not noted)  53.2 ps
static IR drop, VDD / VSS                   1.65% /      1.54% /      1.49% /      1.41% /
                                            1.24%        1.25%        1.29%        1.49%
power, workload (estimate)                  74.0 mW      73.8 mW      74.4 mW      74.9 mW
synthesized cells                           65,184       65,184       70,785       70,785
cells placed and routed                     75,094       76,209       81,475       82,898
of them spare cells                         0            1,092        0            1,134
die area                                    32,463 um2   the same     the same     the same
wire length                                 835,492 um   832,631 um   906,276 um   906,267 um
router violations, DRC markers judged       0, 0         0, 0         0, 0         0, 0
coverage, lines / branches                  99.6% /      99.6% /      99.5% /      99.5% /
                                            99.4%        99.4%        99.2%        99.2%
mutants, all / control                      96.7% / 95%  96.7% / 95%  100% / 95%   100% / 95%
frozen (pins, order, outline, V7 to M9)     n/a          n/a          0 changes    0 changes
=========================================== ============ ============ ============ ============

The flow's own figures in the same run: global route ended with 0 gcell
edges over at both levels, with the limit at 0; the ECO stage moved no port
register at the base and four at the final, and ended with 0 router
violations, setup +42.7 ps and hold +1.8 ps at the base, +43.5 ps and +1.7 ps
at the final. Seeds 2 and 3 (``make grt-seed``) ended global route at 0
edges at both levels on the working build of e9934f4, whose placement is
that of this commit (``runs/spares_1_3.rst``). The final's hold at FF,
+1.9 ps, is the thinnest margin of the release.

Worst paths
-----------

``scripts/worst_paths.py`` lists the five worst paths of each check from
the run's sign-off reports, over all path groups (slack, data delay, stages,
clock latency at the launching and capturing registers, and the largest
stage). At the base:

.. code-block:: text

    setup func SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_base/timing/func/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          56.9   1120.9     29     384.7      334.0 clk_core    u_upg_table.entry_phase[87]$_SDFFE_PP0P_ -> u_upg_table.issue_tag[25]$_DFF_P_; u_upg_table.entry_phase[87]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 81.7 ps
          60.2   1110.4     29     392.1      340.6 clk_core    u_upg_table.entry_phase[107]$_SDFFE_PP0P_ -> u_upg_table.issue_set[6]$_DFF_P_; u_upg_table.entry_phase[107]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 75.3 ps
          61.2   1112.4     29     392.1      340.8 clk_core    u_upg_table.entry_phase[107]$_SDFFE_PP0P_ -> u_upg_table.issue_set[5]$_DFF_P_; u_upg_table.entry_phase[107]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 75.3 ps
          63.1   1096.5     25     385.5      331.2 clk_core    u_upg_table.entry_phase[12]$_SDFFE_PP0P_ -> u_l2_port.u_gnt_out.skid0_data[3]$_DFF_P_; u_upg_table.entry_phase[12]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 88.0 ps
          63.5    260.1      7         -      250.2 clk_core    l2_snp_ready -> u_l2_port.u_snp_out.u_skid1_gate.u_icg; _103542_/Y (AO32x1_ASAP7_75t_R) 71.7 ps
    setup shift SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_base/timing/shift/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
         352.4    863.4     13       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[26]$_DFFE_PP_; _098765_/Y (OA332x1_ASAP7_75t_R) 106.9 ps
         359.4    856.3     12       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[30]$_DFFE_PP_; _088565_/Y (AND4x2_ASAP7_75t_R) 105.1 ps
         361.0    854.8     12       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[27]$_DFFE_PP_; _088565_/Y (AND4x2_ASAP7_75t_R) 105.1 ps
         365.7    850.1     12       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[24]$_DFFE_PP_; _088565_/Y (AND4x2_ASAP7_75t_R) 105.1 ps
         367.0    848.8     13       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[16]$_DFFE_PP_; _088565_/Y (AND4x2_ASAP7_75t_R) 105.1 ps
    hold func FF: 5 worst of 10 reported paths (build/signoff/kudu_sgw_base/timing/func/FF/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
           2.4     29.5      2     210.7      243.5 clk_core    u_snp_tracker.entry_phase[85]$_SDFFE_PP0P_ -> u_snp_tracker.entry_phase[92]$_SDFFE_PP0P_; u_snp_tracker.entry_phase[85]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L) 29.3 ps
           4.9     26.4      3         -       69.1 clk_reg     reg_wdata[4] -> u_reg_port.wdata[4]$_DFFE_PP_; _099439_/Y (AO32x1_ASAP7_75t_R) 13.0 ps
           5.0     26.5      3         -       69.0 clk_reg     reg_wdata[7] -> u_reg_port.wdata[7]$_DFFE_PP_; _096141_/Y (AO32x1_ASAP7_75t_R) 13.0 ps
           5.0     26.5      3         -       69.1 clk_reg     reg_wdata[5] -> u_reg_port.wdata[5]$_DFFE_PP_; _099210_/Y (AO32x1_ASAP7_75t_R) 13.0 ps
           5.0     26.6      3         -       69.2 clk_reg     reg_addr[9] -> u_reg_port.addr[9]$_DFFE_PP_; _099217_/Y (AO32x1_ASAP7_75t_R) 13.1 ps
    hold func SS: 5 worst of 10 reported paths (build/signoff/kudu_sgw_base/timing/func/SS/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          11.8     74.3      2         -      389.2 clk_core    l2_req_data[10] -> u_l2_port.u_req_in.out_data[10]$_DFF_P_; load_slew35529/Y (BUFx3_ASAP7_75t_R) 36.8 ps
          15.0     56.4      2     332.5      391.7 clk_core    u_snp_tracker.entry_phase[85]$_SDFFE_PP0P_ -> u_snp_tracker.entry_phase[92]$_SDFFE_PP0P_; u_snp_tracker.entry_phase[85]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L) 56.2 ps
          25.7     57.0      3         -      121.1 clk_reg     reg_wdata[4] -> u_reg_port.wdata[4]$_DFFE_PP_; _099439_/Y (AO32x1_ASAP7_75t_R) 28.1 ps
          25.7     57.1      3         -      121.1 clk_reg     reg_wdata[7] -> u_reg_port.wdata[7]$_DFFE_PP_; _096141_/Y (AO32x1_ASAP7_75t_R) 28.0 ps
          25.8     56.5      3         -      120.4 clk_reg     reg_addr[15] -> u_reg_port.addr[15]$_DFFE_PP_; _099223_/Y (AO32x1_ASAP7_75t_R) 27.7 ps
    rc 0

At the final:

.. code-block:: text

    setup func SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_final/timing/func/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          53.4   1102.0     29     352.5      303.7 clk_core    u_snp_tracker.entry_phase[61]$_SDFFE_PP0P_ -> u_dirty_buffer.alloc_id[2]$_SDFF_PP0_; u_snp_tracker.entry_phase[61]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R) 117.2 ps
          57.8   1073.4     27     371.1      299.1 clk_core    u_upg_table.issue_valid$_SDFF_PP0_ -> u_upg_table.entry_phase[126]$_SDFFE_PP0P_; u_upg_table.issue_valid$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L) 107.4 ps
          58.4   1073.0     27     371.1      299.2 clk_core    u_upg_table.issue_valid$_SDFF_PP0_ -> u_upg_table.entry_phase[125]$_SDFFE_PP0P_; u_upg_table.issue_valid$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L) 107.4 ps
          62.0    967.9     23     366.3      225.7 clk_core    u_upg_table.entry_phase[3]$_SDFFE_PP0P_ -> g_bank[7].u_tag_bank.u_gupd_gate.u_icg; u_upg_table.entry_phase[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 76.6 ps
          63.5   1107.5     29     364.8      328.1 clk_core    u_upg_table.entry_phase[76]$_SDFFE_PP0P_ -> u_upg_table.issue2_tag[19]$_DFF_P_; u_upg_table.entry_phase[76]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 87.4 ps
    setup shift SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_final/timing/shift/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
         524.2    691.3     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[25]$_DFFE_PP_; _101847_/Y (OA332x1_ASAP7_75t_R) 93.5 ps
         525.7    689.7     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[26]$_DFFE_PP_; _101852_/Y (OA332x1_ASAP7_75t_R) 93.7 ps
         527.0    688.3     12       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[10]$_DFFE_PP_; u_reg_port.addr[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 90.8 ps
         527.7    687.8     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[27]$_DFFE_PP_; _101913_/Y (OA332x1_ASAP7_75t_R) 93.1 ps
         527.8    688.0     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[31]$_DFFE_PP_; _101933_/Y (OA332x1_ASAP7_75t_R) 92.9 ps
    hold func FF: 5 worst of 10 reported paths (build/signoff/kudu_sgw_final/timing/func/FF/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
           1.9     24.3      3         -       79.3 clk_reg     reg_wdata[13] -> u_reg_port.wdata[13]$_DFFE_PP_; _101870_/Y (AO32x1_ASAP7_75t_R) 12.1 ps
           2.0     24.4      3         -       79.3 clk_reg     reg_wdata[10] -> u_reg_port.wdata[10]$_DFFE_PP_; _101867_/Y (AO32x1_ASAP7_75t_R) 12.1 ps
           2.5     24.8      3         -       79.2 clk_reg     reg_wdata[1] -> u_reg_port.wdata[1]$_DFFE_PP_; _101858_/Y (AO32x1_ASAP7_75t_R) 12.3 ps
           2.7     24.9      3         -       79.2 clk_reg     reg_addr[0] -> u_reg_port.addr[0]$_DFFE_PP_; _101889_/Y (AO32x1_ASAP7_75t_R) 12.4 ps
           2.9     24.9      3         -       78.8 clk_reg     reg_addr[5] -> u_reg_port.addr[5]$_DFFE_PP_; _101894_/Y (AO32x1_ASAP7_75t_R) 12.3 ps
    hold func SS: 5 worst of 10 reported paths (build/signoff/kudu_sgw_final/timing/func/SS/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          10.1     95.3      3     304.4      390.7 clk_core    u_lnk_port.u_req_out.skid1_data[5]$_DFF_P_ -> u_lnk_port.u_req_out.skid0_data[5]$_DFF_P_; u_lnk_port.u_req_out.skid1_data[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R) 79.9 ps
          15.6     98.2      3     299.0      386.0 clk_core    u_lnk_port.u_req_out.skid1_data[50]$_DFF_P_ -> u_lnk_port.u_req_out.skid0_data[50]$_DFF_P_; u_lnk_port.u_req_out.skid1_data[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) 80.3 ps
          17.4     99.9      3     306.9      391.7 clk_core    u_lnk_port.u_req_out.skid1_data[52]$_DFF_P_ -> u_lnk_port.u_req_out.skid0_data[52]$_DFF_P_; u_lnk_port.u_req_out.skid1_data[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) 81.5 ps
          17.5     77.1      2         -      362.2 clk_core    l2_req_data[8] -> u_l2_port.u_req_in.out_data[8]$_DFF_P_; load_slew45297/Y (BUFx4_ASAP7_75t_R) 48.2 ps
          18.1     77.8      2         -      362.9 clk_core    l2_req_data[13] -> u_l2_port.u_req_in.out_data[13]$_DFF_P_; load_slew45295/Y (BUFx5_ASAP7_75t_R) 42.8 ps
    rc 0

What bounds them:

- Setup in functional mode at SS is bound by logic depth in the upgrade
  table's issue and conflict logic and the snoop tracker's allocation: 23
  to 29 stages and 1.07 to 1.12 ns of data from an entry's phase or valid
  register to an issue register, the dirty buffer's allocation or a bank's
  grant-update clock gate. No single stage dominates; the largest is the
  launching register's own clock-to-output (76 to 117 ps at its load). The
  base's fifth path is the L2 snoop ready input into its skid buffer's clock
  gate, bound by the input budget of 680 ps.
- Setup in shift mode is bound by the 1.25 ns maximum delay of the register
  port's crossing into the core, from the address register to the read data
  register, with 0.69 to 0.86 ns of data (the read mux's OA332 stage about
  100 ps); the shift clock's 10 ns leaves the clocked paths far ahead.
- Hold at FF is bound by the register port's input budget: the ``reg_``
  inputs reach their pin registers in three stages (24 to 27 ps) against a
  minimum input delay counted from the mean arrival and a capture clock of
  69 to 79 ps. At the base the worst is a tracker register pair whose
  capture clock comes 32.8 ps after its launch, with a two-stage data path
  of 29.5 ps. Shift mode has the same hold paths.
- Hold at SS is bound by the skid buffers of the ``lnk_req`` output stage at
  the final (capture 86 ps after launch, 95 ps of data), and by the
  ``l2_req`` inputs into their pin registers at the base.

Release runs
------------

The clean clone, untouched but for the record it had written, then ran
``signoff run signoff/LEVEL.toml -j 4 --release`` at both levels side by
side from 23:03, each under ``scripts/peak_memory.py``, with 46 GB available
at the start and the locked limits beside the clone so that the lock check
could run. The make run's reports were copied aside first, since a run
empties its folder; the worst paths above come from them.

.. code-block:: text

    SIGNOFF PASS kudu_sgw_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    peak_memory: kudu_sgw_base-release peak 18.8 GB at 1512 s of 2490 s, lowest available 12.0 GB, exit 0
    SIGNOFF PASS kudu_sgw_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    peak_memory: kudu_sgw_final-release peak 20.0 GB at 370 s of 2809 s, lowest available 12.0 GB, exit 0

The base's run ended at 23:45 (42 min) and the final's at 23:50 (47 min).
Both reports mark the run as one at the release bars, with no check left
out (``"release": true``, ``"not_run": []`` in ``report.json``). Lock passed
at both levels against the locked limits (the die area held at 32,462 to
32,465 um2), the final's frozen check found 0 changes in pins, pin order,
outline and V7 to M9 against the base, and the record check found every
figure of both levels in ``runs/signoff.csv`` and within its bar (21 items
each). The record they read is the one that the clean-checkout run had
written in the clone, committed unchanged as ``runs/signoff.csv``. The slack
figures came out the same in the release runs (setup +56.9 and +53.4 ps,
hold +2.4 and +1.9 ps).

Routed databases
----------------

The routed DEF and netlist of each level from the clean-checkout run, whose
checksums a later ECO on this release compares with the database that the
build makes again:

.. code-block:: text

    8e3bd391fac06651a06c48545995d1880ffbc4c5ab4f73ebf9d52584bcb339fd  build/kudu_sgw_base/final.def
    55eac84fe0e2031efa346a15ccc48668191f777fe89b5a28b0f43084e89ae082  build/kudu_sgw_base/final.v
    bac28efc80ba0cd09794034e258547c09e6fc40d2f52548a5f59f38c4f65cad3  build/kudu_sgw_final/final.def
    2204ae472e838827c916d352b44e8ce51e2861d41972199cff497213857c198f  build/kudu_sgw_final/final.v

The clean clone's four files are byte for byte those of the working build of
the same commit.

Hand-off views
--------------

The hand-off views of both levels were built in the run, with the spare
cells in the netlists (2,184 and 2,268 lines naming ``spare_g`` in
``kudu_sgw.v``). The LEF of each level has the same 1,182 pins as release
1.2's, every pin in the same layer, shape and place, and the same size
(356.778 x 90.99 um), and ``pin_order.txt`` is byte for byte release 1.2's.
The view check, the comparison of the final's pins with the base's and the
timing-model check passed at both levels (above).

Not run or open
---------------

- The size: 76,209 and 82,898 cells as placed against about 52,000
  (``signoff/pending``, row ``cells_placed``).
- Spares at 1.4% of the placed cells rather than about 1%
  (``runs/spares_1_3.rst``); the base's hold cells rose from 552 to 952
  and were not traced further.
- The final's hold at FF is +1.9 ps, and its largest port-register offset
  28.1 ps in the clock report, both inside their bars with small margins.
- Mutants 26 and 93 survive at the base and 94 at the final, as in release
  1.2.
- The timing-model check's largest pessimistic differences were not traced
  to a cell, its block side uses the router's SPEF, and typical views are
  not compared. Flat chip timing with the views was not run.
- CI ran at e9934f4 before this commit and at the records commit (below).

CI
--

``.ci/run`` on a clean clone at the records commit 561c2fa, with an empty
environment and HOME, after the release runs had ended: 19 min 12 s on 15
cores, both levels 6 of 6 steps (``ci: kudu_sgw_base 6 passed, 0 failed``,
``ci: kudu_sgw_final 6 passed, 0 failed``). The commit after it adds only
this paragraph.
