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

Stage-2 decision
----------------

Admission keeps, per stream, the current epoch slot, the open epoch count
(held as open minus one) and the number of parked packets. The list counts
as non-empty while that number is not zero, so it stays non-empty until its
last released packet has been processed.

Each cycle we decide in this order, each step seeing the effect of the older
ones:

* the release candidate, which is accepted when the ordering rules allow it
  and ``steer_room`` is high, or blocked when they do not;
* lane 0, which sees the release (a release of the same stream may empty the
  list or open a new epoch);
* lane 1, which sees the release and lane 0 (a lane-0 park of the same
  stream parks it too, and a lane-0 flush moves it to the new epoch).

The stream state is read once for each of the three streams with a one-hot
decode and an AND-OR tree. The corrections for older packets of the same
stream are applied after the lookup with 5-bit stream compares, so the
lookups and the compares run in parallel. The epoch, open count and parked
count updates are prepared from the registers and picked by the late event
bits.

A lane packet is processed, parked or dropped (after ``pwr_fail``). Both
lanes advance only when every lane packet can be taken: processed packets
need issue slots after the release, parks need ``park_room``, and a
configuration read needs ``cfg_read_room``. The release is committed
whether the lanes advance or not.

Unit interfaces
---------------

The interface between admission and the hold buffer is internal to the
core. All interfaces follow the microarchitecture note, with these timing
rules.

=================== ============ ==================================================
signal              timing       rule
=================== ============ ==================================================
``park_valid[i]``   stage 2      lane i parks, ``park_packet[i]`` is lane i's packet
``park_room``       registered   permits two parks in the cycle it is high
``release_valid``   registered   candidate held in the fetch buffer
``release_accept``  stage 2      processed this cycle, the engine moves on
``release_blocked`` stage 2      rules forbid it, the engine drops the stream
``issue_valid``     registered   loaded only while ``steer_room`` is high, held otherwise
``cfg_valid[i]``    stage 2      not registered, counted by ``cfg_read_room`` in the same cycle
=================== ============ ==================================================

Note that ``cfg_valid`` and ``cfg_access`` come straight from the decision,
so ``wot_cfg`` should register them before any decoding.

Hold buffer
-----------

The buffer has two banks of 256 entries. A bank is one header macro
(``wot_sram_256x64``: line address and data identifier) and one link macro
(``wot_sram_256x32``: next entry, kind and attributes). Both macros of a bank
always see the same access, so we treat a bank as one single-port memory.

Each list keeps a reserved tail. A park writes the packet into the tail
entry together with a link to a new tail, which is always taken from the
other bank. The entries of a list therefore alternate between banks, two
parks of one stream in one cycle go to different banks, and a release walk
reads the banks in turn. The link of the last packet already points at the
reserved tail, so a packet appended behind the entry under release lands
exactly where the engine's next pointer points.

Parks pass through a stage register, where the tail is looked up and the new
tail taken, and then wait in a queue of four entries per bank until their
bank is not read. Reads win the bank because a release walk must read every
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

* every pool holds at least two more offsets than this cycle's parks;
* every queue has room for this cycle's parks plus two.

One park a cycle keeps ``park_room`` high. Two parks in a cycle drop it for
a cycle. Because of the alternation the two banks differ by at most one
entry per stream, so a bank can run out of free entries only with more than
448 packets parked. ``park_room`` then waits for releases in that bank.

Release engine
--------------

The engine keeps one mark per stream. A mark is set by ``answer_left_valid``,
by a park into an empty list, and by the engine itself when a walk ends
without a blocked release. A set and a clear in the same cycle leave the
mark set. The engine selects a marked stream with entries in round-robin
order, preferring a head in a bank whose park queue is empty, and clears its
mark.

A walk reads the head, and in each following cycle reads the next entry at
the address taken straight from the link output of the previous read. This
address multiplexer is the only logic after the macro outputs, and the read
data itself is registered without logic. One cycle after each read we check
it from registers: the entry must not be the list's reserved tail and no
queued park may still target it. Good entries go into a two-entry fetch
buffer, whose first entry is the release candidate.

=========================== ====================================================
outcome at admission        engine action
=========================== ====================================================
accepted                    head moves to the entry's next pointer, the entry is freed
blocked                     buffer and reads in flight are discarded, no mark is set
neither (no issue slot)     the candidate is offered again
=========================== ====================================================

A walk stops reading at the reserved tail, at an entry whose park is still
queued, or when the buffer is full, and the stream is marked again once the
buffer drains. On one backlogged list the engine sustains close to one
release a cycle.

Steering
--------

The port of a write is ``addr[2:0] ^ addr[5:3]``. Steering pushes at most the
two oldest entries a cycle, in order, and an entry waits while an older one
waits. A marker needs ``port_room`` of all eight ports. Within a port, entry
0 of ``push_valid`` is always the older, and entry 1 is used only together
with entry 0.

``steer_room`` is registered, while admission needs two cycles to see the
effect of a full queue. To keep two entries a cycle without a wider buffer,
admission holds its issue registers while ``steer_room`` is low and steering
remembers which of them it has already pushed. With ``steer_room`` high the
two slot registers are empty, and whatever could not be pushed moves into
them. ``steer_room`` is the registered "slots empty".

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

* A release takes an issue slot before the lanes, so the lanes can be held
  for a cycle while a release is processed.
* ``WRITES`` counts writes taken from the lanes and not dropped, one cycle
  after the decision. ``DROPPED`` counts writes and flushes dropped after
  ``pwr_fail``, also one cycle late.
* Flush markers carry the slot of the epoch they close, writes the slot
  current when they are processed.
* Credits follow the timing in the credit path above.

Verification so far
-------------------

Each unit passes ``verilator --lint-only -Wall`` apart from the unused A1
taps and the packet fields that admission ignores on a release. A
unit-level smoke bench (not committed) drove the four units with a simple
configuration and port model and checked every write pushed once on its
port, per-stream order and epochs, markers, ordered writes only after their
answers, credits back to 16 a class, and the bank-access assertion. The
stage-2 timing has not been run through STA yet.

=========================================== ==================================
workload                                    result
=========================================== ==================================
relaxed writes, no port stall               2.00 writes a cycle
relaxed writes, port room low 20% a port    1.39 writes a cycle
ordered writes on two backlogged streams    0.92 to 0.96 releases a cycle
half of the packets parked on one stream    1.03 writes a cycle, bound by flush answers
=========================================== ==================================
