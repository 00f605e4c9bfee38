Upgrade-table depth from a trial placement
==========================================

We synthesized and placed the base revision at three upgrade-table depths, on
the same RTL (commit of the RTL landing, with only ``UPG_DEPTH`` changed), to
measure the factor from synthesized to placed cells before fixing the depth.
Each run took the flow through stage 5 (floorplan, scan-flop swap, power grid,
global and detailed placement with repair) at 800 MHz, 4 threads.
Timing is at the slow corner in ``func`` with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - UPG_DEPTH
     - synthesized cells
     - flops
     - placed cells (no taps, no macros)
     - factor
     - core (um)
     - WNS / TNS (ps)
     - worst hold (ps)
   * - 24
     - 44,937
     - 10,831
     - 49,489
     - 1.10
     - 325.19 x 81.54
     - -18.9 / -102.1
     - -8.8
   * - 32
     - 48,923
     - 11,343
     - 53,849
     - 1.10
     - 331.99 x 83.16
     - 0.0 / 0.0
     - -9.0
   * - 48
     - 58,082
     - 12,367
     - 63,803
     - 1.10
     - 345.92 x 86.67
     - -34.3 / -211.7
     - -7.6

Each entry costs about 500 synthesized cells. The factor is 1.10 at every
depth, mostly hold and repair buffers that placement adds to a netlist in
which every flop has only an inverted output.

Decision
--------

The base revision is planned at 48,000 cells as placed. Depth 24 lands at
49,489, nearest to that figure, and 32 would land 5,800 over it. We set
``UPG_DEPTH`` to 24. With 24 entries, an entry lives about 17 core cycles
plus the host's grant round trip, so one upgrade a cycle needs a round trip
of at most 7 cycles. The specification states this, and the ``workload`` run
uses such a host.

The clock tree, hold repair and scan stitching still add cells after this
stage. The outline is set from this placement at 50% utilization by the
plan's definition, and is frozen at RTL freeze.

Second trial, after the throughput fixes
----------------------------------------

The fixes of commit d7bdb1c (victims mark their line's upgrades lost, two
lookups per bank, ``l2_gnt`` sent at the grant) grew the table. On that RTL
we placed depths 24 and 28 the same way, with scan chains stitched at
placement:

.. list-table::
   :header-rows: 1

   * - UPG_DEPTH
     - synthesized cells
     - flops
     - placed cells (no taps, no macros)
     - WNS / TNS (ps), no setup repair at placement
     - upgrades per cycle in the workload
   * - 24
     - 52,025
     - 11,442
     - 57,464
     - -63.9 / -900
     - 0.995 to 0.996 (seeds 1 to 3)
   * - 28
     - 54,708
     - 11,714
     - 61,797
     - -68.8 / -2,829
     - 1.000 (seeds 1 to 3)

The locked goal of at least one upgrade accepted a cycle is missed at 24: the
issue, ``lnk_req``, grant-update and host stages are each fully loaded at one
upgrade a cycle, so every slot one of them misses leaves a lasting backlog,
and the depth decides how long the table absorbs it. Depth 28 held 1.000 over
the 1,200-cycle window on three seeds. We set ``UPG_DEPTH`` to 28, the
smallest depth that meets the throughput goal; the size rule alone would
have kept 24. Both depths are above the planned 48,000 placed cells, and the
plan's estimate does not hold for this RTL (see the README's open items).

The worst path at depth 28 was the conflict check (``bank_q`` of an entry to
``entry_phase``, 1,264 ps against 1,196 required), where one OR3x1 drove 17 fF
with a 214 ps slew. Setup repair at placement (sizing and buffering,
commit f872066) brought it to WNS 0 in 11 s.

Depth 32
--------

The project's ``workload`` run, once it held the upgrade lifetime of the
specification, measured 0.999 upgrades a cycle at depth 28 (RTL 77ef0d2's
parent), with ``l2_req_ready`` low for one cycle near cycle 1886. A trace
showed why: the table issues exactly one lookup a cycle, and each lookup
cancelled by a tracker conflict on its set (cycles 755, 986, 1085, 1236 and
1729 of seed 1), or a cycle with no eligible entry, adds one entry to a
backlog that drains only when ``l2_req`` is idle. The backlog reached 9 and
filled the table near cycle 1630.

.. list-table::
   :header-rows: 1

   * - UPG_DEPTH
     - upgrades a cycle, workload seeds 1 to 5
   * - 28
     - 0.998, 0.999, 1.000, 1.000, 0.998
   * - 31
     - seed 3: 0.999
   * - 32
     - 1.000 on all five, up to 31 entries live
   * - 33
     - 1.000 on all five

We set ``UPG_DEPTH`` to 32 (commit 77ef0d2), the plan's starting value. The
margin is one entry over this window; the limit is the single issue slot,
which we have not doubled.

What was not run: no routing, no extracted parasitics, no fast corner. The
worst holds are before the clock tree and carry no meaning yet.
