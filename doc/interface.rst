Interface specification
=======================

``meagre_wot`` tracks persistent writes for one cluster of eight CXL x8 ports.
The fabric sends write headers, flush requests and configuration packets on
two lanes. Each write is sent to one of eight port controllers as a CXL.mem
M2S RwD header, and the controller answers with an S2M NDR. A flush is
answered on the response port once every write of its stream that arrived
before it has completed on every port. This page gives what is seen at the
ports and registers, in enough detail to verify the block from it.

Ports
-----

All ports but ``ref_clk``, ``ref_rst_n`` and ``pwr_fail`` are synchronous to
the rising edge of ``clk``. Vectors marked "by port" hold port p in bits
``[p*W +: W]``.

=================== ===== ====== ============================================
port                dir   width  meaning
=================== ===== ====== ============================================
clk                 in    1      main clock, 850 MHz
rst_n               in    1      reset of the ``clk`` domain, active low, asynchronous assertion
ref_clk             in    1      100 MHz timeout reference, asynchronous to ``clk``
ref_rst_n           in    1      reset of the ``ref_clk`` domain, active low
pwr_fail            in    1      power failure, asynchronous level
pwr_fail_done       out   1      every accepted write completed or retired after ``pwr_fail``
fab_reqN_valid      in    1      lane N (0 or 1) carries a packet
fab_reqN_ready      out   1      lane N takes the packet; both readies are always equal
fab_reqN_kind       in    2      0 write, 1 flush, 2 configuration read, 3 configuration write
fab_reqN_class      in    2      credit class of a write or flush
fab_reqN_stream     in    5      ordering stream, 0 to NUM_STREAMS-1 (see Streams)
fab_reqN_attr       in    4      bit 0 relaxed, bit 1 partial (MemWrPtl), bits 3:2 meta value
fab_reqN_addr       in    44     line address (byte address bits 49:6); register address in bits 11:0
fab_reqN_data_id    in    12     data identifier, passed to the port with the write
fab_reqN_wdata      in    32     configuration write data
fab_rsp_valid       out   1      a response, one a cycle, no back-pressure
fab_rsp_kind        out   1      0 flush answer, 1 configuration read data
fab_rsp_status      out   2      flush: 0 complete, 1 a write was retired; read of a log entry: bit 0 tag in use, bit 1 tag retired; any other read: 0
fab_rsp_stream      out   5      stream of a flush answer
fab_rsp_epoch       out   2      epoch slot of a flush answer
fab_rsp_data        out   64     configuration read data
fab_crd_return      out   8      credits returned, two bits a class (class k in bits 2k+1:2k), 0 to 2 a cycle
port_m2s_valid      out   8      by port: an RwD header
port_m2s_tag        out   64     by port: tag, 0 to 255
port_m2s_addr       out   352    by port: line address
port_m2s_data_id    out   96     by port: data identifier of the write
port_m2s_opcode     out   32     by port: 0001 MemWr, 0010 MemWrPtl
port_m2s_meta       out   16     by port: meta value
port_m2s_credit     in    8      by port: one RwD header credit returned by the controller
port_s2m_valid      in    8      by port: an NDR
port_s2m_tag        in    64     by port: tag of the completed write
port_s2m_opcode     in    24     by port: NDR opcode, 000 Cmp
scan_en             in    1      scan shift enable
test_mode           in    1      test mode: bypasses the reset synchronizers
scan_in             in    8      scan chain inputs
scan_out            out   8      scan chain outputs
=================== ===== ====== ============================================

Every fabric and port signal is registered at the block boundary.

Packets
-------

A packet is taken from lane N in a cycle where ``fab_reqN_valid`` and
``fab_reqN_ready`` are both high. Packets are ordered by the cycle they are
taken in, and lane 0 before lane 1 within a cycle. Ordering is kept within
a stream. Packets of different streams are not ordered against each other.

=============== ======= ======= ======= ====== ======= =======
kind            class   stream  attr    addr   data_id wdata
=============== ======= ======= ======= ====== ======= =======
write           used    used    used    line   used    unused
flush           used    used    unused  unused unused  unused
configuration   unused  unused  unused  11:0   unused  write
=============== ======= ======= ======= ====== ======= =======

Streams
-------

``NUM_STREAMS`` is a build parameter of 24 to 32, and the ID register gives
its value. The fabric must use streams 0 to ``NUM_STREAMS-1`` only. A write or
flush with a higher stream number is dropped and counted in ``DROPPED``, and
its credit is returned as for any packet that leaves the admission stage.

Ordering rules
--------------

Each stream has a current epoch. Epochs are numbered per stream from reset,
and epoch n occupies slot ``n mod 4``.

