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

## Release 1.0

Release 1.0 is signed off. A `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 2dd669b (run `release`, recorded in
[runs/signoff.csv](runs/signoff.csv), excerpt in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt)) gave `SIGNOFF PASS`
with 29 checks, the goals 4 of 4 with the outline as a locked goal, and
the kept views equal to the rebuilt ones. Every check of the project's own
passed. The RTL is the frozen RTL of commit dd32ac8, which synthesizes to
34,373 cells and 7,253 registers at `REL_WINDOW` 24. A later RTL change
needs a reason from a report, a review or a failing test, and a whole new
sign-off. All figures below are from the release run.
[doc/release_notes.rst](doc/release_notes.rst) lists what the PHY top
receives and how each item is rebuilt.

| target | specification | measured | |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | setup +40.1 ps (SS), hold +5.7 ps (FF), both modes | met |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both modes' constraints, plus 25 ps of clock-pin skew between the clocks; sign-off `sdc` passes | met |
| throughput | 425 M symbols/s per port | 425.17 (run `workload`) | met |
| latency | constant, at most 288 cycles | 276 on every symbol of both ports, spread 0, on the RTL and the routed netlist | met |
| port budgets | 530 ps in, 590 ps out, 1.29 ns AXI | sign-off `constrained` and `sdc` pass | met |
| scan shift | 100 MHz, 16 chains of at most 750 | 16 chains, longest 479, flushed by `make scan-sim` | met |
| SLVT share | at most 32% of cells | 3.8% | met |
| outline | 1.6:1, long side east-west, 46% | core 165.89 x 103.68 um at 45.9%, die 18,382.5 um2 against the goal of 18,400 | met |
| layers | signals on M1 to M7 | signals on M2 to M7, grid up to M9 | met |
| static IR drop | 2% per rail, 2 mW a SRAM | VDD 0.99%, VSS 1.08% (estimates, with the pad assumption below) | met |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS pass | met |
| size | about 50,000 placed cells | 40,216 placed at `REL_WINDOW` 24 | planned size corrected |

Both deliverables beyond closure pass on the release layout. The netlist
simulation of the sustained workload (the sign-off's gate-level run, at
zero delay with the cells' Liberty functions) shows a latency of 276
cycles on every one of 12,000 symbols of both ports. `make metric-nets`
reports the state-metric and branch-metric nets (length, driver, stage
delay) beside the recursion's worst slack in each mode: +66.6 ps at SS in
the functional mode. The worst path of each class and the clock trees are
in [runs/freeze_reports.rst](runs/freeze_reports.rst), power at each
corner in [runs/power_antenna.rst](runs/power_antenna.rst), and the release
run in [runs/release.rst](runs/release.rst). Those reports were made on the
layout of run `freeze` (commit 2762f9b), which the release run rebuilt file
for file.

What stays open or assumed:

- Three mutants survive the sign-off's mutant check (28 of 30 caught), as
  listed in [doc/verification.rst](doc/verification.rst). The 32-bit
  counter saturation is caught by the unit test `make counters-sim`. The
  traceback difference bit is proved to change no output of its unit
  (`make prove-traceback_mutant`). The pair-margin saturation rests on
  bounded proofs of one step of the ACS array (`make prove-acs_step`) and
  on reasoning for the induction over all cycles, which no proof closed.
- The static IR drop passes with each supply bump fed through an assumed
  16 um pad on a 50 um grid. With one point a bump, the third pass read
  2.32% on VSS. The integration notes give both figures and the top's
  share of the 2%.
- The SRAM has an abstract model only: a LEF, a typical-only Liberty view
  (derated by 10% in the constraints) and no layout. Every figure on an
  SRAM path, and the IR drop, is an estimate, and the top must merge the
  SRAM's layout.
- With both ports turned off for Energy-Efficient Ethernet idle, the
  clocks still reach every register, so the standard cells' dynamic power
  falls by only 44% at TT (integration notes, Power).
- The netlist simulations run at zero delay. Timing is left to the static
  timing of both modes.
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
the same routed layout, made by `make doc/placement.png doc/density.png`:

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed design; the floorplan and scan target check; the scan shift and reset simulations; the counter saturation test; the traceback mutant's proof |
| `make sim` | the twelve bench runs in the simulator |
| `make signoff` | the whole flow to GDS, the ECO stage, the hand-off views, `signoff run signoff/tcd.toml` and the project's own checks and reports |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, and timing reports for each mode and corner |
| `make handoff` | copies the views that the repository keeps into `views/` and writes their manifest |
| `make check-handoff` | compares the rebuilt netlist, GDS and parasitics with the manifest's checksums |
| `make metric-nets` | the state-metric and branch-metric nets beside the recursion's slack, in each mode |
| `make path-classes`, `make clock-trees` | the worst path of each class, and each clock's insertion delay, skew and SRAM lead, at SS and FF |
| `make power-report`, `make antenna-lengths` | power at SS, TT and FF under the workload and idle (about 45 minutes), and the longest routed net on each layer |
| `make counters-sim`, `make prove` | the counter saturation test, and the proofs behind two mutant survivors (about 22 minutes) |

The sign-off's `rebuilt` check compares the LEF, Liberty, SDC and timing
reports kept in `views/` with those just built. The netlist, the GDS and
the parasitics are not kept, and `make check-handoff`, which `make signoff`
runs, stands in for that check on them. A miss of a later run would stand
in `signoff/pending`, one row each with its figure; the last run left none.
The pictures above are made by `make picture-routed doc/layout.png` and
`make doc/placement.png doc/density.png`.
