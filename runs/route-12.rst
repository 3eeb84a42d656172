route-12: the closing run
=========================

route-12 is ``make signoff`` in a fresh clone of commit 9fe0865 (the RTL with
the release-engine change), with ``build/`` linked to an empty folder under
``/var/cache``, an empty HOME and ``FLOW_NUM_CORES=12``. Commit 2c58923 (the
scan-input margin by clock leaf) was pulled into the clone before the tree
stage started; no stage before it had an input that changed. The stage
stamps rerun a stage whose inputs changed, so a later pull can only rerun
stages, never leave one older than its inputs. The run was stopped and
resumed (below), and its final stage was built twice; the figures of the
README come from the second final database and the runs on it.

Stages so far
-------------

================ ============ ========= =========================================
stage            elapsed (s)  peak (MB) result
================ ============ ========= =========================================
synthesis        406          623       130,072 cells
floorplan        184          1,431     core 289.602 x 180.900 um, die 54,440 um2
global place     1,544        2,516     50.3%, 53.4% projected
resize, detail   1,002        1,555     setup WNS 0 ps with ideal clocks
clock tree       2,677        2,922     setup +19.7 ps, hold +2.4 ps (estimates)
global route     2,395        4,653     no overflow; setup +17.3 ps, hold +10.0 ps
================ ============ ========= =========================================

.. code-block:: text

    [INFO FLW-0902] Cells 15013.9 um2, spares 375.3 um2, grown to 17543.7 um2, taps 265.5 um2,
                    macros 9971.8 um2: core 289.602 x 180.900 um.
    0* | ... | -227.909 | ... | u_hold/g_bank\[0\].u_header/u_macro/addr_in[7]
    [INFO FLW-0946] 6 clock leaves twinned.
    [INFO FLW-0948] 7145 scan input hold buffers.
    worst slack max 19.73
    worst slack min 2.36

The release-engine change brings a new path from the hold-buffer link
macro's read data to the header macro's address (-227.9 ps at placement with
ideal clocks before repair), which the repair after placement closed. After
the tree the design is at 54.1% (the floorplan check on the tree database),
with 7,145 scan-input hold buffers against 16,380 in trial-11.

Global routing has no overflow (M2 48.4%, M3 39.8%, M7 0.7% of resources;
1,185,464 um). The repair after it fixed 361 slews with the 35% margin and
inserted 221 hold buffers. One setup endpoint stays under the 20 ps margin,
the link macro's address in ``u_hold/g_bank[0]`` at +17.3 ps, on the path
that the release-engine change brought. Sign-off's ``rtl`` check passes on
the tree database (``--only rtl -D stage=4_cts``): the netlist's registers
match the changed RTL.

Detailed routing started at once and was stopped in its second iteration,
after 64 minutes, because it could not finish before the machine had to be
released. The saved global-route database was kept, and ``make signoff``
was started again in the same clone (same ``FLOW_NUM_CORES=12``, empty
HOME) after pulling commit e827230; it resumed at detailed routing. Before
the final stage began, commits up to 38ff265 were pulled too: they move the
router's whole-die check from the final stage into the sign-off lines, add
``make bench`` to the own checks, make both sign-off runs record their
figures, and leave every stage input as it was (the final stage's stamp
names the same files as before, so it was not rebuilt later).

Detailed routing
----------------

The resumed stage repeated the first iteration exactly (41,501 violations,
as in the stopped one, at the same thread count) and converged in seven
iterations with no violation left:

.. code-block:: text

    pin access               9:49       2.3 GB
    0           41,501         51:39    43.5 GB
    1            5,276       1:24:10    47.7 GB
    2            3,668         52:27
    3               81         23:15
    4 to 6      11, 11, 0       2:29
    all                      3:34:09 (3:46:56 with reading and writing, 48.8 GB peak)

The peak of 47.7 GB in the second iteration is above route-6's 42.5 GB on
14 threads; the machine has 47 GB and 32 GB of swap, and nothing else ran
beside the stage after its first half hour (the A1 trial below and two
short bench runs ran in the first). Fill took 0:27.