* A flush closes the current epoch and opens the next. An epoch is open until
  its flush is answered, so at most four epochs of a stream are open,
  the current one included.
* A write belongs to the epoch that is current when it is processed. Packets
  of one stream are processed in the order they are taken.
* A relaxed write (attribute bit 0) is processed at once. An ordered write is
  processed only when every older epoch of its stream has been answered.
* A flush is processed only when closing the current epoch leaves at most
  four epochs open.
* A packet that cannot be processed is parked in the hold buffer, and every
  later packet of its stream is parked behind it until the parked packets
  have been processed.
* A flush is answered once every write of its epoch and of every older epoch
  of the stream has completed or been retired, and after every older flush of
  the stream. Answers of one stream leave in flush order. The slot of an
  epoch is freed when its answer leaves on ``fab_rsp``.

These rules give the checks that the testbench makes:

* every write taken from a lane goes out exactly once on the port that
  steering selects, with its line address, data identifier, opcode and meta
  value, unless it arrived after ``pwr_fail``;
* a flush answer leaves only after every write of its stream taken before the
  flush has had its NDR or been retired;
* an ordered write leaves on a port only after the answers of every flush of
  its stream taken before it have left;
* each flush taken is answered exactly once, in order within its stream, with
  slot ``n mod 4`` for the stream's flush n since reset.

Steering
--------

A write goes to port ``addr[2:0] ^ addr[5:3]``. Writes to one port leave in
the order they were processed. Two writes to one line address are two
independent writes; they keep their processing order on their port, and
their NDRs may come back in either order.

Credits and admission
---------------------

Writes and flushes carry a class (0 to 3). After reset the fabric holds
``C = 16`` credits of each class and spends one for each write or flush of
that class. Configuration packets need no credit. The fabric must not send a
write or flush without a credit of its class.

The hold buffer has 512 entries. Each of the stream lists keeps one empty
reserved tail, so up to 480 packets can be parked. Occupancy is the number of
parked packets. Each class k has a threshold ``T(k)`` (``THRESHOLDk``), with
``T(0) <= T(1) <= T(2) <= T(3) <= 414``, following the partial buffer sharing
scheme of *Integrated traffic control mechanisms for ATM networks*, section
5.2, with back-pressure in place of loss.

* Each write or flush that leaves the admission stage, processed or parked,
  owes its class one credit.
* Owed credits of class k are returned, up to two a cycle, only while
  occupancy is below ``T(k)``. Compare and return take one registered cycle.
* With the fabric's 64 credits and the two packets in the admission pipe,
  occupancy can exceed ``T(3)`` by at most 66, so ``T(3) <= 414`` keeps it at
  480 or below. A threshold write above 414 is stored as 414.

Ports and completions
---------------------

* Each port sends at most one RwD header a cycle. The header fields on
  ``port_m2s_*`` are defined only in cycles with ``port_m2s_valid`` high. It holds 16 header credits
  after reset, spends one for each header, and gets one back for each cycle
  with ``port_m2s_credit`` high. The controller must return a credit only for
  a header it has taken.
* Tags are chosen by the block from those not in use; the controller returns
  the tag in the NDR.
* An NDR whose tag is in use completes that write. An NDR for a tag not in
  use (a duplicate, an unknown tag or one from before a reset) is dropped,
  counted in ``NDR_DROPPED`` and logged. An NDR for a retired tag frees the
  tag and is dropped and logged. An NDR opcode other than Cmp completes the
  write and is logged.
* The ports take one NDR a port a cycle, every cycle, with no back-pressure.
* Uncontended, a flush answer leaves on ``fab_rsp`` at most eight cycles after
  the last NDR that it waited for is on the pins (NDR valid in cycle 0,
  answer valid in cycle 7 at the latest).

Throughput
----------

The block takes two packets a cycle. With every write relaxed, or with
ordered writes whose older epochs are answered, two writes a cycle leave on
the ports (108.8 GB/s of 64-byte lines at 850 MHz) while each port holds
credits and tags. Parked packets are released through an issue slot of their own.
With parking packets on either lane the lanes take two packets a cycle up
to about 44% of the writes parked. Above that the two hold-buffer banks
bind, because every park writes one and every release reads one: at 50%
parked two packets a cycle would need about 2.06 accesses a cycle of their
two, so about 49% parked at 1.98 packets a cycle is their ceiling, with no
bank cycle lost, and the design does not reach it. The testbench's parking
run gives these rates:

=========================== ======= ================= ================
parking packets on          parked  packets a cycle   writes a cycle
=========================== ======= ================= ================
lane 1                      24%     1.985             1.945
lane 1                      49%     1.998             1.966
either lane                 28%     1.995             1.948
either lane                 50%     1.901             1.844
=========================== ======= ================= ================

