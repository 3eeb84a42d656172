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

The design is **signed off: SIGNOFF PASS** on route-10 (`runs/route.rst`),
a whole `signoff run signoff/meagre_wot.toml` at commit 94e27bc, with the
pending rows of 399028e, on the
database that `make route-eco` built from route-6's routed database: 28
checks pass, and frozen, antenna, rebuilt, levels, faults and record have
nothing to judge. The project's own targets that it does not meet are
listed below and in `signoff/pending` under keys of their own; the
sign-off's verdict does not cover them. Earlier runs, in order:

- route-6 (a pass from synthesis at 158ba6f, routed to zero router
  violations in 2 h 57 min on 14 threads), whole run at commit 448c7ee:
  SIGNOFF FAIL on hold (-0.3 ps at FF on one scan input), two slews in
  `u_cfg/u_response` (346 ps at SS against 320) and static IR drop on VDD
  (3.018% against 3%).
- route-7 and route-8, route-6 after the ECO on the routed database
  (one clock-leaf twin, 31 slew buffers, 13 hold buffers, 201 nets routed
  again with every other net held): slack, electrical and clocks pass;
  route-7's drc, lvs and routing failed on wire ends lost to an extraction
  in the ECO's change session (fixed in cb32978), and route-8's drc found
  21 corner-to-corner spacings on M2/M3 next to the ECO's wires.
- route-9 traced those to the held routing: the router's checker leaves
  out corner spacing against special boxes of shape type NONE, which is how
  the held nets were given to it. The router's own check on route-8's
  spliced database found all 21 among 171 violations naming an ECO net.
- route-10, route-6 through the present `make route-eco` (held nets as
  STRIPE boxes, the router's check after each splice with three repair
  rounds, and a second M8 strap of each supply between the grid's, metal
  only): SIGNOFF PASS. Setup +18.0 ps at func SS, hold +0.7 ps at FF; static drop 2.51% on VDD and 2.35% on VSS (route-6: 3.018% and 2.82%); drc 0 judged markers in 105 sampled windows; routing, lvs, electrical and clocks pass. The router's check after the ECO left 22 marks at four places that the held routing rebuilds unchanged, listed in `runs/route.rst`; sign-off's drc judged no marker, and whether one of its windows covered those places was not determined.

What is open (`signoff/pending`): utilization (57.5% after the tree and
repair against 53 +- 2, a floorplan matter for the next pass), the hold
release rate (an RTL shortfall), the locked cell limit (the specification's
limit gives 96,000 planned cells where the requirements say about 48,000),
and two surviving mutants with no port-visible effect.

**RTL freeze:** the RTL is frozen at commit 7819c81, the L16 change. The
changes since 77c133d are L14 (429f7a3) and L16 (7819c81), both for
registers that synthesis merged and that sign-off's `rtl` check could not
match; neither changes behaviour at the ports. A later RTL change needs a
reason from a report, a review or a failing test; the open shortfall
`hold_release_rate` in `signoff/pending` is such a reason.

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
| about 48,000 cells | 128,641 in the synthesized netlist at 24 streams (107,711 without buffers and ties, sign-off's size count), 135,900 placed and routed | route-10 |
| A1 changes under 30 gates, metal only | sticky flag 9 gates and a spare flop, status path 408.7 ps at SS, proven; admission 12 gates, credit path 614.9 ps at SS, proven (placement parasitics) | route-10 (`eco/a1_trial.sh`) |
| die | core 277.290 x 173.340 um, die 281.610 x 177.660 um | route-6 |

route-6 was built with the flow's own stage targets in a flow folder of its
own at 158ba6f (routing settings unchanged since 7819c81); route-10 is
route-6's routed database through `make route-eco` in a copy of that
folder (resumed once after its first held session, see `runs/route.rst`),
and the sign-off run and own checks were run on it with `-D flow=<folder>`
and the scripts' own options, so `make signoff` has not run as one target.
Since commit 94e27bc `make final` builds the final database by that ECO.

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
| `make synth`, `floorplan`, `place`, `place-detail`, `cts`, `groute`, `route`, `final` | the flow stages, each saving its database under `build/flow`; a stage reruns when the content of its inputs changes; `final` is `make route-eco` and streams the GDS too |
| `make route-eco` | the ECO on the routed database, which `make final` runs: extraction in a session that keeps no database (`flow/scripts/route_eco_extract.tcl`), the change (`route_eco.tcl`: scan-input buffers, tie split, clock-leaf twins, design, setup and hold repair, legalization, global routing of the changed nets and of the nets whose M1/M2 wiring lies over a changed cell), detailed routing of those nets alone with every other net held as STRIPE special boxes (`route_eco_held.tcl`), the copy of their wires into the changed database (`route_eco_splice.tcl`); then `route-eco-tail`: the router's own check around the nets just routed (`route_eco_check.tcl`) and repair rounds while it finds new violations (`route_eco_repair.tcl`, at most `ECO_REPAIR_ROUNDS`, default 4, failing after), the grid's half-pitch M8 straps (`route_eco_grid.tcl`, `pdn_straps_eco.tcl`), the final report and GDS. `ECO_STEPS` picks the changes |
| `make route-more` | continues detailed routing on `5_2_route.odb` (`ROUTE_MORE_END_ITERATION`, default 20), with a snapshot after each iteration; never run by the stages above. On route-3 it stopped with DRT-1231 (`runs/route.rst`) |
| `make signoff` | the flow to GDS, the hand-off views, the whole `signoff` run, then every own check below; fails if any fails |
| `make scan-shift` | traces the eight scan chains of the final netlist and flushes a random pattern through them in Verilator |
| `make clock-targets` | insertion delay and interface-register skew at SS, TT and FF in both modes, one session a corner |
| `make final-check` | the floorplan, pin, scan, spare and SLVT check on the final database |
| `make a1-trial` | both A1 changes from spares on the final database: gate count, slack at SS and a proof of the changed cones |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC in `build/views` (built on route-10) |
| `make picture-final` | the layout picture of the routed design, drawn by OpenROAD with the supply nets hidden |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`,
which calls `make ci`.