Clock targets with placement estimates on the tree database
(``scripts/clock_targets.sh --estimate``, func):

========== ======================= ======================= =======================
corner     route-6 tree (est.)     trial-11 tree (est.)    route-12 tree (est.)
========== ======================= ======================= =======================
SS         359.7 max, 71.8 skew    361.9 max, 56.6 skew    348.0 max, 49.4 skew
TT         277.0 max, 62.8 skew    273.2 max, 49.0 skew    270.1 max, 47.8 skew
FF         234.8 max, 58.8 skew    230.9 max, 45.8 skew    230.8 max, 48.8 skew
========== ======================= ======================= =======================

Route-6 extracted 30 ps below its estimate of insertion and 6 ps above its
estimate of skew (329.8 and 77.7 ps at SS). On that relation route-12 comes
to about 318 ps and 55 ps, margins of 32 and 25 ps against route-10's 20.2
and 2.3 ps. The extracted figures decide.

ECO on the routed database
--------------------------

Extraction of the filled database (``route_eco_extract.tcl``, both corners)
left something to repair, so the stage did not keep the database unchanged:

.. code-block:: text

    [INFO FLW-0960] Before the ECO: setup 1.1 ps, hold 3.5 ps, slew violations 0, capacitance violations 0
    [INFO RSZ-0034] Found 8 slew violations.            (against the 35% margin: 1 resized, 6 buffers)
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
           0* | ... |    1.136 | ... | u_admit/g_stream\[0\].u_stream_gate/u_icg/ENA
        final | ... |   13.340 | ... | u_admit/g_stream\[0\].u_stream_gate/u_icg/ENA   (1 Vt swap)
    [INFO RSZ-0046] Found 5 endpoints with hold violations.   (u_hold/g_bank[1].u_header/u_macro/wd_in[23], 3.495 ps)
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0968] 15 new, resized or moved cells; 17 nets with wires over them are routed again.
    [INFO FLW-0964] 47 nets changed and are routed again.
    [INFO FLW-0960] After the ECO: setup 13.3 ps, hold 5.2 ps, slew violations 0, capacitance violations 0

The setup endpoint below the 20 ps repair margin after extraction is the
gating check of stream 0's clock gate in ``u_admit`` (+1.1 ps), not the
hold-buffer link macro that global routing had at +17.3 ps. The 47 nets were
routed with every other net held (146, 7, 6, 0 violations in the held
session, 8 minutes), and their wires copied into the changed database.

The router's check around the nets of each round then found new marks
between a net routed in the round and a held neighbour, and each repair
round routed both nets again:

.. code-block:: text

    Round 1: 409 violations in 17 boxes, 15 new (Corner Spacing 5, Metal Spacing 2, Lef58SpacingEndOfLine 2, Lef58EolKeepOut 6); 12 nets
    Round 2: 226 violations in 11 boxes,  5 new (Corner Spacing 5); 6 nets
    Round 3: 255 violations in  9 boxes,  2 new (Corner Spacing 2); 3 nets
    Round 4:  29 violations in  1 box,    1 new (Corner Spacing 1); 2 nets
    Round 5:  30 violations in  1 box,    2 new (Corner Spacing 2); 3 nets

The other violations in the boxes are marks that were there before the
round and touch no net routed in it. From round 3 on every new mark is a
corner spacing on M2 in one box of the hold-buffer bank at (119 to 151,
149 to 181) um, and from round 4 on it is one net, ``u_hold/net24896``,
against a different held neighbour each time (``_10890_``, then
``_16290_`` and ``_16552_``): the held routing does not see every corner of
a held wire (as on route-10), so each repair moves the corner to the next
neighbour. With ``ECO_REPAIR_ROUNDS`` at 4 the tail stopped after round 5's
check (``make signoff`` exit 2, 4:56:48 after the resume, at 19:30), with
that check's three nets listed for repair and no database written.

