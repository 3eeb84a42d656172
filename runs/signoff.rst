Sign-off run on route-3
=======================

The first whole run of ``signoff run signoff/meagre_wot.toml`` (signoff 1.6d)
on a routed database: route-3's ``6_final.odb`` and ``6_final.gds`` (see
``route.rst``), with ``-D flow=build/flow-taps -j 6 --record``, from the
checkout at commit e21897a (the flow inputs of that database are those of
route-2, f8cf84e, with the macro track ECO). Route-3's detailed routing ran
its first iteration only, so the routing, deck and LVS checks were expected to
fail, and they did.

Verdict, 1 h 54 min on 6 cores (12.8 GB peak for the command itself):

.. code-block:: text

    SIGNOFF FAIL meagre_wot (not signed off): 19 passed; failed: rtl, routing,
    power, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

No pending row named a sign-off check when it ran, so every miss counted as a
failure; the rows are in ``signoff/pending`` now.

The power and drop checks stopped in this run on a workload name that named
no bench run (``test=workload +seed=1`` for the run ``+test=workload
+seed=1``). With the name corrected, and the bench's sustained window
(``workload_start_ns`` to ``workload_end_ns``), they ran alone on the same
database (``--only power,ir --out build/signoff/power``) and passed: 120.4 mW
(94.5 mW of it the SRAMs' stated figures, 7.1 mW clock), static drop 2.98%
(20.8 mV) against the 3% limit. Both rest on the SRAMs' stated power and are
estimates.

Results by check
----------------

==============  ======  ======================================================
check           result  what it found
==============  ======  ======================================================
lock            pass
design          pass    14 items
bench           pass    16 items
coverage        pass    lines 100% (1,007 of 1,007), branches 99.4% (353 of 355)
mutants         pass    28 of 30 caught (93.3%), control 16 of 20 (80%); six
                        survived (see below)
gatesim         pass    24 items, synthesized and final netlist
size            pass
equiv           pass    final netlist equal to the synthesized one (scan off)
rtl             fail    47 of 17,129 register next states and 8 of 654
                        outputs differ; ports, clocks, resets and macro inputs
                        pass (see below)
structure       pass    two listed latches (the lockups), 16 listed constant outputs
crossings       pass
placement       pass
macros          pass
grid            pass
routing         fail    3 of 39 items: the first iteration's residue, e.g.
                        18,384 M2 end-of-line keep-outs, cut spacing on V3 to V5
antenna         n/a     the kit has no antenna rules
drc             fail    12 rules in 105 of 522 windows (M4 spacing and bends,
                        V4 and V5 spacing, corner spacing on M2 and M3);
                        48,316 markers of rules that stock blocks break too
lvs             fail    2,713 shorts, the router's shorts; opens, ports and
                        wells pass
power           error   workload name (passes alone, above)
ir              error   workload name (passes alone, above)
corners         pass
parasitics      pass
slack           fail    setup at func SS: -27.5 ps, 31 of 35,523 endpoints,
                        -384 ps in all; every other mode, corner and hold pass
clocks          fail    clock slew 62.98 ps against 60 at TT, two pins of
                        ``g_port[4]`` (``dump_data[62]``)
electrical      fail    data slew over 320 ps at 74 pins (SS) to 168 (FF),
                        worst 384 ps on a 101-load net in ``g_port[0].u_tags``;
                        ``scan_in[5..7]`` unbuffered
sdc             pass
constrained     pass
exceptions      pass
goals           pass    108.8 GB/s, flush latency 7 cycles
record          n/a     19 figures written to ``runs/signoff.csv``
==============  ======  ======================================================

Slack by mode and corner
------------------------

Worst slack in ns from sign-off's timing (``timing/MODE/CORNER/sta.tsv``),
with extracted parasitics; the SRAM paths rest on typical-only Liberty.

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      -0.0275     +0.0168
func    TT      +0.2554     +0.0091
func    FF      +0.3652     +0.0021
shift   SS      +0.3141     +0.0168
shift   TT      +0.5143     +0.0091
shift   FF      +0.6053     +0.0021
======  ======  ==========  ==========

The worst setup path runs from ``u_cfg/timeout_limit[5]`` in the
configuration block to ``g_port[3].u_port/stage_in_use_q``: the inverted
limit fans out through two placement buffers across the die, and inside the
tag tracker a BUFx24 drives 101 loads (82.7 fF), after which the first gate
takes 157 ps. The same kind of wide net gives the worst data slew
(``g_port[0].u_port/u_tags``). Both are for timing repair on the routed
database with extracted parasitics.

Own checks on the same database
-------------------------------

=====================  ======  ================================================
check                  result  figures
=====================  ======  ================================================
clock targets          pass    SS insertion 250.6 / 282.9 / 319.5 ps (min,
                               mean, max), interface skew 60.3 ps; TT 251.5 /
                               56.2; FF 217.2 / 56.0 (extracted SPEF, both
                               modes alike)
scan shift             pass    eight chains of 2,145 to 2,154 cells, 2,218
                               bits each, no mismatch
four-state reset       pass
floorplan check        fail    utilization 57.5% against 53 +- 2; the four
                               hold-buffer SRAMs 0.42 um past the core edge
                               and 24 rows inside their halo (the track ECO
                               of route-2); SLVT 2.50% (3,365 of 134,466),
                               spares 2.16%, reach 26.8 um, pins and chains
                               pass
A1 trial               fits    admission 12 gates, credit path 682.4 ps at
                               SS, proven; sticky 9 gates and a spare flop,
                               status path 477.0 ps, proven (placement
                               parasitics: the changed nets are not rerouted)
views                  built   GDS, LEF, Liberty at SS, TT and FF (one session
                               a corner), netlist, SPEF, SDC
=====================  ======  ================================================

The rtl check
-------------

The check proves each register's next state and each output of the final
netlist equal to the RTL's, with registers matched by name. Synthesis had
merged registers that the RTL keeps apart, and a merged register's partner
is then missing or different, so the proof fails where no reachable state
differs:

- ``select_q[14]`` and ``log_read_q[1]`` of ``u_cfg`` (design review L14): the
  next states of the response queue's 44 data bits differ, as they did on
  cts-2; the RTL change is made, for the next pass.
- ``m2s_valid_q`` and ``stage_issue_q`` of each port unit, both loaded with
  ``issue_go``: the netlist drives ``port_m2s_valid[0..7]`` from
  ``stage_issue_q``, so those eight outputs and registers have no partner
  (L16). On cts-2 the outputs matched; why the same netlist structure matched
  there was not found in this session.
- Five ``error_report`` bits and ``u_cfg.log_q[60..62]`` have no partner; the
  cause was not looked for in this session (L16).
- 13 further registers were undecided (``points.txt`` of the run).

Surviving mutants
-----------------

The mutant check passes its bars, but six mutants survived, and each needs a
better test (none has been written yet):

- ``rtl/wot_port.sv:263``, a reset constant of ``m2s_meta_q`` inverted;
- ``rtl/wot_merge.sv:134``, a constant bit in ``STREAM_BITS'(s) > answer_stream_q``;
- ``rtl/wot_merge.sv:158``, ``!rst_n`` stuck in the answer gate's enable;
- ``rtl/wot_admit.sv:435``, ``~rst_n`` stuck in a stream's clock enable;
- ``rtl/wot_cfg.sv:349``, the reset of ``tick_seen_q``;
- ``rtl/wot_admit.sv:114``, ``lane0_hit[s] & flush_ready_next[s]`` stuck at 1.

One more (``u_hold.g_bank[0].u_header`` chip enable stuck at 1) was set aside
by the check, and one was proved equivalent.

Runtime and memory
------------------

Sign-off's checks ran six at a time; the longest were rtl (6,811 s), drc
(4,234 s over 105 windows), routing (4,049 s in tiles, one tile at 12.7 GB)
and mutants (4,409 s). The own checks took 22 minutes one after another (clock
targets 5, scan shift 4, A1 trial 11), and the views 10 minutes (three
Liberty sessions, one a corner).
