Release 2.0: LLR_NEG in the RTL, a new base layer set
=====================================================

Release 1.4 delivered ``CTRL.LLR_NEG`` as a metal-only change of release
1.3's layout. Release 2.0 takes it into the RTL and lays the block out
again in release 1.3's slot, with release 1.3's floorplan, bands, tree
plan, clock gating, spare plan and SRAM input hold. This record covers the
runs that decided the release, on builds of the working tree under
``/var/cache`` with ``make views THREADS=4``, and the release run.

Roll-in
-------

``rtl/`` and ``tb/`` took release 1.4's RTL and testbench patches as they
stood (1c5fc51). The rolled-in ``tb/tcd_tb.sv`` and ``tb/tcd_model.sv``
equal the locked files byte for byte, and ``tb/tcd_reference.sv`` is
unchanged, so the sign-off's lock check passes 3 of 3. The top-level
bench's runs 11 and 12 are ``llr_neg`` and ``llr_neg_resets``. The bench
passed 16 of 16 items at once, ``make gating-sim`` passed its eight runs,
and ``make sign-mutants`` caught release 1.4's 15 mutants of the changed
lines on copies of ``rtl/``.

Size held
---------

The rolled-in RTL first synthesized to 35,239 cells, as release 1.4's
patched copies had, against release 1.3's 34,606. The sign select is about
40 cells, and ``make synth-units`` put the rest in units that the change
does not touch, 395 more cells in the ACS array alone. The cause is the
synthesis itself: its cells depend on the order in which it meets the
gates, and any edit of the text draws them anew. Release 1.3's RTL,
untouched, gave 34,895 cells with another draw (the ACS array 352 more),
and a comment changed nothing, while holding the operators of release
1.3's build cut the growth only to 35,128 cells.

Synthesis now builds eight draws and keeps the one that rates best by its
layout estimate (5d974af). On release 1.3's RTL the first draw still
stands, so release 1.3 synthesizes to its released netlist; on release
2.0's RTL the seventh stands, and sixteen draws keep the same one. By unit,
against release 1.3's synthesis (``make synth-units``, area from the cells'
outlines)::

    unit                       cells     ref   diff        area       ref    diff
    u_acs_array                10645   10488   +157      1516.7    1509.3    +7.4
    u_port_b.u_traceback        6095    6227   -132       819.5     823.3    -3.9
    u_port_a.u_traceback        5947    5987    -40       811.2     823.3   -12.1
    u_port_a.u_lifo             1607    1597    +10       400.5     400.1    +0.4
    u_port_b.u_lifo             1599    1588    +11       399.9     399.2    +0.7
    (top)                       2844    2794    +50       279.3     275.3    +3.9
    u_branch_metrics            1325    1358    -33       206.3     207.3    -1.0
    u_best_state                1210    1204     +6       156.4     156.2    +0.1
    u_front_end                  739     747     -8       111.7     111.9    -0.2
    u_port_b.u_schedule          533     529     +4       107.3     107.4    -0.1
    u_port_a.u_schedule          530     531     -1       107.0     107.3    -0.2
    u_port_a                     287     291     -4        27.5      27.8    -0.3
    u_port_b                     295     290     +5        27.9      27.7    +0.2
    u_csr                         73      72     +1        21.3      21.0    +0.3
    (18 smaller units)          1405    1405     +0       ...        ...      +0.0
    standard cells             34632   34606    +26      5137.5    5142.3    -4.9

The sign select and the ``LLR_NEG`` flop stand in the top and the CSRs
(+51 cells, +4.2 um2). The other units move by the draw, up and down, and
come to 25 cells fewer and 9.1 um2 less than release 1.3's. No unit was
padded and no function cut: the netlist is proved equal to the RTL in
every run. What stays is that single units still move with the draw (the
ACS array +1.5% in cells and +0.5% in area); only the total is held.

First routed layout
-------------------

The first layout of the rolled-in netlist (run ``r20-first``) took the
slot's core, the output cone's region and the tree stage without power
recovery, and was measured before anything else changed:

=====================================  ===================  ===================
item                                   r20-first            target
=====================================  ===================  ===================
floorplan utilization                  46.02%               46% +/- 0.5%
``clk_core`` register skew at SS       33.0 ps              25 ps (aim 23)
workload power, standard cells, TT     21.926 mW            21.70 mW
``sb_llr`` setup slack at SS           +212.6 ps            +300 ps
placed cells                           38,439               40,216
=====================================  ===================  ===================

All three of the plan's thin margins were lost. The skew, the output
reserve and the power were then taken on one at a time, on builds of the
working tree (rows of ``runs.rst``).

