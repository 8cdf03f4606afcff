=========
Garda-REN
=========

Garda-REN is the register rename and stack-tracking unit of one core of an x86 server processor that carries
up to 128 cores. Each cycle it takes one decoded group of up to six micro-ops, replaces their architectural
register names by physical tags, and hands the renamed group to the schedulers. Integer and vector registers
have separate physical register files, each with its own map table, as in the Godson-2/Nehalem microarchitecture
comparison, section on register renaming. The unit also runs the stack engine, eliminates register moves, keeps
map snapshots for branch recovery, and reclaims the tags of squashed micro-ops.

The block is one flat level, ``garda_ren``, on ASAP7. It runs at 0.85 GHz (1.176 ns) on ``core_clk`` and holds
about 85,000 cells and 16 SRAM macros. At one group per cycle it renames 5.1 billion micro-ops per second, less
one slot for each injected sync micro-op. The ports and everything observable at them are specified in
``interface.rst``.

The number of physical registers per file, ``NUM_PREGS``, sets the size of most of the block. It may be set from
256 to 384 and is 256, the size nearest the planned 50,000 cells. Flat synthesis with the flow's settings gives
84,823 cells at 256, 92,077 at 320 and 95,382 at 384 (run r02 in ``runs/``). Tags are ``TAG_W`` bits wide, 8 bits
at 256 and 9 bits from 257 up. All figures below are for 256.

Architectural state
===================

.. list-table::
   :header-rows: 1
   :widths: 24 46 12

   * - state
     - organization
     - bits
   * - speculative maps
     - integer and vector, 32 entries of 8 bits each, in flops
     - 512
   * - committed maps
     - the same again, written at retire, the base for an exception
     - 512
   * - free lists
     - one bit per tag, 256 per file
     - 512
   * - lane ready tags
     - six per file, tag and valid bit
     - 108
   * - shared-tag tables
     - 8 entries per file of valid bit, tag and 10-bit reference count
     - 304
   * - stack delta
     - signed, bytes of RSP change not yet applied
     - 10
   * - pending reclaim
     - one bit per history entry
     - 128
   * - snapshots
     - 64 of 640 bits, ten ``fakeregfile_64x64``
     - 40,960
   * - history
     - 128 groups of six 64-bit records, six ``fakeregfile_128x64``
     - 49,152

Integer entry 4 is RSP. At reset map entry *i* of each file holds tag *i*, every other tag is free, the delta is
zero and both rings are empty.

The pipeline adds the input queue (18 micro-ops of 85 bits, 1,530 bits), the S1 register and the output and
skid registers (2 x 644 bits). With the ring pointers and the register port this comes to about 6,200 flops, as
synthesis confirms.

A snapshot holds both speculative maps as they stood before its group, 2 x 256 = 512 bits. It is written as one
word in each of the ten macros at the snapshot's number. Macros 0 to 4 hold the integer map and 5 to 9 the
vector map. A map is taken as one vector with entry *e* at bit ``TAG_W`` x *e* and cut into 63-bit pieces, one
for each word, so the words carry 63, 63, 63, 63 and 4 bits and some entries straddle two words. Unused bits are
zero, and bit 63 holds even parity over bits 0 to 62, so 522 of the 640 bits carry information.

A history record describes one output slot, and each slot has its own macro, addressed by the group's history
index. S2 writes all six records of each group in full, including those of empty slots (destination valid
clear, both deltas equal to the delta after the group). The fields are packed from bit 0 in the order below,
shown for 8-bit tags. With 9-bit tags the fields above the new tag move up.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - bits
     - field
   * - 0
     - destination valid
   * - 1
     - destination file (0 integer, 1 vector)
   * - 6:2
     - destination index
   * - 14:7
     - new tag
   * - 22:15
     - old tag
   * - 23
     - eliminated move
   * - 24
     - sync micro-op
   * - 34:25
     - delta before the slot
   * - 44:35
     - delta after the slot
   * - 45
     - parity of the new tag
   * - 46
     - parity of the old tag
   * - 47
     - parity of the delta before the slot
   * - 48
     - parity of the delta after the slot
   * - 62:49
     - zero
   * - 63
     - parity of bits 0 to 6, 23 and 24

