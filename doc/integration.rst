============================
Kudu-SGW integration notes
============================

Kudu-SGW is one flat hard block, placed 16 times on the chip, each instance
between the coherent link layer and two L2 slices. These notes give what the
chip needs to place, connect, time and power it. The ports and their rules are
in the interface specification, and the structure in the block plan.

Outline and pins
================

The block is a 4:1 strip of about 320 x 80 um of core. The outline, the pin
positions, the macro placement and the power grid are the same in both
revisions.

=========== ===================================================== ======
Edge        Neighbour and ports                                   Pins
=========== ===================================================== ======
north       link layer, abutting: ``lnk_`` ports                  530
south       L2 fabric through the crossbar: ``l2_`` ports         529
west        clocks, resets, register port, scan and ``test_mode`` 121
east        none                                                  0
=========== ===================================================== ======

Signal pins are on M4 to M7, and the block routes signals on M1 to M7 only.
M8 and M9 carry power. The LEF view gives every pin's exact position.

Clocks and resets
=================

=============== ============ ====================================================
Pin             Frequency    Notes
=============== ============ ====================================================
``clk_core``    800 MHz      core clock, west edge at mid-height
``clk_reg``     100 MHz      register-port clock, no phase relation to clk_core
=============== ============ ====================================================

The two clocks are asynchronous, and the block synchronizes every crossing
itself. The port budgets below are counted from the mean clock arrival at the
block's registers, so the chip's tree must balance the ``clk_core`` pin
against the insertion delay in the block's Liberty view. In scan shift both
clocks run at 100 MHz with ``scan_en`` high. In functional mode ``scan_en``
and ``test_mode`` are held low.

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
released at any time, because each is synchronized inside the block. A reset
takes effect at the second edge of its clock after the pin falls, and a
transfer taken up to that edge is lost with the rest of the block's state.
Either reset may be applied alone, with the clocks running:

* At power-up both resets are asserted together, and ``rst_reg_n`` is held low
  for at least three ``clk_reg`` edges.
* A core reset is held for at least 4 ``clk_core`` cycles. It sets the sticky
  core-reset bit that software reads only if it lasts at least 20 ns plus two
  ``clk_core`` cycles, long enough to pass the synchronizer in ``clk_reg``.

A core reset of one gateway is a reset of its part of the coherent domain, and
it requires of the neighbours, at the same time:

* The link layer resets its channel state toward this gateway. It takes back
  the gateway's snoop credits, drops snoops and grants in flight to it, and its
  host directory treats the gateway as holding no line.
* Both L2 slices drop their open upgrades to this gateway and the host lines of
  this gateway's range, and send nothing for work from before the reset.
* Software waits for the tag clear, writes the gateway ID and sets the enable
  bit. The gateway takes no transfer and returns no credit until then.

Link layer and L2
=================

The block's coherence rules rely on its neighbours. The interface
specification states each rule exactly, and the protocol models fail without
them.

The link layer, with the host's home agent behind it, must:

* take the block's ``lnk_req``, ``lnk_rsp`` and ``lnk_dat`` transfers for one
  line in the order in which they left the block's pins, across the three
  channels, so that a WriteBack and its data reach the home before a later
  response or acquire of that line;
* keep taking ``lnk_req`` while it waits for a snoop response, because the
  response can wait for a WriteBack. The home never needs to hold ``lnk_req``,
  and it may grant other lines while its snoop to a line is open;
* answer every acquire with one grant, and accept I as the response to a snoop
  of a line that it gave to the block;
* pair each response or WriteBack with data to the line on ``lnk_dat`` that
  carries its buffer line, in order for each buffer line.

Both L2 slices must apply ``l2_gnt`` and ``l2_snp`` in the order in which they
were transferred, answer every ``l2_snp`` without waiting for their own open
upgrade of the line, and keep a dirty line until a snoop or a
back-invalidation takes its data.

