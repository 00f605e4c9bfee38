=====================
Kudu-SGW block plan
=====================

Kudu-SGW is the snoop gateway between the GPU's coherent link and two L2
slices. The host is home for every line that the L2 caches over the link. The
gateway keeps an inclusive record of the host lines held by its two slices, so
a host snoop to a line that the L2 does not hold is answered at the gateway and
never reaches the L2. The chip has 16 gateways, which together cover 4 MB of
host lines.

The block is one flat level in ASAP7 at 800 MHz, taken from RTL to GDS. It is
delivered in two revisions from one top module, ``kudu_sgw``:

* the base revision (level ``kudu_sgw_base``), without range flush, and
* the final revision (level ``kudu_sgw_final``), which adds range flush in the
  same outline, with the same pins, macro placement and power grid.

A revision package (``kudu_rev``, with ``RANGE_FLUSH`` 0 or 1) selects the
revision. The base netlist must stay equivalent to the base RTL when the final
logic is added. The ports, messages, registers and ordering rules are specified
in the interface specification. This document covers the structure, timing and
physical plan.

Units
=====

The gateway has these units:

* Snoop ingress (``snp_ingress``) holds host snoops in a 16-entry flop queue,
  computes the bank hash and has a bypass for an empty queue.
* Ownership tags (``tag_bank``, eight of them) each hold one 256 x 64 SRAM, an
  arbiter, the compare logic and a two-entry queue of owed writes.
* The upgrade table (``upg_table``) holds ``UPG_DEPTH`` in-flight device
  upgrades in flops and compares them against every snoop.
* The snoop tracker (``snp_tracker``) has 24 entries for host snoops, one for
  each response slot, and 8 for internal invalidations, one for each bank, so
  internal work never blocks a host snoop.
* The response builder (``rsp_builder``) collects each bank's result into the
  snoop's response slot and sends the oldest ready response.
* Dirty forwarding (``dirty_buffer``) passes L2 snoop data to the link through
  a 64-line buffer of two 64 x 256 SRAMs.
* The channel ports (``lnk_port``, ``l2_port``) hold the pin registers, the
  output skid buffers and the snoop credit counter.
* The register port (``reg_port`` on ``clk_reg``, ``reg_file`` on
  ``clk_core``) carries a request/acknowledge handshake across the clock
  boundary.
* Range flush (``flush_walker``) exists in the final revision only.

SRAMs, clock gates and synchronizers sit behind the wrappers in ``rtl/cells/``
(``tag_ram``, ``buf_ram``, ``clock_gate``, ``sync_2ff``). The SRAM simulation
models are our own and power up unknown.

Tags
====

A line address is 44 bits (PA[49:6]). Bits [3:0] select the gateway and are
not stored, because the gateway ID register restores them when an address is
rebuilt for a writeback. The bank is bits [6:4] XORed with a fold of the tag
(interface, Messages), so that strided addresses spread over the banks and bits [6:4] can be rebuilt
from the bank and the tag. Bits [14:7] select one of 256 sets and bits [43:15]
are the 29-bit tag.

A 64-bit SRAM row holds the two ways of a set. Each 32-bit entry holds the tag,
a 2-bit state (I, S, E, M) and an even parity bit, so an all-zero row is two
invalid entries with good parity. Eight banks of 256 sets of two ways hold
4,096 lines.

The SRAM has no write mask. Every tag write is therefore a read, merge and write
of the whole row inside the bank, under a set interlock, and the grant's update
is done this way too (DR-1 in the design review).

Tag pipeline
============

A snoop that misses the tags is answered within 8 core cycles, counted from the
edge that samples ``lnk_snp_valid`` (e0) to the edge at which the host samples
``lnk_rsp_valid``. We use seven edges and keep one spare.

===== ========================================================== =========================
Edge  Work done by the edge                                      Where
===== ========================================================== =========================
e0    ``lnk_snp`` pin register, credit check                     north band, ``lnk_snp`` pins
e1    queue head register or bypass, bank hash done              snoop ingress
e2    conflict check done, snoop leaves into the bank's input    along the strip
e3    arbiter grant, SRAM samples the address                    bank
e4    row read, parity, two-way compare, decision registered     bank
e5    result in its response slot                                response builder
e6    ``lnk_rsp`` pin register                                   north band, ``lnk_rsp`` pins
===== ========================================================== =========================

The bank's snoop input holds two snoops, so a snoop can leave the queue while
the one before it waits in the arbiter. The host samples the response at e7, so
the miss latency is 7 cycles against a bound of 8. The spare edge may be used
once for a wire stage on the longest crossing (e2 or e5), and the run record
must say so.

Each bank serves four requesters in fixed priority: snoop lookup, grant
update, upgrade lookup and, in the final revision, the flush walk. An upgrade
that has been passed over 8 times takes the next slot. Owed writes go in a cycle
without a lookup, or ahead of lookups when the owed queue is full. A lookup to a
set with a read in flight or an owed write pending stalls in the arbiter. These
are the only stalls and bypasses in the tag path. Once a grant update has
read its row, every later lookup of that set waits for its write. The snoop
bus, two upgrade buses and two grant-update buses are separate, so up to five
banks can start work in one cycle. A bank's upgrade input holds two lookups,
which are always of different sets.

Each bank keeps its result in its own holding register, which is written into
the snoop's response slot by index. A merge of bank results by OR would mix two
snoops that finish together (DR-4).

Throughput
==========

The gateway sustains one snoop lookup and one upgrade per cycle to different
banks, and forwards 12.8 GB/s of dirty data. One snoop lookup and one upgrade
a cycle hold when no lookup meets an earlier lookup of its set in the set
interlock or in the head snoop's wait. Each such meeting costs a snoop slot
that is not made up at one snoop a cycle, and at random addresses the rate is
about 0.995 snoops a cycle. The ``workload`` run meets the condition with its
addresses: a snoop goes to a bank other than that of the upgrade offered in
its cycle and to a set with no live upgrade and none ended in the last 16
cycles, most snoops are misses to new lines, and an upgrade goes to a set with
a free way and no snoop in the last 24 cycles.

At 800 MHz, 12.8 GB/s is 16 bytes a cycle, which is one 64-byte line every 4
cycles. A line is two 256-bit beats, so ``l2_dat`` and ``lnk_dat`` each carry
half a beat a cycle. Each buffer SRAM holds one beat of every line, so it sees
one write and one read every 4 cycles, or half an access a cycle. Writes win a
conflict, and a waiting read costs one cycle.

