Static IR drop and the grid above M6
====================================

The first sign-off run (runs/signoff_first.rst) failed static IR drop on VSS
with 5.51% (38.6 mV) at the east tag RAM against the 2% limit, while VDD
passed with 1.95% at a row in the channel between the buffer SRAMs::

    fail drop/VSS: 5.51% (38.6 mV) ... g_bank[7].u_tag_bank.u_ram.u_sram

Cause
-----

The SRAMs draw most of the current. In the workload's power the tag SRAMs took
5.3 mW each and the buffer SRAMs 7.3 mW, 57 mW of the block's 68 mW. Their M4
rails reach the core grid through M5 straps every 2.7 um and the M6 straps.
Above M6 the straps of each net stood 21.6 um apart, so an SRAM 16.7 um wide
had the M7, M8 and M9 straps of one net overhead and not always those of the
other. The east tag RAM had VDD straps on M7 and M9 above it, but its VSS
current ran west along M6 for 5 to 10 um to the nearest VSS strap on M7, M8 or
M9, which ended at x 333.9 um. Every tag SRAM dropped more on VSS (16.7 to
38.6 mV) than on VDD (11 to 12 mV).

The rows in the 12 um channel between the buffer SRAMs had one full M5 strap of
VSS and a VDD strap that pdngen had cut to the macro row beside a VSS strap, so
their VDD came mostly through M6.

Fix
---

Commit 435afc9 puts the straps of each net every 10.8 um on M7, M8 and M9, so
that every SRAM has both nets overhead, and moves the M5 straps by 2.7 um so
that one strap of each net runs the full height of the buffer channel. The
grid stage checks that channel and stops without a strap of each net there;
with the old M5 offset and the new upper pitch it found only a 24 nm sliver of
VDD and stopped. The M7 straps take about a tenth of M7's tracks.

Grid variants were first compared by the router's static solver on the
database of the first sign-off run, with the grid rebuilt and that run's
instance power (scratch scripts, not kept). Drops in mV:

=============================================== ============ ============
Grid                                            VSS worst    VDD worst
=============================================== ============ ============
as built (21.6 um above M6)                     38.6         13.6
SRAM M5 straps every 1.35 um                    37.8         n/a
M8 and M9 every 10.8 um                         30.4         n/a
M7 to M9 every 10.8 um                          9.2          18.8
M7 to M9 every 10.8 um, SRAM M5 every 1.35 um   7.5          n/a
M7 to M9 every 10.8 um, M5 every 5.4 um         9.1          5.9
M7 to M9 every 10.8 um, M5 moved by 2.7 um      9.1          8.7
=============================================== ============ ============

With only the upper pitch changed, VDD got worse in the buffer channel (18.8
mV), because the rebuilt grid left that sliver there. Moving the M5 straps
fixed that at no cost in M5 tracks, where halving the M5 pitch would have
doubled the stacked vias in the crowded bands.

Global route
------------

The new grid ends global route with three gcell edges one track over the
reserved share, against one before, all with free raw tracks. They lie in
the gcell columns of the M5 straps at x 176.8 and 182.2 um in the bands, where
the buses to the buffer channel cross, and where about 370 hold buffers of the
``l2_dat`` input registers fill one 4 um bin to 91%. Hold-buffer padding of
two sites in the clock-tree and global-route stages made it worse (six edges,
all in the strap columns) and was dropped. The flow accepts three edges
(``GRT_OVERFLOW_LIMIT`` in ``tools/route.mk``) and detailed route left no
violation.

Result
------

Flow figures of the run (RTL 77ef0d2, flow of commit 4b23c37):

===================== =============== ===============
Stage                 setup WNS (ps)  worst hold (ps)
===================== =============== ===============
clock tree            +20.1           +9.1
global route, before  -0.7            -0.6
global route, after   +48.3           +8.8
detailed route, ECO   +50.8           +9.6
===================== =============== ===============

The ECO round mended 79 slew, load and fanout misses and left 0 router
violations.

In the full sign-off run (runs/signoff_base.rst) the static drop is 1.30%
(9.1 mV) on VSS and 1.21% (8.5 mV) on VDD, against 5.51% and 1.95% before::

    PASS  ir           2 of 2 items passed, 1493 s
        note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9

The grid-stage check of the buffer channel fails on a grid whose channel
VDD strap is narrowed to the 24 nm sliver seen in the scratch rebuild
(``make check-pdn-bad``, ``tests/cases/pdn_bad``, in CI).
