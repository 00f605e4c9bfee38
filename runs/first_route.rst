First routed database
=====================

The first run through clock trees, routing and GDS used the depth-24 netlist
of commit 58c1e89, placed without scan chains (stitching was added to the
placement stage later). It decided the clock-tree structure, the global-route
layer adjustments and the port buffers.

Global route overflow
---------------------

With the stock adjustment of 25% on every layer, global routing overflowed by
183 tracks. The overflow sat in the column just west of the buffer pair,
where east-west nets climb to M6 to cross the macros. We lowered the
adjustment on the layers that carry those nets and kept it on M2 and M3,
where the cells' pins crowd:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - overflow
   * - stock 25% on all layers
     - 183 tracks
   * - 15% on M4 to M7
     - 38 tracks
   * - M4 10%, M6 5%
     - 1 edge on M2
   * - M2 20%, M3 25%, M4 10%, M5 15%, M6 5%, M7 15%
     - 0

Stage 7 now stops with an error if any overflow is left. Mean and 99th
percentile use of raw tracks from the guides: buffer channel M6 43/90 and M4
28/126, over B0 M6 36/79, over B1 M6 26/56, the band south of the pair M4
62/101, the tag channels M3 28 to 44/95. None of it left a routing violation,
so the crossing at the buffer pair (DR-12) holds.

Clock trees
-----------

The plan asked for double width and double spacing on the clock trunks. The
kit's width tables allow only 1x or 5x the minimum width on M2 to M7, and with
a 2x rule the router drew all 22.7 mm of trunk as taper and dropped the
spacing too. The trunks (626 nets) use double spacing at normal width. The
SRAM clock pins are taken off the net before the tree and each hung on its
own buffer, fed from the ungated tree net that lands nearest 60 ps before the
register mean. In one build bank 7 at the east end came 17 ps after the mean,
because the nearby nets all arrived late; the search reach went from 60 to
130 um, and the project's clock report, which caught it, then passed.

Port buffers
------------

The first sign-off run of the timing groups failed ``electrical`` on 35 ports
(valid and ready inputs and ``rst_core_n``) that met logic with no buffer. The
clock-tree stage now puts a buffer at every port that meets anything other
than a buffer or inverter, and keeps it through later repairs.

Figures
-------

Router's own timing over both corners, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - notes
   * - clock tree
     - +36.9
     - 0
     - +9.3
     - latency 348 to 367, skew 18; 451 port buffers, 719 repair and 618 hold buffers
   * - global route, after repair
     - +70.2
     - 0
     - +10.0
     - overflow 0; 1,945 hold buffers for the 8 ps margin
   * - detailed route
     - +92.9
     - 0
     - +11.5
     - 0 DRC, 0 antenna
   * - final
     - +92.9
     - 0
     - +11.5
     - 0 DRC, 0 wiring faults, grid connected

Sign-off groups ``slack``, ``electrical`` and ``clocks`` on that final DEF
(29 min 37 s, most of it in ``clocks``) passed: setup slack func slow +99.4
ps, hold fast +11.5 ps, clock latency 321 ps, skew 28.7 ps, port-register
skew 8.1 ps (limit 30), clock-pin slew at typical 24.8 ps (limit 60). Shift
mode was timed without chains, so its figures do not stand for the stitched
design. The other groups were not run.
