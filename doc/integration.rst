Integration notes
=================

``meagre_wot`` is delivered as one hard block per cluster of eight CXL x8
ports, two per processor. Its north edge faces the mesh stop, two rows away,
and its south edge abuts the eight CXL controllers in port order. These notes
give what the chip has to provide around the block. Port definitions and
behaviour are in *Interface specification*, and the floorplan and clocking in
*Meagre-WOT specification*. The figures are from the views of route-13's
final databases, A0 and A1, built from the RTL at this commit (see the run
records), unless a passage names another run. That layout is not signed
off: sign-off is open on the bench's listed miss (see the README), so no
release is named for it. The notes of release 1.0.1 are at its commit,
d792e22.

Clocks and resets
-----------------

* ``clk`` comes from the chip clock tree at 850 MHz. The chip tree must
  balance our ``clk`` pin against the mesh stop and the controllers, because
  neither of them has a deskew stage. The latency inside the block that it
  has to allow for is given under "Clock latency" below.
* ``ref_clk`` is a free-running 100 MHz clock with no phase relation to
  ``clk``. It must run whenever the block is out of reset, because it drives
  the completion timeout.
* In ``shift``, ``ref_clk`` must be the same 10 ns test clock as ``clk``, with
  each rising edge within 4.5 ns of ``clk``'s, early or late. Scan chain 7
  runs from ``clk`` flops through the ``ref_clk`` flops and back, through
  two lockup latches, and both the shift constraints and the scan-shift
  simulation take the two clocks as one. If the chip's test clock control
  kept the 100 MHz reference on ``ref_clk`` during shift, chain 7 would skip
  or lose bits. The window was read on route-13's final database with its
  extracted parasitics, at SS and FF, in steps of 500 ps
  (``scripts/shift_window.sh``): the setup margin through the latches is
  113 ps at 4.5 ns early and 453 ps at 4.5 ns late at SS, and hold is met
  by at least 399 ps across the window.
* ``rst_n`` must reset the fabric's credit counters for this block (to 16 a
  class) and the eight port controllers together with the block. The block
  starts with 16 M2S credits a port and no tag in use, and NDRs or credits for
  writes from before the reset would otherwise be taken as new. Both clocks
  must run while ``rst_n`` is released.
* After ``rst_n`` is released the block clears its count banks.
  ``fab_req*_ready`` stays low until that ends, and the fabric must wait for
  it rather than count cycles.
* ``ref_rst_n`` can be asserted alone. The ``clk`` domain keeps working, and
  a completion timeout may fire up to one tick early.

The minimum length of each reset is given in *Interface specification*,
section "Resets". ``rst_n`` and ``ref_rst_n`` can be asserted asynchronously
and are released through our own synchronizers.

Fabric
------

The mesh stop must meet these rules:

* It holds 16 credits of each of the four classes after reset, spends one for
  every write or flush of that class, and never sends a write or flush
  without a credit of its class. Configuration packets need none.
* It treats ``fab_req0_ready`` and ``fab_req1_ready`` as one ready, since
  they are always equal.
* It takes a response in every cycle that ``fab_rsp_valid`` is high, because
  the response port has no back-pressure.
* It expects flush answers of one stream in flush order, and answers of
  different streams in any order.
* It turns a credit returned on ``fab_crd_return`` into a packet on our pins
  within five cycles, if one class alone is to reach two packets a cycle.

Only the last item is a performance condition. A longer loop lowers the rate
of a single class but not correctness.

Port controllers
----------------

Each controller must meet these rules:

* It buffers 16 RwD headers, matching the 16 credits that the block holds
  after reset.
* It returns a credit on ``port_m2s_credit`` only for a header that it has
  taken, one pulse a header.
* It returns in each NDR the tag of the RwD header that it completes.
* It sends NDRs without waiting for the block, which takes one NDR a port a
  cycle and has no back-pressure on ``port_s2m_*``.

Power failure
-------------

The platform reports a power failure by raising ``pwr_fail``, which may be
asynchronous and must stay high until ``rst_n``. The sequence is:

