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

**A0: SIGNOFF PASS. A1: SIGNOFF PASS.** Both on route-12, the closing run
(`runs/route-12.rst`): `make signoff` in a fresh clone with an empty build
folder and an empty HOME, started at 9fe0865. A0's final database was
built at commit 18ceb97 and A1 on it by `make a1`; both sign-off runs wrote
their figures into `runs/signoff.csv` (`--record`), committed at bfb88c7.
A0: 27 checks pass; A1: 28 pass, `frozen` included. In the clone, which has
no lock folder beside it, `lock` had nothing to judge; the release runs
below, in the repository, pass it. Every own check of both lines passes.

The run was stopped and resumed at detailed routing and twice in its first
ECO tail, and its final stage was rebuilt once more after commit 11811b2
raised the ECO's setup repair margin from 5 to 20 ps; the second tail ran
through in one start. It is not one uninterrupted `make signoff`.

**Release 1.0 is declared at this commit** (tag `v1.0`). `signoff/pending`
is empty, and `signoff run --release` passes on both configurations: A0 at
commit 0e0685f (29 checks pass, `lock` and `record` among them) and A1 at
commit bfb88c7 (30 pass, `lock`, `frozen` and `record` among them). The
commits since 0e0685f add A1's recorded figures and change documents and
run records only (`runs/route-12.rst`, section "Release runs").

Figures of route-12's final databases alone (sign-off's runs unless a row
names an own script):

