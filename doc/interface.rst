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
gateway and are not checked on input. The tag is line[43:15], the set
line[14:7], and the bank line[6:4] XOR the fold of the tag, which is
tag[2:0] ^ tag[5:3] ^ ... ^ tag[26:24] ^ {0, tag[28:27]}. Every line address
that the gateway sends, on ``lnk_req`` and ``l2_snp``, carries the gateway ID
(CTRL[7:4]) in bits [3:0].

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
[15:10]  buffer line line of the data on ``lnk_dat`` (results 2 and 3), 0 otherwise
======== =========== =================================================

``lnk_req`` (upgrade request or writeback, 96 bits)

======== =========== =================================================
Bits     Field       Values
======== =========== =================================================
[43:0]   line        line address
[50:44]  upgrade ID  returned in the grant (0 for a writeback)
[53:51]  op          0 AcquireShared, 1 AcquireUnique, 2 WriteBack
[59:54]  buffer line line of the data on ``lnk_dat`` (WriteBack), 0 for acquires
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
[48:44]  tracker index   0 to 23 host snoops, 24 to 31 internal work
[50:49]  op              0 SnpShared, 1 SnpInvalid, 2 BackInvalidate
[56:51]  buffer line     where dirty data must go, 0 when data allowed is 0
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
as a WriteBack on ``lnk_req``, and its data on ``lnk_dat``. WriteBacks go
ahead of waiting acquires on ``lnk_req``. Up to three acquires already taken
into the ``lnk_req`` output stage leave before it. The upgrade does not wait for its victim, so the order between the
BackInvalidate and the upgrade's ``lnk_req`` and ``l2_gnt`` is free.

Without contention and without a victim, the upgrade's request is transferred
on ``lnk_req`` 8 cycles after its ``l2_req`` transfer, and its ``l2_gnt`` 3
cycles after the grant's ``lnk_gnt`` transfer. The entry is freed at the later
of the second edge after its ``l2_gnt`` transfer and the edge at which its bank
reads the row for its tag update. An entry is therefore held for about 13
cycles plus the host's round trip (from the ``lnk_req`` transfer to the
``lnk_gnt`` transfer). The ``workload`` run's host grants 8 cycles after it
samples ``lnk_req``; with that host the gateway must accept one upgrade a
cycle, which the run checks. The block plan derives the rate at longer round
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

The buffer has 64 lines, but at most 32 are in use at once, because each of the
32 tracker entries keeps its line until its message and data have left at the
pins. The 64 lines remain because the plan sized the buffer pair for them and
the range flush of the final revision fetches dirty lines through the same
buffer.

The chip enable of an SRAM is asserted only in a cycle in which the SRAM is
written or a word is read whose data the logic uses, and the power figures of
the block plan assume this. For the buffer SRAMs that is a write of an
``l2_dat`` beat taken without error, or a read of the beat that the ``lnk_dat``
output stage takes in the next cycle. While that stage is full, because
``lnk_dat_ready`` is held low, the next beat is read again in every cycle that
it waits, since the stage takes it straight from the SRAM output and an
``l2_dat`` write to that SRAM replaces the output. For the
tag SRAMs it is a lookup (snoop, upgrade, grant update or walk), an owed write
or a row of the tag clear. The clear writes set 0 in every cycle of a core
reset and then each set once.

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

Range flush
-----------

In the final revision software can flush a range of line addresses. The
gateway walks every set of its tags, back-invalidates each tracked line in
range in the L2, writes the dirty ones to the host and then sets a done bit.
The walk uses the back-invalidation path of upgrade victims (see Upgrades), so
it adds no port and no message. In the base revision the flush registers read
0 and ignore writes, and STATUS[2] reads 0.

Software runs a flush as follows:

1. Read FLUSH_CTRL and wait until busy is 0. Busy can stay 1 while
   CTRL.enable is 0, because a walk that waits for an L2 answer or a host
   grant goes on only with the inputs enabled (see below).
2. Write the first line address of the range to BASE_LO and BASE_HI, and the
   last to LIMIT_LO and LIMIT_HI.
3. Write FLUSH_CTRL with bit 0 set. With CTRL.enable at 1 this starts the
   walk, clears STATUS[2] and FLUSH_CTRL.refused, and sets FLUSH_CTRL.busy.
   With enable at 0 the start is refused.
