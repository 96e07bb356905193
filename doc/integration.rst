Integration notes
=================

These notes are for the PHY top that carries two instances of ``tcd``,
each serving two ports. The ports and registers are in :doc:`interface`.

Clocks
------

``clk_core`` (850 MHz) and ``clk_axi`` (425 MHz) must come from the same
source, with ``clk_axi`` divided by two and its rising edges aligned with
those of ``clk_core`` at the block's pins. Every path between the two clocks
is timed as synchronous, with no synchronizer. The two arrivals at the
block's pins may differ by at most 25 ps, either way, at every corner. The
constraints add these 25 ps to the uncertainty of every path between the
two clocks (60 ps for setup and 33 ps for hold), and the block closes
timing with them at both corners. Its own trees are built from the
south-edge pins with matched insertion delays: the mean latencies differ
by 5.4 ps at SS and 1.3 ps at FF (``make check-clocks`` fails above
15 ps).

Port budgets
------------

The block meets these budgets, counted from the mean clock arrival at its
own port registers. The top's paths get the rest of the cycle.

=============  ==========  ========================================
ports          clock       budget inside the block
=============  ==========  ========================================
``sym_*`` in   clk_core    530 ps input delay outside, 0 ps minimum
``sym_phase``  clk_core    590 ps output delay outside
``sb_*``       clk_core    590 ps output delay outside
``s_axi_*``    clk_axi     1290 ps each way outside
``scan_*``     shift mode  3000 ps each way of the 10 ns shift cycle
=============  ==========  ========================================

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every
output to see 4 fF.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous and may be asserted and
released independently, each held low for at least three ``clk_axi``
cycles. Both are synchronized on ``clk_axi``, so ``clk_axi`` must run
whenever a reset is to take effect. The AXI readies close one ``clk_axi``
edge before either domain's registers are cleared, and every transfer
taken before that is answered after a core reset. An AXI reset drops the
transfers in flight, as the AXI4-Lite reset of the interface does on both
sides. The source of symbols must follow ``sym_phase`` after a core reset,
since the phase starts again at port A.

Power
-----

The block's supply pins are its M9 straps. The chip grid on M8 and M9 is
drawn over the block. The static IR-drop budget of 2% per rail is checked
with the block fed only through the PHY's supply bumps, which are assumed
to land on the block on a 50 um grid for each rail, the VDD grid centred on
the core and the VSS grid offset from it by half a pitch in both
directions (9 VDD and 8 VSS bumps). Each bump is assumed to sit on a 16 um
square pad that joins every M9 strap of its net running under it, through
vias along the pad's whole width. The analysis models those vias as points
every 4 um along the covered straps (the list is in the sign-off
configuration). With one point a bump on the nearest strap, the same grid
read 2.32% on VSS, so the pad size matters. If the top's bumps land
elsewhere or farther apart, its pads are smaller, or the top's own grid
drops part of the 2%, the two shares must be agreed, since the drops of
the levels add.

Scan
----

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, at most 750 flops each.
Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_axi``; both
clocks run at 100 MHz in shift mode with ``scan_en`` high. The chains
invert at each flop.

Hand-off views
--------------

``make views`` builds the views from a clean checkout. They are not kept
in the repository.

=====================================  ==========================================
file (under ``build/flow``)            content
=====================================  ==========================================
``final/tcd.gds``                      layout, cells merged
``views/tcd.lef``                      abstract, pins on their edges, supplies on M9
``final/tcd.v``                        routed netlist, scan included
``final/tcd.sdc``                      constraints of the routed block
``views/tcd_slow.lib``, ``_fast.lib``  timing models, one corner a session
``views/tcd_slow.spef``, ``_fast``     extracted parasitics
``views/tcd_MODE_CORNER.rpt``          timing reports for ``func`` and ``shift``
                                       at the slow and fast corners
=====================================  ==========================================

The timing models are written from the constraints without their input
driving cells, so that no arc carries the driver's delay. The timing
reports come from the open timer of the place-and-route flow with the
extracted parasitics. They read a few picoseconds apart from the sign-off,
whose figures are in the runs record.

