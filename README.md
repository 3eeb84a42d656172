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

![Routed layout](runs/route-7/layout.png)

The picture is the routed design of run `route-7` (see `runs/`), drawn with
the supply nets hidden: eight write logs and eight count banks in mirrored
pairs in the south half, the two hold-buffer banks at the north edge, the
fabric pins on the north edge and the port pins on the south edge.

## Status

The design is **not signed off**. Two whole `signoff` runs were made on
routed databases of the current RTL, both ending in SIGNOFF FAIL
(`runs/route.rst`):

- route-6 (a pass from synthesis at 158ba6f, routed to zero router
  violations in 2 h 57 min on 14 threads), at commit 448c7ee: 23 checks
  pass; hold misses by 0.3 ps at FF on one scan input, two pins in
  `u_cfg/u_response` reach 346 ps of slew at SS against 320, static IR drop
  on VDD is 3.018% against 3%, and four pending rows were stale (routing,
  setup, clock slew and scan-input buffers now pass).
- route-7, route-6 after the ECO on the routed database
  (`make route-eco` at 448c7ee: one clock-leaf twin, 31 slew buffers, 13
  hold buffers, 201 nets routed again with every other net held), at commit
  e759c5e: slack, electrical and clocks now pass in both modes at every
  corner, and IR drop stays open as its pending row says; drc and lvs fail
  because the ECO's change session extracted parasitics and then saved the
  database, and extraction rewrites every wire in its own order, which lost
  inner wire ends in the DEF and GDS (20 wire ends missing from the GDS,
  30,422 V1 enclosures and 2,811 corner spacings on M2/M3 in drc's sampled
  windows). The routing check fails on the same cause (corner spacing on M2 to M6); 24 checks pass.
- route-8 repeats route-7's ECO with that fixed (cb32978: extraction in a
  session that keeps no database, the splice writes before it extracts).
  On it (`--only routing,lvs,drc,slack,electrical`), lvs, slack and
  electrical pass (setup +18.0 ps at func SS, hold +1.5 ps at FF) and no
  wire end is missing from the GDS, but drc finds 21 corner-to-corner
  spacing markers on M2 and M3 in its sampled windows, which route-6 did
  not have: they come with the ECO's held routing and are open. Its routing check had not finished when this was written.
  The other checks were not run on route-8.

What is open: IR drop on VDD (3.018% against 3%, which needs a denser grid
from the floorplan), utilization (57.5% after the tree and repair against
53 +- 2), the hold release rate, the locked cell limit, the two surviving
mutants, the corner spacings after the held ECO routing, and a whole sign-off run on the ECO's result with
every check (`signoff/pending`).

**RTL freeze:** the RTL is frozen at commit 7819c81, the L16 change. The
changes since 77c133d are L14 (429f7a3) and L16 (7819c81), both for
registers that synthesis merged and that sign-off's `rtl` check could not
match; neither changes behaviour at the ports. A later RTL change needs a
reason from a report, a review or a failing test; the open shortfall
`hold_release_rate` in `signoff/pending` is such a reason.

