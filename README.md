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

![Routed layout](runs/route-10/layout.png)

The picture is the routed design of run `route-10` (see `runs/`), drawn with
the supply nets hidden: eight write logs and eight count banks in mirrored
pairs in the south half, the two hold-buffer banks at the north edge, the
fabric pins on the north edge and the port pins on the south edge.

## Status

The design at this commit is **not signed off**. The RTL changed after the
freeze (commit 9fe0865, the release engine, for the failing parking run) and
the flow changed (the core sized for 53% after the tree and repair, M8 at
10.8 um, leaf twins and scan-input hold buffers in the tree stage, clock nets
on M4 to M7, a 35% slew margin after global routing, the router's whole-die
check judged against the GDS). No database of this RTL and flow has been
routed yet. The closing run, route-12 (`runs/route-12.rst`), is
`make signoff` in a fresh clone with an empty build folder, started at
9fe0865 with commit 2c58923 pulled before its tree stage. It reached global
routing without overflow, at +17.3 ps setup and +10.0 ps hold by the
router's estimates, and 54.1% after the tree. Its detailed routing was
stopped in the second iteration (the first took 46 minutes on 12 threads,
as on route-6), so detailed routing, the ECO stage, the whole-die router
check, both sign-offs and the own checks are still to run from the saved
global-route database.

The last signed-off database is route-10: SIGNOFF PASS, a whole
`signoff run signoff/meagre_wot.toml` at commit 94e27bc on the frozen RTL
(7819c81), built from route-6 by `make route-eco` in a copy of route-6's flow
folder. The table below gives route-10's figures. They describe that earlier
design, not this commit's.

Closed at this commit:

- The locked limits: 216,000 cells (planned size 108,000, in the
  specification) and the die-area goal of 52,400 to 56,500 um2.
- The hold release rate: two writes a cycle are sustained with 25% and 50%
  parked, OCCUPANCY at most 50 and 89 over 20,000-cycle windows, and the
  parking run fails below the rate (`runs/parking.rst`).
- Mutants: sign-off catches 30 of 30 and 18 of 20 in control logic
  (`runs/bench.rst`, bench-3). The two survivors, stream 1's clock enable
  held open and the lost reset of `tick_seen_q`, are caught by tests of our
  own that sign-off cannot run (a gate check bound into the clock gates in
  `make bench`, and `make fourstate`), which CI and `make signoff` run
  (bench-4).
- The floorplan: on the frozen RTL (trial-11, `runs/trial-11.rst`) the core
  is 288.738 x 180.360 um, the die 54,122 um2, and the placed design projects
  to 53.2%. Global routing has no overflow, and setup and hold are at
  +20.2 and +10.0 ps with its estimates. The closing run's core is
  289.602 x 180.900 um (die 54,440 um2), projected at 53.4%.
- Static drop judged before routing (`make ir-placed`): the worst VDD drop
  falls from 131 to 102 mV with M8 at 10.8 um, at the tool's vectorless power.
- Hand-off views of A0 and A1 with an integration SDC per mode and the spare
  maps (`make views`, `make views-check`), built on route-10.
- The router's whole-die check with its marks judged against the GDS
  (`make route-check`): on route-10, 1,401 of 1,404 marks are places where
  the checker does not merge a net's wire with its own via enclosures, and 3
  two-net M2 line ends facing each other remain counted.
- CI in two phases side by side (`ci.mk`).
- A1 as a make target on A0's final database (`make a1`), its sign-off
  configuration (`signoff/meagre_wot_a1.toml`), the A1 behaviour in the
  specification and a bench patch that keeps A0's twelve runs.

Open:

- No routed database of the present RTL and flow, and `make signoff` has not
  finished as one target from a clean checkout.
- Utilization (`signoff/pending`): route-10 reached 57.5%. The new core is to
  be judged on the closing run's final database.
