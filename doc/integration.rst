============================
Kudu-SGW integration notes
============================

Kudu-SGW is one flat hard block, placed 16 times on the chip, each instance
between the coherent link layer and two L2 slices. These notes give what the
chip needs to place, connect, time, test and power it. The ports and their
rules are specified in the interface specification, and the structure in the
block plan.

Every figure names the run it comes from. Unless another run is named, the
figures of both revisions come from the release 1.4 run: ``make signoff``
from a clean checkout at the release commit, with its hand-off views, and
the release runs of the sign-off command on the same build
(``runs/release_1_4.rst``). Release 1.4 has the outline, pins, macro places
and grid of release 1.3, whose spare cells it keeps (section Spare cells);
its RTL carries the upgrade table's Retry-window mend, so both levels were
laid out again, and its shift-mode SDC gives the link ports their own
budgets (section Scan).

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
                                                     and sign-off's frozen check
logic                       75,389 cells placed and  83,907 cells placed and
                            routed, 1,134 of them    routed, 1,092 of them
                            spare cells              spare cells
utilization (plan's terms)  49.77% at the floorplan, 53.53% at the floorplan,
                            52.96% placed            57.07% placed
=========================== ======================== ==========================

The cell counts are sign-off's (standard cells as placed, without fill,
decap, taps and endcaps), and the utilization is the floorplan check's, both
from the release 1.4 run.

In the base the FLUSH registers read 0 and ignore writes, and STATUS[2] reads
0. Software can tell the revisions apart by writing a FLUSH base register and
reading it back.

Outline and pins
================

The die is 356.778 x 90.99 um (32,463 um2), a 4:1 strip, with a core of
354.618 x 88.83 um 1.08 um inside each die edge (LEF view and DEF of the
release 1.4 run, ``runs/release_1_4.rst``, whose LEF pins and pin order are
those of releases 1.2 and 1.3). The ten SRAMs stand in one row at
mid-height. From west to east the row holds the register-port corner, the
tag SRAM pairs T0 T1 and T2 T3, the west logic cluster, the tag pairs T4 T5
and T6 T7, the east logic cluster and the buffer SRAM pair flush with the
core's east edge (block plan, section Floorplan). The pin registers sit in
the bands above and below the row. The link layer abuts the north edge, and
the L2 fabric lies to the south.

=========== ===================================================== ====== =======
Edge        Neighbour and ports                                   Pins   Layer
=========== ===================================================== ====== =======
north       link layer, abutting: ``lnk_`` ports                  530    M5
south       L2 fabric through the crossbar: ``l2_`` ports         529    M5
west        clocks, resets, register port, scan and ``test_mode`` 121    M4
east        none                                                  0
=========== ===================================================== ====== =======

Signal pins are 0.024 um wide and 0.24 um deep, on the die edge. The block
routes signals on M2 to M7 and its LEF view closes M1 to M7 over the whole
outline, so the chip routes no signal across it.

