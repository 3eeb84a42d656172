synth-1: first synthesis
========================

The whole RTL, as first written and at 32 streams, was synthesized by the flow
at the slow corner with the hierarchy kept (``SYNTH_HIERARCHICAL = 1``), so
that cells could be counted by unit.

.. code-block:: text

      128012 2.51E+04 meagre_wot
        8433  936.692 wot_admit$meagre_wot.u_admit
       13382 1.69E+03 wot_hold$meagre_wot.u_hold
       10157  1.3E+03 wot_merge$meagre_wot.u_merge
        3741  464.985   wot_port_queue$meagre_wot.g_port[0].u_port.u_queue
        5432   592.05   wot_port_tags$meagre_wot.g_port[0].u_port.u_tags
    Chip area for top module '\meagre_wot': 25081.581140

=========== =========== ===========================
unit        cells       area (um2)
=========== =========== ===========================
eight ports 85,700      about 10,160 of logic
``u_hold``  13,382      1,700 of logic
``u_merge`` 10,157      1,310
``u_admit`` 8,433       937
``u_cfg``   6,350       about 685
other units about 4,000 n/a
total       128,012     25,082 with 9,972 of macros
=========== =========== ===========================

The plan estimated 48,000 cells and 8,000 um2 of logic. In each port the 256
in-use and retired tag flags with their look-up and free-tag pick (5,432
cells) and the eight-entry issue queue (3,741) dominate, and neither depends
on the stream count. Every accepted count from 24 to 32 therefore lies far
above 48,000, and 24 is nearest: ``NUM_STREAMS`` became 24 (commit 77c133d).
At 24 the same flow gave 121,870 cells (run place-1). The core is sized from
the synthesized netlist, not from the plan's 233 x 146 um.

Open: the cell count stays at about 2.5 times the plan. Reducing the port's
tag logic and queue is an RTL change that has not been tried.
