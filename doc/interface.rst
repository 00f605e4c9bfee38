==========================
Kudu-SGW interface
==========================

Kudu-SGW sits between the coherent link (north edge, ``lnk_`` ports) and two
L2 slices (south edge, ``l2_`` ports). Host snoops come in on ``lnk_snp`` and
are answered on ``lnk_rsp``, from the gateway's tags when the L2 does not hold
the line and otherwise after a snoop to the L2. Ownership upgrades come from the
L2 on ``l2_req``, go to the host on ``lnk_req`` and are answered to the L2 on
``l2_gnt`` with the host's grant or a retry. Dirty data from the L2 passes
through the gateway's buffer to ``lnk_dat``. A register port on its own clock
gives software control, status, errors and counters.

This document gives what is seen at the ports and registers. Structure, timing
and floorplan are in the block plan.

Ports
=====

Every port except the ``reg_`` ports, the resets and the scan ports is
synchronous to ``clk_core``. A channel is a valid, a data bus and a ready, named
``<prefix><channel>_valid``, ``_data`` and ``_ready``.

======================= ===== ====== ========== ==============================================
Port                    Dir   Width  Clock      Meaning
======================= ===== ====== ========== ==============================================
``clk_core``            in    1                 core clock, 800 MHz
``rst_core_n``          in    1      async      core reset, active low
``clk_reg``             in    1                 register-port clock, 100 MHz, asynchronous
``rst_reg_n``           in    1      async      register-port reset, active low
``lnk_snp_valid``       in    1      clk_core   host snoop valid
``lnk_snp_data``        in    96     clk_core   host snoop message
``lnk_snp_ready``       out   1      clk_core   snoop accepted
``lnk_snp_credit``      out   1      clk_core   one snoop credit returned per cycle high
``lnk_rsp_valid``       out   1      clk_core   snoop response valid
``lnk_rsp_data``        out   32     clk_core   snoop response message
``lnk_rsp_ready``       in    1      clk_core   response taken by the link layer
``lnk_req_valid``       out   1      clk_core   upgrade request or writeback valid
``lnk_req_data``        out   96     clk_core   request message
``lnk_req_ready``       in    1      clk_core   request taken by the link layer
``lnk_gnt_valid``       in    1      clk_core   grant valid
``lnk_gnt_data``        in    32     clk_core   grant message
``lnk_gnt_ready``       out   1      clk_core   grant accepted
``lnk_dat_valid``       out   1      clk_core   dirty data beat valid
``lnk_dat_data``        out   256    clk_core   data beat
``lnk_dat_last``        out   1      clk_core   second beat of the line
``lnk_dat_id``          out   6      clk_core   buffer line of the beat
``lnk_dat_ready``       in    1      clk_core   beat taken by the link layer
``l2_snp_valid``        out   1      clk_core   snoop or back-invalidation valid
``l2_snp_data``         out   96     clk_core   L2 snoop message
``l2_snp_ready``        in    1      clk_core   snoop taken by the L2
``l2_gnt_valid``        out   1      clk_core   grant or retry valid
``l2_gnt_data``         out   32     clk_core   grant or retry message
``l2_gnt_ready``        in    1      clk_core   grant taken by the L2
``l2_req_valid``        in    1      clk_core   upgrade request valid
``l2_req_data``         in    96     clk_core   upgrade request message
``l2_req_ready``        out   1      clk_core   upgrade accepted
``l2_rsp_valid``        in    1      clk_core   L2 snoop response valid
``l2_rsp_data``         in    32     clk_core   L2 snoop response message
``l2_rsp_ready``        out   1      clk_core   response accepted
``l2_dat_valid``        in    1      clk_core   snoop data beat valid
``l2_dat_data``         in    256    clk_core   data beat
``l2_dat_last``         in    1      clk_core   second beat of the line
``l2_dat_id``           in    6      clk_core   buffer line named in the snoop
``l2_dat_ready``        out   1      clk_core   beat accepted
``reg_req``             in    1      clk_reg    register access request
``reg_we``              in    1      clk_reg    write when 1, read when 0
``reg_addr``            in    16     clk_reg    byte address
``reg_wdata``           in    32     clk_reg    write data
``reg_ack``             out   1      clk_reg    one-cycle acknowledge
``reg_rdata``           out   32     clk_reg    read data, valid with ``reg_ack``
``scan_en``             in    1      both       scan shift enable, 0 in functional mode
``test_mode``           in    1      both       test mode, 0 in functional mode
``scan_in``             in    16     both       scan chain inputs
``scan_out``            out   16     both       scan chain outputs
======================= ===== ====== ========== ==============================================

