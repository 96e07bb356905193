Release 1.1: clock gating, sign-off from a clean checkout
=========================================================

Release 1.0's power record showed why the RTL had to change after the
freeze. With both ports turned off the standard cells still took 12.24 of
the workload's 21.70 mW at TT, and the eight SRAMs 37.72 mW (estimate),
because every register and every SRAM clock pin kept its clock. Release
1.1 gates those clocks (specification, Clock gating) and changes nothing
at the ports. Five runs decided it.

First layout of the gated RTL
-----------------------------

The RTL of 0d3fc37 went through the unchanged flow (``gating-probe``) and
a sign-off of the timing and logic checks. Timing was better than release
1.0's, with setup +60.3 ps at SS and hold +7.9 ps at FF, and ``slack``,
``clocks``, ``sdc`` and ``constrained`` passed. ``equiv`` and ``rtl``
failed::

    FAIL  equiv        5 of 6 items passed, 245 s
        fail macros: 16 of 1168 macro inputs differ from the synthesised netlist:
        u_sram_sym_b.u_macro/rclk, u_sram_sym_b.u_macro/wclk, ...

The clock tree script still moved each SRAM's clock pins onto a tap
buffer, as release 1.0 needed, which cut the new gates in ``tcd_sram_2p``
off the macros. The power run on the same layout showed the other side of
it: the SRAM pins took every edge while their gates passed only the
accesses. The script now places both gates of an SRAM beside its clock
pins, feeds them from the tapped buffer and chooses the tap by the
arrival at both pins (c078db7). The wrapper's ``ICGx1`` left 286 ps of
slew on an SRAM clock pin at SS, so the layout swaps those 16 gates to
``ICGx5_ASAP7_75t_L`` (51 ps).

Clock edge check
----------------

``make gating-edges`` holds every gated clock to the specification cycle
by cycle. On the first RTL it failed in all eight runs, only on the SRAM
rules: the read enables and the symbol write enable followed the idle flag
one cycle late, so an idle port's SRAMs took one more edge, reads resumed
one cycle late, and in the worst case the last SRAM edge came 363 cycles
after the enable fell, where the interface allows 362. Both enables now
follow the flag's next value (e950295), and every run passes.

Release candidate
-----------------

A clean checkout of e91bd22 (``release-cand``), built with ``make
views THREADS=8``, gave the layout that the power record measured and the
views that ``make handoff`` wrote into ``views/`` (commit be16b51). Its
figures are those of the release run below, since that run rebuilt the
same netlist, GDS and extractions.

First release run
-----------------

A fresh clone of commit be16b51 beside the project, with ``build`` a new
link to an empty folder under ``/var/cache``, ran ``make signoff
SIGNOFF_ARGS=--record THREADS=7`` (``release-1.1a``). The sign-off passed
(``SIGNOFF PASS tcd: 29 passed``), and so did every own check but one,
which made the run end with exit 2 after 47 minutes::

    FAIL  state: no arrival at u_acs_array.g_butterfly\[0\].g_state\[0\].u_unit.metric\[0\]$_DFF_P_ or its loads
    ...
    514 failed

``make metric-nets`` times the metric nets in both modes. In shift mode
``scan_en`` holds every clock gate's test enable at 1, the timer then
passes no edge through the gates, and the 384 metric registers, now behind
the loop's gate, had no clock arrival. The net table is now taken in the
functional mode only, and shift mode says why beside its recursion lines,
which found no timed path there in release 1.0 too (5ef40ac). The same
commit gives the block's worst setup path, from a branch-metric copy to a
pair margin, a class of its own in ``make path-classes``.

Release run
-----------

A fresh clone of commit 0b290a0 in the same way ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` (``release-1.1``). The short excerpt is
in ``runs/signoff_excerpt.txt``::

    PASS  final/tcd.v equals the manifest
    PASS  final/tcd.gds equals the manifest
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tcd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock now holds the top-level testbench, the model and the reference
beside the limits, and all three are byte-equal. The netlist, the GDS and
both SPEFs equal the manifest's checksums, and the kept views equal the
ones just built, so the release candidate's layout repeated file for
file.

The project's own checks then all passed, and the run ended with exit 0
after 49 minutes: the clock means (``clk_core`` less ``clk_axi`` 3.6 ps at
SS and 3.8 ps at FF, bound 15 ps), the SRAM clock lead and hold, the
floorplan and scan targets, the SLVT share (3.3%), the metric nets, the
path classes, the clock trees with their gated branches, the longest
nets, the scan shift through all 16 chains (7,266 flops, longest 480) and
the reset simulation of the routed netlist (no unknown output after the
release). The recorded figures equal those of ``release-1.1a``.

=================================  ==================  ==================
figure                             release (2dd669b)   release-1.1
=================================  ==================  ==================
verdict                            PASS, 29 checks     PASS, 29 checks
setup slack, SS                    +40.1 ps            +58.8 ps
hold slack, FF                     +5.7 ps             +7.6 ps
recursion, metric to survivor      +78.4 ps            +73.4 ps
recursion, branch metric           +66.6 ps            +52.3 ps
static drop, worst rail            1.08%               0.90%
die area (goal 18,400 um2)         18,382.5 um2        18,382.5 um2
cells placed, cell area            40,216, 6,121 um2   41,225, 6,249 um2
registers, clock gates             7,253, 92           7,270, 121
sign-off power (workload)          75.31 mW            66.16 mW
mutants, all and control           28/30, 19/20        28/30, 15/20
=================================  ==================  ==================

We did not trace the change in setup slack to one cause. The worst
functional path moved off the ACS decisions, which now load from a gate
of their own. The sign-off's power falls with the SRAMs, which no longer
take an edge outside their accesses, and the drop falls with it. Of the
1,009 new cells, 841 are hold buffers (3,540 against 2,699), 3,069 of all
hold buffers sit on scan hops, 38 are tree buffers (281 against 243) and
29 are gates.

Deliverables on the release layout
----------------------------------

The sign-off's gate-level run of the workload on the routed netlist, from
three random starts and from all ones, decoded 6000 symbols a port at
425.17 M/s with a latency of 276 cycles on every symbol::

    tcd_tb: port A 6000 symbols at 425.17 M/s, port B 6000 symbols at 425.17 M/s
    tcd_tb: 6000 and 6000 symbols decoded, 12000 checked against what was sent, latency 276 to 276 cycles

``make metric-nets`` gave the recursion's worst slack in the functional
mode at SS, +73.4 ps from the metrics and +52.3 ps from the branch
metrics (table above).

Misses and what was not run
---------------------------

- The standard cells' power under the workload is 22.19 mW at TT, 0.49 mW
  above release 1.0, which misses the release's target. The power record
  gives the causes and the next changes.
- The SRAM input hold at FF is +17.0 ps, against +20.7 ps in release 1.0.
- Our own shift-mode timing reports leave out the registers behind gates
  (the timer passes no edge through a gate whose test enable is held at
  1). The sign-off times them, and its ``slack`` check passes in shift
  mode.
- ``make prove-acs_step`` (22 minutes) and the power report were not
  repeated on the release checkout. The power report ran on the release
  candidate, whose files the release run rebuilt byte for byte.
