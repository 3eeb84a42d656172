Integration notes
=================

``meagre_wot`` is delivered as one hard block per cluster of eight CXL x8
ports, two per processor. Its north edge faces the mesh stop, two rows away,
and its south edge abuts the eight CXL controllers in port order. These notes
give what the chip has to provide around the block. Port definitions and
behaviour are in *Interface specification*, and the floorplan and clocking in
*Meagre-WOT specification*.

Clocks and resets
-----------------

* ``clk`` comes from the chip clock tree at 850 MHz. The insertion delay from
  the ``clk`` pin to our registers is at most 350 ps at the slow corner, and
  the figure for each corner is in the Liberty view. The chip tree must
  balance our ``clk`` pin against the mesh stop and the controllers with that
  figure, because neither of them has a deskew stage.
* ``ref_clk`` is a free-running 100 MHz clock with no phase relation to
  ``clk``. It must run whenever the block is out of reset, because it drives
  the completion timeout.
* ``rst_n`` must reset the fabric's credit counters for this block (to 16 a
  class) and the eight port controllers together with the block. The block
  starts with 16 M2S credits a port and no tag in use, and NDRs or credits for
  writes from before the reset would otherwise be taken as new. Both clocks
  must run while ``rst_n`` is released.
* After ``rst_n`` is released the block clears its count banks.
  ``fab_req*_ready`` stays low until that ends, and the fabric must wait for
  it rather than count cycles.
* ``ref_rst_n`` can be asserted alone. The ``clk`` domain keeps working, and
  a completion timeout may fire up to one tick early.

The minimum length of each reset is given in *Interface specification*,
section "Resets". ``rst_n`` and ``ref_rst_n`` can be asserted asynchronously
and are released through our own synchronizers.

Fabric
------

The mesh stop must meet these rules:

* It holds 16 credits of each of the four classes after reset, spends one for
  every write or flush of that class, and never sends a write or flush
  without a credit of its class. Configuration packets need none.
* It treats ``fab_req0_ready`` and ``fab_req1_ready`` as one ready, since
  they are always equal.
* It takes a response in every cycle that ``fab_rsp_valid`` is high, because
  the response port has no back-pressure.
* It expects flush answers of one stream in flush order, and answers of
  different streams in any order.
* It turns a credit returned on ``fab_crd_return`` into a packet on our pins
  within five cycles, if one class alone is to reach two packets a cycle.

Only the last item is a performance condition. A longer loop lowers the rate
of a single class but not correctness.

Port controllers
----------------

Each controller must meet these rules:

* It buffers 16 RwD headers, matching the 16 credits that the block holds
  after reset.
* It returns a credit on ``port_m2s_credit`` only for a header that it has
  taken, one pulse a header.
* It returns in each NDR the tag of the RwD header that it completes.
* It sends NDRs without waiting for the block, which takes one NDR a port a
  cycle and has no back-pressure on ``port_s2m_*``.

Power failure
-------------

The platform reports a power failure by raising ``pwr_fail``, which may be
asynchronous and must stay high until ``rst_n``. The sequence is:

#. The block synchronizes ``pwr_fail`` in two ``clk`` cycles. From then on it
   returns no credits and drops any write or flush that still arrives,
   counting it in ``DROPPED``. Configuration packets are still served.
#. Parked packets are released and issued as usual. Outstanding writes
   complete or are retired by the timeout sweep.
#. ``pwr_fail_done`` rises, and STATUS bit 2 reads 1. No RwD header leaves
   after this point.
#. The platform reads the write log of every port through configuration reads
   of ``0x800`` to ``0xFFF`` and records each entry whose response status
   shows the tag in use or retired. These are the writes that never
   completed.

The wait in step 3 is bounded by the programmed timeout plus one sweep pass
and one tick, about 75 us with the reset value of 64 ticks, when an NDR is
lost. With ``CONTROL.timeout`` set to 0 a lost NDR keeps ``pwr_fail_done``
low, so the platform must keep the timeout enabled or bound the wait by its
own hold-up time and dump the log anyway. The dump in step 4 is 2,048 reads,
at least 2,048 cycles (2.4 us) at one response a cycle.

Timing at the boundary
----------------------

=============================== ======== ====================== ===============
interface                       side     input and output delay external load
=============================== ======== ====================== ===============
``fab_*``                       north    530 ps                 6 fF
``port_*``                      south    470 ps                 3 fF
=============================== ======== ====================== ===============

The delays are counted from the mean clock arrival at our boundary registers,
with a ``BUFx2`` driver on every input. The mesh stop and the controllers must
launch and capture within these budgets against the same mean arrival. The
block holds the skew of its port registers to 80 ps and its insertion delay
to 350 ps so that this reference stays valid without deskew. Every fabric and
port signal is registered inside the block, and hold is met inside the block
with an external minimum delay of 0.

Pins
----

============================================================= =======================================================
pins                                                          edge
============================================================= =======================================================
fabric request, response and credit pins                      north, over the centre of the block
``clk``, ``rst_n``                                            north centre
port pins                                                     south, port 0 at the west end, each port in its own slot
``ref_clk``, ``ref_rst_n``, ``pwr_fail``, ``pwr_fail_done``   west
scan pins                                                     east
============================================================= =======================================================

Power pins are on M8 and M9 over the whole block. Signal routing uses M1 to
M7, so the chip can route over the block on M8 and above.

Hand-off views
--------------

The Makefile builds these views from the routed database of each revision.

================ =============================================================
view             contents
================ =============================================================
GDS              layout of A0 and of A1
LEF              abstract with pins, obstructions on M1 to M7, power pins
Liberty          timing model at SS (0.63 V, 100 C) and FF (0.77 V, 25 C)
netlist          Verilog netlist after routing, spares included
SPEF             parasitics at each corner
SDC              constraints of the ``func`` and ``shift`` modes
spare map        spare cells with type, location and scan position, for A0 and A1 (to come)
================ =============================================================

The A1 views differ from the A0 views only in metal and via layers, and the
A1 spare map marks the spares that the two A1 changes use.
