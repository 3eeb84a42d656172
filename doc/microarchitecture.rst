Microarchitecture
=================

This note fixes the interfaces between the units of ``meagre_wot``. The top
level, ``rtl/meagre_wot.sv``, instantiates every unit with the ports named
here, and ``rtl/wot_pkg.sv`` holds the widths, encodings and packed types.
External behaviour is specified in the interface specification; this note is
about how the units share the work.

Conventions
-----------

* One clock, ``clk``, for every unit but ``wot_tick``. Every register has a
  synchronous reset on ``rst_n`` (active low), which is ``sync_rst_n`` from
  ``wot_reset_sync``. Only the two reset synchronizers use flops with an
  asynchronous reset.
* A "registered" output comes straight from a flop.
* ``valid`` qualifies a transfer in the cycle it is high. A ``room`` or
  ``ready`` output is registered and promises that the next cycle may carry a
  full transfer (two entries where the interface is two wide).
* Register groups of eight or more flops with a common enable are clocked
  through ``wot_clock_gate`` (``clk``, ``enable``, ``test_enable``,
  ``gated_clk``). ``test_enable`` is ``scan_en``.
* Memories are used only through ``wot_sram_256x64``, ``wot_rf_128x64`` and
  ``wot_sram_256x32``. Read data is valid in the cycle after the read and only
  then. A write cycle gives no read data.
* Lane 0 is older than lane 1 in the same cycle.

Pipeline
--------

===== ================================================================
cycle work
===== ================================================================
1     ``wot_ingress`` registers the lanes (``lane_valid``, ``lane_packet``)
2     ``wot_admit`` decides process, park or drop for both lanes and for a
      release candidate, updates stream state, occupancy and owed credits,
      and registers up to three issue slots (``issue_valid``, ``issue_entry``)
3     ``wot_steer`` computes the port of each write and pushes writes and
      markers into the port issue queues
4+    ``wot_port`` issues from its queue head when it holds an M2S credit and
      a free tag, writes the write log and increments the count
===== ================================================================

``wot_ingress``
---------------

* Holds each lane's packet in a lane register, with a skid register so that
  ``fab_req0_ready`` and ``fab_req1_ready`` are registered, equal, and low
  during reset and until ``init_done``.
* ``lane_valid[i]`` and ``lane_packet[i]`` show the oldest packet of lane i.
  When ``lanes_advance`` is high both lanes are consumed together; a lane
  that is not valid is simply empty. There is no other way to consume a lane.

``wot_admit``
-------------

Owns the per-stream state: current epoch slot, oldest open slot, number of
open epochs, and the count of parked packets not yet processed (the list
counts as non-empty while this is not zero). Owns total hold-buffer
occupancy (parked packets, the reserved tails not counted), owed credits per
class and the credit return on ``fab_crd_return`` (two bits a class, 0 to 2
credits a cycle). Decides in one cycle:

