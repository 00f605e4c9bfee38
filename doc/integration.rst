============================
Kudu-SGW integration notes
============================

Kudu-SGW is one flat hard block, placed 16 times on the chip, each instance
between the coherent link layer and two L2 slices. These notes give what the
chip needs to place, connect, time, test and power it. The ports and their
rules are specified in the interface specification, and the structure in the
block plan.

Every figure names the run it comes from. Figures of the base revision come
from the full sign-off run of the base revision (run record "Full sign-off
run of the base revision") unless another run is named. The final revision's
layout has not been built, so none of its figures is measured yet.

Revisions
=========

Both revisions are built from one top module, ``kudu_sgw``, and can be
swapped on the chip without a change to the floorplan or to the routing
around the block.

=========================== ======================== ==========================
                            Base (``kudu_sgw_base``) Final (``kudu_sgw_final``)
=========================== ======================== ==========================
range flush                 none                     FLUSH registers, STATUS[2]
outline, pins, macros, grid frozen                   equal to the base, checked
                                                     by ``make handoff-levels``
logic                       71,412 cells placed and  about 8% more (plan),
                            routed                   not built
utilization (plan's terms)  52.1% after placement    about 54% planned
                            (floorplan check)
=========================== ======================== ==========================

In the base the FLUSH registers read 0 and ignore writes, and STATUS[2] reads
0. Software can tell the revisions apart by writing a FLUSH base register and
reading it back.

Outline and pins
================

The die is 347.868 x 88.830 um (LEF view of the hand-off run), a 4:1 strip
with the ten SRAMs in one row at mid-height. From west to east the row holds
the register-port corner, the tag SRAM pairs T0 T1 and T2 T3, the west logic
cluster, the tag pairs T4 T5 and T6 T7, the east logic cluster and the buffer
SRAM pair at the east edge (block plan, section Floorplan). The pin registers
sit in the bands above and below the row. The link layer abuts the north
edge, and the L2 fabric lies to the south.

The buffer pair moved from the middle of the row to the east end after
release 1.0 (commit faf5ce4), and with it the data pins (``lnk_dat``,
``l2_dat``) and the response pins (``lnk_rsp``, ``l2_snp``, ``l2_rsp``), so a
chip floorplan made from that release's LEF and pin order must take the new
ones. The edges, the pin counts and layers, the supply pins and the outline
are unchanged.

=========== ===================================================== ====== =======
Edge        Neighbour and ports                                   Pins   Layer
=========== ===================================================== ====== =======
north       link layer, abutting: ``lnk_`` ports                  530    M5
south       L2 fabric through the crossbar: ``l2_`` ports         529    M5
west        clocks, resets, register port, scan and ``test_mode`` 121    M4
east        none                                                  0
=========== ===================================================== ====== =======

Pin counts and layers are those of the pin order of the hand-off run (see
What was run).
Signal pins are 0.024 um wide and 0.24 um deep. ``clk_core`` is at
mid-height on the west edge (y = 44.41 um). The block routes signals on M2 to
M7 and its LEF view closes M1 to M7 over the whole outline, so the chip routes
no signal across it.

The supply pins are the block's own M9 straps, 31 shapes of VDD and 32 of
VSS in the hand-off run's LEF, each 1.6 um wide, at a 10.8 um pitch for each
net, running from y = 1.07 to 87.76 um. The chip's grid lands on them from
above. M8 and M9 are blocked in the LEF view only where the block's straps
run, so chip straps can pass between them.

Clocks and resets
=================

=============== ============ ====================================================
Pin             Frequency    Notes
=============== ============ ====================================================
``clk_core``    800 MHz      core clock, 100 MHz in scan shift
``clk_reg``     100 MHz      register-port clock, no phase relation to clk_core
=============== ============ ====================================================

The two clocks are asynchronous, and the block synchronizes every crossing
itself. Both resets are active low, may be asserted and released at any time,
and are synchronized inside the block. Either may be applied alone with the
clocks running. The interface specification, section Resets, gives the
cycle-exact behaviour and the minimum lengths. In short:

* A core reset alone (``rst_core_n``) drops every ready from the second
  ``clk_core`` edge after the pin falls and loses all core state. After
  release the tags are cleared (STATUS[0] within 264 cycles), and every ready
  and credit stays low until software sets CTRL.enable again. The register
  domain keeps running and answers RSTAT throughout.
* A register reset alone (``rst_reg_n``) resets the register port and RSTAT
  only. An access in progress ends without an acknowledge, and the core keeps
  its traffic, registers and counters.
* At power-up both are asserted together, and ``rst_reg_n`` is held low for at
  least three ``clk_reg`` edges.

A core reset of one gateway also resets its part of the coherent domain. What
the neighbours must do at that time is listed under Link layer and L2.

Port timing
===========

The block assumes these delays outside it at the slow corner, with a 1,250 ps
period, and keeps a register at every pin except its ready inputs.

=============================== =========== =============== =============== ==============
Ports                           Clock       Input, outside  Output, outside Hold, outside
=============================== =========== =============== =============== ==============
``lnk_`` (north)                clk_core    500 ps          560 ps          0 ps
``l2_`` (south)                 clk_core    680 ps          625 ps          0 ps
``reg_`` (west)                 clk_reg     4,500 ps        4,500 ps        0 ps
``scan_in``, ``scan_out`` 0-14  clk_core    625 ps          625 ps          0 ps
``scan_in``, ``scan_out`` 15    clk_reg     5,000 ps        5,000 ps        0 ps
=============================== =========== =============== =============== ==============

The scan ports carry nothing in functional mode and are constrained only so
that no endpoint is left open. Their shift budgets are under Scan.

Every port register is clocked on the rising edge. Every delay is counted
from the rising edge of its clock as it arrives at the block's own registers,
not at the clock pin. The reference is the clock pin of the register whose
arrival is nearest the mean arrival over all registers of that clock, and is
chosen again for each corner. In the hand-off run these were:

========= ================================================== =========================================
Corner    ``clk_core`` reference                             ``clk_reg`` reference
========= ================================================== =========================================
slow (SS) ``g_bank[3].u_tag_bank.res_set[0]$_DFF_P_/CLK``    ``u_reg_port.reg_rdata[0]$_DFFE_PP_/CLK``
typical   ``u_snp_tracker.g_entry[9].set_q[0]$_DFF_P_/CLK``  ``u_reg_port.reg_rdata[0]$_DFFE_PP_/CLK``
fast (FF) ``u_upg_table.entry_gnt_out[10]$_SDFFE_PP0P_/CLK`` ``u_reg_port.addr[0]$_DFFE_PP_/CLK``
========= ================================================== =========================================

The chip must therefore balance its tree to that arrival, which the timing
views give as the clock insertion (see Timing views below).

The hold assumption is the same at every edge of the block. An input may
change no earlier than the reference arrival (a minimum input delay of 0),
and an output changes no earlier than the reference arrival (a minimum
output delay of 0). The block meets its own 10 ps hold uncertainty on top of
that. A neighbour whose capture register needs hold time, or whose clock
arrives later than the block's reference, covers that itself.

Every port is timed as if driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.
The ready inputs (``lnk_rsp_ready``, ``lnk_req_ready``, ``lnk_dat_ready``,
``l2_snp_ready``, ``l2_gnt_ready``) drive output-stage load enables inside the
block, so a neighbour may drive them from logic as long as it meets the input
delay. Setup uncertainty is 30 ps, and every path carries a 5% derate, 10% on
the SRAMs.

Both reset pins are bounded at one core period to their synchronizer's first
stage and have no hold check. The crossings between the clocks are bounded at
one core period and need nothing from the chip.

Timing views
------------

The Liberty views hold the block as one cell for the functional mode, one
file a corner, each written in a session with only its own corner loaded.
They are written from a copy of the functional constraints without
``set_driving_cell``, because the model would otherwise count the driving
cell of the clock port into every arc. The chip's constraints give the real
driver at the block's pins.

The clock insertion in the base revision's views, from the clock pin to the
earliest and the latest clock sink with the 5% derates, for a sharp rising
edge at the pin (hand-off run):

=========== ============================ ============================
Corner      ``clk_core``                 ``clk_reg``
=========== ============================ ============================
slow (SS)   277.5 to 382.4 ps            88.1 to 98.7 ps
typical     209.8 to 285.5 ps            65.3 to 75.3 ps
fast (FF)   167.4 to 231.0 ps            52.3 to 62.3 ps
=========== ============================ ============================

The models leave out the timing exceptions that end on a clock (the bounds
on the crossings between the two clocks). That affects only arcs between the
two clocks and can only make the model tighter. Flat timing of the chip with the
netlist and SPEF views is the check of the models, and it has not been run.

The paths through the SRAMs use the kit's typical SRAM timing at every corner,
under the 10% derate, because the kit ships no other SRAM views. Every
figure that rests on those paths is an estimate, and so are the SRAM arcs in
the slow and fast Liberty views.

Registers
=========

The register map, the fields and the handshake are in the interface
specification, section Registers. Registers are 32 bits at byte addresses on
``reg_addr``, and every access is acknowledged within 12 ``clk_reg`` cycles
while the core is out of reset. RSTAT, in the register domain, is answered in
2 cycles and can be read during a core reset.

Bring-up after a core reset is the same in both revisions. Software waits for
STATUS[0] (tag clear done), has the L2 invalidate the gateway's host lines
(see Link layer and L2), and then writes CTRL with the gateway ID and the
enable bit set.

Range flush
-----------

The final revision adds range flush, specified in the interface
specification, section Range flush, which gives the registers at 0x0040 to
0x0050 and their fields. Software runs a flush as follows:

#. Write the first and the last line address of the range into the base and
   limit registers. Both are inclusive and are compared with whole 44-bit
   line addresses, in which bits [3:0] hold this gateway's ID.
#. Write 1 to the start bit. This clears STATUS[2]. A start while a flush is
   running is ignored.
#. Poll STATUS[2] until it reads 1. It is set once every set of every bank has
   been walked and every line the walk sent back has left the block,
   WriteBack and data included.

The flush removes the lines that the tags hold in the range when the walk
reaches their set. A line that an upgrade acquires behind the walk stays, so
software that needs the range empty keeps the L2 from upgrading lines in the
range until STATUS[2] is set. A core reset ends a running flush, with
STATUS[2] at 0. In the base revision STATUS[2] stays 0 and a start does
nothing.

Link layer and L2
=================

The block's coherence rules rely on its neighbours. The interface
specification, section Neighbours, states each rule, and the protocol models
fail without them. The ones that set the chip's design are these.

Snoop credits
   The host holds 16 credits after each enable and sends a snoop only with
   one. One snoop a cycle needs the link layer to turn a credit pulse on
   ``lnk_snp_credit`` into a new snoop within 10 cycles, because 16 credits
   cover a 16-cycle loop of which the block's own part is 6 cycles.

Accepting ``lnk_req``
   The link layer keeps taking ``lnk_req`` while it waits for a snoop
   response, because the response can wait for a WriteBack on ``lnk_req``.
   The home never needs to hold ``lnk_req``. It takes the block's
   ``lnk_req``, ``lnk_rsp`` and ``lnk_dat`` transfers for one line in the
   order in which they left the block's pins, and accepts I as the response
   to a snoop of a line that it gave to the block.

Grant round trip
   Each upgrade holds a table entry for about 15 cycles plus the host's round
   trip, from the ``lnk_req`` transfer to the ``lnk_gnt`` transfer. The block
   sustains one upgrade a cycle with a host that grants 8 cycles after it
   samples ``lnk_req`` (a round trip of 9 cycles), measured over 10,000
   cycles. The testbench's ``workload`` run also prints the rate over 2,000
   cycles at longer round trips. The figures are the same at both revisions,
   whose upgrade paths are equal, and come from the run at commit 0c16e6a:

   ==================== ================== =======================
   Round trip (cycles)  Upgrades a cycle   Cycles with full table
   ==================== ================== =======================
   9 (10,000 cycles)    1.0000             0
   8                    1.0000             0
   12                   0.9985             3
   16                   0.9765             47
   20                   0.9030             194
   ==================== ================== =======================

L2 slices
   Both slices apply ``l2_gnt`` and ``l2_snp`` in the order in which they
   were transferred, answer every ``l2_snp`` without waiting for their own
   open upgrade of the line, and keep a dirty line until a snoop or a
   back-invalidation takes its data.

Core reset
   At a core reset of one gateway the link layer takes back that gateway's
   credits, drops the snoops and grants in flight to it, and its home treats
   the gateway as holding no line. Both L2 slices drop their open upgrades to
   the gateway, send nothing on ``l2_rsp`` or ``l2_dat`` for work from before
   the reset, and invalidate every host line of the gateway's range before
   software sets CTRL.enable again, since the cleared tags no longer record
   them. Modified data in those lines is lost and is reported to the system
   by the L2.

Scan
====

The block has full scan in 16 chains, with its clock gates opened by
``scan_en``. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
lengths are those of the chain list that the placement stage wrote for the
routed base database of the hand-off run:

===================== ============ ======== ======================
Chains                Clock        Flops    Output
===================== ============ ======== ======================
0, 2, 4, ... 14       ``clk_core`` 794      as shifted in
1, 3, 5, ... 13       ``clk_core`` 795      inverted
15                    ``clk_reg``  69       inverted
===================== ============ ======== ======================

Every scan flop drives the chain from its inverting output, so a chain of odd
length returns its input inverted. The final revision has more flops, and its
chain lengths will come from its own placement.

Scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode``
high, and the scan ports have 2,500 ps outside the block each way, counted
from the same reference arrivals as in functional mode. In functional mode
``scan_en`` and ``test_mode`` are held low. No logic reads ``test_mode``,
because every reset is synchronous and the clock gates take their test enable
from ``scan_en``. The pin stays for the chip's test controller. The
shift-mode constraints are ``shift.sdc`` among the views. Shift through all
16 chains is checked by simulation of the placed netlist (``make scan-sim``).

Power
=====

At the ``workload`` run's activity the base revision draws 73.8 mW and the
final 74.5 mW at the typical corner, of which 57 mW is in the SRAMs (run
record "Closure runs of both revisions", full sign-off of the moved
floorplan at cd22b6c). These
figures are estimates, because the SRAM power comes from their typical-only
Liberty and a fixed macro power in the sign-off configuration.

The block's VDD and VSS pins are the M9 straps of its M8 and M9 mesh. The
block's share of the static IR drop is 2% per rail (14 mV at 0.7 V), measured
from its own M9 pins, and the chip grid's drop to those pins adds to it and
must be budgeted separately. The same sign-off run measured 1.14% (VDD) and
1.67% (VSS) at the base and 1.50% and 1.78% at the final. The rails in the
pin bands over the buffer pair are fed by via stacks on alternate strap
columns, every 21.6 um along each rail. Like the power, these drops are
estimates.

Hand-off views
==============

``make handoff LEVEL=kudu_sgw_base`` (or ``kudu_sgw_final``) builds the views
from the level's routed database into ``build/<level>/handoff/``. Nothing
there is committed.

=================== =============================================================
View                Contents
=================== =============================================================
GDS                 ``kudu_sgw.gds``, with the standard cells merged. The SRAMs
                    are in it as their LEF outlines and pins, since the kit
                    ships no layout for them.
LEF                 ``kudu_sgw.lef``, outline, signal pins, supply pins on M9,
                    M1 to M7 closed over the outline, M8 and M9 blocked over the
                    straps
Liberty             ``kudu_sgw_slow.lib``, ``_fast.lib`` and ``_typical.lib``,
                    functional mode (see Timing views)
netlist             ``kudu_sgw.v`` without supply pins and ``kudu_sgw_pg.v``
                    with them, both from the routed database
SPEF                ``kudu_sgw_slow.spef``, ``_typical.spef`` and ``_fast.spef``.
                    The kit has one set of extraction rules, so the wires are
                    the same at every corner.
SDC                 ``func.sdc`` and ``shift.sdc``
pin order           ``pin_order.txt``, every pin shape with its direction, edge,
                    place along the edge (from 1, west to east on the long edges
                    and south to north on the west edge), layer and centre
=================== =============================================================

The SDC files find the reference register of each clock through a helper of
the sign-off tool set (``at_mean_arrival``), so they read only where that
helper is installed. Elsewhere, replace each call by ``-clock`` with the
clock and ``-reference_pin`` with the corner's pin given under Port timing.

Every ``make handoff`` reads the LEF and the Liberty views back in the timing
and layout tools, and then runs the view check (``make handoff-check``). The
view check compares the ports of every view with the netlist's: LEF pins,
Liberty pins with their direction and bus width, SPEF ports, GDS pin labels,
the ports named in each SDC, and the supply netlist. It compares every pin
order entry with the LEF shape at its place, and checks that the fast model
is faster than the slow one on every clock-to-output and clock insertion arc.

For the final level ``make handoff`` also compares the LEF pins and the pin
order with the base's, pin for pin in name, direction, layer, shape, position
and order (``make handoff-levels``). The comparison fails while either
level's views are missing.

``make handoff-bad`` feeds the checks spoiled views, each of which must fail
exactly as its case under ``tests/cases/handoff_*`` lists: a LEF pin moved by
one track, a Liberty pin renamed, a netlist port renamed, the fast model
replaced by the slow one, and a missing SPEF (``make handoff-check-bad``). It
also compares the level's views with a copy of themselves, which must pass,
with a copy in which one pin is moved, and with a missing level, which must
both fail (``make handoff-levels-test``).

What was run
============

The hand-off run is the ``make handoff`` and ``make handoff-bad`` steps of
``make signoff`` on a clean clone at commit cd22b6c, for both levels from
their routed databases, run again on the same build at commit 252b864
(whose changes the build does not read). It built every view above, read the LEF and the three
Liberty views back, and passed the view check at both levels. The final's
1,182 LEF pins and 1,243 pin-order entries equal the base's, pin for pin.
Each spoiled view set of ``make handoff-bad`` failed exactly the checks its
case lists, and the level comparison passed on a copy of the views and
failed on a copy with one pin moved and on a missing level.

========================================= ======================== ======================
Item                                      Base                     Final
========================================= ======================== ======================
full sign-off run (clean checkout,        SIGNOFF PASS, 27 passed  SIGNOFF PASS, 28 passed
commit cd22b6c)
release run (``signoff run --release``)   not run on cd22b6c       not run on cd22b6c
hand-off views, read-back and view check  pass                     pass
level comparison with the base            pass                     pass
upgrade rate at round trips 8 to 20       measured (above)         measured (above)
power and IR drop                         estimates                estimates
flat chip timing with these views         not run                  not run
========================================= ======================== ======================

Figures that rest on the SRAMs' typical-only views are estimates: the power,
the IR drop, the SRAM paths' slack and the SRAM arcs of the Liberty views.
