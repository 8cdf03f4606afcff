===================
Garda-REN interface
===================

Garda-REN is seen through four links on ``core_clk``, a register port on ``cfg_clk``, and its clock, reset and
scan pins. Every port is a packed vector. A field of width *W* in slot *i* occupies bits [*i* x *W* +: *W*], and
source *j* of slot *i* is item 3 x *i* + *j*. Tags are ``TAG_W`` bits wide, 8 bits for 256 physical registers
per file and 9 bits for 257 to 384. The block is built with 256, so its tags are 8 bits wide. On a valid/ready
link a transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both high.

Clock, reset and test pins
==========================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 0.85 GHz
   * - ``core_rst_n``
     - in
     - 1
     - reset of the core domain, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the register port, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - chain inputs, chains 0 to 6 on ``core_clk`` and chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     - chain outputs

``cfg_clk`` may stop while no request is in progress. The core runs on.

North link (``dec_``)
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 8 58

   * - port
     - dir
     - width
     - slot
     - meaning
   * - ``dec_valid``
     - in
     - 1
     -
     - a decoded group is offered
   * - ``dec_ready``
     - out
     - 1
     -
     - the block takes the group
   * - ``dec_uop_valid``
     - in
     - 6
     - 1
     - slot holds a micro-op
   * - ``dec_src_valid``
     - in
     - 18
     - 3 x 1
     - source is valid
   * - ``dec_src_file``
     - in
     - 18
     - 3 x 1
     - file of the source, 0 integer, 1 vector
   * - ``dec_src_index``
     - in
     - 90
     - 3 x 5
     - architectural register of the source
   * - ``dec_dst_valid``
     - in
     - 6
     - 1
     - slot writes a destination
   * - ``dec_dst_file``
     - in
     - 6
     - 1
     - file of the destination
   * - ``dec_dst_index``
     - in
     - 30
     - 5
     - architectural register of the destination
   * - ``dec_move``
     - in
     - 6
     - 1
     - register move, the destination takes source 0 in the same file
   * - ``dec_branch``
     - in
     - 6
     - 1
     - slot holds a branch
   * - ``dec_stack_offset``
     - in
     - 30
     - 5
     - signed change of RSP made by the micro-op, -8 to +8 bytes
   * - ``dec_stack_base``
     - in
     - 6
     - 1
     - memory operand is RSP-relative, with source 0 (integer entry 4) as its base
   * - ``dec_disp``
     - in
     - 144
     - 24
     - displacement
   * - ``dec_payload``
     - in
     - 144
     - 24
     - opaque payload (opcode and the like), passed through

Integer entry 4 is RSP. Valid slots are contiguous from slot 0, and slot 0 is valid whenever ``dec_valid`` is
high. Fields of slots, sources and destinations that are not valid are ignored. ``dec_valid`` may rise and fall
in any cycle, and a group that was offered and not taken need not be offered again.

South link (``ren_``)
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 10 52

   * - port
     - dir
     - width
     - slot
     - meaning
   * - ``ren_valid``
     - out
     - 1
     -
     - a renamed group is offered
   * - ``ren_ready``
     - in
     - 1
     -
     - the consumer takes the group
   * - ``ren_group``
     - out
     - 7
     -
     - history index of the group
   * - ``ren_snap_valid``
     - out
     - 1
     -
     - the group took a snapshot
   * - ``ren_snap``
     - out
     - 6
     -
     - snapshot number
   * - ``ren_uop_valid``
     - out
     - 6
     - 1
     - slot holds a micro-op, contiguous from slot 0
   * - ``ren_sync``
     - out
     - 6
     - 1
     - slot holds a sync micro-op inserted by the block
   * - ``ren_src_valid``
     - out
     - 18
     - 3 x 1
     - source is valid
   * - ``ren_src_file``
     - out
     - 18
     - 3 x 1
     - file of the source
   * - ``ren_src_tag``
     - out
     - 18 x ``TAG_W``
     - 3 x ``TAG_W``
     - physical tag of the source
   * - ``ren_dst_valid``
     - out
     - 6
     - 1
     - slot writes a destination
   * - ``ren_dst_file``
     - out
     - 6
     - 1
     - file of the destination
   * - ``ren_dst_index``
     - out
     - 30
     - 5
     - architectural register of the destination
   * - ``ren_dst_tag``
     - out
     - 6 x ``TAG_W``
     - ``TAG_W``
     - new tag, or source 0's tag for an eliminated move
   * - ``ren_old_tag``
     - out
     - 6 x ``TAG_W``
     - ``TAG_W``
     - tag that the destination held before the slot
   * - ``ren_elim``
     - out
     - 6
     - 1
     - the move was eliminated
   * - ``ren_branch``
     - out
     - 6
     - 1
     - passed through
   * - ``ren_disp``
     - out
     - 144
     - 24
     - displacement, with the stack delta added for an RSP-relative slot
   * - ``ren_payload``
     - out
     - 144
     - 24
     - passed through, zero for a sync