The tag banks see these accesses per cycle at full load:

================================= ==============
Access                             Per cycle
================================= ==============
snoop lookup (read)                1
upgrade lookup (read)              1
grant update (read and write)      2
owed write after a dirty snoop     0.25
total over eight banks             4.25
================================= ==============

That is 0.53 accesses per bank per cycle, about 0.55 with the occasional victim
write, which leaves room for the set stalls. DR-5 records how the first plan
needed 1.25 tag writes a cycle on a shared bus.

One upgrade a cycle also needs enough table entries for the time each upgrade
is held. Without contention, ``l2_req`` to ``lnk_req`` takes 8 cycles at the
pins and ``lnk_gnt`` to ``l2_gnt`` 3. The ``l2_gnt`` leaves once the grant is
taken, and the tag write follows under the set interlock. The entry is freed at
the second edge after the ``l2_gnt`` transfer, or later if its bank has not yet
read the row for its tag update. Counting the cycle in the ``l2_req`` pin
register, an entry is held for about 13 cycles plus the host's grant round trip
RTT, from the ``lnk_req`` transfer to the ``lnk_gnt`` transfer.
``l2_req_ready`` is set a cycle ahead and keeps about one entry back, so the
upgrade rate is

   rate = min(1, (UPG_DEPTH - 1) / (13 + RTT)) upgrades a cycle

and one upgrade a cycle needs RTT to be at most UPG_DEPTH - 14 cycles. The
formula uses the entry time without contention. Lookups that wait for their
bank or set lengthen some entries, so the ``workload`` run is the check, with
the host that the interface gives in section Upgrades. Rates at longer round
trips are listed under Size and table depth.

Upgrades that need a victim are limited by the back-invalidation as well. Each
bank has one internal tracker entry, and one lookup of a bank at a time holds
the right to it. Lookups without that right still go ahead and are decided as
usual when they find their line or a free way. One that needs a victim is put
back to wait, with no change to the tags, and is issued again when the entry is
free (DR-18). A bank therefore takes one victim per back-invalidation, which
lasts from the lookup to the L2's answer and, for a dirty victim, until the
WriteBack and its data have left at the pins. With every upgrade needing a
victim and the upgrades spread over the eight banks, one a cycle needs that
time to stay within 8 cycles.

Credit loop
===========

The host sends a snoop only with a credit and holds 16 at most. A snoop sampled
at e0 leaves the queue at e2 at the earliest. Its credit is counted as owed at
e3 and returned by the ``lnk_snp_credit`` pin register at e4. The host samples
the pulse at e5 and can send again at e6, so the loop inside the gateway is 6
cycles. Sixteen credits cover that loop and up to 10 cycles of the link
layer's own latency at one snoop a cycle. A snoop held at the queue head keeps
its credit, so a stalled head fills the queue and stops the host.

Upgrades
========

An upgrade from ``l2_req`` is allocated into the table in the cycle after its
pin register. In that cycle its line is compared against every table entry,
every tracker entry, the snoop leaving the queue head and a victim chosen in
its set in the same cycle, and the entry is written with the result. A snoop
holds its host tracker entry from the edge at which it leaves the queue, so
the tracker compare also covers the snoops in the tag pipeline. Conversely the
snoop at the queue head is compared against every table entry, every tracker
entry and the upgrade being allocated. The compare, the retry decision and the
table write share one cycle, because a snoop and an upgrade to one line in
adjacent cycles must see each other. This is the path that cannot be
pipelined (see Budgets).

Lines are compared by bank, set and the low 8 bits of the tag (19 bits), not
by the whole 40-bit line without its gateway bits. Lines that agree in those
bits are treated as one line, so an alias can only add a wait or a Retry and
never gives a wrong answer. Full compares would cost about 4,300 more cells.

The table records the set and the way reserved for each upgrade, and victim
choice skips reserved ways. An upgrade whose set has both ways reserved is
retried, and so is one that finds its line in a way that another upgrade
holds. A lost upgrade holds no way. A chosen victim is compared against the
table as a leaving snoop is, and marks lost every upgrade of its line that has
no grant yet, aliases included, apart from the upgrade that chose it (DR-15).

Lookups leave the table through two issue registers, up to two a cycle: the
first serves the west banks (0 to 3) and the second the east banks (4 to 7),
each to a bank whose upgrade input has room. The two selections run side by
side and never name one bank, so the second adds no depth to the first or to
the conflict check. Grant
updates leave on two buses split the same way. Every waiting entry is tried in each cycle, so an
eligible entry goes ahead of older ones that are blocked (DR-20). Two lookups
of one set are never in flight together. A lookup is put back to wait while a
tracker entry holds a line of its set, so a victim is never a line that is
still waiting on the L2. The head snoop waits while a lookup of its set is in
either issue register or in its bank, so a snoop to that set never leaves in the
cycle a lookup starts (DR-19), and an RTL assertion checks this. Upgrade IDs on
the link carry a generation bit, so a grant for an entry that has been freed
and reused is recognized as stale.

Range flush
===========

In the final revision software writes a base and a limit line address and
starts a walk, and the gateway back-invalidates every tracked line in range
and then sets a done bit. The interface specification gives the registers,
the walk and its outcomes in section Range flush. We build the walk on the
victim path, so it adds no port, message, tracker entry or buffer line.

A start is taken only while CTRL.enable is 1. The L2's answers are taken
only while the inputs are enabled, so a walk started with enable 0 that hit
a line could not end until software set enable. Its hit held the bank's
internal tracker entry meanwhile, and software had no sign that the start
had done nothing useful. A start with enable 0 and no walk running is
therefore refused. It leaves busy and done as they are and sets a read-only
refused bit in FLUSH_CTRL, which the next start that is taken and a core
reset clear.

* The walker (``flush_walker``) holds the base, limit and gateway ID copied
  at the start, the set index, a walk state per bank, busy, done and
  refused. It raises the registered walk request of each bank that has not
  finished the current set and is eligible, and moves to the next set index
  when all eight banks have finished. It sits next to the upgrade table and
  the queue head's wait logic, which form the head snoop's wait and the
  reserved ways of the walked set. Base, limit and gateway ID run along the
  strip to the banks and do not change during a walk.
* The start decision is in the walker. The register file registers a write
  of 1 to FLUSH_CTRL[0] as the start pulse, as in release 1.3, and the
  walker decides it at the next edge. A new walker input (``enable``) takes
  the CTRL[0] register (``ctrl_enable``) straight from the register file.
  The walker takes a start pulse that finds busy 0 and enable 1, and
  refuses one that finds busy 0 and enable 0. Busy, the set sequence, the
  bank states and the clock gate of the range copy use the taken start
  only, so a refused start copies and walks nothing.