4. Poll FLUSH_CTRL until busy reads 0, which can again last as long as
   enable is 0. Then act on refused and done:

   * Refused 1 means that CTRL.enable was 0 when the start was decided, and
     nothing was flushed. If software cleared enable itself, it sets enable
     again and runs the flush again. Otherwise a core reset came after the
     gateway was brought up, and the reset can be too short to set RSTAT[0].
     Software then brings the gateway up as in section Registers and runs
     the flush again. It does not set enable alone in this case, because
     the bring-up also waits for the tag clear and the L2's invalidation,
     and a write of CTRL also writes the gateway ID.
   * With refused 0, software reads STATUS[2]. Done 1 means that the walk
     has ended. Done 0 means that a core reset came after the start.
     Software then brings the gateway up and runs the flush again.

This procedure applies to the final revision only, because busy, refused and
done read 0 in the base. Software tells the revisions apart by writing a
flush base register and reading it back.

A start is decided one ``clk_core`` cycle after the core does the write of
FLUSH_CTRL (see Flush start decision). It is taken when no walk is running
and CTRL.enable is 1. With no walk running and enable 0 it is refused. A
refused start starts nothing, busy stays 0, done keeps its value and
FLUSH_CTRL.refused is set. A start decided while a walk is running is
ignored (see Flush start and range). Refused is cleared by the next start
that is taken and by a core reset, and a register reset leaves it. Busy and
refused are never 1 together.

The start is decided before its write is acknowledged at ``reg_ack``, so
every later access sees the outcome, unless a core reset came after the
write (see Core reset alone). A write returns the value before the write, so
the start write does not show its own outcome, and software sees it in the
reads of step 4. A start write that returns busy 1 was written during a walk,
and its start may have been taken or ignored. Software that writes one waits
for busy 0 and starts again, which at worst repeats the walk. Software that
follows step 1 never writes one.

From the acknowledge of the write that starts a walk until the walk ends,
busy reads 1 and done reads 0. Busy falls and done rises at the same edge.
Done then stays 1 until the next start that is taken or a core reset. A write
of FLUSH_CTRL with bit 0 clear has no effect.

The walker copies base, limit and the gateway ID (CTRL[7:4]) when the walk
starts. A tracked line is in range when base <= line <= limit as unsigned
44-bit numbers, where line is the full line address with the copied gateway
ID in bits [3:0]. The gateway-ID bits take part in the compare, so for a
range of physical addresses software writes its first and last line and
every gateway flushes its own lines within it. A write of CTRL during a walk
does not change the copy.

The walk takes set 0 to set 255 in turn. For each set index the eight banks
look that set up in parallel, each through its own arbiter, and the walk goes
on to the next set index once every bank has finished the current one. That
is 2,048 bank sets in all. In a walk lookup:

* A way is hit when it is valid (S, E or M), its line is in range and no live
  upgrade has reserved it. A way with bad parity counts as invalid and is
  logged and rewritten as zero, as in every lookup (see Tag parity error).
* The lookup acts on at most one hit way, way 0 first. That way is set to I in
  the tags, and its line is sent as a BackInvalidate on ``l2_snp`` through the
  bank's internal tracker entry (tracker index 24 plus the bank).
* The bank finishes the set with a lookup that finds no valid way in range
  and no way reserved by a live upgrade, valid or not, while no upgrade of the
  set taken before the edge of that decision is still to be looked up.
  Otherwise it looks the set up again: for the second hit way once the
  internal entry is free, and after a lookup that hit nothing, only once
  each upgrade that stopped it has dropped its reserved way or had its
  lookup. The bank does not poll a set held by an upgrade.

The line's tag state decides what follows, exactly as for a victim:

========= ===================================== ===========================================
Tag state ``l2_snp``                            L2 answer and result
========= ===================================== ===========================================
S         BackInvalidate, data allowed 0        any answer frees the entry, nothing to the
                                                host (dirty is a protocol error, taken as
                                                clean)
E or M    BackInvalidate, data allowed 1, with  dirty: WriteBack on ``lnk_req`` with the
          a buffer line reserved first          line rebuilt with the gateway ID, and both
                                                beats on ``lnk_dat``. Clean or not held:
                                                the buffer line and the entry are freed,
                                                nothing to the host
========= ===================================== ===========================================

A walk's WriteBack and data keep the order toward the host of a victim's, and
its BackInvalidates and dirty lines count in CNT_BACKINV and CNT_DIRTY.

A bank makes a walk lookup of a set only while all of these hold:

* the tag clear is done, the bank has not finished the set, and no upgrade
  that stopped its last lookup still holds its way or waits for its lookup;