One scan chain holds the ``clk_reg`` registers and the other 15 the
``clk_core`` registers. The chains are stitched after placement, so
``scan_out`` is 0 in the RTL.

Messages
========

Bits not listed are 0 when the gateway sends them and are ignored when it
receives them. A line address (``line``) is PA[49:6]. Its bits [3:0] select the
gateway and are not checked on input.

``lnk_snp`` (host snoop, 96 bits)

======== ========= ===================================================
Bits     Field     Values
======== ========= ===================================================
[43:0]   line      line address
[51:44]  snoop ID  returned in the response
[53:52]  op        0 SnpShared, 1 SnpInvalid, 2 and 3 taken as SnpInvalid
======== ========= ===================================================

``lnk_rsp`` (snoop response, 32 bits)

======== =========== =================================================
Bits     Field       Values
======== =========== =================================================
[7:0]    snoop ID    as received on ``lnk_snp``
[9:8]    result      0 I, 1 S, 2 I with data, 3 S with data
[15:10]  buffer line line of the data on ``lnk_dat`` (results 2 and 3)
======== =========== =================================================

``lnk_req`` (upgrade request or writeback, 96 bits)

======== =========== =================================================
Bits     Field       Values
======== =========== =================================================
[43:0]   line        for a writeback, rebuilt with the gateway ID in [3:0]
[50:44]  upgrade ID  returned in the grant (0 for a writeback)
[53:51]  op          0 AcquireShared, 1 AcquireUnique, 2 WriteBack
[59:54]  buffer line line of the data on ``lnk_dat`` (WriteBack)
======== =========== =================================================

``lnk_gnt`` (grant, 32 bits)

======== ============== ==============================================
Bits     Field          Values
======== ============== ==============================================
[6:0]    upgrade ID     as sent on ``lnk_req``
[8:7]    granted state  1 S, 2 E, 3 M (0 is malformed)
======== ============== ==============================================

``l2_req`` (upgrade request, 96 bits)

======== =============== =============================================
Bits     Field           Values
======== =============== =============================================
[43:0]   line            line address
[51:44]  L2 request ID   bit 7 names the slice, returned in ``l2_gnt``
[52]     op              0 AcquireShared, 1 AcquireUnique
======== =============== =============================================

``l2_gnt`` (grant or retry, 32 bits)

======== =============== =============================================
Bits     Field           Values
======== =============== =============================================
[7:0]    L2 request ID   as received on ``l2_req``
[9:8]    result          0 Retry, 1 S, 2 E, 3 M
======== =============== =============================================

``l2_snp`` (snoop or back-invalidation, 96 bits)

======== =============== =============================================
Bits     Field           Values
======== =============== =============================================
[43:0]   line            line address
[48:44]  tracker index   0 to 15 host snoops, 16 to 23 internal work
[50:49]  op              0 SnpShared, 1 SnpInvalid, 2 BackInvalidate
[56:51]  buffer line     where dirty data must go
[57]     data allowed    1 when a buffer line is reserved
======== =============== =============================================

``l2_rsp`` (L2 snoop response, 32 bits)

======== =============== =============================================
Bits     Field           Values
======== =============== =============================================
[4:0]    tracker index   as sent in ``l2_snp``
[6:5]    result          0 not held, 1 clean, 2 dirty
======== =============== =============================================

The data channels ``lnk_dat`` and ``l2_dat`` carry a 256-bit beat, ``_last``
and ``_id`` (the 6-bit buffer line). Every line is exactly two beats, beat 0
with ``_last`` low and then beat 1 with ``_last`` high.