The limit was raised to 8 rounds in commit 1fa643a, which also added
``ECO_FIRST_ROUND`` to resume a stopped tail at a round's check. In the same
clone, after pulling that commit and writing the final stage's new stamp,
``make route-eco-tail ECO_FIRST_ROUND=5`` repeated round 5's check (the same
marks and nets) and its repair, and round 6's check found what round 4's
had found: ``u_hold/net24896`` against ``_10890_`` at (134.285, 168.372) on
M2. The tail alternated between two states and could not end, so it was
stopped during round 6's held routing, before its splice.

Commit e3749c9 makes a round's list carry the last round's nets from check
6 on (``ECO_REPAIR_CARRY_FROM``), so that the net and the neighbours of
both states are routed as wires together, and keeps each round's list as
``6_1_eco_repair_<round>.txt``. The list of round 5 was copied from the
stopped tail's ``6_1_eco_repair.txt`` into ``6_1_eco_repair_5.txt``, the
file that the committed check writes in round 5, and the tail resumed at
round 6:

.. code-block:: text

    [INFO FLW-0977] Round 6: 2 nets of the last round's list carried over.
    Round 6:  29 violations in 1 box, 1 new (Corner Spacing 1); 4 nets   (held routing 11, 0)
    Round 7:  28 violations in 1 box, 0 new; 0 nets

``make route-eco-finish`` then wrote the final report and GDS, and ``make
signoff`` started the two lines on that final database. A clean run of the
committed flow goes through rounds 1 to 5 as above (the stages repeat
exactly at a fixed thread count, and the carry starts at round 6) and then
through rounds 6 and 7 as here. The whole ECO stage, from fill to round 7's
check, took about 100 minutes of running time over the three starts.

A1 trial on the global-route database
-------------------------------------

``eco/a1_trial.sh`` on route-12's ``5_1_grt.odb`` with its spare list, run
beside detailed routing (9:50, 1.9 GB), before any A1 work on the final
database:

.. code-block:: text

    case       gates flops farthest credit before  credit after status before  status after    flag D  proof
    admission     12     0     19.4         858.0         362.3         483.1         483.1         -  admission proven
    sticky         9     1     20.3         858.0         858.0         483.1         383.3     544.1  sticky proven
    both          21     1     20.3         858.0         362.3         483.1         383.3     544.1  admission proven; sticky proven
    A1 TRIAL: FITS

Both changes fit from spares with the same gate counts as on route-10
(12, and 9 with a spare flop). The credit path through the admission
change reads +362.3 ps at SS with placement parasitics, against +614.9 ps on
route-10; the difference is not yet explained, and the A1 build's figure
after extraction decides.

Sign-off of A0 on the first final database
------------------------------------------

The A0 line of ``make signoff`` ran ``signoff run signoff/meagre_wot.toml
-j 8 --record`` on the final database (commit e3749c9 in the clone), 50
minutes beside the A1 line:

.. code-block:: text

    SIGNOFF PASS meagre_wot: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    slack        42 of 42     setup WNS (ps)  func SS +13.3  TT +294.5  FF +412.9
                                              shift SS +277.9  TT +537.1  FF +647.8
                              hold WNS (ps)   SS +18.9  TT +13.6  FF +5.2 (both modes)
    ir           2 of 2       VDD 2.57% (18.0 mV), VSS 2.35% (16.5 mV), at the count bank SRAM of g_port[0]
    drc          3 of 3       0 judged markers in 114 of 570 windows (56,509 in rules that stock blocks break too);
                              no wire, via or pin of the database missing from the GDS
    routing      5 of 5       0 of 142,335 signal nets open, 0 shorts, 0 rule violations, nothing above M7
    electrical   13 of 13     worst slew 263.5 ps at FF (at most 320), worst load 16.82 fF
    clocks       10 of 10     clock slew 48.1 ps at TT (at most 60); port skew 22.0 ps at SS (at most 58.8)
    record       n/a          26 figures written to runs/signoff.csv
    figures   145,032 placed cells, utilisation 54.5%, die 54,440 um2, 945,493 um of wire, 120.9 mW

    worst setup, func SS   +13.3 ps   u_ingress/lane_packet[197] QN -> u_admit/g_stream[0].u_stream_gate/u_icg/ENA
    worst hold, FF         +5.2 ps    u_hold/g_queue[1].g_entry[2].queue_entry_q[26] QN -> u_hold/g_bank[1].u_header/u_macro/wd_in[12]

