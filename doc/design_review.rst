=========================
Kudu-SGW design review
=========================

The block plan was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. Each looked for
one kind of failure (ordinary operation, limits with errors and mode changes,
or the budgets), worked concrete cases through the plan step by step,
recomputed its budgets, and reported only faults shown by a failing case. The
review found fourteen faults, eleven serious and three moderate. All are fixed
in the plan, and each is covered by a model, a testbench run, a check in CI or
a run record.

The testbench runs are named by their ``+test`` argument (``make sim
TEST=name``), and every one of them runs in four-state simulation, where the
SRAM models power up unknown and the bench fails on an unknown valid, ready or
acknowledge. ``make model`` checks the message and pipeline models and then
their variants, each of which turns one rule off and must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two upgrades to one set pick the same free way, and the second grant's
       row write drops the first line, which the L2 then holds untracked. A
       grant's write of a row read before the host round trip also undoes a
       snoop's invalidation.
     - serious
     - Grant update is a read, merge and write in the bank under the set
       interlock. The table records set and reserved way, victims skip
       reserved ways, and an upgrade to a set with both ways reserved is
       retried.
     - ``make model``: pipeline model and its ``SET_INTERLOCK`` variant;
       ``races``
   * - DR-2
     - A grant is marked and its entry freed while ``l2_gnt_ready`` is low. A
       snoop to the line reaches the L2 first and is answered clean, and the
       grant then arrives for a line the L2 has dropped.
     - serious
     - The entry lives until its tag write and its ``l2_gnt`` transfer, a
       snoop to a granted line waits at the queue head, and the L2 applies an
       accepted grant before any later snoop.
     - ``make model``: message model with its ``SNOOP_WAITS_ON_GRANT`` and
       ``DOWN_ORDERED`` variants, pipeline model with its
       ``SNOOP_WAITS_ON_GRANT`` and ``GRANT_PIN_COUNTS`` variants; ``races``
   * - DR-3
     - L2 snoop responses shared ``l2_req`` with upgrades. With all sets full
       and the table full, the responses that would free the internal
       trackers sit behind an upgrade that cannot be taken.
     - serious
     - A separate ``l2_rsp`` channel, always ready while enabled. ``l2_req``
       carries upgrades only.
     - ``make model``: pipeline model, whose deadlock check runs with a
       one-entry table and one internal entry; ``full_table``
   * - DR-4
     - A snoop stalled in one bank and a snoop to another bank finish
       together. An OR merge of bank results sends one response under the
       wrong ID and loses the other.
     - serious
     - Each bank result has its own holding register and is written into its
       snoop's response slot by index. Response order is free.
     - ``bank_stall``
   * - DR-5
     - The stated workload needed 1.25 tag writes and 1.25 ``l2_req``
       messages a cycle on single buses.
     - serious
     - ``l2_rsp`` as in DR-3. Owed writes are done inside the bank through a
       two-entry queue, and only grant updates use the update bus (about 0.55
       accesses per bank per cycle).
     - ``workload``
   * - DR-6
     - The tag SRAMs were never cleared. From all ones every way reads as a
       valid M entry, and the first upgrade back-invalidates a phantom line
       and waits forever.
     - serious
     - A clear sequencer zeroes all sets after every core reset, readies and
       credits stay low until it is done, and the SRAM models power up
       unknown.
     - ``core_reset``; every run, from unknown SRAM contents. Netlist runs
       from all ones and from random contents are not in place yet
   * - DR-7
     - After a core reset alone the gateway ID reads 0 while credits return,
       and the next writeback goes to gateway 0's range.
     - serious
     - An enable bit that resets to 0, no readies or credits until software
       writes the ID and sets it, and a sticky core-reset bit in the register
       domain.
     - ``core_reset``
   * - DR-8
     - A grant arriving during a core reset is taken by logic in reset, 16
       credits are returned to a host that still holds some, and a stale grant
       marks a reused entry.
     - serious
     - Readies are low in reset, clear and disable. A core reset also resets
       the channel state in the link layer and the L2. Upgrade IDs carry a
       generation bit, and stale grants and snoops without a credit are
       dropped and logged.
     - ``core_reset``, ``errors``
   * - DR-9
     - In a mid-traffic core reset a clock gate's enable sources are in reset,
       the gate closes, and an upgrade entry keeps its valid bit.
     - moderate
     - The ``clock_gate`` wrapper ORs the synchronized reset into the enable.
     - ``core_reset``, ``reg_reset``, both in four-state simulation
   * - DR-10
     - A ready input registered at the pin is seen one cycle late, so a beat
       not taken is dropped or a beat taken is sent twice.
     - moderate
     - Every pin has a register except ready inputs, which drive their output
       stage's load enables directly.
     - ``random`` (seeds 1 and 2)
   * - DR-11
     - With 15 um bands and 2 um halos the buffer column needed 80.8 um of a
       76 um core, and the clusters had 30 um of row where they needed 50.
     - serious
     - Utilization is measured over the core less macros and halos, giving
       about 320 x 80 um, with the row and cluster widths in the plan.
     - ``check-floorplan`` in CI (utilization, keep-outs, pin sides, macro
       orientation), run records in ``runs/``
   * - DR-12
     - With the buffer SRAMs in R0 or MY the write bus passes the read span
       and every bit jogs on M6 over the macros, 549 nets on 548 usable
       tracks.
     - serious
     - B0 placed R180 and B1 MX, read pins toward the north edge and write
       pins toward the south.
     - ``check-floorplan`` in CI (macro orientation), the global-route
       congestion report and picture in the run records in ``runs/``
   * - DR-13
     - A hand-built clock trunk left gated registers off the balanced tree
       (84 ps of skew), and port registers behind gates broke the port skew
       limit.
     - serious
     - The tree builder builds from the west pin with the clock wire's RC and
       a non-default rule, gates are tree nodes, and the SRAM clock pins are
       hung back early after the tree.
     - ``make signoff`` clock checks, and skew at both corners in the
       clock-tree run record in ``runs/``
   * - DR-14
     - The depth rule compared a synthesis count with a placed estimate. A
       first synthesis 7,000 cells short would pick depth 48 and land the base
       near 51,400 placed cells.
     - moderate
     - A trial placement gives the synthesized-to-placed factor before
       ``UPG_DEPTH`` is set.
     - ``runs/trial_depth.rst`` (depth 24)

