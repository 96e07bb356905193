Integration notes
=================

These notes are for the PHY top that carries two instances of ``tcd``,
each serving two ports. The ports and registers are in :doc:`interface`. The
figures are from the layout of release 1.1, as run ``release-1.1`` rebuilt
it from a clean checkout, with the netlist, GDS and extractions whose
checksums the hand-off manifest gives. That run signed the block off with
+58.8 ps of setup slack at SS and +7.6 ps of hold slack at FF, on a die of
170.208 by 108.0 um with 41,225 placed cells (6,249 um2) and the eight
SRAMs. Where the top must rebalance, release 1.0's figure (run ``freeze``)
is given beside the new one.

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
south-edge pins with matched insertion delays, whose means differ by at
most 5 ps (below, and ``make check-clocks`` fails above 15 ps).

Clock trees
-----------

The top balances its own clock tree against the block's insertion delays,
from the clock pin to each sink, as measured on the final layout with its
extracted parasitics (``make clock-trees`` and ``make check-clocks``, run
``release-1.1``, and run ``freeze`` for release 1.0). A latency is taken
midway between the early and late arrival.

=====================================  ==================  ==================  ==================  ==================
figure                                 SS                  FF                  SS, release 1.0     FF, release 1.0
=====================================  ==================  ==================  ==================  ==================
``clk_core`` registers                 218.4 to 240.3 ps   122.4 to 142.3 ps   219.9 to 238.7 ps   122.3 to 139.2 ps
``clk_core`` register mean             228.9 ps            132.8 ps            230.2 ps            132.5 ps
``clk_core`` register skew             21.9 ps             19.9 ps             18.8 ps             16.9 ps
``clk_core`` SRAM clock pins (16)      155.7 to 170.0 ps   84.7 to 100.9 ps    153.3 to 176.6 ps   88.0 to 104.4 ps
SRAM clock lead on the registers       58.8 to 73.2 ps     31.8 to 48.1 ps     53.6 to 76.9 ps     28.1 to 44.4 ps
worst hold slack at the SRAM inputs    +88.2 ps            +17.0 ps            +95.2 ps            +20.7 ps
``clk_axi`` registers (80)             224.6 to 226.0 ps   128.2 to 130.0 ps   230.8 to 232.5 ps   135.6 to 138.7 ps
``clk_axi`` register mean              225.3 ps            128.9 ps            231.7 ps            137.5 ps
``clk_axi`` register skew              1.4 ps              1.8 ps              1.7 ps              3.1 ps
mean ``clk_core`` less ``clk_axi``     +3.6 ps             +3.8 ps             -1.5 ps             -5.1 ps
=====================================  ==================  ==================  ==================  ==================

The ``clk_core`` registers (7,190, against 7,173 in release 1.0) keep
their mean within 1.3 ps of release 1.0's. The ``clk_axi`` registers now
arrive 6.4 ps earlier at SS and 8.6 ps earlier at FF, so that ``clk_axi``
leads ``clk_core`` at the registers by about 4 ps where it trailed before.
The top must take both insertion delays from the release 1.1 timing
models, which carry each clock pin's delay over all its sinks as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables of the clock's
slew at the pin.

The SRAM clock pins are tapped early on purpose, so that the SRAMs' input
hold is met without buffer chains. Their figures rest on the SRAM's
typical-only view and are estimates.

Release 1.1 gates the clock of most registers (6,860 of 7,190 on
``clk_core``, behind 121 gates). Each gate drives its group through a
subtree of its own, which holds 217 of the tree's 275 buffers, and is fed
from the trunk at the depth at which its branch ends with the free
registers. A large group thus has its gate near the clock pin and a small
one further down, and the register skew grows by only 3 ps over release
1.0. The 16 SRAM gates sit beside the SRAM clock pins, on the buffer that
is tapped for the lead. For a gate the table gives the arrival at its
clock pin and the insertion delay below it (``make clock-trees``, run
``release-1.1``).

=========================================  ==========================  ==========================
figure                                     SS                          FF
=========================================  ==========================  ==========================
ACS loop gate (1,621 registers)            70.0 ps, 150.7 to 157.9 ps  41.4 ps, 81.4 to 87.6 ps
branch-metric copies' gate (168)           130.6 ps, 93.3 to 96.1 ps   76.3 ps, 51.1 to 54.0 ps
LIFO entry gates (88, 27 registers each)   138.0 to 168.8 ps,          84.8 to 102.8 ps,
                                           64.6 to 93.3 ps             33.2 to 51.0 ps