``lock`` has nothing to judge in the clone, which has no lock folder beside
it; ``signoff lock`` passes in the repository at the same commit. The
longest checks were routing (2,801 s), mutants (2,652 s), drc (2,598 s) and
the timing group (2,361 s).

Own checks on the final database, run beside the lines from the same
clone (``scripts/check_floorplan.py`` and ``scripts/clock_targets.sh`` with
their own output folder; the A0 line runs both again later):

.. code-block:: text

    PASS core aspect 1.601 within 0.02 of 1.6
    PASS utilization 54.4% within 2.0 points of 53.0%
         core 289.602 x 180.900 um, die 293.922 x 185.220 um
    PASS SLVT 4408 of 143360 standard cells, 3.07% (at most 28.0%)
    PASS spares 2.06% of cell area
    PASS every core point within 30.0 um of a cluster with two flops (worst 27.1 um)
    0 failed

    mode   corner  insertion min/mean/max (ps)   interface skew (ps)   global skew (ps)
    func   SS      254.3 / 287.4 / 315.3         43.6                  61.0
    func   TT      190.4 / 217.6 / 248.1         42.6                  57.7
    func   FF      155.7 / 181.4 / 214.1         43.2                  58.4
    (shift the same)
    CLOCK TARGETS PASS: 6 sessions

The extracted insertion is 32.7 ps below the tree's estimate (348.0 ps)
and the interface skew 5.8 ps below it (49.4 ps), so route-6's relation
held for insertion and not for skew, which came out better. Against the
limits of 350 and 80 ps the margins are 34.7 and 36.4 ps (route-10: 20.2
and 2.3 ps). Setup at func SS is 4.7 ps below route-10's +18.0 ps
(``signoff/pending``, ``setup_margin``); hold at FF is 4.5 ps above
route-10's +0.7 ps.

The router's whole-die check, the A0 line's first own check, fails:

.. code-block:: text

    [INFO FLW-0985] The router's check over 40 tiles of the final database marked 1398 places (Metal Spacing 202,
                    Lef58EolKeepOut 931, Lef58SpacingEndOfLine 97, Corner Spacing 126, Min Width 42).
    counted  Lef58EolKeepOut  M2  (39.9110, 73.2960) - (39.9110, 73.3140)  net:g_port\[0\].u_port/u_tags/_03938_ net:g_port\[0\].u_port/u_tags/net22761
    counted  Lef58EolKeepOut  M2  (171.5620, 134.8920) - (171.5620, 134.9100)  net:u_cfg/_0520_ net:u_cfg/_0521_
    1398 marks (69 repeated in tile overlaps and read once), 1396 artifacts, 2 counted
    FAILED: route-check

Both counted marks are zero-width end-of-line keep-out boxes between the
line ends of two nets on neighbouring M2 tracks, the kind that route-10
left three of. Neither net was routed by the ECO. The router's last
iteration and sign-off's routing check count no violation there, and
sign-off's drc windows did not cover them; whether the drawn metal breaks
the rule was not settled in this session, so the check stays failed and
C2 open.

Both boxes have zero area, so they hold no metal, and the rule is the
ASAP7 M2 end-of-line keep-out (``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125
0.031 CORNERONLY``: 31 nm ahead of a line end narrower than 25 nm, 12.5 nm
to each side). The final GDS at the first place has net ``_03938_``'s M2
from x = 39.910 um on the track at y = 73.278 to 73.296 um and net
``net22761``'s M2 up to x = 39.911 um on the next track, y = 73.314 to
73.332 um: the line ends overlap by 1 nm in x, and the wires are 18 nm
apart, beyond the 12.5 nm side extension of either end. The second place
is the same with the tracks at y = 134.874 and 134.910 um. Commit 18ceb97
therefore judges a zero-area keep-out box by the rule: the mark counts
unless no other merged metal lies with any area inside the whole keep-out
window (backward, side and forward, CORNERONLY taken as the whole window)
of every line end within one minimum width of the box. Run on route-12's
first final database and its check report, the judge clears both marks
(3 and 2 line ends examined) and all 1,398, and its own test (``make
route-marks-test``, in CI) counts the same metal with the upper wire moved
8 nm down into the keep-out. The final stage was built again after this
(below), so the check's verdict on the database that is signed off is
the one in the next section.

