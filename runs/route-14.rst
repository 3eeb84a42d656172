route-14: detailed routing with jemalloc, on a machine without swap
==================================================================

route-14 rebuilt the mended RTL from synthesis to global route with the
committed recipe (``make groute``, 12 threads a stage, in an empty build
folder) and ran detailed routing (``make route``) with jemalloc preloaded in
place of the C library's allocator (``ROUTE_ALLOCATOR`` in ``flow/flow.mk``,
Debian's libjemalloc2 5.3.0). The stage stamps from synthesis to global
route equal route-13's (``flow/stage_stamps.txt``); the route stamp differs
by the allocator's lines in ``flow/config.mk`` ("DETAILED ROUTING") and
``flow/scripts/route_allocator.tcl``. The machine has 15 cores and
49,487,504 kB of memory; a 32 GiB swap file was active during the routing
runs, and nothing was moved into it (below).

Why the allocator
-----------------

With the C library's allocator the router on its 12 threads needs more than
the machine's memory for this design: route-13's runs of the same stage
were killed by the kernel at 49,002,900 kB resident without swap, and ran
to their end only with a swap file, at a sampled peak of 50,425,624 kB
resident and swapped together (``runs/route-13.rst``). The router keeps
every window of a batch until the batch ends, so its memory hardly follows
its thread count (``runs/g1000-outline.rst``), and the thread count is part
of the stage's inputs. Earlier trials of the C library's allocator with
its mmap threshold fixed at 1 MiB saved 1.3%, and with two arenas ran too
slowly (``runs/g1000-outline.rst``). Why jemalloc holds less was not
analysed inside the router; the figures below are what it does.

Global route
------------

``make groute`` ran from 15:00 to 16:49 on 30 December (1:49:01, at most
4,849,380 kB resident). Its repair lines give route-13's figures to the
last digit:

.. code-block:: text

    [INFO RSZ-0032] Inserted 513 hold buffers.
    [INFO FLW-0948] 7415 scan input hold buffers.
    Total          6417557       1747326           27.23%             0 /  0 /  0
        final |  0 | 1021 | 81 | 3 | 50 | +0.0% | 20.068 | 0.0 | 0.0 | 0 | u_hold/g_bank\[1\].u_header/u_macro/addr_in[0]
        final |  0 |  335 |  0 |   +0.2% | 10.010 | 0.000 | u_ingress/lane_packet[40]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 335 hold buffers.

Detailed routing
----------------

The first start (16:49 on 30 December) ran pin access in 5:24 and the first
iteration in 50:39 to 43,672 violations at a router's peak of 41,629 MB,
and was ended by the end of the session at 70% of the second iteration,
at a sampled peak of 42,693,064 kB resident and none swapped.

The second start (``/usr/bin/time -v make route``, 20:04:42 to 00:07:32)
ran to its end with 0 violations. The step checks before the router starts
that the allocator is mapped in its session:

.. code-block:: text

    source /work/main/flow/scripts/route_allocator.tcl
    route allocator: libjemalloc.so.2 mapped in session 16356

Every iteration left route-13's count of violations; route-13's figures are
those of its third start, with the C library's allocator:

============================ ============ =========== =========== =========== ===========
step                         violations   elapsed     router's    elapsed     router's
                                                      peak        route-13    peak
                                                                              route-13
============================ ============ =========== =========== =========== ===========
pin access                                0:06:12     2,070 MB    0:10:23     2,288 MB
iteration 0                  43,672       0:56:30     41,635 MB   1:08:38     45,567 MB
iteration 1                  6,164        1:22:54     42,468 MB   1:26:10     47,844 MB
iteration 2                  3,951        0:57:05     42,468 MB   1:01:48     47,844 MB
iteration 3                  77           0:26:05     42,468 MB   0:26:22     47,844 MB
iteration 4 (guides tiles)   4            0:03:43     42,468 MB   0:03:34     47,844 MB
iteration 5 (guides tiles)   4            0:00:16     42,468 MB   0:00:18     47,844 MB
iteration 6 (stubborn tiles) 0            0:06:14     42,468 MB   0:06:51     47,844 MB
detailed route in all        0            3:52:53     42,468 MB   4:13:50     47,844 MB
stage with fill                           4:02:50     43,487,328  4:28:41     48,991,944
                                                      kB                      kB
