Ordering core
=============

The ordering core is the admission pipeline in front of the port units. It
is made of ``wot_ingress`` (lane registers), ``wot_admit`` (the stage-2
decision, stream state, occupancy and credits), ``wot_hold`` (the parked
lists and the release engine) and ``wot_steer`` (issue slots into the port
queues).

Ingress
-------

Both lanes are one row. A row is taken into the main register when the main
register is empty or admission advances, and into the skid row otherwise.
The ready register is the complement of the next skid state, so
``fab_req0_ready`` and ``fab_req1_ready`` are one flop, low in reset and
until ``init_done``. Because a row moves as a whole, a packet taken later on
lane 0 is never shown next to an older packet still waiting on lane 1.

Each lane and skid register also holds a late flag, which is the
synchronized ``pwr_fail`` (held until reset) in the cycle the packet was
taken from the fabric. Admission drops a write or flush by this flag and not
by the level of ``pwr_fail`` when the packet reaches it, because a row can
wait in the lane registers for several cycles.

Stage-2 decision
----------------

Admission keeps, per stream, the current epoch slot, the open epoch count
(held as open minus one) and the number of parked packets. The list counts
as non-empty while that number is not zero, so it stays non-empty until its
last released packet has been processed. Next to the counts we register five
flags a stream, updated in the same cycle as the counts:

==================== ==================================================
flag                 meaning
==================== ==================================================
``listed``           at least one parked packet not yet processed
``several``          at least two of them
``ordered_ready``    one epoch open, so an ordered write may go
``flush_ready``      at most three epochs open, so a flush may go
``flush_ready_next`` at most two epochs open, so a flush may go behind one more
==================== ==================================================

Each cycle we decide in this order, each step seeing the effect of the older
ones:

* the release candidate, which is accepted when the ordering rules allow it
  and ``steer_room`` is high, or blocked when they do not;
* lane 0, which sees the release (a release of the same stream may empty the
  list or open a new epoch);
* lane 1, which sees the release and lane 0 (a lane-0 park of the same
  stream parks it too, and a lane-0 flush moves it to the new epoch).

The flags of the three streams are read with a one-hot decode and one AND-OR
tree a flag, in parallel with the 5-bit same-stream compares. The lane
decisions are prepared for both outcomes of the release: lane 0 with and
without an accepted release of its stream, and lane 1 for each combination
of a release and a lane-0 flush of its stream. The advance is computed for
both outcomes too, and ``release_accept`` picks one set at the end. The next
counts and flags of every stream are prepared from the registers for both
values of ``lanes_advance``, which picks one as the last step. The same is
done for the occupancy and the owed credits.

A lane packet is processed, parked or dropped. A write or flush is dropped
when its late flag is set or its stream is ``NUM_STREAMS`` or higher (no
stream decode hits). Both lanes advance only when every lane packet can be
taken: processed packets need ``steer_room``, parks need ``park_room``, and
a configuration read needs ``cfg_read_room``. The release is committed
whether the lanes advance or not.

The release has an issue slot of its own next to the two lane slots, so it
never takes a slot from a lane packet and never holds the lanes. Only
``steer_room`` and the ordering rules decide it. We gave it its own slot
because with parks on both lanes a release confined to the slots that the
lanes leave free cannot keep up:

* Every packet needs one of the two lane slots at two packets a cycle, so
  the free slots come exactly at the park rate. A free slot with no
  releasable entry (all parking streams waiting for answers) is lost, and
  the lists grow until the credits stop.
* With one release a cycle, a row of two parks leaves one slot unused as
  well. A second release from the fetch buffer into that slot leaves the
  first cause.

With its own slot the engine releases whenever it has a candidate, and
steering takes up to three entries a cycle.

Unit interfaces
---------------

The interface between admission and the hold buffer is internal to the
core. All interfaces follow the microarchitecture note, with these timing
rules.

