Runs
====

One row a run that decided something. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast corner, with ideal clocks before the tree
and placement or global-route parasitics after it, and the SRAM figures rest
on their typical-only Liberty with a 10% derate, so every timing figure here
before sign-off is an estimate.

========= ====================== =================== ======== ======== ========= ======== ====== ===================================================================
run       commit                 stage reached       WNS (ps) TNS (ps) hold (ps) overflow DRC    area
========= ====================== =================== ======== ======== ========= ======== ====== ===================================================================
synth-1   RTL as first written   synthesis           n/a      n/a      n/a       n/a      n/a    128,012 cells, 25,082 um2
place-0   RTL as first written   global placement    -25.2    -69.0    not read  not read n/a    core 282 x 176 um, 50.7%
place-1   77c133d, flow aa76d11  detailed placement  +7.7     0        +0.84     not read n/a    121,870 cells synthesized, core 273 x 171 um, 54.1%
bench-1   2efe075                testbench           n/a      n/a      n/a       n/a      n/a    8 of 12 runs pass
bench-2   bd55f8f                testbench, mutants  n/a      n/a      n/a       n/a      n/a    12 of 12 runs, mutants 2 of 2
bench-3   9250bb0                testbench, mutants  n/a      n/a      n/a       n/a      n/a    12 of 12 runs, mutants 30 of 30 and 18 of 20
bench-4   0e35a87                own tests, mutants  n/a      n/a      n/a       n/a      n/a    both survivors of sign-off's bench fail an own test: make bench's gate check, make fourstate
parking   9fe0865                testbench           n/a      n/a      n/a       n/a      n/a    20,000-cycle parked windows: RwD 1.967 and 1.966 a cycle, OCCUPANCY at most 50 and 89
ci-1      0e643e2                global placement    0 (est.) n/a      n/a       n/a      n/a    core 277.5 x 173.3 um, 54.1%
ci-2      1bddeb6                global placement    n/a      n/a      n/a       n/a      n/a    CI in two phases: 39:56 on a shared machine; core 289.6 x 180.9 um, 53.4% projected
ci-3      7e26dca                global placement    n/a      n/a      n/a       n/a      n/a    CI in two phases on a quiet machine: 28:59
cts-1     a9d59b0                clock tree          -0.03    n/a      -35.68    n/a      n/a    insertion 372.5 ps at SS; taps lost, chain 7 on a port
route-1   a9d59b0                detailed route      n/a      n/a      n/a       0        n/a    stopped on DRT-0255 at three SRAMs' pins (off-track)
cts-2     f8cf84e                clock tree          +0.12    n/a      -34.57    n/a      n/a    insertion 356.4 ps at SS, interface skew 64.5 ps
route-2   f8cf84e, track ECO     detailed route      +0.03    0        +10.0     0        n/a    first DRT pass: 50,208 violations; not finished
route-3   route-2's 5_1_grt.odb  GDS, sign-off run   -27.5    -384     +2.1      0        50,208 DRT iteration 0 only; SIGNOFF FAIL (runs/signoff.rst)
route-4   3f3949e, L14 and L15   global route        +0.16    0        +10.0     0        n/a    135,525 cells; RTL change L14, x12 SRAM clock leaves
route-5   route-4's 5_1_grt.odb  detailed route, GDS -15.8    -82.1    +1.1      0        0      router converged in 3:50; LVS passes; ECO route stopped
route-6   158ba6f, 448c7ee       GDS, sign-off run   +18.1    0        -0.3      0        0      135,855 cells; SIGNOFF FAIL: hold -0.3 ps, IR 3.018%, 2 slews
eco-1     448c7ee                held ECO routing    -16.1    n/a      -11.5     n/a      0      route-5 copy, scan and clock steps: 47 nets held-routed, no repair
route-7   route-6 + ECO, 448c7ee GDS, sign-off run   +18.0    0        +1.5      0        33,233 SIGNOFF FAIL: wire ends lost to extraction (drc, lvs, routing)
route-8   route-6 + ECO, cb32978 GDS, some checks    +18.0    0        +1.5      0        21     lvs, slack, electrical pass; drc: 21 corner spacings
route-9   route-8's splice       router's check      n/a      n/a      n/a       n/a      n/a    171 router violations with an ECO net, incl. all 21 corner spacings
route-10  route-6 + ECO, 4d36478 GDS, sign-off run   +18.0    0        +0.7      0        0      SIGNOFF PASS; IR 2.51% with half-pitch M8; 3 repair rounds
trial-11  route-6 synth, efa9f4c global route        +20.2    0        +10.0     0        n/a    new core 288.7 x 180.4 um, 55.5% with a flat scan-input margin; M8 10.8 um
route-12  9fe0865 to 18ceb97     GDS, sign-off run   +21.7    0        +5.2      0        0      make signoff in a fresh clone, resumed; final stage rebuilt with a 20 ps ECO setup margin; A0 and A1 SIGNOFF PASS, both release runs pass; 54.5%, 54,440 um2, IR 2.57%
ci-4      561038a                global placement    n/a      n/a      n/a       n/a      n/a    clean-clone CI in 16:01: design 7:15 on 3 threads, place 14:25 on 12, early 1:36 on 14
rebuild-1 d792e22                GDS, sign-off run   +21.7    0        +5.2      0        0      plain make signoff in a fresh clone, uninterrupted (5:48:37); every figure equals route-12; A0 and A1 SIGNOFF PASS
release-1 8b6ad2e, 644dbae       sign-off --release  +21.7    0        +5.2      0        0      --release on rebuild-1's final databases: A0 and A1 SIGNOFF PASS
ci-5      aeec854                global placement    n/a      n/a      n/a       n/a      n/a    clean-clone CI in 15:24 with g1000's checks: design 9:20 on 3 threads, place 13:48 on 12, early 1:36 on 14
ci-6      12f1212                global placement    n/a      n/a      n/a       n/a      n/a    clean-clone CI in 14:34 on a quiet machine: design 9:00 on 3 threads, place 13:06 on 12, early 1:28 on 14
ci-8      8645c0b                global placement    n/a      n/a      n/a       n/a      n/a    clean-clone CI in 14:27 with g1000's two hold-buffer proofs: design 9:12 on 3 threads, place 12:59 on 12, early 1:28 on 14
g1000-t1  644dbae                detailed placement  -35.4    -908     -8.3      n/a      n/a    1.0 GHz, LVT; 129,622 cells synthesized; 50.2% placed (53.3% projected); IR 2.85% placed; tree stopped (7,180 endpoints under the margin)
g1000-t2  be31a34                global route, DRT 0 -272.8   -73,418  -15.1     0        42,547 1.0 GHz with the hold-buffer patch and count-bank M5 straps; 129,761 cells; 54.9% at global route; IR 2.11% placed, 2.12% on the tree; insertion 369.0 ps (est.); router's first iteration peaks at 44.5 GB on 12 threads, 43.1 GB on 8
g1000-b0  25a166f                global route        -18.5    -181     +5.5      0        n/a    the trial's RTL (one-hot patch only) on the grade's outline, 147,522 cells, 52.9% at global route: the t2 figure was that run's placement
g1000-c1  25a166f                global route, DRT 0 -20.5    -148     +3.9      0        41,351 four RTL patches on the grade's outline (56,339 um2): 151,058 cells, 53.6%, SLVT 4.7%; IR 2.14% placed, 2.15% on the tree; insertion 380.2 ps est.
r6-mmap   25a166f                DRT iteration 0     n/a      n/a      n/a       0        41,351 g1000-c1's first iteration on 6 threads: 44,866,704 kB resident, 44,273,316 kB with the mmap threshold fixed; projected route peak 1.6 GiB under free memory
bench-5   97bdf7a                testbench, sign-off n/a      n/a      n/a       n/a      n/a    three mends; 11 of 12 runs, the listed miss fails: either-lane parking 1.995 packets a cycle at 28% parked, 1.901 at 50%
route-13  922f8ee, 5412010       GDS, sign-off run   +20.6    0        -5.7      0        0      mended RTL, release 1.0.1's recipe; router 0 violations in 4:13:50 with swap (50.4 GB); first final stage: A0 and A1 SIGNOFF FAIL, hold at FF on 3 endpoints and clock slew 106 ps at TT on 3 pins, both from the ECO
route-13b 751fa45                GDS, sign-off run   +20.8    0        +5.1      0        0      route-13's routed database, final stage again with the twin on the far sinks and a timing pass (2:56:43); A0 and A1 SIGNOFF OPEN: 24 and 25 pass, none fails, open on the bench's listed miss; clock slew 55.5 ps; every own check and both revisions' views pass; --release FAIL on the listed miss's four groups
ci-9      fede28b                global placement    n/a      n/a      n/a       n/a      n/a    clean-clone CI in 25:35 on the mended RTL: design 4:36 on 3 threads, place 22:32 on 12, early 3:02 on 14
route-14  f744a36 + allocator    detailed route      n/a      n/a      n/a       0        0      stages to global route at route-13's stamps; router with jemalloc: 0 violations in 3:52:53, peak 43,487,328 kB resident, none swapped; route-13's counts, wire and vias; final stage not run
========= ====================== =================== ======== ======== ========= ======== ====== ===================================================================

