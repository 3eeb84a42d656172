route-13: the mended RTL through the final stage and sign-off
==============================================================

route-13 is the committed recipe (``make groute``, 12 threads a stage) on the
RTL of commit 922f8ee: release 1.0.1's RTL with the head retirement at a port
whose tags are all retired, the admission idle flag that leaves out
configuration packets, and the release's own issue slot with three pushes a
cycle in steering. Every flow script and setting is release 1.0.1's, so only
the synthesis stamp differs (``flow/stage_stamps.txt``). Detailed routing
ran three times: killed for memory, stopped in its third iteration, and run
to its end with 0 violations (the sections below).

Stages
------

=================================== =========== ==================
stage                               elapsed     peak memory
=================================== =========== ==================
synthesis                           not read    not read
floorplan (four steps)              2:37        1.4 GB
global placement (three steps)      14:27       2.5 GB
resize and detailed placement       5:30        1.7 GB
clock tree with its repair          25:59       3.0 GB
global route with its repair        47:27       4.7 GB
=================================== =========== ==================

``runs/route-13/placed.png`` is the detailed placement (``make picture``),
with the grid drawn over the cells.

Global route took 47 minutes against 27 in rebuild-1. Most of it is the
setup repair (1,144 s in the tree stage's repair, 1,485 s in the hold repair
after global route), which works to a 20 ps setup and 10 ps hold margin.

Figures
-------

These are the repair's own readings with global-route parasitics, setup at
func SS and hold at FF, and the floorplan check (``scripts/check_floorplan.py``
on ``5_1_grt.odb``).

================================ ============================ ====================================
figure                           route-13                     rebuild-1 (release 1.0.1)
================================ ============================ ====================================
synthesized area                 25,453 um2 with the macros   see ``runs/rebuild-1.rst``
cells after global route         148,572                      145,032 placed
setup after the tree's repair    +18.0 ps                     not compared
hold after the tree's repair     -7.4 ps                      not compared
setup after global route         +20.1 ps (margin met)        met
hold after global route          +10.0 ps                     met
overflow                         0, 27.23% of the resources    0
utilization                      54.5%, aspect 1.601          54.4% (final)
SLVT                             3.27% (4,806 of 146,856)     3.07% (final)
spares                           2.23%, worst point 26.7 um   2.06%, 27.1 um (final)
================================ ============================ ====================================

.. code-block:: text

    final |  0 | 1021 | 81 | 3 | 50 | +0.0% | 20.068 | 0.0 | 0.0 | 0 | u_hold/g_bank\[1\].u_header/u_macro/addr_in[0]
    final |  0 |  335 |  0 |   |    | +0.2% | 10.010 | 0.000 |       | u_ingress/lane_packet[40]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 513 hold buffers.      (tree stage)
    [INFO FLW-0948] 7415 scan input hold buffers.   (tree stage)
    [INFO RSZ-0032] Inserted 335 hold buffers.      (global route)
    Total          6417557       1747326           27.23%             0 /  0 /  0

The floorplan check passes 353 items on the global-route database and fails
one: 3,468 supply pins of repair buffers are on no supply net. The recipe
connects them in the final stage, as in release 1.0.1, so the check that
counts is the one on the final database.

Clock targets and static drop before routing
--------------------------------------------

``scripts/clock_targets.sh --estimate`` on the global-route database reads
insertion and interface skew with placement estimates. At SS, clk's
insertion is 281.6 / 328.5 / 366.0 ps (least, mean, most) in both modes,
over the 350 ps bar, with 56.5 ps interface skew against 80. TT and FF pass
(283.3 and 241.2 ps at most). Release 1.0.1's tree read 348.0 ps by the same
estimate and 315.3 ps extracted (``runs/route-12.rst``), so the extracted
figure of the final database decides this one.

.. code-block:: text

    func   SS  clk  estimate  17388  281.6  328.5  366.0  56.5  84.4  ...  1148  0  fail  insertion
    MISS insertion at func SS clk
    MISS insertion at shift SS clk