* the bank's internal tracker entry is free and no upgrade lookup of the bank
  holds the right to it;
* no tracker entry, host or internal, holds a line of the set, and the snoop
  at the queue head is not for the set;
* the set has no read in flight and no owed write pending in the bank (the
  set interlock of every lookup).

The walk request is eligible while the first three hold, apart from the tag
clear, which the arbiter checks with the set interlock. The request is
raised at the edge after a cycle in which it is eligible.

The right to the internal entry is decided in one place. The walk claims it
in every cycle in which its request is eligible or raised and while its
lookup is in flight, and an upgrade is given the right at issue only in a
cycle without that claim. When both could take the free entry in one cycle,
the walk wins. The claim ends at the edge after the walk's decision is
recorded, which is the edge at which a hit line is loaded into the internal
entry, so no cycle lies between them.

A snoop for the set of a raised walk request waits at the queue head from
the edge at which the request is raised. If the bank's arbiter takes the
walk lookup at the next edge, the snoop waits until the lookup's decision is
recorded and a hit line is in the internal entry. Otherwise the request
falls at that edge, because its set is at the head, and the snoop leaves
after it. No snoop of a set enters the bank's snoop input while the bank's
walk request for that set is raised or its walk lookup is in flight.

Done is set once every bank has finished all 256 sets and every internal
tracker entry that the walk used has been freed. An entry is freed when the
L2 answers clean or not held, or after a dirty answer when the WriteBack and
both data beats have been transferred at the pins. A read of STATUS that
returns done 1 therefore comes after every ``l2_rsp``, WriteBack and
``lnk_dat`` transfer of the walk. Clearing CTRL.enable during a walk does
not stop it. The walk goes on, but the L2's answers and the host's grants
are taken only while the inputs are enabled, so a walk that waits for one of
them ends only once software sets enable again. Busy then stays 1 as long
as enable is 0.

Priority and progress
~~~~~~~~~~~~~~~~~~~~~

Each bank's arbiter takes lookups in this order: snoop lookup, grant update,
upgrade lookup, walk. A raised walk request counts each cycle in which its
set is clear of the set interlock and it is not taken, up to 8. With its
count at 8 it goes ahead of upgrade lookups, so it takes the first cycle in
which the bank starts a lookup with no snoop lookup and no grant update
ready. The bank's upgrade input has one count of its own, which clears
whenever an upgrade lookup is taken. An upgrade forced by that count goes
first, even ahead of snoops as in the base revision, and the walk then takes
the next such cycle. The walk's count holds while the request is not raised
or waits on the set interlock, and clears when the walk lookup is taken.
This gives these promises:

* Walk: a raised walk request with its count at 8 is taken in the first or
  second cycle in which its bank starts a lookup with no snoop lookup or
  grant update ready and its set is clear of the set interlock. Upgrade lookups cannot hold it off for longer,
  whether they are put back or not, because an eligible walk also wins the
  right to the internal entry. Snoops and grant updates keep their
  priority, so a bank that has one of them ready in every cycle holds its
  walk off, and done waits for it. The time to done is therefore not bounded
  by the gateway alone. A set can also wait for snoops to it, for the
  internal entry, and for an upgrade that holds a way of it until the host
  grants it. Once every upgrade has been granted or retried and every
  BackInvalidate answered, the walk ends.
* Snoops: the walk never takes a lookup slot ahead of a snoop lookup. Its
  only effect on a snoop is the wait at the queue head for the walk request
  or lookup of the snoop's set. The 8-cycle miss bound applies to a miss that
  meets none of these: a head wait for the walk, a set interlock, or a forced
  upgrade slot. In the sustained workload with a flush running, misses that
  met one of them are counted and reported apart, and all others must meet
  the bound.
* Grant updates: the walk never goes ahead of them.
* Upgrades: a forced walk slot delays an upgrade lookup by one cycle. While
  the walk claims the internal entry, an upgrade of that bank that needs a
  victim is put back to wait with no tag change, as under Upgrades.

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
0x0040          BASE_LO      rw      [31:0] flush base, line address bits [31:0]
0x0044          BASE_HI      rw      [11:0] flush base, line address bits [43:32]
0x0048          LIMIT_LO     rw      [31:0] flush limit, line address bits [31:0]
0x004C          LIMIT_HI     rw      [11:0] flush limit, line address bits [43:32]
0x0050          FLUSH_CTRL   rw      [0] start (write 1 requests a start, reads 0),
                                     [1] busy (read only), [2] refused (read only)
