Ordering models
===============

The ordering rules of ``meagre_wot`` are checked in two Murphi models before
the RTL of admission, hold, merge and the count path is final. The message
model (``model/messages.m``) checks the protocol between the units with each
unit acting atomically. The pipeline model (``model/pipeline.m``) checks one
stream and one port clock by clock, with the tables, stalls and bypasses of
the microarchitecture note. Both are checked with rumur. ``make model`` builds
and runs them into ``build/model/`` and fails when a model finds an error or
runs past 300 seconds. It is not part of CI.

Message model
-------------

Every step of the model is one message or one decision of a unit. The fabric
takes a write (relaxed or ordered, steered to either port) or a flush on
either stream. Admission processes or parks it by the ordering rules of the
interface specification. The release engine selects a marked stream and
offers its head, which is accepted or blocked. A processed write goes to its
port queue and a processed flush sends a marker of the epoch it closes to
every port queue. A port issues the head write on a free tag, counts it in
the row (stream, slot), and passes markers. The controller returns the NDR of
any header it holds, in any order, and the timeout sweep can retire any write
in use at any time. The controller may also lose the NDR of a retired write,
whose tag then stays retired. A port whose tags are all retired retires the
write at its queue head without a tag, which sets the row's failed flag and
leaves the count. A row with its marker passed and a zero count reports
drained to the merge unit, which answers the oldest epoch of a stream once
every port has reported it. The answer goes into the response queue, and its
departure frees the slot and marks the stream.

A receiver asserts on every message it does not expect: a drained report
twice or for an epoch that is not closed, a marker or write behind the
marker of its row, a decrement at zero, an NDR for a free tag, an answer on a
stream with no closed epoch, and a release from an empty list.

=================== ======= ===================================
parameter           model   block
=================== ======= ===================================
streams             2       32
ports               2       8
epoch slots         2       4
tags per port       2       256
writes, flushes     3, 3    unbounded
port queue          3       8
=================== ======= ===================================

Streams, ports and tags are scalarsets, so symmetric states are merged. Two
slots are enough for a flush to find the window full (the second
unanswered flush of a stream parks) and for the third epoch to reuse slot 0.

The invariants are checked at the step where they can break:

* a write takes the epoch of the flushes of its stream taken before it, and
  an ordered write is processed only with one epoch open;
* an ordered write is issued only after the answers of every older flush of
  its stream have left;
* an answer leaves in flush order with slot ``n mod 2``, and only when every
  write of its epoch and of older epochs has completed or been retired;
* every write is issued or retired at the head once, and an issued write is
  completed, retired or dropped as late once;
* a write retired at the head has its epoch answered as failed;
* a row is never used by two epochs at one port;
* every parked packet is processed and every flush answered. A rule that
  is enabled only when all traffic has been answered toggles a flag, so
  rumur's deadlock check reports any state where traffic stops short of
  that end.

The NDR rule is enabled for every header the controller holds, so without
lost NDRs a stopped port can always move on by an NDR and is never reported.
The rule for a lost NDR makes a port with every tag retired reachable with no
NDR to come, and the end rule then needs the retirement at the head.

Pipeline model
--------------

One rule is one clock edge. Its parameters are the two lane packets that the
fabric offers, the NDR on the pins (none or a tag the controller holds) and a
sweep read (none or a tag in use). Every register of the pipeline is a
variable, and each stage reads the values of the previous edge.

* Ingress: two lane registers, refilled only when both lanes advance.
* Admission: the stream state (current slot, open count, parked count) and
  three issue registers, for the release, lane 0 and lane 1 in age order.
  The release candidate is decided first, then lane 0 and lane 1 on a copy
  of the state, which is committed only when both lanes can be taken. A
  release is accepted only with ``steer_room`` and never holds the lanes,
  which need ``steer_room`` only when one of them is processed. The issue
  registers are loaded while ``steer_room`` is high and held otherwise.
* Steer: three slot registers for the entries left over. The candidates are
  the issue registers while ``steer_room`` is high and the slots otherwise,
  and they are pushed in age order with none passing one that waits. With
  one port every entry goes to the one queue, which takes two a cycle when
  its room (at most two entries held at the start of the cycle) is high, so
  the third of three candidates waits. ``steer_room`` is "slots empty".
* Hold: the list, the mark, the recheck, and the engine in three states
  (idle, read, offer) with the next-pointer register. A walk ends at a
  released flush, and the stream keeps a recheck that is served when the
  engine is idle.