The rest of that first A0 line (bench, four-state, scan shift, the A1
trial and A0's views) and the first A1 line (then in ``make a1``'s repair
rounds: round 1 with 10 new marks and 7 nets, round 2 with 7 and 3) were
stopped with the session; both lines ran again on the final database
(below).

The final stage again, with a 20 ps setup margin
------------------------------------------------

The ECO had repaired setup to a margin of 5 ps after extraction
(``repair_timing -setup_margin 5``), below the 20 ps that placement and
global routing keep, and route-10 had closed at +18.0 ps. Commit 11811b2
sets the ECO's margins in the flow (``ECO_SETUP_MARGIN_PS`` = 20,
``ECO_HOLD_MARGIN_PS`` = 5, in the final stage's stamp) and takes the
whole-die check's scripts out of the stage's inputs, since the check no
longer runs inside it. The repair margin is the cause: the first ECO's
own timing after the change (+13.3 ps) equalled sign-off's.

In the same clone, after pulling 11811b2 and before the stage began, the
clone's ``runs/signoff.csv`` (written by the first A0 sign-off) was reset to
the committed copy, and ``make signoff FLOW_NUM_CORES=8`` with an empty
HOME was started at 22:01. The final stage's stamp changed, so make
rebuilt the stage from the routed database (fill, extraction, the ECO, its
tail and the final report), and then started both lines on the new final
database at 23:57. Commit 18ceb97 (the router-mark judge, above) was
pulled at 22:06, during the fill; it touches no input of the stage.

.. code-block:: text

    [INFO FLW-0960] Before the ECO: setup 1.1 ps, hold 3.5 ps, slew violations 0, capacitance violations 0
    [INFO FLW-0978] Repair margins: setup 20 ps, hold 5 ps.
    [INFO RSZ-0034] Found 8 slew violations.                    (1 resized, 6 buffers in 7 nets)
    [INFO RSZ-0094] Found 16 endpoints with setup violations.   (below the 20 ps margin)
        final | ... |   21.915 | ... | u_admit/g_stream\[0\].u_stream_gate/u_icg/ENA   (3 resized: 1 up, 2 Vt)
    [INFO RSZ-0046] Found 5 endpoints with hold violations.     (7 hold buffers, worst 5.180 ps)
    [INFO FLW-0968] 17 new, resized or moved cells; 21 nets with wires over them are routed again.
    [INFO FLW-0964] 55 nets changed and are routed again.
    held routing of the 55 nets: 182, 9, 8, 0 violations (6:18 on 8 threads, 10.7 GB peak)
    [INFO FLW-0960] After the ECO: setup 21.7 ps, hold 5.2 ps, slew violations 0, capacitance violations 0

The tail's rounds (the router's check around each round's nets, then
held routing of the nets it names):

.. code-block:: text

    Round 1: 435 violations in 18 boxes, 22 new (Corner Spacing 7, Lef58EolKeepOut 9, Metal Spacing 3,
             Lef58SpacingEndOfLine 3); 18 nets                  (held routing 93, 15, 7, 0)
    Round 2: 295 violations in 14 boxes,  6 new (Corner Spacing 6); 8 nets   (24, 0)
    Round 3: 323 violations in 12 boxes,  2 new (Corner Spacing 2); 3 nets   (10, 0)
    Round 4:  29 violations in  1 box,    1 new (Corner Spacing 1); 2 nets   (13, 0)
    Round 5:  30 violations in  1 box,    2 new (Corner Spacing 2); 3 nets   (10, 0)
    Round 6:  2 nets of the last round's list carried over;
              29 violations in  1 box,    1 new (Corner Spacing 1); 4 nets   (11, 0)
    Round 7:  28 violations in  1 box,    0 new