#. The block synchronizes ``pwr_fail`` in two ``clk`` cycles. From then on it
   returns no credits and drops any write or flush that still arrives,
   counting it in ``DROPPED``. Configuration packets are still served.
#. Parked packets are released and issued as usual. Outstanding writes
   complete or are retired by the timeout sweep.
#. ``pwr_fail_done`` rises, and STATUS bit 2 reads 1. No RwD header leaves
   after this point.
#. The platform reads the write log of every port through configuration reads
   of ``0x800`` to ``0xFFF`` and records each entry whose response status
   shows the tag in use or retired. These are the writes that never
   completed and held a tag. A write retired at the head of a port whose
   tags were all retired (error kind 6) has no log word. It is counted in
   ``TIMEOUTS`` with the other retirements, and ERROR0 and ERROR1 give the
   first one logged after STATUS bit 0 was cleared.

The wait in step 3 is bounded by the programmed timeout plus one sweep pass
and one tick, about 75 us with the reset value of 64 ticks, when an NDR is
lost. After a period with the timeout at 0, add 512 ticks. A port whose tags
are all retired adds one cycle for each write in its queue. With ``CONTROL.timeout`` set to 0 a lost NDR keeps ``pwr_fail_done``
low, so the platform must keep the timeout enabled or bound the wait by its
own hold-up time and dump the log anyway. The dump in step 4 is 2,048 reads,
at least 2,048 cycles (2.4 us) at one response a cycle.

Timing at the boundary
----------------------

=============================== ======== ====================== ===============
interface                       side     input and output delay external load
=============================== ======== ====================== ===============
``fab_*``                       north    530 ps                 6 fF
``port_*``                      south    470 ps                 3 fF
``scan_in*``, ``scan_out*``     east     40% of the period      3 fF
=============================== ======== ====================== ===============

The delays are counted from the mean clock arrival at our boundary registers,
with a ``BUFx2`` driver on every input. The mesh stop and the controllers must
launch and capture within these budgets against the same mean arrival. The
block holds the skew of its port registers to 80 ps and its insertion delay
to 350 ps so that this reference stays valid without deskew. Every fabric and
port signal is registered inside the block, and hold is met inside the block
with an external minimum delay of 0.

Clock latency
~~~~~~~~~~~~~

The chip tree must allow for the latency from our ``clk`` pin to our
registers. We read it from route-13's A0 views in two ways. The Liberty models
carry a clock tree path for ``clk``, which is what a chip tool reads. The
arrival sessions of ``make views`` time the final database with the
project's func constraints (a ``BUFx2`` driver on ``clk``, 5% derates) and
give the rise arrival at all 17,360 register clock pins and the 20 macro
clock pins.

====== ============== ============== ============ ============ ============
corner model min (ps) model max (ps) earliest     mean         latest
====== ============== ============== ============ ============ ============
SS     197.7          291.5          240.8        300.4        368.0
TT     157.1          234.6          not run      not run      not run
FF     136.4          209.6          149.9        189.2        243.2
====== ============== ============== ============ ============ ============

The earliest figure is the smallest early arrival and the latest the largest
late arrival, both with derates, while the mean is taken over the midpoints
of early and late, as the clock-target check counts it (300.4 ps at SS on
the same database). The macro clock pins lie inside the same spread, with
a mean of 296.9 ps at SS and 190.0 ps at FF. The model's figures are lower than the
register spread, and we have not established which sinks
``write_timing_model`` counts, so we recommend that the chip tree is balanced
on the mean arrival. That mean is also the reference of the port budgets
above.

Integration SDC
~~~~~~~~~~~~~~~

The project's SDC places every budget at the register nearest the mean
arrival (``at_mean_arrival``, a reference pin), which needs a script of our
sign-off tool. The chip team does not have that tool, so ``make views``
writes one SDC a mode, ``meagre_wot_func.sdc`` and ``meagre_wot_shift.sdc``,
which are the project's constraints with every port delay as a number
counted from the ``clk`` pin. They source nothing.