A record written correctly has even parity over all 64 bits, so a single flipped bit anywhere in it is counted when
the record is read. The tags and deltas are the last fields to settle in S2. Each is stored with its own parity
bit, which is formed from the ready tags, the map entries and the delta sums and taken through the same selects as
the field, while bit 63 covers only the fields that settle early. Each map entry's parity is formed from its flops
while the read select decodes, and each read port returns it beside the tag. No parity tree and no select then lie
between a late field and the macro, because a rewrite of the record (see Checkpoints and recovery) writes bits 0
and 63 only and bits 1 to 62 of the write data always carry the record from S2. PARITY_INJECT inverts bit 63.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - stage
     - register
     - work
   * - S0 accept
     - input queue, 18 micro-ops
     - the north link writes a group when the window taken in the cycle leaves at most five micro-ops in the
       queue
   * - S1 align
     - aligned group
     - takes up to six micro-ops in program order, sums their offsets, inserts syncs, updates the delta, marks
       the moves that may be eliminated and aligns the micro-ops to output slots
   * - S2 rename
     - maps, free lists, output register and skid
     - compares each source and destination with the earlier destinations of the group, ranks the
       destinations onto allocation lanes, decides which moves are eliminated, reads all sources and old
       destinations, takes new tags, writes the maps, works out the delta at each slot and folds it into the
       displacements, writes the history and the snapshot, and drives the renamed group down the strip to the
       output register

A group accepted in cycle *n* is aligned in cycle *n* + 1, renamed in *n* + 2 and shown on the south pins in
*n* + 3. Three cycles is the latency through an empty queue with ``ren_ready`` high. The in-group compares, lane
ranks, elimination decision, slot deltas and displacement folding are done in S2 rather than S1, to leave S1's
cycle to the delta loop. For the same reason the displacement, payload and stack-base flag, which only S2 reads,
are held in the S1 register in window order, beside the pick of at most one entry for each slot, and S2 moves them
to their slots. The picks come late from the sync positions, and they load 15 flops rather than 294 aligned bits.
Slot *i* picks from entries *i* / 2 (rounded down) to *i*, because each sync up to an entry moves it one slot on.

The acceptance rule follows from two conditions. A group is refused only when the current window leaves six or
more micro-ops behind it, so the next window is full, the window never runs dry while groups are offered and each
sync costs exactly one slot. A group that is accepted has at most five micro-ops ahead of it once the current
window has been taken, so its last micro-op is at most 11 places from the head. Each window carries at least four
micro-ops, because a window holds at most two syncs when pushes alternate with explicit RSP reads, so the group
leaves S1 within the next three windows and reaches the south pins within five cycles in any stream. A fixed
threshold on the queue count cannot give both, because the window taken in the cycle carries four to six
micro-ops. While S1 takes a window every cycle the queue holds at most 11 micro-ops at the start of a cycle. A
window held by a stalled S1 leaves more behind, and the bench has seen up to 17.

Two loops must close in one cycle, and they are the critical paths of the block.

* The map loop runs from the map flops through the 32:1 read multiplexer, the in-group bypass and the
  eliminated-move select to the write priority multiplexer of each entry. Every entry fans out to 24 read ports
  across the strip. Each map chooses its own write tags: an eliminated move of a file has its source in the same
  file, so its tag is that map's read of source 0, or the bypass tag from ``ren_depend`` when an earlier slot
  writes the register. The loop's data then stays among the map's cells, and only the compares' selects come
  from outside.
* The delta loop runs from the delta and the queue head through the window select, the prefix sum of offsets and
  the sync decisions back to the delta, the head pointer and the queue count. The window select is taken off the
  loop by preparing the next window for each possible consumed count and choosing one at the end of the cycle.
  The rest of the window (sources, destinations, flags) is read from the queue through one-hot selects kept in
  flops: 18 select the row of each bank and 36 the bank of each window slot. Those 36 are six rotations of the
  head's one-hot column, kept as library flops behind ``ren_flop_copy`` with one copy for each window slot, so
  that synthesis does not merge them into one register driving all 510 window bits. Their next values are
  prepared for every consumed count, as the head's are. The tail is taken the same way from the pins' one-hot
  count of arriving micro-ops. Each slot arriving from the pins, with its offset and its flag of an explicit RSP
  access, reaches the window control through one and-or, whose select for each window place is formed from the
  counts, the consumed count and the load while the pins are decoded.

Everything else is cut by a register.