Rounds 4 to 7 repeat the first ECO's: ``u_hold/net24896`` against
``_10890_`` in round 4 and against ``_16290_`` and ``_16552_`` in round 5,
and the carry of round 6 ends it. This time the tail ran through in one
start, from the fill at 22:02 to round 7's check at 23:45, with the final
report and GDS at 23:57.

Sign-off of A0 on the final database
------------------------------------

The A0 line ran ``signoff run signoff/meagre_wot.toml -j 8 --record`` on the
new final database (commit 18ceb97 in the clone), from 23:57 to 00:57
beside the A1 line and the A0 views:

.. code-block:: text

    SIGNOFF PASS meagre_wot: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    slack        42 of 42     setup WNS (ps)  func SS +21.7  TT +294.5  FF +413.2
                                              shift SS +277.9  TT +537.1  FF +647.8
                              hold WNS (ps)   SS +18.9  TT +13.5  FF +5.2 (both modes)
    ir           2 of 2       VDD 2.57% (18.0 mV), VSS 2.35% (16.5 mV), at the count bank SRAM of g_port[0]
    drc          3 of 3       0 judged markers in 114 of 570 windows (56,514 in rules that stock blocks break too);
                              no wire, via or pin of the database missing from the GDS
    routing      5 of 5       0 of 142,335 signal nets open, 0 shorts, 0 rule violations, nothing above M7
    electrical   13 of 13     worst slew 263.5 ps at FF (at most 320), worst load 16.82 fF
    clocks       10 of 10     clock slew 48.1 ps at TT (at most 60); port skew 22.0 ps at SS, 27.0 ps at FF (at most 58.8)
    figures   145,032 placed cells, utilisation 54.5%, die 54,440 um2, 945,505 um of wire, 120.9 mW

    worst setup, func SS   +21.7 ps   u_ingress/lane_packet[197] QN -> u_admit/g_stream[0].u_stream_gate/u_icg/ENA
    worst hold, FF         +5.2 ps    u_hold/g_queue[1].g_entry[2].queue_entry_q[26] QN -> u_hold/g_bank[1].u_header/u_macro/wd_in[12]

Setup at func SS is 3.7 ps above route-10's +18.0 ps and hold at FF 4.5 ps
above route-10's +0.7 ps; the ``setup_margin`` row is removed. The
longest checks were routing (3,209 s), mutants (3,113 s) and drc
(3,048 s). The run wrote its figures into the clone's ``runs/signoff.csv``,
which is committed from it.

Own checks and views of A0 on the final database
------------------------------------------------

The A0 line's own checks after its sign-off, from 00:57, with
``FLOW_NUM_CORES=8``:

.. code-block:: text

    route-check    [INFO FLW-0985] The router's check over 40 tiles of the final database marked 1398 places
                   (Metal Spacing 202, Lef58EolKeepOut 931, Lef58SpacingEndOfLine 97, Corner Spacing 126, Min Width 42).
                   1398 marks (69 repeated in tile overlaps and read once), 1398 artifacts, 0 counted
    bench          12 of 12 runs pass (the clock-gate check bound in); flush latency 7 cycles,
                   1.967 and 1.966 writes a cycle with 25% and 50% parked
    fourstate      FOURSTATE PASS (17,133 flops on clk and 10 on ref_clk)
    scan-shift     scan chains: 8 passed, 0 failed
    clock-targets  CLOCK TARGETS PASS: 6 sessions
                   func and shift, SS 254.3 / 287.4 / 315.3 ps (min / mean / max), interface skew 43.6 ps
                                   TT 190.4 / 217.6 / 248.1 ps, 42.6 ps; FF 155.7 / 181.4 / 214.1 ps, 43.2 ps
    final-check    0 failed: aspect 1.601, utilization 54.4%, SLVT 3.07%, spares 2.06%, worst 27.1 um to two flops

The router's check marked the same 1,398 places as on the first final
database, and the judge of commit 18ceb97 clears all of them, the two
zero-area keep-out boxes by the rule (3 and 2 line ends examined, no other
metal inside their keep-outs). The check passes, so C2 is closed and the
``route_check`` row is removed. The clock figures equal the first final
database's: the ECO changed no clock net.