SRAM gates (16)                            104.0 to 117.8 ps,          57.4 to 73.4 ps,
                                           51.4 to 52.4 ps             27.1 to 27.6 ps
group means less the register mean         -8.0 to +4.8 ps             -7.5 to +3.8 ps
=========================================  ==========================  ==========================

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

Within these budgets the ports keep at least +248.5 ps of setup slack at
SS (``sym_port``) and +7.9 ps of hold slack at FF (``s_axi_wdata[7]``),
from ``make path-classes`` on run ``release-1.1``. The output register is
held against the east edge, level with the ``sb`` pins, and the ``sb_*``
outputs keep +409.5 ps of setup slack at SS and +47.0 ps of hold slack at
FF, against +412.7 and +48.0 ps in release 1.0. The record of release
1.1's reports gives these paths before and after.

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

Chip grid and static IR drop
----------------------------

The block's supply pins are its M9 straps. The chip grid on M8 and M9 is
drawn over the block, and the static drop was analysed with it as drawn
there. The top must keep it so:

- M8 and M9 straps 2.0 um wide, VDD and VSS 1.0 um apart, one pair every
  6.0 um, as ``flow/settings.tcl`` draws them.
- Supply bumps on a 50 um grid for each rail, the VDD grid centred on the
  core and the VSS grid offset from it by half a pitch in both directions
  (9 VDD and 8 VSS bumps over the block).
- A 16 um square pad under each bump, joined to every M9 strap of its net
  that runs under it by vias along the pad's whole width.

The abstract blocks every layer over the block, M8 and M9 included, so the
block's own straps are the top's grid there. The top joins its bumps to
the M9 strap pins and draws no straps of its own over the block.

The analysis models each pad's vias as points every 4 um along the covered
straps (the list is in the sign-off configuration). With those pads the
worst drops are 0.82% on VDD and 0.90% on VSS (run ``release-1.1``),
against 0.99% and 1.08% in release 1.0 (run ``fourth-pass``). The drop
fell with the SRAMs' power in the sign-off's workload (44.4 against
54.0 mW), since an SRAM clock pin now takes an edge only with an access.
With one point a bump on the nearest strap, the release 1.0 grid read
1.69% on VDD and 2.32% on VSS on the layout of run ``third-pass``, so the
pad size matters. All these figures count each SRAM at its Liberty clock
power plus 2 mW. The levels' drops add within the shared 2%: the top's own
grid from its bumps to the block's M9 takes the rest of each rail's 2%,
and if the bumps land elsewhere, farther apart or on smaller pads, the two
shares must be agreed again.

Power
-----

The block's power at each corner, for the PHY's budgets, comes from the
routed netlist's own activity: a zero-delay simulation of the sustained
workload (a symbol in every slot of both ports), of both ports turned off
by ``CTRL`` with the clocks running and no symbols, the Energy-Efficient
Ethernet idle case, with ``sym_data`` held or random in every cycle, and
of port B turned off with a symbol in every slot of port A
(``make power-report`` on the layout of run ``release-1.1``, figures in
mW). The idle windows start at least 600 cycles after the ``CTRL`` write,
when every gate of an idle port has closed. Dynamic power is internal plus
switching power of the standard cells, and the SLVT share is of their
leakage. SLVT cells are 3.3% of the cell count.

======  ===================  ========  ========  =====  =====  ==========
corner  activity             dynamic   leakage   SLVT   SRAMs  block
======  ===================  ========  ========  =====  =====  ==========
SS      workload             17.89     0.336     22.0%  28.57  46.79
SS      idle                 1.02      0.430     24.4%  1.03   2.48
TT      workload             22.19     0.039     31.9%  28.57  50.79
TT      idle                 1.27      0.050     34.5%  1.03   2.35
TT      idle, toggling bus   1.34      0.050     34.5%  1.03   2.42
TT      port B idle          16.62     0.041     31.9%  14.80  31.46
FF      workload             29.09     0.023     34.8%  28.57  57.68
FF      idle                 1.66      0.029     37.5%  1.03   2.72
======  ===================  ========  ========  =====  =====  ==========

- The SRAM has one typical view (0.7 V, 25 C), read at every corner, which
  charges each clock edge of a pin whatever the macro does. Since each pin
  now sees an edge only with an access, the SRAMs take 28.57 mW under the
  workload, half of that with one port idle and only their leakage with
  both ports idle. With the requirement's 2 mW a SRAM instead, the block
  takes 34.2, 38.2 and 45.1 mW under the workload at SS, TT and FF. The
  SRAM figures are estimates.
