Release 2.1: the north-south derivative, first layouts
======================================================

Release 2.1 lays release 2.0's netlist out again in the north-south slot
of a second PHY floorplan. This record covers the work so far: one flow
for both outlines, the proof that release 2.0's outline still builds byte
for byte, the derivative's floorplan and placement, and its first routed
layouts. Release 2.1 is not released: no release run has been made, and
the targets below that need one are open.

One flow for two outlines
-------------------------

The east-west settings that depend on the outline moved verbatim from
``flow/settings.tcl`` to ``flow/outline.tcl``, and ``ns/outline.tcl`` holds
the same names with the derivative's values (specification, Floorplan of
the north-south derivative). ``make OUTLINE=ns`` selects the derivative's
settings, pin plan, feed points, views and sign-off configuration, and
builds in ``build/ns`` from the east-west build's synthesis. The bands,
SRAM rows, placement guides, output region and dense spare groups follow
the outline's band axis and edges, and the floorplan stops on a pin plan
made for another die. ``ns/pins.txt`` is release 2.0's plan turned a
quarter clockwise by ``scripts/lef_pins.py turn``, so each edge keeps the
order of the matching east-west edge.

Release 2.0's outline was rebuilt from an empty build at ``THREADS=4``
with the new flow (commit 239a921 and the equivalence rule of abc6fe6) and
compared with the build of run ``release-2.0``. Every stage result is
identical: the synthesized netlist, the floorplan DEF and feed points, the
placement, tree, route, ECO and final DEFs, the final netlist, SDC and GDS,
the LEF, both Liberty views and both SPEFs, and all ten hand-off copies,
which equal the committed ``views/``. ``make check-handoff`` and ``make
check-pins`` pass on it. ``make -n -B views`` gives the same 107 commands
with the old and the new Makefile, but for the stamp lines' file lists.
A sign-off of that rebuild with the configuration split into
``signoff/tcd_common.toml`` and the outline's own file (commit 8bcf956)
ran the same 34 checks with the same figures as run ``release-2.0``, but
for the simulation's run time. Its record check failed, since it compared
with the figures of release 1.4 that ``runs/signoff.csv`` held in that
working copy. Note that ``make -n`` on a sign-off target runs the
sign-off itself, since its recipe calls make.

The floorplan check, the spare check, the feed-point check and the pin
check read their targets from the outline's settings, and each failed on
each outline's layout against the other outline's settings: the floorplan
check on the core, the aspect, the SRAM rows and the pin edges (13 items
each way), the spare check on the group count, the grid shape and the
cell totals (3 items each way), the feed-point check on its points, and the
pin check on the die size and all 211 signal pins.

Floorplan and placement
-----------------------

The derivative's floorplan takes the slot of 1,920 sites by 614 rows
(103.68 x 165.78 um) in a die of 108.00 x 170.10 um, 18,370.8 um2 against
the goal of 18,400 um2, and release 2.0's netlist fills it to 46.05%. The
SRAMs stand as two rows of four across the block, at the derived places.
The placement picture shows the bands in the data flow's order from north
to south, the output register at the south edge level with the ``sb_*``
pins and the CSRs at the east edge beside the AXI pins
(``doc/placement_ns.png``).

At placement, with ideal clocks, the worst setup slack was +46.9 ps and the
worst hold slack -7.0 ps (release 2.0: +43.9 and -9.5 ps), with 22 spare
groups of 286 cells. A copy of the path-class script, run with placement
parasitics, showed every class within a few tens of picoseconds of release
2.0's placement but two: LIFO write +109.4 ps (release 2.0: +231.8) and
LIFO read +138.9 ps (+214.0). The LIFOs now lie in the port band south of
the SRAM rows, farther from the traceback that writes them. The classes
that end at output ports crashed that copy and were not read.

First routed layout
-------------------

Run ``ns-first`` (commit b5e342b) took the derivative to its views with
the flow unchanged, and ``ns-eco`` (commit 9c45890) with the skew repair
of the ECO stage described below:

=====================================  ===============  ==============  ================
figure                                 release 2.0      ``ns-first``    ``ns-eco``
=====================================  ===============  ==============  ================
setup slack at SS, router's            +52.8 ps         +77.8 ps        +77.8 ps
hold slack at FF, router's             +9.6 ps          +9.4 ps         +8.4 ps
``clk_core`` skew at SS, estimate      19.7 ps          21.7 ps         21.7 ps
``clk_core`` skew at SS, routed        24.2 ps          30.0 ps         20.5 ps
``sb_llr`` worst setup slack at SS     +201.8 ps        +259.1 ps       +259.1 ps
SRAM input hold at FF                  +19.3 ps         +19.5 ps        +19.4 ps
placed cells, spares included          38,632           39,068          39,076
tree buffers, hold buffers             303, 671         377, 786        377, 786
=====================================  ===============  ==============  ================

The skew failed ``make check-clocks``. At SS twelve leaves lay 10 to 18 ps
after the register mean, all ``BUFx4f`` and ``BUFx6f`` leaves below port
A's LIFO entry gates and symbol-schedule gate, whose inputs arrived at 214
to 218 ps; the earliest register was ``u_best_state.half_metric[14]``
(223.5 ps) and the latest ``u_port_a.u_schedule.symbol_entry[37]``
(253.5 ps). The skew repair had stopped at 21.7 ps by its estimate, and
the routed skew came 8.3 ps above it, against 4 to 5 ps on the east-west
layouts. The ``sb_llr`` outputs keep 57 ps more slack than on the
east-west outline, but eight of them still miss +300 ps, all from the
``LLR_NEG`` flop through the same ripple of the negation.

Run ``ns-aim`` (commit 5ca44b4) gave the derivative's tree stage an aim of
15 ps in place of 20 ps, for the leaf window and the skew repair, to take
the larger gap between estimate and routed skew into account. It changed
nothing: the leaf sizing found the same leaves inside the narrower window,
and the skew repair made the same five gates faster and one leaf slower
and then had no move left that kept every register inside its bounds, at
21.7 ps by the estimate. The final DEF is the same file as ``ns-first``'s.
The repair is limited by its moves, not by its aim, so the next attempt
must give it moves: the late leaves are small cells below port A's LIFO
entry gates, whose inputs arrive late after routing.

Skew repair on the routed wires
-------------------------------

A comparison of every leaf's arrival at the tree stage (the tree stage's
own estimate, 21.7 ps) with the routed arrival (30.0 ps) located the gap.
Eleven of the twelve late leaves hang below ``clkbuf_leaf_4_clk_core``,
which feeds port A's symbol gate and five of its LIFO entry gates. On the
worst leaf the 9.7 ps gained from estimate to route split into 4.6 ps
from the root to the gate, 3.4 ps from the gate to the leaf, 1.5 ps in the
leaf cell from the slower slew, and nothing in the gate or the leaf's own
net. Two nets took detours: ``clknet_2_0__f_clk_core`` reached the buffer
in 48.6 um against 27.9 um in a straight line (5.1 ps estimated, 10.0 ps
routed), by way of the branch to an SRAM tap buffer 66 um away, and
``clknet_0_u_port_a_u_schedule__0029_`` in 67.9 um against 40.9 um (3.7
against 7.1 ps). Both run on M6 and M7, above the SRAM blockage, so they
are the router's choice of tree shape. On the east-west layout the worst
leaf gained only 3.8 ps. The tree stage's repair had stopped at the
latest register of its estimate, ``u_front_end.distance_valid`` on an
ungated leaf, which no move of its could make earlier; the earliest, an
ACS register on a ``BUFx12f`` leaf, could not take a slower leaf within
the slew limit.