Each slot that is not a sync carries one micro-op of the north link, in program order. Its valid bits, files,
destination index, ``ren_branch`` and ``ren_payload`` are those it arrived with. Fields of slots, sources and
destinations that are not valid have no defined value.

Once ``ren_valid`` is high, it and the group hold until the consumer takes the group. ``ren_valid`` falls
without a transfer only in cycle 1 of a redirect that is acted on and when ``core_rst_n`` falls.

A sync micro-op brings RSP up to date. Its slot shows these values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - value
   * - ``ren_uop_valid``, ``ren_sync``
     - 1
   * - source 0
     - valid, integer, tag of RSP before the sync
   * - sources 1 and 2
     - not valid
   * - destination
     - valid, integer entry 4, a new tag, the old tag of RSP
   * - ``ren_disp``
     - the delta, sign-extended to 24 bits
   * - ``ren_elim``, ``ren_branch``, ``ren_payload``
     - 0

Retire link (``ret_``)
======================

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 10 52

   * - port
     - dir
     - width
     - slot
     - meaning
   * - ``ret_valid``
     - in
     - 1
     -
     - a retired group is offered, always the oldest in flight
   * - ``ret_ready``
     - out
     - 1
     -
     - the block takes the group
   * - ``ret_group``
     - in
     - 7
     -
     - history index of the group
   * - ``ret_snap_free``
     - in
     - 1
     -
     - the group held a snapshot, free the oldest
   * - ``ret_dst_valid``
     - in
     - 6
     - 1
     - slot retires a destination
   * - ``ret_dst_file``
     - in
     - 6
     - 1
     - file of the destination
   * - ``ret_dst_index``
     - in
     - 30
     - 5
     - architectural register of the destination
   * - ``ret_new_tag``
     - in
     - 6 x ``TAG_W``
     - ``TAG_W``
     - written into the committed map
   * - ``ret_old_tag``
     - in
     - 6 x ``TAG_W``
     - ``TAG_W``
     - released

``ret_valid`` and the record may change while ``ret_ready`` is low. Only a transfer is taken.

Redirect link (``rdr_``)
========================

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``rdr_valid``
     - in
     - 1
     - a redirect, taken in every cycle in which the core is out of reset (there is no ready)
   * - ``rdr_kind``
     - in
     - 1
     - 0 mispredict (the branch slot is kept), 1 exception (the faulting slot is squashed)
   * - ``rdr_group``
     - in
     - 7
     - group of the cut
   * - ``rdr_slot``
     - in
     - 3
     - slot of the branch or of the faulting micro-op, as shown on the south link
   * - ``rdr_snap``
     - in
     - 6
     - snapshot of the mispredicted group, ignored for an exception

Register port (``cfg_``)
========================

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_req``
     - in
     - 1
     - request level
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - answer level
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high