These rates need the addresses to spread over the ports. Writes that all
steer to one port leave at 15 in 16 cycles (every cycle with the timeout at
0), and at about one in two cycles while their NDRs return on that port.

Flushes are taken at two a cycle while the port queues have room, and at one
a cycle on average (15 in 16 with the timeout enabled), because each marker
takes an issue slot in every port. A release never waits for processed lane
packets, so a steady flow of them does not hold a parked list.

Timeouts
--------

``ref_clk`` is divided by 100 to a tick of 1 us, which the block counts in
9 bits. Each write records the tick count when it is issued. A write whose
age in ticks, modulo 512, exceeds ``CONTROL.timeout`` at a visit of the
timeout sweep is retired. The sweep has one log cycle in 16 that issues
cannot take, but completions always win the log, so a port that alternates
256 issues with 256 NDRs stretches a pass to 8,192 cycles (about ten ticks).
Each LOG read of the port during a pass lengthens it by one cycle. The 9-bit
tick covers the largest timeout plus such a pass. After a period with the
timeout at 0, a write can be retired up to 512 ticks late. A retired write
counts as complete for its flush, whose answer then has status 1. The retirement is logged with port, tag, line address,
stream, epoch and whether the epoch was closed, and counted in ``TIMEOUTS``.
The tag stays out of use until its NDR arrives (which is dropped) or reset.
A timeout of 0 disables retirement. A write whose NDR never comes then
stays outstanding, and ``pwr_fail_done`` will not rise.

A port whose 256 tags are all retired has no tag to issue with. A write that
reaches the head of its queue then is retired there without a header. It
counts as retired for its flush, is counted in ``TIMEOUTS`` and is logged as
kind 6 with tag 0, and flush markers behind it pass as usual. Such a write
has no write-log word. A late NDR frees its tag, and the port then issues
again. A retired tag is never given to a new write before its NDR frees it,
so a late NDR never completes another write.

When the sweep and the write's own NDR meet, only one of them counts: an NDR
that claims the tag first completes the write, and a sweep that claims it
first retires it, after which the NDR is dropped as late.

Power failure
-------------

``pwr_fail`` is synchronized in two ``clk`` cycles and then held internally
until ``rst_n``. From then on, writes and flushes that arrive are dropped and
counted in ``DROPPED``, no credit is returned, configuration packets are
served, and parked packets are released as usual. ``pwr_fail_done`` rises
at most 8 cycles after the synchronized ``pwr_fail`` is set, nothing is
parked and every accepted write has completed or been retired, whatever
configuration packets arrive, and stays high until ``rst_n``. No RwD header leaves after it rises.
Configuration reads of the write log then give the platform the writes that
never completed and held a tag. A write retired at the head (kind 6) has no
log word and is counted in ``TIMEOUTS``.

Responses
---------

Flush answers and configuration read data share ``fab_rsp``, one response a
cycle, flush answers first. Read data leaves in the order of the reads. A
configuration read is taken only while the read queue has room for two, so a
lane with a read waits while it has not.

Configuration registers
-----------------------

Registers are 64 bits wide at word addresses (``addr[11:0]``). Writes use
``wdata`` in bits 31:0. Unlisted addresses read 0 and ignore writes.

============= ============ ====== ==================================================================================================================================
address       name         access contents
============= ============ ====== ==================================================================================================================================
0x000         ID           RO     0x574F_5400 plus NUM_STREAMS in bits 7:0
0x001         CONTROL      RW     bits 7:0 timeout in ticks (reset 64, 0 disables)
0x002-0x005   THRESHOLDk   RW     bits 8:0 T(k), stored at most 414 (reset 224, 288, 352, 414)
                                  A1: compared with occupancy plus the writes and flushes in the admission pipe
0x006         STATUS       RW1C   bit 0 error log valid, bit 1 error overflow, bit 2 pwr_fail_done (RO), bit 3 init done (RO), bit 4 reserved
                                  A1: bit 4 timeout flag, set by a timeout retirement in an open epoch
0x007         ERROR0       RO     bits 2:0 kind, 5:3 port, 13:6 tag, 18:14 stream, 20:19 epoch, 21 epoch closed
0x008         ERROR1       RO     bits 43:0 line address of the logged error
0x009         OCCUPANCY    RO     bits 9:0 parked packets
0x010         WRITES       RO     writes accepted (processed or parked), 32 bits
0x011         FLUSHES      RO     flush answers sent, 32 bits
0x012         DROPPED      RO     writes and flushes dropped after ``pwr_fail`` or for a stream out of range, 32 bits
0x013         NDR_DROPPED  RO     NDRs dropped, 32 bits
0x014         TIMEOUTS     RO     writes retired, 32 bits
0x800-0xFFF   LOG          RO     write-log word of port ``addr[10:8]``, tag ``addr[7:0]``
============= ============ ====== ==================================================================================================================================