Each delay is resolved on the final database in an OpenROAD session of its
own mode and corner, which is how sign-off reads the constraints. The
reference pin delays the outside launch and the outside capture alike, so:

* an input delay is the budget plus the clock arrival at the reference pin,
* an output delay is the budget less that arrival, and a minimum output
  delay of 0 becomes a negative number.

The ``-max`` delays use the late arrival at SS and the ``-min`` delays the
early arrival at FF. The files therefore reproduce the project's
constraints for setup at SS and for hold at FF, the corners that bind. For
any other check (TT, setup at FF, hold at SS) they do not, and the arrivals
of that corner must be used instead. On route-13's A0 they hold these delays:

=============== ======= =========== =========== ============ ============
interface       mode    input -max  input -min  output -max  output -min
=============== ======= =========== =========== ============ ============
``fab_*``       func    853.025     175.897     206.975      -175.897
``port_*``      func    793.025     175.897     146.975      -175.897
scan            func    793.425     175.897     147.375      -175.897
``fab_*``       shift   852.261     179.638     207.739      -179.638
``port_*``      shift   792.261     179.638     147.739      -179.638
scan            shift   4322.261    179.638     3677.739     -179.638
=============== ======= =========== =========== ============ ============

The reference arrival was 323.025 ps (late, SS) and 175.897 ps (early, FF) in
func, and 322.261 ps and 179.638 ps in shift.

``make views-check`` reads each integration SDC into OpenSTA (``sta``) with
the A0 netlist, SPEF and Liberty, and compares the slack through eleven
sample ports with the slack under the project's SDC in the arrival sessions,
setup at SS and hold at FF. It fails when any slack differs by more than
0.1 ps, when a path exists in one session only, or when fewer than four
slacks could be compared. On route-13's A0 views:

====== ========================= =================================
mode   slacks compared           largest difference
====== ========================= =================================
func   22                        0.001 ps
shift  14 (4 ports have no path) 0.001 ps
====== ========================= =================================

In ``shift`` the clock gates' test enable is held at 1, and OpenSTA then
passes no clock edge through a gate, so it leaves the registers behind the
gates untimed under both SDCs alike; sign-off times them. Three of the four
ports were traced in the netlist to such a register: ``scan_in[2]`` to the
first flop of chain 2, ``fab_rsp_data[17]`` and ``port_m2s_addr[100]`` from
their output registers. ``fab_req1_addr[7]`` was not traced past its first
gates. A chip tool that handles a gate this way sees no shift path at these
ports either.

Pins
----

Signal pins sit on the edges of the 295.650 x 186.300 um outline, as the
floorplan places them (*Floorplan*, section "Pins").

====== ===== ===== ====================================================================
edge   pins  layer pins
====== ===== ===== ====================================================================
north  291   M5    fabric request, response and credit pins between x = 130 and 200 um,
                   ``clk`` (x = 148.24 um) and ``rst_n`` (x = 148.33 um)
south  672   M5    port pins, 84 a port, each port in its own slot of one eighth of the
                   core width, port 0 at the west end
west   4     M4    ``ref_clk``, ``ref_rst_n``, ``pwr_fail``, ``pwr_fail_done``
east   18    M4    ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
====== ===== ===== ====================================================================

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.7 V
(TT) and 0.77 V (FF). Its power pins are the M9 straps of the grid: 14 for
each net, 1.6 um wide, vertical over the core height (y = 2.151 to
184.36 um for ``VDD`` and to 184.149 um for ``VSS``), at a pitch of 21.6 um for each net. The chip grid connects to
these straps.

====== ======== ========== ========== ======================================
layer  width    pitch      direction  use
====== ======== ========== ========== ======================================
M1, M2 0.018    0.54       rows       cell rails
M5     0.12     5.4        vertical   straps, joined to the macros' M4 pins
M6     0.288    5.4        horizontal straps
M7     0.544    21.6       vertical   steps the mesh down to M6
M8     1.6      10.8       horizontal mesh, half the pitch of M7 and M9
M9     1.6      21.6       vertical   mesh and block power pins
====== ======== ========== ========== ======================================

