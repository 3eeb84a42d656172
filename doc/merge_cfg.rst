Merge, configuration and responses
==================================

``wot_merge`` turns the drained events of the eight ports into flush answers,
and ``wot_cfg`` puts those answers and the configuration read data on
``fab_rsp``. ``wot_cfg`` also holds the registers, counters and error log,
counts the timeout tick and sequences power failure. ``wot_tick`` divides
``ref_clk`` by 100 and toggles ``tick_toggle`` once a microsecond.

Completion path
---------------

The last three stages of the completion budget are ours. Edges are counted
from the NDR on the pins at edge 0.

===== ===================================================================
edge  action
===== ===================================================================
3     ``drained_*`` registered in the port
4     events of up to eight ports captured in ``wot_merge``
5     pending bits set, oldest row tested, one stream selected, answer registered
6     ``fab_rsp_*`` and ``answer_left_*`` registered in ``wot_cfg``
===== ===================================================================

An uncontended answer is therefore valid on the pins in cycle 7, which meets
the eight-cycle limit of the interface specification (Ports and completions)
with no cycle to spare. The capture at edge 4 is a plain register with no
enable, because it also serves as the retiming stage for the long wires from
the outer ports.

Pending map
-----------

The map holds one bit per stream, epoch slot and port (32 x 4 x 8), an error
flag per stream and slot, and the oldest open slot of each stream. Each
stream's 38 flops share a clock gate that opens when one of its events
arrives or its answer is taken.

* We select the oldest slot before the completion test. A stream requests
  when every port bit of its oldest row is set, counting this cycle's events,
  so the done chain is a 4:1 mux of flops in parallel with the event compare.
* A complete row is always a closed epoch, since a port reports a slot only
  after the flush marker has passed it.
* The stream whose answer is in the answer register is masked. Its row is
  cleared, its error flag is cleared and its oldest pointer advances when the
  answer is taken, so the next slot of the same stream can be selected in the
  following cycle. A stream with several complete slots gets one answer every
  second cycle, in slot order.
* One stream is selected a cycle by round robin. The stream of the last
  answer stays in ``answer_stream`` and serves as the pointer, and the search
  starts above it. In the unit testbench no stream waited behind more than
  ``NUM_STREAMS - 1`` other answers.
* The answer is held while ``answer_ready`` is low. ``wot_cfg`` ties
  ``answer_ready`` high, because flush answers always win ``fab_rsp``.

The select path (event compare, row test, round robin, one-hot encode) is the
deepest logic of both units. A delay-driven generic mapping gives 25 levels,
which is at the limit of the budget, so this path must be watched in the
first ASAP7 synthesis.

Configuration registers
-----------------------

Up to two accesses arrive a cycle, lane 0 first. Writes take effect at the
edge that ends the access cycle, so a threshold reaches ``wot_admit`` one
cycle after the access. When both lanes write one register, lane 1 lands
last. A threshold above 414 is stored as 414, including values with any of
bits 31:9 set. CONTROL keeps bits 7:0 only.

Register addresses are decoded from ``cfg_access`` alone, and ``cfg_valid``
is ANDed in at the last gate of each write enable and read flag, because it
comes from the admission decision and is one of the latest signals in the
block. The read select flops load the decoded address on every cycle and are
qualified by the registered read flag.

Reads follow lane order:

* Every read returns the value after the writes of earlier cycles and before
  the writes of later cycles.
* A read on lane 0 returns the value before a write on lane 1 of its cycle.
  Its word is selected in the access cycle and held in a 44-bit register.
* A read on lane 1 returns the value after a write on lane 0 of its cycle.
  Its word is selected one cycle later, in the read-data stage.
* Both words enter the read queue at the same edge. Counters, OCCUPANCY and
  the STATUS mirrors are therefore sampled one cycle earlier for lane 0.

We register the lane 0 word rather than hold back the lane 1 write. A held
write would move a STATUS clear behind an error of the same cycle and delay
thresholds by a cycle, whereas the register costs 19 flops net, because lane
0 no longer needs its select and log-address flops. It covers CONTROL,
THRESHOLDk, the STATUS bits cleared by a write of 1 and the ERROR0 and ERROR1
contents that such a clear lets the log capture.

* A LOG read (``addr[11]`` set) is pushed with its port and tag in place of
  data and is served when it reaches the head of the queue. Reads behind it
  wait, so read data leaves in read order.
* Unlisted addresses read 0.

The counter inputs are registered, with the population count of the eight
port flags taken before the register, so a counter lags its events by two
cycles. Each counter is 32 bits wide, wraps, and has its own clock gate.

Error log
---------

* A STATUS write with bit 0 or bit 1 set clears that bit at the same edge as
  other writes.
* A clear in the same cycle as an error counts as earlier, so the new error
  is logged and the log stays valid.
* When several ports report in one cycle, the lowest port is logged and the
  others count as later errors, so they set the overflow bit. This is our
  reading of the rule that a later error sets bit 1, because an overflow bit
  that missed lost errors of the same cycle would be of no use to software.
* The ERROR0 and ERROR1 layouts follow the interface specification
  (Configuration registers).

Responses
---------

``fab_rsp`` carries one response a cycle from flops. A flush answer in
``answer_valid`` always goes out at the next edge. Otherwise the head of the
read queue goes out when its data is present. Fields that do not belong to
the response kind are zero (data of a flush answer, stream and epoch of read
data). ``answer_left_valid`` is registered with the flush answer, and
``answer_left_stream`` is the ``fab_rsp_stream`` flop itself.