=================== ============ ==================================================
signal              timing       rule
=================== ============ ==================================================
``lane_late[i]``    registered   lane i's packet was taken after the synchronized ``pwr_fail``
``park_valid[i]``   stage 2      lane i parks, ``park_packet[i]`` is lane i's packet
``park_room``       registered   permits two parks in the cycle it is high
``release_valid``   registered   candidate held in the fetch buffer
``release_accept``  stage 2      processed this cycle, the engine moves on
``release_blocked`` stage 2      rules forbid it, the engine drops the stream
``issue_valid``     registered   loaded only while ``steer_room`` is high, held otherwise
``cfg_valid[i]``    stage 2      not registered, counted by ``cfg_read_room`` in the same cycle
=================== ============ ==================================================

Note that ``cfg_valid`` and ``cfg_access`` come straight from the decision,
so ``wot_cfg`` should register them before any decoding. ``cfg_valid`` is the
lane valid and kind ANDed with ``lanes_advance``. The advance cannot be
dropped from it, because a configuration packet moves with the packet on the
other lane.

Hold buffer
-----------

The buffer has two banks of 256 entries. A bank is one header macro
(``wot_sram_256x64``: line address and data identifier) and one link macro
(``wot_sram_256x32``: next entry, kind and attributes). Both macros of a bank
always see the same access, so we treat a bank as one single-port memory.

Each list keeps a reserved tail. A park writes the packet into the tail
entry together with a link to a new tail. The new tail is taken from the
other bank when that bank's pool has an offset, and from the same bank
otherwise. The entries of a list therefore alternate between banks while
both banks have free entries, and a release walk reads the banks in turn.
The fallback lets a park use every free entry, so all 480 parkable entries
(488 with 24 streams) can be filled. The link of the last packet already
points at the reserved tail, so a packet appended behind the entry under
release lands exactly where the engine's next pointer points.

Parks pass through a stage register, where the tail is looked up and the new
tail taken, and then wait in a queue of eight entries per bank until their
bank is not read. Eight entries are needed at one park and one release a
cycle, where each bank is free only every other cycle and the queues hold
two to four parks on average. Reads win the bank because a release walk must read every
cycle. A bank-access assertion in ``wot_hold`` checks that a bank never sees
more than one of a continuation read, a selection read and a park write in
one cycle.

Free entries are kept in a 512-bit map in flops. Each bank refills a pool of
three free offsets by one entry a cycle with a two-level search (16 groups
of 16). We chose the map over a free list in flops because a list of 512
indices costs 4,608 flops, and over a linked free list in the macros
because the banks have no spare accesses. Stream s starts with its reserved
tail at offset s/2 of bank s mod 2.

``park_room`` is registered and must cover parks granted in the cycle it is
high. These reach the pools one cycle later and the queues two cycles later,
so the room counts this cycle's parks against both:

* the two pools together hold at least two more offsets than this cycle's
  parks, because a park may take its new tail from either pool;
* every queue has room for this cycle's parks plus two.

``park_room`` stays high under two parks a cycle while the pools are
refilled. Near a full buffer it drops only until the pools have caught up
with the free map.

Release engine
--------------

The engine keeps one mark per stream. A mark is set by ``answer_left_valid``,
by a park into an empty list, and by the engine itself when a walk ends
without a blocked release and without a flush. A set and a clear in the same
cycle leave the mark set. The engine selects a marked stream with entries in
round-robin order, preferring a head in a bank whose park queue is empty, and
clears its mark.

A walk reads the head, and in each following cycle reads the next entry at
the bank and address taken from the link output of the previous read. The
multiplexer between the two link outputs and the bank compare are the only
logic after the macro outputs, and the read data itself is registered
without logic. One cycle after each read we check
it from registers: the entry must not be the list's reserved tail and no
queued park may still target it. Good entries go into a two-entry fetch
buffer, whose first entry is the release candidate. Each buffer entry
carries its stream, because the buffer can hold the end of one walk and the
start of the next.

=========================== ====================================================
outcome at admission        engine action
=========================== ====================================================
accepted                    head moves to the entry's next pointer, the entry is freed
blocked                     buffer and reads in flight are discarded, the blocked stream gets no mark
neither (no issue slot)     the candidate is offered again
=========================== ====================================================

A blocked release also discards any entries and reads of other streams
behind it in the buffer, and those streams are marked again.

The walk ends in three ways:

* At the reserved tail or at an entry whose park is still queued. The stream
  is marked again once the buffer drains.
* At the first flush it fetches. The next marked stream is selected in the
  same cycle, so its head reaches the buffer as the flush leaves it. The
  stream of the flush is not marked again but gets a recheck.
* At a blocked release.

A walk that finds the second buffer entry full pauses instead of ending, and
reads on from where it stopped once that buffer entry is free. An arrival
that found no room is read again. The pause is decided from the buffer
registers alone, since ``release_accept`` comes too late in the cycle to
steer a macro read. Without the pause, a release that waits every other
cycle ends the walk every few entries.

We end a walk at a flush because the ordered writes behind a released flush
stay blocked until its answer. Walking into one costs a blocked cycle and
two cycles without a candidate while the next head is read. This happens
once per answer on a parking stream, which is more than the release slot can
spare with half of the writes parked. A recheck is served only when no stream
is marked, so relaxed writes and flushes behind the flush still leave
without waiting for its answer, at the lowest priority. A stream is never
selected while it still has an entry in the buffer. A blocked release clears
the recheck of its stream, which waits for an answer in any case.

On one backlogged list the engine sustains close to one release a cycle, and
with several lists it moves from one to the next without a gap. Reads always
win a bank, so a park that meets a walk waits in its queue and no release is
lost to it.

Steering
--------

Admission fills three issue registers at fixed places: the release in slot
0, lane 0 in slot 1 and lane 1 in slot 2, which is their age order. Any of
them can be empty. The port of a write is ``addr[2:0] ^ addr[5:3]``.
Steering pushes the three entries in order, and an entry waits while an
older one waits. A marker needs ``port_room`` of all eight ports. A port
queue takes two entries a cycle, so the third entry waits when all three go
to one queue (two markers, or a marker and two writes to one port, or three
writes to one port). Within a port, entry 0 of ``push_valid`` is always the
older, and entry 1 is used only together with entry 0.

``steer_room`` is registered, while admission needs two cycles to see the
effect of a full queue. Admission holds its issue registers while
``steer_room`` is low. With ``steer_room`` high the three slot registers are
empty, the issue registers are pushed, and whatever could not be pushed
moves into the slots in order. While the slots hold entries only the slots
are pushed, so the held issue registers need no record of what was taken.
``steer_room`` is the registered "slots empty". Each entry left in the slots
holds the lanes for one cycle. In the lane-1 parking run at 24% this happens
in 0.7% of the cycles, mostly for three writes to one port.

Credit path
-----------

Each class has an owed count (0 to 16). A write or flush that leaves
admission, processed or parked, adds one to its class. Credits are returned
two at most a cycle while the class may return:

=================== ====================================================================
register            contents
=================== ====================================================================
``headroom_ge1_q``  per class, T(k) minus the occupancy register of the previous cycle is at least 1
``headroom_ge2_q``  the same, at least 2
``headroom_ge3_q``  the same, at least 3
``pipe_write_q``    per lane, a credit-bearing packet left admission in the previous cycle
``fab_crd_return``  output register, loaded from the owed count and the return condition
=================== ====================================================================

The headroom flags and ``pipe_write_q`` are loaded at the same edge, so
together they describe the occupancy the return uses and the packets it
does not count yet. A0 returns class k while ``headroom_ge1_q[k]``. Between
these registers and the output register there are only the condition gates,
the minimum of the owed count and two, and the owed update. The A1 change
(``eco/a1_admission.patch``) replaces the condition with ``ge3`` when both
``pipe_write_q`` bits are set, ``ge2`` when one is, and ``ge1`` otherwise.
This is two multiplexers per class and one AND and one OR shared by the
classes.

A credit owed by a packet that leaves admission in cycle n can be on
``fab_crd_return`` in cycle n+2. A park in cycle n first holds back returns
in cycle n+3. Returns stop at ``pwr_fail`` and before ``init_done``.