The output stage holds an output register and a skid register. ``ren_ready`` from the pin only chooses which of
the two the output register loads next, and its registered copy stalls S2. The link therefore keeps full rate
and order although S2 sees ``ren_ready`` one cycle late.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``ren_align``
     - input queue, window of six micro-ops, sync insertion, elimination candidates
   * - ``ren_stack``
     - delta, prefix sums, the overflow band, slot deltas, displacement folding
   * - ``ren_depend``
     - in-group compares and bypass selects, lane ranks, elimination decision
   * - ``ren_map`` (x2)
     - speculative and committed map of one file, 24 read ports with entry parity, the write tag select, six
       write ports, restore, readback port
   * - ``ren_freelist`` (x2)
     - free bit vector, six lanes with a ready tag each, six releases a cycle
   * - ``ren_elim`` (x2)
     - shared-tag table, reference counts, release comparison, room for elimination
   * - ``ren_ckpt``
     - snapshot ring and the ten 64x64 macros
   * - ``ren_history``
     - history ring, the six 128x64 macros, pending-reclaim bits, the reclaim walk
   * - ``ren_recover``
     - redirect sequence, settlement of the cut group
   * - ``ren_retire``
     - retire link, committed map update, release arbitration
   * - ``ren_out``
     - output register and skid
   * - ``ren_cfg``
     - register port, modes, error counters, crossings to ``core_clk``
   * - ``garda_ren``
     - top level

The macros sit behind ``ren_sram_64x64`` and ``ren_sram_128x64``, the clock gates behind ``ren_clock_gate``, the
reset synchronizers behind ``ren_reset_sync`` and the data synchronizers behind ``ren_sync_bit``. The kit's
Verilog models of the two macros have the wrong ports, so the project keeps its own in ``models/``, written from
the LEF pins.

Stack engine
============

Each micro-op carries a signed offset of at most 8 bytes either way (push, pop, call and return) and a flag that
its memory operand is RSP-relative. The aligner sums the offsets of the window in slot order. A stack-relative
operand gets the delta in force before its slot added to its displacement, so address generation needs no
updated RSP. Larger adjustments (``ret imm16``, ``enter``, ``leave``) and any micro-op that reads RSP as data
while changing it (``push rsp``) come as explicit RSP accesses with no offset.

A sync micro-op (RSP = RSP + delta) brings RSP up to date and clears the delta. It goes before an explicit RSP
access whenever the delta there is not zero, and at the head of a window when the delta is so near either end of
its 10-bit range that six offsets could overflow it. Six offsets of 8 bytes move the delta by 48 at most, so
a window may start anywhere in [-464, +463] within the range [-512, +511]. While the stack engine is off, a
sync also goes at the head of each window whose delta is not zero. Offsets are still summed then, because the
south link carries no offset, and a redirect that restores an old delta is corrected at the next window. Each
sync takes exactly one output slot and an integer tag, and the micro-ops it displaces move to the next group.
S2 works out the delta in force at each slot from the S1 prefix sums, restarting after each sync, and folds it
into the displacements.

Allocation and release
======================

Each file's free list is split into six lanes. Lane *l* holds the free bits of the tags equal to *l* modulo 6 and
one prefetched ready tag among them. The *k*-th destination of a group in a file that is not an eliminated move
takes the *k*-th ready lane, counted from a start that moves past the last lane taken. A lane that hands out its
tag finds the next free bit in its share in the same cycle. The ranks come from per-file counts of destinations and
candidates in slot order, so they do not wait for the elimination of each move. A group stays in the S1 register
while fewer lanes are ready than it needs in a file.

Six release ports per file serve retire and recovery. The release tags of a cycle come from one source, chosen
in this order: a retire record, the settlement of a cut group, then the walk. ``ret_ready`` is low while a
recovery or walk runs, and a retire record accepted before it fell is released first. A single walk lasts at
most 128 cycles and retire never waits on renaming, so the two cannot wait on each other.

Move elimination
================

A register move whose destination and source are in the same file can be eliminated while the file's mode bit is
set. The eliminated move takes its source's tag as its new tag and adds one reference to that tag in the file's
shared-tag table. Several eliminated moves of one source share one entry.

S1 marks a move as a candidate when its file's mode bit is set, unless the nearest earlier micro-op of the window
that writes its source 0 is itself a move. An eliminated move's tag therefore never comes through another
eliminated move. S2 eliminates the first *room* candidates of each file in slot order. Room is a register that
holds the table's free entries less the moves eliminated by the two groups renamed before, because a group's adds
enter the table one cycle after S2. Entries emptied by releases count one cycle late, and each candidate counts one
entry even when it shares its source with another. The decision therefore waits neither for the table nor for the
map read. A candidate beyond the room is renamed normally and nothing waits.

The six release tags of a cycle are compared with each other and with the table. When *k* releases of one tag
meet *c* extra references, min(*k*, *c*) references are removed, and the tag is freed once if *k* is greater
than *c*. A tag can have at most one reference for each committed map entry and each destination in flight,
32 + 128 x 6 = 800, so a 10-bit count cannot overflow and S2 has no elimination to undo.

Checkpoints and recovery
========================