Changes after the first review
==============================

The rows below come from a second review, of the changes made after the first
one, by reviewers who were given only the requirements, the plan and the list
of changes. Rows DR-24 to DR-26 record cases that were worked without finding
a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Bank 2 set 0x41 holds V and W in S. Upgrade X to a new line of the set
       and upgrade UV of V wait for lookups. X chooses V as its victim and
       back-invalidates it, but UV is not marked lost. UV goes to the host,
       and the L2 later gets a grant for V after it was invalidated.
     - serious
     - A victim marks lost every upgrade of its line that has no grant yet,
       aliases included, as a leaving snoop does. A lookup that finds its
       line in a way that another upgrade holds is retried.
     - ``races`` (this case is not in the testbench yet); RTL assertions
       that two live entries never hold one line and a set never holds one
       line in both ways
   * - DR-16
     - If a request counted as sent only at the pins, one in the output
       register whose ready rises in the loss cycle would be transferred but
       counted unsent. The entry is reused with the same generation and
       takes the stale grant, giving two owners.
     - serious
     - Holds as built. A request is sent when it is taken into the
       ``lnk_req`` output stage, and is then always transferred while its
       entry waits for the grant. The interface states this.
     - ``errors`` (wrong-generation and repeated grants), ``random``
       (seeds 1 and 2, every ready toggled). The case with
       ``lnk_req_ready`` rising in the loss cycle is not in ``races`` yet
   * - DR-17
     - At depth 24 one upgrade a cycle holds only for a host round trip of
       about 4 cycles or less, and the rate at longer round trips was not
       stated.
     - serious
     - The table frees entries sooner, and ``UPG_DEPTH`` is chosen for
       throughput rather than nearest the cell target. The plan states the
       depth, the rate formula and the rate at longer round trips.
     - ``workload`` (host grants within 2 cycles), which measures 0.999 at
       this depth and is listed as failing in ``tb/pending``. No run at a
       longer round trip yet
   * - DR-18
     - With one internal entry per bank, a back-invalidation blocks every
       upgrade lookup in its bank, not only those that need a victim. With
       one upgrade in 4 needing a victim the mean added wait is 20.6 cycles
       and the table fills.
     - serious
     - Lookups start regardless. One lookup of a bank at a time holds the
       right to its internal entry, and a lookup that needs a victim without
       it is put back to wait with no tag change.
     - ``full_table`` (one upgrade a set, each needing a victim),
       ``bank_stall``. The ``workload`` has no victims, so the rate with a
       back-invalidation fraction is not measured
   * - DR-19
     - The lookup's tracker check reads registered entries and misses a
       snoop to the same set that leaves the queue in the same cycle. The
       lookup may then choose that line as its victim, and two L2 snoops are
       open on one line.
     - moderate
     - The head snoop waits while a lookup of its set is in the issue
       register or in its bank. An RTL assertion checks that no lookup starts
       in the cycle a snoop to its set leaves.
     - the RTL assertion in every run; ``races``
   * - DR-20
     - If only the oldest waiting upgrade is tried, one blocked set holds
       back the lookups of every bank.
     - moderate
     - Every waiting entry is tried each cycle, so eligible entries pass
       blocked ones.
     - ``full_table``, ``workload``
   * - DR-21
     - In the final revision the flush walk has only its bank's internal
       entry, and upgrades outrank it, so the done bit may never be set.
     - moderate
     - Closed in the final revision. The walk claims the internal entry's
       right whenever it is eligible and the entry is free, and its age count
       gives it a slot ahead of upgrade lookups (FR-2, FR-3, FR-8).
     - ``flush_reset`` (the workload with a walk running)
   * - DR-22
     - The trial figures must say whether the 19-bit compare is in them,
       or the depth rule picks another depth.
     - moderate
     - Holds. The trial RTL already compared 19 bits, and the plan says so.
     - ``runs/trial_depth.rst``
   * - DR-23
     - A grant whose index is 24 to 31 must be taken as naming no upgrade.
     - minor
     - Holds. An index at or above the depth matches no entry, and the grant
       is dropped and logged.
     - ``errors`` (a stale grant with index 63)
   * - DR-24
     - None found. With the 19-bit compare a false match only adds a wait, a
       loss or a retry, and a false loss looks to the host like a silent
       clean drop. An alias wait counts as contention for the 8-cycle bound.
     - none
     - None needed.
     - ``races``; alias pairs are not in the testbench yet
   * - DR-25
     - None found. A snoop beats a grant taken in the same cycle, with the
       same outcome as a grant one cycle later.
     - none
     - None needed.
     - ``races`` (grant one cycle before and after a snoop)
   * - DR-26
     - None found. Bank waits for upgrade lookups average 0.16 to 0.2 cycles
       at one upgrade a cycle over eight banks. A bank now holds two lookups
       of different sets.
     - none
     - None needed.
     - ``workload``