- Clock insertion and skew after extraction: route-12's tree reads 348.0 ps
  and 49.4 ps at SS with placement estimates, which on route-6's relation
  between estimate and extraction comes to about 318 and 55 ps (margins of 32
  and 25 ps, against route-10's 20.2 and 2.3 ps). Only the extracted figures
  decide.
- A1: `make a1` was run on route-10 (12 and 9 spare gates plus a spare flop,
  nothing added, moved or resized, frozen passes with the grid layers held,
  credit path +603.6 ps at SS), but its whole sign-off did not finish and A1
  has to be built on route-12's final database (`runs/a1.rst`). Release 1.0
  is not declared.
- CI takes 28:59 in a fresh clone on a quiet machine (ci-3, against 43:32
  serially; the aim is 20), bounded by synthesis and the timing-driven
  rounds of global placement.

**RTL freeze:** the RTL was frozen at commit 7819c81. One change has come
since: 9fe0865, in `wot_hold`, for the failing parking run that
`signoff/pending` listed as `hold_release_rate`.

Route-10's figures, on the frozen RTL:

| target (the specification's) | measured | run |
|---|---|---|
| main clock 850 MHz at SS, 0.63 V, 100 C | setup WNS +18.0 ps at func SS; TT +306.3, FF +377.1 (an output); shift +319.0 at SS, +542.4 at TT, +644.1 at FF | route-10, sign-off slack check |
| hold at FF, uncertainty 35 ps setup and 8 ps hold | hold +0.7 ps at FF, +7.6 at TT, +9.7 at SS, in both modes (route-6 before the ECO: -0.3 ps at FF on one scan input) | route-10, sign-off slack check |
| insertion at most 350 ps, port-register skew at most 80 ps | 329.8 ps max (mean 280.8) and 77.7 ps at SS; TT 258.9 / 71.0, FF 223.3 / 68.3, extracted, the same in shift; sign-off's port skew 46.6 ps at SS | route-10 (`scripts/clock_targets.sh`) |
| fabric I/O 530 ps, port I/O 470 ps | in the SDC from the mean clock arrival; sign-off's sdc, constrained and exceptions pass | route-10, sign-off |
| utilization 53% with spares, aspect 1.6 | 53% and 1.601 at the floorplan, 57.5% placed after the tree and repair (sign-off counts 57.7%): missed; every other floorplan item passes | route-10 (`scripts/check_floorplan.py`) |
| fabric north, ports south in order, reference clock and power failure west | held by the floorplan check | route-10, CI |
| signal routing M1 to M7 | global route without overflow; detailed routing to zero router violations in 2 h 57 min on 14 threads (route-6); after the ECO and its repair rounds sign-off's routing, lvs and drc (105 of 522 windows, 0 judged markers) pass | route-6, route-10 |
| clock slew at most 60 ps at TT (the specification's limits) | 41.2 ps at TT (55.1 ps on route-6 before the ECO's clock twin) | route-10, sign-off clocks check |
| static IR drop at most 3% a rail | VDD 2.51% (17.5 mV), VSS 2.35%, at 120.3 mW, with the ECO's half-pitch M8 straps (route-6: VDD 3.018%) | route-10, sign-off ir check |
| SLVT at most 28% of cells | 2.93% (3,937 of 134,228) | route-10 |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.17%, worst 26.9 um | route-10 |
| full scan, eight chains | eight chains of 2,144 to 2,153 cells, chain 7 through ref_clk behind two lockup latches; the shift simulation passes on the final netlist | route-10 (`scripts/scan_shift.sh`) |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s | route-10, sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | route-10, sign-off bench |
| about 108,000 cells (size check's count), at most 216,000 | 128,641 in the synthesized netlist at 24 streams (107,711 without buffers and ties, sign-off's size count), 135,900 placed and routed | route-10 |
| A1 changes under 30 gates, metal only | sticky flag 9 gates and a spare flop, status path 408.7 ps at SS, proven; admission 12 gates, credit path 614.9 ps at SS, proven (placement parasitics) | route-10 (`eco/a1_trial.sh`) |
| die area 52,400 to 56,500 um2 | core 277.290 x 173.340 um, die 281.610 x 177.660 um (50,031 um2): below the goal | route-6 |

route-6 was built with the flow's own stage targets in a flow folder of its
own at 158ba6f (routing settings unchanged since 7819c81); route-10 is
route-6's routed database through `make route-eco` in a copy of that
folder (resumed once after its first held session, see `runs/route.rst`),
and the sign-off run and own checks were run on it with `-D flow=<folder>`
and the scripts' own options, so `make signoff` has not run as one target.
The present `make final` runs that ECO only for what extraction of the
routed database shows, then the router's whole-die check.

Open items are listed, with their figures, in `signoff/pending`.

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
| `make route-eco` | the ECO on the routed database, which `make final` runs: extraction in a session that keeps no database (`flow/scripts/route_eco_extract.tcl`), the change (`route_eco.tcl`: scan-input buffers, tie split, clock-leaf twins, design, setup and hold repair, legalization, global routing of the changed nets and of the nets whose M1/M2 wiring lies over a changed cell), which keeps the database unchanged when extraction shows nothing to repair; otherwise detailed routing of the changed nets alone with every other net held as STRIPE special boxes (`route_eco_held.tcl`), the copy of their wires into the changed database (`route_eco_splice.tcl`) and `route-eco-tail`, the router's check around the nets just routed with repair rounds (`route_eco_check.tcl`, `route_eco_repair.tcl`, at most `ECO_REPAIR_ROUNDS`, default 8; `ECO_FIRST_ROUND` resumes a stopped tail at that round's check); then `route-eco-finish`: the final report and GDS. `ECO_STEPS` picks the changes |
| `make route-check` | the router's check over the whole final database in tiles (`flow/scripts/route_check_full.tcl`), each mark judged against the GDS by `scripts/route_marks.py`; fails on any mark the drawn metal does not clear. `make signoff` runs it as the first own check of A0 |
| `make ir-placed` | the tool's static drop analysis on the placed database, to judge the grid before routing |
| `make route-more` | continues detailed routing on `5_2_route.odb` (`ROUTE_MORE_END_ITERATION`, default 20), with a snapshot after each iteration; never run by the stages above. On route-3 it stopped with DRT-1231 (`runs/route.rst`) |
| `make signoff` | A0 to its final database, then two lines side by side (8 and 7 cores): the whole `signoff` run on A0, every own check below (the router's whole-die check first), A0's views and their check; and A1 (`make a1`), its own sign-off (`signoff/meagre_wot_a1.toml`), its own checks and A1's views; each line's log is in `build/signoff-lines`; fails if any part fails |
| `make a1` | the A1 stepping on A0's final database (`A1_ODB`): the patched RTL copy and its synthesis, both changes from spares by connection only (`eco/a1_change.tcl`), the changed nets routed with every other wire held and the router's check with repair rounds, then the final report and GDS in `build/a1`; `a1-slack`, `a1-scan-shift`, `a1-fourstate` and `a1-clock-targets` check it |
| `make scan-shift` | traces the eight scan chains of the final netlist and flushes a random pattern through them in Verilator |
| `make clock-targets` | insertion delay and interface-register skew at SS, TT and FF in both modes, one session a corner |
| `make final-check` | the floorplan, pin, scan, spare and SLVT check on the final database |
| `make a1-trial` | both A1 changes from spares on the final database: gate count, slack at SS and a proof of the changed cones |
| `make views` | GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF (one session a corner), an integration SDC of each mode with port delays as numbers, and the spare map, for A0 in `build/views/a0` and A1 in `build/views/a1` (built on route-10) |
| `make views-check` | reads the A0 integration SDCs into OpenSTA and compares port slacks with the project's constraints |
| `make picture-final` | the layout picture of the routed design, drawn by OpenROAD with the supply nets hidden |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`,
which calls `make ci`.