A group that holds a branch takes the next snapshot in the ring of 64 and reports its number on the south link.
A retire record frees the oldest snapshot when its group held one. A group with a branch waits when all 64 are
taken, and any group waits when all 128 history entries are taken or the next one is still marked for reclaim.

A redirect names a group, a slot and, for a mispredict, the snapshot. The map is rebuilt from a base plus the
kept slots of the cut group, which are read from that group's history records. The base is the snapshot for a
mispredict, whose branch slot is kept, and the committed map for an exception, whose faulting slot is not. The
delta comes from the record of the cut slot. The history tail moves to the group after the cut. A mispredict
cuts the snapshot ring after ``rdr_snap``, and an exception empties it at its head.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - redirect at the pins, ``rdr_group`` and ``rdr_snap`` presented straight to the macro read addresses,
       output register and skid emptied and ``dec_ready`` forced high at the end of the cycle, redirect
       registered at the east edge
   * - 1
     - queue, S1 and S2 cleared, map loaded from the base and the kept slots, delta set, squashed records of
       the cut group rewritten, the cut group's releases and commits captured, newer entries marked for
       reclaim, ``ret_ready`` low, tags of a retire accepted in cycle 0 released
   * - 2
     - first new group aligned with the restored delta, the cut group's tags released and an exception's kept
       slots committed, first walk read
   * - 3
     - first new group renamed
   * - 4
     - first new group on the south pins, first walked entry released

The test whether the redirect names a group in flight is made once, in cycle 0 from the pins, against the
groups in flight at the start of that cycle, and only its registered copy acts. That copy starts cycle 1. It
raises ``dec_ready`` for the first new-path group, hides the output register and the skid from ``ren_valid`` in
cycle 1 and clears them at the end of it, so the pins' check ends in one flop. A redirect that
names no group in flight is counted and changes no state. The groups in flight are held as a 128-bit mask in
flops beside the ring pointers, updated with them on every rename, retire and cut, so ``rdr_group`` only selects
one bit of it. The selected bit goes straight into a flop, and cycle 1 forms the redirect and the count of a miss
from it and a registered copy of ``rdr_valid``.

The cut group is settled during the recovery. Its squashed slots release their new tags, and their records are
rewritten in cycle 1 through the idle write port with the destination valid bit cleared and bit 63 set to the new
word's parity (``wmask_in`` bits 0 and 63), so no later walk can release them again. For an exception the kept
slots also commit. This writes the committed map and releases their old tags. Each newer history entry gets its
pending-reclaim bit set.

The walk starts at the group after the cut in cycle 2 and reads one marked entry a cycle, up to the farthest tail
that any redirect left. It clears the entry's bit as it reads it, and two cycles later, once the read data has been
registered, releases the new tags of the entry's valid destinations. Renaming waits whenever the tail entry is
marked. That mark is selected a cycle ahead, for the tail as it stays, moves on or is cut, and held in a flop, so
the stall of S2 starts from a register. A redirect at the pins takes the history read port in its cycle, so the
walk pauses for one cycle. When a redirect that is ignored arrives in cycle 2 of a recovery with a walk, the group
after the cut is read a cycle late and the first new group is renamed in cycle 4. A second redirect during a walk,
in any cycle including cycle 1 of a recovery, only moves the start and extends the marks, because entries already
walked are no longer marked. When a second redirect in cycle 1 of a mispredict's recovery names the group being
settled, its history read would meet the rewrite at one address and return the old word. The rewrite then waits
one cycle and the settled slots' valid bits are masked in the read data, so their tags are not released twice.
After an exception the rewrite never waits, because the faulting group leaves flight in the cut cycle and no
redirect in cycles 1 to 3 can be acted on. A wait there could last into cycle 3, where renaming resumes and needs
the write port.

The block therefore does not read and write one macro address in one cycle on data that it uses. S2 writes at the
history and snapshot tails, which no redirect or walk reads, and the walk runs ahead of the tail. Reads whose data
is discarded, those of an ignored redirect and the snapshot read of an exception, may meet an S2 write.

An exception redirect must come at least one cycle after the retire link accepted the group before the cut, so
the committed map is current when it is read. Nested redirects can keep a walk, and with it ``ret_ready`` low,
beyond 128 cycles. The history ring and the reorder buffer still bound it.

Clocks, resets, modes and test
==============================

``core_clk`` runs at 0.85 GHz and ``cfg_clk`` at 100 MHz, and the two are asynchronous. Only the register port
and its crossings run on ``cfg_clk``. The mode bits cross to ``core_clk`` through one two-flop synchronizer per
bit. A register-port request for core-side state crosses by a level handshake with two-flop synchronizers each
way, and is served into an answer register that has no core-side reset and changes only when a new request is
served.