The power recovery pass is gone from the tree stage. In release 1.3's
tree stage it resized no cell (``repair_timing -recover_power``: 0 resized,
area +0.0%), since it priced power by its own estimate and found no cell
to size down on paths with slack; release 1.3's workload power came from
the leaf sizing. With no pass there is no walk from the ports that the
sign select could stop.

Clock skew
----------

The clock-tree report of ``r20-first`` showed both ends of the spread at
fault. The earliest registers (212 to 218 ps, 49 of them) hung on four
ungated leaves near the root, each a BUFx12f that the leaf sizing could
not slow without breaking the slew or leaving its window. The latest (240
to 245 ps) hung below LIFO entry gates and the tracer gate, all ICGx1 in
RVT from synthesis, which no leaf cell can make earlier.

Three attempts:

- ``r20-window``: leaves are sized only inside a window of 23 ps that
  ends at the latest register. The estimate stayed at 27.7 ps, since the
  earliest leaf could not be slowed.
- ``r20-skew``: a skew repair after the SRAM taps gives the gate of the
  latest register the next faster cell (ICGx1 in LVT, then ICGx2 to ICGx4)
  and the leaf of the earliest register the next slower one. Seventeen
  gates took faster cells, and the estimate fell from 27.7 to 22.6 ps;
  routed, 22.3 ps against 33.0.
- With the slot's pins (below) the same repair left 27.3 ps routed
  (``r20-pins``), 4.3 ps above its estimate, as three of the first four
  layouts had been (4.3 to 5.2 ps). The repair now also slows the buffer
  that feeds the gate of the earliest register, runs again after setup
  repair, and aims at 20 ps by the estimate: 19.7 ps, and 24.2 ps routed
  (``r20-candidate``).

The bound of 25 ps holds by 0.8 ps, against the 23 ps that the plan aimed
at. The routed skew still moves by 4 to 5 ps against the tree stage's
estimate.

Output reserve
--------------

The ``sb_llr`` paths that miss the 300 ps reserve run through the carry
chain of the negation. On ``r20-first`` the worst, into ``sb_llr[5]``,
left the ``LLR_NEG`` flop at 246.5 ps and took four AO21 gates in a row
before its XOR and the port buffer (565.8 ps at the port, +212.6 ps):
synthesis builds the negation as a ripple in which the bit enters at the
bottom of the chain. The same chain carries the low bits of each field,
so on the release layout the output flop of bit 0 of the second field
starts four of the misses. Three attempts:

- ``r20-first``: the flop and the sign select in the output register's
  region; +212.6 ps.
- ``r20-reserve-layout``: the layout stages timed the ``sb_llr`` ports
  against 890 ps in place of 590 ps, so that every repair kept the
  reserve. Repair split the flop's fan-out into three levels of buffers
  but kept the ripple; +219.1 ps.
- ``r20-reserve-synth``: synthesis saw the same 890 ps. It built the
  negation in two levels behind an ``LLR_NEG`` flop of twice the drive, and
  the reserve held (+346.6 ps and up). But synthesis could not meet that
  budget by its own estimate (110 ps short), so its eight draws were rated
  by that path alone: the draw that stood was 17.1 um2 larger than release
  1.3's, missed setup by 51.9 ps after the tree, and the repair that
  followed left 34.6 ps of skew routed and 22.047 mW of workload power.
  With the tree changes above it still left 32.6 ps (``r20-reserve-taps``).

The release keeps the netlist without a reserve in synthesis, and the
reserve stands in ``signoff/pending`` under ``output-paths`` with the
release layout's +201.8 ps. It limits a later change at the outputs to
about 200 ps of logic behind the sign select, or one of the output spare
groups rebuilding the negation as a two-level cone.

Pins
----

The first layouts took the pin placer's choice inside release 1.3's pin
spans, and ``make check-pins`` failed on the hand-off LEF of ``r20-handoff``:
91 signal pins had moved, since the placer follows the logic. The
floorplan now places every signal pin where release 1.3's LEF has it, from
``flow/pins.txt``, and the check passes on all 266 shapes (211 signal pins
and the supply straps). With the pins fixed, the SRAM inputs of ``r20-pins``
ended at +16.1 ps of hold at FF: one buffer each left 6 of 16 inputs under
the ECO stage's 20 ps. The ECO stage now repeats the buffers for up to
three rounds (16, 6, 3, 1 inputs left), and the release layout needed one
round for its 6 (+19.3 ps).

Power
-----

The workload power of the standard cells at TT, from ``make power-report``
on each routed layout that was measured:

=====================  ==========  ==========================================
layout                 dynamic     what changed
=====================  ==========  ==========================================
release 1.3            21.567 mW   the reference
``r20-first``          21.926 mW   the new netlist, no power recovery
``r20-skew``           21.910 mW   leaves sized in the window, skew repair
``r20-reserve-synth``  22.047 mW   reserve in synthesis
release 2.0            21.932 mW   the release layout (``r20-candidate``)
=====================  ==========  ==========================================