Each interface's pins lie in one run along its edge, in dictionary order of
the port names (for ``lnk_snp``: ``lnk_snp_credit``, ``lnk_snp_data[0]`` to
``[95]``, ``lnk_snp_ready``, ``lnk_snp_valid``), from west to east on the
long edges and from north to south on the west edge. The table gives the centres of the
first and last pin along the edge (x on the long edges, y on the west edge,
in um from the die's south-west corner) and the mean pitch, with release
1.1's span beside it:

============== ===== ==== ===== ================== ========== ================== ==========
Interface      Edge  Pins Layer Centres (um)       Pitch (um) Release 1.1 (um)   Shift (um)
============== ===== ==== ===== ================== ========== ================== ==========
``lnk_snp``    north 99   M5    2.460 to 74.652    0.737      2.748 to 76.236    -0.288
``lnk_req``    north 98   M5    75.420 to 146.892  0.737      77.004 to 149.724  -1.584
``lnk_gnt``    north 34   M5    147.612 to 171.948 0.737      150.492 to 175.260 -2.880
``lnk_rsp``    north 34   M5    190.764 to 256.764 2.000      194.076 to 260.076 -3.312
``lnk_dat``    north 265  M5    275.340 to 356.748 0.308      278.652 to 360.300 -3.312
``l2_req``     south 98   M5    2.748 to 127.836   1.290      2.988 to 130.332   -0.240
``l2_gnt``     south 34   M5    129.132 to 171.660 1.289      131.628 to 174.972 -2.496
``l2_snp``     south 98   M5    172.716 to 248.316 0.779      175.980 to 251.580 -3.264
``l2_rsp``     south 34   M5    249.084 to 274.812 0.780      252.396 to 278.124 -3.312
``l2_dat``     south 265  M5    275.340 to 356.748 0.308      278.652 to 360.300 -3.312
``scan_out``   west  16   M4    2.700 to 20.844    1.210      2.940 to 21.324    -0.240
``scan_in``    west  16   M4    22.092 to 40.236   1.210      22.524 to 40.908   -0.432
``test_mode``  west  1    M4    41.484 to 41.484   0.000      42.108 to 42.108   -0.624
``scan_en``    west  1    M4    42.684 to 42.684   0.000      43.356 to 43.356   -0.672
``rst_core_n`` west  1    M4    43.884 to 43.884   0.000      44.556 to 44.556   -0.672
``clk_core``   west  1    M4    45.516 to 45.516   0.000      46.188 to 46.188   -0.672
``rst_reg_n``  west  1    M4    46.764 to 46.764   0.000      47.436 to 47.436   -0.672
``clk_reg``    west  1    M4    47.244 to 47.244   0.000      47.916 to 47.916   -0.672
``reg_``       west  83   M4    47.724 to 88.668   0.499      48.444 to 89.724   -0.720
============== ===== ==== ===== ================== ========== ================== ==========

The table is written by ``scripts/pin_summary.py --summary`` from the
grid checkpoint of the base (``build/kudu_sgw_base/4_pdn.def``) and from the
same checkpoint of release 1.1 (d2830e8) built again, and the final's
pins equal the base's (``make handoff-levels``). The position of every port
is listed in ``doc/pin_positions.txt``, which ``scripts/pin_summary.py
--list`` wrote from the base's final DEF of the release run; it gives each
port's direction, edge, layer and the centre of its pin.

The supply pins are the block's own M9 straps, 1.6 um wide, 32 of VDD and 33
of VSS, alternating every 5.4 um from x = 9.08 um (VSS) to 354.68 um (VSS),
each running from y = 1.071 to 89.919 um. The chip's grid lands on them from
above. M8 and M9 are blocked in the LEF view only where the block's straps
run, so chip straps can pass between them.

Changes from release 1.3
------------------------

Release 1.3 is commit a9ecc53 and release 1.4 commit f973cc4. The outline,
pins, pin order, macro places and grid do not change; a chip floorplan made
from release 1.3's LEF and pin order takes release 1.4 as it is. The chip
takes these changes:

* ``shift.sdc``: the ``lnk_`` ports have 500 ps in and 560 ps out, the
  specification's link budgets, in place of the ``l2_`` ports' 680 ps and
  625 ps that release 1.3's shift view gave them (section Scan).
* Timing views: both levels were laid out again, so the reference
  registers, the clock insertion and every arc of the Liberty views and
  SPEF are new (sections Port timing and Timing views). A chip balanced to
  release 1.3's views balances its tree again.
* Behaviour: an upgrade taken while a victim lookup of its set is in flight
  is retried at every spacing the interface names (interface, Two upgrades
  to one line or one set); release 1.3 granted some of them, depending on
  the parity of the decision cycle.

Changes from release 1.1
------------------------

Release 1.1 is commit d2830e8; release 1.2 is named in the README and in
``runs/release_1_2.rst``. A chip floorplan made from release 1.1's LEF and
pin order must take these changes:

* Outline: the die shrinks from 360.342 x 92.34 um (33,274 um2) to 356.778
  x 90.99 um (32,463 um2), 3.564 um shorter and 1.35 um lower, because the
  core was sized again at 50% from the smaller netlist of release 1.2 and
  the margin went back from 1.35 to 1.08 um (block plan, section Core size).
  The edges that carry pins, the pin counts, layers and shapes, and the
  empty east edge do not change.
* Long edges: every interface keeps its place in the order. Each span
  starts 0.24 to 3.31 um further west, the data pins over the buffer pair by
  3.312 um, and the pitch of the request and grant fields tightens by
  about 2% (table above).
* West edge: the 121 pins keep their order and drop by 0.24 to 0.72 um;
  ``clk_core`` is at y = 45.516 um (was 46.188 um).
* Power pins: the same 32 VDD and 33 VSS straps on M9, shifted 0.27 um west
  with the smaller margin and 0.81 um shorter (y = 1.071 to 89.919 um).
* Output bits tied low: 114 output bits that no message field uses are now
  driven by tie cells, because synthesis no longer keeps the registers that
  held them at 0 (``l2_gnt_data[31:10]``, ``l2_snp_data[95:58]``,
  ``lnk_req_data[95:60]``, ``lnk_req_data[53]``, ``lnk_req_data[49]`` and
  ``lnk_rsp_data[31:16]``). The interface specification has them at 0 as
  before; they have no timing arc in the views.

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
chosen again for each corner. In the hand-off run of release 1.4 these
were (the log lines ``handoff: ... budgets count from``):

========= ===== ===================================================== =====================================
Corner    Level ``clk_core`` reference                                ``clk_reg`` reference
========= ===== ===================================================== =====================================
slow (SS) base  ``g_bank[0].u_tag_bank.upg1_reserved[0]$_DFF_P_/CLK`` ``u_reg_port.reg_rdata[11]$_DFFE_PP_/CLK``
typical   base  ``g_bank[3].u_tag_bank.res_index[0]$_DFF_P_/CLK``     ``u_reg_port.reg_rdata[11]$_DFFE_PP_/CLK``
fast (FF) base  ``u_snp_tracker.g_entry[0].set_q[0]$_DFF_P_/CLK``     ``u_reg_port.reg_rdata[11]$_DFFE_PP_/CLK``
slow (SS) final ``u_upg_table.g_entry[13].tag_q[5]$_DFFE_PP_/CLK``    ``u_reg_port.reg_rdata[0]$_DFFE_PP_/CLK``
typical   final ``u_upg_table.g_entry[19].bank_q[0]$_DFFE_PP_/CLK``   ``u_reg_port.reg_rdata[0]$_DFFE_PP_/CLK``
fast (FF) final ``u_upg_table.g_entry[3].gen_q$_SDFF_PP0_/CLK``       ``u_reg_port.reg_rdata[0]$_DFFE_PP_/CLK``
========= ===== ===================================================== =====================================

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

The Liberty views hold the block as one cell, one file a corner and mode,
each written in a session with only its own corner loaded. They are written
from copies of the mode's constraints without ``set_driving_cell``, because
the model would otherwise count the driving cell of the clock port into
every arc. The chip's constraints give the real driver at the block's pins.
The shift views take the SPEF of their corner's functional session.

``make check-model`` compares the slow and fast views of both modes with the
routed block's own timing at its ports, arc by arc, and ``make
check-model-bad`` shows that it fails on a spoiled view
(``runs/model_check.rst``).

The clock insertion in the views of release 1.4, from the clock pin to the
earliest and the latest clock sink with the 5% derates, for a rising edge
with no transition time at the pin (the first entry of each
``min_clock_tree_path`` and ``max_clock_tree_path`` table):

=========== ======= ============================ ============================
Corner      Level   ``clk_core``                 ``clk_reg``
=========== ======= ============================ ============================
slow (SS)   base    228.0 to 366.6 ps            84.0 to 91.1 ps
typical     base    176.7 to 278.1 ps            63.1 to 68.7 ps
fast (FF)   base    147.2 to 228.7 ps            51.4 to 56.1 ps
slow (SS)   final   214.0 to 343.5 ps            108.6 to 116.1 ps
typical     final   160.8 to 260.4 ps            80.5 to 86.9 ps
fast (FF)   final   129.8 to 214.2 ps            64.6 to 70.4 ps
=========== ======= ============================ ============================

The final's ``clk_reg`` tree is up to 25 ps longer than the base's, and its
``clk_core`` tree reaches its earliest sink up to 17 ps sooner and its
latest up to 23 ps sooner, so a chip that swaps the revisions balances its
clock tree again to the final's views.

The models leave out the timing exceptions that end on a clock (the bounds
on the crossings between the two clocks). That affects only arcs between the
two clocks and can only make the model tighter. ``make check-model``
compared the slow and fast views of both modes with the block's own timing
at its ports: every arc lies within 2 ps on the optimistic side. The
largest pessimistic difference is +16.59 ps, on the base's ``reg_addr[12]``
setup in the slow shift view, over the check's bound of 15 ps, so the
check failed on that view (``runs/release_1_4.rst``, section Timing-model
check); the view asks that much more setup than the block needs, against a
4,500 ps budget. The final's largest is +14.60 ps, on ``reg_we`` hold at the
slow corner. Flat timing of a chip with these views has not been run.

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
0x0050, their fields and the outcome of every start. A start is taken only
while CTRL.enable is 1. Software runs a flush as follows:

#. Read FLUSH_CTRL and wait until busy (bit 1) reads 0. A walk that waits
   for an L2 answer or a host grant keeps busy at 1 while CTRL.enable is 0.
#. Write the first and the last line address of the range into the base and
   limit registers. Both are inclusive and are compared with whole 44-bit
   line addresses, in which bits [3:0] hold this gateway's ID.
#. Write 1 to the start bit. With CTRL.enable at 1 this starts the walk,
   sets busy and clears STATUS[2] and the refused bit (bit 2). With enable
   at 0 the start is refused. It starts nothing, sets refused and leaves
   busy and STATUS[2] as they were.
#. Poll FLUSH_CTRL until busy reads 0, then read refused and STATUS[2].
   Refused 1 means that nothing was flushed because enable was 0. Software
   that cleared enable itself sets it again and runs the flush again.
   Otherwise a core reset came after bring-up, and software brings the
   gateway up as under Registers before it runs the flush again. With
   refused 0, STATUS[2] at 1 means that every set of every
   bank has been walked and every line the walk sent back has left the
   block, WriteBack and data included. STATUS[2] at 0 means that a core
   reset came after the start, and the flush is run again after bring-up.

Software does not poll STATUS[2] alone, because a refused start leaves it as
it was. The flush removes the lines that the tags hold in the range when the
walk reaches their set. A line that an upgrade acquires behind the walk
stays, so software that needs the range empty keeps the L2 from upgrading
lines in the range until STATUS[2] is set. A core reset ends a running
flush, with STATUS[2] at 0. In the base revision the flush registers and
STATUS[2] read 0 and a start does nothing, so the procedure is for the final
revision only (see Revisions).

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
lengths are those of the chain lists that the placement stage wrote for the
routed databases of the release 1.4 run, the spare flops included:

====== =========================== ============ ====== ==============
Level  Chains                      Clock        Flops  Output
====== =========================== ============ ====== ==============
base   0-5, 8-14                   ``clk_core`` 846    as shifted in
base   6                           ``clk_core`` 847    inverted
base   7                           ``clk_core`` 844    as shifted in
base   15                          ``clk_reg``  69     inverted
final  0-2, 4-10, 12-14            ``clk_core`` 868    as shifted in
final  3, 11                       ``clk_core`` 869    inverted
final  15                          ``clk_reg``  93     inverted
====== =========================== ============ ====== ==============

Every scan flop drives the chain from its inverting output, so a chain of odd
length returns its input inverted.

Scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode``
high, and the scan ports have 2,500 ps outside the block each way, counted
from the same reference arrivals as in functional mode. In functional mode
``scan_en`` and ``test_mode`` are held low. No logic reads ``test_mode``,
because every reset is synchronous and the clock gates take their test enable
from ``scan_en``. The pin stays for the chip's test controller. The
shift-mode constraints are ``shift.sdc`` among the views; in it the
functional ports keep their functional budgets, 500 ps in and 560 ps out
on the ``lnk_`` ports and 680 ps and 625 ps on the ``l2_`` ports (release
1.3's ``shift.sdc`` gave the ``lnk_`` ports the ``l2_`` budgets). Shift through all
16 chains is checked by simulation of the placed netlist (``make scan-sim``).

Spare cells
===========

Both revisions carry spare cells for a metal-only fix (plan, section Spare
cells). Each group holds a NAND2, NOR2, AND2, OR2, two inverters, an AOI21,
an OAI21, an XOR2, an AO22, a BUFx2, an HB1 delay cell and one SDFHx1 scan
flop, all RVT, with one TIELO that ties every gate input and the flop's data
input low. Gate outputs are open. The spare flops are clocked by
``clk_core`` and sit in the scan chains like other flops, so a chain's length
includes them. Every ``clk_core`` register lies within 15 um of a group's
centre (13.84 um at the farthest at the base, 14.19 um at the final). The
groups are named ``spare_gNN`` and their cells ``spare_gNN_<type>_<n>``.

=========================================== ====== ======
Region                                      Base   Final
=========================================== ====== ======
south band (below the macro row)            25     23
north band (above the macro row)            25     25
macro row, west of T0                       4      4
macro row, between facing tag pairs (T0-T1,  8      8
T2-T3, T4-T5, T6-T7)
macro row, between T3 and T4 (centre)       13     12
macro row, between T7 and B0 (response)     3      3
macro row, between B0 and B1 (channel)      3      3
total groups                                81     78
spare cells (14 a group)                    1,134  1,092
=========================================== ====== ======

The table counts the groups of the routed databases of the release 1.4 run
by region, from the table that ``make check-spares-final`` writes
(``build/LEVEL/spares_final.tsv``, one line a group with its centre). The
grid and fill-in groups follow each level's placement, so the counts differ
from release 1.3's (78 and 81).

Power
=====

At the ``workload`` run's activity the base revision draws 74.4 mW and the
final 74.1 mW at the typical corner, of which 57 mW is in the SRAMs
(clean-checkout run of release 1.4, ``runs/release_1_4.rst``; release 1.3
drew 73.8 and 74.9 mW). The spare flops' clock pins draw about 80 uW of
it. These figures are estimates, because the SRAM power comes from their
typical-only Liberty and a fixed macro power in the sign-off configuration.

The block's VDD and VSS pins are the M9 straps of its M8 and M9 mesh. The
block's share of the static IR drop is 2% per rail (14 mV at 0.7 V), measured
from its own M9 pins, and the chip grid's drop to those pins adds to it and
must be budgeted separately. The clean-checkout run of release 1.4 measured
1.59% (VDD) and 1.17% (VSS) at the base and 1.66% and 1.62% at the final.
The rails in the pin bands over the buffer pair are fed by via stacks on
alternate strap columns, every 21.6 um along each rail. Like the power,
these drops are estimates.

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
                    functional mode, and ``kudu_sgw_slow_shift.lib``,
                    ``_fast_shift.lib`` and ``_typical_shift.lib``, scan shift
                    (see Timing views)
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

The hand-off run is the ``make handoff``, ``make handoff-bad``, ``make
check-model`` and ``make check-model-bad`` steps of the release 1.4 run,
``make signoff`` on a clean clone at the release commit
(``runs/release_1_4.rst``), for both levels from their routed databases.
The netlists hold the spare cells, and each level's LEF pins and pin order
are those of releases 1.2 and 1.3. It
built every view above, read the LEF and the three functional Liberty views
back, and passed the view check at both levels. The final's 1,182 LEF pins
and 1,245 pin-order entries equal the base's, pin for pin. Each spoiled view
set of ``make handoff-bad`` failed exactly the checks its case lists, and the
level comparison passed on a copy of the views and failed on a copy with one
pin moved and on a missing level. The model check passed its four cases at
the final and three of four at the base, where the slow shift view failed
on the pessimistic side (Timing views), and failed, as it must, on the
spoiled model at both.

========================================= ======================== ======================
Item                                      Base                     Final
========================================= ======================== ======================
full sign-off run (clean checkout,        SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
release commit)
release run (``signoff run --release``)   SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
hand-off views, read-back and view check  pass                     pass
level comparison with the base            pass                     pass
timing models against the block's ports   fail, +16.59 ps largest  pass, +14.60 ps largest
upgrade rate at round trips 8 to 20       measured (above)         measured (above)
power and IR drop                         estimates                estimates
flat chip timing with these views         not run                  not run
========================================= ======================== ======================

Figures that rest on the SRAMs' typical-only views are estimates: the power,
the IR drop, the SRAM paths' slack and the SRAM arcs of the Liberty views.
