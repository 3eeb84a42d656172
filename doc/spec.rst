Meagre-WOT specification
========================

Meagre-WOT tracks persistent writes for one cluster of eight CXL x8 ports in
the root complex of the server processor. The processor carries two trackers,
one per cluster. The fabric sends write headers, flush requests and
configuration packets on two lanes, and the data goes straight to the ports.
Each write is steered by address to one of eight port units, which issue
CXL.mem M2S RwD headers and take S2M NDR completions under credits. Writes are
counted per port, stream and epoch, and a flush is answered once its epoch and
every older epoch of its stream are drained on all ports.

The block is one flat level, ``meagre_wot``, with 20 SRAMs and about 108,000
cells, built for ASAP7 at 850 MHz. Revision A0 carries spare cells, and
revision A1 is a metal-only stepping that adds two changes from those spares.
What is seen at the pins and registers is given in *Interface specification*,
and the interfaces between units in *Microarchitecture*. This note covers the
design as a whole, its sizes and margins, and its physical plan.

Units and pipeline
------------------

=============== ================================================================
unit            work
=============== ================================================================
``wot_ingress`` lane registers with skid, one shared ready for both lanes
``wot_admit``   per-stream epoch state, process or park, occupancy, credit return
``wot_hold``    hold buffer, per-stream lists, free list, release engine
``wot_steer``   address interleave, three issue slots into eight port queues
``wot_port``    issue queue, tags, M2S credits, write log, NDR path, count bank, timeout sweep (eight copies)
``wot_merge``   pending map by stream, epoch and port, done chain, answers
``wot_cfg``     registers, counters, error log, response queue, power-failure sequencing
``wot_tick``    ``ref_clk`` divider for the 1 us timeout tick
=============== ================================================================

A packet is registered at the lane in cycle 1, decided in cycle 2 and steered
into its port queue in cycle 3. A port issues from its queue head when it
holds an M2S credit and a free tag, writes the write log at the tag and
increments the count of its (stream, epoch) row. A flush leaves admission as a
marker that goes into all eight queues behind the writes of its epoch. A port
reports an epoch drained when its marker has passed and its count is zero, and
the merge unit answers the flush when all eight ports have reported and every
older epoch of the stream has been answered.

The pipeline has three hazards that the design closes explicitly:

* Both lanes advance together or not at all, so a held lane never lets a
  younger packet of its stream pass an older one.
* A list counts as non-empty until its last released packet has been
  processed, and an append behind the entry under release goes into the
  release engine's next-pointer register.
* A completion and a timeout retirement of one tag claim it at one common
  stage (edge 2 below), with the previous claim forwarded. Only the first
  claim updates the count and the tag flags.

The ordering protocol and the admission pipeline are model-checked in Murphi
(``make model``). Their scope, what they leave out, and the decisions they
forced are described in *Ordering models*.

Memories
--------

====================== ===== ==================== =============== ======================
use                    count macro                size (um)       ports used
====================== ===== ==================== =============== ======================
write log              8     fakeram_256x64       16.72 x 42.0    single port
epoch count bank       8     fakeregfile_128x64   8.36 x 33.6     one read, one write
hold-buffer headers    2     fakeram_256x64       16.72 x 42.0    single port
hold-buffer links      2     fakeram7_256x32      8.36 x 42.0     single port
====================== ===== ==================== =============== ======================

Every macro sits behind a wrapper (``wot_sram_256x64``, ``wot_rf_128x64``,
``wot_sram_256x32``). The behavioural models behind the wrappers are our own,
because the kit's register-file model does not match its LEF ports.

The macro Liberty files are typical only (0.7 V, 25 C). We derate them by 10%
for the slow corner, so the clock-to-output delay of 218 ps becomes 240 ps,
and every figure that depends on it is an estimate until real slow-corner
models exist.

Clocks, resets and modes
------------------------

=========== ============================ ============================================
clock       period                       domain
=========== ============================ ============================================
clk         1.176 ns (850 MHz), 10 ns    everything but the tick divider
            in shift
