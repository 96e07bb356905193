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

## Release 1.1

Release 1.1 is signed off, and one of the gating's own power targets is
missed (below). It adds clock gating for the Energy-Efficient Ethernet
idle state and changes nothing at the ports: every output slot,
register read and count is as in release 1.0, and the release 1.0
testbench passes unchanged. A `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 0b290a0 (run `release-1.1`, recorded in
[runs/signoff.csv](runs/signoff.csv), excerpt in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt), record in
[runs/release_1_1.rst](runs/release_1_1.rst)) gave `SIGNOFF PASS` with 29
checks, the goals 4 of 4 with the outline as a locked goal, and the kept
views equal to the rebuilt ones. Every check of the project's own passed.
The RTL synthesizes to 34,779 cells and 7,270 registers at `REL_WINDOW`
24. All figures below are from the release run.
[doc/release_notes.rst](doc/release_notes.rst) lists what changed and
what the PHY top receives.

| target | specification | measured | |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | setup +58.8 ps (SS), hold +7.6 ps (FF), both modes | met |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both modes' constraints, plus 25 ps of clock-pin skew between the clocks; sign-off `sdc` passes | met |
| throughput | 425 M symbols/s per port | 425.17 (run `workload`) | met |
| latency | constant, at most 288 cycles | 276 on every symbol of both ports, spread 0, on the RTL and the routed netlist | met |
| port budgets | 530 ps in, 590 ps out, 1.29 ns AXI | sign-off `constrained` and `sdc` pass | met |
| scan shift | 100 MHz, 16 chains of at most 750 | 16 chains, longest 480, flushed by `make scan-sim` | met |
| SLVT share | at most 32% of cells | 3.3% | met |
| outline | 1.6:1, long side east-west, 46% | core 165.89 x 103.68 um, die 18,382.5 um2 against the goal of 18,400 | met |
| layers | signals on M1 to M7 | signals on M2 to M7, grid up to M9 | met |
| static IR drop | 2% per rail, 2 mW a SRAM | 0.82% and 0.90% (estimates, with the pad assumption below) | met |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS pass | met |
| size | about 50,000 placed cells | 41,225 placed at `REL_WINDOW` 24 | planned size corrected |

The gating's own targets, from the power report at TT on the routed
netlist's activity ([runs/power_r11.rst](runs/power_r11.rst); SRAM
figures are estimates):

| activity | target | measured | |
|---|---|---|---|
| both ports idle, `sym_data` held or toggling | standard cells' dynamic power at most 20% of the workload's; no SRAM clock edge | 1.27 and 1.34 mW, 5.7% and 6.1% of 22.19 mW; no SRAM edge | met |
| one port idle | no clock edge at its gated groups and SRAMs after its gates close | none at port B's 48 gates and 8 SRAM pins | met |
| workload | standard cells' dynamic power not above release 1.0's 21.70 mW; SRAM edges only in access cycles | 22.19 mW; every SRAM edge an access | power missed by 0.49 mW |

Both deliverables beyond closure pass on the release layout. The netlist
simulation of the sustained workload (the sign-off's gate-level run, at
zero delay with the cells' Liberty functions) shows a latency of 276
cycles on every one of 12,000 symbols of both ports. `make metric-nets`
reports the state-metric and branch-metric nets (length, driver, stage
delay) beside the recursion's worst slack in each mode: +73.4 ps from the
metrics and +52.3 ps from the branch metrics, at SS in the functional
mode. The worst path of each class and the clock trees are in
[runs/release_1_1_reports.rst](runs/release_1_1_reports.rst).

What stays open or assumed:

- Under the workload the standard cells take 0.49 mW more than in release
  1.0. Every gate passes nearly every edge there, and the gated subtrees
  (281 tree buffers against 243), the gates and more hold buffers on scan
  hops between gated groups cost more than the empty slots save. The
  record of release 1.1's power names the changes this points at, none of
  them tried yet.
- Seven mutants survive the sign-off's mutant check (28 of 30 and 15 of 20
  caught), as listed in [doc/verification.rst](doc/verification.rst). Five
  sit in the gating logic and change no output, and `make gating-edges`,
  which holds every gated clock to the specification cycle by cycle,
  catches each of them. The 32-bit counter saturation is caught by the
  unit test `make counters-sim`, and the traceback difference bit is
  proved to change no output of its unit (`make prove-traceback_mutant`).
  The pair-margin saturation of release 1.0 rests on bounded proofs and
  reasoning. At a release only the top-level testbench counts, and its 14
  of 20 in control logic lie exactly on the bar.
- The SRAM clock lead is kept, but the gate at each tap takes the tap up
  the tree, so the launch and capture clocks share less of it. The worst
  hold at the SRAM inputs at FF is +17.0 ps, against +20.7 ps in release
  1.0 (integration notes, Clock trees).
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

Release 1.0 (commit 2dd669b, run `release`) is described in
[runs/release.rst](runs/release.rst).

## Layout

The standard cells by unit, with the SRAMs named, and the cell density of
the same routed layout of release 1.1, made by `make doc/placement.png
doc/density.png` on the build of run `release-1.1a`, whose layout
`release-1.1` rebuilt file for file. The 28 flops of the output register
stand against the east edge, beside the `sb_*` pins. The other cells in
its colour are the output multiplexers, which the picture gives to the
unit by their nets and which sit by the two LIFOs:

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed design; the floorplan and scan target check; the scan shift and reset simulations; the clock gating bench and its clock edge check; the counter saturation test; the traceback mutant's proof |
| `make sim` | the twelve bench runs in the simulator |
| `make signoff` | the whole flow to GDS, the ECO stage, the hand-off views, `signoff run signoff/tcd.toml` and the project's own checks and reports |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, and timing reports for each mode and corner |
| `make handoff` | copies the views that the repository keeps into `views/` and writes their manifest |
| `make check-handoff` | compares the rebuilt netlist, GDS and parasitics with the manifest's checksums |
| `make metric-nets` | the state-metric and branch-metric nets beside the recursion's slack, in each mode |
| `make path-classes`, `make clock-trees` | the worst path of each class, and each clock's insertion delay, skew and SRAM lead, at SS and FF |
| `make power-report`, `make antenna-lengths` | power at TT under the workload, both ports idle with `sym_data` held or toggling, and port B idle, and at SS and FF for the workload and idle, with the clock edges at every gate and SRAM pin (about 25 minutes with `-j4`), and the longest routed net on each layer |
| `make gating-sim`, `make gating-edges`, `make gating-fault` | the clock gating bench, the same runs with every gated clock held to the specification, and the bench on a planted gating fault, which must fail |
| `make counters-sim`, `make prove` | the counter saturation test, and the proofs behind two mutant survivors (about 22 minutes) |

The sign-off's `rebuilt` check compares the LEF, Liberty, SDC and timing
reports kept in `views/` with those just built. The netlist, the GDS and
the parasitics are not kept, and `make check-handoff`, which `make signoff`
runs, stands in for that check on them. A miss of a later run would stand
in `signoff/pending`, one row each with its figure; the last run left none.
The pictures above are made by `make picture-routed doc/layout.png` and
`make doc/placement.png doc/density.png`.