The grid is described in *Floorplan*, section "Power grid". Sign-off's static
drop on route-13 was 2.54% on ``VDD`` and 2.32% on ``VSS`` at 121.7 mW, on
A0 and A1 alike.

Signals use M1 to M7, but M8 and M9 carry the grid over the whole block, and
the abstract LEF obstructs every layer from M1 to M9 over the whole outline.
The chip must therefore not route over the block. The pins lie inside that
obstruction at the outline, and whether the chip router reaches them through
it has not been tried.

Hand-off views
--------------

``make views`` builds the views of both revisions from their final results,
A0 in ``build/views/a0`` and A1 in ``build/views/a1``. Each folder holds:

============================= ==================================================================
file                          contents
============================= ==================================================================
``meagre_wot.gds``            layout, the flow's final GDS
``meagre_wot.lef``            abstract with signal pins, M9 power pins and the M1 to M9 obstruction
``meagre_wot.v``              netlist after routing, spares and tie cells included, fill, decap
                              and tap cells left out
``meagre_wot_ss.lib``         timing model at SS (0.63 V, 100 C)
``meagre_wot_tt.lib``         timing model at TT (0.7 V, 25 C)
``meagre_wot_ff.lib``         timing model at FF (0.77 V, 0 C)
``meagre_wot_*.spef``         parasitics for SS, TT and FF
``meagre_wot_func.sdc``       integration SDC of the ``func`` mode
``meagre_wot_shift.sdc``      integration SDC of the ``shift`` mode
``meagre_wot_spares.txt``     spare map
``arrival_*``, ``slack_*``    resolved delays and sample slacks, the inputs of the SDC and its check
============================= ==================================================================

How they are built
~~~~~~~~~~~~~~~~~~

``VIEW_A0_RESULTS`` names A0's results (the flow's final results by default)
and ``VIEW_A1_RESULTS`` A1's (``build/a1/flow/results/asap7/meagre_wot/base``
by default). Each is read for ``6_final.odb`` and ``6_final.gds``, and A0's
``spares.txt`` lists the spares of both revisions, since A1 adds no cell.
``VIEW_DIR`` moves the output, and every OpenROAD session runs on
``VIEW_THREADS`` threads (2) under a time limit.

* The netlist and the abstract LEF (``write_abstract_lef
  -bloat_occupied_layers``) come from one session.
* The SPEF comes from OpenRCX with the platform's rules. ASAP7 has one set of
  extraction rules, so the three corners share one extraction, and the SS and
  FF files are links to the TT file.
* Each Liberty model is written by ``write_timing_model`` in a session with
  that corner's libraries alone, because with several corners loaded the fast
  model takes the slow clock-to-output and hides hold misses at the top. The
  session reads the func constraints without ``set_driving_cell``, which
  ``write_timing_model`` would count into every arc.
* The port delays are resolved in four sessions (func and shift, at SS and
  FF), and a Tcl script writes the integration SDC from them.
* The spare map comes from one session on the revision's database.

On route-10 a session took 2 to 5 minutes and at most 2.3 GB. Route-13's
views took 40 minutes for A0 and 45 for A1, each with ``make views-a0``
or ``make views-a1`` (one session of two threads at a time), side by side
and beside two sign-off runs; a session took 4 to 11 minutes.

Spare map
~~~~~~~~~

``meagre_wot_spares.txt`` lists every spare cell, one a line:

============ ==============================================================
column       contents
============ ==============================================================
cell         instance name, ``spare_<cluster>_...``
master       library cell
cluster      cluster number from the spare list
x_um, y_um   placement origin in um
orient       placement orientation
state        ``free`` or ``used``
change       ``admission`` or ``sticky`` for a used spare, ``-`` otherwise
============ ==============================================================

A spare is free while every signal input other than ``SI``, ``SE`` and
``CLK`` is on a net driven by a ``TIELO`` cell and no output has a functional
load. Scan inputs are not loads, because the spare flops sit on the scan
chains, and a buffer counts only if it leads to a functional load. A tie cell
is used when it drives a cell that is not a spare. This is the rule by which
the A1 trial chooses unused spares, so the map and the A1 change agree on
what was free. We do not read the spare list of the A1 build, so the two can
be compared.