- With both ports idle only the CSRs, the counters, the reset sequences,
  the slot phase, the schedules, the enable pipeline and the clock trees
  above the gates keep switching. A toggling ``sym_data`` costs 0.07 mW,
  since the input register follows the block enable.
- Under the workload the gates pass nearly every edge, and the standard
  cells take 0.49 mW more than in release 1.0 (21.70 mW at TT), in the
  gated subtrees, the gates and the hold buffers. The record of release
  1.1's power gives both releases side by side and the clock edges at
  every gate and SRAM pin.
- Not run: FF at a high temperature (the kit's FF library is at 0 C only,
  so SS at 100 C is the leakiest corner it has), the SRAM at SS or FF (no
  view), a typical extraction (TT uses the slow one, which the kit's single
  set of extraction rules makes the same as the fast one), glitch power,
  which a zero-delay simulation cannot show, and the toggling and port B
  idle cases at SS and FF.

Antenna
-------

The kit has no antenna rules, so the sign-off checked none, and the block
has no antenna diodes. The top's own antenna check, with the block's GDS
merged, must cover the block's nets. The longest routed net on each layer
of the final layout, from ``make antenna-lengths`` (run ``release-1.1``),
in um:

=====  ===============  ============  =====================================
layer  length on layer  total length  net
=====  ===============  ============  =====================================
M1     none             --            no signal wire on M1
M2     60.34            72.72         ``_04384_``
M3     54.39            65.75         ``_06214_``
M4     55.73            99.09         ``clknet_0_u_port_b_u_lifo__0038_``
M5     64.51            71.03         ``_06226_``
M6     145.22           250.02        ``clknet_0_clk_core``
M7     98.56            250.02        ``clknet_0_clk_core``
=====  ===============  ============  =====================================

The longest net is now the root net of ``clk_core``, which feeds the
first buffers of the tree, the ACS loop gate and the eight SRAM tap
buffers. Its 250.02 um compare with 205.62 um for the longest net of
release 1.0 (``clknet_1_0__f_clk_core``).

Scan
----

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, at most 750 flops each.
Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_axi``; both
clocks run at 100 MHz in shift mode with ``scan_en`` high. The chains
invert at each flop. Chains 0 to 13 hold 480 flops, chain 14 holds 470 and
chain 15 holds 76, 7,266 in all (run ``release-1.1``).

``scan_en`` is also the test enable of every clock gate, so each gate
passes the clock in shift mode. The timer does not carry a rising edge
through a gate whose test enable the shift constraints hold at 1, so the
shift-mode timing reports cover only the 330 ungated ``clk_core``
registers and the ``clk_axi`` chain. The hops between gated registers are
timed in functional mode, where the scan inputs are checked too. Their
worst hold slack there is +8.9 ps at FF, at the scan input of
``u_port_a.u_lifo.g_entry[42].payload[7]`` (hand-off timing report of
functional mode at FF).

The chains of the routed netlist are handed off in
``views/tcd_scan_chains.txt``, which ``scripts/scan_view.py`` writes from
the final netlist under ``make views``. The order changes with every
layout, so the view must be taken from the same release as the netlist.
It is plain text with one record a line, named by its first word, and
``#`` starts a comment. A block from ``chain`` to ``end`` follows for each
chain, in chain order.

============  ====================================================================
record        fields
============  ====================================================================
``chains``    number of chains (16)
``flops``     at the top, the scan flops of all chains, and in a block, those of
              the chain
``chain``     chain number
``scan_in``   scan input port
``clock``     shift clock (``clk_core`` or ``clk_axi``), flops on its rising edge
``flop``      position from the scan input (1 is driven by ``scan_in``),
              polarity at the flop's SI, instance name
``scan_out``  scan output port and the polarity there
``end``       end of the chain's block
============  ====================================================================

A polarity is ``true`` or ``inverted``, for the data at that point against
the data applied at the chain's scan input. Inverters and buffers on a hop
are counted in it and not listed. An instance name is the netlist's,
without the backslash of an escaped identifier. The generator stops
without writing the view when a chain does not reach its own scan output,
a flop is on two chains or on none, a chain is clocked other than above
or holds more than 750 flops, the scan ports are not 16 bits wide, or a
statement of the netlist cannot be read.