The ECO stage, which already works on the extracted parasitics, now
measures the skew there and, where it misses the 25 ps bound, gives the
gate of the latest register the LVT cell of its own size. That cell has
the RVT cell's footprint and pins, so nothing is placed or routed again.
On the derivative twelve gates took LVT cells (port A's symbol gate and
LIFO entries 1, 3, 33, 40, 42 and 43, port B's LIFO entries 2, 3, 37, 40
and 42), and the routed skew fell from 30.0 to 20.5 ps (223.5 to
244.0 ps). The earlier launch from those registers left 7 more SRAM inputs
under the ECO stage's 20 ps hold floor (43 against 36), which took buffers
as before, and the worst hold slack at FF is +8.4 ps. On release 2.0's
layout the stage measures 24.2 ps, below the bound, and swaps nothing: a
rebuild of release 2.0's outline from an empty build with this flow gave
every stage result, view and hand-off copy identical to run
``release-2.0``.

Sign-off of the derivative
--------------------------

``make ns-signoff SIGNOFF_ARGS=--record THREADS=4`` on the layout of
``ns-eco`` (run ``ns-signoff``, commit 7c3d1ae, in the working build, not
a clean checkout) gave ``SIGNOFF PASS tcd-ns: 29 passed``, with setup
+86.5 ps at SS, hold +7.6 ps at FF, 39,076 placed cells and 6,111.1 um2
of cells, a die of 18,370.8 um2 against the goal of 18,400 um2, and a
static drop of 0.767% on VDD and 0.802% on VSS against the 0.90% goal. The
lock check counts 2 items for ``tcd-ns`` against 3 for ``tcd``: the item
that checks that a configuration includes the locked limits of its own
name is not counted for ``tcd-ns``, whose file includes
``signoff/tcd.limits.toml`` by its own line. It wrote the ``tcd-ns`` rows of
``runs/signoff.csv``, and its summary lines are in
``runs/signoff_excerpt_ns.txt``. Of the project's own checks, ``make check-clocks``
passed (20.5 ps at SS, SRAM input hold +19.4 ps at FF) and ``make
output-paths`` failed (+259.1 ps on ``sb_llr[5]``), which was not listed
then, so the make failed. The miss has the cause and the netlist of
release 2.0's, whose three attempts hold for both outlines, and it now
stands in ``signoff/pending`` under ``ns-output-paths``. Every other check of the project's own passed: the
views' manifest, the pin check (211 signal pins equal to ``ns/pins.txt``),
the feed points, the final netlist's equivalence with the RTL, the
floorplan and scan check, the SLVT share (4.1%), the spare check (22
groups, 286 cells), the metric-net report (the recursion keeps +111.7 ps
from the state metrics and +116.5 ps from the branch metrics at SS), the
path classes, the clock-tree and antenna reports, the scan simulation of
all 16 chains and the reset simulation on the routed netlist. The
sign-off's gate-level run of the workload shows latency 276 on every
symbol of the derivative's netlist.

Power
-----

``make power-report OUTLINE=ns -j3`` on the same layout: the standard
cells take 22.448 mW under the workload at TT, against 21.932 mW on
release 2.0's layout and the 21.70 mW target, so the target is missed.
The clock group takes 0.18 mW more than release 2.0's (2.833 against
2.655 mW) and the combinational logic 0.40 mW more (10.476 against
10.074 mW); the layout has 74 more tree buffers than release 2.0's, 115
more hold buffers (786 against 671) and 444 more placed cells in all.
Both ports idle take 1.301 and 1.369 mW (5.8% and 6.1% of the workload's)
with no SRAM clock edge, and port B idle passes no edge at its 48 gates
and 4 SRAMs, so the idle targets are met; 8 of the report's 9 targets
pass. This is one layout's figure and no attempt at the power has been
made; the miss stands open in ``signoff/pending`` under
``ns-power-report`` with that figure.

CI
--

``.ci/run`` on a clean clone of commit 857f827, with an empty ``HOME`` and
a bare environment, passed in 20 minutes 48 seconds, with the
derivative's power report running beside it (18 minutes 58 seconds on
28c67a2 beside a rebuild). ``make ns-ci`` runs after the east-west part,
not beside it: the derivative's placement, the equivalence proof of its
placed netlist, its floorplan, spare and feed-point checks and its early
sign-off passed.

Not run
-------

The derivative's ``--release`` bars and a release run of both outlines
from a clean checkout were not run. Its integration notes and its own
README table of targets wait for the release layout.
