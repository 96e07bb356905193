Release 2.1: the north-south derivative
=======================================

Release 2.1 lays release 2.0's netlist out again in the north-south slot
of a second PHY floorplan. This record covers one flow for both outlines,
the proof that release 2.0's outline still builds byte for byte, the
derivative's floorplan and placement, its first routed layouts, the
attempts at its workload power, and the release run of both outlines.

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

``make power-report OUTLINE=ns -j3`` on the layout of ``ns-eco``: the
standard cells take 22.448 mW under the workload at TT, against 21.932 mW
on release 2.0's layout and the 21.70 mW target. Both ports idle take
1.301 and 1.369 mW (5.8% and 6.1% of the workload's) with no SRAM clock
edge, and port B idle passes no edge at its 48 gates and 4 SRAMs, so the
idle targets are met.

To find where the 0.52 mW over release 2.0 lie, the same sessions' figures
were summed by kind of cell (a script of the session's own, not kept, on
the same dumps, extraction and libraries as the power report). Clock
buffers are split by name into leaves and the rest, and the timing buffers
are those that the timing-driven placer adds:

=================================  ================  ================
kind of cell                       ``ns-eco``        release 2.0
=================================  ================  ================
registers                          7,271, 9.158 mW   7,271, 9.218 mW
other logic                        27,698, 7.631     27,719, 7.579
timing buffers from placement      2,348, 2.656      2,098, 2.339
clock leaves                       228, 2.035        164, 1.980
other clock buffers                139, 0.525        128, 0.407
clock gates                        125, 0.215        125, 0.216
hold buffers, SRAM input buffers   830, 0.172        677, 0.126
port buffers, spares               437, 0.056        450, 0.066
all                                22.448 mW         21.932 mW
=================================  ================  ================

The timing buffers and the clock tree take 0.49 mW of the difference. The
timing buffers stand in the placement stage's database already, and 190 of
the 250 more drive port A's and port B's nets, whose logic spreads along
the SRAM rows on the tall outline. The tree has 67 more buffers and 11%
more wire (20,766 against 18,640 um), and 95 of its leaves drive fewer
than 16 registers against 40: LIFO entries whose 27 flops are split
between leaves. On the routed database of ``ns-eco``, power recovery with
a setup margin of 30 ps (``repair_timing -recover_power``, its own
session) cut the sum by about 0.35 mW with the workload's activity read
from the dump and by 0.30 mW with the timer's default activity, and
changed no cell without slower thresholds allowed.

Four layouts were then built on the flow of commit dd4a5e3 with that
recovery in the ECO stage and the changes below, each in a build folder of
its own, and measured by the power report's workload session at TT:

===========================  ====================================  =========  =========  ==========  ======
run                          change                                power      skew       setup, ECO  cells
===========================  ====================================  =========  =========  ==========  ======
``ns-eco``                   none                                  22.448 mW  20.5 ps    +77.8 ps    39,076
``ns-recover``               recovery in the ECO stage, 30 ps      22.080 mW  20.9 ps    +29.5 ps    39,080
``ns-unbuffered``            recovery, and the placer keeps no     21.964 mW  29.7 ps    +29.2 ps    38,649
                             timing buffers (overflow 0)
``ns-dense``                 recovery, and density 0.70            21.952 mW  23.1 ps    +22.8 ps    38,905
``ns-dense-unbuffered``      all three                             22.124 mW  19.4 ps    +29.4 ps    37,944
===========================  ====================================  =========  =========  ==========  ======

The skew is ``make check-clocks`` at SS where it was run (``ns-eco``,
``ns-unbuffered``, ``ns-dense``) and otherwise the ECO stage's own figure
after its gate swaps. Without the placer's timing buffers the placement
has none of the 2,348 and the placement stage's repair adds 929, but the
tree comes out 39.7 ps wide before its repair, and the routed skew of
29.7 ps fails the bound with no gate left for the ECO stage to swap. With
all three changes the registers drive their long nets without the
buffers, and the registers' switching power rises by 0.32 mW, more than
the buffers saved. In these four layouts the recovery also resized cells
of the ``sb_llr`` cones. The flow now holds those cones out of it, as
release 2.0's plan requires. ``ns-dense`` and the release flow share the
routed database file for file, and of the 52 cells of the cones the
recovery resized 5 on ``ns-dense`` (four port buffers and a buffer behind
the ``LLR_NEG`` flop) and none on the release layout, where it resized
1,659 cells in all (810 smaller, 668 to a slower threshold, 181 larger).
``make output-paths`` on ``ns-dense`` read +180.9 ps.

The derivative keeps the recovery and the density of 0.70 (commit
69ff8e4), with the cones held out. ``make power-report OUTLINE=ns -j3
THREADS=2`` on that layout, built in the working tree from commit e4a5f70
and equal file for file to the release build (final DEF and both SPEFs),
took 33 minutes:

::

    FAIL  workload: standard cells' dynamic power        21.953 mW, limit 21.70 mW
    PASS  idle_held: standard cells' dynamic power       1.204 mW, 5.5% of 21.953 mW, limit 20%
    PASS  idle_toggling: standard cells' dynamic power   1.300 mW, 5.9% of 21.953 mW, limit 20%
    PASS  one_idle: port B's gated groups                0 edges at 48 gates in 5 groups, limit 0
    PASS  placed cells                                   38905 in the final DEF, limit 40216
    8 of 9 targets met

Beside it, ``make power-report -j3 THREADS=2`` on the east-west build of
run ``release-2.1a``, which is release 2.0's layout file for file, read
21.932 mW again and met 8 of its 9 targets (35 minutes). The derivative's
clock group takes 2.717 mW and the registers 9.223 mW. No layout meets
21.70 mW, and the target stands in ``signoff/pending`` under
``ns-power-report`` with the release figure. What limits it is the
registers' 9.2 mW and the tree's 2.7 to 2.8 mW, which no change here
moved by more than 0.12 mW, while the east-west layout misses the same
target by 0.23 mW with the same netlist. The recovery spends the setup
slack that the first layout had (+77.8 ps by the router), down to +23.1 ps
by the router on the release layout and +32.4 ps in the sign-off, and the
denser placement costs the output reserve (next section).

Output reserve
--------------

On the release layout the worst ``sb_llr`` path keeps +182.8 ps at SS
(``make output-paths OUTLINE=ns``), into ``sb_llr[5]`` from the
``LLR_NEG`` flop, and ten of the twelve outputs keep less than +300 ps
(+184.0 to +298.5 ps); the two outputs that start at their own output
flops keep +413.0 and +414.5 ps. The first layout kept +259.1 ps. The
difference is a hold buffer (``BUFx2``, 39.5 ps at SS) that the tree
stage's hold repair put on the flop's output, ahead of the two carry gates
that it feeds. The ``sb_*`` outputs have a minimum output delay of 0 ps, so
their paths must also meet hold at FF, and in the denser placement the
path from the ``LLR_NEG`` flop, which ``clk_axi`` clocks, became short
enough to miss it. The recovery does not cause it: ``ns-dense``, whose
recovery still resized the cones, read +180.9 ps. The target stays in
``signoff/pending`` under ``ns-output-paths``, with the release figure
and the first layout's +259.1 ps. Release 2.0's three attempts hold for
the same netlist, and on the derivative the output's hold at FF now bounds
the reserve from below as well.

Release run
-----------

The release commit is e4a5f70: the flow of commit e493797 with the
derivative's hand-off views of its layout. ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` ran twice from clean checkouts of it,
with an empty ``HOME`` and a bare environment, and the derivative's
sign-off once more:

- ``release-2.1a``, in a checkout outside the project's parent folder:
  ``SIGNOFF PASS`` for ``tcd`` and ``tcd-ns`` with 28 checks each, but the
  lock check found nothing to compare there and counted as not
  applicable, so the run stands for its figures only. The make ended with
  exit 0 after 63 minutes, both outlines side by side.
- ``release-2.1``, in a checkout beside the project's own folder:
  ``SIGNOFF PASS tcd: 29 passed`` with the lock 3 of 3, the views of
  release 2.0 equal to the rebuilt ones (10 of 10) and every own check
  passing but the listed ``output-paths``. The derivative's sign-off was
  killed by the machine's out-of-memory killer after its ``crossings``
  check, while a power report of the east-west layout ran beside the two
  sign-offs, so that make ended with exit 2 after 61 minutes. The
  derivative's own checks, which run after the sign-off, passed but the
  listed ``ns-output-paths``.
- ``make ns-signoff SIGNOFF_ARGS=--record THREADS=4`` in the same
  checkout, whose stages were up to date, so that only the derivative's
  sign-off and own checks ran again: ``SIGNOFF PASS tcd-ns: 29 passed``
  with the lock 2 of 2, the views in ``ns/views`` equal to the rebuilt
  ones (10 of 10), goals 5 of 5 (die 18,371 um2 against 18,400 um2, static
  drop 0.806% against 0.90%), setup +32.4 ps at SS and hold +9.3 ps at
  FF, and every own check passing but the listed ``ns-output-paths``. The
  make ended with exit 0 after 43 minutes and wrote the derivative's rows
  of ``runs/signoff.csv``. Run ``release-2.1`` stands for the east-west
  sign-off of the make before it and the derivative's of this one.

The derivative's ``--release`` bars, ``signoff run signoff/tcd_ns.toml
--release --out build/ns/signoff-release`` in the same checkout after its
record was written (run ``ns-bars``, 17 minutes), gave ``SIGNOFF PASS
tcd-ns: 30 passed``, with the recorded figures 18 of 18 and the mutant
shares at 93.3% (28 of 30, bar 85%) and 80% for the control logic (16 of
20, bar 70%). The excerpt of the derivative's sign-off and bars is in
``runs/signoff_excerpt_ns.txt``. Release 2.0's excerpt,
``runs/signoff_excerpt.txt``, stays that of run ``release-2.0``, whose
figures the east-west sign-off of ``release-2.1`` repeated.

Both builds gave the same layouts: the final DEF, the extractions and the
hand-off copies of each outline equal those of ``release-2.1a``, the
east-west final DEF equals run ``release-2.0``'s, and the derivative's
equals the working build on which the power report and the pictures were
made.


CI
--

``make ci`` now builds the synthesis and then runs the east-west part and
``make ns-ci`` side by side in two makes, each at ``THREADS=4`` and serial
within itself, and ``make signoff`` does the same with the two outlines'
sign-offs. The content stamps write temporary files of their own, since
both makes check the synthesis stamp. ``.ci/run`` on a clean clone of
commit e493797, with an empty ``HOME`` and a bare environment, passed in
13 minutes 5 seconds with a build of the derivative running beside it,
against 20 minutes 48 seconds with the two parts one after the other
(commit 857f827). On the release commit, e4a5f70, it passed in 18 minutes
8 seconds, with the derivative's sign-off running beside it.

Not run or open
---------------

- The workload power and the ``sb_llr`` reserve of the derivative are
  missed and listed (``ns-power-report``, ``ns-output-paths``).
- The derivative's tree stage ends at 31.9 ps of register skew by its own
  estimate, and the routed 26.3 ps meet the bound only through the ECO
  stage's four LVT gates (22.8 ps by ``make check-clocks``).
- The recovery spends setup slack on the recursion too: the metric-net
  report gives +40.9 ps from the state metrics and +38.6 ps from the
  branch metrics at SS, against +111.7 and +116.5 ps on the first layout.
- The ``clk_core`` registers' mean trails ``clk_axi``'s by 14.0 ps at SS,
  1 ps inside the 15 ps that ``make check-clocks`` allows.
- The recovery prices power with the timer's default activity, not the
  workload's, which chose cells worth about 0.05 mW more on the first
  layout.
- The floorplan check re-implements the band arithmetic of
  ``flow/bands.tcl``, which keeps the name ``core_width`` for the length
  along the band axis, the core height on the derivative. The five output
  spare groups are wider than their 5.4 um pitch and interleave.
- The message of commit e4a5f70 gives the router's setup slack of the
  trial ``ns-dense`` (+22.8 ps); the release layout's router reads
  +23.1 ps. The message of commit 239a921 names sign-off configuration
  that landed in commit 8bcf956.
