# Moosilauke-TCD

Moosilauke-TCD (`tcd`) is the soft-output decoder for the 4D trellis code of
two ports of a 5GBASE-T PHY in long-reach mode. It takes one 4D PAM16 symbol
per 850 MHz core cycle, ports interleaved symbol by symbol, decodes the
32-state radix-4 code with a Viterbi ACS array and a max-log reliability
update along a 44-slot traceback, and gives each symbol back 276 cycles later
as two 6-bit LLRs and 13 uncoded bits for the LDPC decoder east of it. It is
one flat ASAP7 block with eight 128x64 two-port SRAMs and an AXI4-Lite slave
for its registers.

![Routed layout](doc/layout.png)

## Release 1.2

Release 1.2 is signed off and meets every target of the block and of the
release. It recovers the power and cells that the clock gating of release
1.1 cost under load, and changes nothing at the ports: every output slot,
register read and count is as in release 1.0, and the locked testbench
passes unchanged. A `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit d264bbf (run `release-1.2`, recorded in
[runs/signoff.csv](runs/signoff.csv), excerpt in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt), record in
[runs/release_1_2.rst](runs/release_1_2.rst)) gave `SIGNOFF PASS` with 29
checks, the goals 4 of 4 with the outline as a locked goal, and the kept
views, the chain view among them, equal to the rebuilt ones. Every check
of the project's own passed. The RTL synthesizes to 34,606 cells and 7,270 registers at
`REL_WINDOW` 24. All figures below are from the release run, and the power
figures from `make power-report` on the same layout.
[doc/release_notes.rst](doc/release_notes.rst) lists what changed and what
the PHY top receives.

| target | specification | measured | |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | setup +66.2 ps (SS), hold +5.8 ps (FF), both modes | met |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both modes' constraints, plus 25 ps of clock-pin skew between the clocks; sign-off `sdc` passes | met |
| throughput | 425 M symbols/s per port | 425.17 (run `workload`) | met |
| latency | constant, at most 288 cycles | 276 on every symbol of both ports, spread 0, on the RTL and the routed netlist | met |
| port budgets | 530 ps in, 590 ps out, 1.29 ns AXI | sign-off `constrained` and `sdc` pass | met |
| scan shift | 100 MHz, 16 chains of at most 750 | 16 chains, longest 480, ordered by clock leaf, flushed by `make scan-sim` | met |
| SLVT share | at most 32% of cells | 4.1% | met |
| outline | 1.6:1, long side east-west, 46% | core 165.89 x 103.68 um, die 18,382.5 um2 against the goal of 18,400 | met |
| layers | signals on M1 to M7 | signals on M2 to M7, grid up to M9 | met |
| static IR drop | 2% per rail, 2 mW a SRAM | 0.89% on the worst rail (estimates, with the pad assumption below) | met |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS pass | met |
| size | about 50,000 placed cells | 38,161 placed at `REL_WINDOW` 24 | planned size corrected |

The release's own targets, from the power report at TT on the routed
netlist's activity ([runs/power_r12.rst](runs/power_r12.rst); SRAM figures
are estimates) and from the release run:

| item | target | measured | |
|---|---|---|---|
| workload | standard cells' dynamic power not above release 1.0's 21.70 mW | 21.61 mW (release 1.1: 22.19) | met |
| placed cells | not above release 1.0's 40,216 | 38,161 (release 1.1: 41,225) | met |
| both ports idle, `sym_data` held or toggling | at most 20% of the workload's dynamic power; no SRAM clock edge | 0.99 and 1.06 mW, 4.6% and 4.9% of the workload's; no SRAM edge | met |
| one port idle | no clock edge at its gated groups and SRAMs | none at port B's 48 gates and 4 SRAMs | met |
| SRAM input hold at FF | not below release 1.1's +17.0 ps | +19.4 ps | met |
| setup slack at SS | +15 ps or more after power recovery | +66.2 ps | met |

Both deliverables beyond closure pass on the release layout. The netlist
simulation of the sustained workload (the sign-off's gate-level run, at
zero delay with the cells' Liberty functions) shows a latency of 276
cycles on every one of 12,000 symbols of both ports. `make metric-nets`
reports the state-metric and branch-metric nets (length, driver, stage
delay) beside the recursion's worst slack in each mode: +103.4 ps from
the metrics and +94.8 ps from the branch metrics, at SS in the
functional mode.

Earlier releases stay buildable by checkout: release 1.1 (commit 0b290a0,
run `release-1.1`, [runs/release_1_1.rst](runs/release_1_1.rst)) and
release 1.0 (commit 2dd669b, run `release`,
[runs/release.rst](runs/release.rst)).

What stays open or assumed:

- The workload power target is met by 0.09 mW, less than the 0.2 mW by
  which the logic's power moves between runs with the choices of timing
  repair (power record), so a later change to the flow can lose it.
- The power recovery pass of the plan runs but recovered nothing
  measurable: the router prices power by its own estimate, without the
  workload's activity.
- Six mutants survive the sign-off's mutant check (28 of 30 and 16 of 20
  caught), as listed in [doc/verification.rst](doc/verification.rst). Five
  sit in the gating logic of release 1.1 and change no output, and `make
  gating-edges`, which holds every gated clock to the specification cycle
  by cycle, catches each of them. The sixth, the traceback difference bit,
  is proved to change no output of its unit (`make
  prove-traceback_mutant`). At a release only the top-level testbench
  counts, and its 15 of 20 in control logic lie one above the bar.
- The register skew of `clk_core` at SS grew from 21.9 to 44.9 ps, with
  the front-end and 2D-metric groups 24 to 26 ps after the register mean
  (integration notes, Clock trees). The leaf sizing slows the leaves that
  it makes smaller and nothing balances them again afterwards; we did not
  confirm that this is the cause. The sign-off's clock and slack checks
  pass.
- The SRAM input hold at FF is kept at the floor by 29 buffers that the
  ECO stage puts in front of SRAM inputs, since the hold repair's own
  margin is 10 ps.
- The static IR drop passes with each supply bump fed through an assumed
  16 um pad on a 50 um grid. With one point a bump, release 1.0's third
  pass read 2.32% on VSS. The integration notes give both figures and the
  top's share of the 2%.
- The SRAM has an abstract model only: a LEF, a typical-only Liberty view
  (derated by 10% in the constraints) and no layout. Every figure on an
  SRAM path, and the IR drop, is an estimate, and the top must merge the
  SRAM's layout.
- The netlist simulations run at zero delay. Timing is left to the static
  timing of both modes. Our own shift-mode reports time only the registers
  on free branches, since the timer passes no edge through a gate whose
  test enable is held at 1; the sign-off times them all.
- The kit has no antenna rules, so none were checked. The integration notes
  give the longest routed net on each layer.
- The size target rested on estimates. Every allowed reliability window
  gives fewer than 50,000 cells, so the window nearest the target (24) is
  used and the planned size is corrected to the measured one
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- The IR figures count each SRAM at its Liberty clock power plus 2 mW,
  where the requirement assumes 2 mW a SRAM, so they are on the safe side.

## Layout

The standard cells by unit, with the SRAMs named, and the cell density of
the routed layout of release 1.2, made by `make doc/placement.png
doc/density.png` on the build of run `r12-sram-hold` (commit 9dfbcb9),
whose layout `release-1.2` rebuilt file for file. The 28 flops of the
output register stand against the east edge, beside the `sb_*` pins:

| placement by unit | cell density |
|---|---|
| ![Cells by unit](doc/placement.png) | ![Cell density](doc/density.png) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the code, the
  schedule and latency, the floorplan and the clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfers and
  resets.
- [doc/integration.rst](doc/integration.rst): notes for the PHY top.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the
  plan, their fixes and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbench, the model and
  what the checks cover.
- [doc/release_notes.rst](doc/release_notes.rst): what the PHY top
  receives and how each item is rebuilt.
- [views/](views/): the hand-off views of the release, with their manifest.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Tools and commands

The project needs the sign-off command `signoff` (version 1.6d), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, Python 3, and the team's synthesis,
place-and-route, simulation and equivalence tools. Those four are named, with
their versions and the step each one runs, in [tools/README.rst](tools/README.rst);
every command that names them stands in `tools/`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed design; the floorplan and scan target check; the scan shift and reset simulations; the clock gating bench and its clock edge check; the planted counter gate faults; the counter saturation test; the traceback mutant's proof |
| `make sim` | the twelve bench runs in the simulator |
| `make signoff` | the whole flow to GDS, the ECO stage, the hand-off views, `signoff run signoff/tcd.toml` and the project's own checks and reports, the final netlist's equivalence with the RTL among them |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, timing reports for each mode and corner, and the scan chains in shift order |
| `make handoff` | copies the views that the repository keeps into `views/` and writes their manifest |
| `make check-handoff` | compares the rebuilt netlist, GDS and parasitics with the manifest's checksums |
| `make metric-nets` | the state-metric and branch-metric nets beside the recursion's slack, in each mode |
| `make path-classes`, `make clock-trees` | the worst path of each class, and each clock's insertion delay, skew and SRAM lead, at SS and FF |
| `make power-report`, `make antenna-lengths` | power at TT under the workload, both ports idle with `sym_data` held or toggling, and port B idle, and at SS and FF for the workload and idle, with the clock edges at every gate and SRAM pin, held to the release's power and cell targets (about 30 minutes with `-j3`), and the longest routed net on each layer |
| `make gating-sim`, `make gating-edges`, `make gating-fault`, `make gating-counter-faults` | the clock gating bench, its runs and the top-level bench's with every gated clock held to the specification, and the planted gating and counter gate faults, each of which must be caught |
| `make counters-sim`, `make prove` | the counter saturation test, and the proofs behind two mutant survivors (about 22 minutes) |

The sign-off's `rebuilt` check compares the LEF, Liberty, SDC and timing
reports kept in `views/` with those just built. The netlist, the GDS and
the parasitics are not kept, and `make check-handoff`, which `make signoff`
runs, stands in for that check on them. A miss of a later run would stand
in `signoff/pending`, one row each with its figure; the release run left
none.
The pictures above are made by `make picture-routed doc/layout.png` and
`make doc/placement.png doc/density.png`.