* Port: the queue, tag flags, the every-tag-retired flag, write log, count
  bank, and the completion path (NDR input register and log read, claim and
  count-bank read, write back and drained event). A head write that finds
  the flag set is retired in the head's cycle with the same stalls as an
  issue, and its write back sets the row's failed flag.
* Merge and response: event capture, pending map, answer register and the
  ``fab_rsp`` register, whose valid is ``answer_left_valid``.

The count bank returns the row as it was before the write of the same edge,
and the claim stage reads the tag flags as they were before the write back of
the same edge, so both bypasses are explicit in the model. The
every-tag-retired flag is loaded from the tag flags before the write back of
its edge. The model's flags are written a cycle after the block's claim edge
and its head decides a cycle after the block's slot, so this gives the
block's timing: the flag is set two cycles after the claim that retires the
last tag, and a head write in the cycle after a late NDR's write back is
still retired. The checks, the lost NDRs and the end rule are those of the
message model.

=================== ======= ===================================
parameter           model   block
=================== ======= ===================================
streams, ports      1, 1    32, 8
epoch slots         2       4
tags                2       256
writes, flushes     3, 3    unbounded
issue registers     3       3
steer slots         3       3
port queue          4       8
room while held     0 to 2  0 to 6
=================== ======= ===================================

Decisions the models forced
---------------------------

The interface specification and the microarchitecture note left these
points open. The models use the rule given here, and we propose each for the
specification.

#. Lane packets in the cycle of a release are decided on the stream state
   after that release. A park into an empty list means that the parked count
   after the release was zero.
#. ``answer_left_valid`` updates the open count and sets the mark at the same
   edge. Decisions made in that cycle use the old open count.
#. A mark set and cleared at the same edge stays set.
#. An entry is under release from the cycle the engine reads it until it is
   processed or blocked. A park in any of these cycles, the read cycle and
   the accept cycle included, goes into the next-pointer register. When the
   append comes in the accept cycle, the engine reads the new entry in the
   next cycle.
#. A blocked release leaves the entry at the head of the list and returns the
   engine to idle, where it waits for the next mark.
#. The tag flags are written with the count at the write back. The claim
   stage forwards the flags of the claim in the write-back stage. A sweep
   claim retires only a tag that is in use and not retired after
   forwarding. An NDR claim completes a tag in use, frees a retired tag
   without a count update, and is dropped for a free tag.
#. An issue, head retirement or marker waits in any cycle with a valid
   claim, whether or not the claim updates the count. A write also waits
   while the NDR input register or a sweep read holds the log.
#. A retired tag is out of use until its NDR arrives. An NDR that never
   comes leaks the tag until ``rst_n``. While every tag of a port is
   retired, the write at its queue head is retired there without a tag, so
   the markers behind it pass and the flush is answered with status 1.
#. The every-tag-retired flag is registered, so it trails the tag flags by a
   cycle. A write that reaches the head in the cycle after a late NDR has
   freed a tag is still retired.

Counterexamples
---------------

The models as written pass. Each rule of the issue slots and of the
retirement at the head was removed in turn from a copy, with these results.

=================================== =========================================== ==========
change to the model                 result                                      states
=================================== =========================================== ==========
pipeline, no retirement at the      deadlock, flush behind a write at a port    644,084
head                                with both NDRs lost, 10 cycles
messages, no retirement at the      deadlock, as above                          1,266,476
head
pipeline, retirement at the head    head-retired write answered without         328,574
leaves the failed flag              failure, 31 cycles
messages, the same                  the same                                    381,607
pipeline, release shares the two    no error                                    2,770,090
lane slots again
=================================== =========================================== ==========

The shared slots cost throughput but not order, so the model passes with
them, as it did before the release had its own slot.

The table below was made on the models before the release had its own slot
and before the retirement at the head, and has not been repeated since.
Each stall and bypass was removed in turn from a copy, and every removal
but two gave a counterexample. These traces are the bench cases listed
below. With its own slot the release no longer takes a slot from a lane, and
the lanes can then be split only by ``park_room`` and ``cfg_read_room``,
which the models leave out, so the R1 trace cannot occur in them now. Cycle
numbers count from the first cycle of the trace.

=================================== =========================================== ==========
change to the model                 result                                      states
=================================== =========================================== ==========
no claim forwarding of tag flags    decrement of a zero count, 7 cycles         7,672
no count forwarding                 decrement of a zero count, 8 cycles         517,188
lanes decided one at a time (R1)    write takes the wrong epoch                 725,604
append not captured in the read     deadlock, flush left in the list            274,866
cycle
lanes on pre-release state, engine  deadlock, flush left in the list            794,597
idle after the accept
answer reaches admission a cycle    deadlock, ordered write left in the list    201,710
after the mark, no park mark
no park mark                        no error                                    958,294
lanes on pre-release state          no error                                    1,795,947
=================================== =========================================== ==========