| target (the specification's) | measured | run |
|---|---|---|
| main clock 850 MHz at SS, 0.63 V, 100 C | setup WNS +18.0 ps at func SS; TT +305.7, FF +426.7; shift +319.1 at SS, +542.4 at TT, +644.2 at FF | route-7, sign-off slack check |
| hold at FF, uncertainty 35 ps setup and 8 ps hold | hold +1.5 ps at FF, +7.5 at TT, +9.7 at SS, in both modes (route-6 before the ECO: -0.3 ps at FF on one scan input) | route-7, sign-off slack check |
| insertion at most 350 ps, port-register skew at most 80 ps | 329.4 ps max (mean 280.3) and 77.6 ps at SS; TT 258.6 / 70.9, FF 223.1 / 68.1, extracted, the same in shift; sign-off's port skew 46.6 ps at SS | route-7 (`scripts/clock_targets.sh`) |
| fabric I/O 530 ps, port I/O 470 ps | in the SDC from the mean clock arrival; sign-off's sdc, constrained and exceptions pass | route-7, sign-off |
| utilization 53% with spares, aspect 1.6 | 53% and 1.601 at the floorplan, 57.5% placed after the tree and repair (sign-off counts 57.7%); every other floorplan item passes | route-7 (`scripts/check_floorplan.py`) |
| fabric north, ports south in order, reference clock and power failure west | held by the floorplan check | route-7, CI |
| signal routing M1 to M7 | global route without overflow; detailed routing to zero router violations in 2 h 57 min on 14 threads; sign-off's routing, lvs and drc (105 sampled windows) pass on route-6; on route-7 they fail on wire ends lost to extraction in the ECO (fixed in route-8) | route-6, route-7, route-8 |
| clock slew at most 60 ps at TT (the specification's limits) | 41.2 ps at TT (55.1 ps on route-6 before the ECO's clock twin) | route-7, sign-off clocks check |
| static IR drop at most 3% a rail | VDD 3.018% (21.1 mV), VSS 2.82%, at 120.3 mW, estimate; missed on VDD | route-6 and route-7, sign-off ir check |
| SLVT at most 28% of cells | 2.93% (3,937 of 134,228) | route-7 |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.17%, worst 26.9 um | route-7 |
| full scan, eight chains | eight chains of 2,144 to 2,153 cells, chain 7 through ref_clk behind two lockup latches; the shift simulation passes on the final netlist | route-7 (`scripts/scan_shift.sh`) |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s | route-7, sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | route-7, sign-off bench |
| about 48,000 cells | 128,641 in the synthesized netlist at 24 streams (107,711 without buffers and ties, sign-off's size count), 135,900 placed and routed | route-7 |
| A1 changes under 30 gates, metal only | sticky flag 9 gates and a spare flop, status path 408.7 ps at SS, proven; admission 12 gates, credit path 614.9 ps at SS, proven (placement parasitics) | route-7 (`eco/a1_trial.sh`) |
| die | core 277.290 x 173.340 um, die 281.610 x 177.660 um | route-6 |

route-6 was built with the flow's own stage targets in a flow folder of its
own at 158ba6f (routing settings unchanged since 7819c81), route-7 and
route-8 with `make route-eco` in copies of it, and each sign-off run and
own check was run on them with `-D flow=<folder>` and the scripts' own
options (`runs/route.rst`), so `make signoff` has not run as one target.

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
| `make route-eco` | the ECO on the routed database: extraction in a session that keeps no database (`flow/scripts/route_eco_extract.tcl`), then three sessions: the change (`flow/scripts/route_eco.tcl`: scan-input buffers, tie split, clock-leaf twins, design, setup and hold repair, legalization of the changed cells, global routing of the changed nets and of the nets whose M1/M2 wiring lies over a changed cell), detailed routing of those nets alone with every other net held as special wiring (`route_eco_held.tcl`), and the copy of their wires into the changed database (`route_eco_splice.tcl`); then the final report and GDS. `ECO_STEPS` picks the changes. Not run by the stages above |
| `make route-more` | continues detailed routing on `5_2_route.odb` (`ROUTE_MORE_END_ITERATION`, default 20), with a snapshot after each iteration; never run by the stages above. On route-3 it stopped with DRT-1231 (`runs/route.rst`) |
| `make signoff` | the flow to GDS, the hand-off views, the whole `signoff` run, then every own check below; fails if any fails |
| `make scan-shift` | traces the eight scan chains of the final netlist and flushes a random pattern through them in Verilator |
| `make clock-targets` | insertion delay and interface-register skew at SS, TT and FF in both modes, one session a corner |
| `make final-check` | the floorplan, pin, scan, spare and SLVT check on the final database |
| `make a1-trial` | both A1 changes from spares on the final database: gate count, slack at SS and a proof of the changed cones |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC in `build/views` (built on route-7) |
| `make picture-final` | the layout picture of the routed design, drawn by OpenROAD with the supply nets hidden |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`,
which calls `make ci`.
