Port unit
=========

``wot_port`` issues the writes of one CXL.mem port, records them in the write
log, takes their NDRs and keeps the per-(stream, epoch) counts that the merge
unit waits on. There are eight copies, ``PORT_INDEX`` 0 to 7. The unit is
split into four files.

=================== ==========================================================
module              contents
=================== ==========================================================
``wot_port``        input registers, M2S credits, slot arbitration, write log,
                    claim stage, sweep, log dump, ``quiet``
``wot_port_queue``  eight-entry issue queue, two pushes a cycle, ``room``
``wot_port_tags``   in-use and retired flags of the 256 tags, free-tag pick,
                    every-tag-retired flag
``wot_port_count``  count-bank init, read-modify-write, drained and error
                    reports
=================== ==========================================================

One slot a cycle
----------------

Every user of the write log and the count bank goes through one slot a
cycle. The owner of the slot decided in cycle n takes the write log at edge
n+1 and the count bank read port at edge n+2. An issue writes the log and
reads its count row one edge later, exactly as an NDR reads the log and then
its count row, so the two memories never need a second arbiter and an issue
never waits for a count-bank port that a completion holds.

The slot goes to the first of these that wants it:

1. an NDR in the input register, because ``port_s2m`` has no back-pressure,
2. a log dump request,
3. the timeout sweep, when it is due,
4. the queue head (a write, a head retirement or a marker),
5. the timeout sweep, in any slot left over.

The sweep becomes due after 15 cycles without a read, so it gets at least one
slot in 16 and a pass over the 256 tags takes at most 4,096 cycles while the
port issues. A due sweep that loses the slot to an NDR tries again in the
next cycle. A marker and a dump use only one of the two memories, but they
still take a whole slot, which keeps the arbitration to one priority chain.

With a steady NDR stream each write costs two slots (issue and completion),
so one port carries up to one write every two cycles. The steering spreads
two writes a cycle over eight ports, which leaves each port at a quarter of
that.

Issue
-----

The head issues a write when the port holds an M2S credit and a free tag,
and the slot is granted. The M2S header registers, the log write (stamp from
``tick_count``), the in-use flag and the credit counter all change at the same
edge. The credit counter resets to 16 and counts down for each header and up
for each cycle with ``m2s_credit``. ``m2s_credit`` and ``s2m_valid`` are
masked at the input registers until ``init_done``, so a credit or NDR from
before the reset is never counted.

With every tag retired the head does not wait for a tag. It is retired in
its slot instead, as described under "Retirement at the head".

``room`` is registered from the fill after the edge, and is high while at
most six entries are held. That leaves space for the two pushes that the
steering stage can make in a cycle in which it sees ``room`` high.

Completion pipeline
-------------------

Edges are numbered from the NDR on the pins at edge 0.

===== =========================================================================
edge  work
===== =========================================================================
0     NDR captured in the input register
1     write log read at the tag, tag flags looked up and registered
2     claim against the flags, with the claim made at edge 1 forwarded; count
      row (stream and epoch from the log output) read
3     count or forwarded row updated and written back, ``drained_*``,
      ``error_*``, ``retire_*`` and ``ndr_dropped`` registered
===== =========================================================================

A sweep read follows the same stages from edge 1, so an NDR and a sweep
retirement of one tag always meet at the claim stage in consecutive cycles.
The flags of the later one were looked up before the earlier claim changed
them, so the earlier claim is forwarded by tag. Only the first claim counts.

========================================= ==========================================
case at the claim stage                   outcome
========================================= ==========================================
NDR, tag in use                           tag freed, count decremented
NDR, tag in use and retired               tag freed, dropped, ``ERR_TAG_LATE``
NDR, tag not in use                       dropped, ``ERR_TAG_FREE``
NDR with opcode other than Cmp            completes as above, ``ERR_OPCODE``
sweep, tag in use, not retired, expired   tag marked retired, count decremented
                                          with the error flag, ``ERR_TIMEOUT``
========================================= ==========================================

A write is expired when ``(tick_count - stamp) mod 512 > timeout_limit``.
A limit of 0 stops the sweep. A retired tag keeps its in-use flag, so it stays
out of allocation until its late NDR or reset, and it does not hold ``quiet``
low.

The case that needs the forwarding is a closed epoch with two writes A and B
outstanding, where A's NDR is captured at the edge of the sweep's read of A.
The sweep claims first, so A is retired and its NDR is dropped as late. If
the NDR arrives one cycle earlier it claims first and the sweep passes. In
both orders the count falls by one, and B's NDR is still needed before the
epoch drains. Without the forwarding both would decrement the count.

Retirement at the head
----------------------

A retired tag stays in use until its late NDR, so a port whose controller
has lost 256 NDRs has no tag to issue with. Its queue head would then wait
for good, and with it every marker behind it, which holds the flushes of
every stream and keeps ``quiet`` low. We retire such a write at the head
instead.

``wot_port_tags`` registers the AND of the 256 retired flags as
``all_retired``. While it is set, a write at the head takes the head's slot
without a header, an M2S credit or a tag (``head_retire``), and markers
behind it pass as usual. ``head_go`` gains only the flag as one more OR
input. The write follows the issue pipeline without the log write:

* At edge n+1 ``stage_retire_q`` is set. The header registers are loaded
  as for an issue but ``m2s_valid`` stays low, and ``m2s_addr_q`` then gives
  the line address for the report, because the write has no log word.