Error kinds: 1 NDR for a free tag, 2 NDR for a retired tag, 3 decrement of a
zero count, 4 timeout retirement, 5 NDR opcode other than Cmp, 6 write retired
at the head of a port whose tags are all retired. A retirement at the head is
logged with bit 21 at 0, and in A1 it sets the timeout flag. An NDR for a free or retired
tag is logged as kind 1 or 2 whatever its opcode. The error log keeps the
first error after STATUS bit 0 is cleared, and a later error sets bit 1.
ERROR0 and ERROR1 keep the last logged error until the next one is logged.
When errors of several ports arrive in one cycle, the lowest port is logged.

A1 changes two registers. THRESHOLDk keeps its format, but class k returns
credits only while occupancy plus the writes and flushes that left admission
in the previous cycle (up to two, of any class) is below T(k). STATUS bit 4
becomes the timeout flag. A timeout retirement of a write whose epoch is
still open, which ERROR0 logs with bit 21 at 0, sets it. A write of 1 and
``rst_n`` clear it. A clear in the cycle of a retirement takes effect first,
so the flag stays set, and a read does not show a retirement of its own
cycle. Both changes are described in *Meagre-WOT specification*, section
"A1 changes".

A write-log word holds bits 43:0 line address, 48:44 stream, 50:49 epoch
slot, 54:51 attributes and 63:55 issue tick. A log read is served when the
port's log is free of completions, so under an unbroken run of NDRs on that
port it waits. The response status gives the tag's in-use and retired flags. The word of a
tag that is neither in use nor retired is undefined.

Resets
------

========== ======================== ==========================================
reset      minimum length           effect
========== ======================== ==========================================
rst_n      4 ``clk`` cycles          clears the ``clk`` domain: stream state, hold buffer, queues, tags, pending map, registers. The count banks are then cleared over 4 x NUM_STREAMS cycles (96 at 24 streams), and ``fab_req*_ready``, credit returns and RwD headers stay low until that ends. ``fab_req*_ready`` rises at most 4 x NUM_STREAMS + 4 cycles after ``rst_n`` is released. The tick divider keeps running.
ref_rst_n  3 ``ref_clk`` cycles      clears the tick divider. The ``clk`` domain keeps working; the tick count may gain one tick, so a timeout may fire up to one tick early.
========== ======================== ==========================================

``rst_n`` must also reset the fabric's credit counters (to 16 a class) and the
port controllers, which must then drop NDRs and credits of writes from before
the reset. An NDR or controller credit that arrives during reset or the
count-bank init is ignored. The first packet after a reset may be offered in
the first cycle that ``fab_req*_ready`` is high.

Where requests meet
-------------------

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
both lanes on one stream in one cycle       lane 0 is older; both are processed or parked in that order
write and flush of one stream in one cycle  the write belongs to the epoch the flush closes if it is on lane 0, to the next one if on lane 1
completion and issue on one port            the completion takes the write log and the count bank first; the issue waits a cycle
back-to-back count updates of one row       each update sees the previous one; no update is lost
one line address written twice              two independent writes, issued in processing order; completion order is free
release against a new arrival               the parked packet is older and is processed first
configuration write against admission       a threshold written by a packet taken in cycle n governs the credit returns on the pins from cycle n+4, one cycle after a write's own credit, and later by the cycles its row is held; the order against packets in the same cycle is free
flush on a full epoch window                the flush and every later packet of its stream are parked until an answer frees a slot
timeout against a late NDR                  the first claim counts; a late NDR is dropped and frees the tag
power failure mid-traffic                   packets taken after the synchronized ``pwr_fail`` are dropped; earlier ones complete or are retired
configuration reads against flush answers   flush answers leave first; reads wait in their queue
configuration read and write in one cycle   a read on lane 0 returns the value before a write on lane 1 of its cycle, and a read on lane 1 the value after a write on lane 0; this covers CONTROL, THRESHOLDk, the STATUS bits cleared by a write of 1 and the entry such a clear lets the error log capture; when both lanes write one register, lane 1 is written last
STATUS clear and a new error in one cycle   the clear takes effect first, so the new error is logged
errors of several ports in one cycle        the lowest port is logged and the others set the overflow bit
answer leaving and a park on its stream     the park sees the stream state from before the answer; the release engine is marked by the answer and offers the parked packet afterwards
NDR in the cycle of its sweep visit         exactly one count update; either the NDR completes the write, or the write is retired and the NDR is dropped as late
STATUS clear and a timeout in one cycle     A1 only: the clear takes effect first, so the timeout flag stays set
=========================================== ==================================================