ref_clk     10 ns (100 MHz)              tick divider, asynchronous to ``clk``
=========== ============================ ============================================

=========== ================ ================================================
reset       clock            handling
=========== ================ ================================================
rst_n       clk              asynchronous assertion, released through a two-flop
                             synchronizer, then a synchronous reset of every register
ref_rst_n   ref_clk          the same, for the tick divider only
=========== ================ ================================================

Registers other than the two reset synchronizers have a synchronous reset,
because the ASAP7 scan flop (``SDFHx1``) has no asynchronous reset. The
effect and minimum length of each reset are given in *Interface
specification*, section "Resets". The only other crossings are ``pwr_fail``
(a level through a two-flop synchronizer) and the 1 us tick, which crosses as
a toggle and is turned into a pulse on the ``clk`` side.

The block has two modes. In ``func`` both clocks run at speed. In ``shift``,
``test_mode`` and ``scan_en`` are 1, every clock runs at 10 ns, every clock
gate is enabled through its test input, and the reset synchronizers pass
``rst_n`` and ``ref_rst_n`` straight through.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Register groups of eight or more flops with a common enable are clocked
through ``wot_clock_gate``, which holds one ``ICGx1`` cell, sized up in the
layout. Its test input is ``scan_en``.

The design is full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chains are stitched after placement, balanced to within
about ten cells, and include the spare flops. Chain 7 passes through the
ref_clk flops between two lockup latches. The two reset synchronizers are left off
the chains. The platform's default list of cells not to use contains ``SDF*``
and ``ICG*``, so the flow removes those two patterns for this design and keeps
the rest of the list.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Two writes a cycle of 64-byte lines at 850 MHz give
2 x 64 B x 0.85 GHz = 108.8 GB/s. Each port issues at most one header a cycle,
so this rate needs the line addresses to spread over the ports. Every
resource on the write path carries at least two writes a cycle at this rate:

* The lanes, admission and steering take two packets a cycle.
* Each port averages 0.25 issues and 0.25 completions a cycle, which leaves
  its single-port write log half free for the sweep and its count bank half
  free for markers.
* The hold buffer carries one park and one release a cycle on average (see
  below) on two single-port banks, so at most half of the writes could be
  parked if no bank cycle were lost. The interface specification
  ("Throughput") gives the parked share up to which two packets a cycle
  hold with parks on either lane.

The stream count does not enter this figure.

Credit loop and C
~~~~~~~~~~~~~~~~~

A credit must come back to the fabric in time to carry a new packet while the
other credits of its class are in flight. At two packets a cycle on one class,
C credits cover a loop of C / 2 cycles. The loop is counted in pin cycles:

===== =========================================================================
cycle event
===== =========================================================================
0     packet on ``fab_reqN_*``, captured in the lane register
1     admission decision, owed credit registered
2     occupancy compared with ``T(k)``, ``fab_crd_return`` register loaded
3     credit on ``fab_crd_return``
4-7   mesh stop (two rows away) captures and counts the credit and launches a packet
8     the same credit carries a new packet on ``fab_reqN_*``
===== =========================================================================

The loop is eight cycles, so C = 16 per class. The block uses three of them,
and the fabric must turn a returned credit into a packet within five.

Hold-buffer limit T(3)
~~~~~~~~~~~~~~~~~~~~~~

The hold buffer has 512 entries. Each of the 32 stream lists keeps one empty
reserved tail, so 480 entries can hold parked packets. Occupancy counts
parked packets only, without the reserved tails.

Credits of class k are returned only while occupancy is below ``T(k)``.
Once occupancy reaches ``T(3)``, no credit of any class comes back, and the
packets that can still arrive are those of the 4C = 64 credits held by the
fabric or in flight. The compare uses the occupancy of the previous cycle, so
up to two packets in the admission pipe are not yet counted. Occupancy
therefore stays below ``T(3) + 4C + 2``, and

  T(3) <= 512 - 32 - 4C - 2 = 414 for C = 16.