0x0800          RSTAT        rw1c    [0] core reset seen (sticky), [1] core in reset
                                     (live, read only)
=============== ============ ======= ==================================================

The five flush registers and STATUS[2] exist in the final revision only. They
reset to 0 with the core, busy and refused included. Their read-only and
unlisted bits ignore writes, and the unlisted bits read 0. In the base
revision 0x0040 to 0x0050 read 0 and ignore writes, as unmapped addresses
do, so a start there neither runs a walk nor sets refused, whatever the
value of CTRL.enable, and STATUS[2] reads 0. Section Range flush gives their
use.

The counters are 32 bits and wrap. A core reset clears them and a register
reset leaves them. CNT_SNOOP and CNT_UPGRADE count at the edge after the
transfer. The others count when the message enters the three-entry output
stage of its channel, so during traffic a count can include up to three
messages, or two dirty lines, not yet transferred at the pins. The counts are
exact once traffic has drained. A snoop dropped for want of a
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

Software brings the gateway up by waiting for STATUS[0] and, after a core
reset, for the L2's invalidation of the gateway's lines (see Core reset
alone), then writing CTRL with the gateway ID and enable set. Software
changes the gateway ID only while enable is 0. Clearing enable disables the inputs and stops the credits. Work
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
``reg_req`` rising, or of the end of a register reset if later. Cycles are
counted from the cycle in which ``reg_req`` rises: ``reg_ack`` is high in the
second cycle after it for RSTAT, and at the latest in the twelfth for the
other registers.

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
(see Upgrades). An upgrade of its line taken at the edge at which the entry is
freed does not meet it. It is granted from the edge at which the table takes
its grant. A snoop is in flight from the edge it leaves the queue up to and
including the edge after the transfer of its response or its last data beat,
whichever is later.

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
* An upgrade taken after the edge at which another upgrade's lookup in its
  set is chosen for issue, up to and including the edge at which that
  lookup's decision is recorded, is retried if the lookup chooses a valid
  victim.
* A victim marks lost every upgrade of its line that has no grant yet,
  including aliases of the line, apart from the upgrade that chose it. A lost
  upgrade releases its way. Its Retry and the victim's BackInvalidate leave
  in either order, because a Retry installs nothing at the L2.
* Lookups in one set are made one at a time, and a lookup waits while the
  set's victim is being back-invalidated, so two upgrades that need victims in
  one set take them one after the other.

Back-invalidation and host snoop
--------------------------------

A victim is set to I in the tags when it is chosen. Its line goes into the
bank's internal tracker entry, which is freed by a clean or not-held
``l2_rsp``, or after a dirty answer by the later of the WriteBack and the
last data beat. An internal entry holds its line up to and including the edge
after the ``l2_rsp``, WriteBack or last beat that frees it. While it holds
the line, a host snoop to the line waits at the queue head and an upgrade to
it is retried. The snoop is then answered I from the tags, after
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

A host snoop to a line that is in a tracker entry waits at the queue head
until that entry is freed. The exception is a host entry whose snoop was
answered from the tags (a miss, or SnpShared on S). It sends nothing to the
L2 and does not hold a later snoop of its line back. Every other host entry
and every internal entry does. Snoops behind a waiting snoop in the queue wait
too. A snoop also waits while an upgrade lookup in its set is in flight, from
the edge at which the lookup is chosen for issue until its decision is
recorded, which takes a few cycles.

Responses to snoops of one line leave on ``lnk_rsp`` in the order in which the
snoops left the queue, whether a snoop waited or not. A host entry answered
from the tags holds its line while its snoop is in flight, so an upgrade to
the line is retried while it does (see Snoop and upgrade to one line).

Range flush walk
----------------

The walk meets other requests only in the tags of a bank and through the
internal tracker entry. Lookups of one set are made one at a time, and each
sees the tag writes of the ones before it. A walk hit enters the upgrade
table's conflict check as a victim does. Lines that agree in bank, set and
the low 8 bits of the tag are one line here too.

Host snoop to the line:

* A snoop that has left the queue before the walk lookup of its set is taken
  is looked up first, because the walk waits while a tracker entry holds a
  line of the set, and is answered as if no walk ran. The walk then looks the
  set up once the snoop's entry is freed and finds the line as the snoop left
  it: I after SnpInvalid, or S after SnpShared, which it back-invalidates
  with data allowed 0.