Two model errors were fixed on the way. The first pipeline model read the
log after the write back of the same edge had cleared it, so a sweep read of
a tag that completed in that cycle found no log word. The log read now comes
first in the rule. The first pipeline model also read the count bank after
its write, which hid the forwarding hazard. The bank is now copied at the
start of the edge. A third error came with the retirement at the head: the
end rule accepted only completed and lost writes, so a head-retired write of
an epoch that no flush closes kept the end rule disabled and was reported as
a deadlock. Such a write now counts as done once its epoch has no answer to
wait for.

Lost NDRs at a port
~~~~~~~~~~~~~~~~~~~

Without the retirement at the head, the pipeline model stops in ten cycles.

* Cycle 1: relaxed writes W0 and W1 on the two lanes. Cycle 5: relaxed write
  W2 on lane 0.
* W0 and W1 issue on tags 0 and 1. Flushes F0 and F1 come on both lanes in
  cycle 6 and F2 in cycle 9, and the sweep reads tag 0 in cycle 6 and tag 1
  in cycle 7, so both writes are retired.
* The controller loses both NDRs.

W2 waits at the head with no free tag, and the markers of F0, F1 and F2 wait
behind it. No NDR is owed, so nothing can move and no flush is answered. The
message model stops in the same way on one port. With the retirement at the
head, W2 is retired once the flag is set, the markers pass and F0 is answered
with status 1.

NDR during its own timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without flag forwarding the sweep and the NDR both count one write.

* Cycle 1: write W0 is issued on tag 0 (increment in write back in cycle 2).
* Cycle 2: the sweep reads the log at tag 0, and the NDR of tag 0 is on the
  pins.
* Cycle 3: the sweep claims tag 0 and retires it, and the NDR reads the log.
* Cycle 4: the retirement writes back (count 0, tag retired). The NDR claims
  tag 0 and still sees it in use, so it completes the write.
* Cycle 5: the completion decrements a zero count.

With forwarding the NDR sees the retired flag in cycle 4, frees the tag and
is dropped as late. The shortest trace is two sweeps of one tag in
consecutive cycles, which forwarding covers in the same way.

Back-to-back update of one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A relaxed write W0 and the flush of its epoch are taken in consecutive
cycles, so the marker sits directly behind W0 in the port queue. W0 issues in
cycle 4 and its increment writes back in cycle 5, while the marker reads the
row in cycle 5. Without forwarding the marker's write back in cycle 6 sees
count 0, reports the epoch drained and clears the row. The flush would then
be answered with W0 outstanding, and W0's completion or retirement
decrements a zero count.

