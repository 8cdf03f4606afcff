=======================
Garda-REN design review
=======================

The plan was reviewed against the requirements before design work began, by readers who had no part in it. Each
finding was worked through a concrete failing case, and the design carries every fix below. The last two columns name the bench run or the timing run that covers the finding and its
result with ``NUM_PREGS`` at 256.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 28 14 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A branch in slot 1 of group 10 mispredicts. Slots 2 to 5 are squashed while the group stays in flight, so
       one reclaim bit per entry either leaks their four tags or frees the still mapped tag of slot 0. A later
       redirect to group 8 releases slots 2 to 5 a second time.
     - The cut group is settled during recovery. Its squashed slots release their new tags and their records are
       rewritten with the valid bit cleared through the idle write port. The walk starts after the cut group.
     - bench run mispredict, bench run nested (a second redirect to the cut group one to three cycles after the
       first)
     - passes (bench runs mispredict and nested)
   * - R2
     - high
     - With the stack engine on, pushes leave the delta at -24. The engine is turned off (one sync), and a
       redirect then restores -24 from an older record. Nothing syncs again, and RSP is 24 bytes wrong.
     - While the engine is off, a sync goes at the head of every window whose delta is not zero.
     - bench run modes
     - passes (bench run modes)
   * - R3
     - high
     - A 12-entry queue that refuses above six micro-ops starves S1 in the cycle after a sync. One sync in every
       group gives 4.0 micro-ops a cycle against 5.14 required, and a stream of ``push rsp`` takes six cycles pin
       to pin.
     - Three stages with the output register in S2, an 18-entry queue, and ``push rsp`` as an explicit access. A
       group is accepted only when the window taken in that cycle leaves fewer than six micro-ops queued, so the
       backlog stays within three windows and every micro-op leaves within five cycles in every stream.
     - bench run workload (six slots per cycle), bench run stack (five cycles for every micro-op, pushes
       alternating with explicit RSP reads included)
     - passes (bench runs workload and stack at commit 99e76de). The stack run's five-cycle check fails on the
       RTL of commit 55d950b, which accepted a group with eleven micro-ops queued
   * - R4
     - medium
     - The delta restored at the end of recovery cycle 2 is too late for the group aligned in that cycle, and the
       walk cannot read the first squashed entry before renaming needs it. The first rename slips to cycle 4 with
       wrong displacements.
     - The macro read addresses come straight from the ``rdr_`` pins (501 ps), map and delta load in cycle 1, and
       the first new group is aligned in cycle 2 and renamed in cycle 3.
     - bench run mispredict
     - passes (bench run mispredict)
   * - R5
     - medium
     - A squashed group holds ``add rax`` (T50) and an eliminated ``mov rbx, rax`` (T50). Two releases of T50 in
       one cycle each remove one reference, and T50 leaks. The same happens at retire.
     - The six release tags are compared with each other and with the table. *k* releases against *c*
       references remove min(*k*, *c*) and free the tag once if *k* > *c*.
     - bench run resources
     - passes (bench run resources)
   * - R6
     - medium
     - Elimination depended on S2's table and map read while lanes were counted in S1. A move that could not be
       eliminated found no lane, or its lane's tag leaked.
     - Elimination is decided in S2 from a room register, the table's free entries less the adds still pending,
       and lanes are ranked from counts, so neither waits for the table or the map read.
     - bench run resources
     - passes (bench run resources)
   * - R7
     - medium
     - The delta loop also holds the queue head and the 12:1 window select, about 1,300 ps at SS with RVT cells
       by gate estimates.
     - The whole loop is stated, and the next window is prepared for each possible consumed count and chosen at
       the end of the cycle.
     - placed timing at SS, runs r05 and r07; signoff on r07's routed database
     - open: the delta loop meets with +74 ps at SS at placement in run r07 (+70 ps in r05), but signoff's worst
       routed path in r07 is the queue head into the window select (``align.head_row`` to
       ``align.group_src_index``, -251 ps), launched from a clock leaf that also drove two register files. The
       register files have clock buffers of their own since 8402982, and signoff on its routed run r10 gives
       -77.9 ps, with the worst path in the map update loop rather than the delta loop. In run r23 (21cd11b,
       whose window read takes one-hot selects from flops) the delta loop is the worst placed family at
       -31.3 ps, from the ``dec_src_valid`` pins into the next window control
   * - R8
     - medium
     - With a two-flop synchronous reset synchronizer, ``dec_ready`` stays high for up to three cycles after
       ``core_rst_n`` falls, so groups are accepted and lost.
     - Synchronizers assert at once (``DFFASRHQNx1``, outside the chains), and every valid and ready output and
       the register port's answer are gated by the synchronized reset.
     - bench run core_reset, bench run cfg_reset
     - passes (bench runs core_reset and cfg_reset)
   * - R9
     - medium
     - A core reset lands while a register-port answer crosses to ``cfg_clk``. The answer's data is cleared under
       the synchronizer and a mixed word is returned.
     - The answer's data register has no core-side reset and changes only when a new request is served.
     - bench run regport
     - passes (bench run regport)
   * - R10
     - medium
     - A registered ``ren_ready`` cannot keep full rate and order on a link whose outputs come from a register.
     - ``ren_ready`` from the pin selects between the output register and its skid (671 ps), and its registered
       copy stalls S2.
     - bench run backpressure
     - passes (bench run backpressure)
   * - R11
     - low
     - A walk holds retire off while groups 15 and 16 wait at the retire link. An exception at group 17 then
       rebuilds from a committed map that lacks them.
     - An exception redirect comes at least one cycle after the retire link accepted the group before the cut.
     - bench run exception
     - passes (bench run exception)
   * - R12
     - low
     - ``ret 0x70`` at a delta of +400 wraps the 10-bit delta, and RSP is 1,024 bytes wrong.
     - Offsets are limited to 8 bytes either way on the link, and larger adjustments come as explicit RSP
       accesses.
     - bench run stack
     - passes (bench run stack)
   * - R13
     - low
     - The budget used 80 ps of flop overhead (SLVT, light load) and a 5% macro derate. RVT scan flops take about
       155 ps, and the typical-only macros need 10%.
     - About 940 ps of logic per cycle and 820 ps after a macro read, with the macro figures marked as
       estimates.
     - placed, clock-tree and routed timing at SS, runs r07 and r10
     - open: the current RTL (21cd11b) places at -31.3 ps against -59 ps and reaches -17.7 ps after the clock
       tree (run r23), with the scan flops and clock gates in; it is not yet routed. The routed databases judged
       by signoff so far miss: -77.9 ps (run r10, RTL 8402982) and -137 ps (run r16, RTL a5504bb, in the map
       update loop that 21cd11b's RTL takes into the maps)

A chain of nested redirects can keep a walk, and with it retire, going for more than 128 cycles. This was not
ranked and needs no fix, because the history ring and the reorder buffer still bound it.

Second review
=============

A second reading of the plan against the requirements gave five more cases. Each now has a directed check in the
testbench, and each check was seen to fail on a design with the fault planted or, for S4, on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 17 18

   * - id
     - failing case
     - outcome
     - covered by
     - status
   * - S1
     - A mispredict at slot 3 of group G is followed one cycle later by one at slot 1 of G, whose record read can
       meet the rewrite that clears slot 4. An eliminated move in slot 4 would then release its tag twice.
     - Already handled. A redirect that names the group being rewritten holds the rewrite a cycle with the merged
       mask, and the settlement masks the record's valid bits with the pending mask.
     - bench run nested (second mispredict or exception one to three cycles after the first)
     - passes
   * - S2
     - An exception gave no rule for the cut group's history entry and snapshot, so either they stayed taken or
       their old tags were released twice.
     - Settled in the interface specification. An exception empties both rings, the history head moves past the
       cut group, all snapshots are freed and no retire record is sent for that group. The RTL already did so.
     - bench run exception (140 exceptions on groups holding a snapshot, then groups with branches still flow)
     - passes
   * - S3
     - No rule said which groups a redirect discards on the north and south links.
     - Settled in the interface specification. The first north-link transfer kept is the one of cycle 1, groups
       that the south link has not taken by the end of cycle 0 are withdrawn, and the decoder drives only new-path
       groups from cycle 1. The RTL already did so.
     - bench run backpressure (redirects with the output register and skid full)
     - passes
   * - S4
     - A group accepted with eleven micro-ops queued behind pushes and explicit RSP reads needs five windows, so its
       last micro-op leaves after six cycles.
     - Fixed. A group is accepted only when the window of that cycle leaves at most five micro-ops, found one cycle
       ahead from the next window's syncs. See R3.
     - bench run stack (five cycles for every micro-op in every stream)
     - passes at commit 99e76de, fails on 55d950b
   * - S5
     - A short core reset while a register read's answer crosses to ``cfg_clk`` could serve the read again and change
       the data being captured.
     - The request synchronizer and answer flag were already outside the core reset. They had no reset at all, so
       they are now cleared by the register-port reset through a synchronizer of their own on ``core_clk``.
     - bench run core_reset (core reset swept across the answer of a MAP read)
     - passes