* A snoop that is at the queue head before the walk lookup of its set is
  taken holds that lookup back, and then goes as above.
* A snoop that reaches the queue head while the walk request of its set is
  raised or its walk lookup is in flight, or while the walk's internal entry
  holds its line, waits there.
  When the walk hit its line, the snoop waits until the entry is freed and is
  then answered I from the tags. A WriteBack of the line and its data are
  transferred before that response.
* A snoop after the walk has passed the set is answered normally.

Host snoop to another line of the set: the walk lookup waits while the
snoop's tracker entry holds its line, and the snoop waits at the queue head
while a walk request of its set is raised or its walk lookup is in flight.
A line in the walk's internal entry does not hold back a snoop to another
line.

Upgrade to the line, by the phase of the upgrade when the walk hits the line:

* Taken, and not yet decided by its lookup (waiting, issued or in its bank):
  marked lost and answered Retry on ``l2_gnt``. It sends no ``lnk_req``.
  The Retry and the walk's BackInvalidate of the line leave in either order,
  as for a victim, so the Retry can be transferred while the BackInvalidate
  still waits for ``l2_snp_ready``.
* Taken at the edge at which the walk hit is recorded, in the hit's set:
  retried, as at a victim's edge.
* Taken later, while the internal entry holds the line: retried (see
  Back-invalidation and host snoop). After the entry is freed the line is not
  in the tags and the upgrade is handled normally.
* Looked up, not granted: when its lookup found the line in the tags it
  reserved that way, so the walk skips the way and looks the set up again
  once the upgrade has ended. The walk then back-invalidates the line in the
  state that the grant wrote, and the L2 sees the ``l2_gnt`` before the
  BackInvalidate. When the upgrade was lost in the meantime it reserves no
  way and the walk takes the line at its next lookup. When its decision and
  the walk lookup come in adjacent cycles, either the walk sees the
  reservation and waits, or it takes the line first and the upgrade is
  retried. The order between the two is free.
* Granted, tag update pending: the walk skips the reserved way and looks the
  set up again once the upgrade's entry is freed, then back-invalidates the
  line. The L2 sees the ``l2_gnt`` first.

An upgrade lookup of any line of the set waits while the walk's internal
entry holds a line of the set, as for a victim (see Upgrades).

An upgrade that reserved an invalid way (its line was not in the tags): the
walk does not finish the set while the way is reserved, whether the grant
update has written the line yet or not. It looks the set up again once the
upgrade's entry is freed and back-invalidates the line that the grant wrote.
An upgrade of the set that was taken before the edge at which a walk lookup's
decision is recorded, and has not had its own lookup, keeps the set from
being finished by that lookup in the same way.

An upgrade taken at or after the edge at which the walk finishes its set can
leave its line tracked after done. The flush covers the lines that are
tracked in range, or reserved by an upgrade, when the walk finishes their
set. Software that needs the range empty keeps the L2 from upgrading lines
in range from before the start until done.

Victim of an upgrade in the walked set:

* An upgrade's victim takes the internal entry, and the walk of that set
  waits until the entry is freed. The victim is then I and the walk leaves
  it. Its WriteBack is the victim's own and is sent once.
* When the walk hits a line first, the line is I at the upgrade's later
  lookup, which takes that way as a free way and needs no victim.
* Only one lookup of a bank at a time, upgrade or walk, holds the right to
  the internal entry. When an upgrade lookup and the walk could take it in
  the same cycle, the walk wins, and the upgrade is issued without the right
  (see Range flush).

Writeback in the buffer: a line whose snoop response or WriteBack, or whose
data, is still to be transferred is held by its tracker entry, so the walk of
its set waits until both have been transferred. The walk never sends a second
WriteBack for such a line. Its own dirty lines share the buffer with snoop
and victim data, and lines leave on ``lnk_dat`` in the order in which their
beat 0 arrived, so their order against other lines is free.

Flush start decision
--------------------

The core does register accesses one at a time, in the order of the
handshake, so a write of CTRL and a write of FLUSH_CTRL never meet in one
cycle. The core does the write of FLUSH_CTRL at an edge E, at which it also
raises the acknowledge toward the register domain. The walker decides the
start at E+1, from busy and the CTRL[0] register as they are between E and
E+1. A walk is running for the start when busy is 1 between these edges.
Enable then holds the value of the last CTRL write done before E, or 0 when a
core reset came after that write. The decision does not use STATUS[1], which
also waits for the tag clear.