A threshold written above 414 is stored as 414. For fewer streams the bound
rises by one per stream, and we keep 414.

Hold-buffer bandwidth
~~~~~~~~~~~~~~~~~~~~~

A park writes the header and link words of its list's reserved tail, and a
release reads the header and link words at the list head. Each of the four
macros is single port, so one park and one release can proceed in a cycle
only when they are in different banks. The reserved tail would pin every park
of a list to one bank, and a list that parks and releases at once would then
run at one access every second cycle (54 GB/s).

To avoid this, the new reserved tail of a list is taken from the bank that
does not hold the current tail, so consecutive entries of a list alternate
between banks. Parks wait in a short queue per bank, and the release engine
prefers a stream whose head is in the bank not being written. The alternation
is a preference. When the other bank has no free entry the tail is taken from
the same bank, so all 480 entries stay usable near the limit, at the cost of
a slower hold buffer there.

Completion budget
~~~~~~~~~~~~~~~~~

Core fence timing allows eight cycles from an NDR on the pins to the flush
response on the pins, without contention. The NDR is valid in cycle 0 and the
response must be valid in cycle 7 at the latest.

===== ==============================================================================
edge  action
===== ==============================================================================
0     NDR captured in the port input register
1     write log read at the tag
2     claim checked against the tag flags (previous claim forwarded), count-bank read address
3     count (or forwarded value) decremented and written back, drained event registered
4     event captured at the merge unit after the wire from the port
5     pending bit set, row complete, done chain, answer registered
6     response arbitration, ``fab_rsp_*`` output register
===== ==============================================================================

The response is valid in cycle 7, so the pipeline uses the whole budget.
Edge 4 is the retiming stage for the wire of about 100 um from an outer port
to the merge unit, and no cycle is spare. A change that adds a stage on this
path breaks the goal ``bench_flush_latency_cycles``.

Count-bank loop
~~~~~~~~~~~~~~~

The count bank is updated by a read-modify-write with one update a cycle. A
back-to-back update of one row takes the value being written instead of the
macro output, so the loop closes in one cycle.

============================================================= ===========
item                                                          ps
============================================================= ===========
macro clock-to-output, 218 ps typical with 10% derate         240
forwarding mux                                                40
9-bit decrement with zero test                                150
error and clear select, wire to the write-data pins           70
write setup                                                   50
5% OCV on the data path                                       28
skew between the bank's read and write clock pins             80
total                                                         658
available, 1176 ps less 35 ps setup uncertainty               1141
margin                                                        483
============================================================= ===========

The gate figures are estimates for the slow corner until trial synthesis.
The margin is large enough to keep the forwarding mux and the decrement in
RVT cells.

Boundary budgets
~~~~~~~~~~~~~~~~

Every fabric and port signal is registered at the boundary. The external
delays are counted from the mean clock arrival at our boundary registers, so
the insertion delay does not enter the budget, but each register's distance
from the mean does.

=========== ================ ========== ========================== ==============
interface   external delay   inside     inside less 35 ps          skew allowance
=========== ================ ========== ========================== ==============
fabric      530 ps           646 ps     611 ps                     80 ps
ports       470 ps           706 ps     671 ps                     80 ps
=========== ================ ========== ========================== ==============

After the flop setup or clock-to-output and the skew allowance, more than
500 ps remain for the wire between pin and register, which is short in this
floorplan. The minimum external delay is 0, so inputs need hold buffering at
the fast corner.

Timeout stamp
~~~~~~~~~~~~~

The programmed limit is at most 255 ticks. A sweep pass reads 256 tags and
gets at least one in 16 of the log cycles that completions leave free, so
issues take at most 3,840 cycles of a pass. Completions can take no more
cycles than there were issues plus the 256 writes outstanding at the start,
so a pass takes at most 256 + 3,840 + 4,096 = 8,192 cycles (9.6 us, 10
ticks). With one tick for a ``ref_rst_n`` alone, a stamp must
cover 266 ticks, and the 9-bit stamp in the write log (compared modulo 512)
does.

