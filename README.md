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

![Routed layout](runs/rebuild-1/layout.png)

The picture is the routed design of release 1.0.1 (run `rebuild-1`,
`runs/rebuild-1.rst`, byte for byte the picture of route-12), drawn with
the supply nets hidden: eight write logs in the south half with
the count banks between them, the two hold-buffer banks at the north edge,
the fabric pins on the north edge and the port pins on the south edge.

## Status

**Release 1.0.1 is commit d792e22. A0: SIGNOFF PASS. A1: SIGNOFF PASS.**
Its figures and recipe are under "Release 1.0.1" below. **The RTL at this
commit is not release 1.0.1's and is not signed off: it carries three
mends. Its layout, run route-13 (`runs/route-13.rst`), is built through
the final stage (its scripts at commit 751fa45) and A1's stepping. A0's
and A1's sign-offs give SIGNOFF OPEN: 24 and 25 checks pass, none fails,
and the bench, coverage, mutant and gate-level groups are open on the
bench's listed miss. Every own check of both lines and both lines' views
pass. `signoff run --release` gives SIGNOFF FAIL on both revisions, on
those four groups alone, so no release is named for it.** Detailed
routing at this commit runs with jemalloc and fits a machine of 47.2 GiB
without swap (run route-14, `runs/route-14.rst`); the final stage and
sign-off have not been run on route-14's routed database.

![Layout of the mended RTL](runs/route-13/layout.png)

`runs/route-13/layout.png` is route-13's final database, drawn with the
supply nets hidden (`make picture-final`).

The mends, in the RTL of A0 and so of A1:

- A port whose 256 tags are all retired by lost NDRs retires a write that
  reaches the head of its queue there, without a header (error kind 6,
  counted in `TIMEOUTS`, its flush answered with status 1), so the flushes
  behind its markers are answered and `pwr_fail_done` rises. A retired tag
  is never given to a new write before its late NDR frees it.
- Configuration packets do not count as work for `pwr_fail_done`, which
  rises at most 8 cycles after the synchronized `pwr_fail` once nothing is
  parked and every write has completed or been retired.
- A release has an issue slot of its own, and steering pushes up to three
  entries a cycle, so parks on either lane lose no issue slots.

