Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it step by step: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a failing case, its fix now in the specification, and
the testbench run (``+test=NAME``) or flow run that covers it. Later review
rows are added as they are found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - Lane 0 holds relaxed write W for an issue slot while lane 1 parks flush
       F of the same stream. W then parks behind F, takes the next epoch, and
       F is answered with W outstanding.
     - critical
     - Both lanes share one ready and are held together.
     - ``ordering``
   * - R2
     - A flush parks behind the last entry while the release engine reads it,
       and its pointer is lost in a busy link bank, so it is never answered.
       An ordered write can also park on stale state after the releasing
       answer has been consumed.
     - critical
     - A list stays non-empty until its last release is processed, the append
       goes into the engine's next-pointer register, and a per-stream mark is
       cleared only after the head is checked.
     - ``window``: arrivals at -3 to +3 cycles around a release and an
       answer, with a watchdog on parked entries
   * - R3
     - NDRs at one a cycle on one port meet the sweep's guaranteed log slot.
       The NDR in the input register is overwritten and its flush hangs.
     - critical
     - A completion always wins the log. The sweep slot is taken from issues
       and retried.
     - ``completions``: 256 back-to-back NDRs in each of the 16 sweep phases
   * - R4
     - A duplicate NDR for a reused tag decrements the new write's row to zero,
       so its flush is answered early. The same follows ``rst_n`` alone with
       old NDRs.
     - critical
     - Tags are checked against the tag flags, a free tag is dropped and
       logged, zero never wraps, and NDRs and credits are ignored during reset
       and init.
     - ``errors``, ``resets``: duplicate NDR after reuse, unknown tag,
       ``rst_n`` alone mid-traffic
   * - R5
     - South band, write log and count bank stack to 105.6 um, so hold banks
       at the north edge of a 146 um core overlap the count banks.
     - critical
     - Slots mirrored in pairs, count banks back to back, hold banks in the two
       outer gaps of 41 um.
     - macro placement with ``check_placement``, CI floorplan check
       (``scripts/check_floorplan.py``)
   * - R6
     - A lost NDR keeps its write counted, so the stream stops, occupancy
       passes every threshold and all credits stop.
     - major
     - A timed-out write is retired with an error answer, and its tag stays
       out of use until the late NDR or reset.
     - ``errors``: lost NDR retired, error answer
   * - R7
     - ``pwr_fail_done`` rises with credits still at the fabric, and a later
       write leaves after done and is missing from the dump.
     - major
     - After the synchronized ``pwr_fail`` writes and flushes are dropped and
       counted, and done waits for every accepted write.
     - ``power``
   * - R8
     - A parked packet costs two header and three link accesses, so the hold
       buffer passes at most 0.67 packets a cycle.
     - major
     - Reserved tails make a park one write per macro. The limit of half the
       writes parked is stated.
     - ``parking``
   * - R9
     - Configuration reads on both lanes need two responses a cycle against
       one, and a slot freed at answer time can be answered twice.
     - major
     - One response queue with flush answers first, reads taken only with room
       for two, slot freed when its answer leaves.
     - ``config``
   * - R10
     - With a full-width headroom tap the A1 admission change needs 55 to 60
       gates, five to seven levels deep.
     - major
     - A0 registers the headroom flags for 1, 2 and 3 and the pipe valid bits.
     - A1 trial on the A0 database (spares only, gate count and slack at SS),
       not done yet
   * - R11
     - A retiming stage for the wire from an outer port uses the only spare
       cycle of the completion path.
     - minor
     - The budget is stated in pin cycles, NDR in cycle 0, response in cycle 7.
     - ``latency``: figure ``flush_latency_cycles``
   * - S1
     - A's NDR arrives while the sweep retires A. Both see A in use and
       decrement, 2 to 0 with B outstanding. The flush is answered early and
       B's NDR decrements the next epoch.
     - critical
     - Retirements and NDRs claim the tag at one stage with the previous claim
       forwarded. Only the first claim counts.
     - ``errors``
   * - S2
     - ``T(3)`` = 446 ignored 32 reserved tails. With 445 parked and 64 credits
       spent on blocked streams, the 481st park finds no entry.
     - critical
     - ``T(3)`` <= 512 - 32 - 4C - 2 = 414, and occupancy excludes the
       reserved tails.
     - ``credits``
   * - S3
     - With counters starting at zero and the controller granting after
       reset, the initial M2S credits are lost during the count-bank init.
     - major
     - Each port counter resets to 16, matching the controller's buffer, and
       controllers return credits only for headers received.
     - ``resets``
   * - S4
     - Reserved tails pin a list's parks to one bank, so parks and releases
       collide and run every second cycle (54 GB/s).
     - major
     - A list's entries alternate between banks, parks queue briefly per bank,
       and releases prefer the bank not being written.
     - ``parking``: 20,000-cycle windows at 25 and 50% parked, RwD headers
       against writes taken and OCCUPANCY below T(0) (``runs/parking.rst``)
   * - L1
     - Strict bank alternation finds no entry in the other bank once about
       448 packets are parked, so ``park_room`` falls with free entries left
       and a configuration read behind the lanes is never taken.
     - major
     - The other bank is preferred, with the same bank as fallback, so all 480
       parkable entries are used.
     - ``credits``: every threshold at 414, 478 packets parked
   * - L2
     - Writes taken before the synchronized ``pwr_fail`` but still held in
       the lane registers were dropped as if they had arrived after it.
     - major
     - Each lane packet carries the synchronized ``pwr_fail`` of the cycle it
       was taken, and admission drops by that flag.
     - ``power``: ``pwr_fail`` at several offsets mid-traffic
   * - L3
     - A configuration read on lane 0 returned the value written on lane 1
       in the same cycle, although lane 0 is older.
     - minor
     - A lane 0 read takes its word in the access cycle, before a lane 1
       write lands.
     - ``config``
   * - L4
     - With fewer than 32 streams the specification did not say what happens
       to a packet on a higher stream number.
     - minor
     - Such a write or flush is dropped, counted in ``DROPPED``, and its
       credit is returned.
     - ``config`` and ``random``: packets on streams 24 to 31
   * - L5
     - A port that alternates 256 issues with 256 NDRs gives the sweep only
       its guaranteed slots, so a pass takes up to 8,192 cycles, not 4,096.
     - minor
     - The specification states 8,192 cycles, which the 9-bit issue tick
       covers with the largest timeout.
     - ``errors``: sweep against an NDR at offsets -3 to +3
   * - L6
     - With ``CONTROL.timeout`` at 0 a lost NDR keeps ``pwr_fail_done`` low
       for ever.
     - minor
     - Stated in the interface specification and the integration notes.
       The platform keeps the timeout enabled or bounds its wait.
     - none, a rule for the platform
   * - L7
     - The plan's spare mix names MUX2, which the ASAP7 library lacks, and the
       platform's do-not-use list bars the scan flop and the clock gate.
     - minor
     - Spares use AO22 with an inverter in place of MUX2. The flow's
       do-not-use list drops ``SDF*`` and ``ICG*``.
     - spare insertion after global placement, CI floorplan check
   * - L8
     - The first synthesis gave 128,012 cells and about 15,700 um2 of logic
       against the plan's 48,000 cells and 8,000 um2, so the planned core of
       233 by 146 um cannot hold the design at 53%.
     - major
     - ``NUM_STREAMS`` is set to 24, the smallest accepted, and the core is
       sized from the synthesized netlist (282 by 176 um).
     - first synthesis and floorplan, CI floorplan check
   * - L9
     - The floorplan's dead-logic removal took 14 of the 19 registers that the
       A1 changes tap, because they drive nothing in A0 and the ``keep`` of
       synthesis does not reach the layout.
     - major
     - The tap registers are ``dont_touch`` through the floorplan step.
     - A1 trial on a placed database with the taps (it stops on a missing tap)
   * - L10
     - Chain 7 ended on the tick toggle, so a ref_clk flop drove
       ``scan_out[7]``: the crossing check failed in func, and the port path
       missed by 809 ps in the flow.
     - minor
     - Chain 7 visits the ref_clk flops between two lockup latches at the
       west edge, with the tick toggle first.
     - sign-off ``crossings`` and ``structure`` on the clock-tree database
   * - L11
     - With ``ICGx1`` gates the tree put two buffer levels under each gate
       and padded the ungated branches to match: insertion near 460 ps at SS,
       and clock-gate enables 225 ps short because the gates are clocked
       early.
     - major
     - Gates sized to ``ICGx4`` before the tree, SLVT tree buffers, clusters
       of 24 within 30 um.
     - clock-tree trials, ``make clock-targets``
   * - L12
     - Joining each SRAM clock pin to the nearest leaf left 40 to 50 um leaf
       wires at the hold-buffer macros and 100 ps of hold miss at their
       inputs.
     - minor
     - Each SRAM gets its own leaf buffer beside its pins, off the net above
       the nearest leaf.
     - clock-tree trials
   * - L13
     - Every macro stood 12 to 36 nm off the M4 tracks, and its 24 nm pins can
       be reached along M4 only on a track, so detailed routing stopped at
       three SRAMs where M5 was taken by a strap or clock wiring.
     - major
     - Macros are moved by whole rows until their pins are on the tracks.
     - route-1 (DRT-0255), floorplan check of the pin tracks
   * - L14
     - Synthesis merged ``select_q[14]`` of the lane 1 read mux with
       ``log_read_q[1]``, which the RTL loads from the same address bit. A
       register-by-register comparison of the netlist with the RTL, with
       every register free, then finds the next states of the response
       queue's 44 data bits different, though no reachable state tells them
       apart.
     - minor
     - The RTL keeps one register: lane 1's log select is read from
       ``select_q``, and ``log_read_q`` holds lane 0 only (the RTL change at
       the freeze commit; route-4 has it, route-3 predates it).
     - sign-off ``rtl`` on the clock-tree database of cts-2
   * - L15
     - The SRAM leaf buffers took the size of the nearest register leaf, so a
       BUFx8 drove 28 fF at the hold header SRAM: 73.7 ps, and the latest
       clock arrival (356.4 ps at SS) against the 350 ps limit.
     - minor
     - Every SRAM leaf is a BUFx12f (next flow pass).
     - ``make clock-targets`` on cts-2, with the path read at the SRAM pin
   * - L16
     - Synthesis merged more registers that the RTL keeps apart: each port
       unit's ``m2s_valid_q`` with ``stage_issue_q`` (both load
       ``issue_go``), so ``port_m2s_valid`` is driven from a register of
       another name; five ``error_report`` bits and ``u_cfg.log_q[60..62]``
       have no partner either.
     - minor
     - The RTL keeps one register for each: ``port_m2s_valid`` is read from
       ``stage_issue_q``, and the report's port field, a constant of each
       port unit, is driven and not registered. The rtl check's list on
       route-3 (its points.txt) named no other merge. Route-5 predates the
       change; route-6 has it, and sign-off's rtl check passes on its placement.
     - sign-off ``rtl`` on route-3; bench, coverage on the changed RTL
   * - L17
     - Each spare cluster tied all gate inputs and both flops to one
       ``TIELOx1``: 203 pins on a net that reached 373 ps of slew at the fast
       corner (93 of the slew misses on route-3), and 40 of the router's
       largest nets.
     - minor
     - One tie cell for the flops and one for each copy of the gates, about
       20 pins each (route-6). On databases placed before that, the ECO stage
       splits any tie net of more than 24 loads into groups of 20, each with
       its own tie (400 new ties on route-3's 40 tie nets).
     - sign-off ``electrical`` on route-3; ``report_check_types`` at the fast
       corner and the tie split in ECO trials on route-3
   * - L18
     - The clock slew bar (60 ps at the typical corner) failed by 3 ps at one
       ``BUFx12f`` leaf of seven sinks in ``g_port[4]``, whose wire set the
       slew (66.9 ps at SS). Upsizing could not help.
     - minor
     - The ECO stage gives any leaf over 60 ps at SS a twin buffer from the
       same parent net for the far half of its sinks.
     - ECO trial on route-3 (one leaf split)
   * - C1
     - The core was sized at 53% from the synthesized netlist, before the
       clock tree, hold buffers and repair grew the standard cells by 14%,
       so the routed design reached 57.5% (route-10; 57.7% by sign-off's
       count) against 53 +- 2.
     - major
     - The core is sized for the grown area (``PLACE_GROWTH_PCT`` = 14 in
       the floorplan settings). The placed check projects the growth, and
       the final check judges the routed design at 53 +- 2.
     - ``scripts/check_floorplan.py`` on route-12's final database: 54.4%,
       aspect 1.601, die 54,440 um2 (sign-off counts 54.5%);
       ``--projected`` on every CI placement
   * - C2
     - After route-10's ECO the router's own checker still marked 22 places
       (end of line and notch) that the held routing rebuilt unchanged, and
       sign-off's drc sampled 105 of 522 windows, so a real violation could
       be left unseen.
     - major
     - The fixes move into the flow ahead of detailed routing, so the ECO
       has little or nothing to route, and ``make signoff`` runs the
       router's check over the whole final database in tiles
       (``flow/scripts/route_check_full.tcl``). The standalone check does
       not merge a net's wire with its own via enclosures, and all four
       places are such artifacts in route-10's GDS, so every mark is judged
       against the GDS (``scripts/route_marks.py``) and the check fails on
       any that the drawn metal does not clear.
     - ``make route-check`` on route-10 (1,404 marks, 1,401 cleared, 3
       two-net M2 line ends counted); on route-12's first final database
       1,398 marks, 1,396 cleared and 2 zero-area M2 end-of-line keep-out
       boxes counted; since commit 18ceb97 such a box is judged by the rule
       (no other metal inside the whole keep-out of any line end near it,
       with its own test in CI), and on route-12's final database all
       1,398 marks are cleared and the check passes
   * - C3
     - Route-10 was built outside ``make signoff``, in a copy of a flow
       folder, with a held session resumed after its script was edited under
       it, so no one command rebuilds the signed-off database.
     - major
     - ``make signoff`` builds, checks and signs off from a clean checkout.
     - route-12, ``make signoff`` in a fresh clone with an empty build
       folder: A0 SIGNOFF PASS, but the run was stopped and resumed at
       detailed routing and twice in its first ECO tail, and its final stage
       was rebuilt after a change to the ECO's margin (the second tail ran
       through in one start); rebuild-1, a plain ``make signoff`` in a fresh
       clone of d792e22, ran uninterrupted in 5:48:37 with every
       figure equal to route-12's, and closes it
   * - C4
     - Hold at FF was +0.7 ps on a scan input (``g_port[6]`` ``m2s_addr[0]``
       to the SI of ``in_use_q[44]``), and clock insertion (329.8 ps) and
       interface skew (77.7 ps) at SS were within 6% of their limits, with a
       larger core to come.
     - major
     - Scan inputs below 25 ps of hold slack get a buffer after the tree,
       leaves over 50 ps of slew at SS get a twin in the tree step, the
       repair after global routing aims 35% under the slew limit, and clock
       nets route on M4 to M7.
     - route-12: hold +5.2 ps at FF; insertion 315.3 ps and interface skew
       43.6 ps at SS after extraction (``scripts/clock_targets.sh``, first
       final database); setup at func SS +21.7 ps after the ECO's repair
       margin was raised to 20 ps (it was +13.3 ps with 5 ps)
   * - C5
     - The SDC in the hand-off views was the project's own, which sources a
       script of the sign-off tool to place port delays at the mean clock
       arrival, so chip integration could not read it.
     - major
     - ``make views`` writes an integration SDC per mode with every port
       delay resolved to a number at the final database's mean clock
       arrival, and sources nothing.
     - ``make views-check``: on route-10's views and on route-12's A0
       views, 22 func and 16 shift port slacks equal the project's
       constraints within 0.001 ps
   * - C6
     - A1's admission change adds gates from spares up to 30 um away to the
       credit loop, which must still close in one cycle at SS.
     - major
     - The change uses 12 spare gates in two clusters within 5.6 um of the
       cut, and A0 keeps the credit path's slack for it.
     - ``make a1-slack`` on A1 built from route-10: the credit path through
       the change goes from +857.5 ps to +603.6 ps at SS, the worst credit
       register stays at +275.6 ps; the trial on route-12's global-route
       database reads +362.3 ps with placement parasitics; on A1 built from
       route-12's final database the credit path through the change goes
       from +846.1 ps to +346.8 ps at SS after extraction, and is then the
       worst credit register; A1's sign-off passes with setup +21.4 ps at
       func SS
   * - D1
     - The default ``make signoff`` ran every stage on 8 threads, while
       route-12 routed on 12, and a stage repeats exactly only at a fixed
       thread count, so the default did not rebuild the released database.
     - major
     - Each stage's thread count is fixed in ``flow/flow.mk`` (12 from
       synthesis to detailed routing, 8 for the final stage; A1 on 7, the
       sign-off lines on 8 and 7) and is part of its stamp, so a plain
       ``make signoff`` is the release recipe.
     - rebuild-1: plain ``make signoff`` in a fresh clone of d792e22, every
       stage's result equal to route-12's (``runs/rebuild-1.rst``)
   * - D2
     - Detailed routing on 12 threads peaks near the machine's 47.2 GiB
       (46.0 GiB for release 1.0.1's design, more than the machine for the
       mended design with the C library's allocator), so anything beside
       it, or a machine with a little less memory, ends it hours into the
       run.
     - major
     - The router runs with jemalloc preloaded (``flow/flow.mk``,
       ``scripts/route_allocator.sh``, which installs Debian's libjemalloc2
       when it is missing, and ``flow/scripts/route_allocator.tcl``, which
       stops the step when it is not mapped). ``scripts/route_memory_check.sh``
       fails a make that will route at once when the machine's memory and
       swap are below the router's peak plus 2 GiB, and fails the stage
       before the router starts when less is free. The router's thread
       count stays, since it is part of the stage's inputs.
     - the check failing with 1.3 GB held by another process and with a
       larger peak set, and passing in rebuild-1 (``runs/rebuild-1.rst``).
       route-14 (``runs/route-14.rst``): with jemalloc the mended design
       routes to 0 violations with route-13's count after every iteration,
       wire length and vias, at a resident high-water mark of
       43,487,328 kB with nothing swapped, against 50,425,624 kB resident
       and swapped with the C library's allocator (route-13); the check
       holds that peak and passes with swap turned off, and the allocator
       checks fail on a missing library, on another library and without
       the preload
   * - D3
     - ``make signoff`` had never run uninterrupted (C3).
     - major
     - None needed in the flow: the stages take under six hours on this
       machine once nothing else runs beside detailed routing.
     - rebuild-1 (release 1.0.1: 5:48:37 in all). The mended design's
       stages take longer: detailed routing 4:28:41 in route-13 and the
       final stage 2:56:43 with its timing pass, so a whole
       ``make signoff`` of it takes about ten and a half hours; not yet run
       in one piece
   * - D4
     - The README named a tag, which does not travel with the repository.
     - minor
     - A release is named by its commit.
     - README
   * - D5
     - CI took 32:41 against its aim of 20 minutes.
     - minor
     - The flow's part runs on the stages' 12 threads beside 3 for the
       function groups, and each part records its threads, start and end.
     - ci-4: ``.ci/run`` in a clean clone with an empty HOME, 16:01
       (``runs/ci-1.rst``)
   * - D6
     - The router's whole-die check marked 1,398 places that its own last
       iteration did not, and a 598-line rule judge cleared them against
       the GDS.
     - major
     - The marks come from ``drt::check_drc`` itself: it keeps marks that a
       rule worker finds at the edge of the shapes it read, where it holds a
       via without the wire beside it. Each mark is checked again in a box
       under 1.4 um, where only workers that read every shape around it
       run, and the judge is removed.
     - gcd (5 such marks on the router's output, none found again);
       rebuild-1's routed and final databases; ``make route-check-bad`` (a
       wire 9 nm from another net's, marked again and failing the check)
   * - D7
     - The headers of the generated views and spare maps gave the absolute
       paths of the machine that built them.
     - minor
     - Generators name their sources from the project's root, and
       ``make views-check`` (A0) and the A1 line fail on any absolute path
       of the checkout or build folder in a text view.
     - the views of rebuild-1
   * - D8
     - The ECO's clock-leaf step moves to a leaf's twin the half of the
       sinks with the larger coordinate, whatever side the driver is on, so
       a leaf whose driver lies beyond its sinks keeps the farthest ones.
     - major
     - The twin takes the half of the sinks farthest from the driver
       (Manhattan distance), in ``flow/scripts/route_eco.tcl``.
     - route-13's first final stage: 3 clock pins at 105.96 ps of slew at
       TT, against 60 (``runs/route-13.rst``, section "Sign-off of A0");
       with the fix, the second final stage's A0 sign-off passes
       ``clocks`` with 55.5 ps at the worst pin (section "Sign-off of the
       second run")
   * - D9
     - The final stage repairs hold on estimates before the changed nets
       are routed, and only logs the hold that extraction reads after the
       splice.
     - major
     - Each splice writes its extraction's worst setup and hold slack;
       while either is under 1 ps a timing pass repairs again on that
       extraction (route-eco-timing in ``flow/flow.mk``), and after two
       such passes the stage fails. ``scripts/eco_timing_state.sh`` judges
       the figures and fails on a missing or unreadable state.
     - route-13's first final stage: +5.1 ps at the repair, -5.7 ps at FF
       after the splice and in sign-off, on 3 endpoints. The second final
       stage read +0.6 ps after its first pass; one timing pass added one
       hold buffer and read +5.1 ps, and A0's sign-off passes ``slack``
       with +5.1 ps at FF (``runs/route-13.rst``). The state script exits
       1 on route-13's first figures (-5.7 ps) and 2 on a non-numeric
       field, an extra line, an empty or missing file and a non-numeric
       floor (run by hand, not in CI)

Speed grade g1000
-----------------

The plan for the 1.0 GHz grade was read against its budgets, at its limits
and at mode changes. The rows below give each fault, the fix in the plan
and the run that covers it so far. The grade's full run and its sign-off
follow its trial (``runs/g1000-trial.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - G1
     - A g1000 netlist adds a retiming stage at edge 5, where the eight
       completion streams meet. The response then comes 8 cycles after the
       NDR, and a goal of at most 8 passes it although fence timing is
       broken.
     - major
     - The grade's goal is at most 7 (the response cycle less the NDR
       cycle). A slow completion stage is restructured within its cycle,
       never given another stage. The trial's only RTL change is in the
       hold buffer, away from the completion path.
     - ``latency`` at 1.0 ns on the patched RTL (``make g1000-bench``) and
       on the synthesized netlist (``make g1000-gate-bench``): 7 cycles; a
       copy of the A1 synthesized netlist with one more register on the
       response failed the bench's own check at 8 (run once by hand). The
       final netlist follows with the full run.
   * - G2
     - 18.0 mV (2.57%) at 120.9 mW at 850 MHz scales to about 3.0% at
       1.0 GHz. A grid judged just under 3% on the placed database, which
       has no tree and none of the extra hold buffers, ends over 3%.
     - major
     - The grid is sized for about 2.5% on the placed database with power
       from a 1.0 GHz workload run, at the typical corner as a share of
       0.7 V, and analysed again on the tree database.
     - ``g1000/scripts/ir_static.sh`` (within 1.3% of sign-off's drop on
       release 1.0.1) on the placed and tree databases of the trial, and
       ``make g1000-ir`` on g1000-c1's on the grade's outline: 2.144% and
       2.153%; sign-off's ``ir`` on the final database follows.
   * - G3
     - A g1000 change to a shared setting forces a 5:48 rebuild of the
       850 MHz grade, and detailed routing near 46 GiB on 12 threads has
       no measured basis for the new grade.
     - major
     - Everything that g1000 sets lives in files that only it reads
       (``g1000/``, its sign-off configuration and constraints), and its
       RTL change is a patch after the A1 patches. The router's peak is
       measured on its first iteration at two thread counts.
     - ``make stamps-check`` in CI (the eight 850 MHz stamps equal
       d792e22's) and ``make stamps-check-bad``; ``make g1000-route-trial``
       at 12 and 8 threads on g1000-t2 and at 6 threads on the grade's
       outline (g1000-c1: 44,866,704 kB, 44,273,316 kB with the mmap
       threshold fixed); the full route's measured peak follows
   * - G4
     - Release 1.0 fills 54.4% of its core. Hold buffering and sizing at
       1.0 GHz can exceed the 1.5% of cell area left in the slot, and a
       locked die area would then conflict with 53 +- 2.
     - major
     - The grade's limits leave the die area out. The trial measures the
       grade's area in release 1.0's slot, and the goal joins the limits
       from that area at 53 +- 2 and 1.6:1 with the pin order unchanged.
     - the trial's cell, tap and macro area; the goal in the grade's limits;
       g1000-c1 on the outline (56,339 um2): ``make g1000-stage-check`` at
       53.1% after the tree and 53.6% after global routing; the final
       database follows
   * - G5
     - The bench computes ``write_gbps`` as writes a cycle x 64 B x 0.85 for
       any period. At 1.0 ns it reads 108.80 for 2.000 writes a cycle, which
       is 128.0 GB/s, so a goal of at least 128.0 on that figure fails a
       design that meets it. This was found by the trial.
     - major
     - The grade's goal bounds ``write_gbps_at_1ghz``, the bench's figure x
       1.0 / 0.85, at 128.0, and sign-off computes it. The bench stays as it
       is, and the grade's own rate script and its pending row are gone.
     - ``signoff run --only bench,goals`` on the grade at 510645f: 128 (at
       least 128); the full sign-off run of the grade follows

Speed grade g1000: the RTL changes
----------------------------------

The grade's three RTL changes of its second part (``g1000/patches/02`` to
``04``: the offered stream decoded from its one-hot copy, the release
engine's choice made a cycle ahead, and a registered tick count in each
port) were reviewed before they ran in the flow. The review had the
requirements and the patches only, and worked concrete cases through
them. The rows give each finding and what became of it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - P1
     - With the engine idle, an answer for stream 3 in cycle 10 sets its
       mark for cycle 11. The first form of the pick saw only registered
       marks, so stream 3 was picked in cycle 11 and selected in cycle 12,
       a cycle after the unchanged RTL. A parked flush behind it answers
       a cycle later, against the eight-cycle bound from a completion to
       its response.
     - major
     - The next pick is chosen from the next cycle's marks: answers, parks
       to an empty list and the stream whose walk ends now. The cancel's
       marks are left out, since the blocked release's signal comes late
       from admission; a blocked release costs its streams one cycle.
     - ``make g1000-bench`` 12 of 12 at 1.0 ns after the fix; parking
       figures in the run record
   * - P2
     - Stream 5, alone in the buffer, ends its walk at the reserved tail
       in cycle 20 and is marked again. It was left out of the pick while
       it walked, so it was selected in cycle 22 instead of 21.
     - minor
     - A stream whose walk ends in the current cycle is a candidate for
       the next pick; it has no buffered entry, so its head is stable.
     - as P1
   * - P3
     - Stream 7 is due a recheck while stream 2 walks. The pick was valid
       only with no walk, so it was dropped and chosen again every other
       cycle, and half the walks that ended lost a cycle.
     - minor
     - A pick is kept while it is available, or due a recheck with no
       stream available, and is selected only when valid.
     - as P1
   * - P4
     - A kept recheck pick (stream 7) could be selected in the cycle after
       stream 2 was marked again, although a recheck is served only when
       no stream is marked.
     - minor
     - A recheck pick is valid only while no stream is available.
     - as P1
   * - P5
     - Could a pick be used after its stream lost its mark, its list or its
       head, or while it walks or has a buffered entry? Could two accesses
       meet at one bank?
     - none found
     - A stream's head moves only on the pop of its buffered entry, and a
       stream with a buffered entry is never picked or kept, so the pick's
       head registers hold its head when it is selected. The pick and the
       walking stream are left out of each new choice. A selection with a
       walk needs a flush arrival, which rules out a continuation read.
     - the review's cases; the bank assertion in ``wot_hold`` is not
       evaluated by the Verilator bench, which is built without assertions
   * - P6
     - The flush bit read from a link bank still steers the selection and
       the bank's address multiplexer in one cycle.
     - risk
     - Kept: only the choice left the path, and the continuation read
       already takes its address from the link output in the same way.
     - the grade's setup families at placement and global route
   * - P7
     - Is the offered stream's one-hot decode equal to the compare in every
       reachable state, including after reset and for stream numbers at or
       above the stream count?
     - none found
     - Both one-hot copies load with their entries and decode a stream
       number out of range to no bit. An assertion in ``wot_hold`` states
       the relation.
     - ``make g1000-hold-equiv`` (wot_hold's outputs unchanged from reset)
       and ``make g1000-hold-equiv-bad``
   * - P8
     - The copied tick count lags the configuration unit's by a cycle. A
       copy that came out of reset at 0 while the count did not would
       stamp early writes 0 and time them out early.
     - none found
     - Stamps and ages both use the copy, so every age is the old age a
       cycle later. The copy and the count share the synchronous reset, so
       both read 0 after reset.
     - ``make g1000-bench`` (errors run with the timeouts)
   * - P9
     - Synthesis could merge the eight identical tick copies back into one
       register.
     - risk
     - Synthesis keeps each port instance as a module of its own, so the
       copies stay apart.
     - the synthesized netlist of the grade has 72 tick-copy flops (eight
       ports of nine bits)
