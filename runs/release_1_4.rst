Release 1.4
===========

Release 1.4 of Kudu-SGW is commit f973cc4, with both revisions: the base
(``kudu_sgw_base``) and the final with range flush (``kudu_sgw_final``). It
carries the upgrade table's mend of the Retry window behind a victim lookup
(an upgrade taken while a victim lookup of its set is in flight is retried
at the decision whether it then waits or sits in the issue register), the
bench case that judges that window, the shift-mode link budgets of 500 ps in
and 560 ps out, and a placement step that keeps spare cells out of the
keep-outs after legalization. Both levels were laid out again from
synthesis, in release 1.3's outline, pins, macro places and grid, with the
final frozen from the base's grid checkpoint.

One own check failed in the release run: ``make check-model`` on the base's
slow shift-mode timing model, where 16 setup arcs of ``reg_addr`` are
pessimistic by 15.49 to 16.59 ps against the check's bound of 15 ps
(section Timing-model check). Every other own check and both sign-off
commands passed. Release 1.4 is therefore declared with that check failed
and listed open; R-8 (every own check passed in the release run) is not met
by this release.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=4 SIGNOFF_RECORD=1`` ran on a clean clone at commit
f973cc4, alone on the machine, from 18:11 to 19:26 on 2026-12-22 (1 h 15 min
on 15 cores). It synthesized both levels, built them to GDS and the hand-off
views (to 18:25), ran every own check of both levels side by side (to
18:31), and then the two sign-off commands side by side (to 19:23 and
19:26), and wrote ``runs/signoff.csv``. The lines that the run printed:

.. code-block:: text

    signoff: sign-off commands side by side (46 GB available, 2 x 22 GB needed)
    signoff: kudu_sgw_base check-model failed
    signoff: kudu_sgw_base 1 of the project's checks failed
    peak_memory: kudu_sgw_base peak 16.5 GB at 1418 s of 3028 s, lowest available 13.3 GB, exit 0
    signoff: kudu_sgw_base SIGNOFF PASS kudu_sgw_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_base failed
    signoff: kudu_sgw_final 0 of the project's checks failed
    peak_memory: kudu_sgw_final peak 19.3 GB at 1517 s of 3187 s, lowest available 13.3 GB, exit 0
    signoff: kudu_sgw_final SIGNOFF PASS kudu_sgw_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (exit 0)
    signoff: kudu_sgw_final passed
    signoff: 1 of 2 levels failed

The base's line "failed" is the make run's own verdict on the failed
model check; the sign-off command itself passed at both levels. The record
check is not applicable in a run that writes the record. The own checks of
that run, at each level:

========================= ====================================================
Step                      Result
========================= ====================================================
``check-floorplan``       0 failed at both levels; start 49.77% (base) and
                          53.53% (final) on the grid checkpoint; placed
                          52.96% and 57.07%, 52.35% and 56.48% without the
                          spares, reported; the final's 10 macros and 343
                          straps equal the base's
``check-spares-final``    0 failed on the routed databases: 81 (base) and 78
                          (final) groups of the planned mix, ties, flops in
                          the chains, dont_touch and keep-outs; farthest
                          ``clk_core`` register 13.84 um and 14.19 um from a
                          group
``clock-report``          PASS at both; port registers within 12.4 ps
                          (base) and 11.8 ps (final) of the mean at the slow
                          corner
``scan-checks``           PASS at both: scan shift of all 16 chains, spares
                          included, and the broken chain caught; four-state
                          check, and the missing reset caught; SLVT share 0%,
                          and the SLVT-heavy layout refused; the placed
                          netlist proved equal to the RTL, and the spoiled
                          netlist refused
``handoff``,              PASS at both: views built and read back, the
``handoff-bad``           final's 1,182 LEF pins and 1,245 pin-order entries
                          equal the base's, and every spoiled view set
                          refused
``check-model``           base: 1 of 4 cases failed (slow shift, below);
                          final: 0 of 4 failed
``check-model-bad``       the spoiled model's setup arcs failed as
                          optimistic, and nothing else failed, at both
========================= ====================================================

Figures
-------

From the sign-off reports of that run (``report.json`` of each level):

