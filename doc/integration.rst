Integration notes
=================

These notes are for the PHY top that carries two instances of ``tcd``,
each serving two ports. The ports and registers are in :doc:`interface`. The
figures are from the layout of release 1.3, as run ``release-1.3`` rebuilt
it from a clean checkout, with the netlist, GDS and extractions whose
checksums the hand-off manifest gives. That run signed the block off with
+53.2 ps of setup slack at SS and +6.6 ps of hold slack at FF, on a die of
170.208 by 108.0 um with 38,365 placed cells (6,018 um2), 299 spare cells
among them, and the eight SRAMs. Where the top must rebalance, the figures
of releases 1.2 (run ``release-1.2``), 1.1 (run ``release-1.1``) and 1.0
(run ``freeze``) are given beside the new ones.

Release 2.0 has ``CTRL.LLR_NEG`` in its RTL and is laid out again in
release 1.3's die, with release 1.3's pins (``make check-pins``) and
release 1.4's ports and registers. Its layout changes most figures below,
and each one that it changes is marked.
Run ``release-2.0`` signed it off with +67.2 ps of setup slack at SS and
+9.3 ps of hold slack at FF, on the same die with 38,632 placed cells
(6,037.7 um2), the 299 spare cells among them.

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
most 6.9 ps (below, and ``make check-clocks`` fails above 15 ps).
In release 2.0 they differ by 0.9 ps at SS and
8.3 ps at FF, ``clk_axi`` later at both.

The core clock sets how many symbols the 44-slot traceback spans, so it
must stay at or below 880 MHz for a 400 MBd line. Each port has
*f*\ :sub:`core` / 2 slots a second, and 44 x 400 / (*f*\ :sub:`core` / 2)
symbols must be at least the traceback depth of 40 (specification, Clock
range). The clock must also be at least 800 MHz, so that every symbol of
the line has a slot. The block is timed at 850 MHz.

Clock trees
-----------

The top balances its own clock tree against the block's insertion delays,
from the clock pin to each sink, as measured on the final layout with its
extracted parasitics (``make clock-trees`` and ``make check-clocks``, run
``release-1.3``, with runs ``release-1.2``, ``release-1.1`` and ``freeze``
for releases 1.2, 1.1 and 1.0). A latency is taken midway between the
early and late arrival.

Release 2.0 at SS (run ``release-2.0``): ``clk_core`` registers 222.4
to 246.6 ps, mean 234.5 ps, skew 24.2 ps; SRAM clock pins 178.3 to
186.0 ps, 48.5 to 56.2 ps ahead of the registers; worst hold slack at the
SRAM inputs +80.2 ps; ``clk_axi`` registers (81) 232.2 to 236.9 ps, mean
235.4 ps, skew 4.7 ps; mean ``clk_core`` less ``clk_axi`` -0.9 ps.

At SS:

=====================================  ==================  ==================  ==================  ==================
figure                                 release 1.3         release 1.2         release 1.1         release 1.0
=====================================  ==================  ==================  ==================  ==================
``clk_core`` registers                 216.9 to 241.5 ps   212.7 to 257.6 ps   218.4 to 240.3 ps   219.9 to 238.7 ps
``clk_core`` register mean             228.3 ps            230.0 ps            228.9 ps            230.2 ps
``clk_core`` register skew             24.7 ps             44.9 ps             21.9 ps             18.8 ps
``clk_core`` SRAM clock pins (16)      165.3 to 172.3 ps   167.3 to 171.5 ps   155.7 to 170.0 ps   153.3 to 176.6 ps
SRAM clock lead on the registers       56.0 to 63.0 ps     58.5 to 62.7 ps     58.8 to 73.2 ps     53.6 to 76.9 ps
worst hold slack at the SRAM inputs    +91.6 ps            +86.7 ps            +88.2 ps            +95.2 ps
``clk_axi`` registers (80)             220.3 to 222.3 ps   233.1 to 235.8 ps   224.6 to 226.0 ps   230.8 to 232.5 ps
``clk_axi`` register mean              221.4 ps            234.3 ps            225.3 ps            231.7 ps
``clk_axi`` register skew              2.1 ps              2.7 ps              1.4 ps              1.7 ps
mean ``clk_core`` less ``clk_axi``     +6.9 ps             -4.4 ps             +3.6 ps             -1.5 ps
=====================================  ==================  ==================  ==================  ==================