Channel rules
=============

Valid and ready
---------------

* A transfer takes place at a rising edge of ``clk_core`` at which valid and
  ready are both high.
* A sender holds valid high and the data stable from the cycle it raises valid
  until the transfer. It never waits for ready before raising valid.
* Every ready that the gateway drives comes from registers, with no path from
  an input. The gateway's output
  stages take their ready inputs directly, so a neighbour's ready may depend on
  its valid input within the port budget.

Port enable
-----------

The gateway's inputs are enabled when the core is out of reset, the tag clear
is done and ``CTRL.enable`` is 1. STATUS[1] reads this condition.
``lnk_snp_ready``, ``lnk_gnt_ready``, ``l2_rsp_ready`` and ``l2_dat_ready``
follow this condition one cycle later, and ``l2_req_ready`` also needs free
upgrade-table entries (see Upgrades). No port takes a transfer while the logic
behind it is in reset (see Resets).

Snoop credits
-------------

The host sends a snoop only while it holds a credit, and each snoop uses one.
After a core reset the host holds none. While the inputs are enabled the
gateway raises ``lnk_snp_credit`` for one cycle per credit returned, at most
one a cycle, and returns one credit for each snoop that leaves its queue. Host
credits, queue occupancy and credits still to be returned always add up to 16,
so after enable the host receives 16 credits on 16 consecutive cycles,
starting in the cycle after ``lnk_snp_ready`` rises. Credits
are not returned while the inputs are disabled and are not lost by a disable.

Neighbours
----------

The link layer, with the host's home agent behind it, must:

* answer every AcquireShared and AcquireUnique with exactly one grant carrying
  the upgrade ID it was sent, and send no answer to a WriteBack;
* take the gateway's ``lnk_req``, ``lnk_rsp`` and ``lnk_dat`` transfers for
  one line in the order in which they were transferred at the gateway's pins,
  across the three channels (see Order toward the host);
* keep taking ``lnk_req`` while it waits for a snoop response, because the
  response can wait for a WriteBack on ``lnk_req``. The home never needs to
  hold ``lnk_req``, because the gateway keeps the order of each line's
  messages itself (see Order toward the host). It may grant other lines while
  its snoop to a line is open;
* accept I as the response to a snoop of a line that it gave to this gateway,
  because the L2 drops clean lines silently and an upgrade that lost to a
  snoop writes no tag.

The L2 must:

* answer every ``l2_snp`` with exactly one ``l2_rsp`` naming its tracker
  index, in any order between snoops, and answer dirty only when data allowed
  is 1;
* answer an ``l2_snp`` from the line's current state without waiting for its
  own open upgrade of that line, which then ends with its ``l2_gnt`` as usual;
* apply ``l2_gnt`` and ``l2_snp`` messages in the order in which they were
  transferred, across the two channels (DR-2 in the design review);
* hold the line no longer after a SnpInvalid or a BackInvalidate, and at most
  in S after a SnpShared;
* keep a dirty line until a snoop or a back-invalidation takes its data,
  because that is its only way to the host. A clean line (S or E) may be
  dropped without telling the gateway.
* invalidate every host line of this gateway's range at a core reset, before
  software enables the gateway again (see Resets).

After ``l2_gnt`` Retry the L2 may send the upgrade again.

Normal operation
================

Host snoops
-----------

A snoop is looked up in the tags of its bank. The tags hold each tracked line as
S, E or M, and a line that the tags do not hold is not in the L2. The tag state
decides the outcome:

============= ============ =========================================== =================
Op            Tag state    Action                                      Response
============= ============ =========================================== =================
either        not present  none                                        I
SnpShared     S            none                                        S
SnpShared     E or M       tag set to S, SnpShared to the L2           by the L2 answer
SnpInvalid    S, E or M    tag set to I, SnpInvalid to the L2          by the L2 answer
============= ============ =========================================== =================

The tag is changed at the lookup, before the L2 answers. When the tag state is
E or M the gateway reserves a buffer line before it sends the ``l2_snp``, and
sets data allowed. The L2's answer gives the response:

============== ================ ================ =====================
L2 result      after SnpShared  after SnpInvalid Buffer line
============== ================ ================ =====================
not held       I                I                freed
clean          S                I                freed
dirty          S with data      I with data      sent on ``lnk_dat``
============== ================ ================ =====================

Responses leave on ``lnk_rsp`` one a cycle, oldest first, and their order
between snoops is free. Every snoop taken with a credit is answered exactly
once. A snoop that misses the tags is answered within 8 ``clk_core`` cycles
when there is no contention, counted from the edge at which ``lnk_snp`` is
transferred to the edge at which ``lnk_rsp`` is transferred with
``lnk_rsp_ready`` held high. The gateway takes one snoop a cycle at full rate.

Upgrades
--------

An upgrade on ``l2_req`` asks the host for a line in S (AcquireShared) or for
ownership (AcquireUnique). The gateway keeps it in its upgrade table and holds
at most ``UPG_DEPTH`` upgrades, a parameter whose value is given in the block
plan. It never takes an upgrade without a free entry. ``l2_req_ready`` is a
register set a cycle ahead from the free entries, the upgrade in the pin
register and the one that may transfer at this edge, so it can be low while
one entry is still free.

For an upgrade that does not meet another request to its line (see Requests
that meet), the gateway looks the line up in its bank and chooses a way in the
line's set:

* the way that already holds the line, or else
* an invalid way that no other upgrade has reserved (way 0 first), or else
* a victim way that no other upgrade has reserved, which is back-invalidated
  (each bank's rotating pointer names the way tried first and moves past the
  victim).

The upgrade is retried if both ways of the set are reserved by other upgrades,
or if its line is found in a way that another upgrade has reserved. Otherwise
it sends AcquireShared or AcquireUnique on ``lnk_req`` with an upgrade ID, made
of the table index in [49:44] and a generation bit in [50] that flips on every
use of the entry. A request counts as sent from the edge at which it is taken
into the ``lnk_req`` output stage. Once taken it is always transferred, and its
entry waits for the grant, also when a snoop has made the upgrade lose. An
index is therefore sent on ``lnk_req`` again only after the host's grant for
the previous request with that index has been transferred, so a late grant
never reaches a later use of its entry. When the host's grant arrives on
``lnk_gnt``, the gateway sends ``l2_gnt`` with the granted state and writes the
line into the reserved way with that state. The ``l2_gnt`` may leave before the
tag is written.

Lookups follow these rules:

* Two lookups of one set are never in flight together. A bank holds up to two
  upgrade lookups, of different sets.
* A lookup waits while any tracker entry holds a line of its set, so an
  upgrade may wait for the L2 to answer a snoop or a BackInvalidate in its set.
* Each bank has one internal tracker entry for back-invalidations, and one
  lookup of the bank at a time holds the right to it. A lookup that needs a
  victim without that right is put back to wait with no tag change, and is
  looked up again once the internal entry is free.
* Waiting upgrades are tried every cycle, so an upgrade that can start goes
  ahead of older ones that are blocked.

A victim is set to I in the tags when it is chosen and sent as a BackInvalidate
on ``l2_snp``, with a buffer line reserved when its tag state was E or M. The
victim marks lost every other upgrade of its line that has no grant yet, as a
host snoop does (see Requests that meet). A dirty answer is written to the host
as a WriteBack on ``lnk_req``, with the address rebuilt with the gateway ID,
and its data on ``lnk_dat``. WriteBacks go ahead of waiting acquires on
``lnk_req``. The upgrade does not wait for its victim, so the order between the
BackInvalidate and the upgrade's ``lnk_req`` and ``l2_gnt`` is free.

Without contention and without a victim, the upgrade's request is transferred
on ``lnk_req`` 8 cycles after its ``l2_req`` transfer, and its ``l2_gnt`` 3
cycles after the grant's ``lnk_gnt`` transfer. The entry is freed at the later
of the second edge after its ``l2_gnt`` transfer and the edge at which its bank
reads the row for its tag update. An entry is therefore held for about 13
cycles plus the host's round trip (from the ``lnk_req`` transfer to the
``lnk_gnt`` transfer). With a host that grants within 2 cycles of sampling
``lnk_req`` the gateway must accept one upgrade a cycle, which the
``workload`` run checks. The block plan derives the rate at longer round
trips.