``core_rst_n`` enters one synchronizer, on ``core_clk``, and ``cfg_rst_n`` two, one on ``cfg_clk`` and one on
``core_clk`` for the core side of the register port. Each synchronizer is two ``DFFASRHQNx1_ASAP7_75t_R`` flops,
which assert at once and release on the clock. The register port's request synchronizer is cleared asynchronously by
the register-port reset, so its two flops have no scan twin. All other registers are plain flops with a synchronous
reset or none. Synthesis maps these to ``DFFHQNx1`` and the flow replaces them by the scan flop ``SDFHx1``, which
has no reset pin. Each valid or ready output passes an AND gate with its domain's synchronized reset, so it falls as
soon as the reset pin falls.

The sign-off modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clocks run at 100 MHz with ``scan_en``
high. There are eight scan chains. Chains 0 to 6 hold the ``core_clk`` registers, about 900 flops each by the
estimate above, and chain 7 holds the ``cfg_clk`` registers. The reset synchronizers and the request synchronizer
stay out of the chains, and no chain ends on the first stage of a data synchronizer. ``scan_out`` is tied low in the
RTL and connected by the flow's scan stitching.

Register groups with a shared enable are clocked through ``ICGx1_ASAP7_75t_R`` behind ``ren_clock_gate``, with
the test enable on ``scan_en``. These are the committed maps, the stage registers (queue entries, S1 register,
output and skid registers), the macro read and data registers and the register-port registers.

The enable of each queue entry's gate comes from flops alone. A gate is open while ``dec_ready`` is high, its
entry lies within the six columns from the tail, which are the only entries that the next group can write, and
the entry holds no micro-op (its place from the tail plus the queue count, taken as zero in a flush cycle, is
below 18). Each open entry takes its bank's slot of the pins whether or not the group is accepted, and one that
takes a slot that is not accepted lies beyond the tail, where nothing reads it as valid. The north pins thus
reach only the entries' D inputs. The clock reaches the gates about 200 ps ahead of the entry registers, so an enable from the
pins would lose that time at the gate's check, which a register's D input does not.

Floorplan
=========

The block is a north-south strip of about 4:1, with the decoder to the north and the schedulers to the south.
Each link enters at the edge that faces its neighbour. The pitches and widths below are for the planned core of
78 by 312 um. The core that the flow sizes from the measured cell area is larger, as recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 12 16

   * - edge
     - ports
     - pins
     - layers
     - mean pitch
   * - north
     - ``dec_``
     - 512
     - M5, M7
     - 0.152 um
   * - south
     - ``ren_``
     - 646
     - M5, M7
     - 0.121 um
   * - east
     - ``ret_``, ``rdr_``
     - 166
     - M6
     - 1.88 um
   * - west
     - ``cfg_``, ``scan_``, clocks and resets
     - 96
     - M6
     - 3.25 um

The north edge carries 6 x 85 slot bits and the handshake. The south edge carries 6 x 105 slot bits (three
source tags, new and old tag, destination, displacement, payload and flags) and 16 group bits, which include
the handshake. The east edge carries 10 + 6 x 23 retire bits and 18 redirect bits. The west edge carries the
75 register-port bits, 17 scan bits and the two clocks and two resets.

The south edge is the tightest. With a pin on every fourth track of each layer (0.192 um on M5, 0.256 um on M7)
the 78 um edge holds 406 + 304 = 710 pins, and the 646 pins need a width of at least 71 um. The flow places the
pins at least two tracks apart, which needs 38 um with the corner keep-outs and leaves room for the M5 straps.

The 16 macros stand in two columns flush with the west and east core edges. Each column is 8.36 um wide and
holds five 64x64 macros (28.0 um high) and three 128x64 macros (33.6 um high), 240.8 um in all. The integer
snapshot bits (checkpoint macros 0 to 4) and history slots 0 to 2 are in the west column, the vector snapshot
bits (5 to 9) and history slots 3 to 5 in the east. All macro pins are on the LEF's left edge, so the west
column is mirrored to face the core. Between the columns 61 um remain for the maps, free lists and recovery
logic. The queue, S1 and the stack engine sit at the north end and the output register and skid at the south
end.