``make ir-placed`` (vectorless, the tool's default activity at SS) gives
730 mW and a worst VDD drop of 88.3 mV (14.02%) on the placed database,
against 731 mW and 102 mV for trial-11's placement on the same grid
(``runs/trial-11.rst``). Sign-off's figure comes from the workload's
activity on the final database.

Scan shift window of ref_clk
----------------------------

``scripts/shift_window.sh`` reads the tree database with placement
parasitics in shift, one corner a session, with ``ref_clk``'s edges moved
against ``clk``'s in steps of 500 ps, and gives the worst setup and hold
through chain 7's two lockup latches (``runs/route-13/shift_window_SS.csv``
and ``_FF.csv``, written by that script). The first reading left
``scan_en`` at 1, which stops every clock at the gates in OpenSTA, so the
paths from the ``ref_clk`` latch into gated ``clk`` flops had no check and
only the ``clk`` latch was read; the script now leaves ``scan_en`` free.

======= ============ =========== ============ ===========
offset  SS setup     SS hold     FF setup     FF hold
======= ============ =========== ============ ===========
-4.5 ns 46.6 ps      358.3 ps    172.9 ps     369.3 ps
0       4,546.6 ps   4,858.3 ps  4,672.9 ps   4,869.3 ps
+4.5 ns 485.5 ps     810.0 ps    515.9 ps     719.4 ps
======= ============ =========== ============ ===========

Both checks are met from 4.5 ns early to 4.5 ns late at both corners, which
the integration notes give as the window. The same window read on the
final database is under "Own checks, views and release runs" below.

Detailed routing out of memory
------------------------------

The first start of detailed routing (``make route``, 12 threads, 21:31) was
killed by the kernel after 2:08:34, in the second iteration at about 70% of
its windows, with the router at 49,002,900 kB resident on a machine of
49,487,516 kB and no swap. The memory check had passed, because it held
release 1.0.1's peak (48,244,680 kB), and this design needs more. The first
iteration ended with 43,672 violations (release 1.0.1: 41,501) after
53:57 at 41.6 GB, and the second grew the router by about 5 GB in an hour.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 43672.
    [INFO DRT-0267] cpu time = 10:16:13, elapsed time = 00:53:57, memory = 41645.54 (MB), peak = 44515.50 (MB)
        Completing 70% with 24113 violations.
        elapsed time = 01:00:04, memory = 47021.43 (MB).
    Out of memory: Killed process 29346 (openroad.bin) total-vm:49929408kB, anon-rss:49002900kB

The least memory free was 31,788 kB a few minutes before the kill. The
run record of the 1.0 GHz grade found that most of the router's memory holds
the windows it has already routed and that it hardly follows the thread
count, so fewer threads would save little and would change the database.
A 32 GiB swap file was added instead, so that the kernel can page out
windows that the router no longer reads, and ``scripts/route_memory_check.sh``
was made to count swap with memory. Detailed routing was started again on the same
global-route database at 23:40. That start still ran the old check, which
passed on memory alone; the check was changed while the router ran.

Detailed routing with swap
--------------------------

The second start ran the same stage on the same database with the 32 GiB
swap file. Its first two iterations repeated the first start's counts, and
the second ran at the first start's pace while the kernel moved up to
1,794,944 kB into swap. In each of five ``vmstat`` readings taken in
the second iteration, no page moved in or out of swap in that second:

============ ============ =========== ============= =============================
iteration    violations   elapsed     router's peak memory and swap
============ ============ =========== ============= =============================
0            43,672       1:01:30     44,292 MB     none swapped
1            6,164        1:27:58     47,699 MB     up to 1,794,944 kB swapped
2            not ended    0:35:33+    not read      stopped, 60% done
============ ============ =========== ============= =============================