None meets 21.70 mW, and the target stands in ``signoff/pending`` under
``power-report`` with the best figure, 21.910 mW. The three layouts after
the first changed the stages that set the power (the tree's leaves, its
gates and the synthesis), but each was aimed at the skew or the output
reserve; no layout was aimed at the power alone. On the release layout
the 0.37 mW over release 1.3 lie in the clock group (2.655 against
2.554 mW) and in the registers and logic, and the layout holds 671 hold
buffers against release 1.3's 469, 142 of them on scan hops between
leaves. The netlist itself is no larger (4.9 um2 less cell area), so the
difference comes from the placement of the new synthesis and the repair
that follows it. Both idle cases and the one-port case meet release 1.1's
targets again: 1.096 and 1.168 mW with both ports idle (5.0% and 5.3% of
the workload's), no SRAM clock edge, and no edge at port B's 48 gates and
4 SRAMs with port B idle. From the report::

    FAIL  workload: standard cells' dynamic power        21.932 mW, limit 21.70 mW
    PASS  idle_held: standard cells' dynamic power       1.096 mW, 5.0% of 21.932 mW, limit 20%
    PASS  one_idle: port B's gated groups                0 edges at 48 gates in 5 groups, limit 0
    PASS  placed cells                                   38632 in the final DEF, limit 40216
    8 of 9 targets met

IR share
--------

The sign-off now holds the static drop to 0.90% by a goal on its figure
``ir_drop_pct`` (the worse rail) in ``signoff/tcd.toml``. On ``r20-skew``
it read 0.82% on VDD and 0.89% on VSS (0.893%). The release layout reads
the same, 0.823% on VDD (5.76 mV, at the read clock gate of
``u_sram_dec_b``) and 0.893% on VSS (6.25 mV, at ``u_sram_dlo_b``), and the
goal passes by 0.007 points on VSS. The integration notes give the top
the remainder of the 2%, 1.177% on VDD and 1.107% on VSS.

Release run
-----------

The release run was a clean clone of 6f8f65a beside the project, with
``build/`` a new link under ``/var/cache``, run as ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` with an empty ``HOME`` and a bare
environment. It took 54 minutes and ended with exit 0. Its final DEF and
netlist are those of ``r20-candidate``, and the views equal the manifest
of 6f8f65a. From the log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tcd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  build/flow/views/tcd.lef: outline and 266 pin shapes equal to flow/pins.txt
    PASS  slow clk_core register skew 24.2 ps (at most 25.0 ps)
    PASS  fast hold slack at the SRAM inputs 19.3 ps (at least 17.0 ps)
    FAIL  sb_llr[5] setup slack 201.8 ps (at least 300.0 ps)
    LISTED  output-paths failed, listed in signoff/pending
    spare targets met

The ``--release`` bars ran afterwards in the same clone, as ``signoff run
signoff/tcd.toml --release --out build/signoff-release`` (run
``r20-bars``, 33 minutes beside the power report), and compared the
figures that the release run had recorded::

    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcd: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant shares are 93.3% (28 of 30 caught) against the bar of 85% and
80% in the control logic (16 of 20) against 70%, and coverage is 100% of
lines and branches. The six survivors are release 1.3's.

==================================  ============  ============  ============
figure                              release 1.3   r20-first     release 2.0
==================================  ============  ============  ============
setup slack at SS (sign-off)        +53.2 ps      --            +67.2 ps
hold slack at FF (sign-off)         +6.6 ps       --            +9.3 ps
placed cells, spares included       38,365        --            38,632
cell area                           6,018.2 um2   --            6,037.7 um2
floorplan utilization               46.04%        46.02%        46.02%
``clk_core`` register skew at SS    24.7 ps       33.0 ps       24.2 ps
``sb_llr`` worst setup slack at SS  +399.3 ps     +212.6 ps     +201.8 ps
SRAM input hold at FF               +19.4 ps      --            +19.3 ps
static drop, worst rail             0.89%         --            0.893%
workload power, standard cells      21.57 mW      21.926 mW     21.932 mW
hold buffers                        469           --            671
==================================  ============  ============  ============

The roll-in took release 1.4's gating bench with its ``sign_resets`` task,
but the sign-off's table of the gating bench's runs kept release 1.3's
eight, so neither CI nor the release run ran ``sign_resets``. It was added
to the table after the release and passes on the same RTL, with the other
eight (``make gating-sim``, 9 of 9).

What was not run: the gating bench on the routed netlist, and a release
run of release 1.3's or 1.4's commit, whose sign-off now fails its lock
check (shown by ``signoff run --only lock`` on release 1.3's commit).