::

                      north: dec_ (M5, M7)
         +--------------------------------------------+
         |  S0 queue, S1 align, stack engine          |
         | ckpt 0 | integer map              | ckpt 5 |
         | ckpt 1 | vector map               | ckpt 6 |
    west | ckpt 2 | committed maps           | ckpt 7 | east
    cfg_ | ckpt 3 | recovery                 | ckpt 8 | ret_
   scan_ | ckpt 4 |                          | ckpt 9 | rdr_
  clocks | hist 0 | free lists               | hist 3 | (M6)
  resets | hist 1 | shared-tag tables        | hist 4 |
    (M6) | hist 2 | retire, release          | hist 5 |
         |  output register and skid                  |
         +--------------------------------------------+
                      south: ren_ (M5, M7)

The macros block M1 to M4 only, so the output bus runs south over them on M5 to M7. Signals route on M2 to M7.
The power grid has M1 rails, M5 and M6 straps with a macro grid on M5 that reaches the macros' M4 supply pins,
and M8 and M9 straps, with the block's supply pins on M9. The grid is sized for static IR drop of at most 2.5%
per rail with the macros taking 10 x 1.0 + 6 x 1.4 = 18.4 mW.

The logic between the columns is placed at a target density of 0.52, just above the lower bound of 0.46 that
the cells alone set. At 0.58 and 0.66 the timing-driven placer packed the middle of the strip between the two
maps, where the snapshot buses, the fanout of the S1 register and the history write data cross, and left the ends
of the strip nearly empty. The global route then overflowed in that band. At 0.52 the cells spread over the whole
strip, at the cost of longer paths between the maps and the S1 register (runs r30a and r31), but the two maps'
read multiplexers still met between the maps and the global route overflowed there (r31). The placer's
routability mode, which inflates the cells under its congestion estimate, spreads those multiplexers, and the
placed database and the clocked one then route globally with no overflow (run r32). The placement without pins,
which only orders the scan chains and places the pins, runs at 0.60, because it diverged at 0.52.

``core_clk`` enters at the middle of the west edge. The clock tree is described below.

Clock tree
==========

The tree of ``core_clk`` is built by the flow's tree builder on the placed block, routed on M4 to M7 and
estimated on M5 before routing. ``cfg_clk`` drives only the register port and gets a small tree of its own. The
targets follow from the period and from the hold of a scan chain, which has no logic between neighbouring flops.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - target
     - value
     - derivation
   * - skew between neighbouring registers, FF
     - 24 ps
     - an ``SDFHx1`` gives 35.8 ps from clock to ``QN`` into 1 fF and needs 1.8 ps of hold at FF, so a chain
       link holds up to (35.8 x 0.95 - 1.8 - 8) ps of skew without a hold buffer
   * - skew over all registers, SS
     - 50 ps
     - the port registers must lie within 58.8 ps (5% of the period) of each other, and they spread over the whole
       strip
   * - clock slew at every sink, TT
     - 60 ps
     - signoff's limit
   * - insertion delay, SS
     - as built
     - integration counts the port budgets from the registers' mean arrival, which signoff measures

Clock gates (``ICGx1``) are sinks of a tree of their own, and each gate is clocked ahead of its registers by
the delay of its own subtree, so a gate's enable has less than a period. On run r25's placement (trial r26c) the
registers behind gates were clocked between 571 and 619 ps at SS (10th to 90th percentile, mean 594 ps), the
others between 597 and 638 ps (mean 617 ps), and the 92 gates between 82 and 535 ps. Splitting the larger gates by location so that each drives at
most one leaf made the gates' own tree deeper and setup worse in both trials (runs r12 and r26a), so the gates
stay as synthesized and their enables are timed as they are.

Port delays count from the mean clock arrival, so every register on a path from or to a ``core_clk`` port
must be clocked within 5% of the period (58.8 ps) of the port registers' mean arrival at every corner. Clocks,
resets, scan ports and the ``cfg_`` ports of ``cfg_clk`` are left out of the count. The flow aims at 40 ps, to
leave room for the routed extraction. The builder clocks some gated branches early, mostly the north half of the
output register's tree (``out.out_gate``) and the retire record's tree (``retire.record_gate``), whose registers
came 25 to 51 ps before the mean at SS on run r29's placement. Once the register files are hung on the tree, each
leaf whose port registers arrive on average more than 25 ps before their mean at SS gets one buffer of the leaf's
own size. The buffer is placed at the centre of the leaf's registers and drives only them, which adds about
31 ps at SS, 22 ps at TT and 16 ps at FF. The mean rises with the buffered leaves, so it is taken again and the
leaves that are left early get a buffer in a second round.

The 32 clock pins of the register files (``rclk`` and ``wclk`` of each) are taken off the clock net before the
tree is built, because the builder would give them a macro tree of their own, clocked far from the flops. After
the tree is built, each pin gets a ``BUFx12`` beside it, fed from the net above the nearest leaf of the register
tree, so that it is clocked with the flops around it. Feeding the read and write clocks from higher in the tree,
to gain hold at the register files' inputs, was tried (run r26b) and slowed the upper nets for every register
below them.