* A release candidate (``release_valid``, ``release_packet``) is considered
  first. ``release_accept`` means it was processed this cycle;
  ``release_blocked`` means the ordering rules forbid it now (the engine waits
  for the stream's next mark). With neither, the engine offers it again.
* Lane packets are processed, parked (``park_valid``, ``park_packet``, lane
  order) or, after ``pwr_fail``, dropped. Both lanes advance together
  (``lanes_advance``) only when every lane packet can be taken this cycle
  (issue slot, park room, configuration read room).
* A processed write becomes an ``issue_t`` with ``marker = 0``; a processed
  flush becomes a marker (``marker = 1``) of the epoch that it closes. At most
  three issue slots a cycle: slot 0 for the release, slots 1 and 2 for lanes
  0 and 1. ``steer_room`` permits three.
* Configuration packets go to ``wot_cfg`` on ``cfg_valid`` and
  ``cfg_access`` in lane order. A read needs ``cfg_read_room``.
* ``answer_left_valid`` and ``answer_left_stream`` free the stream's oldest
  slot.
* ``threshold`` comes from ``wot_cfg``; ``occupancy``, ``writes_accepted``
  (0 to 2 a cycle) and ``packets_dropped`` (0 to 2 a cycle) go to it.
  ``admit_idle`` is high when no packet is held in the admission stage, no
  packet is parked, and no issue slot is occupied.
* A1 taps kept as named registers: ``headroom_ge1_q``, ``headroom_ge2_q``
  and ``headroom_ge3_q`` (per class: threshold minus occupancy at least 1,
  2, 3), and ``pipe_write_q[1:0]`` (credit-bearing packets in the admission
  pipe that occupancy does not yet count). A0 returns credits of class k
  while ``headroom_ge1_q[k]``.

``wot_hold``
------------

Two header banks (``wot_sram_256x64``) and two link banks
(``wot_sram_256x32``), per-stream head and tail pointers, the free list and
the release engine. A park writes the list's reserved tail entry and takes a
new reserved tail; a release reads the head. ``park_room`` is registered and
permits two parks in the next cycle. The engine keeps one mark per stream,
set by ``answer_left_valid`` and by a park into an empty list, and cleared
when the engine selects the stream; it offers the head as
``release_valid``/``release_packet``. A walk ends at the first flush it
fetches and the engine moves to the next marked stream in the same cycle.
The stream of the flush keeps a recheck, served when no stream is marked.
``release_packet.stream`` is the stream of the offered entry, which need
not be the stream the engine is reading. Each macro takes at most one access
a cycle. ``hold_idle`` is high when no list holds an entry and no park is
pending.

``wot_steer``
-------------

Three issue-slot registers, up to three entries pushed a cycle in order.
The port of a write is ``addr[2:0] ^ addr[5:3]``. A marker goes to all eight
queues in one cycle or waits. ``push_valid[p][j]`` and ``push_entry[p][j]``
write up to two entries into queue p a cycle, entry 0 older.
``port_room[p]`` (registered by the port) permits two. ``steer_room`` is
registered. ``steer_idle`` is high with all slots empty.

``wot_port``
------------

One for each port, ``PORT_INDEX`` 0 to 7.

* Issue queue of eight entries, two pushes a cycle, ``room`` registered.
* M2S credit counter, reset to ``M2S_CREDITS`` (16); one credit is spent
  for each header sent and one is returned for each ``m2s_credit`` pulse.
  Credits and NDRs are ignored during reset and the count-bank init.
* Tags 0 to 255 with an in-use flag and a retired flag each, in flops.
  A free tag is any tag with neither flag.
* The write log (``wot_sram_256x64``) holds a ``log_word_t`` at each tag.
  A completion always wins the log. The timeout sweep reads one tag a
  cycle when the log is free and has a guaranteed slot of one cycle in 16
  taken from issues.
* Completion path, edge numbers from the NDR on the pins at edge 0:
  1 log read at the tag, 2 claim (the NDR or a sweep retirement claims the
  tag, checked against the tag flags with the previous claim forwarded;
  only a claim updates the count), count-bank read address, 3 decrement or
  forwarded value, write back, ``drained_*`` registered.
* Count bank (``wot_rf_128x64``), row ``stream * 4 + epoch``: count (9
  bits), marker-passed flag, error flag. One update a cycle: completions and
  retirements first, then issues and markers. A back-to-back update of one
  row uses the value being written. A decrement at zero is an error and
  leaves zero. The row is cleared when it reports drained.
* ``drained_valid`` pulses once per (stream, epoch) when the marker has
  passed and the count is zero; ``drained_error`` is set if a write of that
  epoch was retired.
* ``error_valid``/``error_report`` report each error; ``retire_event`` and
  ``retire_open`` (the epoch's marker had not passed) pulse on each
  timeout retirement; ``ndr_dropped`` pulses on each dropped NDR.
* Log dump: ``dump_valid`` with ``dump_tag`` requests a log read at the first
  cycle the log is free; ``dump_done`` pulses with ``dump_data``,
  ``dump_in_use`` and ``dump_retired``.
* ``init_done`` rises after the rows of the ``NUM_STREAMS`` streams are
  cleared, one a cycle. An issue reads its count row one edge after its log
  write. ``quiet`` is high
  when the queue is empty and no tag is in use without being retired.

``wot_merge``
-------------

Pending map of stream by epoch by port, an oldest-slot pointer and an error
flag per (stream, epoch). Event captured at edge 4, pending bit set, row
complete and done chain evaluated, and one answer a cycle registered at edge
5 (``answer_valid``, ``answer_stream``, ``answer_epoch``, ``answer_error``),
held while ``answer_ready`` is low.

``wot_cfg``
-----------

Registers, counters, error log, tick count, response arbitration and
power-failure sequencing. Flush answers go out first; configuration read
data waits in a queue whose room for two reads is ``cfg_read_room``.
``answer_left_*`` pulses in the cycle a flush answer leaves on ``fab_rsp``.
``pwr_fail_done`` rises when ``pwr_fail`` has been seen, ``admit_idle``,
``hold_idle``, ``steer_idle`` and every ``port_quiet`` are high, and stays
set until reset. A1 taps kept as named registers: ``timeout_event_q``,
``timeout_open_q``, ``status_clear_q`` and ``status_sel_q``.

``wot_tick``
------------

Divides ``ref_clk`` by 100 and toggles ``tick_toggle`` once a microsecond.
``wot_cfg`` counts the synchronized edges in ``tick_count``.