Used spares that share a net form a group, and a group is named after the
unit that drives its inputs, ``u_admit`` for the admission change and
``u_cfg`` for the sticky flag. Drivers are followed back through top-level
cells such as repair buffers, and shared units such as the reset
synchronizer do not count. Loads are not followed, because a tapped register
also drives other units. A used tie cell, which has no inputs, is named
after the unit of its loads. The map fails when a group is driven from neither
unit or from both, when a listed spare is missing from the database, when the
database holds a spare that is not listed, and on A0 when any spare is used.

Route-13 has 4,092 spare cells in 44 clusters:

========================= ======
master                    cells
========================= ======
``SDFHx1_ASAP7_75t_L``    88
``TIELOx1_ASAP7_75t_R``   484
``NAND2x1_ASAP7_75t_R``   440
``NOR2x1_ASAP7_75t_R``    440
``INVx1_ASAP7_75t_R``     440
``INVx2_ASAP7_75t_R``     440
``AOI22x1_ASAP7_75t_R``   440
``OAI22x1_ASAP7_75t_R``   440
``XOR2x1_ASAP7_75t_R``    440
``AO22x1_ASAP7_75t_R``    440
========================= ======

All 4,092 are free in A0's map. In A1's map, built from the A1 database,
12 are used by the admission change and 10 by the sticky flag (9 gates and
a flop): 11 ``AO22x1``, 4 ``NOR2x1``, 3 ``NAND2x1``, 3 ``INVx1`` and one
``SDFHx1``, the same cells that ``make a1`` connected (``6_1_a1.map`` in
the A1 results).

A0 and A1
---------

A1 changes metal and via layers only. No cell is added, moved or resized, and
the clock tree is unchanged, so A1 keeps A0's outline, pins, obstruction,
power pins and cell list. Sign-off's frozen check holds A1 to A0's ports,
placement, clock tree, pins, pin order, outline and the layers V7 to V9.
Between route-13's A0 and A1 views (``make views-a0`` and ``make views-a1``):

* GDS: the metal and via shapes of the changed nets.
* LEF: identical.
* Netlist: the same 148,608 cell instances; 21 more wires, and the
  connections of the 22 spares that the changes use and of the cut nets
  (190 lines differ).
* SPEF: the changed nets, and the coupling of the nets around them, since
  the extraction runs again on the whole block.
* Liberty: every model carries the re-extracted delays. Both hold the same
  3,860 tables, and no value moves by more than 0.42 ps: the largest change
  is the clock to output of ``fab_rsp_stream[2]``, 0.42 ps later at SS,
  0.23 ps at TT, and at FF ``fab_rsp_stream[3]``'s, 0.17 ps. The clock tree
  path of ``clk`` moves by 0.05 ps. The chip must still time A1 with A1's
  models.
* Integration SDC: the reference register nearest the mean arrival differs,
  and every delay moves by less than 0.8 ps (func: 323.025 to 322.938 ps
  late at SS, 175.897 to 175.937 ps early at FF; shift: 322.261 to
  322.983 ps and 179.638 to 179.683 ps).
* Spare map: 12 spares are marked ``used`` by ``admission`` and 10 by
  ``sticky`` (9 gates and the flop ``spare_40_flop1``); the other 4,070
  stay free.

Figures on typical SRAM models
------------------------------

The three SRAM macros have a typical Liberty view only (0.7 V, 25 C), and the
same view is loaded at every corner. The constraints derate the macro arcs by
10%, twice the cell derate (*Meagre-WOT specification*, section "Memories").
Every boundary signal is registered, so the boundary arcs of the SS and FF
models do not pass through a macro. The macros enter these notes through:

* the clock latency, since the 20 macro clock pins are sinks of the tree
  whose pin loads come from the typical view,
* the internal setup and hold slack of every path that starts or ends at a
  macro, and the count-bank loop with its 240 ps macro clock-to-output.

These figures are estimates until slow and fast macro models exist.
