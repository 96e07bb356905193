Release 1.1: worst paths by class, clock trees and longest nets
===============================================================

The gated layout of release 1.1 was timed class by class, its two clock
trees and its longest nets were measured, and the output paths were timed
before and after the output register moved against the east edge. These
are the figures that the integration notes take. Nothing in the design
changed for this.

What ran
--------

Every report below comes from ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` of run ``release-1.1``, on a clean checkout of commit 0b290a0
with its build under ``/var/cache``. That run rebuilt the netlist, the GDS
and both SPEFs with the manifest's checksums, so the layout is the one
that ``views/`` holds. After the sign-off the make target runs
``check-clocks``, ``metric-nets``, ``path-classes``, ``clock-trees``,
``antenna-lengths``, ``scan-sim`` and ``reset-sim`` on that layout, each
single-threaded. RUN_RESULT

=================================  ====================  ====================
figure                             release (2dd669b)     release-1.1
=================================  ====================  ====================
setup slack, SS, sign-off          +40.1 ps              +58.8 ps
setup slack, SS, our timing        +32.8 ps              +51.4 ps
hold slack, FF, sign-off           +5.7 ps               +7.6 ps
hold slack, FF, our timing         +7.4 ps               +7.9 ps
``clk_core`` skew, SS and FF       18.8, 16.9 ps         21.9, 19.9 ps
SRAM input hold, FF                +20.7 ps              +17.0 ps
static drop, VDD and VSS           0.99%, 1.08%          0.82%, 0.90%
longest routed net                 205.62 um             250.02 um
scan flops, longest chain          7,249, 479            7,266, 480
=================================  ====================  ====================

Worst path of each class
------------------------

A class is a set of paths picked by ``-from`` and ``-to`` on instance
names of the RTL hierarchy or on SRAM pins and ports, as the record of the
frozen block describes. Release 1.1 adds two classes: the clock gate
enables, which end at a gate's ``ENA``, and the branch metrics to the pair
margins, where the block's worst setup path lies.

The table is the output of ``make path-classes``
(``reports/path_classes.rst``) in run ``release-1.1``:

PATH_CLASS_TABLE

- The three ACS recursion rows give the same paths and slacks as ``make
  metric-nets`` of the same build (+73.4, +173.7 and +52.3 ps).
- The worst setup path, ``u_branch_metrics.g_copy[0].copy[8]`` to
  ``u_acs_array.g_butterfly[0].g_state[0].u_unit.survivor_margin[2]``,
  reads +51.4 ps here and +58.8 ps in the sign-off. The router's SPEF and
  the sign-off's own extraction were 7.3 ps apart on release 1.0's worst
  path too.
- The thinnest hold is ``s_axi_wdata[7]`` to ``u_csr.write_byte[7]``
  (class ``port inputs``), +7.9 ps here and +7.6 ps in the sign-off. In
  release 1.0 it was the scan input of ``u_reset_control.core_hold_n``.
- The scan shift rows cover only ungated registers (see the last
  section).

Output paths
------------

Release 1.0 left the output register to placement, which put its 27
output flops 18 to 24 um from their ``sb`` pins, and the turn flop
(``u_output.turn``) 78 um west of them, near the centre. Release 1.1 holds
the 28 cells of ``u_output`` in a region 4.32 um wide against the east
edge, level with the ``sb`` pins (``flow/floorplan.tcl``). The flops now
stand 5.5 to 5.8 um west of the pins and the turn flop 5.8 um.

The path from a flop's clock pin to its port is 18.3 ps shorter at SS and
7.6 ps shorter at FF, but the worst slack barely moves, because the flops'
clock now arrives later (a mean late arrival of 247.5 against 241.9 ps at
SS).

=======================================  ============================  ============================
``sb_*`` outputs                         release 1.0                   release 1.1
=======================================  ============================  ============================
setup slack at SS, worst                 +412.7 ps (``sb_bits[5]``)    +409.5 ps (``sb_llr[10]``)
setup slack at SS, next two              +416.3, +416.9 ps             +416.4, +421.3 ps
hold slack at FF, worst                  +48.0 ps (``sb_llr[1]``)      +47.0 ps (``sb_bits[10]``)
clock pin to port, mean at SS and FF     140.3, 61.3 ps                122.0, 53.7 ps
flop clock, mean late arrival at SS      241.9 ps                      247.5 ps
flop to pin, centre to centre            18.1 to 23.5 um               5.8 to 11.7 um
=======================================  ============================  ============================

The release run's own reports show only part of these paths. Its class
table gives the ``port outputs`` hold at FF as +47.0 ps at
``sb_bits[10]``, as above, while its setup row at SS is ``sym_phase``
(+280.2 ps). The hand-off timing report at SS lists no ``sb_*`` path among
its worst endpoints, and the one at FF lists ``sb_llr[10]`` and
``sb_bits[1]`` as the worst ``sb_*`` setup endpoints there (+475.2 and
+478.6 ps), in the same order as at SS. The other figures of the table
come from a timer session of their own on release 1.0's clean build and
on the release 1.1 layout, with the same DEF, SPEF and constraints as
``make path-classes``.

Clock trees
-----------

``make clock-trees`` (``reports/clock_trees_slow.txt`` and
``clock_trees_fast.txt``) in the same run, with ``make check-clocks``::

    clk_core  registers            7190       218.4       240.3     228.9
    clk_core  SRAM clock pins        16       155.7       170.0     163.9
    clk_core  clock gate inputs     121        70.0       168.8     150.8
    clk_axi   registers              80       224.6       226.0     225.3
    clk_core    21.9 ps over 7190 registers, from 218.4 ps at u_branch_metrics.valid$_SDFF_PP0_/CLK to 240.3 ps at u_port_a.u_traceback.symbol_entry[25]$_DFF_P_/CLK
    16 SRAM clock pins 58.8 to 73.2 ps ahead of the clk_core registers' mean of 228.9 ps
    6860 of 7190 clk_core registers and 217 of 275 tree buffers behind 121 clock gates
    PASS  slow clk_core mean less clk_axi mean 3.6 ps (bound 15 ps)
    fast hold slack at the SRAM inputs 17.0 ps

=====================================  ========================  ========================
figure                                 SS                        FF
=====================================  ========================  ========================
``clk_core`` registers (7190)          218.4 to 240.3 ps         122.4 to 142.3 ps
``clk_core`` mean                      228.9 ps                  132.8 ps
``clk_core`` skew                      21.9 ps                   19.9 ps
``clk_axi`` registers (80)             224.6 to 226.0 ps         128.2 to 130.0 ps
``clk_axi`` mean                       225.3 ps                  128.9 ps
``clk_axi`` skew                       1.4 ps                    1.8 ps
``clk_core`` mean less ``clk_axi``     +3.6 ps                   +3.8 ps
SRAM clock pins (16)                   155.7 to 170.0 ps         84.7 to 100.9 ps
SRAM clock lead                        58.8 to 73.2 ps           31.8 to 48.1 ps
SRAM input hold                        +88.2 ps                  +17.0 ps
clock gate inputs (121)                70.0 to 168.8 ps          41.4 to 102.8 ps
=====================================  ========================  ========================

The register figures agree with the sign-off's within 1 ps
(``clock_skew_ns`` 0.0222, mean arrivals 228.0 and 224.4 ps at SS, 132.6
and 128.7 ps at FF). The gated branches, gate by gate, equal those taken
on the release candidate's layout line for line, and the integration
notes give them. Against release 1.0 the ``clk_core`` mean stays within
1.3 ps and ``clk_axi`` arrives 6.4 ps earlier at SS and 8.6 ps at FF,
which the top must rebalance.

Longest nets and metric nets
----------------------------

``make antenna-lengths`` in the same run::

    layer    nets  on layer um   total um  net
    M1          0           --         --  no wire
    M2      42141        60.34      72.72  _04384_
    M3      41381        54.39      65.75  _06214_
    M4      13589        55.73      99.09  clknet_0_u_port_b_u_lifo__0038_
    M5       6021        64.51      71.03  _06226_
    M6       3156       145.22     250.02  clknet_0_clk_core
    M7       1378        98.56     250.02  clknet_0_clk_core

    43934 of 44290 signal nets routed, 302470 um of wire

The root net of ``clk_core`` now feeds the ACS loop gate and the eight
SRAM tap buffers besides the first tree buffers, and it is the longest net
on M6 and M7.

``make metric-nets``, functional mode at SS::

    state metric nets: 384 registers, length 21.1 to 170.1 um (mean 71.4), 1 to 6 buffers, stage delay 132.1 to 398.8 ps (mean 223.0)
    branch metric nets: 128 registers, length 24.9 to 156.0 um (mean 85.4), 1 to 5 buffers, stage delay 122.0 to 323.0 ps (mean 188.1)
    func recursion metric to survivor         worst setup slack 73.4 ps
    func recursion survivor to metric         worst setup slack 173.7 ps
    func recursion branch metric to survivor  worst setup slack 52.3 ps

=======================================  =================  =================
metric nets                              release 1.0        release 1.1
=======================================  =================  =================
state metric length, mean                80.0 um            71.4 um
state metric stage delay, mean           221.1 ps           223.0 ps
branch metric length, mean               86.8 um            85.4 um
branch metric stage delay, mean          195.9 ps           188.1 ps
recursion, metric to survivor            +78.4 ps           +73.4 ps
recursion, survivor to metric            +102.7 ps          +173.7 ps
recursion, branch metric to survivor     +66.6 ps           +52.3 ps
=======================================  =================  =================

What failed or went unchecked
-----------------------------

- Shift mode sees no clock below the gates. The shift constraints hold
  ``scan_en`` at 1, which is the test enable of every gate, and the timer
  then carries only a falling edge through a gate. At the scan input of
  ``u_acs_array.g_butterfly[0].g_state[0].u_unit.metric[0]`` it finds no
  hold path at all in shift mode. So the scan shift rows of the class
  table, and the hand-off reports of shift mode, cover only the 330
  ungated ``clk_core`` registers and the ``clk_axi`` chain. The hops
  between gated registers are timed in functional mode, where their worst
  hold is +8.9 ps at FF (the scan input of
  ``u_port_a.u_lifo.g_entry[42].payload[7]``), and the scan shift
  simulation passed every chain.
- The distances of the output flops were taken from the flop's centre to
  the pin's centre, and the east-west figures from the cell's centre to
  the pin.
- The power figures are in the record of release 1.1's power, on the same
  layout. ``make power-report`` is not part of ``make signoff``.
