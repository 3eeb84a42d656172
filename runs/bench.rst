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