The second start was stopped after 3:22, in the third iteration (60% of its
windows done), because the work had to land and a stop ends every run. Its first two iterations took 2:29:28 for 43,672 and 6,164
violations, where release 1.0.1's first two iterations left 41,501 and
5,276.

The peak of the router's resident and swapped memory together, sampled
every 30 s, was 50,538,072 kB, which ``flow/flow.mk`` held as the
need from then until route-14 (``runs/route-14.rst``), with a margin of 2 GiB for the processes around the router and the
peak between samples. With that need the check failed on a machine without
swap and passed on this one:

.. code-block:: text

    route-memory: FAILED: MemTotal plus SwapTotal 49487516 kB (47.2 GiB), need 52635224 kB (50.2 GiB): ...
        SwapTotal 0 kB of 0 kB; ... short by 3147708 kB
    route-memory: machine passed: MemTotal plus SwapTotal 83041944 kB (79.2 GiB), need 52635224 kB (50.2 GiB): ...

Detailed routing to its end
---------------------------

The third start (``make route``, 12 threads, on the same global-route
database, with the 32 GiB swap file and nothing else running) ran from
04:31 to 08:59 and ended with 0 violations. Its first two iterations gave
the earlier starts' counts again (43,672 and 6,164):

============================ ============ =========== =================
step                         violations   elapsed     router's peak
============================ ============ =========== =================
pin access                                0:10:23     2,288 MB
iteration 0                  43,672       1:08:38     45,567 MB
iteration 1                  6,164        1:26:10     47,844 MB
iteration 2                  3,951        1:01:48     47,844 MB
iteration 3                  77           0:26:22     47,844 MB
iteration 4 (guides tiles)   4            0:03:34     47,844 MB
iteration 5 (guides tiles)   4            0:00:18     47,844 MB
iteration 6 (stubborn tiles) 0            0:06:51     47,844 MB
detailed route in all        0            4:13:50     47,844 MB
stage with fill              0            4:28:41     48,991,944 kB
============================ ============ =========== =================

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:17:00, elapsed time = 00:06:51, memory = 43698.68 (MB), peak = 47843.70 (MB)
    Total wire length = 1010306 um.
    Total number of vias = 1542858.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 47:42:53, elapsed time = 04:13:50, memory = 43698.85 (MB), peak = 47843.70 (MB)
    Elapsed time: 4:28:00[h:]min:sec. CPU time: user 178003.03 sys 2069.55 (1119%). Peak memory: 48991944KB.
    5_3_fillcell                      41           1374 76c6916f6497f9821dce

Wire length is 1,010,306 um, most of it on M3 (323,992 um), M4 (246,751)
and M2 (205,680), with 5,781 um on M7 and none above. Release 1.0.1's
detailed routing took 2:00:16, so this design takes more than twice as
long on the same 12 threads.

A sample every 30 s of the router's resident and swapped memory gave a
peak of 50,425,624 kB together (at 07:08, in iteration 2), with at most
1,732,544 kB in swap, while the kernel's available memory reached 0. That
is below the need that ``flow/flow.mk`` then held (50,538,072 kB, read in
the second start). Detailed routing now runs with jemalloc, whose peak
``flow/flow.mk`` holds (route-14).

Final stage, first run
----------------------

``make final`` (the ECO on the routed database, 8 threads) ran from 14:29
to 16:37 on 29 December (2:08 against 1:18:41 in rebuild-1), with the
router's database and stamps of the sections above. Extraction of the
filled database left hold to repair:

.. code-block:: text

    [INFO FLW-0960] Before the ECO: setup 20.6 ps, hold 2.0 ps, slew violations 0, capacitance violations 0
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 18 endpoints with hold violations.
        final |       0 |      24 |            0 |    +0.0% |   5.134 |   0.000 | g_port[0].u_port/dump_data[5]$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO FLW-0968] 41 new, resized or moved cells; 45 nets with wires over them are routed again.
    [INFO FLW-0964] 126 nets changed and are routed again.

