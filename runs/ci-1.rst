ci-1: CI sequence on a clean checkout
=====================================

The CI sequence ran on a fresh clone with an empty home folder: the sign-off
groups lock, design, bench, coverage and mutants at commit 7cf568b, then the
flow through global placement, ``signoff run --early`` on the placed database
and the floorplan check at commit 0e643e2 (same RTL and testbench).

.. code-block:: text

    PASS  bench        16 of 16 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 476 s
    [INFO FLW-0920] Inserted 40 spare clusters (36 on the grid), 380.8 um2, 2.46% of 15508.8 um2 of cells.
    PASS  sdc          21 of 21 items passed, 237 s
    PASS  constrained  19 of 19 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 235 s
    PASS utilization 54.1% within 2.0 points of 53.0%
    PASS every supply pin on a supply net (0 not, first [])
    0 failed

The first attempt ran the CI make with two jobs, and the flow's own make
inherited the job count: pin placement started before the first global
placement had written its database (``ORD-0007``). CI now runs its make
serially (commit after 0e643e2). The floorplan check's new supply rule found
no unconnected pin after the spare cells were joined one by one.

================================ ===========
figure                           ci-1
================================ ===========
global placement, timing-driven  worst slack 0 ps (estimate)
core (um)                        277.5 x 173.3
die (um)                         281.8 x 177.7
utilization                      54.1%
aspect                           1.601
spares                           2.39% of cell area, worst 26.6 um
flow time, synthesis to check    about 29 minutes after synthesis
sign-off groups                  about 10 minutes
================================ ===========

Not run in CI: detailed placement, the clock tree and everything after it.

ci-2
----

CI in two phases (``ci.mk``), run by ``.ci/run`` with an empty HOME in a
fresh clone of commit 1bddeb6, while the closing run's tree stage and two
other jobs shared the machine:

.. code-block:: text

    design           passed in 7:20
    place            passed in 36:42
    floorplan-check  passed in 0:06
    early            passed in 3:14
    ci: make ci exit 0 after 39:56

The flow's part (synthesis, floorplan, global placement) bounds the time.
On the last run of the serial CI, alone on the machine, it took 31:47 and
the function groups about 7:35, so the two phases come to about 36 minutes
on a quiet machine, against 43:32 serially. Global placement's two
timing-driven rounds take about 11 of its 16.6 minutes on one thread;
shortening them changes the placement, so CI keeps them. The aim of 20
minutes is not met.

================================ ===========
figure                           ci-2
================================ ===========
core (um)                        289.6 x 180.9
utilization, projected           53.4%
================================ ===========

ci-3
----

The same CI on a quiet machine, by ``.ci/run`` with an empty HOME in a
fresh clone of commit 7e26dca:

.. code-block:: text

    design           passed in 6:29
    place            passed in 26:13
    floorplan-check  passed in 0:06
    early            passed in 2:46
    ci: make ci exit 0 after 28:59

Global placement wrote the same database as route-12's on 12 threads (its
sha1 begins 436aa5283e8f), so the placement does not depend on the thread
count. CI takes 29 minutes against 43:32 for the serial CI. The flow's part
bounds it, and the aim of 20 minutes is still not met.

ci-4
----

From commit d792e22 the flow's stages run on their fixed 12 threads, so CI
places the design on 12 threads, exactly as the release was placed, beside
3 threads for the function groups (``DESIGN_CORES``), and each part prints
its threads, start and end. ``.ci/run`` with an empty HOME in a fresh clone
of commit 561038a, on the same machine right after rebuild-1 ended, with
nothing else running:

.. code-block:: text

    design           passed in 7:15, 3 threads, 15:53:32 to 16:00:47
    place            passed in 14:25, 12 threads, 15:53:32 to 16:07:57
    floorplan-check  passed in 0:03, 1 threads, 16:07:57 to 16:08:00
    early            passed in 1:36, 14 threads, 16:07:57 to 16:09:33
    ci: make ci exit 0 after 16:01

