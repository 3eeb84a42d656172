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

![Routed layout](runs/route-5/layout.png)

The picture is the routed design of run `route-5` (see `runs/`), drawn with
the supply nets hidden: eight write logs and eight count banks in mirrored
pairs in the south half, the two hold-buffer banks at the north edge, the
fabric pins on the north edge and the port pins on the south edge.

## Status

The design is **not signed off**. The last whole `signoff` run on a routed
database (route-3, at commit e21897a) ended in SIGNOFF FAIL
(`runs/signoff.rst`); its figures stand in the table below where no later
run gives one. Since then:

- The RTL keeps one register for every pair that synthesis merged (design
  review L14 and L16). Sign-off's `rtl` check, which failed on route-3,
  passes on route-6's placement; `gatesim`, `equiv`, `structure` and
  `crossings` pass on route-6's global route (`runs/route.rst`).
- route-5 routed route-4's global route with the router's own iterations to
  zero violations (3 h 50 min on 12 threads, 44.8 GB). The new ECO stage
  (`flow/scripts/route_eco.tcl`) repaired it after extraction (scan-input
  buffers, tie nets split, clock-leaf twins, slew, setup to +5.8 ps and hold
  to +5.0 ps on 729 nets), but its incremental detailed routing went over
  the whole design at the pace of a full route and was stopped; route-5's
  final database is the routed one without the ECO. On it, sign-off's lvs
  and drc (in its sampled windows) pass, setup misses by 15.8 ps at SS,
  and clock slew reaches 138.8 ps at TT under six leaves of `g_port[4]`.
  route-5 predates L16 and the spare ties of L17, so it is a trial of the
  flow and not a sign-off candidate.
- route-6, a new pass from synthesis with all of these changes, has reached
  global routing without overflow (setup +20.1 ps, hold +5.1 ps). Its
  detailed routing, the final report and a whole sign-off run are next; at
  route-5's pace they take about five and a half hours on this machine. An
  ECO that holds the untouched wiring fixed, so that only changed nets are
  routed, is still to be written.
- Four of the six mutants that survived route-3's run are now caught by new
  bench checks; the two left change no port after any reset the interface
  allows (`signoff/pending`).

What is open: route-6's detailed route and the whole sign-off run on it,
an ECO router that holds the untouched wiring, the clock slew under the
`g_port[4]` leaves, utilization (57.5% after the tree and repair against
53 +- 2), the hold release rate, the locked cell limit, and the other rows of
`signoff/pending`.

**RTL freeze:** the RTL is frozen at commit 7819c81, the L16 change. The
changes since 77c133d are L14 (429f7a3) and L16 (7819c81), both for
registers that synthesis merged and that sign-off's `rtl` check could not
match; neither changes behaviour at the ports. A later RTL change needs a
reason from a report, a review or a failing test; the open shortfall
`hold_release_rate` in `signoff/pending` is such a reason.