Two delays in the neighbours set the block's throughput. One snoop a cycle
needs the link layer to turn a credit pulse into a new snoop within 10 cycles,
because 16 credits cover a 16-cycle loop and the block's own part of it is 6
cycles.
One upgrade a cycle needs a short host grant round trip, from the ``lnk_req``
transfer to the ``lnk_gnt`` transfer, because each upgrade-table entry is held
for about 13 cycles plus that round trip. The block is specified for one
upgrade a cycle with a host that grants within 2 cycles, and the block plan
gives the rate at longer round trips.

Port budgets
============

The block assumes these delays outside it, at the slow corner with a 1,250 ps
period, and keeps a register at every pin except its ready inputs.

=========================== ================ ================
Ports                       Input, outside   Output, outside
=========================== ================ ================
``lnk_``                    500 ps           560 ps
``l2_``                     680 ps           625 ps
``reg_`` (on 10 ns)         4.5 ns           4.5 ns
=========================== ================ ================

Every port is driven as if by BUFx2_ASAP7_75t_R and loaded with 5 fF.
The ready inputs (``lnk_rsp_ready``, ``lnk_req_ready``, ``lnk_dat_ready``,
``l2_snp_ready``, ``l2_gnt_ready``) drive output-stage load enables inside the
block, so a neighbour may drive them from logic as long as it meets the input
delay.

Power
=====

The block's VDD and VSS pins are the M9 stripes of its M8 and M9 mesh. Static IR
drop inside the block is held within 2% per rail from those pins, so the chip
grid's own drop to the pins is budgeted separately and adds to it. The check
takes 3 mW per tag SRAM and 5 mW per buffer SRAM (34 mW of macro power in
all).

Hand-off views
==============

``make handoff`` builds these views from the routed database into
``build/kudu_sgw_base/handoff/`` and reads the abstract and the timing models
back against the pin order:

=================== =============================================================
View                Contents
=================== =============================================================
GDS                 ``kudu_sgw.gds``, standard cells merged; the SRAMs are in it
                    as their LEF outlines and pins, since the kit ships no layout
                    for them
LEF                 ``kudu_sgw.lef``, outline, pins on M4 and M5, supply pins on
                    M9, M1 to M7 closed over the outline, M8 and M9 closed over
                    the straps
Liberty             ``kudu_sgw_slow.lib``, ``_typical.lib``, ``_fast.lib``, the
                    functional mode, each written in a session of its own from an
                    SDC without the driving cell; they carry the block's 5%
                    derates
netlist             ``kudu_sgw.v``, the routed netlist with the scan chains
SPEF                ``kudu_sgw_slow.spef`` and the other corners (ASAP7 has one
                    set of extraction rules, so the wires are the same)
SDC                 ``func.sdc`` and ``shift.sdc``; they source the sign-off
                    command's helper ``/opt/signoff/sdc.tcl``
pin order           ``pin_order.txt``, each pin with direction, edge, layer and
                    centre
=================== =============================================================

The sign-off results of each level go with the views. The build has these
targets, with outputs under ``build/kudu_sgw_base/``:

=================== ==========================================================
Target              Output
=================== ==========================================================
``make synth``      synthesized netlist ``synth/kudu_sgw.v``
``make place``      placed design ``5_place.def``, scan chains stitched
``make final``      ``final.def``, ``final.v``, and ``make gds`` ``final.gds``
``make handoff``    the views above
``make ci``         the checks run on every landing, including the floorplan
                    check
``make model``      the protocol models and their variants (outside CI)
``make sim TEST=x`` one testbench run
``make signoff``    the whole flow, the project's own checks, the views and the
                    sign-off command
=================== ==========================================================

``LEVEL`` selects the level and defaults to ``kudu_sgw_base``.

Revisions
=========

Two revisions are delivered from one top module, ``kudu_sgw``.

* The base revision (``kudu_sgw_base``) has no range flush. The FLUSH
  registers read 0 and STATUS[2] is 0.
* The final revision (``kudu_sgw_final``) adds range flush, started through the
  FLUSH registers, and reports completion in STATUS[2]. It has about 8% more
  logic, is planned at about 54% utilization in the base outline, and keeps every pin
  at its base position, the macro placement and the power grid.

The two revisions can be swapped on the chip without a change to the floorplan
or the routing around the block.