The read queue holds four entries of 64 data bits, two status bits and a
flag for an unserved LOG read. ``cfg_read_room`` is registered and is high
when the entries in the queue after this edge plus the reads taken in this
cycle (which enter the queue at the next edge) come to at most two. At most
two reads arrive in the cycle after room is given, so the queue can never
hold more than four.

LOG reads use one request at a time. ``dump_valid`` of the port and
``dump_tag`` are registered and stay high up to and including the cycle of
``dump_done``. Only a ``dump_done`` of the requested port while
``dump_valid`` is high is taken. A port that returns a second ``dump_done``
for the same request is therefore harmless. The data and the status
(``{dump_retired, dump_in_use}``) are written into the head entry.

Flush answers can hold ``fab_rsp`` for as long as answers fall due, and read
data waits in the meantime. This is the priority that the interface
specification gives (Responses).

Tick and power failure
----------------------

``wot_tick`` counts ``ref_clk`` from 0 to 99 and toggles at 99. ``wot_cfg``
counts every change of the synchronized toggle in ``tick_count``. A change
seen just after ``rst_n`` may add one tick, which is harmless because no
write is stamped before the count banks are cleared.

The synchronized ``pwr_fail`` is latched until reset. ``pwr_fail_done`` rises
when the latch is set and ``admit_idle``, ``hold_idle``, ``steer_idle`` and
every ``port_quiet`` have been high for two cycles in a row. We ask for two
cycles so that an entry in transit between two units whose idle flags are
registered differently cannot look idle. Once set, ``pwr_fail_done`` stays
high until reset, and STATUS bit 2 mirrors it.

A1 timeout sticky flag
----------------------

A0 keeps four registers for the A1 change, with a keep attribute.

===================== ==================================================
register              meaning
===================== ==================================================
``timeout_event_q``   a retirement on any port in the previous cycle
``timeout_open_q``    a retirement of a write in an open epoch
``status_clear_q``    a STATUS write with bit 4 set in the previous cycle
``status_sel_q[1:0]`` the read of each lane in the read-data stage is of STATUS
===================== ==================================================

The A1 change adds one flop,
``sticky <= (sticky & ~status_clear_q) | (timeout_event_q & timeout_open_q)``,
and drives bit 4 of each lane's read word in the read-data stage:

* lane 0 takes ``status_sel_q[0] & sticky``,
* lane 1 takes ``status_sel_q[1] & sticky & ~status_clear_q``.

The RTL change is kept as a patch in ``eco/``. Because bit 4 of a STATUS
read is constant in A0, synthesis removes its path into the four queue
entries, and the netlist change must restore it.

The clear reaches the flag one cycle after the STATUS write. A lane 0 read
in the cycle of a clear on lane 1 still shows the flag, as lane order
requires. A lane 1 read in the cycle of a clear on lane 0 would also show
it, so lane 1 masks the flag with ``status_clear_q``, which in that cycle
can only come from lane 0. A retirement in the cycle that the clear lands
sets the flag again.

Results
-------

Generic Yosys synthesis (``synth -flatten``, NUM_STREAMS = 32), cell counts
before technology mapping:

=========== ====== ===== ============ ===========================
unit        cells  flops clock gates  notes
=========== ====== ===== ============ ===========================
wot_merge   11,581 1,297 33           25 levels, delay-driven map
wot_cfg     5,578  743   18           lane 0 read word registered
wot_tick    27     8     0
wot_cfg A1  5,660  744   18           one flop added
=========== ====== ===== ============ ===========================

Before lane order, ``wot_cfg`` had 5,650 cells, 724 flops and 17 clock gates
(16 levels with a delay-driven map), and A1 added one flop and 12 gates. The
A1 difference is now 82 cells. Most of it is the generic mapping of the
queue entry inputs, where 49 multiplexers became AND-OR gates once bit 4
carries data, so the netlist change should still be a handful of gates. The
level count was not measured again.

Unit testbenches were run with Verilator and the PDK clock-gate model, at
NUM_STREAMS of 32 and 24.

* ``wot_merge``: random drained events from eight ports over every stream
  with random back-pressure (about 24,000 answers). Each epoch was answered
  once, in slot order, with the right error flag, never earlier than two
  cycles after its last event and exactly two cycles after it when
  uncontended. The answer stayed stable while held.
* ``wot_cfg``: reset values, threshold saturation, lane order of writes and
  reads in one cycle, 30,000 cycles of random reads, writes, LOG reads and
  flush answers against a model (answers first, read order, no lost read),
  counters, error log and overflow, tick count, ``pwr_fail_done``, and the
  A1 flag with the patch applied.
* ``wot_cfg`` after the lane-order change, at NUM_STREAMS = 32 only: a read
  and a write of CONTROL and of THRESHOLD1 on either lane, STATUS clears on
  either lane against a new error with reads of STATUS, ERROR0 and ERROR1,
  and with the A1 patch the flag set, kept by a write without bit 4, cleared
  on either lane against a read on the other, and set again in the cycle
  that the clear lands. The same testbench fails on the earlier RTL and
  patch.

The top-level testbench passes config, workload, latency, ordering, window,
completions, errors, resets and random with this change.

Not run: ASAP7 synthesis and timing. The four-state simulation does not yet
elaborate, because of ``$bwmux`` cells in the port unit, and with those
cells mapped it fails in the port and credit outputs in exactly the same way
with the earlier ``wot_cfg``. The level counts above are estimates from
generic gates.