Figures of the RTL at this commit (`make bench`, sign-off's design and bench
groups, run bench-5; the layout's figures follow under "The mended layout"):

| target (the specification's) | figure | run |
|---|---|---|
| two writes a cycle, 108.8 GB/s | 108.80 GB/s | sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | sign-off bench |
| two writes a cycle while parks are released (lane 1 only) | 1.945 writes (1.985 packets) a cycle at 24% parked, 1.966 (1.998) at 49%, OCCUPANCY at most 30 and 88 | `make bench`, parking run |
| the same with parking packets on either lane | 1.948 writes (1.995 packets) a cycle at 28% parked, OCCUPANCY at most 29: **met**; 1.844 writes (1.901 packets) at 50%: **listed miss** | `make bench`, parking run |
| a port with every tag retired keeps the block working | the completions run's case passes: TIMEOUTS 256 after 2,070 cycles, the flushes behind it answered, 5 writes retired at the head, `pwr_fail_done` 1,204 cycles after the synchronized `pwr_fail` | `make bench`, completions run |
| `pwr_fail_done` under configuration packets | rises 2 cycles after the synchronized `pwr_fail` with STATUS reads every cycle, every second cycle, and unlisted writes on both lanes | `make bench`, power run |
| ordering rules, clock by clock (Murphi models) | both models follow the present RTL (the release's own issue slot, head retirement, NDRs of retired writes that may be lost) and find no error: 13,222,152 and 2,771,988 states; without head retirement each ends in a deadlock (`doc/models.rst`) | `make model`, rumur 2025.02.02 |

**The mended layout.** Route-13's final databases, built by the flow at
commit 751fa45 (run record `runs/route-13.rst`). Its stage inputs equal
this commit's up to global route; the detailed-routing and final stamps
differ by the allocator's lines in `flow/config.mk` ("DETAILED ROUTING")
and the step's check script (`make stamps-check`). Route-14 rebuilt the
stages to detailed routing at this commit with route-13's counts after
every router iteration, wire length and vias; its routed database file
differs from route-13's. The figures come from
sign-off's runs at 751fa45 unless a row names an own script. They are not
release figures: sign-off is open on the bench's listed miss.

| target (the specification's) | A0 | A1 | run |
|---|---|---|---|
| main clock 850 MHz at SS, 0.63 V, 100 C | setup WNS +20.8 ps at func SS (`g_port[1]`'s queue room flag to an entry of `g_port[7]`'s queue); TT +289.4, FF +395.3; shift +235.1 at SS, +468.8 at TT, +589.9 at FF | +20.7 ps at func SS (the same path); TT +289.4, FF +395.3; shift SS +235.0 | sign-off slack |
| hold at FF, uncertainty 35 ps setup and 8 ps hold | +5.1 ps at FF (a hold-buffer release register to an issue entry in `u_admit`), +10.3 at TT, +20.8 at SS, both modes | +5.1 at FF (the same path), +10.5 at TT, +21.1 at SS | sign-off slack |
| insertion at most 350 ps, port-register skew at most 80 ps | 343.2 ps max (mean 300.4) and 50.6 ps interface skew at SS; TT 263.9 / 49.4, FF 227.0 / 49.8, extracted, both modes; sign-off's port skew 25.7 ps at SS | 343.4 ps max (mean 300.5) and 50.6 ps at SS; TT 263.9 / 49.4, FF 227.0 / 49.7 (`make a1-clock-targets`); sign-off's port skew 25.7 ps at SS | `scripts/clock_targets.sh`, sign-off clocks |
| fabric I/O 530 ps, port I/O 470 ps | in the SDC from the mean clock arrival; sign-off's sdc, constrained and exceptions pass; the integration SDCs match the project's constraints through 22 func and 14 shift port slacks within 0.001 ps | sdc, constrained and exceptions pass | sign-off; `make views-check` |
| admission compare and credit return in one cycle | credit path +781.3 ps at SS (status path +442.8) | credit path through the change +494.0 ps at SS (status path +356.4) | `make a1-slack`, extracted |
| utilization 53% +- 2 with spares, aspect 1.6 | 54.5% and aspect 1.601 (sign-off counts 54.6%) | unchanged (frozen) | `scripts/check_floorplan.py`, sign-off |
| die area 52,400 to 56,500 um2 | core 291.330 x 181.980 um, die 295.650 x 186.300 um (55,080 um2) | the same | sign-off goals |
| fabric north, ports south in order, reference clock and power failure west | held by the floorplan check; pins by edge in `doc/integration.rst` | the same pins (frozen) | `make final-check` |
| signal routing M1 to M7 | detailed routing to zero violations in 4:13:50 on 12 threads (the stage with fill 4:28:41) with the C library's allocator and swap; at this commit, with jemalloc, 3:52:53 (4:02:50) at a resident peak of 43,487,328 kB, none swapped, with the same counts, wire length and vias (route-14); sign-off's routing, lvs and drc pass; the router's whole-die check: 1,591 places marked by the tiles, none marked again in a small box | 61 nets rerouted, M1 to M7; routing, lvs and drc pass | sign-off; `make route-check` |
| clock slew at most 60 ps at TT | 55.5 ps | 55.5 ps | sign-off clocks |
| static IR drop at most 3% a rail | VDD 2.54% (17.8 mV), VSS 2.32%, at 121.7 mW | the same | sign-off ir |
| SLVT at most 28% of cells | 3.28% (4,815 of 146,892) | unchanged | `scripts/check_floorplan.py` |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.23%, worst 26.7 um; 4,092 spares in 44 clusters, all free | 22 used (12 admission, 10 sticky flag), 4,070 free | `scripts/check_floorplan.py`, spare maps |
| full scan, eight chains | 8 chains shifted in the final netlist, every scan flop stitched | 8 chains shifted | `make scan-shift`, `make a1-scan-shift` |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s; the parking run fails on the listed miss (1.901 packets a cycle at 50% parked on either lane), on the RTL and on both netlists | the same | sign-off bench, gatesim |
| NDR to flush response at most 8 cycles | 7 cycles | 7 cycles | sign-off bench |
| about 108,000 cells (size check's count), at most 216,000 | 132,659 synthesized (111,585 by the size count), 148,608 placed | 132,717 synthesized from the patched RTL (111,676), 148,608 placed | sign-off size, placement |
| A1 changes under 30 gates, metal only | - | admission 12 spare cells, sticky flag 9 gates and a spare flop; frozen: 0 cells added, removed, resized or moved; `make a1-trial` on A0's final database fits both and proves their cones | `make a1`, sign-off frozen, `make a1-trial` |
| release bars | `signoff run --release`: SIGNOFF FAIL, on bench, coverage, mutants and gatesim alone | the same | `signoff run --release` |

Open at this commit, and why:

- **Parked rate at 50% on either lane, a listed miss.** Three attempts
  were made: two releases a cycle into the slots the lanes leave free
  (1.886 and 1.504 packets a cycle at 25% and 52%), the release's own issue
  slot, kept (25% met, 50% at 1.901), and 16-entry park queues on top
  (1.938 to 1.966 at 49% to 50%, not kept). Every park writes one of the two
  single-port hold-buffer banks and every release reads one, so at 50%
  parked two packets a cycle need about 2.06 accesses a cycle of their two
  (the interface specification, "Throughput", gives the parked share up to
  which two packets a cycle hold). The case stays in the bench and
  fails (`tb/misses.txt`); `make bench-listed` accepts exactly that failure.
  `signoff/pending` lists the bench, and the coverage, mutant and gate-level
  groups, which need every run to pass and so are not judged while the miss
  stands. The interface specification ("Throughput") gives the measured
  rates.
- **The layout of the mended RTL is not signed off.** Route-13
  (`runs/route-13.rst`) built the mended RTL with release 1.0.1's recipe
  up to detailed routing (0 violations in 4:13:50 on 12 threads; release
  1.0.1: 2:00:16). The final stage (2:56:43 on 8 threads) now gives a slow
  clock leaf's twin the sinks farthest from the driver, and repairs timing
  again on the splice's extraction until setup and hold are at 1 ps or
  more (one such pass here). A0's sign-off at commit 751fa45 passes slack
  (+20.8 ps setup at func SS, +5.1 ps hold at FF), clocks (55.5 ps worst
  clock slew at TT), routing, lvs, drc and ir (VDD 2.54%) and fails
  nothing; it is open only on the listed miss above. A1 (admission 12
  spare cells, sticky flag 10, metal and via only) passes the same and
  `frozen`, with hold +5.1 ps at FF. Every own check of both lines
  passes: on A0 route-check, bench-listed, fourstate, scan-shift,
  clock-targets, final-check and a1-trial, and the views with their
  check; on A1 a1-slack, scan shift, fourstate, clock targets and the
  views with their path check. `signoff run --release` on each revision
  gives SIGNOFF FAIL on the bench, coverage, mutant and gate-level groups
  alone, as it must while `signoff/pending` has rows. The table above
  gives the layout's figures, the table under "Release 1.0.1" keeps
  release 1.0.1's, and `runs/signoff.csv` holds the figures that
  route-13b's sign-off runs recorded. `doc/integration.rst` gives
  route-13's figures, from its views.
- CI took 25:35 in a clean clone of fede28b (`runs/ci-1.rst`, ci-9),
  over the aim of 20 minutes. Global placement of the mended RTL takes
  727 s. Its log shows four routability passes, each of which reverts to
  its snapshot because the weighted congestion stays at 1.08 to 1.09 over
  its target, and 354 of its 698 iterations are in that mode. Release
  1.0.1's log of the step was not kept, so whether it did the same was not
  read. Changing the step's settings changes the layout, so it was left.
- A whole `make signoff` from a clean checkout has not been run at this
  commit: route-14 ran the stages to detailed routing, and the final stage
  and sign-off last ran in route-13b, on route-13's routed database.

Closed at this commit:

- **Memory for detailed routing.** The router runs with jemalloc
  preloaded (Debian's libjemalloc2 5.3.0; `scripts/route_allocator.sh`
  installs it with `apt-get` when it is missing, and
  `flow/scripts/route_allocator.tcl` stops the step when it is not mapped
  in the router's session). On route-14 its resident high-water mark was
  43,487,328 kB with nothing swapped, where the C library's allocator needed
  50,425,624 kB resident and swapped (route-13). `flow/flow.mk` holds that
  peak, so the memory check needs 45,584,480 kB (43.5 GiB) of memory and
  swap together, and a machine of 47.2 GiB passes without swap: `make
  route-memory-check` passed with the swap file turned off. The check fails
  a make that will route at once, and the stage before the router starts,
  when the machine or its free memory falls short, and fails on a missing
  or other allocator (`runs/route-14.rst`).

### Release 1.0.1 (commit d792e22)

Both revisions passed sign-off on rebuild-1 (`runs/rebuild-1.rst`): one
plain `make signoff` at d792e22 in a fresh clone, with `build/` linked to an
empty folder, the lock folder beside the clone, an empty HOME and no
variable on the command line, run without a stop from 10:02:56 to 15:51:33
(5:48:37). It rebuilt release 1.0 (route-12, commit 26d7018,
`runs/route-12.rst`) exactly: every stage's result and every figure below
equals route-12's. A0: 28 checks pass, `lock` included; A1: 29 pass, `lock`
and `frozen` included. Every own check of both lines passes. Both also pass
`signoff run --release`, with `signoff/pending` empty at that commit.

Up to commit 0e70370, the commits after d792e22 changed only checks that
read a finished database, CI's report, documents and run records, and added
speed grade g1000 in files that only it reads. The mends after 0e70370
change the RTL, so `make signoff` at this commit builds the mended design,
not release 1.0.1. The A1 scripts (`eco/`) are release 1.0.1's. The final
stage's scripts (`flow/scripts/route_eco*.tcl`, `route-eco` in
`flow/flow.mk`) changed at commit 751fa45; release 1.0.1's versions run at
d792e22.

#### Rebuilding release 1.0.1

`make signoff` in a fresh clone of commit d792e22 rebuilds release 1.0.1. It needs a machine
of 15 cores and 47.2 GiB of memory, at least 46.3 GiB of it free when
detailed routing starts (the router's peak on its 12 threads, 46.0 GiB,
plus 256 MiB; `scripts/route_memory_check.sh` fails the make at once on a
smaller machine and the stage before the router starts when less is free).
Swap is not needed and is not counted. Nothing may run beside detailed
routing. The thread counts are part of the stages' inputs, so they are not
changed to fit a smaller machine: a different count builds a different
database. rebuild-1's parts:

| part | threads | elapsed | peak memory |
|---|---|---|---|
| synthesis, floorplan, global placement | 12 | 4:19, 1:39, 11:25 | 2.6 GB |
| resize and detailed placement, clock tree, global route | 12 | 10:20, 22:38, 26:40 | 4.6 GB |
| detailed route | 12 | 2:00:16 | 45.6 GiB |
| final stage (fill, ECO, 7 repair rounds, report, GDS) | 8 | 1:18:41 | 11.3 GB |
| A0 line (sign-off, own checks, views) beside A1 line (`make a1`, sign-off, checks, views) | 8 and 7 | 1:09:44 and 1:11:57 | 14.7 GB |
| in all | | 5:48:37 | |

Figures of release 1.0.1, rebuild-1's final databases, equal to route-12's
(sign-off's runs unless a row names an own script):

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
| signal routing M1 to M7 | detailed routing to zero violations in 2 h 00 min on 12 threads (rebuild-1; 3 h 34 min in route-12); sign-off's routing (0 opens, shorts, rule violations, nothing above M7), lvs and drc (114 of 570 windows, 0 judged) pass; the router's whole-die check: 1,398 places marked by the tiles, none marked again in a small box | 65 nets rerouted, M1 to M7; routing, lvs and drc pass | sign-off; `make route-check` |
| clock slew at most 60 ps at TT | 48.1 ps | 48.3 ps | sign-off clocks |
| static IR drop at most 3% a rail | VDD 2.57% (18.0 mV), VSS 2.35%, at 120.9 mW | the same | sign-off ir |
| SLVT at most 28% of cells | 3.07% (4,408 of 143,360) | unchanged | `scripts/check_floorplan.py` |
| spares 2 to 3% of cell area, every point within 30 um of two flops | 2.06%, worst 27.1 um; 3,696 spares in 44 clusters, all free | 22 used (12 admission, 10 sticky flag), 3,674 free | `scripts/check_floorplan.py`, spare maps |
| full scan, eight chains | 8 chains shifted in the final netlist, every scan flop stitched | 8 chains shifted | `make scan-shift`, `make a1-scan-shift` |
| two writes a cycle, 108.8 GB/s | 108.80 GB/s; 1.967 and 1.966 writes a cycle with 25% and 50% parked | the same | sign-off bench |
| NDR to flush response at most 8 cycles | 7 cycles | 7 cycles | sign-off bench |
| about 108,000 cells (size check's count), at most 216,000 | 130,072 synthesized (109,142 by the size count), 145,032 placed | 128,992 synthesized from the patched RTL (108,294), 145,032 placed | sign-off size, placement |
| A1 changes under 30 gates, metal only | - | admission 12 spare cells, sticky flag 9 gates and a spare flop; frozen: 0 cells added, removed, resized or moved | `make a1`, sign-off frozen |

Closed for release 1.0.1:

- One uninterrupted `make signoff` from a clean checkout (rebuild-1): each
  stage's thread count is fixed and part of its stamp, so the plain command
  is the release recipe, and it rebuilt release 1.0's databases exactly.
- The memory for detailed routing is checked when a make that will route
  starts and again before the router starts; the check was seen to fail
  with 1.3 GB held by another process and with a larger peak set.
- The router's whole-die check: its 1,398 marks on this design come from
  `drt::check_drc` itself, whose rule workers mark the edge of what they
  read (a via held without the wire beside it), as on the flow's own gcd
  example. Each mark is checked again in a box under 1.4 um, where only
  workers that read every shape around it run: none is marked again on
  rebuild-1's routed or final database, a wire put 9 nm from another net's
  is (`make route-check-bad`), and the 598-line GDS judge is removed.
- The hand-off views and spare maps name their sources from the project's
  root, and `make views-check` and the A1 line fail on an absolute path of
  the checkout or build folder.
- The locked limits: 216,000 cells (planned size 108,000, in the
  specification) and the die-area goal of 52,400 to 56,500 um2.
- The hold release rate (`runs/parking.rst`), and on the sign-off benches.
- The outline: inside 53 +- 2 on the routed design, die inside the goal.
- Setup margin: +21.7 ps at func SS against route-10's +18.0 ps, after the
  ECO repairs setup to 20 ps after extraction; hold at FF +5.2 ps against
  route-10's +0.7 ps; clock insertion and interface skew after extraction
  with margins of 34.7 and 36.4 ps at SS.
- Mutants: sign-off catches 30 of 30 and 18 of 20 in control logic; the two
  survivors are caught by our own tests (`make bench`'s gate check and
  `make fourstate`), which CI and `make signoff` run (bench-4).
- A1: both changes from spares on A0's final database, metal and via only,
  signed off with `[frozen]`; its own checks (slack, scan shift, four-state,
  clock targets) pass.
- The views of both revisions (`make views`), the integration SDC check on
  A0's, and `doc/integration.rst`, including the measured A0 to A1
  differences.
- CI: 14:27 in a clean clone of 8645c0b with an empty HOME
  (`runs/ci-1.rst`, ci-8), against the aim of 20 minutes, with the stamp
  check and speed grade g1000's checks in the design part; the flow's part
  runs on the stages' 12 threads beside 3 for the function groups.
- `signoff run --release` on both configurations of release 1.0.1, on
  rebuild-1's final databases: A0 SIGNOFF PASS (29 passed), A1 SIGNOFF
  PASS (30 passed), `record` within its tolerance of `runs/signoff.csv`
  in both (`runs/rebuild-1.rst`, section "Release runs").
- At d792e22, `make stamps-check` (in CI) made the eight stage stamps
  without running a stage and compared them with the release's; the
  stamps now held in `flow/stage_stamps.txt` are those of the mended RTL,
  whose synthesis stamp alone differs.

Open in release 1.0.1:

- The ECO's own check around the nets of each repair round
  (`flow/scripts/route_eco_check.tcl`, also in `make a1`) reads marks in
  tiles in the same way, so its rounds may route nets again for marks that
  are not real. Changing it changes what the ECO routes, and so the
  released database, so release 1.0.1 keeps it.
- The SRAM figures rest on typical-only Liberty models
  (`doc/integration.rst`, section "Figures on typical SRAM models").

### Speed grade g1000 (deferred)

The 1.0 GHz grade (`g1000/`, `doc/g1000.rst`, `runs/g1000-outline.rst`)
is deferred. It reached global route and the router's first iteration on
its own outline at commit 0e70370, where its patches and `make g1000-*`
targets apply and run; they are not brought onto the mended RTL, and CI no
longer runs them.

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (the plan, with
sizes, margins, floorplan and clocking), `interface.rst` (ports, packets,
registers and every case where requests meet), `microarchitecture.rst`,
unit notes (`core.rst`, `port.rst`, `merge_cfg.rst`), `floorplan.rst`, `g1000.rst` (speed grade g1000's plan and integration notes),
`models.rst` (the Murphi models), `integration.rst` and `design_review.rst`.
Run records are in `runs/`.

## Tools

The project needs the installed tools of its machine and nothing else:
OpenROAD-flow-scripts in `$FLOW_HOME` (OpenROAD, Yosys with the slang front
end), Verilator, Icarus Verilog, the ASAP7 platform of the flow, the
`signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
and, outside CI, `rumur` (Debian package) for `make model` and Debian's
`libjemalloc2` for detailed routing, which the flow installs with
`apt-get` when it is missing.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, in two phases that each use the 15 cores: `signoff run --only lock,design,bench,coverage,mutants` on 3 threads followed by `make bench-listed` with its failing case, `make fourstate` and the stamp check with its failing case, beside the flow through global placement on its 12 threads, then `signoff run --early` on the placed database beside the floorplan and scan check (utilization projected for the tree and repair); each part's log is in `build/ci`, and each part's threads, start and end in `build/ci/parts.txt` |
| `make bench` | the twelve testbench runs with Verilator, with the clock-gate check bound into the design (`tb/meagre_wot_assert.sv`), which sign-off's bench leaves out |
| `make bench-listed` | `make bench`, passing only when every failure is a listed miss of `tb/misses.txt` and every listed miss fails (`scripts/bench_misses.sh`); `make bench-listed-bad` passes only when the same summary fails against an empty list |
| `make fourstate` | the four-state reset simulation with Icarus: every register known after the first edge of its clock under reset |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `place-detail`, `cts`, `groute`, `route`, `final` | the flow stages, each saving its database under `build/flow`, on the fixed thread counts of `flow/flow.mk` (12 up to detailed routing, 8 for `final`); a stage reruns when the content of its inputs, its thread count among them, changes; `final` is `make route-eco` and streams the GDS too |
| `make route-eco` | the ECO on the routed database, which `make final` runs: extraction in a session that keeps no database (`flow/scripts/route_eco_extract.tcl`), the change (`route_eco.tcl`: scan-input buffers, tie split, clock-leaf twins on the sinks farthest from the driver, design, setup and hold repair, legalization, global routing of the changed nets and of the nets whose M1/M2 wiring lies over a changed cell), which keeps the database unchanged when extraction shows nothing to repair; otherwise detailed routing of the changed nets alone with every other net held as STRIPE special boxes (`route_eco_held.tcl`), the copy of their wires into the changed database (`route_eco_splice.tcl`) and `route-eco-tail`, the router's check around the nets just routed with repair rounds (`route_eco_check.tcl`, `route_eco_repair.tcl`, at most `ECO_REPAIR_ROUNDS`, default 8; `ECO_FIRST_ROUND` resumes a stopped tail at that round's check); then `route-eco-timing`: while the last extraction's worst setup or hold slack (`6_1_eco_state.txt`, judged by `scripts/eco_timing_state.sh`) is under `ECO_TIMING_FLOOR_PS` (1), a timing pass repairs again on it (`route_eco.tcl` with `ECO_STEPS=repair`, held routing, splice and check rounds named `_p<pass>`), failing after `ECO_TIMING_PASSES` (2); then `route-eco-finish`: the final report and GDS. `ECO_STEPS` picks the changes; setup is repaired to `ECO_SETUP_MARGIN_PS` (20) and hold to `ECO_HOLD_MARGIN_PS` (5) |
| `make route-check` | the router's check over the whole final database in tiles (`flow/scripts/route_check_full.tcl`), then each place it marks checked again in a box under 1.4 um (four sessions side by side), where only rule workers that read every shape around it run; fails on any place marked again. `make signoff` runs it as the first own check of A0 |
| `make route-check-bad` | the check on a real violation: a copy of the final database with a new net's M3 wire 9 nm from another net's wire (`scripts/route_check_bad.sh`); passes only when `make route-check` fails there and marks the wire |
| `make route-memory-check` | the allocator of detailed routing (`scripts/route_allocator.sh`: jemalloc, installed when missing), then the memory check: the machine's memory and swap, then the memory and swap free now, against the router's peak with jemalloc plus 2 GiB (`scripts/route_memory_check.sh`) |
| `make ir-placed` | the tool's static drop analysis on the placed database, to judge the grid before routing |
| `make route-more` | continues detailed routing on `5_2_route.odb` (`ROUTE_MORE_END_ITERATION`, default 20), with a snapshot after each iteration; never run by the stages above. On route-3 it stopped with DRT-1231 (`runs/route.rst`) |
| `make signoff` | A0 to its final database, then two lines side by side (8 and 7 cores): the whole `signoff` run on A0, every own check below (the router's whole-die check first), A0's views and their check; and A1 (`make a1`), its own sign-off (`signoff/meagre_wot_a1.toml`), its own checks and A1's views; each line's log is in `build/signoff-lines`; fails if any part fails |
| `make a1` | the A1 stepping on A0's final database (`A1_ODB`): the patched RTL copy and its synthesis, both changes from spares by connection only (`eco/a1_change.tcl`), the changed nets routed with every other wire held and the router's check with repair rounds, then the final report and GDS in `build/a1`, and the marks that the rounds found again checked again in small boxes; `a1-slack`, `a1-scan-shift`, `a1-fourstate` and `a1-clock-targets` check it |
| `make scan-shift` | traces the eight scan chains of the final netlist and flushes a random pattern through them in Verilator |
| `make clock-targets` | insertion delay and interface-register skew at SS, TT and FF in both modes, one session a corner |
| `make final-check` | the floorplan, pin, scan, spare and SLVT check on the final database |
| `make a1-trial` | both A1 changes from spares on the final database: gate count, slack at SS and a proof of the changed cones |
| `make views` | GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF (one session a corner), an integration SDC of each mode with port delays as numbers, and the spare map, for A0 in `build/views/a0` and A1 in `build/views/a1` |
| `make views-check` | checks that no text view of A0 names an absolute path of the checkout or build folder (`scripts/views_paths_check.sh`), then reads the A0 integration SDCs into OpenSTA and compares port slacks with the project's constraints |
| `make picture-final` | the layout picture of the routed design, drawn by OpenROAD with the supply nets hidden |
| `make stamps-check` | makes the eight 850 MHz stage stamps without running a stage and compares them with `flow/stage_stamps.txt` (written by `scripts/stage_stamps_check.sh --write`, now for the mended RTL); `make stamps-check-bad` passes only when the check fails on a copy with a comment added to the grid script and names the floorplan alone |
| `make g1000-synth`, `g1000-floorplan`, `g1000-place`, `g1000-place-detail`, `g1000-cts`, `g1000-groute` | deferred, runs at commit 0e70370: speed grade g1000's stages under `G1000_WORK` (default `build/g1000`), on 8 threads, from the patched sources of `make g1000-source` |
| `make g1000-design`, `g1000-bench`, `g1000-fourstate`, `g1000-sdc-check` | deferred, runs at commit 0e70370: g1000's sign-off groups lock, design and bench; the bench on its RTL at 1.0 ns; the four-state check; its constraints against their generator |
| `make g1000-gate-bench` | deferred, runs at commit 0e70370: the bench's latency and workload runs at 1.0 ns on a g1000 netlist (`G1000_GATE_NETLIST`, default the synthesized one; `g1000/scripts/gate_bench.sh`) |
| `make g1000-hold-equiv`, `g1000-hold-equiv-bad` | deferred, runs at commit 0e70370: the proofs that g1000's one-hot patch alone, and with the offer decode, leave every output of `wot_hold` unchanged from reset against the A1 RTL, and their failing case (an inverted released stream) |
| `make g1000-timing`, `g1000-floorplan-check`, `g1000-stage-check`, `g1000-clock-targets`, `g1000-picture` | deferred, runs at commit 0e70370: the trial's reports on a stage (`G1000_TRIAL_STAGE`): setup at func SS with failing endpoints by path family and the families read early, the floorplan check (projected on the placement), insertion and interface skew with placement estimates, and the layout picture |
| `make g1000-route-trial`, `g1000-route-memory-check`, `g1000-route` | deferred, runs at commit 0e70370: the router's first iteration on g1000's global route at `G1000_ROUTE_TRIAL_CORES` threads with `G1000_ROUTE_TRIAL_ENV` (its folder named by `G1000_ROUTE_TRIAL_TAG`), its violations by type, layer and region (`g1000/scripts/drc_summary.py`) and its peak memory, which needs the machine to itself; the memory check of g1000's detailed routing (6 threads, the projected peak plus 2 GiB); the detailed-routing stage, which starts only when that check passes |
| `make g1000-ir` | deferred, runs at commit 0e70370: static drop of a g1000 stage (`G1000_TRIAL_STAGE`) at TT with 1.0 GHz workload power from the stage's own netlist (`g1000/scripts/ir_stage.sh`) |

`build/` may be a link to a folder outside the checkout. CI runs `.ci/run`,
which calls `make ci`.
