# Meagre-WOT

Meagre-WOT is the CXL.mem persistent-write ordering and global-observation
tracker for one cluster of eight CXL x8 ports. The fabric sends write headers,
flush requests and configuration packets on two lanes. Each write is steered by
address to one of eight port units, which send CXL.mem M2S RwD headers and take
S2M NDR completions under credits. Writes are counted per port, stream and
epoch in eight two-port count banks, each write is logged in its port's
write log, and a flush is answered once its epoch and every older epoch of its
stream have drained on all ports. Packets that must wait are parked in a
512-entry hold buffer shared by four credit classes under nested thresholds.
The block is one flat level, `meagre_wot`, with 20 SRAM macros, built for
ASAP7 at 850 MHz with spare cells for a metal-only A1 stepping.

![Routed layout](runs/route-12/layout.png)

The picture is the routed design of run `route-12` (`runs/route-12.rst`),
drawn with the supply nets hidden: eight write logs in the south half with
the count banks between them, the two hold-buffer banks at the north edge,
the fabric pins on the north edge and the port pins on the south edge.

## Status

**A0: SIGNOFF PASS** on route-12's final database, built at commit 18ceb97
(27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record
have nothing to judge in the clone, which has no lock folder beside it;
`signoff lock` passes in the repository). Route-12 is `make signoff` in a
fresh clone with an empty build folder and an empty HOME, started at
9fe0865; it was stopped and resumed at detailed routing and twice in its
first ECO tail, and its final stage was rebuilt once more after commit
11811b2 raised the ECO's setup repair margin from 5 to 20 ps
(`runs/route-12.rst` lists every start, pull and stop). It is not one
uninterrupted `make signoff`.

**The design is not signed off as a whole and not released.** A1's line
(`make a1` on this final database, A1's sign-off, checks and views) and
A0's own checks were still running when this commit was made, and their
results are not in this README. Open items are in `signoff/pending` and
below.

Figures of route-12's final database alone (sign-off's A0 run unless a row
names an own script):