The port uses a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable, the block raises ``cfg_ack``, the requester drops ``cfg_req``, and the
block drops ``cfg_ack``. A new request starts only after ``cfg_ack`` is low. ``cfg_rdata`` holds one value while
``cfg_ack`` is high and has no defined value in the answer to a write.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 10 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - CTRL
     - read/write
     - 0x7
     - mode bits, below
   * - 0x01
     - STATUS
     - read
     -
     - bit 0 core domain out of reset, bit 1 recovery or walk running
   * - 0x02
     - ERR_PARITY
     - read, write clears
     - 0
     - parity errors on snapshot and history reads
   * - 0x03
     - ERR_GROUP
     - read, write clears
     - 0
     - retires and redirects naming a group not in flight
   * - 0x04
     - ERR_FREE
     - read, write clears
     - 0
     - releases of a tag that is already free
   * - 0x80 to 0xFF
     - MAP
     - read
     -
     - tag of one map entry, address bit 6 selects the committed map (1) or the speculative map (0),
       bit 5 the file (0 integer, 1 vector), bits 4:0 the entry

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - bit
     - CTRL field
     - reset
     - effect when set
   * - 0
     - ELIM_INT
     - 1
     - integer moves may be eliminated
   * - 1
     - ELIM_VEC
     - 1
     - vector moves may be eliminated
   * - 2
     - STACK_EN
     - 1
     - stack engine on
   * - 3
     - PARITY_INJECT
     - 0
     - every macro write stores the inverted parity bit

Unused bits of every register read 0. The error counters are 16 bits wide in bits 15:0, saturate at 0xFFFF, and
are cleared by a write of any value. A MAP read returns the tag in bits ``TAG_W`` - 1 to 0. Writes to STATUS and
MAP are answered and ignored. Other addresses read 0 and ignore writes.

Renaming
========

The block forms output groups from the queued micro-ops in program order, up to six slots each, regardless of
where the decoded groups began. A sync takes one slot like any micro-op. Each output group takes the next
history index on ``ren_group``, starting from 0 after a core reset and counting modulo 128.

Each valid source and each old destination reads the speculative map as updated by every earlier slot, those of
the same group included. When two slots of one group write the same entry, the later slot's old tag is the
earlier slot's new tag. A destination that is not eliminated gets a new tag that is free, meaning neither
held by the speculative map, nor in flight as a destination, nor shared by a live eliminated move. Which free
tag is handed out is not specified.

A slot with ``dec_move`` set, a valid destination and a valid source 0 in the destination's file may be
eliminated, and only while the file's mode bit (ELIM_INT or ELIM_VEC) is set. An eliminated move shows
``ren_elim`` = 1 and source 0's tag as its new tag, and the file's shared-tag table counts one extra reference of
that tag. Moves of one source share one entry, and each file's table has 8 entries. A move is renamed normally
when the nearest earlier slot of its group that writes its source 0 is itself a move. A slot with ``dec_move``
set but without a valid destination and a valid source 0 in the destination's file is renamed normally. Whether it
counts as a move in the rule on the nearest earlier writer is not specified. A move that finds no room
is renamed normally and nothing waits. Room is judged conservatively. Each move counts as one entry, the
eliminated moves of the two groups before count as taken, and entries emptied by releases count a cycle late.
Whether a given move is eliminated while the table is nearly full is therefore not specified.

A group that holds a branch in any slot takes the next snapshot, shown by ``ren_snap_valid`` and ``ren_snap``,
starting from 0 after a core reset and counting modulo 64. The snapshot holds both speculative maps as they
stood before the group.

A group waits, and the south link shows nothing new, while any of the following holds:

* fewer ready tags are available in a file than the group has destinations in it,
* the group holds a branch and all 64 snapshots are taken,
* all 128 history entries are taken, or the next one is still marked for reclaim,
* a recovery is in its cycle 1.

Each file's tags form six lanes by their value modulo 6, and each lane offers one ready tag while it holds a free
tag. A tag freed by a release can be offered as a ready tag from the fourth cycle after the release, which is cycle
*r* + 5 for a retire transfer in cycle *r*.

Every free tag can be handed out, so groups with one destination can drain a free list completely.

Stack engine
============