Dirty data
----------

The L2 sends the two beats of a dirty line on ``l2_dat`` with the buffer line
named in the snoop. Its ``l2_rsp`` and its data beats may come in either order,
and beats of different lines may interleave. The gateway always takes
``l2_dat`` beats while the inputs are enabled.

The gateway sends each line on ``lnk_dat`` as beat 0 and then beat 1, with the
buffer line in ``lnk_dat_id`` and the data unchanged. Lines leave in the order
in which their beat 0 arrived on ``l2_dat`` and are never interleaved. A beat
reaches ``lnk_dat`` at the earliest three cycles after its ``l2_dat``
transfer.

A buffer line is reused only after both its second beat and the ``lnk_rsp`` or
WriteBack naming it have been transferred at the pins. The message for a use
of a buffer line is therefore transferred before the message for its next use,
and the line for a use is sent on ``lnk_dat`` before the line for the next use.
The link layer pairs them in that order: the n-th message that names a buffer
line goes with the n-th line sent on ``lnk_dat`` with that ID. A message may be
transferred before or after its data.

The buffer has 64 lines, but at most 24 are in use at once, because each of the
24 tracker entries keeps its line until its message and data have left at the
pins. The 64 lines remain because the plan sized the buffer pair for them and
the range flush of the final revision fetches dirty lines through the same
buffer.

Order toward the host
---------------------

For one line, the gateway transfers a snoop response or a WriteBack, and both
beats of its data, before it transfers any later request or response for that
line. Before means at an earlier edge, never at the same edge on another
channel. The home must take them in that order. In particular:

* a WriteBack of a victim and its data come before the response to a host
  snoop of that line that waited for the back-invalidation, and before an
  acquire of that line by a later upgrade;
* a response with data comes before an acquire of that line by an upgrade
  that follows the snoop.

The gateway keeps this order by holding the line in its tracker entry until
the message and its data have been transferred. The message model fails
without it (an acquire overtakes the WriteBack of its line at the home).

Registers
=========

Registers are 32 bits at byte addresses, and the address is decoded on all 16
bits. Every access is acknowledged. Unmapped and unaligned addresses read 0
and ignore writes. A write returns in ``reg_rdata`` the value before the
write. Registers in the core reset with the core and RSTAT with the register
domain.

=============== ============ ======= ==================================================
Address         Name         Access  Fields
=============== ============ ======= ==================================================
0x0000          CTRL         rw      [0] enable (reset 0), [1] inject_parity
                                     (self-clearing), [7:4] gateway ID
0x0004          STATUS       ro      [0] tag clear done, [1] inputs enabled,
                                     [2] flush done (final revision, 0 in the base)
0x0008          ERR          rw1c    [0] tag parity, [1] snoop without credit,
                                     [2] stale or malformed grant, [3] L2 protocol error
0x000C          ERR_INFO     ro      detail of the first error logged while ERR was 0
0x0010          CNT_SNOOP    ro      snoops taken with a credit
0x0014          CNT_UPGRADE  ro      upgrades taken on ``l2_req``
0x0018          CNT_RETRY    ro      Retry results sent on ``l2_gnt``
0x001C          CNT_DIRTY    ro      dirty lines forwarded to ``lnk_dat``
0x0020          CNT_BACKINV  ro      BackInvalidates sent on ``l2_snp``
0x0040..0x0050  FLUSH        rw      range flush, final revision (read 0 and
                                     writes ignored in the base)
0x0800          RSTAT        rw1c    [0] core reset seen (sticky), [1] core in reset
                                     (live, read only)
=============== ============ ======= ==================================================

The counters are 32 bits and wrap. A core reset clears them and a register
reset leaves them. Each counts when its message is passed to the output
stage, which can be a few cycles before the transfer at the pins, so the
counts are exact once traffic has drained. A snoop dropped for want of a
credit is not counted anywhere.