Release 2.0 at FF: ``clk_core`` registers 125.8 to 141.5 ps, mean
133.3 ps, skew 15.7 ps; SRAM clock pins 98.1 to 106.1 ps, 27.2 to 35.2 ps
ahead of the registers; worst hold slack at the SRAM inputs +19.3 ps;
``clk_axi`` registers (81) 139.1 to 143.1 ps, mean 141.6 ps, skew 4.0 ps;
mean ``clk_core`` less ``clk_axi`` -8.3 ps.

At FF:

=====================================  ==================  ==================  ==================  ==================
figure                                 release 1.3         release 1.2         release 1.1         release 1.0
=====================================  ==================  ==================  ==================  ==================
``clk_core`` registers                 119.5 to 138.7 ps   123.7 to 145.9 ps   122.4 to 142.3 ps   122.3 to 139.2 ps
``clk_core`` register mean             129.1 ps            131.6 ps            132.8 ps            132.5 ps
``clk_core`` register skew             19.3 ps             22.2 ps             19.9 ps             16.9 ps
``clk_core`` SRAM clock pins (16)      91.6 to 97.4 ps     92.7 to 98.3 ps     84.7 to 100.9 ps    88.0 to 104.4 ps
SRAM clock lead on the registers       31.7 to 37.6 ps     33.2 to 38.9 ps     31.8 to 48.1 ps     28.1 to 44.4 ps
worst hold slack at the SRAM inputs    +19.4 ps            +19.4 ps            +17.0 ps            +20.7 ps
``clk_axi`` registers (80)             131.5 to 133.2 ps   137.0 to 139.1 ps   128.2 to 130.0 ps   135.6 to 138.7 ps
``clk_axi`` register mean              132.4 ps            138.0 ps            128.9 ps            137.5 ps
``clk_axi`` register skew              1.7 ps              2.2 ps              1.8 ps              3.1 ps
mean ``clk_core`` less ``clk_axi``     -3.3 ps             -6.4 ps             +3.8 ps             -5.1 ps
=====================================  ==================  ==================  ==================  ==================

The register rows of release 1.3 are those of ``make check-clocks``, which
leaves the 46 unused spare flops out (7,190 registers on ``clk_core`` and
80 on ``clk_axi``, as in release 1.2). The clock-tree report counts the
spare flops as registers (7,232 and 84) and gives the same ranges, means
and skews, except a ``clk_axi`` mean at FF of 132.5 ps. The ``clk_core``
register mean is 1.7 ps earlier than release 1.2's at SS and 2.5 ps
earlier at FF. The ``clk_axi`` registers arrive 12.9 ps earlier at SS and
5.6 ps earlier at FF, so ``clk_axi`` now leads ``clk_core`` at the
registers by 6.9 ps at SS and trails it by 3.3 ps at FF. The top must take
both insertion delays from the release 1.3 timing models, which carry each
clock pin's delay over all its sinks as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of the clock's slew at the pin.
In release 2.0 ``make check-clocks`` counts 7,190 registers on
``clk_core`` and 81 on ``clk_axi``, the ``LLR_NEG`` flop being the new
one, and the clock-tree report 7,232 and 85 with the spare flops. The
``clk_core`` register mean is 6.2 ps later than release 1.3's at SS and
4.2 ps later at FF, and ``clk_axi``'s 14.0 and 9.2 ps later, so
``clk_axi`` now trails ``clk_core`` at both corners. The top must take the
insertion delays from release 2.0's timing models.