* A start in the access after a CTRL write that clears enable, with no walk
  running, is refused. A start in the access after a CTRL write that sets
  enable is taken.
* A CTRL write that sets enable after a refused start starts no walk, and
  refused stays 1. The next start, now with enable 1, is taken and clears
  refused.
* A walk whose busy falls at E is no longer running when the start is
  decided. The start is then taken with enable 1 and refused with enable 0,
  although the write returns FLUSH_CTRL with busy 1.
* A walk whose busy falls at E+1 is still running when the start is
  decided. The start is ignored and not refused, whatever the value of
  enable, and the walk sets done at E+1. The write returns FLUSH_CTRL with
  busy 1, and the reads that follow give busy 0 and done 1 for the old
  walk, although the range written for this start was not walked.

Software that writes a start only after it has read busy 0 meets neither of
the last two cases. A core reset between the write and the decision is
covered under Core reset alone.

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

Flush start and range
---------------------

* A start decided while a walk is running (see Flush start decision) is
  ignored and logs nothing, whatever the value of CTRL.enable. The running
  walk goes on with its own range, done stays 0 until it ends, and refused
  stays 0. The write returns FLUSH_CTRL with busy 1.
* A write of BASE_LO, BASE_HI, LIMIT_LO or LIMIT_HI while busy is 1 takes
  effect in the register at once and reads back, but the running walk keeps
  the values copied at its start. The next start uses the new values.
* A limit below the base is an empty range. The walk still looks up every
  set, touches no line, sends nothing and sets done.
* A range that holds none of this gateway's lines, for example because its
  gateway-ID bits exclude them, behaves the same way.
* Base equal to limit is a range of one line.
* The whole address space is base 0 (BASE_LO and BASE_HI 0) and limit all
  ones (LIMIT_LO 0xFFFFFFFF, LIMIT_HI 0xFFF). Every line tracked when the
  walk reaches its set is flushed.
* A start decided with CTRL.enable at 1 while the tag clear after a core
  reset is still running is taken, because the decision uses the CTRL[0]
  register and not STATUS[1]. Busy reads 1 from then on, and the walk
  begins when the clear ends.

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
  transfer is taken while the core is in reset. Transfers taken at or before
  that edge are lost with the rest of the core state.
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

A range flush in progress ends at once. Busy, done and refused read 0, and
the flush registers are reset to 0. The walk's BackInvalidates, WriteBacks
and data in flight are lost with the rest of the core state, and the L2's
invalidation after the reset covers its lines. A refused start before the
reset leaves nothing behind, because the reset clears refused.

A start that the core has written before the reset ends the same way. When
the reset clears the walker at the decision edge (see Flush start decision),
the start is discarded and is neither taken nor refused. A later reset ends
its walk or clears refused. In both cases busy, done and refused read 0
after the reset and nothing of the start is sent. The write returns
FLUSH_CTRL as it was before the write, also when its acknowledge is held
across the reset. Busy, refused and done all at 0 after a start therefore
mean that a core reset came after it.

CTRL is 0 after the reset, so every start until software writes CTRL with
enable set is refused. This includes a write that waited across the reset
and is done in the first cycle after it. That write returns 0, and then
FLUSH_CTRL reads 0x4 (refused), STATUS[2] reads 0 and nothing is sent.
Reads of the flush registers in that cycle return 0. Software recognizes
the reset from refused, as in step 4 under Range flush, and brings the
gateway up before it starts a walk.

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

A register reset alone does not touch a range flush, because the walk and the
flush registers are in the core. A walk in progress goes on, and busy, done,
refused, base and limit keep their values. A write of FLUSH_CTRL in progress
when the register reset starts may or may not have been done, as for any
write. A request still held when the register reset ends is served again as
a new access to the flush registers as they are, so a start can be decided
twice. With CTRL.enable at 1 the second is ignored while the walk of the
first runs, and otherwise repeats the walk. With enable at 0 both are
refused, and the second sets refused again with no further effect. The
served access returns FLUSH_CTRL as the first write, if it was done, left
it.

After the register reset software reads FLUSH_CTRL. Busy 1 means that a walk
runs, and software goes on with step 4 under Range flush. Refused 1 is
handled as in step 4. With both at 0 software writes start again, which at
worst repeats the walk.

Power-up
--------

At power-up both resets are asserted together, with the clocks running.
``rst_reg_n`` is held low for at least three ``clk_reg`` edges, and
``rst_core_n`` for at least as long as a core reset above. The core takes no
register access while ``rst_reg_n`` is low.