ERR_INFO holds, right-aligned with the upper bits 0:

================================= =============================================
Error                             ERR_INFO
================================= =============================================
tag parity                        [10:8] bank, [7:0] set
snoop without credit              [7:0] snoop ID
stale or malformed grant          [8:0] ``lnk_gnt_data[8:0]``
L2 protocol error on ``l2_rsp``   [4:0] tracker index
L2 protocol error on ``l2_dat``   [5:0] buffer line
================================= =============================================

ERR_INFO is written only when an error is logged and ERR is 0 after that
cycle's clear. When several errors are logged in one cycle, ERR_INFO takes the
one with the lowest ERR bit, and for parity errors in several banks the lowest
bank. A write of 1 clears an ERR bit, and an error logged in the same cycle
keeps its bit set. A core reset clears ERR and ERR_INFO.

Writing 1 to CTRL.inject_parity sets it and writing 0 has no effect. It clears
itself when it is used, and a write of 1 in that cycle wins. RSTAT[0] is set
while the core is in reset and is cleared by writing 1, and it is set again at
once if the core is still in reset.

Software brings the gateway up by waiting for STATUS[0], then writing CTRL
with the gateway ID and enable set. Software changes the gateway ID only while
enable is 0. Clearing enable disables the inputs and stops the credits. Work
already taken goes on as far as it can without them, and setting enable again
resumes it.

Register handshake
------------------

The requester drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and
``reg_wdata``, and holds all four until ``reg_ack``. ``reg_ack`` is high for one
``clk_reg`` cycle, and for a read ``reg_rdata`` is valid in that cycle. The
requester then holds ``reg_req`` low for at least one cycle.

RSTAT is answered within the register domain, in 2 ``clk_reg`` cycles. The
other registers are in the core and are reached by a four-phase handshake
across the clocks, in about 5 cycles, and a new core access starts only after
the previous one's handshake has returned to idle. While the core is out of
reset, every access is acknowledged within 12 ``clk_reg`` cycles of
``reg_req`` rising, or of the end of a register reset if later.

Requests that meet
==================

This section gives the outcome wherever two requests meet on one line or
resource. Times are ``clk_core`` edges. A snoop transferred on ``lnk_snp`` at
edge e0 leaves the queue at e2 at the earliest, when the queue is empty and no
wait below holds, and it starts its lookup as it leaves. The upgrade table
takes an upgrade at the edge after its ``l2_req`` transfer and a grant at the
edge after its ``lnk_gnt`` transfer.

Lines are compared by bank, set and the low 8 bits of the tag. Two lines that
agree there are treated as one line throughout this section, so an alias of a
line can only add a wait or a Retry, never change a response or a tag.

Snoop and upgrade to one line
-----------------------------

An upgrade is live from the edge the table takes it until its entry is freed
(see Upgrades). It is granted from the edge at which the table takes its
grant. A snoop is in flight from the edge it leaves the queue until its
response and any data have been transferred.

* An upgrade is retried when the table takes it while a snoop to its line is
  in flight, or at the edge at which such a snoop leaves the queue.
* A snoop that leaves the queue while an upgrade to its line is live and has
  no grant marks that upgrade lost. The snoop is answered from the tags as if
  the upgrade did not exist.
* If the table takes the grant at the same edge as the snoop leaves, the snoop
  wins and the upgrade is lost.
* A snoop that finds a granted upgrade to its line waits at the queue head
  until that upgrade is no longer live, and is then looked up in the tags as
  the grant left them. The L2 sees the grant first, even while
  ``l2_gnt_ready`` is held low (DR-2).
* A snoop to a line whose upgrade was lost does not wait for that upgrade,
  even after its grant has arrived and while its Retry waits on ``l2_gnt``,
  because a Retry installs nothing at the L2.

A lost upgrade writes no tag, holds no way and ends with ``l2_gnt`` Retry. If
its request had not yet been sent (taken into the ``lnk_req`` output stage),
it sends none and the Retry follows at once. Otherwise the request is
transferred, and the Retry follows the grant. After the grant of a lost
upgrade the host may record the line in a state that the tags do not hold. A
later snoop is answered from the tags (I when they do not hold the line), as
after a silent drop.