The delta is a 10-bit signed register, 0 after a core reset. Each slot that is not a sync adds its
``dec_stack_offset`` in slot order. A slot with ``dec_stack_base`` set shows ``ren_disp`` = ``dec_disp`` plus the
delta in force before the slot, modulo 2\ :sup:`24`. Other slots pass ``dec_disp`` unchanged.

A slot makes an explicit RSP access when any valid source other than source 0 of an RSP-relative slot names
integer entry 4, or when it has a valid integer destination 4. Syncs are inserted in exactly two cases, and each
sets the delta to 0:

* immediately before an explicit RSP access when the delta there is not 0,
* at the head of an output group (slot 0) when the delta there is outside [-464, +463], or when STACK_EN is clear
  and the delta is not 0.

Offsets are summed and displacements folded whether STACK_EN is set or not. Each sync takes one output slot and
an integer tag, and the micro-ops it displaces move to the next group. A sync whose micro-op no longer fits in
the group still takes the last slot, and the micro-op heads the next group with the delta at 0.

Retirement and release
======================

A group is in flight from the cycle after it is renamed until the retire link takes it or a redirect squashes
it. The retire link offers the oldest group in flight. For each slot with ``ret_dst_valid`` set, the committed
map entry named by ``ret_dst_file`` and ``ret_dst_index`` takes ``ret_new_tag``, and ``ret_old_tag`` is released.
When two slots of one retire name the same entry, the later slot's tag is kept. ``ret_snap_free`` frees the
oldest snapshot, and has no effect when no snapshot is held. A retire naming a group other than the oldest in
flight is counted in ERR_GROUP and otherwise ignored.

The tags released in one cycle, from one retire, one settlement of a cut group or one step of a walk, are
compared with each other and with the shared-tag table. When *k* releases of one tag meet *c* extra references,
min(*k*, *c*) references are removed, and the tag is freed once if *k* is greater than *c*. Each release of a tag
that is free at the start of the cycle is counted in ERR_FREE and has no other effect.

``ret_ready`` is low during a core reset and in cycle 1 of every redirect. For a redirect that is acted on it stays
low through cycle 2 and, when a walk runs, rises in the cycle of the walk's last release. Otherwise it is high. A
retire accepted in the cycle of a redirect is processed normally.

When all traffic has ended, with all groups retired and all walks done, each tag is either held by the
speculative map or free, and never both. The speculative map then equals the committed map. If the block is
then fed destinations without retiring until its free list runs dry, it hands out ``NUM_PREGS`` tags less the
number of different tags in the map, which is ``NUM_PREGS`` - 32 per file when no two entries share a tag.

Redirects
=========

Cycle 0 is the cycle in which ``rdr_valid`` is high at the pins. A redirect is acted on when it names a group
that is in flight at the start of cycle 0, that is after every retire and every redirect taken before cycle 0.
Then:

* The input queue, the groups in alignment and renaming, and every group accepted on the north link in cycle 0
  or before and not yet renamed are squashed. The first north-link transfer that is kept is the one accepted in
  cycle 1, in which ``dec_ready`` is high.
* Renamed groups that the south link has not accepted by the end of cycle 0 are withdrawn. ``ren_valid`` is low
  in cycle 1, and these groups never appear again. A group that the south link accepted in cycle 0 is delivered,
  and the consumer discards it itself.
* All groups newer than the cut group are squashed, and their tags return to the free lists through the walk.
* The next group takes index *g* + 1, where *g* is ``rdr_group``.

A mispredict at slot *s* of group *g* keeps slots 0 to *s*. The speculative map becomes snapshot ``rdr_snap``
with slots 0 to *s* of *g* applied in slot order, and the delta becomes the delta after slot *s*. The new tags of
slots *s* + 1 to 5 are released, and those slots are no longer in flight. Snapshots newer than ``rdr_snap`` are
freed, and the next snapshot is ``rdr_snap`` + 1.