The ``clk_core`` register skew at SS is 24.7 ps, against 44.9 ps in
release 1.2, and ``make check-clocks`` fails above 25 ps. Release 1.2 sized
the buffer that feeds the front-end and branch-metric gates along with the
leaves, and sized the leaves on slew alone, which left those gates'
registers 24 to 27 ps behind the mean. In release 1.3 the buffers that
feed clock gates keep the builder's cell, and a leaf is made smaller only
while its registers' mean stays within 5 ps of one common arrival and
within the builder's range of leaf means (specification, Clocking). The
record of release 1.3 traces the cause and gives the three sizings that
were tried. The front-end and 2D-metric groups now arrive 10.6 to 11.4 ps
after the register mean at SS and 8.3 to 8.5 ps after it at FF. At SS, 25
leaves lie 10.4 to 12.7 ps after the mean, below those three gates, the
port A tracer and port gates and two LIFO entry gates, and one lies
10.0 ps before it. The latest register is
``u_port_a.u_traceback.differences[84]`` (241.5 ps), on a ``BUFx8`` leaf
of the port A port gate, and the earliest is
``u_port_a.u_lifo.g_entry[37].payload[12]`` (216.9 ps). At FF no leaf lies
more than 10 ps from the mean. The skew is 0.3 ps inside the bound, so a
later layout can exceed it. Inside the block every path is timed with the
propagated clocks, so the sign-off's setup and hold cover the skew, and
the top sees it only as the spread between the models' minimum and maximum
clock tree paths. From release 2.0 the leaf sizing aims at 23 ps by the
tree stage's estimate, to keep a margin under the bound.
In release 2.0 the ``clk_core`` register skew is 24.2 ps at SS and
15.7 ps at FF (run ``release-2.0``), 0.8 ps inside the bound and 1.2 ps
above the aim of 23 ps. The latest register is
``u_port_b.u_lifo.g_entry[5].valid_flag`` (246.6 ps) and the earliest
``u_input.data[37]`` (222.4 ps). At SS two leaves lie more than 10 ps
from the mean: the ``BUFx6f`` leaf of the input register's gate
(-10.6 ps) and a ``BUFx4f`` leaf below a port B LIFO entry gate
(+11.8 ps); at FF none does. The tree stage's estimate was 19.7 ps, and
the routed skew came 4 to 5 ps above the estimate on every 2.0 layout.

The SRAM clock pins are tapped early on purpose, so that the SRAMs' input
hold is met without buffer chains. Their figures rest on the SRAM's
typical-only view and are estimates. The SRAMs' worst input hold at FF
must stay at release 1.1's +17.0 ps or more. It is +19.4 ps
(``u_port_a.u_schedule.decision_word[30]`` to
``u_sram_dec_a.u_macro/wdata_in[30]``, ``make path-classes``), so the
target is met, because the ECO stage puts a ``BUFx2`` in front of every
SRAM input with less than 20 ps of hold at FF (12 inputs on this layout,
against 29 in release 1.2). The record of release 1.2 gives the run
without these buffers.
In release 2.0 the worst SRAM input hold at FF is +19.3 ps
(``u_port_b.u_schedule.decision_word[35]`` to
``u_sram_dec_b.u_macro/wdata_in[35]``), and the ECO stage buffered 6
inputs in one round.

Release 1.3 gates the same registers as release 1.2 (6,988 of the 7,190
on ``clk_core``, behind 125 gates). The 46 spare flops hang on clock nets
and are sinks of the tree: 4 on ``clk_axi`` leaves at the CSRs, 20 on the
four counter gates and 22 on LIFO entry gates. The clock-tree report
therefore counts 7,030 of 7,232 ``clk_core`` registers behind the gates,
and the sinks of the LIFO entry and counter gates in the table below
include the spare flops. Each gate drives its group through a subtree of
its own, which holds 222 of the ``clk_core`` tree's 255 buffers, and is fed
from the trunk at the depth at which its branch ends with the free
registers. A large group thus has its gate near the clock pin and a small
one further down. The 17 gates that pass every edge or every other one
under load are placed at the centre of their registers before the tree is
built. The ``clk_core`` registers hang on 209 leaves: 139 ``BUFx12f``, 41
``BUFx8``, 26 ``BUFx6f`` and 3 ``BUFx4f``. Of these, 70 came out smaller
than ``BUFx12f``, against 92 of 215 in release 1.2. The 16 SRAM gates sit
beside the SRAM clock pins, on the buffer that is tapped for the lead. For
a gate the table gives the arrival at its clock pin and the insertion
delay below it (``make clock-trees``, run ``release-1.3``). The last row
leaves out the SRAM gates, whose groups lead the registers by design.
Release 2.0 gates the same 7,030 of 7,232 ``clk_core`` sinks behind the
same 125 gates, and 246 of the tree's 289 buffers are behind them. Its
registers hang on 225 leaves: 165 ``BUFx12f``, 48 ``BUFx6f``, 11
``BUFx4f`` and one ``BUFx8``. The skew repair gave 14 gates a faster cell.
Its group means lie -10.6 to +3.6 ps from the register mean at SS and
-3.3 to +1.9 ps at FF, the SRAM gates left out (clock-tree reports of run
``release-2.0``). The table gives release 1.3's figures.

