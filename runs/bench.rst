Testbench runs
==============

bench-1
-------

The first full run of the twelve testbench runs on the whole RTL (commit
2efe075) passed eight. The four failures were design faults against the
interface specification.

.. code-block:: text

    run/test=parking,seed=4  BENCH FAIL cycle 5559: 1.351 writes a cycle with 0.226 of them parked, below 1.9
    run/test=credits,seed=5  an OCCUPANCY read was never taken with 478 packets parked
    run/test=power,seed=8    writes taken before pwr_fail reached the pins were dropped
    run/test=config,seed=9   a lane 0 read returned the value written on lane 1 in the same cycle

The hold buffer's bank policy, the park queues and the release slot were
changed (parking and credits), lane packets now carry the synchronized
``pwr_fail`` of the cycle they were taken (power), and a lane 0 read takes its
word before a lane 1 write lands (config). The parking run itself rotated its
parking writes by cycle parity, which at the quarter rate sent them to half of
the parking streams and filled about 8% of the lane slots with flushes. It now
rotates on its own count.

============================ ========= =========
figure                       bench-1   bench-2
============================ ========= =========
runs passing                 8 of 12   12 of 12
write_gbps (goal 108.8)      108.69    108.80
flush_latency_cycles (<= 8)  7         7
writes a cycle, 25% parked   1.351     1.992
writes a cycle, 50% parked   1.628     1.984
============================ ========= =========

bench-2
-------

Commit bd55f8f with ``signoff run --only lock,design,bench,coverage,mutants``:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 499 s

Mutants had caught 12 of 20 in control logic at first. Better tests
(lane 1 STATUS writes, freed-tag NDRs on every port, every stream holding
state through ``rst_n``, deep parking on every stream, flush pairs on every
stream) brought it to the bar. Five survivors remain in the notes: the meta
value's reset constant, a round-robin compare bit, the merge answer gate's
reset term, stream 1's state enable during reset, and the tick edge register's
reset, which the specification cannot observe.

Still open: the parking run measures writes taken from the lanes. RwD headers
leave at 1.888 and 1.953 a cycle at 25% and 50% parked, while OCCUPANCY rises
to 320 and 413 in the 2,000-cycle window, so the release rate does not yet
sustain two writes a cycle with half of them parked (``signoff/pending``).

bench-3
-------

Three mutants that the bench used to catch have survived since the parking
run and the release engine were changed in 9fe0865. Each had been met by
chance in a busy run. The random run met the first, the parking run met the
second while OCCUPANCY still reached 413 and streams held more than 64
parked packets, and the power run met the third under mixed traffic. We gave
each a directed test at the end of an existing run, because sign-off allows
no more than twelve runs.

- ``rtl/wot_merge.sv:72``, the slot 1 hit of stream 19 on port 5 stuck at 1.
  A drained event of any slot on port 5 then marks slot 1 as drained there.
  The window run now has every stream close three epochs, each with a held
  write on a port of its own, so the two younger epochs drain on the port
  that the older one waits for. Eleven rounds give every stream a held write
  on every port in every slot, and each answer must wait for its own NDR.
- ``rtl/wot_admit.sv:461``, bit 6 of stream 15's parked count stuck at 0 in
  a double park. The count loses 64 once the list passes 64 packets and does
  not come back to zero when the list drains, so the stream keeps parking.
  After the deep parks, the parking run sends twelve pairs of relaxed writes
  on each stream and reads OCCUPANCY, which must be 0 because nothing of the
  stream is parked.
- ``rtl/wot_ingress.sv:149``, the skid late flag of lane 0 stuck at 0. In the
  power run, port 0 now returns each header credit 200 cycles late, so the
  lanes stop, and ``pwr_fail`` is raised during the stop. Once the credits
  come back, each row taken waits behind an older one, and its writes must
  be dropped. The test fails if ready is not low 80 cycles in and in every
  cycle up to five after the synchronized ``pwr_fail``.