Floorplan
---------

The macros cover 9,972 um2 (9,971.8):

* write logs and hold-buffer headers, 10 x 16.72 x 42.0 = 7,022 um2
* count banks, 8 x 8.36 x 33.6 = 2,247 um2
* hold-buffer links, 2 x 8.36 x 42.0 = 702 um2

The first estimate of cells is 8,000 um2 with spares. At 53% utilization
including macros the core needs (8,000 + 9,972) / 0.53 = 33,900 um2, which at
1.6:1 gives a core of about 233 x 146 um. The final core size comes from
trial synthesis and is set in the flow's floorplan script.

The floorplan follows the data flow from the fabric on the north edge to the
ports on the south edge. Positions below are for the 233 x 146 um core, with
y measured from the south edge.

* The south band (y 0 to 30) holds eight port slots of 29 um in port order,
  with each port's pins, M2S and NDR registers, issue queue and tag flags.
* Slots are mirrored in pairs (0 and 1, 2 and 3, and so on). In each slot the
  write log (y 30 to 72) stands at the outer side of the pair, with its pins
  facing the slot's 12 um channel, where the log interface logic sits.
* The two count banks of a pair stand back to back on the pair's centre line
  (y 72 to 106), with pins facing outwards. The read-modify-write logic sits
  beside them, above the write logs.
* This leaves three gaps of about 41 um between count-bank pairs. One
  hold-buffer bank (header and link macro, 25 um wide together) stands flush
  with the north edge in each of the west and east gaps, with its pins facing
  the centre.
* The centre gap, from y 72 to the north edge, holds ingress, admission,
  configuration and the merge unit under the fabric pins.
* Steering fills the band above the count banks.

Every macro has a 1 um placement halo and a 5 um channel on its pin side.
Channels narrower than 10 um between macros get a hard placement blockage.
Macros are placed in R0 or MY only, with MY used where the pins must face
east. The placement is checked by ``check_placement`` on the first floorplan
and by the CI floorplan check.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - order
   * - ``fab_req0_*``, ``fab_req1_*``, ``fab_rsp_*``, ``fab_crd_*``
     - north
     - centred on the block, over the centre gap
   * - ``clk``, ``rst_n``
     - north
     - centre
   * - ``port_m2s_*``, ``port_s2m_*``
     - south
     - port order west to east, each port within its slot
   * - ``ref_clk``, ``ref_rst_n``, ``pwr_fail``, ``pwr_fail_done``
     - west
     -
   * - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - east
     -

Clock tree
----------

The clock enters at the north centre. The tree is estimated with
``set_wire_rc -clock`` on M5 and built from large buffers. The register tree
is built first. The 28 SRAM clock pins (eight write logs, eight count banks
with separate read and write clocks, four hold-buffer macros) are then joined
to it at taps whose latency matches the registers they talk to. Insertion
delay is at most 350 ps and skew at the port registers at most 80 ps, both at
the slow corner, because the mesh stop and the CXL controllers clock their
flops with no deskew. The furthest sinks are the corner port slots, about
250 um of Manhattan distance from the root.

Power grid
----------

* M1 and M2 rails follow the standard-cell rows.
* M5 and M6 straps cover the core and join the macros' M4 power pins.
* An M8 and M9 mesh is fed from the block's power pins.

Signals route on M1 to M7. Static IR drop is at most 3% per rail (18.9 mV at
0.63 V) from the block pins. The analysis uses the specification's macro
powers of 1.6 mW per 256x64, 1.2 mW per 128x64 and 1.0 mW per 256x32, 27.6 mW
for the 20 macros, and cell power from the sustained workload run.

Threshold voltages
------------------

Synthesis and placement use RVT cells. Repair may swap a cell on a failing
path to LVT and then SLVT, and SLVT cells are limited to 28% of cells,
counted after every repair step. Spare cells are RVT.