CI takes 16:01 against the aim of 20 minutes and 32:41 at the last
landing. The place part bounds it; the function groups on 3 threads end
7 minutes before it. Nothing that CI ran before was dropped: the
floorplan check's step that tested the router-mark judge went with the
judge (``runs/rebuild-1.rst``). Earlier the same day the parts were
measured apart: the design part took 8:55 on 3 threads in a fresh clone of
cb23881 beside rebuild-1's placement, and rebuild-1's own synthesis,
floorplan and global placement took 17:23 with that part beside them for 9
of their minutes.

ci-5
----

The design part also runs the 850 MHz stamp check with its failing case
and speed grade g1000's checks: its constraints against their generator,
its sign-off groups lock, design and bench, the bench and write rate at
1.0 GHz, the four-state check, and the hold-buffer patch proof with its
failing case. ``.ci/run`` with an empty HOME in a fresh clone of commit
aeec854, beside g1000-t2's global routing (one thread busy in its repair):

.. code-block:: text

    design           passed in 9:20, 3 threads, 19:03:57 to 19:13:17
    place            passed in 13:48, 12 threads, 19:03:57 to 19:17:45
    floorplan-check  passed in 0:03, 1 threads, 19:17:45 to 19:17:48
    early            passed in 1:36, 14 threads, 19:17:45 to 19:19:21
    ci: make ci exit 0 after 15:24

The g1000 checks add 2:05 to the design part, which still ends 4:28
before the place part.

ci-6
----

The same in a fresh clone of commit 12f1212, with nothing else running:

.. code-block:: text

    design           passed in 9:00, 3 threads, 20:53:04 to 21:02:04
    place            passed in 13:06, 12 threads, 20:53:04 to 21:06:10
    floorplan-check  passed in 0:03, 1 threads, 21:06:10 to 21:06:13
    early            passed in 1:28, 14 threads, 21:06:10 to 21:07:38
    ci: make ci exit 0 after 14:34

ci-8
----

A fresh clone of commit 8645c0b with an empty HOME and nothing else
running. The design part now runs both hold-buffer proofs (the one-hot
patch alone, and with the offer decode) and the failing case on the
patched grade, and no longer the write-rate step; sign-off's goal
``write_gbps_at_1ghz`` takes its place in the full run:

.. code-block:: text

    design           passed in 9:12, 3 threads, 01:57:02 to 02:06:14
    place            passed in 12:59, 12 threads, 01:57:02 to 02:10:01
    floorplan-check  passed in 0:03, 1 threads, 02:10:01 to 02:10:04
    early            passed in 1:28, 14 threads, 02:10:01 to 02:11:29
    ci: make ci exit 0 after 14:27

The design part's log shows the two failing cases failing as they must
(``stage_stamps_check: FAILED: changed: floorplan`` and the prover's
refutation of the inverted stream) and passing as checks.

ci-9
----

A fresh clone of commit fede28b with an empty HOME and nothing else
running, the first CI run of the mended RTL. The design part runs
``make bench-listed`` with its failing case in place of ``make bench``,
and no longer speed grade g1000's checks; sign-off's function groups end
in SIGNOFF PARTIAL with bench, coverage and mutants open on the listed
miss:

.. code-block:: text

    design           passed in 4:36, 3 threads, 20:25:04 to 20:29:40
    place            passed in 22:32, 12 threads, 20:25:04 to 20:47:36
    floorplan-check  passed in 0:05, 1 threads, 20:47:36 to 20:47:41
    early            passed in 3:02, 14 threads, 20:47:36 to 20:50:38
    ci: make ci exit 0 after 25:35

The run is over the aim of 20 minutes. Global placement of the mended RTL
takes 727 s of the place part (``3_3_place_gp``, the same database as
route-13's), and its cause has not been read. The design part's log shows
both failing cases failing as they must (``bench_misses: FAILED`` with an
empty list, ``stage_stamps_check: FAILED: changed: floorplan``).