The overshoot stays within the specification's limit. Let m be the first
cycle in which the occupancy register reaches T(3). It was below T(3) one
cycle earlier, so it is at most T(3)+1. Returns stop from cycle m+2, and the
only later return, loaded at the edge ending cycle m, comes from credits
owed at cycle m. Every packet parked from cycle m onwards spends one of the
64 credits that were not owed at cycle m or one returned by that last
return, which is at most 64 in total. The occupancy therefore stays at or
below T(3)+65, which is 479 for T(3) = 414.

Rules for the testbench
-----------------------

* A release has an issue slot of its own and is older than the lane packets
  of its cycle. The lanes are held only by ``steer_room``, ``park_room`` and
  ``cfg_read_room``.
* ``WRITES`` counts writes taken from the lanes and not dropped, one cycle
  after the decision. ``DROPPED`` counts writes and flushes dropped, also one
  cycle late.
* A write or flush is dropped when the synchronized ``pwr_fail`` was high in
  the cycle it was taken from its lane, or when its stream is ``NUM_STREAMS``
  or higher. A drop for the stream number owes its class a credit like any
  packet that leaves admission, and a drop after ``pwr_fail`` does not.
* Flush markers carry the slot of the epoch they close, writes the slot
  current when they are processed.
* Credits follow the timing in the credit path above.

Verification so far
-------------------

Each unit passes ``verilator --lint-only -Wall`` at 24 and 32 streams apart
from the unused A1 taps and the packet fields that admission ignores on a
release. Icarus Verilog 13 reads all four units, and ``wot_hold`` needs
``-gsupported-assertions`` for its bank-access assertion. The top-level
testbench gives these figures at 24 streams:

=========================================== ==================================
run                                         result
=========================================== ==================================
parking, no parks, 2,000 cycles             2.00 writes and 2.00 RwD headers a cycle
parking, lane 1, 24% parked, 20,000 cycles  1.945 writes and 1.945 headers a cycle, 1.985 packets, OCCUPANCY at most 30
parking, lane 1, 49% parked, 20,000 cycles  1.966 writes and 1.966 headers a cycle, 1.998 packets, OCCUPANCY at most 88
parking, either lane, 28% parked, 12,000    1.948 writes and 1.946 headers a cycle, 1.995 packets, OCCUPANCY at most 29
parking, either lane, 50% parked, 12,000    1.844 writes and 1.843 headers a cycle, 1.901 packets, OCCUPANCY at most 89: fails, a listed miss
credits, equal thresholds of 414            478 packets parked, every credit spent
workload                                    108.8 GB/s
flush latency                               7 cycles after the NDR
=========================================== ==================================

The parking run offers two packets a cycle. In its lane-1 cases every
parking packet is on lane 1, and 3 to 4% of the lane-1 slots hold flushes,
because the generator sends a parking stream a new flush as soon as its last
one is answered. In its either-lane cases each lane packet comes from one of
four parking streams with a fixed chance; these send ordered writes with a
flush after every 16, the other streams relaxed writes, with line addresses
round the ports and NDRs 8 to 24 cycles after each header. A case fails when
the lanes take fewer than 1.98 packets a cycle, when the RwD headers fall
more than 0.01 a cycle behind the writes taken, or when an OCCUPANCY read
every 1,000 cycles reaches 224, the reset value of ``T(0)``. A release
shortfall of 0.01 a cycle parks 200 more packets over a 20,000-cycle
window, so the occupancy bound catches it even where the rate check does
not.

At 50% parked on either lane the rule is not met, and the lanes' ready is
low in 580 cycles of the 12,000. The banks are the limit. Each park writes
one bank and each release reads one, and with a flush parked behind every
16 writes the parks reach 1.03 a cycle at two packets a cycle and 50% of the
writes parked. That is 2.06 accesses a cycle on two single-port banks. The
interface specification ("Throughput") gives the highest parked share that
the banks can carry.

A generic Yosys synthesis of ``wot_admit`` (24 streams, clock gates as
black boxes) gives a longest path of 31 levels, and an ``abc -D 1176``
mapping to the ASAP7 RVT slow-corner cells gives 17 levels by ``ltp``. Its
longest path runs from ``lane_packet`` through ``lanes_advance``.
``wot_steer`` maps to 11 levels and 363 um2 in the same mapping. The
stage-2 timing has not been run through STA on its own; the block's layout
runs time it.