==========================================  ===========================  ===========================
figure                                      SS                           FF
==========================================  ===========================  ===========================
ACS loop gate (1,621 registers)             83.7 ps, 139.0 to 145.5 ps   49.6 ps, 75.3 to 81.6 ps
branch-metric copies' gate (168)            120.4 ps, 108.8 to 116.5 ps  70.7 ps, 57.0 to 64.2 ps
front-end and 2D-metric gates (3, 304)      150.8 to 151.3 ps,           88.9 to 89.4 ps,
                                            87.0 to 89.7 ps              47.3 to 49.8 ps
LIFO entry gates (88, 2,398 sinks)          146.4 to 155.0 ps,           84.3 to 90.4 ps,
                                            66.6 to 91.2 ps              33.8 to 49.0 ps
error counter gates (4, 148 sinks)          144.5 to 152.3 ps,           84.5 to 86.5 ps,
                                            70.9 to 92.6 ps              36.7 to 50.4 ps
SRAM gates (16)                             113.4 to 120.6 ps,           64.3 to 70.1 ps,
                                            50.4 to 52.0 ps              26.5 to 27.3 ps
group means less the register mean          -4.3 to +11.4 ps             -3.8 to +8.5 ps
==========================================  ===========================  ===========================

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

Within these budgets the ports keep at least +286.9 ps of setup slack at
SS (``sym_phase``) and +7.1 ps of hold slack at FF (``s_axi_rready``),
from ``make path-classes`` on run ``release-1.3``, against +288.6 and
+6.8 ps in release 1.2. The output register is held against the east edge,
level with the ``sb`` pins. The ``sb_*`` outputs keep +51.2 ps of hold
slack at FF (``sb_bits[8]``), against +49.1 ps in release 1.2.
In release 2.0 the ports keep +295.9 ps of setup slack at SS on the
inputs (``sym_port``) and +196.9 ps on the outputs other than ``sb_llr``
(``sym_phase``), and +11.8 ps of hold slack at FF (``s_axi_wdata[2]``);
the ``sb_*`` outputs keep +49.9 ps of hold slack at FF (``sb_valid``).

The ``sb_llr`` outputs pass the sign select of ``CTRL.LLR_NEG`` behind
their output flops. Bits 1 to 5 of each field also have paths from the
``LLR_NEG`` flop (``u_csr.llr_negate``) on ``clk_axi``, timed as
synchronous with the 60 ps between the clocks. The flop and the sign
select stand in the output register's region against the east edge. The
12 outputs are to keep +300 ps of setup slack or more at SS from any start
point (``make output-paths``), against the 590 ps output budget.
``make path-classes`` reports the paths from the ``LLR_NEG`` flop and
those from the output flops as two classes.
In release 2.0 the worst is +201.8 ps, into ``sb_llr[5]`` from the
``LLR_NEG`` flop, and 8 of the 12 outputs fall below +300 ps (``make
output-paths``); the class from the ``LLR_NEG`` flop is worst at +201.8 ps
and the class from the output flops at +208.1 ps (``make path-classes``).
The reserve is missed and stands in ``signoff/pending``.
Release 1.3's outputs, with no sign select, kept +399.3 to +423.1 ps, and
release 1.4's, with the sign select on spare cells, +174.4 ps or more.
Release 1.4's timing views and reports are in ``eco/views`` of its
commit, bfe6c40.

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
worst drops are 0.84% on VDD and 0.89% on VSS (run ``release-1.2``),
against 0.82% and 0.90% in release 1.1 and 0.99% and 1.08% in release 1.0
(run ``fourth-pass``). The drop fell in release 1.1 with the SRAMs' power
in the sign-off's workload (44.4 against 54.0 mW), since an SRAM clock pin
takes an edge only with an access, and it is 44.4 mW again.
With one point a bump on the nearest strap, the release 1.0 grid read
1.69% on VDD and 2.32% on VSS on the layout of run ``third-pass``, so the
pad size matters. All these figures count each SRAM at its Liberty clock
power plus 2 mW. The levels' drops add within the shared 2%: the top's own
grid from its bumps to the block's M9 takes the rest of each rail's 2%,
and if the bumps land elsewhere, farther apart or on smaller pads, the two
shares must be agreed again.

Releases 2.0 and 2.1 hold the static drop to 0.90% or less on each rail,
read from the sign-off's figures, so that the top can draw its grid to
1.10% or more on each rail, whichever release it carries. Release 2.0
reads 0.823% on VDD and 0.893% on VSS, which leaves the top's grid
1.177% on VDD and
1.107% on VSS.