Below a clock gate the builder drives the registers from its last branching buffers, which can sit 60 um from them,
and a register placed far from the rest of its gate's group hangs on a branch up to 170 um long. The flow repairs
the tree only against the Liberty limit of 320 ps at SS and FF, so nothing holds these pins to the clock slew
target at TT. After the register files are hung on the tree, every register more than 55 um from the driver of its
clock net moves to the nearest leaf of the same gate within 55 um. Where there is none, the far registers of the
leaf are grouped by location and each group gets a ``BUFx12`` at its centre, driven from the net above the leaf, so
that the group is clocked at the level of the leaf. This is done before the port register step, because a leaf that
loses a long branch clocks its other registers earlier. The flow aims at 50 ps at TT on the placement estimate, to
leave room for the routed extraction. On run r29's placement the step moved one register and added seven buffers,
and took the worst clock-pin slew at TT from 171.5 to 41.5 ps. The four ``recover.walk_release_file`` registers
that sit 165 um from the nearest leaf of the walk gate's tree keep their long wire ahead of the new buffer, and
arrive 51 ps later at TT (477 ps), which sets the skew over all registers. The step first drove each new buffer
from the leaf itself, which adds a stage to registers that already sit at the end of a long wire. On run r31's
placement that made the nine far registers of ``recover.redirect_gate`` the latest in the block (698 ps at SS) and
the worst hold endpoint before repair, and the wire left on their leaf gave its other registers 91.5 ps of slew at
TT. Driven from the net above the leaf, they arrive at 636 to 639 ps at SS and the worst clock-pin slew at TT is
49.4 ps.

The builder splits ``core_clk`` into a tree for the 91 clock gates and a tree for the 2,547 registers that are not
gated, and balances the two by its own delay estimate. On run r31's placement it put six ``BUFx12`` delay buffers
in series at the root of the register tree and chains of one to six ahead of some gates. The three large gated
groups (``out.out_gate``, ``out.skid_gate`` and ``align.group_gate``, 638 to 644 registers each over 260 to 280 um
of the strip) hang at the third or fourth level of the gate tree with five to seven levels below the gate, nine or
ten buffers from the port against 13 or 14 for the registers that are not gated. Before repair they arrive at 558
to 620 ps at SS (means 577 to 589 ps) against 571 to 641 ps (mean 616 ps). The latest registers are the map entries
behind the longest delay chains, up to 659 ps. In run r31 setup repair then swapped the gate tree's buffers above
these groups to SLVT, which took them a further 80 to 96 ps earlier, so the skew over all registers grew from 158
ps before repair to 185 ps after it. On run r43a's tree the same swaps, made in the repair's last step, took the S1
group (``align.group_gate``) 90 ps ahead of the other registers and left -91 ps on the paths into it. Once the
tree is built, every cell that drives a clock net is therefore kept from repair (marked do-not-touch), through the
tree and route stages. The repair stage on the extracted block releases the clock gates, because their enable and
test enable pins take buffers there, and keeps the tree's buffers. None of the builder's options tried on r31's
placement moves the balance itself.
After the far register step, the flow therefore takes each gate's registers' mean arrival at SS, and a gate whose
registers arrive more than 25 ps before the mean of the registers that are not gated gets one ``BUFx12`` ahead of
its clock pin. The gate's enable then has the buffer's delay more of the period. On r31's placement this buffered
38 gates (the three large groups, 17 of the 18 ``align.entry`` gates, the settle and retire record gates and 16
small ones), took the earliest register from 540 to 559 ps at SS and setup before repair from -282.9 to -249.6 ps.
The port register step then found no leaf to buffer. Hold repair alone on that tree added 2,799 cells, against
2,548 without the gate step.

The flow repairs hold with 15 ps of margin on top of the 8 ps of uncertainty, because hold at FF moved by about
30 ps from the tree's estimate to the extraction in run r16 (+14.6 ps to -16.1 ps). The repair on the extracted
routed block (``make eco``) takes the endpoints that the margin leaves. Every hold repair, in the tree, route and
repair stages, inserts only the hold buffers that the flow's set-up script takes from the kit (``BUFx2_ASAP7_75t_R``,
the platform's hold buffer, and ``BUFx3_ASAP7_75t_R``), while setup repair keeps every buffer of the three Vt
libraries.

Budgets
=======

