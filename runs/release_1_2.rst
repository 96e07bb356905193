Release 1.2: workload power and cell recovery, sign-off from a clean checkout
=============================================================================

Release 1.1 met its idle targets but took 22.19 mW in its standard cells
under the workload, 0.49 mW above release 1.0, and placed 41,225 cells
against 40,216. Its power record named the causes: 3,069 hold buffers on
scan hops between registers of different clock subtrees, counters clocked
in every cycle, and the subtrees of the gates that pass every edge under
load. Release 1.2 removes them without a change at any port, and every
target of the release is met. The power record of release 1.2 measures
each step on its own; this record covers the runs that decided the
release.

Counter gates and the testbench
-------------------------------

The RTL change is the four counter gates (45341c4). The top-level bench of
the locked testbench passed its 12 runs unchanged, and so did the counter
saturation bench, the gating bench and ``make gating-edges``, which now
holds 125 gates and also runs the top-level bench's runs with the checker
bound, since only those write ``CLEAR``. ``make gating-counter-faults``
plants three gate faults in a copy of the RTL: a gate that misses the
clear (2 of 20 runs of ``gating-edges`` fail), one that misses the core
reset (20 of 20) and an enable held on (11 of the 12 runs of the top-level
bench fail, ``workload`` and ``errors`` among them). It runs in CI.

The sign-off's function checks on 2d129d6 (``r12-function``) passed, with
the mutants at 28 of 30 and the control share at 15 of 20 by the design's
own bench, above its bar of 14. The survivors are the gating enables of
release 1.1 (``tcd_input.sv:105`` and ``tcd_schedule.sv:84``, 122, 143 and
151), which change no output and which ``make gating-edges`` catches, and
the tracer difference bit of release 1.0 (``tcd_traceback.sv:44``).

A restitch that moved a functional load
---------------------------------------

The first build of each middle step (``r12-chains-a``, ``r12-tree-a`` and
``r12-recovery-a``) signed nothing off, but the release candidate of that
series, ``r12-recovery-a``, failed two of our own checks. The routed
netlist was not equal to the RTL::

    Found difference for PO: sb_llr[6] (index 0)
    diagnosis: suspect: output2611 (BUFx2_ASAP7_75t_R) net s_axi_awready
    Verdict: NOT-EQUIVALENT (exit 1)

and the gate-level run of ``tcd_ports_off_tb +ports_off=b`` for the power
report put unknown values on ``sb_llr`` in cycles 343 to 367. The counter
build's final netlist (``r12-counters``) was proved equal, and the chains
build's was not. To find the end of each chain, the restitch walked back
from the scan-out port through repeaters to the last flop and moved the
pin it arrived from. On chain 2 a repeater on that walk also drove a
functional load, which moved with it to the new last flop. The walk now
stops at a repeater that feeds other logic (659d149), the three middle
steps were built again with that fix, and their final netlists were proved
equal. CI proves only the placed netlist, which the restitch has not yet
touched, so ``make signoff`` now also proves the final netlist
(``equiv-final``). The views committed from the faulty candidate
(d04d928) were replaced.

Release candidate and the SRAM input hold
-----------------------------------------

``r12-leaves`` (659d149) met every power and cell target (power record).
A clean checkout of 06f58c8, which holds its views, ran ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` (``release-1.2a``). The sign-off passed
with 29 checks and every own check passed, with exit 0 after 47 minutes,
but ``make check-clocks`` reported::

    fast hold slack at the SRAM inputs 15.2 ps

below release 1.1's +17.0 ps, which release 1.2 must keep. The worst path
ran from ``u_port_a.u_schedule.decision_word[7]`` to
``u_sram_dec_a.u_macro/wdata_in[7]``. That register sits behind the
decision-word gate, whose leaf reaches it 14 ps before the register mean
at FF, so the SRAM clock led it by only 12.5 ps. The hold repair keeps a
10 ps margin and cannot see the block's floor. The ECO stage now gives
every SRAM input under 20 ps of hold at the fast corner (17.0 ps and 3 ps
for the sign-off's own extraction) a BUFx2 in front of its pin (9dfbcb9).
On this layout that took 29 inputs, and none was left under the floor.

Release run
-----------

A fresh clone of d264bbf beside the project, with ``build`` a new link to
an empty folder under ``/var/cache``, ran ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` (``release-1.2``). The short excerpt is
in ``runs/signoff_excerpt.txt``::

    PASS  final/tcd.v equals the manifest
    PASS  final/tcd.gds equals the manifest
    PASS  views/tcd_slow.spef equals the manifest
    PASS  views/tcd_fast.spef equals the manifest
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tcd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock holds the top-level testbench, the model and the reference
beside the limits, and all three are byte-equal. The netlist, the GDS and
both SPEFs equal the manifest's checksums, and the kept views, the chain
view among them, equal the ones just built, so the layout of
``r12-sram-hold`` repeated file for file.