A0's views were built separately in the same clone as soon as the final
database was written (``make -j2 views-a0``, 00:00 to 00:30, two sessions of
two threads at a time), and ``make views-check`` passed on them at 00:44
(22 func and 16 shift port slacks within 0.001 ps; 3 shift ports have no
path). The A0 line then finds the views up to date.

A1 on the first final database
------------------------------

Beside the new final stage, the A1 line ran on a copy of the first final
database (commit 6ed1737 in a clone of its own, ``make signoff-a1`` with
``A1_ODB`` naming the copy, 7 threads): 62 nets changed by the two
changes, three repair rounds (10, 7 and 0 new marks), the 4 marks found
again all cleared against the GDS, and A1's sign-off gave **SIGNOFF PASS**
(28 passed; ``frozen``: 0 cells added, removed, resized or moved, 66 nets
rerouted, V7 to V9 unchanged; setup +13.4 ps at func SS, hold +4.8 ps at FF). The line was
stopped before A1's own checks and views, since that database is no
longer the one signed off; A1's figures below are those on the new one.

A1 on the final database
------------------------

The A1 line of ``make signoff`` (7 threads) ran ``make a1`` on the final
database from 23:58. A1's synthesis of the patched RTL was kept from the
first A1 line (its inputs had not changed). The change session connected
the two changes from spares by connection only:

.. code-block:: text

    [INFO FLW-0980] A1 admission: 12 spare cells.      8 AO22x1, 2 INVx1, NAND2x1, NOR2x1; clusters 29, 42, 43; farthest 19.4 um
    [INFO FLW-0980] A1 sticky: 10 spare cells.         3 AO22x1, 3 NOR2x1, 2 NAND2x1, INVx1 and the flop spare_40_flop1
                                                       (SDFHx1); clusters 18 and 40; farthest 20.3 um
    [INFO FLW-0987] 62 nets changed and are routed again.
    Round 1: 153 violations in 9 boxes, 10 new (Corner Spacing 2, Lef58SpacingEndOfLine 2, Lef58EolKeepOut 6); 7 nets
    Round 2: 128 violations in 7 boxes,  4 new (Lef58SpacingEndOfLine 1, Lef58EolKeepOut 3); 1 net
    Round 3:  36 violations in 2 boxes,  0 new; 4 found again where the last round had them
    4 marks (0 repeated in tile overlaps and read once), 4 artifacts, 0 counted   (the 4 found again, against the GDS)

The final report and GDS were written at 00:59 (61 minutes; held routing
peaked at 6.6 GB). The slack of the changed paths at SS after extraction
(``make a1-slack``, A0 through the nets that A1 cuts, A1 through the nets
that replace them):

.. code-block:: text

    path                A0 (ps)   A1 (ps)
    credit registers    +395.7    +346.8
    credit path         +846.1    +346.8    (through the admission change to the fab_crd_return registers)
    status registers    +318.2    +318.3
    status path         +494.3    +403.9    (through the sticky change to bit 4 of the response entries)

The admission compare and the credit return stay in one cycle with
346.8 ps in hand at SS.

A1's sign-off (``signoff run signoff/meagre_wot_a1.toml -j 7 --record``,
01:03 to 02:03, beside A0's own checks and the A0 release run below):

.. code-block:: text

    SIGNOFF PASS meagre_wot_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

    frozen       12 of 12     ports, placement, base layers, clock tree, pins, pin order, outline, V7 to V9: 0 changes;
                              cells added 0, removed 0, resized 0, moved 0; nets rerouted 65
    rtl, equiv   6 and 6      the routed A1 netlist against the patched RTL and against its own synthesis
    slack        42 of 42     setup WNS (ps)  func SS +21.4  TT +294.5  FF +413.3; shift SS +275.8
                              hold WNS (ps)   SS +18.9  TT +13.6  FF +5.0
    ir           2 of 2       VDD 2.57% (18.0 mV), VSS 2.35%
    drc          3 of 3       0 judged markers in 114 of 570 windows
    routing      5 of 5       0 opens, shorts or rule violations
    clocks       10 of 10     clock slew 48.3 ps at TT; port skew 22.0 ps at SS
    figures   128,992 cells in A1's synthesized netlist, 145,032 placed cells, 946,649 um of wire, 120.9 mW

    worst setup, func SS   +21.4 ps   u_ingress/lane_packet[197] -> u_admit/g_stream[0].u_stream_gate/u_icg/ENA (as in A0)
    worst hold, FF         +5.0 ps    u_hold/g_queue[1].g_entry[2].queue_entry_q[26] -> u_hold/g_bank[1].u_header/u_macro/wd_in[12]