An exception at slot *s* of group *g*, the oldest group in flight, squashes slots *s* to 5. The speculative map
becomes the committed map with slots 0 to *s* - 1 of *g* applied in slot order, and these slots also commit,
which writes the committed map and releases their old tags. The delta becomes the delta before slot *s*. The new
tags of slots *s* to 5 are released.

An exception empties both rings. The history head moves past group *g*, which leaves flight without being
retired, so the retire link sends no record for it. All snapshots are freed, the one that *g* took included. The
snapshot ring rolls back to its head, so the next snapshot number is the oldest one not yet freed by
``ret_snap_free``.

An exception leaves no group in flight until the first new group, which is renamed in cycle 3 at the earliest
and is in flight from cycle 4. A redirect in cycles 1 to 3 of an exception's recovery therefore names no group
in flight, whatever its kind, group and slot, the faulting group included. Such a redirect is legal. It can come,
for example, from a unit that reports late the mispredict of a micro-op that the exception squashed. It is
ignored as described below, and it changes neither the settlement of the faulting group nor the records of the
groups renamed after it.

The walk visits the squashed groups one per cycle from cycle 2 and releases their new tags from cycle 4. STATUS
bit 1 is set from cycle 1 until the walk's last release, or through cycle 2 when no walk runs. A second redirect
may come in any cycle, during cycle 1 of a recovery or during a walk included. Each redirect is judged and acted
on in its turn. No tag is released twice or lost. A redirect that names a group squashed by an earlier one is not
in flight.

A redirect that names no group in flight is counted in ERR_GROUP and changes no state, however many such
redirects come in a row. Its only other traces are ``ret_ready`` low in its cycle 1 and a pause of one cycle in
a running walk. The walk does not read in cycle 1 of a recovery, so a redirect that is ignored there delays
nothing.

Timing
======

The cycles below hold while ``ren_ready`` stays high and no redirect or wait intervenes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - cycle
   * - group accepted on the north link
     - *n*
   * - group on the south pins, when the queue was empty and no sync displaces it
     - *n* + 3
   * - every micro-op of the group on the south pins, in any stream
     - *n* + 5 at the latest

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event after a redirect that is acted on
     - cycle
   * - redirect at the pins
     - 0
   * - ``ren_valid`` low
     - 1 to 3 (4)
   * - ``dec_ready`` high
     - 1
   * - group accepted in cycle 1 on the south pins
     - 4 (5)
   * - ``ret_ready`` low
     - from 1 to 2, or to the cycle before the last walk release

The figures in brackets apply when a redirect that is ignored arrives in cycle 2 while the walk has groups to
reclaim, because it takes the history read port from the walk for that cycle. Each further ignored redirect in
the cycles right after it delays them by one more cycle.

``dec_ready`` is the OR of two registers, the look-ahead ready and the recovery's cycle-1 flag, gated by the
reset. A group is accepted only when the window that alignment takes from the
queue in that cycle leaves fewer than six micro-ops in it, which bounds the backlog ahead of any group to three
windows. A group refused by this rule still leaves a full window for the next cycle. A group is refused only when
that window leaves six or more micro-ops. With a group offered every cycle, ``ren_ready`` always high,
retire keeping pace and syncs at a realistic rate, the south link carries six slots every cycle, syncs included.

Register port behaviour
=======================

CTRL and the unassigned addresses are served in the ``cfg_clk`` domain. STATUS, the error counters and MAP are
served by the core through a crossing, and a request for them stays unanswered while the core is in reset. A
core-side read returns the value at the end of some ``core_clk`` cycle between the rise of ``cfg_req`` and the
rise of ``cfg_ack``. A write to an error counter clears it in such a cycle, and events of that cycle are counted
after the clear. Because the core answers only when it is out of reset, STATUS bit 0 reads 1 in every answer.

ERR_PARITY counts each macro word whose parity is wrong among the words that the block uses: the ten snapshot
words of a mispredict, the six records of the cut group of every redirect acted on, and the six records of each
walk step. The reads of an ignored redirect and the snapshot read of an exception are not used and not counted.
The data is used as read. With PARITY_INJECT set, the snapshots and records written carry the wrong parity, so
each such word counts when it is read. The rewrite of a cut group covers its squashed slots with a valid
destination. The other records keep the parity they were written with. ERR_GROUP counts each retire and each
redirect that names a group not in flight. ERR_FREE counts as described under retirement.