Power
-----

The block's power at each corner, for the PHY's budgets, comes from the
routed netlist's own activity: a zero-delay simulation of the sustained
workload (a symbol in every slot of both ports), of both ports turned off
by ``CTRL`` with the clocks running and no symbols, the Energy-Efficient
Ethernet idle case, with ``sym_data`` held or random in every cycle, and
of port B turned off with a symbol in every slot of port A
(``make -j3 power-report THREADS=2`` on the layout of run ``r13-energy``,
which run ``release-1.3`` rebuilt file for file, figures in mW). The idle
windows start at least 600 cycles after the ``CTRL`` write, when every
gate of an idle port has closed. Dynamic power is internal plus switching
power of the standard cells, and the SLVT share is of their leakage. SLVT
cells are 3.4% of the cell count (1,309 of 38,365).

The table gives release 2.0, from ``make -j3 power-report THREADS=4``
on the build of run ``release-2.0``. Its SLVT cells are 3.3% of the count
(1,266 of 38,632). The notes under it compare release 1.3 where they name
it.

======  ===================  ========  ========  =====  =====  ==========
corner  activity             dynamic   leakage   SLVT   SRAMs  block
======  ===================  ========  ========  =====  =====  ==========
SS      workload             17.698    0.3300    20.5%  28.57  46.59
SS      idle                 0.881     0.4249    23.9%  1.03   2.34
TT      workload             21.932    0.0378    29.8%  28.57  50.53
TT      idle                 1.096     0.0491    34.0%  1.03   2.18
TT      idle, toggling bus   1.168     0.0491    34.0%  1.03   2.25
TT      port B idle          16.376    0.0397    30.3%  14.80  31.22
FF      workload             28.742    0.0223    32.7%  28.57  57.33
FF      idle                 1.442     0.0289    37.2%  1.03   2.50
======  ===================  ========  ========  =====  =====  ==========

- The SRAM has one typical view (0.7 V, 25 C), read at every corner, which
  charges each clock edge of a pin whatever the macro does. Each pin sees
  an edge only with an access, so the SRAMs take 28.57 mW under the
  workload, half of that with one port idle and only their leakage with
  both ports idle, as in releases 1.1 and 1.2. With the requirement's
  2 mW a SRAM instead, the block takes 34.0, 38.0 and 44.8 mW under the
  workload at SS, TT and FF (release 1.3: 33.7, 37.6 and 44.3 mW). The SRAM figures are estimates.
- With both ports idle only the CSRs, the counters' clear flags, the reset
  sequences, the slot phase, the schedules, the enable pipeline and the
  clock trees above the gates keep switching. The standard cells take
  1.096 mW at TT (release 1.3: 1.020 mW), against 0.992 mW in release
  1.2 and 1.269 mW in release 1.1. The 0.03 mW over release 1.2 is the clock group's (0.501 against
  0.473 mW), since fewer leaf buffers are made smaller within the balance.
  A toggling ``sym_data`` costs 0.07 mW, since the input register follows
  the block enable.
- Under the workload the gates pass nearly every edge, a LIFO entry gate
  passes 45 or 46 of the 3,999 edges, and the counter gates pass none, since the
  window holds no error, clear or core reset. The spare flops on those
  gates therefore cost no measurable clock power. The standard cells take
  21.932 mW at TT in release 2.0, above the 21.70 mW target, against
  21.567 mW in release 1.3, 21.607 mW in release 1.2, 21.70 mW in release
  1.0 and 22.19 mW in release 1.1. Of the 0.37 mW over release 1.3 the
  clock group takes 0.10 mW (2.655 against 2.554 mW) and the combinational
  logic 0.17 mW (10.074 against 9.909 mW); the layout holds 671 hold
  buffers against 469. The miss stands in ``signoff/pending`` under
  ``power-report``. The rest of this note compares release 1.3. Against release 1.2 the clock group
  takes 0.09 mW more (2.554 against 2.467 mW) and the other logic
  0.12 mW less (9.909 against 10.027 mW). The margin on release 1.0's
  figure, 0.13 mW, is smaller than the 0.2 mW by which the logic's power
  moves from layout to layout with the choices of timing repair. The
  record of release 1.3's power gives each change on its own and releases
  1.0 to 1.3 side by side.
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
of the final layout, from ``make antenna-lengths`` (run ``release-1.3``),
in um:

=====  ===============  ============  =====================================
layer  length on layer  total length  net
=====  ===============  ============  =====================================
M1     none             --            no signal wire on M1
M2     58.46            62.75         ``_04344_``
M3     47.35            59.95         ``_06096_``
M4     52.06            54.25         ``net4090``
M5     58.75            67.33         ``net4036``
M6     161.01           252.70        ``clknet_leaf_0_clk_core``
M7     71.36            133.33        ``clknet_0_u_acs_array__01093_``
=====  ===============  ============  =====================================

Release 2.0 (run ``release-2.0``): M2 53.28 um (93.30 total, ``net1791``),
M3 61.86 (64.91, ``_06146_``), M4 65.80 (80.12,
``clknet_leaf_18_clk_core``), M5 75.79 (95.75, ``net4378``), M6 195.16
(275.04, ``clknet_leaf_0_clk_core``), M7 99.52 (129.37,
``clknet_0_u_acs_array__01093_``), nothing on M1.

The longest net is again the first net of the ``clk_core`` tree below the
root buffer, ``clknet_leaf_0_clk_core``, which feeds the next four buffers
of the tree, the ACS loop gate and the eight SRAM tap buffers. Its
252.70 um compare with 250.69 um in release 1.2, 250.02 um in release 1.1
(``clknet_0_clk_core``) and 205.62 um for the longest net of release 1.0
(``clknet_1_0__f_clk_core``). It now runs mostly on M6 (161.01 um, against
123.80 um in release 1.2). The longest M7 wire belongs to the net below
the first buffer of the ACS select gate, which feeds that gate's seven
leaves.

Spare cells
-----------

From release 1.3 the block holds 23 groups of spare cells, 299 cells in
all, for changes of function in the metal layers alone. Each group holds
two NAND2x1, two NOR2x1, two INVx1, one XOR2x1, one XNOR2x1, one AO22x1,
one BUFx2, two SDFHx1 and the TIELOx1 that ties every input of the group,
all in LVT. The cells are named ``spare_NN_KIND_I`` (for example
``spare_21_flop_0``), the tie cell ``spare_NN_tie`` and its net
``spare_NN_low``. Every output is open. Release 1.4 used 46 of these
cells for ``CTRL.LLR_NEG``. From release 2.0 the sign select and the
``LLR_NEG`` flop are cells of the design, and every spare is free again.

- Fifteen groups stand on a grid of 33.2 by 34.6 um, two of them moved
  into the pin channels west of ``u_sram_dlo_a`` and ``u_sram_dlo_b``, and
  one more stands in the channel at the north edge. Every row position lies
  within 20 um in x and y of a group.
- Five groups (``spare_16`` to ``spare_20``) stand in a column 6 um west of
  the output register, so that with ``spare_09`` six groups lie within
  20 um of every ``sb_llr`` flop.
- Two groups (``spare_21`` and ``spare_22``) stand at the CSR registers,
  and their flops are on ``clk_axi`` leaves.
- Every other spare flop is clocked from the nearest LIFO entry gate or
  counter gate, which pass almost no edges under load. The spare flops are
  on no scan chain while unused.

The gates and tie cells carry dont_touch, and the tie nets too; the flops
do not, since the tree builder connects their clocks. To use a spare, an
ECO clears dont_touch on the cell, lifts it on the tie net only while the
used inputs leave it, connects the new nets and routes again only the nets
whose pins changed. A used spare flop that keeps its spare name must join
a chain (``clk_axi`` flops join chain 15), since the scan check exempts a
spare only while its output drives nothing. ``make check-spares`` counts
the spares of a layout by group and cell against this mix.

The ``sb_llr`` output paths pass the sign select and are to keep +300 ps
of setup slack at SS or more from any start point (``make output-paths``,
see Port budgets), so that the five output groups can serve the next
change at the outputs. Release 2.0 keeps +201.8 ps on the worst, so a
change there has about 200 ps of logic left. Release 2.0's layout has no
power recovery, and the derivative's ECO stage holds the cells of these
paths out of its recovery, so no cell on them is sized down for power.