Lanes decided one at a time (R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release takes one issue slot and lane 0 (flush F2) the other, so lane 1
(relaxed write W2) has no slot. Taking lane 0 alone leaves W2 in lane 1, and
the fabric refills lane 0 with flush F3. W2 is now decided after F3 although
it was taken before it, and it takes epoch 3 in place of epoch 2. With both
lanes held, F2 and W2 are decided together in the next cycle.

Append in the read cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The list holds ordered write X, blocked behind an open epoch. The answer
leaves and marks the stream.

* Cycle 1: the engine selects the stream and clears the mark.
* Cycle 2: the engine reads X and finds no entry behind it. Flush F on lane
  0 parks behind X, and the parked count goes from 1 to 2, so no mark is
  set.
* Cycle 3: X is offered and accepted. The engine has no next entry and goes
  idle.

F stays parked with no mark, and the stream never moves again. Capturing the
append in the read cycle, as well as the offer cycle, removes it.

Append in the accept cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

This needs a design that decides lane packets on the parked count before the
release of the same cycle. X is the last entry and is accepted in cycle 3,
while flush F on lane 0 parks behind it because the count it sees is still
1. If the engine then goes idle, F is stranded. The engine must read F in
cycle 4. With rule 1 above F is instead processed in cycle 3 directly behind
X, or parks with a mark when it is blocked.

Answer seen late by admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the second window of R2, in a design where the answer reaches the
stream state a cycle after it marks the stream.

* Cycle 1: the answer of epoch 0 leaves and sets the mark.
* Cycle 2: ordered write W1 on lane 0 and relaxed write W2 on lane 1 see the
  stale open count of 2. W1 parks into the empty list and W2 behind it. The
  engine selects the mark while the list is still empty and clears it.
* Cycle 3: the open count drops to 1, but nothing marks the stream.

The park into an empty list sets the mark that this case needs. In the
design as specified the answer updates the state and the mark at the same
edge, so neither model fails without the park mark. We keep it because it
closes this window against any later retiming of the answer path.

Runs
----

Both models were run by ``make model`` with rumur 2025.02.02, compiled with
``cc -O2 -mcx16`` and 4 threads, one model at a time. Neither needed smaller
parameters. The seconds are rumur's search time. With the generation and
compilation of both checkers, ``make model`` took 4 minutes.

=========== =========== ============ ========== ===========
model       states      rules fired  seconds    state bits
=========== =========== ============ ========== ===========
messages    13,222,152  69,603,421   120        408
pipeline    2,771,988   11,127,339   91         326
=========== =========== ============ ========== ===========

The pipeline model with the issue slots alone, before the retirement at the
head and the lost NDRs, took 2,081,517 states, 8,568,362 rules and 78
seconds at 321 bits. Before this change the models took 8,295,918 states
(messages) and 2,058,698 states (pipeline).

An earlier message model with a queue of three also passed rumur's own
liveness check (every state reaches the end of traffic), which took 418
seconds in total. It was replaced by the end rule and the deadlock check to
stay under the limit, and it has not been run on the present models.

What the models leave out
-------------------------

* Fabric credits, class thresholds and occupancy. Park room is always
  granted, and the hold buffer never fills.
* Configuration packets, the read queue and ``cfg_read_room``. Flush answers
  always find ``fab_rsp`` free.
* M2S header credits. The controller takes every header.
* Power failure, resets and the count-bank init.
* NDRs lost for a write still in use. A lost NDR is modelled only after the
  sweep has retired its write, which gives the same states, because the sweep
  may retire any write in use at any time.
* The registered free-tag pick. A tag freed at the write back can be issued
  in the next cycle, one cycle earlier than in the block. M2S credits are
  also left out, so an issue needs only a free tag.
* In the message model the retirement at the head is enabled exactly while
  every tag is retired, without the flag's one-cycle lag, which only the
  pipeline model has.
* Duplicate NDRs and NDRs for tags never issued. A duplicate that arrives
  after its tag is reused completes the new write, and no tag check can tell
  it apart.
* Physical banks of the hold buffer and their one-access limit, and the link
  words. The list is a queue, and the next-pointer register is a flag that
  says whether an entry follows the one under release.
* The sweep order and timing. Any write in use may be retired at any time,
  and the one-in-16 slot is a sweep read that may take the log from any
  issue.
* The pipeline model has one stream and one port, so marks of several
  streams, engine arbitration and markers to eight queues are checked only
  in the message model, without cycle timing. The message model pushes each
  processed packet into its queues at once, so steering's slots with
  several queues (a marker waiting for room in every queue, three entries
  sharing one queue, entries held behind one that waits) are not checked.
* The eight-cycle completion budget. The pipeline model answers six cycles
  after the NDR on the pins, and the bench measures the budget.
* A lane 1 packet with lane 0 empty, which admission treats like a lone
  lane 0 packet.

Bench cases
-----------

Each counterexample is a directed bench case on the full block. Every case
ends with the scoreboard checks of the interface specification and a
watchdog on parked packets and unanswered flushes.

#. NDR during its own timeout. Timeout 1 tick, one write on one stream, the
   NDR held until the sweep reaches its tag, then returned in the cycle of
   the sweep read, and in each of the three cycles before and after. Expect
   one count update, status 1 with one retirement and one late NDR, or
   status 0 with none.
#. Marker behind its write. One relaxed write and its flush in consecutive
   cycles, and on the two lanes of one cycle, with the NDR 5 to 50 cycles
   later. The answer must follow the NDR.
#. Lanes held together. Fill both issue slots with releases and lane 0, put
   a relaxed write on lane 1 and a flush on lane 0 in the next offer, and
   the reverse order. Check the epoch of every write by the answers. The
   release now has an issue slot of its own, so the lanes are held together
   only while steering has no room. The case runs as written and no longer
   reaches the state of its trace.
#. Append around the last release. Park one ordered write behind an open
   epoch, then send a flush of the same stream at offsets of -3 to +3 cycles
   around the answer that releases it. Every flush must be answered.
#. Answer against a blocked arrival. Send an ordered write and a relaxed
   write of one stream at offsets of -3 to +3 cycles around an answer of that
   stream leaving on ``fab_rsp``. Both writes must issue.
