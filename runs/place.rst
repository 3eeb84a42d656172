Placement runs
==============

place-0
-------

The first placement on the designed floorplan (core 282.150 x 176.310 um)
reached global placement and timing repair with the RTL as first written, at
24 streams.

.. code-block:: text

    resizer report_wns
    wns max -25.21
    tns max -68.99
    Startpoint: u_cfg/timeout_limit[1]$_SDFF_PN0_
    Endpoint: g_port[0].u_port/stage_retired_q$_SDFF_PN0_

The worst path ran from the timeout register through the sweep's stamp
compare into the 256-way tag-flag look-up of port 0. Utilization came out at
50.7% against 53%, because the core sizing counted the synthesis buffers that
timing-driven placement then removed. The core sizing was changed to leave
them out, and the admission stage was restructured to work from registered
per-stream flags (commit 66cbdb5).

place-1
-------

The RTL of commit 77c133d (24 streams) with the flow scripts of commit
aa76d11, through detailed placement with timing repair at SS and FF. The
layout picture is ``place-1/layout.png`` (from ``flow/scripts/picture.py``).

.. code-block:: text

    detailed place report_tns
    tns max 0.00
    worst slack max 7.70
    detailedplace__design__instance__utilization 0.541087
    detailedplace__design__instance__count__stdcell 118687
    Startpoint: u_ingress/lane_packet[193]$_SDFF_PN0_
    Endpoint: u_admit/owed_q[19]$_SDFF_PN0_

============================= ========== ==========
figure                        place-0    place-1
============================= ========== ==========
WNS at SS, ideal clocks (ps)  -25.2      +7.7
TNS at SS (ps)                -69.0      0
hold at FF before the tree    not read   +0.84
core (um)                     282 x 176  273 x 171
utilization                   50.7%      54.1%
============================= ========== ==========

The worst paths of place-1 are the owed-credit update in admission (+7.7 ps)
and the port's queue head into the tag-flag look-up (+9 to +13 ps on ports 1,
2 and 7). The owed-credit path is part of the credit loop, where the plan
keeps 150 ps of slack for the A1 admission change; that margin is not met
yet. Not run: the clock tree, routing, and the floorplan check on the detailed
placement (it ran on global placement and passed).