``make a1`` reports 62 nets changed by the two changes; the frozen check
counts 65 rerouted nets against A0. The repair rounds routed 8 nets again,
and the three beyond the 62 are taken to be neighbours among them; the
nets were not compared one by one. The longest checks were mutants (3,545 s), drc
(3,478 s) and routing (3,252 s).

Release runs
------------

With ``signoff/pending`` empty (commit 0e0685f), each configuration's
``signoff run --release`` started once its sign-off run's figures were
committed. Both ran in the repository itself,
with its ``build/`` linked to the clone's build folder, since the clone has
no lock folder beside it:

.. code-block:: text

    A0, commit 0e0685f, -j 6, 01:14 to 02:21:
    SIGNOFF PASS meagre_wot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        lock 2 of 2, record 28 of 28 (the figures within 2% of runs/signoff.csv)

    A1, commit bfb88c7, -j 8, 02:04 to 02:59 (a6afbdc, documents only, was committed during it):
    SIGNOFF PASS meagre_wot_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
        lock, frozen and record pass

The commits between 0e0685f and bfb88c7 add A1's rows to
``runs/signoff.csv`` and change documents and this record only; the
commits after bfb88c7 change documents and this record only. Release 1.0
is declared on that basis in the README.

Stage times and memory
----------------------

================ ============ ========= =========================================
stage            elapsed      peak      result
================ ============ ========= =========================================
synthesis        6:46         0.6 GB    130,072 cells
floorplan        3:04         1.4 GB    core 289.602 x 180.900 um, die 54,440 um2
global place     25:44        2.5 GB    50.3%, 53.4% projected
resize, detail   16:42        1.6 GB    setup WNS 0 ps with ideal clocks
clock tree       44:37        2.9 GB    setup +19.7 ps, hold +2.4 ps (estimates)
global route     39:55        4.7 GB    no overflow; setup +17.3 ps, hold +10.0 ps
detailed route   3:46:56      48.8 GB   0 violations after 7 iterations
fill             0:27         1.4 GB
ECO and tail     about 1:35   not read  first final stage: setup +13.3 ps, hold +5.2 ps (flow's extraction); 7 rounds
final report     about 0:11   not read  report, images and GDS
A0 sign-off      50:00        -         first final database: SIGNOFF PASS (-j 8, beside the A1 line)
fill, ECO, tail  1:44         10.7 GB   second final stage: setup +21.7 ps, hold +5.2 ps; 7 rounds in one start
final report     0:12         not read  report, images and GDS (to 23:57)
A0 sign-off      1:00:00      -         SIGNOFF PASS (-j 8), 23:57 to 00:57
A0 own checks    0:47         -         all pass, 00:57 to 01:44 (route-check 15 min), with views-check
make a1          1:01         6.6 GB    62 nets, 3 rounds, 23:58 to 00:59
A1 sign-off      1:00         -         SIGNOFF PASS (-j 7), 01:03 to 02:03
A1 own checks    0:16         -         all pass, to 02:19
A0 views         0:30         -         make -j2 views-a0, 00:00 to 00:30
A1 views         0:27         -         make -j2 views-a1, 01:03 to 01:30
================ ============ ========= =========================================

The ECO's time is summed over its three starts (18:18 to 19:30 and 19:31
to about 19:43 in the clone's logs, the second stopped by hand, then
rounds 6 and 7 from about 19:45); the peaks of the ECO and the final
report were not read.