============================ ============ =========== =========== =========== ===========

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:08:58, elapsed time = 00:06:14, memory = 7727.97 (MB), peak = 42468.09 (MB)
    Total wire length = 1010306 um.
    Total number of vias = 1542858.
    [INFO DRT-0267] cpu time = 44:25:35, elapsed time = 03:52:53, memory = 7727.98 (MB), peak = 42468.09 (MB)
    Elapsed time: 4:02:01[h:]min:sec. CPU time: user 162896.92 sys 2410.92 (1138%). Peak memory: 43487328KB.
    5_2_route                      14521          42468 00a52c0bd3507bd0a9c9
    5_3_fillcell                      43           1373 7cd9d32e6f51d1bdb055

The wire length on each layer (M2 205,680 um, M3 323,992, M4 246,751, M5
118,378, M6 109,721, M7 5,781) and the vias on each layer (461,148 up from
M1, 836,525 from M2, 199,162 from M3, 34,442 from M4, 10,636 from M5, 945
from M6) are route-13's. The filled database's hash is not: 7cd9d32e
against route-13's 76c6916f. Reading ``5_2_route.odb`` and writing it again
gives the same file with either allocator, so the writer does not depend on
the allocator; route-13's databases are not on this machine, so whether the
two differ in a wire or only in the order of objects was not read. The final
stage and sign-off were not run on route-14's database.

``runs/route-14/routed.png`` is the routed database (``5_route.odb``),
drawn with the supply nets hidden by ``flow/scripts/picture_routed.tcl``.

Memory
------

A sample every 30 s of the router's VmRSS and VmSwap, and one every 60 s of
its VmHWM (the kernel's resident high-water mark), gave:

===================================== ====================
reading                               value
===================================== ====================
high-water mark after iteration 0     42,634,552 kB
high-water mark, reached in iteration 43,487,328 kB
1, not passed later
the same from ``time -v`` of the make 43,487,328 kB
router's swap, every sample           0 kB
machine's free swap, every sample     33,554,428 of
                                      33,554,428 kB
least MemAvailable                    6,144,708 kB
===================================== ====================

No page of any process went to swap, so the run needed no swap.
``flow/flow.mk`` holds 43,487,328 kB as the router's peak, with the 2 GiB
margin: the need is 45,584,480 kB (43.5 GiB). With the swap file turned off
(``swapoff``), the check passes on this machine, and each failing input
fails it:

.. code-block:: text

    (make route-memory-check, no swap)
    route allocator: /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
    route-memory: machine passed: MemTotal plus SwapTotal 49487504 kB (47.2 GiB), need 45584480 kB (43.5 GiB): ...
        SwapTotal 0 kB of 0 kB; MemTotal 49487504 kB (47.2 GiB); cores 15
    route-memory: state passed: MemAvailable plus SwapFree 48422584 kB (46.2 GiB), need 45584480 kB (43.5 GiB): ...
    (make route-memory-check ROUTE_ALLOCATOR=/nonexistent/libjemalloc.so.2)
    route allocator: FAILED: /nonexistent/libjemalloc.so.2 is not a readable file
    (make route-memory-check ROUTE_ALLOCATOR=/usr/lib/x86_64-linux-gnu/libc.so.6)
    route allocator: FAILED: /usr/lib/x86_64-linux-gnu/libc.so.6 is not jemalloc, whose peak flow/flow.mk holds
    (make -n route ROUTE_ODB=/nonexistent/5_route.odb ROUTE_ALLOCATOR=/nonexistent/libjemalloc.so.2)
    route allocator: FAILED: /nonexistent/libjemalloc.so.2 is not a readable file  exit 1
    flow/flow.mk:128: *** detailed routing has no allocator.  Stop.
    (dpkg -r --force-depends libjemalloc2, then scripts/route_allocator.sh)
    route allocator: /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 missing; installing libjemalloc2
    Setting up libjemalloc2:amd64 (5.3.0-3) ...
    route allocator: /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

The step's own check (``flow/scripts/route_allocator.tcl``) was run in
OpenROAD sessions before the first start: it passes with the library
preloaded and stops the session without the preload, with a missing
library named, and with ``ROUTE_ALLOCATOR`` unset.

What was not run
----------------

- The final stage, sign-off and the own checks on route-14's database. The
  figures of the mended layout stay route-13b's (``runs/route-13.rst``),
  whose detailed routing used the C library's allocator.
- A detailed routing run with no swap file at all: the swap file was on
  during both starts, and the samples show it unused.
- A comparison of route-14's routed database with route-13's beyond the
  log's counts, wire lengths and vias.