| target (the specification's) | A0 | A1 | run |
|---|---|---|---|
| main clock 850 MHz at SS, 0.63 V, 100 C | setup WNS +21.7 ps at func SS (`u_ingress` lane_packet[197] to the enable of stream 0's clock gate in `u_admit`); TT +294.5, FF +413.2; shift +277.9 at SS, +537.1 at TT, +647.8 at FF | +21.4 ps at func SS (the same path); TT +294.5, FF +413.3; shift SS +275.8 | sign-off slack |
| hold at FF, uncertainty 35 ps setup and 8 ps hold | +5.2 ps at FF (a hold-buffer queue register to the header SRAM's wd_in[12]), +13.5 at TT, +18.9 at SS, both modes | +5.0 at FF (the same path), +13.6 at TT, +18.9 at SS | sign-off slack |
| insertion at most 350 ps, port-register skew at most 80 ps | 315.3 ps max (mean 287.4) and 43.6 ps interface skew at SS; TT 248.1 / 42.6, FF 214.1 / 43.2, extracted, both modes; sign-off's port skew 22.0 ps at SS | the same insertion and skew at every corner (`make a1-clock-targets`); sign-off's port skew 22.0 ps at SS | `scripts/clock_targets.sh`, sign-off clocks |
| fabric I/O 530 ps, port I/O 470 ps | in the SDC from the mean clock arrival; sign-off's sdc, constrained and exceptions pass; the integration SDCs match the project's constraints through 22 func and 16 shift port slacks within 0.001 ps | sdc, constrained and exceptions pass | sign-off; `make views-check` |
| admission compare and credit return in one cycle | credit path +846.1 ps at SS (status path +494.3) | credit path through the change +346.8 ps at SS (status path +403.9) | `make a1-slack`, extracted |
| utilization 53% +- 2 with spares, aspect 1.6 | 54.4% and aspect 1.601 (sign-off counts 54.5%) | unchanged (frozen) | `scripts/check_floorplan.py`, sign-off |
| die area 52,400 to 56,500 um2 | core 289.602 x 180.900 um, die 293.922 x 185.220 um (54,440 um2) | the same | sign-off goals |
| fabric north, ports south in order, reference clock and power failure west | held by the floorplan check; pins by edge in `doc/integration.rst` | the same pins (frozen) | `make final-check` |
| signal routing M1 to M7 | detailed routing to zero violations in 3 h 34 min on 12 threads; sign-off's routing (0 opens, shorts, rule violations, nothing above M7), lvs and drc (114 of 570 windows, 0 judged) pass; the router's whole-die check: 1,398 marks, all cleared against the GDS | 65 nets rerouted, M1 to M7; routing, lvs and drc pass | sign-off; `make route-check` |
| clock slew at most 60 ps at TT | 48.1 ps | 48.3 ps | sign-off clocks |
| static IR drop at most 3% a rail | VDD 2.57% (18.0 mV), VSS 2.35%, at 120.9 mW | the same | sign-off ir |
| SLVT at most 28% of cells | 3.07% (4,408 of 143,360) | unchanged | `scripts/check_floorplan.py` |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.06%, worst 27.1 um; 3,696 spares in 44 clusters, all free | 22 used (12 admission, 10 sticky flag), 3,674 free | `scripts/check_floorplan.py`, spare maps |
| full scan, eight chains | 8 chains shifted in the final netlist, every scan flop stitched | 8 chains shifted | `make scan-shift`, `make a1-scan-shift` |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s; 1.967 and 1.966 writes a cycle with 25% and 50% parked | the same | sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | 7 cycles | sign-off bench |
| about 108,000 cells (size check's count), at most 216,000 | 130,072 synthesized (109,142 by the size count), 145,032 placed | 128,992 synthesized from the patched RTL (108,294), 145,032 placed | sign-off size, placement |
| A1 changes under 30 gates, metal only | - | admission 12 spare cells, sticky flag 9 gates and a spare flop; frozen: 0 cells added, removed, resized or moved | `make a1`, sign-off frozen |

Closed at this commit:

- The locked limits: 216,000 cells (planned size 108,000, in the
  specification) and the die-area goal of 52,400 to 56,500 um2.
- The hold release rate (`runs/parking.rst`), and on route-12's sign-off
  benches.
- The outline: inside 53 +- 2 on the routed design, die inside the goal.
- Setup margin: +21.7 ps at func SS against route-10's +18.0 ps, after the
  ECO repairs setup to 20 ps after extraction (commit 11811b2; with 5 ps
  it closed at +13.3 ps).
- Hold at FF: +5.2 ps against route-10's +0.7 ps. Clock insertion and
  interface skew after extraction: margins of 34.7 and 36.4 ps at SS,
  against route-10's 20.2 and 2.3 ps.
- The router's whole-die check on the final database passes: 1,398 marks,
  all cleared against the GDS. The two zero-area end-of-line keep-out boxes
  that the first final database's check counted are judged by the rule
  since commit 18ceb97 (no other metal inside the keep-out of any line end
  near them); the judge's own test counts the same metal with a wire moved
  into the keep-out, and CI runs it.
- Mutants: sign-off catches 30 of 30 and 18 of 20 in control logic; the two
  survivors are caught by our own tests (`make bench`'s gate check and
  `make fourstate`), which CI and `make signoff` run (bench-4).
- The fixes of route-6's ECO moved ahead of detailed routing; the ECO on
  the routed database repaired 16 setup endpoints to the 20 ps margin,
  8 slews and 5 hold endpoints.
- A1: both changes from spares on A0's final database, metal and via only,
  signed off with `[frozen]`; its own checks (slack, scan shift, four-state,
  clock targets) pass.
- The views of both revisions (`make views`), the integration SDC check on
  A0's, and `doc/integration.rst` with route-12's figures, including the
  measured A0 to A1 differences.
- CI in two phases side by side (`ci.mk`).

Open:

- `make signoff` has not run uninterrupted from a clean checkout; its stages
  take about 10 hours, longer than the machine is held at a time.
- CI took 32:41 at the last landing (1961 s; ci-3 took 28:59 on a quiet
  machine); the aim is 20 minutes, bounded by synthesis and the
  timing-driven rounds of global placement.
- The SRAM figures rest on typical-only Liberty models
  (`doc/integration.rst`, section "Figures on typical SRAM models").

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