At the slow corner (SS, 0.63 V, 100 C) the period of 1,176 ps loses 35 ps of uncertainty and about 155 ps to
an RVT scan flop (``SDFHx1``), roughly 115 ps of clock-to-output at a working load and 40 ps of setup. The
remaining 986 ps carry a 5% derate, which leaves about 940 ps of logic and wire per cycle. The macros have a
typical-corner model only, with 218 ps of clock-to-output and 50 ps of setup and hold. The clock-to-output is
derated by 10% to 240 ps, and the figures that rest on it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - path
     - time
     - derivation (ps)
   * - register to register
     - 940 ps
     - (1,176 - 35 - 155) / 1.05
   * - macro read to register (estimate)
     - 820 ps
     - (1,176 - 35 - 240 - 40) / 1.05
   * - register to macro write pins (estimate)
     - 930 ps
     - (1,176 - 35 - 115 - 50) / 1.05
   * - ``dec_`` pin or ``ren_ready`` to the first register
     - 671 ps
     - 1,176 - 470 - 35
   * - register to a ``ren_`` pin
     - 671 ps
     - 1,176 - 470 - 35
   * - ``ret_`` or ``rdr_`` pin to the first register, register to ``ret_ready``
     - 551 ps
     - 1,176 - 590 - 35
   * - ``rdr_group``, ``rdr_snap`` to the macro read address pins
     - 501 ps
     - 551 - 50
   * - ``cfg_`` pin to register and register to pin
     - 5,465 ps
     - 10,000 - 4,500 - 35

Hold is closed with 8 ps of uncertainty at the fast corner, and at the macro pins with their 50 ps at every
corner.

The core is sized from the synthesized cell area, with each flop counted at the size of its scan flop, and the
macros' 10 x 8.36 x 28.0 + 6 x 8.36 x 33.6 = 4,026 um2, at 47% utilization over the core and an aspect of 4:1.
The utilization is set low for the wire-bound map tables. The planned 50,000 cells (7,400 um2) gave the 78 by
312 um core used above. The measured cell area and the outline taken from it are recorded in ``runs/``.

Each stage of the flow reads setup on its own parasitics, and ``scripts/stage_margins`` holds each stage's WNS at SS
within a margin of signoff's on the final run. The margins are the largest distance seen between the stage and
signoff over the runs of this RTL on the fitted RC, r33 to r37, plus 10 ps for the spread between runs, rounded up
to 10 ps. The placement and the tree stay those of r33 in each of them; the route stage's repair aims 30 ps above
zero from r33m on, and the repair stage on the extraction changed from run to run.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage (WNS ps)
     - r33
     - r33m
     - r35
     - r36
     - r37
     - margin
   * - placement (-84.64)
     - -56.9
     - -78.8
     - -83.2
     - -81.9
     - -96.9
     - 110
   * - clock tree (-0.27)
     - +27.5
     - +5.5
     - +1.2
     - +2.4
     - -12.5
     - 40
   * - global route (-10.52 in r33, -3.24 after)
     - +17.3
     - +2.6
     - -1.8
     - -0.5
     - -15.5
     - 30
   * - signoff
     - -27.8
     - -5.8
     - -1.4
     - -2.7
     - +12.2
     -

Run r39 reads -99.2, -14.9 and -17.8 ps from signoff, within them. These runs placed without a setup repair, so
placement read 57 to 99 ps worse than signoff, and the tree, route and repair stages repaired after it. The flow
also repairs setup at placement, after the resizer (``flow/place_repair.tcl``). The scan flop comes in one size, and
without that repair the placed slack depends on whether ``repair_design`` happens to buffer a heavy flop output at
its slew target. Run r44 reads -18.87 ps at placement, which meets the placement target of -59 ps, -1.10 ps after the
tree and +7.11 ps at the global route, 35.4, 17.7 and 9.4 ps under its signoff WNS of +16.5 ps. The margins stay as
derived above, so the placement margin bounds that stage loosely. The route stage's repair aims at the global
route's margin, 30 ps above zero, and the repair stage on the extraction at 15 ps. The tree stage's repair still
aims at zero, not at its margin of 40 ps: aiming it there rebuilds every later stage, and no run has done so.

RTL freeze
==========

The RTL froze at commit 55d950b, with ``NUM_PREGS`` at 256. It synthesizes to 95,420 cells, the 16 macros included,
and places as 98,791 standard cells of 12,284 um2 beside the macros' 4,026 um2. At 47% utilization the die is
96.336 by 371.52 um and the core runs from 2.16 to 94.176 um in x and from 2.16 to 369.36 um in y. Every later RTL
change names its reason, a report, a review case or a failing test, in its commit message.