Spares
------

Spare clusters are 2 to 3% of cell area, and every point of the core lies
within 30 um of a cluster. A square grid covers this when its pitch is at
most 30 x 1.41 = 42 um. On the 233 x 146 um core a grid of six columns and
four rows (pitch about 39 x 37 um, farthest point 27 um) gives 24 clusters.
A point of the grid that falls on a macro moves to the nearest free row. We
add 12 clusters in the centre gap near admission and configuration, where
both A1 changes land, for 36 in all.

============ ======= =================================================
cell         count   note
============ ======= =================================================
SDFHx1       2       on a clock leaf and a scan chain, D tied low
NAND2x1      8
NOR2x1       8
INVx1        8
AOI22x1      4
OAI22x1      4
XOR2x1       4
AO22x1       4       2:1 mux with an inverter, since the library has no mux cell
============ ======= =================================================

A cluster is 42 cells and 4.87 um2, so 36 clusters are 175 um2, 2.2% of the
estimated cell area. Spare inputs are tied and every spare is ``dont_touch``.
The cluster count is recomputed from the final core size.

A1 changes
----------

A1 adds two changes in metal and via layers only. No instance is added, moved
or resized, and the clock tree is unchanged. Each change uses fewer than 30
gates from spares, is a script on the A0 routed database, is proven
equivalent to the patched RTL, and is signed off against the A0 limits. The
rest of this specification describes A0. Where A1 differs, it is given here.

Admission in A1
~~~~~~~~~~~~~~~

In A0 the compare in cycle 2 of the credit loop uses the occupancy of cycle
1, which does not yet count the packets decided in cycle 1. In A1 the
compare counts them. Owed credits of class k are returned only while

  occupancy + pipe < T(k)

where pipe is the number of writes and flushes, 0 to 2, that left the
admission stage in the previous cycle. Each of them counts against every
class, whatever its own class, and whether it was processed, parked or
dropped for its stream, because the compare cannot yet tell which of them
will park. Configuration packets do not count.

A credit that the compare holds back stays owed. It is returned in the first
later cycle whose compare passes, at most two a class a cycle as before, so
the fabric sees it late but never loses it. A packet taken in the next cycle
counts in the next compare, so a steady two packets a cycle keep the credits
of class k back while occupancy is T(k) - 2 or more.

With occupancy O held still and the writes below alone on the lanes, the
credit of a class-k write taken in cycle 0 is on ``fab_crd_return`` in these
cycles:

============ ================================ ========= =========
O            writes taken in cycle 0          A0        A1
============ ================================ ========= =========
T(k) - 1     one, processed                   3         4
T(k) - 2     one, processed                   3         3
T(k) - 2     two, processed                   3         4
T(k) - 3     two, processed                   3         3
T(k) - 1     one, parked                      3         held
T(k)         any                              held      held
============ ================================ ========= =========

A held credit waits until occupancy falls or T(k) is raised. The parked row
is the case the change is for. A0 returns the credit of a packet that parks
at T(k) - 1 before occupancy counts it. The limit of 414 on T(3) is kept.

Timeout flag in A1
~~~~~~~~~~~~~~~~~~

STATUS bit 4 is reserved in A0 and reads 0. In A1 it is a sticky flag that
reports a write retired by timeout while its epoch was still open, which no
flush answer has reported yet.

* A timeout retirement sets the flag when the write's epoch is open at its
  port, that is, when the marker of the flush that closes the epoch has not
  passed the port. These are exactly the retirements that ERROR0 logs with
  bit 21 at 0. A flush taken only a few cycles before the retirement may not
  have reached the port yet, in which case the flag and the flush answer
  both report the write.
* A retirement in a closed epoch leaves the flag alone, because the status
  of its flush answer reports it. Other errors leave the flag alone as well.
* A write of 1 to bit 4 on either lane clears the flag. A write of 0 leaves
  it, so a write of 3 clears the error log and keeps the flag.