The records: ``synth-1.rst``, ``place.rst`` (place-0 and place-1),
``bench.rst`` (bench-1 to bench-4), ``parking.rst``, ``ci-1.rst`` (ci-1 to ci-6, ci-8), ``cts.rst`` (the tree
trials, cts-1 and cts-2), ``route.rst`` (route-1 to route-10, eco-1), ``trial-11.rst``, ``route-12.rst``, ``rebuild-1.rst`` (with release-1), ``route-14.rst``, ``g1000-trial.rst`` (g1000-t1 and g1000-t2), ``g1000-outline.rst`` (g1000-b0, g1000-c1, r6-mmap) and
``signoff.rst`` (the whole sign-off run on route-3). route-5's WNS, TNS
and hold are sign-off's (``--only`` some checks, listed in its record), and
its DRC figure is the router's count; route-7's, route-8's and route-10's DRC figures are sign-off drc's judged markers in its 105 sampled windows, and route-12's in 114 of 570 windows. From route-3 on, WNS,
TNS and hold are sign-off's, after extraction; the rows above route-3 are the
flow's estimates. Route-13's DRC figure is sign-off drc's, route-3's the router's count after its first
iteration, and route-14's the router's count at its end.

``signoff.csv`` is generated: ``signoff run --record`` wrote it in
route-13b's sign-off runs on its final databases (``make signoff`` at
751fa45), A0's rows in the A0 run and A1's in the A1 run; the file holds
the rows of each run as it wrote them, joined, since the file had been
set back to release 1.0.1's between the two runs. Release 1.0.1's copy,
written by route-12's runs and again by rebuild-1's, is at d792e22. A
release compares its figures with it. No figure in it is edited by hand.
