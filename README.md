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

**Not signed off.** The last whole sign-off (`make signoff` on commit fefe7d7,
recorded in [runs/signoff.csv](runs/signoff.csv)) passed 27 checks and failed
one: the static IR drop on VSS, 2.32% against 2%, with the supply fed at the
assumed bump points (VDD passes at 1.69%). Every other target below is met.
The RTL is ready for freeze (see Freeze below).

| target | specification | measured | |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | setup +52.6 ps (SS), hold +4.7 ps (FF), both modes | met |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both modes' constraints; sign-off `sdc` passes | met |
| throughput | 425 M symbols/s per port | 425.17 (run `workload`) | met |
| latency | constant, at most 288 cycles | 276 on every symbol of both ports, spread 0 | met |
| port budgets | 530 ps in, 590 ps out, 1.29 ns AXI | sign-off `constrained` and `sdc` pass; port register skew 6.7 ps | met |
| scan shift | 100 MHz, 16 chains of at most 750 | 16 chains, longest 479, flushed by `make scan-sim` | met |
| SLVT share | at most 32% of cells | 3.6% | met |
| outline | 1.6:1, long side east-west, 46% | core 165.89 x 103.68 um at 46.2% | met |
| layers | signals on M1 to M7 | signals on M2 to M7, grid up to M9 | met |
| static IR drop | 2% per rail, 2 mW a SRAM | VDD 1.69%, VSS 2.32% | **open** (VSS) |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS pass | met |
| size | about 50,000 placed cells | 41,209 placed at `REL_WINDOW` 24 | planned size corrected |

The figures come from the run on commit fefe7d7. The size target rested on
estimates; every allowed reliability window gives fewer than 50,000 cells,
so the window nearest the target (24) is used and the planned size is
corrected to the measured one ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).

## Freeze

The RTL of commit fefe7d7 (unchanged since ca2f007, which set the window's
default) is ready for freeze: it passes its testbench,
the sign-off's bench, coverage (100% of lines and branches), mutant and
gate-level checks, and equivalence from RTL to the routed netlist. At
`REL_WINDOW` 24 synthesis gives 35,128 cells and 7,250 registers, and the
routed block holds 41,209 cells. The outline that 46% starting utilization
gives on the scan netlist is a core of 165.89 x 103.68 um (17,199 um2) in a
die of 170.21 x 108.00 um (18,382 um2).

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
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |

What is not met stands in [signoff/pending](signoff/pending), one row each
with its figure.
