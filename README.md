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

## Targets and results

**Signed off.** The whole sign-off (`make signoff` on commit dd32ac8, run
`fourth-pass`, recorded in [runs/signoff.csv](runs/signoff.csv)) gave
`SIGNOFF PASS` with 28 checks passed, and the project's own checks passed.
The static IR drop passes with the supply fed through an assumed 16 um pad
under each bump of a 50 um grid per rail. With one feed point per bump the
same grid read 2.32% on VSS, so the PHY top must confirm the pads (see the
integration notes).

| target | specification | measured | |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | setup +40.1 ps (SS), hold +5.7 ps (FF), both modes | met |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both modes' constraints, plus 25 ps of clock-pin skew between the clocks; sign-off `sdc` passes | met |
| throughput | 425 M symbols/s per port | 425.17 (run `workload`) | met |
| latency | constant, at most 288 cycles | 276 on every symbol of both ports, spread 0 | met |
| port budgets | 530 ps in, 590 ps out, 1.29 ns AXI | sign-off `constrained` and `sdc` pass; port register skew 8.1 ps | met |
| scan shift | 100 MHz, 16 chains of at most 750 | 16 chains, longest 479, flushed by `make scan-sim` | met |
| SLVT share | at most 32% of cells | 3.8% | met |
| outline | 1.6:1, long side east-west, 46% | core 165.89 x 103.68 um at 45.9% | met |
| layers | signals on M1 to M7 | signals on M2 to M7, grid up to M9 | met |
| static IR drop | 2% per rail, 2 mW a SRAM | VDD 0.99%, VSS 1.08% (estimates, abstract SRAM model) | met, with the pad assumption |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS pass | met |
| size | about 50,000 placed cells | 40,216 placed at `REL_WINDOW` 24 | planned size corrected |

Both deliverables beyond closure pass. The netlist simulation of the
sustained workload (the sign-off's gate-level run) shows a latency of 276
cycles on every one of 12,000 symbols of both ports. `make metric-nets`
reports the state-metric and branch-metric nets (length, driver, stage
delay) beside the recursion's worst slack in each mode: +66.6 ps at SS in
the functional mode ([runs/fourth_pass.rst](runs/fourth_pass.rst)).

The figures come from the run on commit dd32ac8. The size target rested on
estimates; every allowed reliability window gives fewer than 50,000 cells,
so the window nearest the target (24) is used and the planned size is
corrected to the measured one ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
The IR figures count each SRAM at its Liberty clock power plus 2 mW, where
the requirement assumes 2 mW a SRAM, so they are on the safe side.

## Freeze

The RTL of commit dd32ac8 is the freeze candidate. It replaces that of
fefe7d7 for three findings of a second review of the plan (R1 to R3 in
the design review): the reset assertion is now synchronized, the AXI
readies come from flops, and the port closes before either domain's
registers are cleared. It passes its testbench, the sign-off's bench,
coverage (100% of lines and branches), mutant and gate-level checks, and
equivalence from RTL to the routed netlist. At `REL_WINDOW` 24 synthesis
gives 34,373 cells and 7,253 registers, and the routed block holds 40,216
cells. The outline that 46% starting utilization gives on the scan netlist
is unchanged: a core of 165.89 x 103.68 um (17,199 um2) in a die of
170.21 x 108.00 um (18,382 um2).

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed design; the floorplan and scan target check; the scan shift and reset simulations |
| `make sim` | the twelve bench runs in the simulator |
| `make signoff` | the whole flow to GDS, the ECO stage, the hand-off views, `signoff run signoff/tcd.toml` and the project's own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC, and timing reports for each mode and corner |
| `make metric-nets` | the state-metric and branch-metric nets beside the recursion's slack, in each mode |

A miss of a later run would stand in `signoff/pending`, one row each with
its figure; the last run left none. The picture above is made by `make
picture-routed doc/layout.png`.