Mode changes
============

The CTRL bits reach the core through one synchronizer per bit and are sampled once per output group. Every output
group is therefore formed under one value of each bit, and along the south link each bit changes at most once per
write. Bits written together may take effect in different groups. A group whose micro-ops were all accepted on the
north link at least four ``core_clk`` cycles after ``cfg_ack`` rose for the write is formed under the new value.
PARITY_INJECT applies to the snapshot and records written for a group. The rewrite of a cut group's records uses
the value in force in its own cycle.

Turning STACK_EN off inserts a sync at the head of the next group whose delta is not 0. Turning an ELIM bit off
leaves the references already counted in the table, and they are released as usual.

Resets
======

A core reset alone takes effect from the moment ``core_rst_n`` falls. ``dec_ready``, ``ret_ready`` and
``ren_valid`` are low, no transfer is taken on the north, south or retire link, and ``rdr_valid`` is ignored.
Every core-side state returns to its reset value: map entry *i* of each file holds tag *i* in both maps, every
other tag is free, the delta is 0, both rings are empty, no entry is marked and the counters are 0. CTRL is not
affected, and the first group after the reset is formed under CTRL as it stands. After ``core_rst_n`` rises,
``dec_ready`` and ``ret_ready`` go high by the fourth rising edge of ``core_clk``, and a group offered in the
first cycle with ``dec_ready`` high is taken. A register-port request for core-side state made during the reset
is answered after it. A request that the core served before the reset is not served again, and its answer
completes with the data it was raised with.

A register-port reset alone takes effect from the moment ``cfg_rst_n`` falls. ``cfg_ack`` is low, the request
in progress is abandoned, and CTRL returns to 0x7 at the next edge of ``cfg_clk``. Groups whose micro-ops were
all accepted at least four ``core_clk`` cycles after that edge are formed under 0x7. The core keeps running and
takes the new modes as a mode change. An abandoned write may or may not have taken effect. After ``cfg_rst_n``
rises, a request raised in the first ``cfg_clk`` cycle, or one held high through the reset, is served as a new
request, and its answer may wait until the core has finished the abandoned one.

Each reset is held low for at least three cycles of its clock, with the clock running.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - a retire and a redirect in one cycle
     - The redirect is judged against the groups in flight at the start of the cycle, and the retire is
       processed normally. A mispredict must not name the group being retired.
   * - a redirect in cycle 1 of a recovery or during a walk
     - The later redirect is judged against the state left by the earlier one and acted on in turn. Map, delta,
       next index and next snapshot follow the later one. The walk covers the groups squashed by either, and no
       tag is released twice or lost. In cycles 1 to 3 of an exception's recovery no group is in flight, so the
       later redirect is ignored and counted in ERR_GROUP.
   * - a redirect in cycle 1 naming the group being settled
     - The tags of the slots squashed by the first redirect are released once only. After a mispredict the second
       cut takes effect as for any redirect. After an exception the faulting group is not in flight, so the
       second redirect is ignored, and the settlement and the records of later groups are as without it.
   * - a MAP read while the map changes
     - The read returns the entry as it stood at the end of some ``core_clk`` cycle between the rise of
       ``cfg_req`` and the rise of ``cfg_ack``.
   * - a read and a write of one macro address
     - Never on data the block uses. The macro returns the old word, and no test relies on it.
   * - two slots of one retire naming one entry
     - The later slot's tag is kept in the committed map, and both old tags are released.
   * - several releases of one tag in one cycle
     - min(*k*, *c*) references are removed, and the tag is freed once if *k* is greater than *c*.
   * - a register-port request during a core reset
     - Answered after the reset, with the state after the reset. An answer raised before the reset completes
       with its data. A request is served once, so a request served before the reset and not yet answered
       returns the value served before the reset.
   * - a register-port reset during a request
     - ``cfg_ack`` falls at once and the request is abandoned, as described under resets.
   * - an error event and a clear of its counter in one cycle
     - The event is counted after the clear.
   * - a CTRL write during traffic
     - Each output group sees one value of each bit, as described under mode changes.