========================================== ================ ================
figure                                     base             final
========================================== ================ ================
setup slack, func SS                       +50.9 ps         +49.9 ps
setup slack, shift SS                      +547.8 ps        +455.7 ps
hold slack, FF (func and shift)            +4.4 ps          +5.8 ps
hold slack, SS                             +23.3 ps         +16.7 ps
port-register skew, func SS ``clk_core``   12.6 ps          11.3 ps
clock slew, TT                             28.0 ps          27.2 ps
static IR drop, VDD / VSS                  1.59% / 1.17%    1.66% / 1.62%
power at the workload (estimate)           74.4 mW          74.1 mW
synthesized cells (sign-off size)          65,001           71,636
cells placed and routed                    75,389           83,907
of them spare cells                        1,134            1,092
registers                                  12,677           13,037
router violations, DRC, LVS                0, pass, pass    0, pass, pass
lines / branches covered                   99.6% / 99.4%    99.5% / 99.2%
mutants all / control                      96.7% / 95%      100% / 95%
========================================== ================ ================

The bench figures are those of release 1.3 (workload: 7-cycle snoop miss
latency, 1.0 snoop lookups and 1.0 upgrades a cycle, 13.12 GB/s of dirty
data). The survivors are as before: 26 (all) at the base, 93 and 94
(control) at the base and the final.

Worst paths
-----------

``scripts/worst_paths.py`` lists the five worst paths of each check from
the run's sign-off reports, over all path groups. At the base:

.. code-block:: text

    setup func SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_base/timing/func/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          50.9   1119.3     30     405.8      344.6 clk_core    u_upg_table.entry_phase[42]$_SDFFE_PP0P_ -> u_upg_table.entry_phase[22]$_SDFFE_PP0P_; u_upg_table.entry_phase[42]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 91.2 ps
          65.2   1103.5     27     403.0      351.8 clk_core    u_upg_table.entry_phase[121]$_SDFFE_PP0P_ -> u_upg_table.issue2_bank[2]$_DFF_P_; u_upg_table.entry_phase[121]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 88.3 ps
          65.5   1109.6     30     403.0      355.6 clk_core    u_upg_table.entry_phase[121]$_SDFFE_PP0P_ -> u_upg_table.issue_tag[11]$_DFF_P_; u_upg_table.entry_phase[121]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L) 88.3 ps
          65.7   1087.0     21     411.0      345.4 clk_core    u_upg_table.g_entry[30].bank_q[0]$_DFFE_PP_ -> u_upg_table.entry_phase[121]$_SDFFE_PP0P_; remap39227/Y (AND5x1_ASAP7_75t_L) 90.2 ps
          67.0   1091.9     21     411.0      345.4 clk_core    u_upg_table.g_entry[30].bank_q[0]$_DFFE_PP_ -> u_upg_table.entry_phase[120]$_SDFFE_PP0P_; remap39227/Y (AND5x1_ASAP7_75t_L) 90.2 ps
    setup shift SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_base/timing/shift/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
         547.8    668.0     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[31]$_DFFE_PP_; load_slew32365/Y (BUFx4_ASAP7_75t_R) 97.9 ps
         550.9    665.0     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[26]$_DFFE_PP_; load_slew32365/Y (BUFx4_ASAP7_75t_R) 97.9 ps
         553.5    662.5     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[25]$_DFFE_PP_; load_slew32365/Y (BUFx4_ASAP7_75t_R) 97.9 ps
         554.4    660.3     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[6]$_DFFE_PP_; u_reg_port.addr[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 96.5 ps
         557.6    658.4     11       0.0          - path delay  u_reg_port.addr[11]$_DFFE_PP_ -> u_reg_file.rdata[24]$_DFFE_PP_; load_slew32365/Y (BUFx4_ASAP7_75t_R) 97.9 ps
    hold func FF: 5 worst of 10 reported paths (build/signoff/kudu_sgw_base/timing/func/FF/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
           4.4     24.8      3         -       66.3 clk_reg     reg_addr[9] -> u_reg_port.addr[9]$_DFFE_PP_; _090327_/Y (AO32x1_ASAP7_75t_R) 12.3 ps
           4.6     25.1      3         -       66.5 clk_reg     reg_addr[0] -> u_reg_port.addr[0]$_DFFE_PP_; _098633_/Y (AO32x1_ASAP7_75t_R) 12.5 ps
           4.7     24.9      3         -       66.0 clk_reg     reg_addr[12] -> u_reg_port.addr[12]$_DFFE_PP_; _090329_/Y (AO32x1_ASAP7_75t_R) 12.3 ps
           4.7     25.2      3         -       66.4 clk_reg     reg_addr[10] -> u_reg_port.addr[10]$_DFFE_PP_; _090328_/Y (AO32x1_ASAP7_75t_R) 12.4 ps
           4.8     25.3      3         -       66.4 clk_reg     reg_addr[7] -> u_reg_port.addr[7]$_DFFE_PP_; _098640_/Y (AO32x1_ASAP7_75t_R) 12.5 ps
    hold func SS: 5 worst of 10 reported paths (build/signoff/kudu_sgw_base/timing/func/SS/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          23.3     53.7      3         -      113.8 clk_reg     reg_addr[9] -> u_reg_port.addr[9]$_DFFE_PP_; _090327_/Y (AO32x1_ASAP7_75t_R) 26.7 ps
          23.4     54.1      3         -      113.9 clk_reg     reg_addr[12] -> u_reg_port.addr[12]$_DFFE_PP_; _090329_/Y (AO32x1_ASAP7_75t_R) 26.8 ps
          23.6     54.3      3         -      113.8 clk_reg     reg_addr[13] -> u_reg_port.addr[13]$_DFFE_PP_; _090330_/Y (AO32x1_ASAP7_75t_R) 26.9 ps
          23.7     54.4      3         -      113.8 clk_reg     reg_addr[14] -> u_reg_port.addr[14]$_DFFE_PP_; _098643_/Y (AO32x1_ASAP7_75t_R) 26.9 ps
          24.0     54.5      3         -      113.9 clk_reg     reg_addr[10] -> u_reg_port.addr[10]$_DFFE_PP_; _090328_/Y (AO32x1_ASAP7_75t_R) 27.0 ps
    rc 0

At the final:

.. code-block:: text

    setup func SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_final/timing/func/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          49.9   1126.8     28     369.0      317.2 clk_core    u_upg_table.issue2_bank[2]$_DFF_P_ -> u_upg_table.entry_phase[52]$_SDFFE_PP0P_; u_upg_table.issue2_bank[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L) 71.8 ps
          57.4   1100.1     28     365.0      314.5 clk_core    u_snp_tracker.entry_phase[36]$_SDFFE_PP0P_ -> u_dirty_buffer.alloc_id[1]$_SDFF_PP0_; u_snp_tracker.entry_phase[36]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R) 120.3 ps
          57.4   1115.4     22     366.0      313.6 clk_core    u_upg_table.g_entry[21].bank_q[1]$_DFFE_PP_ -> u_upg_table.entry_phase[84]$_SDFFE_PP0P_; _108480_/Y (OR5x2_ASAP7_75t_L) 135.9 ps
          59.1   1113.5     34     364.8      316.3 clk_core    u_upg_table.g_entry[10].bank_q[0]$_DFFE_PP_ -> u_upg_table.entry_phase[25]$_SDFFE_PP0P_; u_upg_table.g_entry[10].bank_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 68.3 ps
          59.9   1113.8     24     363.2      315.8 clk_core    u_upg_table.g_entry[7].bank_q[0]$_DFFE_PP_ -> u_upg_table.issue_tag[23]$_DFF_P_; u_upg_table.g_entry[7].bank_q[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L) 92.2 ps
    setup shift SS: 5 worst of 15 reported paths (build/signoff/kudu_sgw_final/timing/shift/SS/setup.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
         455.6    756.6     13       0.0          - path delay  u_reg_port.addr[9]$_DFFE_PP_ -> u_reg_file.rdata[9]$_DFFE_PP_; u_reg_port.addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 90.2 ps
         478.6    735.1     12       0.0          - path delay  u_reg_port.addr[9]$_DFFE_PP_ -> u_reg_file.rdata[31]$_DFFE_PP_; u_reg_port.addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 90.2 ps
         481.7    733.6     12       0.0          - path delay  u_reg_port.addr[9]$_DFFE_PP_ -> u_reg_file.rdata[25]$_DFFE_PP_; u_reg_port.addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 90.2 ps
         486.2    729.1     12       0.0          - path delay  u_reg_port.addr[9]$_DFFE_PP_ -> u_reg_file.rdata[29]$_DFFE_PP_; u_reg_port.addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 90.2 ps
         487.7    726.0     12       0.0          - path delay  u_reg_port.addr[9]$_DFFE_PP_ -> u_reg_file.rdata[24]$_DFFE_PP_; u_reg_port.addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 90.2 ps
    hold func FF: 5 worst of 10 reported paths (build/signoff/kudu_sgw_final/timing/func/FF/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
           5.8     28.0      3         -       81.0 clk_reg     reg_addr[12] -> u_reg_port.addr[12]$_DFFE_PP_; _105843_/Y (AO32x1_ASAP7_75t_R) 13.6 ps
           6.1     36.9      2     186.5      220.5 clk_core    u_rsp_builder.g_slot[6].buf_q[1]$_SDFF_PP0_ -> u_rsp_builder.g_slot[1].buf_q[1]$_SDFF_PP0_; u_rsp_builder.g_slot[6].buf_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R) 36.8 ps
           6.1     28.2      3         -       81.0 clk_reg     reg_addr[15] -> u_reg_port.addr[15]$_DFFE_PP_; _105846_/Y (AO32x1_ASAP7_75t_R) 13.7 ps
           6.1     28.2      3         -       81.0 clk_reg     reg_addr[7] -> u_reg_port.addr[7]$_DFFE_PP_; _105838_/Y (AO32x1_ASAP7_75t_R) 13.8 ps
           6.2     36.6      2     188.1      221.6 clk_core    u_lnk_port.u_rsp_out.skid0_data[12]$_DFF_P_ -> u_rsp_builder.g_slot[14].id_q[2]$_DFF_P_; u_lnk_port.u_rsp_out.skid0_data[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) 36.6 ps
    hold func SS: 5 worst of 10 reported paths (build/signoff/kudu_sgw_final/timing/func/SS/hold.rpt)
      slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage
          16.7     80.9      2         -      370.8 clk_core    l2_req_data[17] -> u_l2_port.u_req_in.out_data[17]$_DFF_P_; load_slew38466/Y (BUFx2_ASAP7_75t_R) 55.5 ps
          24.6     60.2      3         -      141.2 clk_reg     reg_addr[12] -> u_reg_port.addr[12]$_DFFE_PP_; port_buffer_384/Y (BUFx2_ASAP7_75t_R) 29.6 ps
          24.8     60.3      3         -      141.1 clk_reg     reg_addr[15] -> u_reg_port.addr[15]$_DFFE_PP_; port_buffer_387/Y (BUFx2_ASAP7_75t_R) 29.6 ps
          25.1     60.3      3         -      141.0 clk_reg     reg_addr[7] -> u_reg_port.addr[7]$_DFFE_PP_; port_buffer_394/Y (BUFx2_ASAP7_75t_R) 29.4 ps
          25.1     60.0      3         -      140.8 clk_reg     reg_addr[8] -> u_reg_port.addr[8]$_DFFE_PP_; _105839_/Y (AO32x1_ASAP7_75t_R) 29.3 ps
    rc 0

What bounds them:

- Setup in functional mode at SS is bound by logic depth in the upgrade
  table: 21 to 34 stages and 1.09 to 1.13 ns of data from an entry's
  phase, bank or issue register to another entry's phase register or an
  issue register (at the final also the snoop tracker into the dirty
  buffer's allocation). The base's worst slack is 6.0 ps below release
  1.3's and the final's 3.5 ps; the difference was not traced beyond these
  paths.
- Setup in shift mode is bound by the 1.25 ns maximum delay of the register
  port's crossing into the core, from an address register to the read data
  register.
- Hold at FF is bound by the register port's inputs into their pin
  registers (three stages, 25 to 28 ps of data against a capture clock of
  66 to 81 ps), and at the final also by two-stage paths between response
  builder slots.
- Hold at SS is bound by the ``reg_addr`` inputs at the base and by an
  ``l2_req`` input into its pin register at the final.

Timing-model check
------------------

``make check-model`` compares each slow and fast view of both modes with
the routed block's own timing at its ports (``runs/model_check.rst``). In
this run:

===== ====== ===== ================================== ======= =======
Level Corner Mode  Largest difference                 Most    Verdict
                                                      optim.
===== ====== ===== ================================== ======= =======
base  slow   func  +12.28 lnk_dat_ready rise hold     0.49    pass
base  slow   shift +16.59 reg_addr[12] rise setup     0.57    fail
base  fast   func  +6.55 lnk_dat_ready rise hold      0.47    pass
base  fast   shift +7.38 reg_addr[2] rise setup       0.51    pass
final slow   func  +14.60 reg_we fall hold            0.55    pass
final slow   shift +14.60 reg_we fall hold            0.55    pass
final fast   func  +7.31 reg_we fall hold             0.47    pass
final fast   shift +7.31 reg_we fall hold             0.57    pass
===== ====== ===== ================================== ======= =======

No arc is optimistic beyond 2 ps. The base's slow shift view fails on 16
``reg_addr`` setup arcs that ask 15.49 to 16.59 ps more setup than the
block has, against a pessimistic bound of 15 ps; every such arc has 4.5 ns
of budget at the chip. What was traced:

- The block's figure for these arcs is the same in both modes (473.71 ps
  for ``reg_addr[12]`` rise), and the path is the port buffer, one AO32
  and the address register's D pin.
- The model's whole setup table for the arc is 4.57 ps larger in the shift
  view than in the functional view (485.77 against 490.34 ps at the first
  entry), so the functional view is already +12.06 ps and the shift view
  adds 4.57 ps in the router's timer, which writes both views from the same
  database and SPEF.
- Writing the slow shift view again with the clock gates' conditional arcs
  removed from the sequential libraries, as the check's block session reads
  them, gave the same 490.34 ps, so those arcs are not the cause.
- Writing it again from copies of the shift constraints (after the release
  run, in a scratch folder, same database and SPEF): without the two case
  analyses it gave 485.77 ps, the functional view's figure; with only
  ``test_mode`` held at 1, 485.77 ps; with only ``scan_en`` held at 1,
  490.34 ps; with the functional 1,250 ps core period, 490.34 ps. The
  4.57 ps therefore comes from the router's timer under ``scan_en`` at 1,
  which is also the address register's scan enable, so that in shift mode
  its D input is not the one captured. Which cell arc the timer takes
  there was not looked up. The remaining +12.06 ps of the functional view
  was not traced to a cell either.

The check's bound was not changed. The view is pessimistic only, so a chip
that uses it loses 16.6 ps of a 4,500 ps register-port budget; it is listed
open in the README.

Release runs
------------

The clean clone, untouched but for the record it had written, then ran
``signoff run signoff/LEVEL.toml -j 4 --release`` at both levels side by
side from 19:38, each under ``scripts/peak_memory.py``, with 46 GB available
at the start and the locked limits beside the clone so that the lock check
could run. The make run's reports were copied aside first, since a run
empties its folder; the worst paths above come from them.

.. code-block:: text

    SIGNOFF PASS kudu_sgw_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    peak_memory: kudu_sgw_base-release peak 20.4 GB at 824 s of 2651 s, lowest available 9.9 GB, exit 0
    SIGNOFF PASS kudu_sgw_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    peak_memory: kudu_sgw_final-release peak 20.8 GB at 1745 s of 3035 s, lowest available 9.9 GB, exit 0

The base's run ended at 20:22 (44 min) and the final's at 20:28 (51 min).
Both reports mark the run as one at the release bars, with no check left
out (``"release": true``, ``"not_run": []`` in ``report.json``). Lock passed
at both levels against the locked limits, the final's frozen check found 0
changes in pins, pin order, outline and V7 to M9 against the base, and the
record check found every figure of both levels in ``runs/signoff.csv`` and
within its bar (21 items each). The record they read is the one that the
clean-checkout run had written in the clone, committed unchanged as
``runs/signoff.csv``. The slack figures came out the same in the release
runs (setup +50.9 and +49.9 ps, hold +4.4 and +5.8 ps).

Routed databases
----------------

The routed DEF and netlist of each level from the clean-checkout run:

.. code-block:: text

    db9931fdef740fc3c8de2ff3634fd8f95ab1f756b912f70c711dbc1bfc6a74a5  build/kudu_sgw_base/final.def
    0ae9f3f335c3c7b62149f474dbd51b738230676a361771cf4dcd701d3b7c26c1  build/kudu_sgw_base/final.v
    ff7ac0806a939b7b5bb8896a396fc0b50df60812e51a813d1d0b9b7753f2f2f6  build/kudu_sgw_final/final.def
    18e1f8bbb1e0a78efcedecc760367b3176f23b44b1e79faeb17f57ca496076e0  build/kudu_sgw_final/final.v

The clean clone's four files, and its placed DEFs, are byte for byte those
of the working build of the same commit (``runs/upg_window_layout.rst``).
No ECO script or metal-change patch of an earlier release is left that this
layout does not run: the ECO stage (``flow/9_eco.tcl``, with its
port-register move) is part of the flow and ran at both levels: it moved
no port register here, and repaired 59 (base) and 126 (final) slew, load or
fanout violations of the routed database in one round.

Hand-off views
--------------

The hand-off views of both levels were built in the run, with the spare
cells in the netlists (2,268 and 2,184 lines naming ``spare_g`` in
``kudu_sgw.v``). The shift-mode SDC among them is ``constraints/shift.sdc``
byte for byte, with the link ports at 500 ps in and 560 ps out and the L2
ports at 680 ps and 625 ps. Sign-off's frozen check and the floorplan check
found the final's pins, pin order, outline, macros and grid equal to the
base's; the pins and outline are release 1.3's, since the floorplan and
grid stages and their inputs did not change.

Bench case of the Retry window
------------------------------

The run ``test=races+upg_window`` at both levels holds the directed case:
two upgrades A and B to one set that holds two valid lines, B transferred d
= 1 to 8 edges after A, in every bank (64 trials), and the same with A's
lookup held in its bank 1, 2 and 3 cycles by snoop misses to other sets of
the bank, with d up to two edges past the observed decision (216 trials).
B must be retried exactly when taken after the edge at which A's lookup is
chosen for issue, up to and including the decision edge, read from the
first BackInvalidate of the set less two. It passed in the release run's
Verilator bench at both levels and in the four-state simulator. With
release 1.3's term (WAIT only; ``tests/cases/bench_upg_window_issue`` and
``_final``) the run fails at both levels with B granted where Retry is
expected in 26 of 280 trials, and passes after the mend. At ``UPG_DEPTH``
48 (a scratch copy with the parameter's default changed, four-state
simulator, base and final) the run also passed, and the old term failed 26
trials at the base. The reference model still accepts either outcome for B
in this window, so only the bench's edge check judges it.

CI
--

``.ci/run`` ran on a clean clone at commit 1a4cc2a (this record's commit
before the CI lines), with an empty environment and HOME, from 20:29 to
20:53 on 2026-12-22, alone on the machine: ``ci: kudu_sgw_base 6 passed, 0
failed``, ``ci: kudu_sgw_final 6 passed, 0 failed``, ``ci: 0 of 2 levels
failed`` (1,454 s). CI at 7cec392, before this release, had failed at both
levels on the spare check (``runs/upg_window_layout.rst``). After the spare
step's change (a9cba8b, section After the release), ``.ci/run`` passed again
on a clean clone at f117be0 from 21:12 to 21:33, 6 of 6 steps at both levels
(1,250 s).

After the release
-----------------

On the working build, whose databases are byte for byte the release run's,
after the release runs:

- ``make size-report``: the layout adds 10,388 cells at the base (1,134
  spares, 3,812 timing buffers, 2,339 slew buffers, 443 port buffers, 2,154
  clock-tree cells, 758 hold cells) and 12,271 at the final (1,092, 5,321,
  2,702, 470, 1,919 and 662).
- ``make grt-seed SEED=2`` and ``SEED=3`` at both levels (placement at
  another seed through global route, overflow reported, not limited):

  ===== ==== ============== ============ =================================
  Level Seed Edges over     Setup (grt)  Tightest area
  ===== ==== ============== ============ =================================
  base  2    0              +8.6 ps      105% at (90.1, 17.1) um, 0.3% of
                                         the die above 100%
  base  3    3              +17.9 ps     111% at (128.8, 10.3) um, 1.5%
  final 2    0              +9.5 ps      113% at (167.6, 67.3) um, 2.5%
  final 3    1              +24.2 ps     116% at (144.8, 74.1) um, 6.9%
  ===== ==== ============== ============ =================================

  Release 1.3's layout had 0 edges over at both seeds and both levels, so
  R-10's margin is not held at seed 3; the tight areas were not traced.
- The final at seed 2 first stopped in placement: the spare keep-out step
  moved two gates of group 31 out of the east buffer's south-west corner,
  released them, and the next round's legalization pushed one back in, so a
  spare was still inside after three rounds. Commit a9cba8b holds every
  moved spare until the last round; placement of both levels at seed 1 then
  gave the release's placed DEFs byte for byte, and the final at seed 2
  passed after three rounds (five cells of group 31 moved). The seed 2 row
  of the final is from that run; the others are from the release's flow.

Not run or open
---------------

- ``make check-model``: the base's slow shift view, above.
- The size: 75,389 and 83,907 cells as placed against about 52,000
  (``signoff/pending``, row ``cells_placed``).
- Spares at 1.5% (base) and 1.3% (final) of the placed cells rather than
  about 1%.
- Global route at placement seed 3 ends 3 edges over at the base and 1 at
  the final (section After the release).
- Mutants 26 and 93 survive at the base and 94 at the final, as before.
- Flat chip timing with the views was not run.