Cases from a later reading of the plan
======================================

A later reading of the plan and the requirements, with nothing run, raised the
five cases below. Each holds against the plan as written, which left the rule
open. Four were already settled in the interface specification and the RTL,
and the fifth only in part. Each now has a port check that runs in every
testbench run and a directed case, and each check fails on a patched copy of
the RTL or the bench (``make bench-bad``, cases in ``tests/cases/bench_*``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - A host snoop to V leaves the queue and waits at its bank while upgrade
       X of the same set looks up. X picks the modified V as its victim, and
       the snoop is answered I from the tags or from a second L2 snoop while
       the data is still in the L2 or the buffer.
     - serious
     - Holds as built. A snoop holds its tracker entry from the edge at which
       it leaves the queue, and a lookup is put back while any tracker entry
       holds a line of its set, so V cannot be chosen. A snoop to the set
       waits at the head while a lookup of the set is in the issue register
       or in its bank (DR-19).
     - ``races`` (snoop to V against X, offsets -8 to +8, SnpShared and
       SnpInvalid); coherence and two-open-snoops checks in every run
   * - DR-28
     - With a one-bit generation, an entry that loses twice and is reused
       within one host round trip takes the late grant of its first request
       and writes ownership of another line.
     - serious
     - Holds as built. An entry that loses after its request was sent waits
       for the host's grant before it answers Retry and frees, so an index
       returns to ``lnk_req`` only after its previous grant. The host answers
       every Acquire exactly once. The interface states both.
     - ``races`` (two losses and a reuse with grants delayed 120 to 200
       cycles); index-reuse and granted-line checks in every run
   * - DR-29
     - A dirty victim's WriteBack waits on ``lnk_req`` while the host holds
       ``lnk_req`` until its snoop to the victim is answered, and the snoop
       waits for the victim's tracker entry: a deadlock.
     - serious
     - Holds as built. The interface requires the home to keep taking
       ``lnk_req`` while a snoop is open, and the victim's entry is held until
       its WriteBack and both beats have been transferred. A host that breaks
       the rule deadlocks the bench, as the message model's variant does.
     - ``buffer`` (WriteBack on a slow ``lnk_req`` with a snoop to the
       victim); order check and snoop watchdog in every run
   * - DR-30
     - A buffer line is freed when its data has left, before the response
       that names it. A second snoop then takes the line, and the host holds
       two data blocks with one ID.
     - serious
     - Holds as built. A buffer line is freed only when its last beat and
       the response or WriteBack naming it have both been transferred at the
       pins, and the n-th message naming a line pairs with its n-th data.
     - ``buffer`` (data 10 to 40 cycles before the response, ``lnk_rsp``
       held, lines recycled); pairing check in every run
   * - DR-31
     - A core reset clears the tags while the L2 still holds modified host
       lines. A later snoop misses the tags and is answered I, and the host
       uses stale memory.
     - serious
     - Settled in the interface specification. A core reset also
       invalidates every host line of this gateway's range in both L2
       slices, modified data there is reported lost by the L2, and software
       enables the gateway only after that invalidation. The bench's L2
       model does so, and the reference model follows it.
     - ``core_reset`` (modified lines in the L2 at the reset); inclusion
       check in every run, which fails with an L2 model that keeps its lines

Review of the base as landed
============================

The signed-off base was reviewed again before the final revision, against the
requirements and the plan. Five findings came back (R-1 to R-5). A review of
commit 666bc94, with both revisions signed off after the buffer pair's move,
added R-6 to R-10, which release 1.1 answers. A review of release 1.1
(d2830e8) added R-11 to R-13, which release 1.2 answers, and a review of
release 1.2 (f59ec46) added R-14 and R-15, which release 1.3 answers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The workload held one upgrade a cycle only over 1,200 cycles with a
       host that granted within 2 cycles. Each lookup cancelled by a tracker
       conflict left a backlog that drained only with ``l2_req`` idle, so
       over 10,000 cycles with a host granting 8 cycles after it samples
       ``lnk_req`` the rate fell to 0.992 and ``l2_req_ready`` fell for a
       full table.
     - serious
     - A second issue slot. Lookups and grant updates to odd banks leave on
       a second bus with their own issue register, tracker check and
       reserved-way check, beside the first, so two start each cycle and a
       cancel no longer leaves a lasting backlog. The even/odd split keeps
       the two selections in parallel, off the conflict-check path. Rate
       1.0000 with no full table over the 10,000-cycle window.
     - ``workload`` (10,000-cycle window, host 8 cycles, round trips 8 to
       20 printed); the plan gives the figures
   * - R-2
     - Global route ended with 3 gcell edges over the reserved share at the
       buffer channel's M5 straps in the pin bands, where about 370 hold
       cells of the ``l2_dat`` pin registers crowd a bin, and the flow
       passed by an overflow limit of 3.
     - moderate
     - Hold repair now pads failing ends only, and the pin fields are held
       to half density in global placement. That left the count of edges
       over to the draw of placement (0 to 8 at the base over five seeds,
       one stopped route), because the upgrade table and the snoop tracker
       lay on either side of the buffer pair and about 2,100 nets crossed
       it, where only M6 runs east-west over the SRAMs. The buffer pair now
       stands at the east end of the row, and a port's lone buffer or
       inverter is placed beside its pin. Global route ends with 0 edges at
       both levels with the limit at 0 (run record of the closure runs,
       section Buffer pair at the east end).
     - global route with the overflow limit at 0, both levels, in the full
       sign-off run
   * - R-3
     - The CI script named the four tools in its tool check, outside
       ``tools/``.
     - minor
     - The check is a make target in ``tools/`` (``make tools-check``), which
       CI calls first.
     - CI
   * - R-4
     - Mutant 27 (buffer RAM 1 enabled in every cycle) survived, because no
       output shows a read that nobody uses, and the specification did not
       say whether such a read is allowed.
     - moderate
     - The interface specification now allows an SRAM enable only for a
       write or a read whose data is used, and the base meets it. The bench
       watches the buffer SRAMs' pins and fails a read whose word never
       leaves on ``lnk_dat``.
     - SRAM-enable checker in every run; ``tests/cases/bench_buffer_enable``
   * - R-5
     - The plan estimated the base at 48,000 cells as placed against 57,752
       synthesized and 71,412 routed.
     - minor
     - The plan's size section now gives the measured figures by unit and
       the cells that scan, trees and repair add, for both revisions.
     - the run records of synthesis and placement
   * - R-6
     - The base started at 56.5% and placed at 58.2%, the final at 61.8%,
       against 50% to start and near 54%. The outline had been frozen from
       the netlist of the RTL freeze, and the floorplan check held the
       measured 59% and 62.5%, so it passed on the miss.
     - serious
     - A new outline sized from the base netlist at 50%, with the tap
       estimate corrected to what tapcell places and B1's east halo left
       out, and a 1.35 um margin that puts the die in the chip's allotment.
       The floorplan check holds the start on the grid checkpoint to the
       requirement (base 50% within 0.5 points, final 51% to 57%) and only
       reports the placed figure. The base starts at 49.82% and the final
       at 52.66% (``runs/outline_1_1.rst``).
     - ``make check-floorplan`` at both levels; ``tests/cases/outline_bad``
       (24 rows fewer) fails it, in CI
   * - R-7
     - The README listed open misses, but ``signoff/pending`` was gone.
     - moderate
     - A miss stands in ``signoff/pending`` with its figure until it is
       met: the die area and the utilization stood there until the new
       outline was built, and the placed size stands there now.
     - ``signoff/pending``; the release run (``runs/release_1_1.rst``)
   * - R-8
     - The own checks of the last full sign-off did not all pass in that
       run: the floorplan check failed and was run again by hand on the same
       build.
     - moderate
     - Release 1.1 rests on one ``make signoff`` from a clean checkout at
       the release commit in which every own check passed.
     - ``runs/release_1_1.rst``
   * - R-9
     - Main's pins differed from release 1.0, and no release covered main.
     - moderate
     - Release 1.1 with its release runs; the integration notes list every
       pin and the changes from release 1.0 by interface.
     - ``runs/release_1_1.rst``; integration notes, section Outline and pins
   * - R-10
     - Global route of the previous outline was 0 at one placement draw and
       1 at another.
     - moderate
     - Global route at two more placement seeds at both levels
       (``make grt-seed``), recorded. In the new outline the final first
       ended 1 edge over at the flow's own seed, on an M5 strap column; the
       placer now gets global route's layer reserves, and every draw ends at
       0.
     - ``runs/outline_1_1.rst``, section Global route in the new outline
   * - R-11
     - The base placed 77,876 cells and the final 83,201, against the
       plan's 48,000 and about 52,000 in the requirements, and only two
       attempts aimed at the size were on record.
     - moderate
     - Three attempts of different kinds, each measured at synthesis and
       placement: the upgrade table's conflict check (rejected, a conflict
       matrix costs more flops than it saves), synthesis at the sign-off
       derate without the constant registers, and fewer cells added by the
       layout. The base places 75,094 and the final 81,475 cells in an
       outline sized again at 50%. The size stays open in
       ``signoff/pending`` with what limits each attempt.
     - ``runs/area_1_2.rst``; the release 1.2 run
   * - R-12
     - The layout added 10,848 cells (16%) to the base netlist, and no
       record broke them down by stage or cause.
     - moderate
     - ``make size-report`` counts the cells of every layout stage by cause.
       Placement no longer keeps the buffers of its timing mode and spreads
       the repair's buffers in a pass of its own, pin-register inputs get
       delay cells as port buffers, and the SRAM clocks hang back 100 ps.
       The layout now adds 9,910 cells at the base, with 552 hold cells where
       there were 1,555.
     - ``make size-report`` at both levels; ``runs/area_1_2.rst``, section
       Attempt 3
   * - R-13
     - The timing model handed to chip integration had not been compared
       with the block's own timing.
     - moderate
     - ``make check-model`` times each slow and fast timing model, in the
       functional views and in new shift views, in a wrapper, and the routed
       block with its SPEF, in the open timer with the same constraints, and
       compares every port's setup, hold and clock-to-output arcs. An arc
       fails where the model is more than 2 ps optimistic or 15 ps
       pessimistic, and a port without arcs needs a reason. The largest
       difference in release 1.2 is +11.94 ps (pessimistic) on the final's
       ``reg_addr[8]`` setup at the slow corner.
     - ``make check-model`` and ``make check-model-bad`` (every setup 40 ps
       lower must fail) in ``make signoff`` at both levels;
       ``runs/model_check.rst``
   * - R-14
     - The clean-checkout ``make signoff`` of release 1.2 did not end in one
       pass: the final's sign-off command was killed for memory while a CI
       run and two other sign-off runs ran beside it, and passed only when
       run again.
     - moderate
     - The release run runs with nothing else on the machine. ``make
       signoff`` runs both levels' own checks side by side and then the two
       sign-off commands, each under ``scripts/peak_memory.py``, which
       records its peak memory; the commands run side by side only where
       the machine has twice ``SIGNOFF_MEMORY_GB`` available, and in turn
       otherwise.
     - the release 1.3 run (``runs/release_1_3.rst``, section Memory)
   * - R-15
     - The release record gave the slack figures but no path, so a reader
       could not see what limits setup at +59.5 ps or hold at FF at +2.7 ps
       (final).
     - low
     - ``scripts/worst_paths.py`` lists, from the sign-off reports, the
       five worst setup paths of each mode at SS and the five worst hold
       paths at FF and SS, with start, end, slack, data delay, the largest
       stage and the clock latencies; the release record says what bounds
       each.
     - the release 1.3 run (``runs/release_1_3.rst``, section Worst paths)