* At edge n+2 the count row is read. The update sets the retired flag and
  leaves the count, since the write was never counted. The row's marker is
  still behind the write in the queue, so the update never drains the row.
* At edge n+3 the report leaves with ``ERR_NO_TAG`` (kind 6), tag 0, the
  write's stream, epoch and line address, and ``closed`` 0. ``retire_event``
  and ``retire_open`` pulse as for a sweep retirement.

The flag trails the retired flags by one cycle. A late NDR frees its tag at
the claim edge, and both the pick and the flag follow at the next edge, so a
write at the head in the cycle between is still retired. A write is never
retired at the head more than one cycle after a tag has become free, and the
port issues again from then on. Retired tags are never picked, so a late NDR
cannot complete another write.

A port queue holds at most eight entries and a head retirement takes one
cycle, so a full queue at such a port is emptied in eight slots, plus the
slots that NDRs, dumps and due sweeps take first.

Count bank
----------

A row (``stream * 4 + epoch``) holds the count in bits 8:0, the marker-passed
flag in bit 9 and the retired flag in bit 10. The update is one read-modify-
write a cycle, in slot order.

* An issue increments the count.
* A completion decrements it. A retirement decrements it and sets the retired
  flag. A decrement at zero leaves zero and reports ``ERR_COUNT_ZERO``.
* A head retirement only sets the retired flag.
* A marker sets the marker-passed flag.
* A row whose marker has passed and whose count reaches zero reports
  drained (``drained_error`` is the retired flag) and is written as zero in
  the same write, so each epoch drains exactly once.

The bank returns the old word for a row written at the same edge, so the word
written at that edge is forwarded when the rows match. The row compare is
made and registered at the read edge, which leaves only the forwarding mux
between the read data and the update in the write-back cycle.

After reset the init sequence writes zero to the rows of ``NUM_STREAMS``
streams, one a cycle, and then raises ``init_done``. That is 128 cycles for
32 streams. Rows of higher streams are never written.

Reports
-------

Every report leaves at edge 3 from one register set, so there is at most one
error a cycle. One update can find two errors (a decrement at zero together
with an opcode error or a timeout). We then report the error found first,
at the claim stage, and drop the zero-count error. ``closed`` in the report is
the marker-passed flag of the row for a completion or retirement and 0 for
a dropped NDR, whose log entry may be stale. It is also 0 for a head
retirement. ``retire_open`` is the inverse of ``closed`` and pulses with
``retire_event``.

A log dump (``dump_valid`` and ``dump_tag``) is read in the first slot
without an NDR. ``dump_done`` pulses two cycles later with the log word and
the forwarded flags of the tag. A request is taken once, and the cycle of
``dump_done`` does not take a new one, so ``dump_valid`` must be low or carry
a new request by the cycle after ``dump_done``.

``quiet`` is registered. It is high when the queue is empty, nothing is being
pushed, no tag is in use without being retired and no count update is in
flight.

Free tag
--------

The pick is a registered tag with a valid bit. It is reloaded after each
allocation and while no tag is held, from a binary tree that finds the lowest
free tag in eight mux levels. The held pick is masked out of the search, so
the tag reloaded at an allocation edge is never the one being allocated, and
the allocation itself stays off the search path. A tag freed while a pick is
held waits for the next reload.

Timing
------

The paths we expect to be longest at the slow corner are listed below. The
figures come from an unplaced netlist mapped to ASAP7 RVT at SS, without
buffering, and are estimates. Macro timing is the typical-only fakeram
Liberty (218 ps clock to output in place of the 240 ps derate).

================================================ ============= =================
path                                             arrival       note
================================================ ============= =================
log read data, stamp compare, claim decision     556 ps        before fan-out
claim decision to the 512 flag flops             needs a tree  fan-out 259 net
count read data, forward, update, write data     873 ps        253 ps slack
count read address from the log output           488 ps
slot arbitration to log address and flag lookup  needs a tree  fan-out 274 net
================================================ ============= =================

The claim decision drives every flag flop, and the slot arbitration drives the
256-way flag lookup, so both need buffer trees from placement before these
paths can be signed off. The logic ahead of each high-fan-out net is within
half the cycle. Placed timing of the port alone has not been run; the block's
layout runs time these paths.

Size
----

Generic Yosys synthesis (Yosys 0.69, ``synth -flatten``, 24 streams, the
memories and clock gates as black boxes) of one port gives 7,877 cells:
1,441 flops, 15 clock gates, one ``wot_sram_256x64`` and one
``wot_rf_128x64``. Mapped to ASAP7 RVT slow-corner cells with ``abc -D
1176`` it is 7,559 cells and about 1,009 um2 without the macros, so the
eight ports take about 8,100 um2. The tag flags with their lookup and pick
are about 5,100 generic cells, and the issue queue about 1,700. The
every-tag-retired flag is a 256-input AND tree of eight levels and its flop,
252 generic cells.

The free-tag pick is 25 generic levels when ``wot_port_tags`` is mapped
alone, and 27 when the whole port is mapped; that path is the port's
longest. The flag as an OR input of ``head_go`` gives 26 levels from the
slot arbitration to the flag lookup, and the head retirement's kind 21 from
the claim decision to the detail clock gate. The port's placed timing is
read only in the block's layout runs.