Four clock leaves got an ECO twin (``FLW-0963``, 61.8 to 79.2 ps at their
sinks). The 126 nets were routed with every other net held (264, 29, 14,
5, 5, 0 violations in the held session) and the tail ran two repair rounds:

.. code-block:: text

    Round 1: 1182 violations in 49 boxes, 25 new (Corner Spacing 8, Lef58SpacingEndOfLine 2, Lef58EolKeepOut 13, Metal Spacing 1, Min Width 1); 20 nets
    Round 2:  773 violations in 26 boxes, 16 new (Metal Spacing 1, Lef58EolKeepOut 10, Lef58SpacingEndOfLine 3, Min Width 1, Corner Spacing 1); 7 nets
    Round 3:  461 violations in 15 boxes,  0 new; 0 nets; 7 found again where the last round had them

Round 3's seven marks lie on two places of M3 (``g_port[1].u_port/u_count``
at (99.72, 31.52) um and ``u_hold`` at (116.73, 151.60) um) and are listed
in ``6_1_eco_persistent_3.txt`` for the whole-die check of sign-off, which
checks each mark again in a small box.

``runs/route-13/layout.png`` is the final database with the supply nets
hidden (``make picture-final``).

Sign-off of A0
--------------

``make signoff`` at commit 5412010 (the final database above, A0 line on 8
threads beside the A1 line on 7) started at 17:21. A0's whole run ended at
18:22 with **SIGNOFF FAIL**: 22 checks pass, ``slack`` and ``clocks`` fail,
and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` are open on the
rows of ``signoff/pending`` (the bench's listed miss, ``park50_either`` at
1.901 packets a cycle).

.. code-block:: text

    fail hold/func/FF: -0.005654 ns (at least 0), u_hold/release_packet[32]$_SDFF_PN0_/QN to u_admit/issue_entry[0]$_SDFF_PN0_/D; 3 of 35893 endpoints miss, by 0.00702 ns in all
    fail hold/shift/FF: (the same)
    fail slew/func/TT: 105.96 ps (at most 60), u_hold/release_packet[91]$_SDFF_PN0_/CLK; 3 of 17371 pins over
    fail slew/shift/TT: (the same)
    SIGNOFF FAIL meagre_wot (not signed off): 22 passed; failed: slack, clocks; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

**Clock slew.** The three pins over the bar are release-path flops of the
hold buffer on the leaf ``clkbuf_3_4_0_u_hold/buffer0_clk``. The ECO's
clock-leaf step gave that leaf a twin because its sinks read 78.9 ps at SS
(``FLW-0963``). The step orders a leaf's sinks along the longer axis of
their spread and moves the half with the larger coordinate to the twin,
placed at their centre, whatever side the driver is on. Here the driver
sits at x = 175.4 um, east of all its sinks, so the step moved the three
nearest sinks (x = 101 to 123 um) to the twin at x = 115.1 um and left the
three farthest, near x = 82 um, on the driver 94 um away, which made their
slew worse. This was read from the final database (``release_packet[91]``
at x = 81.7 um on ``clknet_3_4_0_u_hold/buffer0_clk``, driver at
x = 175.4 um). The fix is in the step: the half farther from the driver
goes to the twin.

**Hold at FF.** Three endpoints of the release's issue slot, from
``u_hold/release_packet`` to ``u_admit/issue_entry[0]``, ``[10]`` and
``[4]``, miss by 5.7, 1.1 and 0.3 ps. Extraction before the ECO read hold
at +2.0 ps; after the clock-leaf and scan steps the hold repair started at
-19.3 ps (``issue_entry[12]``) and reached +5.1 ps on its estimates, with
``EST-0027`` (wire-load models) in its log. After the 126 nets were routed,
the splice's extraction read -5.7 ps, and the tail's rounds repair only
router marks, not timing:

.. code-block:: text

    [INFO FLW-0960] After the ECO: setup 20.7 ps, hold -5.7 ps, slew violations 0, capacitance violations 0   (6_1_eco_splice)
    [INFO FLW-0960] After the ECO: setup 20.6 ps, hold -5.7 ps, ...                                         (after rounds 1 and 2)

The final stage wrote its database with the miss, since it logs the
figure without failing on it. Why the routed paths came out 10.8 ps below
the repair's estimate was not traced; the three paths have no new cell,
so the change is in their clocks or in the wires routed again. Both
misses are for the final stage to repair from the routed database: the
twin's choice of sinks, and a hold repair after the splice's extraction.

Passing figures of A0 (sign-off's run):

================================ ==========================================================
figure                           route-13 A0
================================ ==========================================================
setup at func SS                 +20.6 ps (``g_port[1]`` queue room to ``g_port[7]`` queue entry)
setup at TT, FF; shift SS        +289.4, +395.2; +234.9 ps
hold at SS, TT                   +19.5, +4.0 ps
port skew at SS                  25.8 ps (at most 58.8), mean clock arrival 299.8 ps
routing, lvs, drc                pass: 0 opens, shorts, rule violations; nothing above M7
static drop                      VDD 2.54% (17.8 mV), VSS 2.32%, at 121.7 mW
die                              295.650 x 186.300 um, 55,080 um2; core 291.330 x 181.980 um
utilization (sign-off's count)   54.6%
cells                            132,659 synthesized (111,585 by the size count), 148,613 placed
wire                             1,010,223 um, 1,543,468 vias
bench goals                      108.8 GB/s, flush latency 7 cycles
================================ ==========================================================

This run's ``--record`` wrote route-13's figures into ``runs/signoff.csv``
(without the parking figures, which the failing bench run does not give).
That copy is not committed: the file keeps release 1.0.1's figures until a
sign-off of the mended layout passes.

A1
--

A1's line (``make a1`` on 7 threads on the final database above) connected
both changes from spares, metal and via only: admission 12 spare cells,
sticky flag 10 (``FLW-0980``), 61 nets routed again, and one repair round
whose check found no new mark. Its sign-off ended at about 19:20 with
**SIGNOFF FAIL**: 23 checks pass, ``frozen`` among them (12 of 12), and
``slack`` and ``clocks`` fail on A0's misses, which A1 keeps (hold at FF
-5.656 ps on 3 of 35,894 endpoints, the same 3 clock pins at 105.96 ps);
the bench, coverage, mutant and gate-level groups are open on the listed
miss.

Own checks and views
--------------------

When this record was written (19:30), A0's line had run these of its own
checks after its sign-off:

* ``make route-check``: the tiles marked 1,584 places on the final
  database and none was marked again in its box (648 boxes in four parts):
  passes.
* ``make bench-listed``: every failure of the 12 runs is the listed miss
  ``park50_either`` (1.901 packets a cycle at 50.1% parked): passes.
* ``make fourstate``: 17,287 flops on ``clk`` and 10 on ``ref_clk`` known
  after reset: passes.
* ``make scan-shift``: 8 chains shifted in the final netlist, 0 failed:
  passes.
* ``clock-targets``, ``final-check``, ``a1-trial``, the views and their
  check, and A1's own checks and views, were not read before the work had
  to land, and the stop ends those runs. They run again with the next
  final stage. The A1 trial on ``5_route.odb`` (not the final database)
  fitted both changes: admission 12 gates, sticky flag 9 gates and a flop,
  both cones proven, credit path +510.8 ps and status path +348.5 ps at SS
  with placement parasitics.

Final stage, second run
-----------------------

Commit 751fa45 changed the final stage for both misses (design review D8
and D9): the clock-leaf twin takes the half of the sinks farthest from the
leaf's driver, and timing passes repair again on the last splice's
extraction while setup or hold is below 1 ps (``route-eco-timing`` in
``flow/flow.mk``, at most two passes). Only the final stamp changed
(``flow/stage_stamps.txt``), so ``make final`` (8 threads) ran again from
the routed database of the sections above, from 21:47 on 29 December to
00:44 (2:56:43, peak 20.2 GB resident).

The first pass found the same four leaves over 60 ps at SS and gave the
same counts of sinks to their twins, now the far ones:

.. code-block:: text

    [INFO FLW-0960] Before the ECO (pass 1): setup 20.6 ps, hold 2.0 ps, slew violations 0, capacitance violations 0
    [INFO FLW-0963] Clock leaf clkbuf_3_4_0_u_hold\/buffer0_clk: 78.9 ps at its sinks, 3 of 6 sinks on clkbuf_eco_twin_3.
    [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
        final |       0 |      18 |            0 |    +0.0% |   5.432 |   0.000 | u_admit/issue_entry[57]$_SDFF_PN0_/D
    [INFO FLW-0964] 121 nets changed and are routed again.
    [INFO FLW-0960] After the ECO: setup 20.8 ps, hold 0.6 ps, slew violations 0, capacitance violations 0

Held routing ended at 0 violations (289, 48, 21, 4, 4, 0), and the tail
ran two repair rounds:

.. code-block:: text

    Round 1: 1134 violations in 47 boxes, 33 new (Corner Spacing 9, Lef58SpacingEndOfLine 3, Lef58EolKeepOut 18, Metal Spacing 3); 22 nets
    Round 2:  822 violations in 29 boxes, 22 new (Metal Spacing 3, Lef58EolKeepOut 15, Lef58SpacingEndOfLine 4); 5 nets
    Round 3:  483 violations in 17 boxes,  0 new; 0 nets; 14 found again where the last round had them

The 14 marks of round 3 lie at three places: M5 at (183.50, 147.24) um,
M2 at (189.02, 39.87) um and M3 at (99.72, 31.52) um, the last as in the
first run; they are left to the whole-die check and to sign-off's drc.
The splice after the rounds read hold at +0.6 ps, below the floor, so the
timing pass ran:

.. code-block:: text

    eco-timing-state: setup 20.761 ps, hold 0.629 ps, floor 1 ps: below the floor
    [INFO FLW-0960] Before the ECO (pass 2): setup 20.8 ps, hold 0.6 ps, slew violations 0, capacitance violations 0
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.629 |   0.000 | u_admit/issue_entry[0]$_SDFF_PN0_/D
        final |       0 |       1 |            0 |    +0.0% |   5.194 |   0.000 | u_admit/issue_entry[10]$_SDFF_PN0_/D
    [INFO FLW-0964] 4 nets changed and are routed again.
    [INFO FLW-0971] Held routing left 0 violations.
    [INFO FLW-0960] After the ECO: setup 20.8 ps, hold 5.1 ps, slew violations 0, capacitance violations 0
    Round 1: 42 violations in 4 boxes, 0 new; 0 nets   (6_1_eco_check_p2_1)
    eco-timing-state: setup 20.761 ps, hold 5.090 ps, floor 1 ps: met

The endpoint that the pass repaired, ``u_admit/issue_entry[0]``, is the
one that missed by 5.7 ps in the first run. The final report's own drop
analysis reads 2.58% (16.3 mV) on VDD and 2.34% on VSS. ``runs/route-13/layout.png`` is now this
final database (``make picture-final``).

Sign-off of the second run
--------------------------

``make signoff`` at commit 751fa45 with the final database above started
at 00:45 on 30 December (A0 line on 8 threads beside the A1 line on 7). No
stage ran again. A0's sign-off ended at 01:46 (3,650 s for its last group)
with **SIGNOFF OPEN**: 24 checks pass, ``slack`` and ``clocks`` among them,
none fails, and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` are
open on the rows of ``signoff/pending`` (the bench's listed miss):

.. code-block:: text

    PASS  slack        42 of 42 items passed, 1461 s
    PASS  clocks       10 of 10 items passed, 3002 s
    PASS  drc          3 of 3 items passed, 3086 s
    PASS  routing      5 of 5 items passed, 3650 s
    SIGNOFF OPEN meagre_wot (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of A0 (sign-off's ``report.json``):

================================ ==========================================================
figure                           route-13 A0, second final stage
================================ ==========================================================
setup at func SS                 +20.8 ps (20.761)
setup at TT, FF; shift SS        +289.4, +395.3; +235.1 ps
hold at FF, TT, SS               +5.1, +10.3, +20.8 ps (both modes)
clock slew (worst pin, TT)       55.5 ps (at most 60)
port skew at SS                  28.1 ps, mean clock arrival 300.4 ps
routing, lvs, drc                pass: 0 opens, shorts, rule violations; nothing above M7
static drop                      VDD 2.54% (17.8 mV), VSS 2.32%, at 121.7 mW
die                              295.650 x 186.300 um, 55,080 um2; core 291.330 x 181.980 um
utilization (sign-off's count)   54.6%
cells                            132,659 synthesized (111,585 by the size count), 148,608 placed
wire                             1,010,198 um, 1,543,383 vias
bench goals                      108.8 GB/s, flush latency 7 cycles
================================ ==========================================================

Both misses of the first run are gone: the hold-buffer leaf's far sinks
now have the twin, and the worst clock pin reads 55.5 ps against 105.96;
hold at FF reads +5.1 ps, as the timing pass's extraction did (+5.090).
This run's ``--record`` wrote these figures into ``runs/signoff.csv``.
The file went back to release 1.0.1's figures before A1's run recorded
its own rows, and was committed with both runs' rows on 30 December
(see "Own checks, views and release runs").

A1's line (``make a1`` on 7 threads on this final database) connected both
changes from spares, metal and via only: admission 12 spare cells, sticky
flag 10 (``FLW-0980``), 61 nets routed again with 0 violations left in the
held routing, and a check round with no new mark. Its sign-off ended at
about 02:35 with **SIGNOFF OPEN**: 25 checks pass, ``frozen`` (12 of 12),
``slack`` and ``clocks`` among them, none fails, and the same four groups
are open on the listed miss:

.. code-block:: text

    SIGNOFF OPEN meagre_wot_a1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

A1's figures: setup +20.7 ps at func SS (TT +289.4, FF +395.3, shift SS
+235.0), hold +5.1 ps at FF (+10.5 at TT, +21.1 at SS), clock slew
55.5 ps, port skew 28.0 ps, static drop 2.54% at 121.7 mW; 132,717 cells
synthesized from the patched RTL (111,676 by the size count), 148,608
placed, 1,010,964 um of wire.

Own checks of the second run, as read when this record was written
(03:00), all passing:

* A0: ``make route-check`` (the tiles marked 1,591 places, none marked
  again in its box, 648 boxes in four parts), ``make bench-listed`` (every
  failure of the 12 runs is the listed miss), ``make fourstate``,
  ``make scan-shift`` (8 chains), ``make clock-targets`` (insertion at most
  343.2 ps and mean 300.4 ps at SS, interface skew 50.6 ps; TT 263.9 /
  49.4, FF 227.0 / 49.8; both modes) and ``make final-check`` (354 items).
* A1: ``make a1-slack`` (credit path +494.0 ps and status path +356.4 ps
  at SS, extracted; A0 +781.3 and +442.8), ``make a1-scan-shift`` and
  ``make a1-fourstate``.

A0's ``a1-trial`` on the final database, A1's ``a1-clock-targets``, and
both lines' views and their checks were still running when the work had
to land; a stop ends them, so they were not read. ``signoff run --release``
was not run on either revision.

Own checks, views and release runs
----------------------------------

On 30 December, from 03:33, with the final databases of the second final
stage and A1 still in the build folder: a copy of the stage stamps was
made again from the tree's inputs first and equalled the build's, so no
stage ran. Four jobs ran side by side: A0's ``make a1-trial`` and then
``make views-a0 views-check``; ``make a1-clock-targets`` and then ``make
views-a1 views-paths-a1``; and ``signoff run --release`` on each revision
(``-j 4``, each with its own ``--out``).

* ``make a1-trial`` on A0's final database: **A1 TRIAL: FITS**. Admission
  12 gates and sticky flag 9 gates and a flop, farthest spare 19.7 um; both
  cones proven; credit path 793.7 to 510.8 ps and status path 436.2 to
  348.5 ps at SS with placement parasitics.
* ``make a1-clock-targets``: **CLOCK TARGETS PASS**, insertion at most
  343.4 ps and mean 300.5 ps at SS with 50.6 ps of interface skew; TT
  263.9 / 49.4, FF 227.0 / 49.7; both modes, 17,388 sinks.
* ``make views-a0 views-check``: 19 text views name no absolute path, and
  the integration SDCs match the project's constraints through 22 func and
  14 shift port slacks within 0.001 ps. In shift four sample ports have no
  path under either SDC, since OpenSTA passes no clock edge through a gate
  whose test enable is held at 1; three were traced in the netlist to a
  register behind such a gate (``doc/integration.rst``, "Integration SDC").
* ``make views-a1 views-paths-a1``: 19 text views name no absolute path.
* The views took 40 minutes for A0 and 45 for A1 (a session 4 to 11
  minutes, two threads). The figures that ``doc/integration.rst`` gives
  now come from them: clock latency (models 197.7 to 291.5 ps at SS,
  register arrivals 240.8 to 368.0 with a mean of 300.4), the integration
  SDC's delays (reference arrival 323.025 ps late at SS and 175.897 ps
  early at FF in func), the spare maps (4,092 spares in 44 clusters, all
  free on A0, 22 used on A1, the same cells that ``make a1`` connected)
  and the A0 to A1 differences (identical LEF, 148,608 instances on both,
  190 netlist lines differ, no Liberty value moves by more than 0.42 ps).

The ``ref_clk`` window in shift was read again on A0's final database with
its extraction (``scripts/shift_window.sh`` now takes the SPEF as a third
argument; given a missing SPEF it fails). The files
``runs/route-13/shift_window_final_SS.csv`` and ``_FF.csv`` are written by
that script:

======= ============ =========== ============ ===========
offset  SS setup     SS hold     FF setup     FF hold
======= ============ =========== ============ ===========
-4.5 ns 112.5 ps     399.8 ps    242.6 ps     414.8 ps
0       4,612.5 ps   4,899.8 ps  4,742.6 ps   4,914.8 ps
+4.5 ns 453.0 ps     757.2 ps    479.4 ps     661.9 ps
======= ============ =========== ============ ===========

Both checks are met from 4.5 ns early to 4.5 ns late at both corners, with
more margin early and a little less late than on the tree database.

``signoff run --release`` on each revision (A0 ``signoff/meagre_wot.toml``
and A1 ``signoff/meagre_wot_a1.toml``, 4 threads each, beside the views)
ran from 03:36 to 05:13 and from 03:38 to 05:16 (drc last, at 5,893 and
6,027 s). With the release bars an open item fails, so both end in
**SIGNOFF FAIL**:

.. code-block:: text

    SIGNOFF FAIL meagre_wot (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL meagre_wot_a1 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, levels, faults

Bench, coverage, mutants and gatesim fail on the bench's listed miss
alone (park50_either, 1.901 packets a cycle at 0.501 of the writes
parked, on the RTL and on both netlists), as the rows of
``signoff/pending`` state. ``record`` failed because ``runs/signoff.csv``
still held release 1.0.1's figures (wire length 1,010,200 um against
945,505, cell area, synthesized cells on A1, the workload window and
excepted endpoints, and nine parking figures that a failing parking run
does not give). Every other check passes, and every figure of both
reports equals that of the sign-off runs above.

``runs/signoff.csv`` now holds the rows that route-13b's two sign-off runs
recorded: A0's from the A0 run, A1's from the A1 run.