| target (the specification's) | measured | run |
|---|---|---|
| main clock 850 MHz at SS, 0.63 V, 100 C | setup WNS -15.8 ps at func SS (23 of 35,523 endpoints, -82.1 ps in all); TT +293.0, FF +427.6; shift +270.2 at SS | route-5, sign-off slack check |
| hold at FF, uncertainty 35 ps setup and 8 ps hold | hold +1.1 ps at FF, +11.0 at TT, +19.1 at SS, in both modes | route-5, sign-off slack check |
| insertion at most 350 ps, port-register skew at most 80 ps | 317.8 ps max (mean 287.6) and 50.4 ps at SS; TT 244.5 / 43.8, FF 208.9 / 42.8, extracted | route-5 (`scripts/clock_targets.sh`) |
| fabric I/O 530 ps, port I/O 470 ps | in the SDC from the mean clock arrival; sign-off's sdc, constrained and exceptions pass | route-3, sign-off |
| utilization 53% with spares, aspect 1.6 | 53% and 1.601 at the floorplan, 57.5% placed after the tree and repair; every other floorplan item passes, the hold-buffer macros inside the core included | route-5 (`scripts/check_floorplan.py`) |
| fabric north, ports south in order, reference clock and power failure west | held by the floorplan check | route-3, CI |
| signal routing M1 to M7 | global route without overflow; detailed routing converged to zero router violations in 3 h 50 min; sign-off's lvs passes, and its drc in the 105 sampled windows | route-5 |
| clock slew at most 60 ps at TT (the specification's limits) | 138.8 ps on 75 flops under six leaves of `g_port[4]`; missed | route-5, sign-off clocks check |
| static IR drop at most 3% a rail | 2.98% (20.8 mV) at 120.4 mW, estimate | route-3, `--only power,ir` at 14740ce |
| SLVT at most 28% of cells | 2.50% (3,365 of 134,466) | route-3 |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.16%, worst 26.8 um | route-3 |
| full scan, eight chains | eight chains of 2,145 to 2,154 cells, chain 7 through ref_clk behind two lockup latches; the shift simulation passes on the final netlist | route-3 (`make scan-shift`) |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s | route-3, sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | bench-2 |
| about 48,000 cells | 129,023 in the synthesized netlist at 24 streams (sign-off's count), 134,466 placed and routed | route-3 |
| A1 changes under 30 gates, metal only | sticky flag 9 gates and a spare flop, 477.0 ps at SS, proven; admission 12 gates, 682.4 ps at SS, proven (placement parasitics) | route-3 (`make a1-trial`) |
| die | core 277.506 x 173.340 um, die 281.826 x 177.660 um | route-3 |

route-5's database was routed from a copy of route-4's flow folder with the
flow's own stage targets (detailed-routing settings as committed in 7819c81,
final report at d68545e), and the sign-off
checks listed in its record were run on it with `-D flow=build/route5`.
route-3's database was built stage by stage in a flow folder of its own
(its floorplan predates the current one, see `runs/route.rst`), so
`make signoff` has not run as one target: the sign-off run, the own checks
(`scripts/clock_targets.sh`, `scripts/scan_shift.sh`, `make fourstate`,
`scripts/check_floorplan.py`, `eco/a1_trial.sh`) and `make views` were run on
it one by one with the same commands.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | the twelve testbench runs with Verilator |
| `make fourstate` | the four-state reset simulation with Icarus |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `place-detail`, `cts`, `groute`, `route`, `final` | the flow stages, each saving its database under `build/flow`; a stage reruns when the content of its inputs changes; `final` streams the GDS too |
| `make route-eco` | the ECO on the routed database in three sessions: the change (`flow/scripts/route_eco.tcl`: extraction, scan-input buffers, tie split, clock-leaf twins, design, setup and hold repair, legalization of the changed cells, global routing of the changed nets and of the nets whose M1/M2 wiring lies over a changed cell), detailed routing of those nets alone with every other net held as special wiring (`route_eco_held.tcl`), and the copy of their wires into the changed database (`route_eco_splice.tcl`); then the final report and GDS. `ECO_STEPS` picks the changes. Not run by the stages above |
| `make route-more` | continues detailed routing on `5_2_route.odb` (`ROUTE_MORE_END_ITERATION`, default 20), with a snapshot after each iteration; never run by the stages above. On route-3 it stopped with DRT-1231 (`runs/route.rst`) |
| `make signoff` | the flow to GDS, the hand-off views, the whole `signoff` run, then every own check below; fails if any fails |
| `make scan-shift` | traces the eight scan chains of the final netlist and flushes a random pattern through them in Verilator |
| `make clock-targets` | insertion delay and interface-register skew at SS, TT and FF in both modes, one session a corner |
| `make final-check` | the floorplan, pin, scan, spare and SLVT check on the final database |
| `make a1-trial` | both A1 changes from spares on the final database: gate count, slack at SS and a proof of the changed cones |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC in `build/views` (built on route-3) |
| `make picture-final` | the layout picture of the routed design, drawn by OpenROAD with the supply nets hidden |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`,
which calls `make ci`.