| target (the specification's) | measured | run |
|---|---|---|
| main clock 850 MHz at SS, 0.63 V, 100 C | setup WNS +21.7 ps at func SS (`u_ingress` lane_packet[197] to the enable of stream 0's clock gate in `u_admit`); TT +294.5, FF +413.2; shift +277.9 at SS, +537.1 at TT, +647.8 at FF | route-12, sign-off slack |
| hold at FF, uncertainty 35 ps setup and 8 ps hold | hold +5.2 ps at FF (a hold-buffer queue register to the header SRAM's wd_in[12]), +13.5 at TT, +18.9 at SS, in both modes | route-12, sign-off slack |
| insertion at most 350 ps, port-register skew at most 80 ps | mean arrival 287.4 ps at SS; sign-off's port skew 22.0 ps at SS, 24.8 at TT, 27.0 at FF; `scripts/clock_targets.sh` on the first final database (no clock net changed since): 315.3 ps max and 43.6 ps interface skew at SS, TT 248.1 / 42.6, FF 214.1 / 43.2 | route-12, sign-off clocks |
| fabric I/O 530 ps, port I/O 470 ps | in the SDC from the mean clock arrival; sign-off's sdc, constrained and exceptions pass; the integration SDCs match the project's constraints through 22 func and 16 shift port slacks within 0.001 ps | route-12, sign-off; `make views-check` |
| utilization 53% +- 2 with spares, aspect 1.6 | sign-off counts 54.5%; 54.4% and aspect 1.601 by `scripts/check_floorplan.py` on the first final database | route-12 |
| die area 52,400 to 56,500 um2 | core 289.602 x 180.900 um, die 293.922 x 185.220 um (54,440 um2) | route-12, sign-off goals |
| fabric north, ports south in order, reference clock and power failure west | held by the floorplan check; pins by edge in `doc/integration.rst` | route-12 |
| signal routing M1 to M7 | global route without overflow; detailed routing to zero violations in 3 h 34 min on 12 threads; sign-off's routing (0 opens, shorts or rule violations, nothing above M7), lvs and drc (114 of 570 windows, 0 judged markers) pass | route-12 |
| clock slew at most 60 ps at TT | 48.1 ps at TT | route-12, sign-off clocks |
| static IR drop at most 3% a rail | VDD 2.57% (18.0 mV), VSS 2.35%, at 120.9 mW | route-12, sign-off ir |
| SLVT at most 28% of cells | 3.07% (4,408 of 143,360) on the first final database | route-12 (`scripts/check_floorplan.py`) |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.06%, worst 27.1 um on the first final database; 3,696 spares in 44 clusters, all free in A0's spare map | route-12 (`scripts/check_floorplan.py`, `make views`) |
| full scan, eight chains | 17,207 scan flops, every one stitched, 8 of 8 scan inputs driving a chain (floorplan check) | route-12 |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s; 1.967 and 1.966 writes a cycle with 25% and 50% parked | route-12, sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | route-12, sign-off bench |
| about 108,000 cells (size check's count), at most 216,000 | 130,072 in the synthesized netlist (109,142 by sign-off's size count), 145,032 placed and routed | route-12, sign-off size and placement |
| A1 changes under 30 gates, metal only | on route-12's first final database: A1 SIGNOFF PASS with `[frozen]` (0 cells added, removed, resized or moved; 66 nets rerouted); on the final database: running | route-12 |

Closed at this commit:

- The locked limits: 216,000 cells (planned size 108,000, in the
  specification) and the die-area goal of 52,400 to 56,500 um2.
- The hold release rate (`runs/parking.rst`), and on route-12's sign-off
  bench.
- The outline: inside 53 +- 2 on the routed design, die inside the goal.
- Setup margin: +21.7 ps at func SS against route-10's +18.0 ps, after the
  ECO repairs setup to 20 ps after extraction (commit 11811b2; with 5 ps
  it closed at +13.3 ps). The `setup_margin` row is removed.
- Hold at FF: +5.2 ps against route-10's +0.7 ps. Clock insertion and
  interface skew after extraction: margins of 34.7 and 36.4 ps at SS,
  against route-10's 20.2 and 2.3 ps.
- Mutants: sign-off catches 30 of 30 and 18 of 20 in control logic. The two
  survivors, stream 1's clock enable held open and the lost reset of
  `tick_seen_q`, are caught by tests of our own that sign-off cannot run (a
  gate check bound into the clock gates in `make bench`, and `make
  fourstate`), which CI and `make signoff` run (bench-4).
- The fixes of route-6's ECO moved ahead of detailed routing (M8 at 10.8 um,
  scan-input hold buffers and leaf twins in the tree stage, the 35% slew
  margin, clock nets on M4 to M7); the ECO on the routed database repaired
  16 setup endpoints to the 20 ps margin, 8 slews and 5 hold endpoints.
- The router's whole-die check (`make route-check`) on the final database
  passes: 1,398 marks, all cleared against the GDS. The two that the
  first final database's check counted, zero-area end-of-line keep-out
  boxes between wires on neighbouring M2 tracks, are judged by the rule
  since commit 18ceb97 (no other metal inside the keep-out of any line end
  near them), and the judge's own test counts the same metal with a wire
  moved into the keep-out. The `route_check` row is removed, and
  `signoff/pending` is empty.
- A0's views on route-12's final database (`make views-a0`, and `make
  views-check` passing), with `doc/integration.rst` taking its figures
  from them.
- CI in two phases side by side (`ci.mk`).

Open:

- A1 on the final database (`make a1`, A1's sign-off with `[frozen]`, its
  own checks and views): running at this commit, no verdict.
- Release 1.0 is not declared, and `signoff run --release` has not run.
- `make signoff` has not run uninterrupted from a clean checkout; its stages
  take about 10 hours, longer than the machine is held at a time.
- CI took 32:41 at the last landing (1961 s; ci-3 took 28:59 on a quiet
  machine); the aim is 20 minutes, bounded by synthesis and the
  timing-driven rounds of global placement.

**RTL freeze:** the RTL was frozen at commit 7819c81. One change has come
since: 9fe0865, in `wot_hold`, for the failing parking run.

The previous signed-off database, route-10 (SIGNOFF PASS on the frozen RTL,
built by hand from route-6's folder), is recorded in `runs/route.rst`; its
figures are not this design's.

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (the plan, with
sizes, margins, floorplan and clocking), `interface.rst` (ports, packets,
registers and every case where requests meet), `microarchitecture.rst`,
unit notes (`core.rst`, `port.rst`, `merge_cfg.rst`), `floorplan.rst`,
`models.rst` (the Murphi models), `integration.rst` and `design_review.rst`.
Run records are in `runs/`.

## Tools

The project needs the installed tools of its machine and nothing else:
OpenROAD-flow-scripts in `$FLOW_HOME` (OpenROAD, Yosys with the slang front
end), Verilator, Icarus Verilog, the ASAP7 platform of the flow, the
`signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
and, outside CI, `rumur` (Debian package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, in two phases that each use the 15 cores: `signoff run --only lock,design,bench,coverage,mutants` followed by `make bench` and `make fourstate`, beside the flow through global placement, then `signoff run --early` on the placed database beside the floorplan and scan check (utilization projected for the tree and repair); each part's log is in `build/ci` |
| `make bench` | the twelve testbench runs with Verilator, with the clock-gate check bound into the design (`tb/meagre_wot_assert.sv`), which sign-off's bench leaves out |
| `make fourstate` | the four-state reset simulation with Icarus: every register known after the first edge of its clock under reset |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `place-detail`, `cts`, `groute`, `route`, `final` | the flow stages, each saving its database under `build/flow`; a stage reruns when the content of its inputs changes; `final` is `make route-eco` and streams the GDS too |
| `make route-eco` | the ECO on the routed database, which `make final` runs: extraction in a session that keeps no database (`flow/scripts/route_eco_extract.tcl`), the change (`route_eco.tcl`: scan-input buffers, tie split, clock-leaf twins, design, setup and hold repair, legalization, global routing of the changed nets and of the nets whose M1/M2 wiring lies over a changed cell), which keeps the database unchanged when extraction shows nothing to repair; otherwise detailed routing of the changed nets alone with every other net held as STRIPE special boxes (`route_eco_held.tcl`), the copy of their wires into the changed database (`route_eco_splice.tcl`) and `route-eco-tail`, the router's check around the nets just routed with repair rounds (`route_eco_check.tcl`, `route_eco_repair.tcl`, at most `ECO_REPAIR_ROUNDS`, default 8; `ECO_FIRST_ROUND` resumes a stopped tail at that round's check); then `route-eco-finish`: the final report and GDS. `ECO_STEPS` picks the changes; setup is repaired to `ECO_SETUP_MARGIN_PS` (20) and hold to `ECO_HOLD_MARGIN_PS` (5) |
| `make route-check` | the router's check over the whole final database in tiles (`flow/scripts/route_check_full.tcl`), each mark judged against the GDS by `scripts/route_marks.py`; fails on any mark the drawn metal does not clear. `make signoff` runs it as the first own check of A0 |
| `make route-marks-test` | the judge's own test (`scripts/route_marks_test.py`, in CI): route-12's metal at a zero-area keep-out mark must clear it, the same metal with a wire moved into the keep-out must count it, a missing report must stop it |
| `make ir-placed` | the tool's static drop analysis on the placed database, to judge the grid before routing |
| `make route-more` | continues detailed routing on `5_2_route.odb` (`ROUTE_MORE_END_ITERATION`, default 20), with a snapshot after each iteration; never run by the stages above. On route-3 it stopped with DRT-1231 (`runs/route.rst`) |
| `make signoff` | A0 to its final database, then two lines side by side (8 and 7 cores): the whole `signoff` run on A0, every own check below (the router's whole-die check first), A0's views and their check; and A1 (`make a1`), its own sign-off (`signoff/meagre_wot_a1.toml`), its own checks and A1's views; each line's log is in `build/signoff-lines`; fails if any part fails |
| `make a1` | the A1 stepping on A0's final database (`A1_ODB`): the patched RTL copy and its synthesis, both changes from spares by connection only (`eco/a1_change.tcl`), the changed nets routed with every other wire held and the router's check with repair rounds, then the final report and GDS in `build/a1`; `a1-slack`, `a1-scan-shift`, `a1-fourstate` and `a1-clock-targets` check it |
| `make scan-shift` | traces the eight scan chains of the final netlist and flushes a random pattern through them in Verilator |
| `make clock-targets` | insertion delay and interface-register skew at SS, TT and FF in both modes, one session a corner |
| `make final-check` | the floorplan, pin, scan, spare and SLVT check on the final database |
| `make a1-trial` | both A1 changes from spares on the final database: gate count, slack at SS and a proof of the changed cones |
| `make views` | GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF (one session a corner), an integration SDC of each mode with port delays as numbers, and the spare map, for A0 in `build/views/a0` and A1 in `build/views/a1` |
| `make views-check` | reads the A0 integration SDCs into OpenSTA and compares port slacks with the project's constraints |
| `make picture-final` | the layout picture of the routed design, drawn by OpenROAD with the supply nets hidden |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`,
which calls `make ci`.