Scan
----

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, at most 750 flops each.
Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_axi``; both
clocks run at 100 MHz in shift mode with ``scan_en`` high. The chains
invert at each flop. Chains 0 to 13 hold 480 flops, chain 14 holds 470 and
chain 15 holds 76, 7,266 in all (run ``release-1.3``), as in releases 1.1
and 1.2. The unused spare flops are on no chain. The chains are ordered by
clock leaf (specification, Clocks and resets), so the order of every chain
changes with the layout. A ``clk_core`` chain falls into 9 to 20 runs of
flops on one leaf, and the ``clk_axi`` chain into 4. No scan hop within a
run needed a hold buffer, and 109 of the layout's 469 hold buffers sit on
hops between runs, against 105 in release 1.2 (record of release 1.3's
power).
Release 2.0: chains 0 to 13 hold 480 flops, chain 14 holds 470 and chain
15 holds 77 with the ``LLR_NEG`` flop, 7,267 in all. The restitch made
7,025 hops within a leaf and 226 between leaves, and 142 of the layout's
671 hold buffers sit on hops between leaves, none within one.

``scan_en`` is also the test enable of every clock gate, so each gate
passes the clock in shift mode. The timer does not carry a rising edge
through a gate whose test enable the shift constraints hold at 1, so the
shift-mode timing reports cover only the 202 ungated ``clk_core``
registers and the ``clk_axi`` chain. The hops between gated registers are
timed in functional mode, where the scan inputs are checked too. Their
worst hold slack there is +9.8 ps at FF, at the scan input of
``u_port_a.u_lifo.g_entry[42].payload[15]`` (hand-off timing report of
functional mode at FF, release 1.3), against +6.9 ps in release 1.2.
In release 2.0 it is +9.6 ps, at the scan input of
``u_port_a.u_lifo.g_entry[18].payload[25]`` (hand-off timing report of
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
a flop is on two chains or on none (unused spare flops aside), a chain is clocked other than above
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
slacks (``make path-classes``, run ``release-1.3``):

=============  ====================  ====================
class          setup at SS           hold at FF
=============  ====================  ====================
CSR to core    +536.8 ps (+562.9)    +34.0 ps (+38.5)
core to CSR    +675.8 ps (+696.2)    +21.9 ps (+23.0)
=============  ====================  ====================

The figures in parentheses are release 1.2's (run ``release-1.2``).
Release 2.0 (run ``release-2.0``): CSR to core +201.8 ps at SS, the
``LLR_NEG`` flop into ``sb_llr[5]``, and +35.0 ps at FF; core to CSR
+707.5 ps at SS and +29.2 ps at FF.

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

North-south derivative
----------------------

Release 2.1 is the same block laid out again for the second PHY
floorplan, in which it stands between the equalizer to the north and the
LDPC decoder to the south. Its RTL, netlist, constraints, clocks, ports,
registers, resets, scan chains and port budgets are release 2.0's, and
every section above holds for it but where this section says otherwise.
The derivative is a layout of its own, not release 2.0's turned, since the
chip's M8 and M9 keep their directions in both PHYs. Its views are kept in
``ns/views`` with their own manifest, and ``make OUTLINE=ns views`` builds
them in ``build/ns``. The figures are from run ``release-2.1``, which
signed the derivative off with +32.4 ps of setup slack at SS and
+9.3 ps of hold slack at FF, on a die of 108.00 by 170.10 um
(18,370.8 um2) with 38,905 placed cells, the 286 spare cells among
them, and the eight SRAMs.

Pins and edges
~~~~~~~~~~~~~~

The derivative's pins are release 2.0's turned a quarter clockwise, so
that each edge keeps the order and spacing of the matching east-west
edge. North and south pins are on M5, east and west pins on M4.

=====  =====================================  =====  ==================
edge   pins                                   count  span (um)
=====  =====================================  =====  ==================
north  ``sym_*``                              43     61.9 to 66.0 (x)
south  ``sb_*``                               27     58.3 to 66.0 (x)
east   ``s_axi_*``                            104    53.1 to 106.4 (y)
west   ``clk_core``, ``clk_axi``, resets,     37     73.0 to 96.9 (y)
       ``scan_*``
=====  =====================================  =====  ==================

``clk_core`` enters the west edge at y = 74.8 um and ``clk_axi`` at
y = 73.0 um. The abstract blocks every layer over the block, M8 and M9
included, as in release 2.0.

Grid and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are 17 VDD and 17 VSS straps on M9, 2.0 um wide
and 165.8 um long, running north-south as the chip's M9 does. M8 runs
east-west with the same width and pitch (one VDD and VSS pair every
6.0 um), and M5 to M7 are release 2.0's. The analysis takes the bumps on
release 2.0's 50 um grid for each rail, centred on the core and the VSS
grid offset by half a pitch both ways, each on a 16 um pad joined to every
M9 strap of its net under it:

====  ===============  ==================================  =====
rail  bumps x (um)     bumps y (um)                        count
====  ===============  ==================================  =====
VDD   4, 54, 104       35.05, 85.05, 135.05                9
VSS   29, 79           10.05, 60.05, 110.05, 160.05        8
====  ===============  ==================================  =====

The pads are modelled as 90 VDD and 100 VSS points, 4 um apart along the
covered straps, which the derivative's sign-off configuration lists. The
worst static drops are 0.766% on VDD and 0.806% on VSS, within the
block's share of 0.90% on each rail, so the top's grid may take 1.234% on
VDD and 1.194% on VSS of the shared 2%. The VDD bumps at x = 4 and 104 um
land 1.84 um inside the core's edges and reach one strap each. If the
top's bumps land elsewhere over the derivative, the shares must be agreed
again.

Clock trees
~~~~~~~~~~~

The trees start at the west-edge pins, and the top balances its own tree
against these insertion delays (``make clock-trees`` on the derivative's
final layout with its extracted parasitics, a latency taken midway between
the early and late arrival):

=====================================  ==================  ==================
figure                                 SS                  FF
=====================================  ==================  ==================
``clk_core`` registers (7,230)         224.2 to 247.0 ps   123.0 to 155.3 ps
``clk_core`` register mean             238.0 ps            139.9 ps
``clk_core`` SRAM clock pins (16)      170.2 to 179.3 ps   95.4 to 107.8 ps
``clk_axi`` registers (85)             219.5 to 225.1 ps   136.0 to 139.1 ps
``clk_axi`` register mean              224.1 ps            138.2 ps
mean ``clk_core`` less ``clk_axi``     +13.9 ps            +1.7 ps
=====================================  ==================  ==================

The ``clk_core`` register skew is 22.8 ps at SS (``make check-clocks``,
bound 25 ps), and the SRAM clock pins lead the registers by 58.8 to
67.8 ps at SS. The two trees' means differ by 13.9 ps at SS, against
release 2.0's 0.9 ps, and ``make check-clocks`` holds them within 15 ps. The clocks' 25 ps allowance at the block's pins holds
as stated under Clocks, and the block's paths between the two clocks close
with it.

Spare cells
~~~~~~~~~~~

The derivative holds 22 groups of the same 13 cells, 286 in all, named as
in release 2.0:

- Fifteen groups (``spare_00`` to ``spare_14``) stand on a grid of three
  columns 34.56 um apart and five rows 33.16 um apart. The two grid points
  that fall on ``u_sram_sym_a`` and ``u_sram_dlo_a`` stand in the pin
  channel west of the third SRAM of each row. Every row position lies
  within 20 um in x and y of a group.
- Five groups (``spare_15`` to ``spare_19``) stand in a row about 6 um
  north of the output register, 5.4 um apart. A group is wider than that
  pitch, so their cells interleave along the row, and with one grid group
  six groups lie within 20 um of every ``sb_llr`` flop.
- Two groups (``spare_20`` and ``spare_21``) stand west of the CSR
  registers, and their flops are on ``clk_axi`` leaves.

``make check-spares OUTLINE=ns`` counts them. The ``sb_llr`` output
reserve is missed on the derivative too: the worst path keeps +182.8 ps at
SS, from the ``LLR_NEG`` flop through a hold buffer on its output and the
ripple of the sign select, so a change at the outputs has about that much
logic left.

Timing views
~~~~~~~~~~~~

``ns/views`` holds the same files as ``views/`` (the abstract, the SS and
FF timing models, each mode's constraints as written on the routed block,
the timing reports and the scan chain view), written the same way: each
timing model in a session of its own with only its corner's libraries and
parasitics loaded, and from the constraints without their input driving
cells. The models hold the same arcs, checks and clock tree paths as
release 2.0's, with the derivative's delays, and carry the cell name
``tcd``, so a top that carries both layouts must keep them apart by
library. The netlist, GDS and parasitics are in ``build/ns/final`` and
``build/ns/views``, with their checksums in the derivative's manifest, and
``make OUTLINE=ns check-handoff`` compares a rebuild with them.