Review of range flush and the second issue slot
===============================================

The range flush and the second issue slot were reviewed from the
requirements, the plan and the interface specification alone, before their
RTL was merged. Each fault came with a failing case worked cycle by cycle.
The verdicts below were then taken against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - A snoop reaching the queue head in the cycle the walk request of its
       set is registered leaves and is answered I from the tags before the
       walk's BackInvalidate, WriteBack and data.
     - serious
     - The head snoop waits from the edge at which the walk request of its
       bank and set is raised, so the snoop grant has no walk term. If the
       walk is not taken at the next edge, its request falls and the snoop
       leaves.
     - walker assertion (no snoop of the walk's set leaves while the request
       is raised or the lookup in flight); ``flush``, ``races``
   * - FR-2
     - The table and the bank's arbiter could each give the right to the
       internal entry at one edge, and two back-invalidations would share one
       entry.
     - serious
     - Holds as built. The right is decided in the table's issue check only:
       the walker claims it in the cycle its request becomes eligible, and
       no upgrade of either issue slot gets it in a cycle with that claim.
     - walker assertion (claim excludes an upgrade's right); ``flush``
   * - FR-3
     - Put-back upgrades that need victims could take the internal entry at
       every free edge and starve the walk for good.
     - serious
     - Holds as built. An eligible walk claims the right in the cycle the
       entry is free and wins the tie.
     - ``flush_reset`` (walk under the workload)
   * - FR-4
     - With upgrades that need victims the rate is bound by one
       back-invalidation per bank every 8 plus the L2's answer latency
       cycles, below one upgrade a cycle.
     - serious
     - Not fixed: the requirement's rate is for upgrades to sets with room.
       The workload keeps its sets with room and checks that no victim is
       taken, and the plan states the victim-limited rate.
     - ``workload`` (no back-invalidation in the window)
   * - FR-5
     - A second pick in series with the first lengthens the one-cycle table
       path.
     - serious
     - The two picks run in parallel over even and odd banks and never name
       one bank, so the second pick adds no depth to the first or to the
       conflict check.
     - routed timing of both levels
   * - FR-6
     - The final revision does not land near 54% in the frozen outline.
     - moderate
     - Not fixed: measured figures are in the plan's size section, and the
       miss is listed in the README.
     - floorplan check of both levels
   * - FR-7
     - About 165 new nets cross the buffer pair where the base already
       overflowed.
     - moderate
     - Judged at global route of the final revision in its run record.
     - global route with the overflow limit at 0
   * - FR-8
     - A forced walk slot ahead of a snoop breaks the requirement that
       snoops keep priority over the walk.
     - moderate
     - A forced walk slot goes ahead of upgrade lookups only, never ahead of
       a snoop or a grant update.
     - ``flush_reset`` (miss latency while the walk runs)
   * - FR-9
     - The specification allowed a 9-cycle miss in the workload with a
       flush.
     - moderate
     - The 8-cycle bound applies to every miss that meets no head wait for
       the walk, set interlock or forced upgrade; others are counted apart.
     - ``flush_reset``
   * - FR-10
     - The walk re-reads a set that a live upgrade holds, so forced slots
       become frequent.
     - moderate
     - After a lookup that finds only held ways the bank asks again only
       when the reservations and waiting upgrades that stopped it are gone.
     - ``flush``
   * - FR-11
     - A walk hit could miss an aliased upgrade of its line.
     - minor
     - Holds as built: the victim check excludes only the upgrade whose own
       lookup chose the victim, which a walk decision never is.
     - ``flush``
   * - FR-12
     - A line whose upgrade was taken before the walk reached its set can
       stay tracked after done.
     - moderate
     - A set finishes only with no valid in-range way, no reserved way and
       no upgrade of the set waiting for its lookup. Only upgrades taken
       after that can leave a line, as the specification states.
     - ``flush`` (done check against the reference model)
   * - FR-13
     - The promise "within 10 lookups" could be 11.
     - minor
     - One upgrade count per bank, so at most one forced upgrade goes first;
       the specification says so.
     - specification
   * - FR-14
     - The flush procedure hung after a short core reset.
     - minor
     - Software polls busy and then reads done; done 0 means a core reset
       ended the walk.
     - ``flush_reset``
   * - FR-15
     - Normal bring-up broke the rule against changing the gateway ID while
       busy.
     - minor
     - The walker copies the gateway ID at start with base and limit.
     - ``flush``

This review also closes DR-21: the walk has its own age count and wins the
internal entry when it is eligible.

Review of the buffer pair's move to the east end
================================================

The move of the buffer pair to the east end of the row (R-2) was reviewed
from the requirements and the plan alone, before the full sign-off run, by
working distances, pin counts and areas through the new row. The verdicts
below were then taken against the sign-off run of the moved floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The table in the west cluster and the tracker in the east cluster
       are about 130 um apart, and the conflict check sends the head and
       upgrade keys to the tracker's compare and the match back to the
       table write in one cycle, about 260 um of wire.
     - serious
     - Holds as built. The placer puts the tracker's registers at x = 157
       to 255 um (base) and 182 to 269 um (final), against the table's 52
       to 141 and 79 to 155 (10th to 90th percentile), and the check
       closes with the setup slack below.
     - sign-off slack, func SS: +53.1 ps (base), +45.9 ps (final); the
       worst paths are the table's request to the ``lnk_req`` output
       register and a tag bank's write data
   * - FP-2
     - The east cluster, 22 um between T7 and B0, cannot hold the tracker and
       the response builder (about 1,570 um2 of cells) at the plan's
       density.
     - serious
     - Holds as built. The two units spread into the bands of the east tag
       group and of the buffer pair, as the placement shows; the cluster's
       width is the SRAMs' spacing, not the units' area. The core's
       utilization is unchanged, and placement is legal.
     - floorplan check; sign-off placement
   * - FP-3
     - 132 south response pins do not fit over the 22 um east cluster at
       0.29 um a pin.
     - moderate
     - The plan's text was wrong: the response pins take the 103 um from the
       east tag group's west edge to the pair, 0.78 um a pin on the south
       edge. The plan now says so.
     - plan, section Pins
   * - FP-4
     - The plan's core-size section gave the first estimate (320 x 80 um),
       not the frozen outline that the row must fit.
     - moderate
     - The plan now gives the frozen die and core.
     - plan, section Core size
   * - FP-5
     - The band rails over B1 end at the east core edge, so their last span
       may be fed from one side only, and the static drop was measured with
       the pair in the middle.
     - moderate
     - Measured again on the moved floorplan.
     - sign-off ir: 1.14% and 1.67% (base), 1.50% and 1.78% (final),
       VDD and VSS
   * - FP-6
     - The plan no longer placed the snoop ingress, which the conflict
       check needs beside the table, and let the ``lnk_snp`` pins lie up to
       150 um from the queue head.
     - minor
     - Holds as built. The placer keeps the ingress beside the ``lnk_snp``
       pins at the final (x = 6 to 34 um) and moves it next to the tracker
       at the base (x = 250 to 271 um, 10th to 90th percentile of its
       registers); either way the paths from the pin
       registers and to the table meet setup at sign-off.
     - sign-off slack
   * - FP-7
     - The miss-path table put e5 in the snoop tracker, but the response
       slots belong to the response builder.
     - minor
     - The table now says response builder.
     - plan, section Tag pipeline
   * - FP-8
     - The plan's scan section still counted 720 flops a chain from the
       depth-24 trial.
     - minor
     - The plan now gives about 870 from the base's 13,086 flops.
     - plan, section Test

The review found no fault in the e0 to e1, e2 fan-out, e4 to e5 and e5 to e6
hops, the upgrade issue and grant buses, the L2 request and grant paths to
the table, the data path through the buffer pair at the die edge, the dirty
data rate, the pin counts west of the east tag group, and the straps over
every SRAM at their new places. The buffer SRAMs' early clock, 340 um from
the clock pin, was left to the clock-tree report.

Review of the refused flush start
=================================

The change under which the final revision takes a start of range flush only
while CTRL.enable is 1, and otherwise refuses it and sets FLUSH_CTRL[2], was
reviewed from the requirements and the changed sections of the interface
specification and the plan, before its RTL was written. The bench cases
named under Covered by are written with the RTL, and each row stays open
until its case passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - A start offered during a short core reset is done in the first cycle
       after it and refused, because CTRL is 0. The procedure then had
       software set CTRL.enable and run the flush again, which skips the
       wait for the L2's invalidation, leaves the gateway ID at 0 and
       writes CTRL[7:4]. The recovery after a register reset had the same
       fault.
     - serious
     - Refused 1 means that enable was 0 when the start was decided. Unless
       software cleared enable itself, it takes this as a core reset, brings
       the gateway up as in the specification's section Registers and then
       runs the flush again. Enable is never set alone as a recovery.
     - ``flush_refused_reset`` in ``flush_refused`` (start during a
       4-cycle core reset)
   * - RS-2
     - The integration notes still had software poll STATUS[2] until it
       reads 1. A refused start leaves done as it was, so the poll hangs on
       done 0 or returns at once on a stale done 1.
     - serious
     - The integration notes' section Range flush now follows the
       specification's steps, with the enable condition and the refused
       bit, and software does not poll STATUS[2] alone.
     - ``flush_refused_done`` in ``flush_refused`` (start with enable
       cleared after a walk that set done)
   * - RS-3
     - ``flush_core_reset`` expects a start served in the first cycle after
       a core reset to run a walk, and FR-14's fix reads done 0 as a core
       reset in every case.
     - moderate
     - Done 0 means a core reset only with busy and refused at 0. The plan
       lists the changed expectations of ``flush_core_reset``, and the
       change is recorded in this section, apart from FR-14.
     - ``flush_core_reset`` in ``flush_reset``, changed (FLUSH_CTRL 0x4,
       STATUS 0x1 after the tag clear, no ``l2_snp``)
   * - RS-4
     - The specification let software set CTRL.enable before the tag clear
       is done, against the bring-up order of section Registers.
     - moderate
     - Stated as an outcome of the hardware. A start decided with CTRL[0]
       at 1 while the tag clear runs is taken and its walk waits for the
       clear. The decision uses the CTRL register, not STATUS[1].
     - ``flush_refused_early_enable`` in ``flush_refused``
   * - RS-5
     - A core reset that clears the walker at the decision edge leaves the
       start neither taken nor refused, with the acknowledge held across the
       reset. The specification did not cover it, and step 4 read done 0 as
       a walk ended by a reset although no walk ran.
     - moderate
     - A core reset after the write discards the start at the decision edge
       or clears its outcome later, and busy, done and refused read 0 after
       it. The write returns the value before it. Step 4 reads done 0 as a
       core reset after the start.
     - ``flush_refused_reset_sweep`` in ``flush_refused`` (reset swept
       over the write, enable 0 and 1)
   * - RS-6
     - A walk that ends at the decision edge ignores the start, the write
       returns busy 1 and done rises afterwards, so software takes the old
       walk's done for its own.
     - minor
     - A walk is running for a start when busy is 1 between the write's
       edge and the decision edge, as the walker's registers give it. A
       walk that ends at the write's edge lets the start be decided, and one
       that ends at the decision edge ignores it. A start write that returns
       busy 1 is followed by a wait for busy 0 and a new start.
     - ``flush_refused_walk_end`` in ``flush_refused`` (start stepped
       across the end of an empty walk)
   * - RS-7
     - A start during a walk with enable 0 may never resolve, because the
       walk can wait for an ``l2_rsp`` or a grant without end, so the busy
       polls of steps 1 and 4 hang.
     - minor
     - Steps 1 and 4 say that busy can stay 1 while enable is 0. The plan
       keeps the paused walk on purpose.
     - ``flush_refused_paused_walk`` in ``flush_refused``
   * - RS-8
     - A refused start write cut by a register reset is served again when
       its request is held, and the recovery read busy only.
     - minor
     - The specification states the repeat, which sets refused again with
       no harm, and the recovery acts on busy and refused as in step 4.
     - ``flush_refused_reg_reset`` in ``flush_refused``
   * - RS-9
     - The plan did not say where a start is refused. The walker has no
       enable input, and the start is registered in the register file and
       decided one edge later in the walker.
     - minor
     - The plan names the walker's enable input from the CTRL[0] register,
       the refused register in the walker cleared by the core reset, and
       bit 2 in the read mux, all inside the ``RANGE_FLUSH`` generate and
       tied to 0 in the base. The field text reads "write 1 requests a
       start".
     - equivalence of the new base netlist with that of the release it
       follows (1.4);
       ``flush_refused_base`` in ``flush_refused`` at the base
   * - RS-10
     - On the base, step 4 loops, because busy, refused and done read 0
       there.
     - minor
     - The procedure applies to the final revision only, which software
       recognizes by writing a flush base register and reading it back.
     - ``flush_refused_base`` in ``flush_refused`` at the base (start
       with enable 0 and 1)
