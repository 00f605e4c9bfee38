Hold buffers and global-route overflow
======================================

After scan chains were stitched at placement and the table grew (depth 28,
RTL of commit 77ef0d2's parent), global route stopped with 45 gcell edges over
capacity. The clock-tree stage had inserted 3,529 hold buffers and global
route 2,551 more, against the plan's budget of about 4,000.

Cause
-----

Of those 6,080 buffers, 4,770 sat on scan-in pins, 1,133 on D pins and 132 on
SRAM write-data pins. Chains are stitched by location, so a hop often joins
two flops whose clock paths split 130 to 150 ps up the tree, behind different
clock gates. The 5% clock derate on that uncommon part costs more than the
8 to 18 ps that the common-path credit gives back, against a clock-to-output
of about 35 ps at the fast corner. The SRAM inputs were not the cause: their
clock pins arrive 29 to 39 ps ahead of the register mean at the fast corner,
and they kept +15 to +37 ps of hold after repair.

Two more effects added buffers. The clock-tree repair ran on placement
estimates, while the clock nets detoured around the crowded bands on the
global routes and arrived up to 30 ps later, so global route repaired again
(16,800 resizes and 3,300 buffers) and the overflow went from 12 edges to 45.
And any hold margin of zero or more also pads ends that already pass: one
global-route round found 2 failing ends and inserted 1,936 hold cells; with a
margin of -0.01 ps the same round inserted 732.

Fix
---

Commit "Repair the clock tree on global routes..." repairs at the clock-tree
stage on a global route, mends only failing hold ends at global route and in
the ECO, and lowers the placement density from 0.62 to 0.55 for the bands
beside the buffer pair. Layer reserves are M2 0.15, M3 0.20, M4 0.05, M5 0.10,
M6 0 and M7 0.10.

.. list-table::
   :header-rows: 1

   * - stage
     - before: WNS / hold (ps)
     - before: overflow, hold buffers
     - after: WNS / hold (ps)
     - after: overflow, hold buffers
   * - clock tree
     - +49.7 / +8.0
     - n/a, 3,529
     - +22.1 / +5.5
     - n/a, 4,715
   * - global route, before repair
     - -89.8 / -16.4
     - 12
     - -19.4 / -4.4
     - 2
   * - global route, after repair
     - +33.7 / +9.0
     - 45 (stopped), 2,551
     - +47.4 / +6.2
     - 6, 738
   * - detailed route
     - n/a
     - n/a
     - +71.1 / -0.46
     - 0 DRC
   * - ECO, final
     - n/a
     - n/a
     - +71.1 / +6.9
     - 0 DRC, 1,427 (margin 1 ps)

The run after the fix went on past global route only with the overflow check
bypassed by hand, to see the rest; the flow itself still stops on any
overflow. Sign-off on that final database (depth 28 RTL) passed placement,
routing, electrical and slack: setup slack at the slow corner +78 ps, hold at
the fast corner +7.6 ps in both modes. The clocks check was cut off when the
run ended and gave no verdict.

At depth 32 with the same flow, global route ends with 3 edges one track over
the reserved share (all with free raw tracks), after 4,775 hold buffers at the
clock-tree stage and 771 at global route. The next fix stitches chains within
clock-gating groups, so that most hops share their clock path.