Obligations of the neighbouring units
=====================================

* From cycle 1 of a redirect that is acted on, the decoder offers only groups of the new path. The groups that
  the block took in cycle 0 or before and had not renamed are squashed, and the decoder must offer their
  micro-ops again if the new path holds them.
* The decoder keeps ``dec_stack_offset`` within -8 to +8, gives an explicit RSP access offset 0, and sets source
  0 to integer entry 4 on each slot with ``dec_stack_base``. A larger stack adjustment comes as an explicit RSP
  access.
* The retire link offers groups in order, oldest first, each group once, with the tags that the south link showed
  for its slots still in flight. ``ret_snap_free`` is set exactly for groups that took a snapshot.
* A redirect names a group that the south link has delivered and a slot of it that holds a micro-op still in
  flight, except in cycles 1 to 3 of an exception's recovery, when no group is in flight and a redirect may
  still be sent and is ignored. A mispredict names a branch slot and the group's own snapshot, and never a group
  whose retire the link has taken, in the same cycle or before. An exception names a slot of the oldest group in
  flight, comes at least one cycle after the retire link accepted the group before it, and the faulting group is
  never retired.
* No redirect is sent during a core reset.
* The register port follows the four-phase handshake.

Settled points
==============

The points below are not fixed by the requirements or the plan and are settled here. The RTL and the testbench
follow them.

* Fields of slots, sources and destinations that are not valid have no defined value on the south link.
* ``dec_valid`` may fall without a transfer. ``ren_valid`` falls without a transfer only in cycle 1 of a redirect
  that is acted on and in a core reset.
* Group indices and snapshot numbers start from 0 after a core reset.
* Which free tag is handed out, and whether a move is eliminated while its table is nearly full, are not
  specified.
* With STACK_EN clear the offsets are still summed and folded, and only the head-of-group sync changes.
* A redirect is judged against the groups in flight at the start of its cycle 0. A mispredict that names a group
  retired before that cycle is ignored and counted in ERR_GROUP. The neighbours must not send it, nor one that
  names the group retired in the same cycle.
* ``ret_ready`` is low in cycle 1 of each redirect, ignored ones included.
* ``ret_snap_free`` with no snapshot held has no effect and is not counted.
* After an exception the snapshot numbers restart at the ring's head, the oldest snapshot not yet freed. The
  neighbours can count it, whereas the newest snapshot taken may belong to a group dropped before the south link
  showed it.
* An exception that names a group in flight other than the oldest, a slot without a micro-op, and a mispredict
  with the wrong snapshot are not checked. The neighbours must not send them.
* ERR_FREE counts each release of a tag that is free at the start of the cycle. ERR_PARITY counts each used word
  with wrong parity, up to 16 in a cycle. A counter event in the cycle of its clear is counted after the clear.
* A write to an error counter clears it whatever the data. ``cfg_rdata`` has no defined value in the answer to a
  write.
* CTRL and unassigned addresses are answered during a core reset. STATUS is served by the core, so its bit 0
  reads 1 in every answer.
* A CTRL write governs all groups whose micro-ops were all accepted at least four ``core_clk`` cycles after
  ``cfg_ack`` rose. CTRL is not changed by a core reset.
* The rewrite of a cut group's records uses PARITY_INJECT as it stands in the cycle of the rewrite.
* After ``core_rst_n`` rises, ``dec_ready`` and ``ret_ready`` go high by the fourth ``core_clk`` edge.
* After a register-port reset, a request held high through it is served as a new request. An abandoned write
  may or may not have taken effect.
* Each reset is held low for at least three cycles of its running clock.
* The free-list count after draining is ``NUM_PREGS`` less the number of different tags in the map.