* The refused register is in the walker. The core reset and a taken start
  clear it, a refused start sets it, and it holds otherwise. It reaches the
  register file as ``flush_refused`` and is bit 2 of FLUSH_CTRL in the read
  mux, beside busy. This adds one flop and a few gates.
* The new connections exist only inside the ``RANGE_FLUSH`` generate of the
  top module and of the register file. In the base, ``flush_refused`` is
  tied to 0 with busy and done, and the flush addresses read 0 as before, so
  the base netlist stays equal to that of the release it follows (release
  1.4, whose base carries the upgrade table's Retry-window mend). An
  equivalence check of the new base netlist against that release's base
  netlist shows it.
* Each tag bank gets a fourth arbiter input below the upgrade lookup, with
  its own 4-bit age count. Passed over 8 times, the walk goes ahead of
  upgrade lookups only, behind a forced upgrade, so snoop lookups and grant
  updates keep their priority over the walk. Grant updates keep it because
  a table entry is freed only after its update has been read, so a walk that
  took their few free slots in a bank busy with snoops would keep entries in
  the table and lower ``l2_req_ready``.
* In the read stage the bank compares both ways with base and limit over the
  whole line, rebuilt from tag, set, bank and gateway ID, drops reserved ways
  and picks way 0 first. The hit way is written as I through the owed-write
  queue, and the decision register carries the line, its E or M state and
  whether the set is finished. A set is finished only with no valid way in
  range and no way reserved, valid or not.
* The table also gives, per bank, whether an upgrade of the walked set waits
  for its lookup. The walker finishes a set only when none does. After a
  lookup that hit nothing and did not finish the set, the walker keeps the
  bank's reserved-way and waiting bits of that moment and raises no request
  until each of them has been low for a cycle, so the bank does not poll a
  set that an upgrade holds and leaves the internal entry to upgrades
  meanwhile.
* A walk hit loads the bank's internal tracker entry through the victim's
  fields of the decision register, so the tracker needs no new port. The
  right to that entry is decided in the table's issue check. The walker
  claims it in the cycle its request becomes eligible, through the raised
  request and the lookup, until the edge at which a hit loads the entry. The
  check gives an upgrade the right only in a cycle without a claim, so the
  walk wins a tie, and an upgrade put back for want of the right cannot
  hold the walk off. The walker's eligibility needs the entry free and no
  upgrade holding the right, both decoded from registers, so the claim and
  the issue check form no loop.
* A walk hit enters the conflict check through the bank's victim key, which
  already reaches the table entries of its bank. A bank records one decision
  a cycle, so a walk hit never meets a victim of the same bank, and the check
  gains an OR into its victim-valid term and no compare. The check leaves out
  the upgrade whose lookup decision is recorded in that cycle, and a walk
  decision is no upgrade's, so a walk hit marks every upgrade of its line
  without a grant lost, a put-back alias included. The tracker's set
  compare, applied to the walk set index for every bank, keeps the walk off
  sets that a tracker entry holds.

The boundaries of the decision follow from these registers, and the
interface specification states them in section Flush start decision. A
write that the core does at edge E is decided at E+1 from busy and
``ctrl_enable`` as they are between the two edges. A walk whose busy falls
at E+1 therefore ignores the start and sets done, and a core reset that
clears the walker at E+1 discards the start. A write held across a core
reset is done with CTRL at 0 and is refused.

A walk that waits for an L2 answer or a host grant while enable is 0 keeps
busy at 1 until software sets enable, and a start decided meanwhile is
ignored and not refused. We keep this on purpose. Clearing enable pauses
every piece of work that the gateway has taken, and setting it again
resumes it. Ending the walk at a disable instead would have to give up a
BackInvalidate whose L2 answer is still to come. The procedure in the
interface specification tells software that busy can stay 1 while enable
is 0.

The change alters some testbench expectations of ``flush_core_reset`` in the
``flush_reset`` run:

* The start write offered during the second core reset and done in the
  first cycle after it still returns 0, but the start is refused, so
  FLUSH_CTRL reads 0x4 instead of busy.
* The case no longer waits for done after that start, and expects STATUS
  to read 0x1 (tag clear done, flush done 0) once the tag clear is done.
* The reference model is told of no walk for that start, and no ``l2_snp``
  is sent, as before.
* After the bring-up that follows, a start is taken, and FLUSH_CTRL reads
  0x2 with refused 0.

The other flush cases start their walks with enable set, and the register
map case writes FLUSH_CTRL with bit 0 clear, so their expectations stay. The
design review lists the cases that the change adds, in section Review of the
refused flush start.

An idle gateway walks a set index in 5 cycles (grant, read, decision and the
walker's step), so an empty walk takes 1,281 cycles (1.6 us) from the
decision of its start to done.
Hits add their BackInvalidate round trips, one at a time per bank, and a set
can wait for an upgrade that holds an in-range way until the host grants it.

The age count closes DR-21 in the design review. We keep one internal entry
per bank. Upgrade lookups, which the table could supply without end, cannot
starve the walk: after 8 passes the walk goes ahead of them, and it wins
the internal entry's right. Only snoops and grant updates go ahead of it,
as the requirements ask for snoops. Grant updates of a bank are limited by
its upgrade lookups, so a bank without a snoop in every cycle takes the walk
within a few slots. A bank saturated by snoops delays done.

The snoop miss path keeps its 7 edges and its spare edge. The walk request is
a register at the arbiter, and the snoop grant has no walk term. The arbiter
does not look at the head snoop. Instead the head snoop waits from the edge
at which the walk request of its bank and set is raised, and the request
falls at the next edge unless the lookup was taken then. That wait compares
the head set with the walk set index and selects the bank's request and
in-flight bit, beside the table, in parallel with the table compare
at e2. The conflict check stays in one cycle, because the walk adds no key
to fan out.

We estimate the added logic in synthesized cells as follows:

================================================ ========
Part                                             Cells
================================================ ========
walker, range copy and status                    500
range compare, 8 banks x 2 ways x 2 compares     2,000
walk input, age count and hit select, 8 banks    450
reserved ways of the walked set, head wait       350
tracker set compare on the walk set              200
total                                            3,500
================================================ ========

At the placement factor of 1.10 that is about 3,900 placed cells, 8% over the
base's planned 48,000, which brings the final revision to its planned 52,000.

Clocks and resets
=================

================= ========= ============================================
Clock             Period    Use
================= ========= ============================================
``clk_core``      1.25 ns   everything except the register-port logic
``clk_reg``       10 ns     register-port logic at the west end
================= ========= ============================================

The clocks are asynchronous. The only crossings are the register handshake
(request level into the core, acknowledge level back), the core reset status
into ``clk_reg`` and ``rst_reg_n`` into the core, each through a two-flop
synchronizer, with address and data held stable while the request is high.

``clk_core`` enters on the west edge at mid-height. The tree builder builds it
from that pin, with the clock wire's RC set for M5 and a double-width,
double-space rule on the root and trunk. Clock gates are nodes of the tree with
their own buffers below (DR-13). The SRAM clock pins are taken off before the
tree and hung back about 100 ps earlier than the register mean, which covers
the macros' 50 ps hold requirement. Their input paths keep at least 80 ps of
setup slack at 60 ps, so the extra lead costs no setup and saves about 400
hold cells (``runs/area_1_2.rst``).

Both resets are active low and asynchronous at the pin. Each is synchronized by
two flops in its own domain and then used as a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The synchronized reset is
asserted at the second edge after the pin falls, and the readies are low while
it is asserted, so no port takes a transfer at the edge at which the core's
registers clear. After a core reset a clear
sequencer writes zero rows to all 256 sets of the eight banks in parallel, in
256 cycles (DR-6). Every ready and credit stays low until the clear is done and
software has written the gateway ID and set the enable bit (DR-7).

At power-up both resets are asserted together. The core ignores the register
request while ``rst_reg_n``, seen through its synchronizer in ``clk_core``, is
low, because the request flops of a register domain that has not been reset
are unknown and would reach the parity injection. The reset behaviour seen at
the ports, with the minimum reset lengths, is specified in the interface
specification.

Test
====

The design has full scan in 16 chains and clock gating throughout:

* Every register group wider than about 8 bits with a load enable is clocked
  through the ``clock_gate`` wrapper (ICGx1), whose test enable is ``scan_en``.
* The domain's synchronized reset is ORed into each gate's enable, so gated
  registers see the reset (DR-9).
* Plain flops are swapped for their scan twins after the floorplan, and the
  chains are stitched by location after the first global placement.
* Chains do not cross clock domains, so the ``clk_reg`` registers form one chain
  of their own. No chain ends on the first stage of a synchronizer.
* Scan shift runs both clocks at 100 MHz. With the base's 13,086 flops at
  depth 32, each of the 15 core chains holds about 870 flops.
* The RTL assertions are held off while the raw reset pin of their domain is
  low or its synchronized reset is asserted, because registers that the reset
  has not reached yet hold unknown values.

Floorplan
=========

The block is a 4:1 strip between two neighbours. The link layer abuts the north
long edge and the L2 fabric lies to the south, with the crossbar across the die.
The register port, clocks and scan enter on the west short edge.

Core size
---------

Utilization is the standard-cell area (tap cells included, fill and decap
excluded) over the core area less the macros and their halos. We start at 50%
so that the final revision, with about 8% more logic, lands near 54% in the
same outline.

The cell area was first estimated from the planned size. About 9,800 scan
flops at 0.36 um2 (SDFHx1, 1.35 x 0.27 um) take 3,570 um2, and the other
38,000 cells of the base at an average of about 0.09 um2 take 3,440 um2, so
the cells would need about 7,000 um2, and a 4:1 core of about 320 x 80 um
(25,600 um2) would start the base at 49%. The outline first frozen at RTL
freeze (die 347.868 x 88.830 um, core 345.708 x 86.67 um) followed the
netlist of that time, 57,752 synthesized cells. The RTL then grew for the
upgrade rate (a second issue slot) and the snoop rate (24 host tracker
entries) to 67,038 synthesized cells, and that core started the base at
56.5% and the final at about 60%.

The outline is sized from the base netlist as built, by the floorplan
stage's formula (``flow/2_floorplan.tcl``, run once with
``core_width_frozen 0``), and frozen at its result. Release 1.1 sized it
from 67,038 synthesized cells. Release 1.2 sized it again from the netlist of
the area recovery (``runs/area_1_2.rst``), 65,194 cells:

==================================================== ============
Item                                                 Area (um2)
==================================================== ============
standard cells, flops at their scan twins            9,938
taps and endcaps, estimated as tapcell places them   123
cells at 50% ((9,938 + 123) / 0.5)                   20,122
tag SRAMs, 8 x 16.72 x 42.0 um (8 x 702)             5,618
buffer SRAMs, 2 x 33.25 x 46.8 um (2 x 1,556)        3,112
halos of 2 um inside the core (B1's east halo lies    2,578
outside it)
core                                                 31,430
==================================================== ============

A 4:1 core of 31,430 um2 is 354.6 um long and 88.6 um high; rounded up to
the site and row grid it is 354.618 x 88.83 um (6,567 sites, 329 rows,
31,501 um2). The tap estimate counts what tapcell does: one tap every
50 um along each row (neighbouring rows staggered by 25 um) over the row's
free width, and an endcap at each end of each row segment, eight segments
in the rows across the tag SRAMs.

The die is 32,462 to 32,465 um2 (the locked limits).
The core keeps a margin of 1.08 um (20 sites, 4 rows) on every side, so the
die is 356.778 x 90.99 um, 32,463 um2. Release 1.1's die of 360.342 x
92.34 um had a margin of 1.35 um, the smallest that reached the allotment's
lower bound of that time.

Measured on the grid checkpoint (flops at their scan twins, taps placed, no
cell placed yet) by the floorplan check, over the core less the macros and
their halos clipped to the core (11,309 um2):

================ ============ =============== ================================
Level            cells (um2)  start           target (floorplan check)
================ ============ =============== ================================
base             10,068       49.86%          50% within 0.5 points
final            10,743       53.20%          51% to 57% (near 54%)
================ ============ =============== ================================

The utilization as placed is reported beside it (section Measured size).

Macro row
---------

The ten SRAMs sit in one row at mid-height. The buffer SRAM with its halos is
50.8 um high, which leaves 19.0 um bands above and below in the 88.83 um
core. The tag SRAMs are 46 um high with halos, so their bands are 21.4 um. The
bands hold the pin registers and skid buffers of each long edge. The macros
block M1 to M4 only, so north-south buses cross them on M5 and M7 and
east-west buses on M6.

From west to east the row is laid out as follows (widths in um, measured
in the grid checkpoint of the base, from the die's west edge):

===================================================== =======
Segment                                               Width
===================================================== =======
core margin and register-port corner                  9.07
tag pair T0 T1 around a 6 um channel                  39.45
gap between pairs (two halos)                         4.02
tag pair T2 T3                                        39.40
west cluster (upgrade table, walker, L2 request pins)  80.37
tag pair T4 T5                                        39.45
gap between pairs                                     4.02
tag pair T6 T7                                        39.40
east cluster (tracker, response builder)              22.00
B0, 12 um data channel, B1, flush with the core edge  78.50
core margin                                           1.09
===================================================== =======

The row's segments are set by the floorplan stage's settings (register
corner, channels, the 18 um response field east of the east tag group and
the buffer pair at the east core edge), so the west cluster takes what is
left of the row: 71.5 um in the first outline, 83.4 um in release 1.1 and
80.4 um in release 1.2.
That is where the data flow is densest: in the placed base of the previous
outline, ``scripts/cut_nets.py`` counted 2,000 to 2,600 nets across each
line through the west cluster (x = 100 to 140 um), against at most 1,400
across any other line of the row, and the global router's tightest area
lay in that cluster's south band, at x = 126.5 um. The response field keeps the width that its trials
chose (runs/closure.rst, section Buffer pair at the east end).

The buffer pair stands at the east end. With the pair in the middle, as
first planned, the upgrade table filled the field west of it and spilled
across, the snoop tracker lay east of it, and the compares between the two
crossed the pair, where only M6 runs east-west over the SRAMs. About 2,100
nets crossed the pair's west edge against some 2,800 tracks, and global
route ended with edges over or stopped, by the draw of the placement (R-2,
``runs/closure.rst``). At the east end the pair has only the response and
data logic beside it, and no SRAM row faces more than about 1,600 nets.

The SRAM pins are all on one short side, on M4. Tag SRAMs are placed in pairs
with their pins facing a shared 6 um channel, so the west SRAM of each pair is
mirrored (MY). The channel carries both pin escapes and the bank's compare
logic next to the read pins.

The buffer pair faces one data channel of about 12 um, which holds the shared
write register and the read mux. In R0 the read pins lie at the bottom of the
SRAM and the write pins above them. B0 is placed R180 and B1 MX, so both have
their pins on the channel side, their read pins at the top (toward ``lnk_dat``
on the north edge) and their write pins lower (toward ``l2_dat`` on the south
edge). The write bus then rises from the south only as far as the write pins,
and the read bus leaves north from above them, so no height of the channel
carries more than 256 bits north-south. In R0 or MY every write bit has to pass
the read span and jog on M6 over the macros, which needs 549 tracks where 548
are usable (DR-12).

The west and east clusters are full height. The upgrade table is one cluster
between the two tag groups, with the four banks on each side of it about
equally far, and the snoop tracker sits east of the east group. The tag
banks string along most of the strip, so the snoop address fan-out at e2
and the result merge at e5 cross it within one cycle each.

Pins
----

Pins are placed by prefix on their edge in the order of the data flow.

=========== ================================================ ======
Edge        Channels, west to east (pins)                    Pins
=========== ================================================ ======
north       ``lnk_snp`` (99), ``lnk_req`` (98), ``lnk_gnt``   530
            (34), ``lnk_rsp`` (34), ``lnk_dat`` (265)
south       ``l2_req`` (98), ``l2_gnt`` (34), ``l2_snp``      529
            (98), ``l2_rsp`` (34), ``l2_dat`` (265)
west        clocks and resets (4), register port (83),        121
            scan and ``test_mode`` (34)
=========== ================================================ ======

A channel's pin count is its valid, ready and data bits, plus the credit on
``lnk_snp`` and the last flag and 6-bit buffer line on the data channels.
The snoop, request and grant pins of the link and the L2's request and
grant pins lie west of the east tag group, ``lnk_rsp``, ``l2_snp`` and
``l2_rsp`` over the east tag group and the east cluster (103 um, 0.78 um a
pin on the south edge), and ``lnk_dat`` and ``l2_dat`` over the buffer pair, whose span of about 78 um gives 0.29 um a pin, six M5 tracks. A
port whose only cell is a buffer or inverter (an output behind a scan flop's
inverted output, say) has that cell placed beside its pin, so that its wire
does not run along the die edge. The long edges use M5 and M7 and the west
edge M4 and M6, with 121 pins on 80 um. ``clk_core`` is at mid-height on the
west edge.

Power grid
==========

The grid has M1 and M2 rails on the cell rows and straps of each net every
10.8 um on M5 to M9, with the block's power pins on M9. The SRAMs have M4
power rails, which their own grids reach with M5 straps every 2.7 um. Signals
stay on M1 to M7, and the M7 straps take about a tenth of its tracks.

Static IR drop is held within 2% per rail, which is 14 mV at the 0.7 V of the
typical corner that the sign-off analysis uses, with the power of the
``workload`` run. The limit is the block's own share from its M9 pins, and the
chip's grid above it has a share of its own. The SRAMs draw most of the
current (about 5.3 mW per tag SRAM and 7.3 mW per buffer SRAM in the first
sign-off run, 68 mW in all), so every SRAM must have straps of both nets on M7
to M9 above it. At a 21.6 um pitch above M6 the strap of one net missed some
SRAMs, and the far end of the row dropped 38.6 mV on VSS (``runs/ir_drop.rst``).
The rows in the 12 um channel between the buffer SRAMs reach the grid through
one M5 strap of each net, which the grid stage checks. The M5 offset is
derived from the pair's place: the straps of VDD and VSS stand a quarter
pitch either side of the channel's centre, at 313.73 and 319.13 um in the
outline of release 1.2 (the grid stage prints an offset of 10.25 um from the
core's west edge).

Each via stack from an M5 strap down to a rail has three cuts at V2, and its
M3 pads (90 nm wide) take about four M3 tracks along the strap column, so
vertical M3 is scarcest there. Stacks of single cuts would take one track,
but in a trial they raised the average drop on VDD by about 12% in the
router's own grid analysis, too close to the 2% limit, and were not taken
(``runs/outline_1_1.rst``).

In the pin bands over the buffer pair the east-west buses have only M2, M4
and M6, and a via stack from an M5 strap to every rail takes M4 tracks at
each strap column. There each rail keeps the stacks of every other strap
column of its net, so that it is fed every 21.6 um, and neighbouring rails
alternate. Without those stacks the band rails dropped 10% to 11%, and with
all of them global route overflowed (``runs/closure.rst``).

The SRAM figures assume that a chip enable is asserted only in a cycle in
which the SRAM is written or a word is read that the logic uses, as the
interface specification states under Dirty data. While the ``lnk_dat``
output stage is full the next beat is read again in every cycle, so a link
layer that holds ``lnk_dat_ready`` low for long raises the buffer SRAMs' power
above these figures.

Spare cells
===========

A late fix after the base layers are fixed is made in metal only, from spare
cells that the layout already holds. The size that they must serve is a
control change: a few gates, one flop, and the hold and slew repair of the
nets that the change lengthens. A fix draws its cells from the group nearest
to the logic that it joins, so each group holds a whole fix's mix.

Mix
---

Each group holds 12 gates, one scan flop and one tie cell, all in RVT
(``spare_gates``, ``spare_flop`` and ``spare_tie`` in ``flow/settings.tcl``):

=============== ===== ==========================================================
Cell            Count Why
=============== ===== ==========================================================
NAND2x1         1     any small function in inverting logic, the fastest gate
NOR2x1          1     the same, for active-low terms
AND2x2          1     a qualifier (an enable, a valid) without a second stage
OR2x2           1     a merge of two conditions without a second stage
INVx1           2     one for a mux select, one for the flop's output: the scan
                      flop has only QN, so a new state bit needs an inverter
AOI21x1         1     a state bit's set-or-hold term in one stage
OAI21x1         1     a state bit's clear term in one stage
XOR2x1          1     a compare, toggle or parity bit
AO22x1          1     a two-input mux (a AND s OR b AND NOT s, with an
                      inverter), or a read-back select into a data bit
BUFx2           1     a slew or load fix on a net that the change lengthens
HB1xp67         1     a hold fix: the delay cell that the flow uses for hold
SDFHx1          1     the new state bit: the scan flop type of 11,142 of the
                      base's 12,677 registers, on ``clk_core``
TIELOx1         1     ties every gate input and the flop's data input low
=============== ===== ==========================================================

That is 14 cells and 1.52 um2 a group (0.36 um2 of it the flop). The HB cell
is one of the kit's ``xp`` cells, which repair does not use, so spares of it
are the only ones on hand after the layout; the flow already places the HB3
of that family as port buffers.

Count and spread
----------------

A fix wired from a group 15 um away adds up to about 30 um of wire to each
net that it touches, a small share of a cycle at 800 MHz, and keeps the new
state bit beside the registers that it talks to. We state the reach as 15 um,
as is usual on a block of this size: every ``clk_core`` register lies within
15 um of a group's centre, measured straight from the register's centre after
legalization.

The groups stand on a staggered grid. Lines run east-west, 5 of them in the
88.83 um core (17.77 um apart, the first and last half a pitch inside the
core's edges); even lines take a point in the middle of each of 17 columns
(20.86 um wide), odd lines one on each column edge, the core's edges
included. Three neighbouring points form a triangle whose farthest point is
at its circumcentre, 11.9 um from each; at the core's corners the farthest
point is 13.7 um from the nearest point (10.43 um along the line and 8.88 um
across). That leaves about 1 um for the moves of legalization. A point with
no ``clk_core`` register within the reach is dropped (over the SRAMs), and
a kept point moves to the nearest place, within 8 um, where the group's
footprint is clear of the keep-outs below. In the 2 um of rows between a
facing pair of tag SRAMs, inside their halos, a group stands as one cell a
row (a column 1.35 um wide and 3.8 um high); elsewhere it takes two rows of
about 4.2 um.

The grid has 87 points; 12 of them are dropped (over the SRAMs with no
register in reach, or with no clear place within 8 um), so 75 grid groups
remain at each level. Where a grid group moved
away from its point, or a register lies beyond 14 um of every group when
the spares are placed, a fill-in group goes beside the farthest such
register, until none is left: 2 at the base and 4 at the final.

The control logic that the placed picture shows lies at the west end (the
register port and the register file, beside the ``reg_`` pins), along the
bands (the range-flush walker's per-bank state beside each tag SRAM, and its
busy, done and walking registers near T3), and in the centre (the upgrade
table). Groups are denser at two of these, by one focus group each at the
centre of the registers that a late change to the register map or to the
start of a walk would join: the register file's ``ctrl_*``, ``flush_*`` and
``rdata*`` registers (both levels), and the walker's ``busy``, ``done`` and
``walking`` (the final only; the base has no walker). The upgrade table's
control is not given more: its registers lie in the central cluster, which
the grid covers as it does the rest, and no change is expected there.

No group goes into a macro's halo (2 um), the half-density rows under a data
pin field (3 um deep along the ``lnk_dat`` and ``l2_dat`` pins), or the
4 um corners of the buffer pair (``flow/keepouts.tcl``, the same areas that
global placement keeps clear), and no two groups stand closer than a group's
width.

With 78 groups at the base and 81 at the final, the spares are 1,092 and
1,134 cells, 1.4% of the placed cells rather than the usual 1%: at the
reach of 15 um, over a core that the macro row cuts into bands and channels,
the grid needs about 75 groups, and a group that lacks part of the mix can't
serve a fix alone.

Placement
---------

``flow/spares.tcl`` places the groups in the placement stage, after global
placement and before the scan chains are stitched, by query from the rows,
the macros, the keep-outs and the placed ``clk_core`` registers; no place is
listed by hand. The groups hold their places (FIRM) through the incremental
spreading pass and are then legalized with every other cell. Legalization
takes a cell to the nearest free site, which can lie a row inside a keep-out
beside its group; the placement stage then moves such a spare to the nearest
place clear of the keep-outs and of fixed cells, holds it there while the
rest is legalized again, and stops if one is still inside after three
rounds. Each group's
gate inputs and the flop's data input are tied low through the group's one
tie cell, gate outputs are left open, and the gates, ties and tie nets are
dont_touch, so that no repair resizes, buffers or removes them. The spare
flop is not dont_touch, since the tree builder stops on a dont_touch flop,
and repair may size it.

Each spare flop is clocked from ``clk_core`` (the port's net before the tree
is built), takes the scan enable, and is stitched by location into the 16
chains like any other ``clk_core`` flop, so that a flop that a fix takes is
already clocked and scanned. The chains stay balanced (845 to 846 flops at
the base, 868 to 869 at the final), and the scan-shift simulation
(``make scan-sim``) shifts through every chain at its recorded length, the
spares included.

``make check-spares`` (on the placed database) and ``make
check-spares-final`` (on the routed one) judge the groups: the mix, the ties
and open outputs, the flop's clock and chain, dont_touch, the keep-outs and
the reach; ``make check-spares-bad`` spoils a copy with one fault for each,
which must fail exactly those checks. The size report counts the spares as a
class of their own, and the floorplan check gives the placed utilization
with and without them.

Budgets
=======

Timing is signed off at the slow corner (SS, 0.63 V, 100 C), with hold also at
the fast corner. Setup uncertainty is 30 ps and hold uncertainty 10 ps, with a
5% derate early and late. The period is 1,250 ps.

A port's budget is the period less the delay outside and the setup uncertainty:

======================= ============ ============== ==========================
Path                    Outside      Budget inside  Structure
======================= ============ ============== ==========================
link input              500 ps       720 ps         register at the pin
link output             560 ps       660 ps         register at the pin
L2 input                680 ps       540 ps         register in the south band
L2 output               625 ps       595 ps         register in the south band
register port, each way 4.5 ns       5.5 ns         on the 10 ns clock
======================= ============ ============== ==========================

Ready inputs are the one exception to a register at every pin, because a
registered ready cannot tell whether the beat on the pin was taken (DR-10).
They drive their output stage's load enables directly, which takes about 250 ps
of the 720 ps.

The SRAM read path at e4 starts with 218 ps clock to output, or 240 ps with the
10% derate on the macros' typical-only timing view. Parity, the two-way compare
and the decision then have about 900 ps.

The conflict check has one cycle. Under the 5% derate the period holds about
1,190 ps of path delay, and uncertainty and the flops' own delay leave about
1,090 ps. The check fans the 19-bit compare key of the allocated upgrade out to
every table entry, the 32 tracker entries, the leaving snoop and a victim
chosen in its set in the same cycle. The key of the head snoop goes to every
table entry, the 32 tracker entries and the allocated upgrade, and each bank's
victim key to the table entries of that bank. The check then matches, decides
the retry and writes the entry. We estimated it at about 900 ps. The
trial placement at depth 24 ended 18.9 ps short at the slow corner, with ideal
clocks and estimated wires, and the routed runs give the final figure.

Size and table depth
====================

============================== ========
Group                          Flops
============================== ========
snoop queue                    1,600
pin and skid registers         1,600
upgrade table (32 entries)     2,000
trackers (32 entries)          2,100
tag pipelines                  1,600
buffer staging                 1,400
total                          10,300
============================== ========

With about 30,000 logic cells before scan, the tree and hold repair add about
7,000 (shift-path hold 3,000, SRAM input hold 1,000, tree 1,000, repair 2,000).
The first estimate put the base at 48,000 cells as placed and the final at
52,000. Measured size below gives the figures of the RTL as built.

The upgrade-table depth moves size most. ``UPG_DEPTH`` may be set from 24 to 48
and started at 32. A synthesis count is not a placed count, so a trial
placement gave the factor from synthesized to placed cells first (DR-14), and
the depth was then chosen to bring the base nearest 48,000 placed cells. The
trial placed the base at three depths:

=========== ============= ======= ============= ========
UPG_DEPTH   Synthesized   Flops   Placed        Factor
=========== ============= ======= ============= ========
24          44,937        10,831  49,489        1.10
32          48,923        11,343  53,849        1.10
48          58,082        12,367  63,803        1.10
=========== ============= ======= ============= ========

Placed counts exclude tap cells and macros, and the clock tree, hold repair and
scan stitching add more after placement. Each entry costs about 500
synthesized cells. The flop table above is the plan's estimate at depth 32,
and the trial synthesis counts 10,831 flops at depth 24. The trial RTL already
compared lines by 19 bits, so the figures include that saving (DR-22).

Depth 24 lands nearest 48,000 placed cells, but it does not hold one upgrade a
cycle (DR-17). The table issues one lookup a cycle for all banks, which is
exactly the offered rate in the ``workload`` run. Each lookup that is cancelled
because the tracker holds a snoop to its set, and each early cycle with no
eligible entry, leaves one more entry waiting, and the backlog drains only in
a cycle with no ``l2_req``. The depth therefore decides how long the table
absorbs the backlog before ``l2_req_ready`` drops, not whether it builds up.
With a host that grants within 2 cycles, depth 28 gave 0.998 to 1.000 upgrades
a cycle over seeds 1 to 5 of the ``workload`` run, and 32 gave 1.000 on all
five, with up to 31 entries live. ``UPG_DEPTH`` is 32, the plan's starting
value. Over the 10,000-cycle window that the workload now measures, with the
host granting 8 cycles after it samples ``lnk_req``, one issue slot gave 0.992
upgrades a cycle and a full table in 79 cycles, so the table now has a second
issue slot (R-1), and the backlog of a cancel drains in the next cycle. With
both slots depth 28 still fell short (a full table in 19 cycles), and depth 32
gives 1.0000 with no full table. The rate formula under Throughput gives, at
longer host round trips, beside the bench's measurement over 2,000 cycles of
the ``workload`` run:

=========== ======== ======== ======== ======== ========
UPG_DEPTH   RTT 8    RTT 12   RTT 16   RTT 20   RTT 40
=========== ======== ======== ======== ======== ========
24          1.00     0.92     0.79     0.70     0.43
28          1.00     1.00     0.93     0.82     0.51
32          1.00     1.00     1.00     0.94     0.58
32, bench   1.0000   0.9985   0.9765   0.9030
=========== ======== ======== ======== ======== ========

The bench's figures at 16 and 20 lie below the formula, because an entry
lives about 15.5 cycles plus the round trip, not 13, once snoop lookups delay
its tag-update read. The requirement is met at the workload's round trip of 9
cycles.

Measured size
-------------

The first estimate above counted 30,000 logic cells and 9,800 flops, and
48,000 cells as placed. The RTL as built synthesizes larger. We count cells by
the unit of the registers whose input cone they lie in (a cell shared by
cones goes to the first in name order), from the base's synthesized netlist
(``make size-report``):

======================= ============= ====== ============= ======
Unit                    Release 1.1   Flops  Release 1.2   Flops
======================= ============= ====== ============= ======
tag banks (8)           21,865        3,992  21,287        3,944
upgrade table           18,706        2,401  18,687        2,389
link port               5,118         1,281  4,794         1,117
snoop tracker           4,919         1,840  4,837         1,837
dirty buffer            4,639         745    4,373         745
response builder        3,981         1,022  3,918         1,022
L2 port                 3,285         717    2,881         536
only to outputs         1,617         0      1,558         0
register file and port  1,514         279    1,469         279
snoop ingress           1,374         798    1,370         797
top level               20            11     20            11
total                   67,038        13,086 65,194        12,677
======================= ============= ====== ============= ======

Three things put the base above the first estimate. The upgrade table's
one-cycle conflict check, with the allocated upgrade, the head snoop and the
table entries compared against 32 entries and 32 tracker entries, is about
twice the cells we allowed, and the second issue slot (R-1) added 4,300. The
snoop tracker and response builder grew by 8 host entries (4,400 cells) so
that one snoop a cycle holds with 12.8 GB/s of dirty data, where 16 entries
gave 0.989 over the 10,000-cycle window. And every bank's read, merge and
write of whole rows with its owed-write queue and two upgrade places costs
about 2,700 cells a bank. The final revision adds synthesized cells for
range flush: the walker, each way's range compare in every bank and the
walk's reserved and pending masks in the table. That was 3,992 cells in
release 1.1 and is 5,601 in release 1.2, because the new synthesis settings
saved 1,844 cells at the base and only 235 at the final.

The layout adds cells after synthesis. At the base of release 1.2 it adds
9,910 to the 65,184 synthesized standard cells, by the cause of each cell as routed:
4,538 timing buffers, 2,614 slew and load buffers, 2,067 clock buffers and
gates of the tree, 552 hold cells, 449 port buffers and 44 tie cells, and
the repairs remove 354 synthesized cells.

Release 1.2 recovered area in three attempts (``runs/area_1_2.rst``). Synthesis
now times the logic at the sign-off derate and drops the 409 registers that
hold a constant from reset, and the layout keeps no buffers of the placer's
timing mode but spreads the repair's buffers with an incremental pass,
gives the pin-register inputs delay cells as port buffers and hangs the SRAM
clocks back further. The base went from 67,038 to 65,194
cells synthesized and from 77,876 to 75,094 as placed, and the final from
71,030 to 70,795 and from 83,201 to 81,475. A conflict matrix for the upgrade
table costs more flops than it saves and was rejected, so the RTL is that of
release 1.1.

Protocol models
===============

The protocol is model-checked with two Murphi models at the smallest size at
which requests collide. ``make model`` checks both with rumur, with the C
compiled at ``-O2 -mcx16`` and run on 4 threads, and then runs each variant,
which turns one design rule off and must end in an error trace. It runs
outside CI and takes about 5 minutes.

The message model runs the messages between the home, the gateway and the L2
as atomic steps. It holds one set of two ways with three lines (the third a
filler that only occupies a way and can be dirty), one upgrade entry, one host
and one internal tracker entry, one snoop credit, and allows 2 home snoops and
3 L2 requests, from an empty or a full set. It checks single writer, data
values, inclusion, one tag entry a line, unexpected messages and that every
request is answered. The pipeline model runs one bank with one set cycle by
cycle, with its three arbiter inputs, the read in flight, the owed-write queue
and the set interlock, a one-entry upgrade table, one host and one internal
tracker entry and both L2 return channels, and allows 2 snoops and 2
upgrades. It checks no lost tag write (DR-1), no snoop overtaking a grant
(DR-2), no deadlock with a full table (DR-3) and results never mixed (DR-4).

=============== ========== ========= ==========
Model           States     Run time  Result
=============== ========== ========= ==========
message         5,889,454  146 s     no error
pipeline        1,494,169  114 s     no error
=============== ========== ========= ==========

Both models include the range-flush walk (see ``model/README.rst``): the
message model walks its set against snoops, upgrades and victims and checks
at done that no line in range is left in the tags or the L2, and the pipeline
model adds the walk as the arbiter's fourth requester with its eligibility,
claim of the internal entry and head wait. To stay under five minutes a run
with a flush allows 1 home snoop and 2 L2 requests in the message model and 1
snoop in the pipeline model. The times were taken on a loaded machine, and
``make model`` with every variant takes about 9 minutes.

Fifteen variants fail as expected. The eight older ones are listed here, and
the seven walk variants (a walk that takes a reserved way, that ignores the
tracker, that needs no internal entry, a snoop that does not wait for the
walk, and a walk that does not yield to an upgrade) are in the model notes. In the message model these are a victim that
may be a tracked line, an unordered stream toward the home or toward the L2, a
snoop that does not wait for a granted upgrade, and a home that holds
``lnk_req`` while a snoop is open (deadlock). In the pipeline model they are
no set interlock, a snoop that does not wait for a granted upgrade, and a
grant in its pin register that does not count.

The models leave out more than one upgrade entry, host tracker or credit,
buffer-line exhaustion (one line is always free), the generation bit and stale
grants, resets, the range registers and more than one set for the walk,
and grants in M. The pipeline model also leaves
out data values, which the message model checks, more than one bank (two
banks finishing in one cycle, DR-4, is left to the ``bank_stall`` run), the
upgrade starvation count and the queue behind its head, and its L2 takes one
snoop at a time. These are covered by the testbench runs.

The models were written before the changes that DR-15 to DR-20 asked for. The
pipeline model still has one upgrade lookup in flight per bank and sends
``l2_gnt`` only after the tag write is queued, and neither model has a second
upgrade entry, which a victim's loss of another upgrade (DR-15) needs. The
RTL's rules that differ are covered by the testbench runs and the RTL
assertions, not by the models.

The models decided these rules, which the interface specification states:

* a lost upgrade writes no tag and ends with ``l2_gnt`` Retry, so the home must
  accept I for a line it gave out;
* a snoop to a granted upgrade waits until the upgrade's entry is freed, after
  its ``l2_gnt`` transfer and its tag update, and the L2 applies ``l2_gnt`` and
  ``l2_snp`` in order;
* a victim is never a line with a tracker entry, and the victim stays covered
  until its WriteBack and data have been transferred;
* the home takes the gateway's messages for one line in order and never holds
  ``lnk_req`` for a snoop response;
* a tag entry ends only by SnpInvalid or as a victim, and an L2 drop or a lost
  upgrade leaves it.

The pipeline model resolves a grant and a snoop that meet in the table's cycle
in favour of the grant. The RTL gives the snoop the win, and the upgrade is
retried. That outcome is the same as a snoop one cycle before the grant, which
the message model covers. Every trace found while the models were written is
a case of the ``races`` run.