* ``rst_n`` clears the flag and ``ref_rst_n`` leaves it.

Within one cycle, the flag behaves as follows:

* The flag sees a retirement in the same cycle as the error log does. A
  clear in that cycle takes effect first, so the flag stays set, just as a
  clear of bit 0 lets the error log capture an error of its cycle.
* A read on lane 0 shows the flag before a write on lane 1 of its cycle, and
  a read on lane 1 shows it after a write on lane 0.
* A read never shows a retirement of its own cycle, even on lane 1, where
  bit 0 does. That retirement appears in the next read.

Implementation
~~~~~~~~~~~~~~

* The admission change picks one of three headroom flags by the pipe count:
  ``headroom_ge3_q[k]`` with two packets in the pipe, ``headroom_ge2_q[k]``
  with one and ``headroom_ge1_q[k]`` with none. This takes two shared gates
  and about four a class, 18 in all.
* The flag takes one spare flop and about eight gates. The read path masks
  the flag on lane 1 when lane 0 clears it in the same cycle, because that
  clear reaches the flop a cycle late.

A0 keeps the tapped nets as named registers so that they survive synthesis:
``headroom_ge1_q``, ``headroom_ge2_q``, ``headroom_ge3_q`` and
``pipe_write_q`` in ``wot_admit``, and ``timeout_event_q``,
``timeout_open_q``, ``status_clear_q`` and ``status_sel_q`` in ``wot_cfg``.
The credit path keeps at least 150 ps of slack at the slow corner in A0,
because the A1 gates are RVT spares up to 30 um away and add two or three
levels of logic to it. A trial of each change on the A0 database, from spares
only, gives its gate count and its slack at the slow corner. The trial on
route-10's database uses 12 gates for the admission change and 9 gates and a
spare flop for the flag, and proves both changed cones.

Stream count
------------

``NUM_STREAMS`` was planned at 32, and 24 to 32 are accepted. The count sizes
the per-stream state, the pending map and the used rows of the count banks,
but not the throughput. The count is chosen to come nearest the planned
48,000 placed cells.

The first synthesis, at 32 streams, gave 128,012 cells and 25,082 um2 with
macros (15,110 um2 of logic). The eight port units take about 85,000 of the
cells, mostly in the tag flags and their free-tag pick (5,400 a port) and the
issue queues (3,700 a port), which do not depend on the stream count. Every
count from 24 to 32 is therefore far above 48,000, and 24, the smallest, is
nearest, so ``NUM_STREAMS`` is 24. The count of cells, not timing, decided
it. The core is sized from the synthesized netlist at 24 streams, as
*Floorplan* describes.

The planned size was first given as about 48,000 cells, before any synthesis.
Trial synthesis at 24 streams corrected it to about 108,000 cells, counted
without buffers and tie cells as the sign-off size check counts them (107,711
at 24 streams). The limit on cells is twice the planned size, 216,000,
because synthesis settings alone move the count by up to half.

Targets
-------

=============================================== =====================================
target                                          value
=============================================== =====================================
main clock                                      850 MHz at SS, 0.63 V, 100 C
hold                                            also at FF
clock uncertainty                               35 ps setup, 8 ps hold
on-chip variation                               5%
reference clock                                 100 MHz, asynchronous
fabric input and output delay                   530 ps
port input and output delay                     470 ps
clock insertion delay                           at most 350 ps
skew at port registers                          at most 80 ps
utilization                                     53% with macros and spares
aspect ratio                                    about 1.6:1
signal routing                                  M1 to M7
static IR drop                                  at most 3% per rail
SLVT cells                                      at most 28%
spares                                          2 to 3% of cell area, every point within 30 um of a cluster with two flops
planned size                                    about 108,000 cells, at most 216,000
die area                                        52,400 to 56,500 um2
sustained write bandwidth                       at least 108.8 GB/s
NDR to flush response                           at most 8 cycles, uncontended
A1 changes                                      under 30 gates each, metal and via layers only
=============================================== =====================================