SRAMs
-----

The eight SRAMs (``u_sram_*.u_macro``) are the kit's two-port
``fakeregfile_128x64``, 128 words of 64 bits with one write and one read
port. The kit ships its LEF, a Liberty view and no layout. The block's GDS
therefore holds, for each SRAM, a reference to an empty cell named
``fakeregfile_128x64`` at the placed origin and orientation (R0, pins
facing west), and the block's own wiring ends on the SRAM's LEF pins. The
top must merge the SRAM's layout into that cell before its DRC and LVS.
The sign-off checked the block's GDS with the SRAMs as black boxes taken
at their LEF pins.

The SRAM's Liberty view is typical only (0.7 V, 25 C). The block's
constraints use it at both corners and derate its cell delays by 10%
(late 1.10, early 0.90) against the standard cells' 5%. Every timing
figure on a path into or out of an SRAM is therefore an estimate, and so
is the IR drop, which counts each SRAM's Liberty power plus 2 mW.

Timing inside the block
-----------------------

The timing models carry only the ports' arcs, so the top cannot see the
paths inside the block between ``clk_core`` and ``clk_axi`` registers (the
CSRs to the core, the core's status to the CSRs, and the reset sequence).
These are timed inside the block as synchronous, and they hold only if
the top delivers the two clocks as stated under Clocks: from one source,
``clk_axi`` divided by two with aligned rising edges, and at most 25 ps
apart at the block's pins at every corner. This is the one requirement on
the top's clocks that its own timing with the models does not check. The
models' clock tree paths (below) let the top add each clock's insertion
delay to its own.

With the 25 ps in their uncertainty these paths keep the following worst
slacks (``make path-classes``, run ``release-1.1``):

=============  ====================  ====================
class          setup at SS           hold at FF
=============  ====================  ====================
CSR to core    +463.8 ps (+504.2)    +29.9 ps (+35.6)
core to CSR    +715.9 ps (+720.4)    +21.9 ps (+20.0)
=============  ====================  ====================

The figures in parentheses are release 1.0's (run ``freeze``).

Hand-off views
--------------

The views of the released layout are kept in ``views/``, with a manifest
that gives each file's size and SHA-256, the make target that generated
it and the commit of the layout. ``make views`` builds them from a clean
checkout, ``make handoff`` makes the copies in the form kept, and every
``make signoff`` compares the kept copies with the ones just built. The
netlist, the GDS and the parasitics are not kept, since the repository
carries no netlists or layouts. Their checksums are in the manifest, and
``make check-handoff`` compares the rebuilt files with them.

=====================================  ==========================================
file                                   content
=====================================  ==========================================
``views/tcd.lef``                      abstract: outline, pins on their edges,
                                       every layer blocked over the whole block,
                                       supply pins on the M9 straps
``views/tcd_slow.lib``, ``_fast.lib``  timing models at SS and FF
``views/tcd_func.sdc``, ``_shift``     each mode's constraints as written on the
                                       routed block
``views/tcd_MODE_CORNER.rpt``          timing reports for ``func`` and ``shift``
                                       at SS and FF
``views/tcd_scan_chains.txt``          scan chains in shift order, with each
                                       flop's polarity and each chain's clock
                                       (see Scan)
``build/flow/final/tcd.gds``           layout, cells merged, SRAMs empty
``build/flow/final/tcd.v``             routed netlist, scan included
``build/flow/views/tcd_*.spef``        extracted parasitics at each corner
=====================================  ==========================================

Each timing model is one Liberty cell ``tcd`` for one corner: SS at 0.63 V
and 100 C with the slow extraction, or FF at 0.77 V and 0 C with the fast
extraction. Each is written in a session of its own, with only that
corner's libraries and parasitics loaded, so that the fast model holds no
slow delays. A model holds setup and hold checks on every input against
its clock and clock-to-output arcs on every output. The exceptions are
``scan_en``, which the functional constraints hold low, the AXI address,
data, strobe and protection bits that the block does not read, and the
constant response codes. A model also holds each clock pin's
insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``, over
all its sinks, SRAM clock pins included), its minimum period and pulse
width, and the pins' capacitances and limits. It holds no power or
leakage figures. The models are written from the constraints without
their input driving cells, so that no arc carries the driver's delay.
The timing reports come from the open timer of the place-and-route flow
with the extracted parasitics. They read a few picoseconds apart from the
sign-off, whose figures are in the runs record.