The project's own checks then all passed, and the run ended with exit 0
after 52 minutes: the final netlist proved equal to the RTL, the clock
means (``clk_core`` less ``clk_axi`` -4.4 ps at SS and -6.4 ps at FF,
bound 15 ps; release 1.1 had +3.6 and +3.8), the SRAM clock lead (58.5 to
62.7 ps at SS) and the SRAM input hold (+19.4 ps at FF), the floorplan and
scan targets, the SLVT share (4.1%), the metric nets, the path classes,
the clock trees with their gated branches, the longest nets, the scan
shift through all 16 chains (7,266 flops, longest 480) and the reset
simulation of the routed netlist (no unknown output after the release).

=================================  ==================  ==================  ==================
figure                             release-1.1         release-1.2a        release-1.2
=================================  ==================  ==================  ==================
verdict                            PASS, 29 checks     PASS, 29 checks     PASS, 29 checks
setup slack, SS                    +58.8 ps            +66.2 ps            +66.2 ps
hold slack, FF                     +7.6 ps             +5.8 ps             +5.8 ps
SRAM input hold, FF                +17.0 ps            +15.2 ps            +19.4 ps
recursion, metric to survivor      +73.4 ps            +103.4 ps           +103.4 ps
recursion, branch metric           +52.3 ps            +94.8 ps            +94.8 ps
static drop, worst rail            0.90%               0.89%               0.89%
die area (goal 18,400 um2)         18,382.5 um2        18,382.5 um2        18,382.5 um2
cells placed, cell area            41,225, 6,249 um2   38,132, 5,974 um2   38,161, 5,977 um2
synthesized cells, registers       34,779, 7,270       34,606, 7,270       34,606, 7,270
clock gates                        121                 125                 125
sign-off power (workload)          66.16 mW            65.57 mW            65.57 mW
mutants, all and control           28/30, 15/20        28/30, 16/20        28/30, 16/20
=================================  ==================  ==================  ==================

The control share by the design's own bench alone, which binds at a
release, was 15 of 20 in both runs of release 1.2 (bar 14).

The same build was then judged once more with the release bars, ``signoff
run signoff/tcd.toml --release`` with an output folder of its own
(``release-bars``)::

    PASS  mutants      2 of 2 items passed, 798 s
    SIGNOFF PASS tcd: 30 passed; not applicable: frozen, antenna, levels, faults

With the release bars the record is compared too, and only the
top-level testbench counts for the mutants. Its fifth survivor in control
logic is ``tcd_schedule.sv`` line 152 (``write_column == LAST_COLUMN``
stuck at 1 in the count of disabled blocks), which the gating bench
catches in the full run; 15 of 20 still clear the bar of 14.

Deliverables on the release layout
----------------------------------

The sign-off's gate-level run of the workload on the routed netlist, from
three random starts and from all ones, decoded 6000 symbols a port at
425.17 M/s with a latency of 276 cycles on every symbol::

    tcd_tb: port A 6000 symbols at 425.17 M/s, port B 6000 symbols at 425.17 M/s
    tcd_tb: 6000 and 6000 symbols decoded, 12000 checked against what was sent, latency 276 to 276 cycles

``make metric-nets`` gave the recursion's worst slack in the functional
mode at SS beside the 384 state-metric and 128 branch-metric nets::

    func recursion metric to survivor         worst setup slack 103.4 ps
    func recursion survivor to metric         worst setup slack 174.5 ps
    func recursion branch metric to survivor  worst setup slack 94.8 ps

The recursion gained 30 and 42 ps over release 1.1. We did not trace the
gain to one cause.

CI
--

``.ci/run`` on a clean clone of 06f58c8 with an empty ``HOME`` and a bare
environment passed in 13 minutes 20 seconds. The commits after it change
the ECO stage, which CI does not reach, the views, the pictures and the
documents. It passed again on a clean clone of 238961c, after all but
the last documents, in 12 minutes 16 seconds.

After the release run, ``make check-clocks`` was given the SRAM input
hold floor of the release (+17.0 ps at FF), which it had only reported.
Run by hand on both builds, it passed on ``release-1.2`` (+19.4 ps) and
failed on ``release-1.2a`` (+15.2 ps).

Weaknesses
----------

- The register skew of ``clk_core`` at SS grew from 21.9 ps (release 1.1)
  to 44.9 ps, with ``u_front_end.u_distance_clock``, ``u_metric_clock``
  and ``u_branch_metrics.u_half_clock`` 24 to 26 ps after the register
  mean (integration notes, Clock trees). The leaf sizing slows the leaves
  that it makes smaller and nothing balances them again; we did not
  confirm that this is the cause. Hold at FF fell from +7.6 to +5.8 ps,
  on an AXI input port (``s_axi_araddr[3]``).
- The workload power target is met by 0.09 mW, less than the logic's
  run-to-run spread (power record).
- The power recovery pass recovered nothing measurable.
- CI proves only the placed netlist, which the restitch has not yet
  reached; only ``make signoff`` proves the final one.

What was not run
----------------

``make prove`` was not run for this release; the RTL of the two proved
units did not change. The per-step layouts of the power record were not
signed off.