Each mutant was applied as an edit to a copy of the RTL outside the repository,
and its run failed on the new test. Sign-off's own mutant runs printed the
same first lines:

.. code-block:: text

    window   stream 19 flush 25 answered while write 2145 (port 5 tag 5, epoch 25) is outstanding
    parking  OCCUPANCY under relaxed writes of drained stream 15: register 009 reads 11, expected 0 (mask 3ff)
    power    port 0: header with data id 765 of no pending write (tag 16 addr 569fdb932bf)

Seeds 21, 22 and 23 of the three runs pass on the RTL and fail on their
mutants. In a copy of the bench with a credit delay of 2, where the lanes
never stop, the power run fails on both ready checks. Sign-off, ``--only
lock,design,bench,coverage,mutants`` on three threads:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  mutants      2 of 2 items passed, 807 s

=============================== ========== ==========
figure                          before     after
=============================== ========== ==========
mutants caught, all             29 of 30   30 of 30
mutants caught, control logic   16 of 20   18 of 20
window run, cycles              14,340     17,357
parking run, cycles             60,228     60,713
power run, cycles               9,903      10,517
twelve runs, simulator seconds  7.3        10.4
=============================== ========== ==========

The simulator seconds depend on the load of the shared machine (the
parking run alone took 2.3 to 6.4 s in repeats), but stay well inside the
40 s of ``design.json``. The two survivors left are the ones in
``signoff/pending``, stream 1's clock enable in ``wot_admit`` and the reset
of ``tick_seen_q`` in ``wot_cfg``. The A1 bench patch applies after the two
A1 RTL patches and keeps A0's twelve runs, as sign-off's design check
requires: the admission sequence runs at the end of the credits run and the
timeout-flag sequence at the end of the config run. With all three patches
applied every run passes, and with the bench patch alone on A0 the credits
and config runs fail (47 of 84 admission cases, 26 of 41 flag cases).

Not covered: the parked-count test reaches bit 6 of each count but not bits
7 and 8, since no list holds 128 packets, and the skid test uses one port
and one phase of the credit return. The gate-level runs were not repeated.

bench-4
-------

The two mutants that sign-off's bench still does not catch (18 of 20 in
control logic, bench-3) were applied again by hand, each to a fresh clone
of commit 0e35a87, and the two own tests were run on them:

- ``rtl/wot_admit.sv:435``, stream 1's clock enable held open
  (``~rst_n`` stuck at 1 for ``s == 1``). ``make bench`` fails all twelve
  runs on the gate check that ``tb/meagre_wot_assert.sv`` binds into the
  clock gates:

  .. code-block:: text

      [25000] %Error: meagre_wot_assert.sv:177: Assertion failed in meagre_wot_tb.u_gate_check.unnamedblk5:
      BENCH FAIL gate check: stream 1 admission state clocked in cycle 21 with no packet of the stream in the block

- ``rtl/wot_cfg.sv:349``, the reset of ``tick_seen_q`` lost (the register
  takes ``tick_toggle`` in every cycle, reset or not). ``make fourstate``
  fails, and all twelve runs of ``make bench`` pass, as they do in
  sign-off's two-state simulation:

  .. code-block:: text

      FOURSTATE FAIL register u_cfg.tick_seen_q unknown after the first reset edge of its clock
      FOURSTATE FAIL: 1 registers unknown after the first reset edge

A different edit of the same register, one that holds its old value during
reset, fails the resets run of the bench itself (four misses, "issue stamp
3 shortly after rst_n"); that is not the mutant that sign-off draws.

Both tests pass on the unchanged RTL (``make bench`` 12 of 12, ``make
fourstate`` with 17,133 registers on ``clk`` and 10 on ``ref_clk``
checked). Sign-off cannot run either test: its design check fails a bench
that binds into the design, and its bench runs in two states. Both now run
in CI (the design part, after sign-off's function groups) and in ``make
signoff`` among the own checks, so the row that listed the two survivors is
removed from ``signoff/pending``; sign-off's own count stays 18 of 20.
