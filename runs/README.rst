Runs
====

One row a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, since no clock tree has been built yet, and
the SRAM figures rest on their typical-only Liberty with a 10% derate, so every
timing figure here is an estimate. Hold is at the fast corner before the tree.

======= ===================== ================== ======== ======== ========= ======== === ===================================================
run     commit                stage reached      WNS (ps) TNS (ps) hold (ps) overflow DRC area
======= ===================== ================== ======== ======== ========= ======== === ===================================================
synth-1 RTL as first written  synthesis          n/a      n/a      n/a       n/a      n/a 128,012 cells, 25,082 um2
place-0 RTL as first written  global placement   -25.2    -69.0    not read  not read n/a core 282 x 176 um, 50.7%
place-1 77c133d, flow aa76d11 detailed placement +7.7     0        +0.84     not read n/a 121,870 cells synthesized, core 273 x 171 um, 54.1%
bench-1 2efe075               testbench          n/a      n/a      n/a       n/a      n/a 8 of 12 runs pass
bench-2 bd55f8f               testbench, mutants n/a      n/a      n/a       n/a      n/a 12 of 12 runs, mutants 2 of 2
ci-1    0e643e2               global placement   0 (est.) n/a      n/a       n/a      n/a core 277.5 x 173.3 um, 54.1%
======= ===================== ================== ======== ======== ========= ======== === ===================================================

No run has reached the clock tree, routing or a whole sign-off run. The
records: ``synth-1.rst``, ``place.rst`` (place-0 and place-1), ``bench.rst``
(bench-1 and bench-2) and ``ci-1.rst``.