For a snoop and an upgrade to one line, with an empty queue, this gives:

========================================== =============================================
Transfers                                  Outcome
========================================== =============================================
snoop and upgrade in one cycle             upgrade retried
snoop one cycle before the upgrade         upgrade retried (same edge in the table)
upgrade one cycle before the snoop         upgrade retried
snoop two or more cycles before upgrade    upgrade retried while the snoop is in flight
grant in the snoop's cycle or earlier      snoop waits until the upgrade ends, then sees the grant
grant one cycle after the snoop            upgrade retried (same edge in the table)
grant two or more cycles after the snoop   upgrade retried
========================================== =============================================

The message model checks these rules for ownership, data and order, and the
pipeline model cycle by cycle for the table and the tag bank. The one
exception is a grant and a snoop that meet at the same edge in the table,
which the pipeline model gives to the grant. The outcome here is the same as
for a snoop that leaves one edge earlier, which both models cover.

Two upgrades to one line or one set
-----------------------------------

* An upgrade to a line that another live upgrade holds is retried.
* Two upgrades to different lines of one set reserve different ways. Their
  grants may come in either order, and each grant writes only its own way, so
  both lines are recorded whatever the order (DR-1). A snoop that changes the
  other way between an upgrade's lookup and its grant keeps its effect.
* A third upgrade to a set whose two ways are both reserved is retried.
* An upgrade whose line is found in a way that another upgrade has reserved is
  retried.
* An upgrade taken while another upgrade's lookup in its set is in flight, and
  not yet looked up itself, is retried if that lookup chooses a valid victim.
  So is an upgrade taken at the edge at which a victim in its set is chosen.
* A victim marks lost every upgrade of its line that has no grant yet,
  including aliases of the line, apart from the upgrade that chose it. A lost
  upgrade releases its way.
* Lookups in one set are made one at a time, and a lookup waits while the
  set's victim is being back-invalidated, so two upgrades that need victims in
  one set take them one after the other.

Back-invalidation and host snoop
--------------------------------

A victim is set to I in the tags when it is chosen. Its line stays in the
bank's internal tracker entry until the L2 answers clean or not held, or,
after a dirty answer, until the WriteBack and both data beats have been
transferred. Until then a host snoop to the line waits at the queue head and
an upgrade to it is retried. The snoop is then answered I from the tags, after
the WriteBack has reached the host, so the home needs no special case for a
snoop that crosses a WriteBack. A host snoop to the victim that left the queue
before the victim was chosen is answered normally, and the upgrade's lookup
waits for it.

A victim is never a line that a tracker entry holds, because a lookup waits
while any tracker entry holds a line of its set. At most one ``l2_snp`` is
therefore outstanding for a line, and the L2 need not order snoops to one
line.

Snoop to a line in the tracker
------------------------------

A host snoop to a line that is in any tracker entry, host or internal, waits
at the queue head until that entry is freed. Snoops behind it in the queue
wait too, so order between snoops to one line is kept. A snoop also waits
while an upgrade lookup in its set is in flight, from the edge at which the
lookup is chosen for issue until its decision is recorded, which takes a few
cycles.

Buffer RAM write and read
-------------------------

An ``l2_dat`` write and a ``lnk_dat`` read that meet on one buffer RAM in a
cycle are both done, the read one cycle later. Nothing at the ports changes
except that timing, and ``l2_dat`` is never refused for it.

Special cases
=============

Stale or malformed grant
------------------------

A grant whose upgrade ID names no entry waiting for a grant with that
generation, or whose granted state is 0, is taken, dropped and logged
(ERR[2]). An index of ``UPG_DEPTH`` or more names no entry. A malformed grant
leaves its upgrade waiting for a proper grant.

Snoop without a credit
----------------------

A snoop transferred while the host holds no credit, by the gateway's count, is
taken and dropped. It gets no response and returns no credit, is not counted
in CNT_SNOOP, and is logged (ERR[1]). The gateway counts a credit as held by
the host from the edge that raises its ``lnk_snp_credit`` pulse.

