route-13: the mended RTL through detailed route
================================================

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
the integration notes give as the window.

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
We added a 32 GiB swap file instead, so that the kernel can page out
windows that the router no longer reads, and ``scripts/route_memory_check.sh``
now counts swap with memory. Detailed routing was started again on the same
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
every 30 s, was 50,538,072 kB, which ``flow/flow.mk`` now holds as the
need, with a margin of 2 GiB for the processes around the router and the
peak between samples. The check fails on a machine without swap and passes
on this one:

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
is below the need that ``flow/flow.mk`` holds (50,538,072 kB, read in the
second start), so the need and its 2 GiB margin stand for the whole stage.

``runs/route-13/routed.png`` is the routed database with the supply nets
hidden (``flow/scripts/picture_routed.tcl`` on ``5_route.odb``).

Not run in this record
----------------------

The final stage and its ECO, A1's stepping, sign-off, the own checks on a
final database, extracted clock targets, sign-off's static drop and the
views. They follow in their own run records.