Tag parity error
----------------

A way with bad parity is taken as invalid and logged (ERR[0]), and the access
rewrites it as zero. The record of that line is lost and software sees the
error. With CTRL.inject_parity set, the next grant update is written with its
parity inverted and the bit clears itself.

L2 protocol errors
------------------

Each of these is logged (ERR[3]), an ``l2_rsp`` error with its tracker index
and an ``l2_dat`` error with its buffer line:

* an ``l2_rsp`` for a tracker index that is not waiting for one, which is
  dropped;
* an ``l2_rsp`` with result 3, or dirty for a snoop sent without data allowed,
  which is taken as clean;
* an ``l2_dat`` beat for a buffer line that is not reserved, a second beat 0,
  a beat 1 without a beat 0, or a second beat 1, which is dropped.

Resets
======

Core reset alone
----------------

The core enters reset at the second ``clk_core`` edge after ``rst_core_n``
falls, and leaves it at the second edge after it rises. ``rst_core_n`` is held
low for at least 4 ``clk_core`` cycles. RSTAT[0] is set only when the core's
reset is seen at two ``clk_reg`` edges through the register domain's
synchronizer, so a core reset that software must see is held for at least
20 ns plus two ``clk_core`` cycles.

* Every ready is low from the second edge after ``rst_core_n`` falls, so no
  transfer is taken while the core is in reset. Transfers taken before that
  edge are lost with the rest of the core state.
* From the third edge after ``rst_core_n`` falls until new work, every valid
  output and ``lnk_snp_credit`` is low.
* Every ready stays low through the reset and the tag clear, and until
  software sets CTRL.enable, because CTRL resets to 0 and the gateway ID is
  lost. STATUS[0] is set within 264 cycles after ``rst_core_n`` rises.
* All core state is lost: queued and in-flight snoops, upgrades, buffered data,
  counters and errors. The tags are cleared.
* The link layer and the L2 reset their channel state toward this gateway at
  the same time. The host takes back the gateway's credits and drops snoops and
  grants in flight to it, and treats it as holding no line. The L2 drops its
  open upgrades and sends nothing on ``l2_rsp`` or ``l2_dat`` for work from
  before the reset.
* The L2 invalidates every host line of this gateway's range in both slices,
  because the cleared tags no longer record them and a snoop that misses the
  tags is answered I without asking the L2. Modified data in those lines is
  lost, and the L2 reports the loss to the system, not to this gateway.
  Software sets CTRL.enable only after the L2 has finished this
  invalidation, which the system reports to software outside this block.
* RSTAT[0] is set, if the reset is long enough (see above).

A register access to the core that is in progress when the core reset starts
ends in one of two ways. If the core has already done the access and raised
its acknowledge, it keeps the acknowledge until ``reg_req`` falls, so the
access completes once with the data read before the reset (a write is done
once and then cleared by the reset). Otherwise the access waits while the core
is in reset and is done after it. The register domain keeps running and
answers RSTAT throughout.

Register reset alone
--------------------

The register domain enters reset at the second ``clk_reg`` edge after
``rst_reg_n`` falls, and leaves it at the second edge after it rises.
``reg_ack`` can still be high before that second edge, and is low from it until
the second edge after ``rst_reg_n`` rises. No access is taken in that time.
RSTAT is cleared, and RSTAT[0] is set again at once if the core is in reset.
The core ignores ``reg_req`` while it sees ``rst_reg_n`` low through a two-flop
synchronizer in ``clk_core``. An access in progress ends without an acknowledge
and may or may not have taken effect. A request still held when the reset ends
is served as a new access. The core finishes its side of the handshake on its
own and keeps running with its registers and counters unchanged.

Power-up
--------

At power-up both resets are asserted together, with the clocks running.
``rst_reg_n`` is held low for at least three ``clk_reg`` edges, and
``rst_core_n`` for at least as long as a core reset above. The core takes no
register access while ``rst_reg_n`` is low.
