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

## Release 2.1: the north-south derivative

Release 2.1 adds a second layout of the block for a second PHY floorplan,
in which the decoder stands between the equalizer to the north and the
LDPC decoder to the south. The slot has release 2.0's area with its long
side north-south, and the chip's M8 and M9 keep their directions in both
PHYs, so release 2.0's layout cannot be turned at the top. The derivative
has release 2.0's RTL, netlist, constraints, clocks, ports and limits and a
layout of its own: a core of 103.68 x 165.78 um in a die of 108.00 x
170.10 um, symbols entering on the north edge, soft bits leaving on the
south edge, AXI4-Lite on the east edge and clocks, resets and scan on the
west edge, each edge in the order of release 2.0's matching edge. Its
views are in [ns/views/](ns/views/), with their manifest. One flow builds
both outlines (`make OUTLINE=ns` for the derivative), and release 2.0's
layout and views rebuild file for file as released. The floorplan is
derived in the specification (Floorplan of the north-south derivative),
the top's notes are in [doc/integration.rst](doc/integration.rst)
(North-south derivative), and the record is
[runs/release_2_1.rst](runs/release_2_1.rst).

| placement by unit | routed layout | cell density |
|---|---|---|
| ![Derivative, cells by unit](doc/placement_ns.png) | ![Derivative, routed](doc/layout_ns.png) | ![Derivative, cell density](doc/density_ns.png) |

A `make signoff SIGNOFF_ARGS=--record THREADS=4` from a clean checkout of
commit e4a5f70 (run `release-2.1`) built both outlines side by side.
Release 2.0's outline gave `SIGNOFF PASS` for `tcd` with 29 checks, the
lock 3 of 3 and its kept views equal to the rebuilt ones, so release 2.0
is unchanged. The derivative's sign-off in that make was killed by the
machine's out-of-memory killer while a power report ran beside it, and
`make ns-signoff SIGNOFF_ARGS=--record THREADS=4` in the same checkout,
whose build was up to date, then gave `SIGNOFF PASS` for `tcd-ns` with
29 checks and the lock 2 of 2 (rows in
[runs/signoff.csv](runs/signoff.csv), excerpt in
[runs/signoff_excerpt_ns.txt](runs/signoff_excerpt_ns.txt)). An earlier
clean checkout (run `release-2.1a`), which stood where the sign-off found
no lock to compare, had passed both outlines in one make with exit 0 and
the same layouts. The derivative's `--release` bars passed in a run of
their own on the same build (run `ns-bars`: `SIGNOFF PASS`, 30 checks,
the recorded figures 18 of 18 and the mutant shares at 93.3% and 80%
against bars of 85% and 70%). Every check of the project's own
passed on both outlines but `make output-paths`, whose misses are listed.
`make power-report` on each layout met 8 of its 9 targets and missed the
workload power on both. The derivative's power came down from 22.448 to
21.953 mW with power recovery in the ECO stage and a denser placement
(record, Power), at the cost of setup slack and of output reserve. The
figures below are from these runs, and the power from `make power-report`
on the same layouts.

| item | target | release 2.0 outline | derivative | |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` of `signoff/tcd_ns.toml` with the locked limits; `--release` bars pass; release 2.0 still `SIGNOFF PASS`, its views unchanged | `SIGNOFF PASS`, 29 checks; lock 3 of 3; rebuilt 10 of 10, the views of release 2.0 unchanged; goals 5 of 5 | `SIGNOFF PASS`, 29 checks; lock 2 of 2; rebuilt 10 of 10; goals 5 of 5; `--release`: `SIGNOFF PASS`, 30 checks, record 18 of 18, mutants 93.3% (bar 85%) and control 80% (bar 70%) | met |
| outline | 1.6:1, long side north-south, from release 2.0's core; die within the locked goal of 18,400 um2; utilization reported | core 165.89 x 103.68 um, die 18,382.5 um2, 46.02% | core 103.68 x 165.78 um (aspect 0.625), die 108.00 x 170.10 um, 18,370.8 um2, 46.05% | met |
| edges | symbols north, soft bits south, AXI4-Lite east, clocks, reset and scan west, each edge in release 2.0's order | release 2.0's pins (`make check-pins`) | 211 signal pins on their edges and layers, equal to release 2.0's plan turned (`make check-pins`, floorplan check) | met |
| timing | 850 MHz at SS with 35 ps and 8 ps uncertainty and 5% OCV; hold at FF; both modes; port budgets; setup at SS +15 ps or more | setup +67.2 ps at SS, hold +9.3 ps at FF | setup +32.4 ps at SS, hold +9.3 ps at FF, both modes, port budgets in the constraints | met |
| function | the locked bench on the RTL and the routed netlist; latency 276 on every symbol; 425 M symbols/s per port | sign-off `bench` and `gatesim` | sign-off `bench` and `gatesim` on the derivative's netlist; latency 276, spread 0; 425.17 M symbols/s | met |
| `sb_llr` output paths | +300 ps or more at SS on all 12, from any start point | +201.8 ps, 4 of 12 at +300 ps or more | +182.8 ps, 2 of 12 at +300 ps or more | missed, listed |
| `clk_core` register skew at SS | at most 25 ps, held by `make check-clocks` | 24.2 ps | 22.8 ps | met |
| static IR drop | 0.90% or less on each rail | 0.823% VDD, 0.893% VSS | 0.766% VDD, 0.806% VSS | met |
| workload | standard cells' dynamic power not above 21.70 mW | 21.932 mW (`make power-report` on the build of `release-2.1a`, as release 2.0) | 21.953 mW | missed, listed |
| placed cells, spares included | not above 40,216 | 38,632 | 38,905 | met |
| idle, SRAM input hold at FF | release 1.1's idle targets; SRAM input hold +17.0 ps or more | both idle 1.096 mW (5.0%), port B idle 0 edges; +19.3 ps | both idle 1.204 and 1.300 mW (5.5% and 5.9%), no SRAM edge; port B idle 0 edges at 48 gates and 4 SRAMs; +19.4 ps | met |
| SLVT, layers, scan | SLVT at most 32% of cells; signals on M1 to M7; 16 chains of at most 750, flushed by the scan simulation | 3.3%; M2 to M7; 16 chains of at most 480, flushed | 2.0%; M2 to M7; 16 chains of at most 480, all flushed by `make scan-sim` | met |
| spares | on the derivative's grid, mix and reach as derived, counted on the final layout | 23 groups, 299 cells | 22 groups, 286 cells, every row position within reach, six groups at the output flops and two at the CSRs (`make check-spares`) | met |
| deliverables | the metric-net report beside the recursion's slack in each mode; the netlist workload latency on the derivative | recursion +85.6 ps (state metrics) and +85.3 ps (branch metrics) | recursion +40.9 ps from the state metrics and +38.6 ps from the branch metrics at SS in the functional mode, the shift mode reported in it; workload on the derivative's routed netlist: latency 276 on all 12,000 symbols | met |

What stays open or assumed for release 2.1, beside the lists of release
2.0 and 1.3 below:

- The derivative's workload power is missed and listed
  (`ns-power-report`): 21.953 mW at TT against 21.70 mW, after four
  layouts aimed at it. The registers and the clock tree take 11.9 mW, which
  no layout change moved by more than 0.12 mW (record, Power).
- The derivative's `sb_llr` reserve is missed and listed
  (`ns-output-paths`): +182.8 ps at SS, 76 ps less than its first layout,
  since the denser placement made the path from the `LLR_NEG` flop short
  enough to need a hold buffer for the outputs' hold at FF (record, Output
  reserve).
- The derivative's setup slack at SS is +32.4 ps in the sign-off, against
  +86.5 ps before the power recovery, and the `clk_core` registers' mean
  trails `clk_axi`'s by 14.0 ps at SS, 1 ps inside `make check-clocks`'s
  15 ps.
- The floorplan check re-implements the band arithmetic of
  `flow/bands.tcl`, and `bands.tcl` keeps the name `core_width` for the
  band axis's length, which is the core height on the derivative.
- The five output spare groups are wider than their 5.4 um pitch, so their
  cells interleave along the row.
- `make -n` on a sign-off target runs the sign-off, since its recipe calls
  make.

## Release 2.0

Release 2.0 is a new base layer set with `CTRL.LLR_NEG` in the RTL.
`rtl/` and `tb/` hold release 1.4's RTL and testbench patches as they
stood, so one RTL and one testbench describe what release 1.4 delivered,
and the locked testbench is release 1.4's patched bench. Nothing at the
ports changes against release 1.4: the interface, the cycle *E* of the
first negated symbol, the resets and the latency stay. The block is laid
out again in release 1.3's slot, with its core, die and pins fixed in the
flow (`make check-pins` holds the LEF's outline and pins to release
1.3's), and with release 1.3's bands, tree plan, clock gating, spare plan
and SRAM input hold. The `LLR_NEG` flop and the sign select stand in the
output register's region at the east edge. The ECO's own files (its
patches, script, configuration, views and make targets) worked on release
1.3's database, so they left the main branch with the roll-in; they stay
in release 1.4's commit. A `make signoff
SIGNOFF_ARGS=--record THREADS=4` from a clean checkout of commit 6f8f65a
(run `release-2.0`, recorded in [runs/signoff.csv](runs/signoff.csv),
excerpt in [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt), record in
[runs/release_2_0.rst](runs/release_2_0.rst)) gave `SIGNOFF PASS` with 29
checks, the lock 3 of 3 against the renewed testbench lock, the goals 5 of
5 and the kept views equal to the rebuilt ones, and the make ended with
exit 0. The `--release` bars passed in a run of their own on the same
build (`SIGNOFF PASS`, 30 checks, the
recorded figures 18 of 18 and the mutant shares at 93.3% and 80%
against bars of 85% and 70%). Every check of the project's own in `make
signoff` passed but `make output-paths`, and `make power-report` on the
same build met 8 of its 9 targets. Two targets of the release are missed
and stand in `signoff/pending`: the `sb_llr` output reserve, after three
attempts, and the workload power, on four layouts of which none was
aimed at the power alone. All figures below are from the release run, and
the power figures from `make power-report` on the same layout.

| item | target | measured | |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` with the locked limits and the renewed testbench lock; `--release` bars pass | `SIGNOFF PASS`, 29 checks; lock 3 of 3; rebuilt 10 of 10; goals 5 of 5; `--release`: `SIGNOFF PASS`, 30 checks, record 18 of 18, mutants 93.3% (bar 85%) and control 80% (bar 70%) | met |
| function | the patched benches pass on the RTL and on the routed netlist; latency 276 on every symbol of both ports with `LLR_NEG` set | the top-level bench's 12 runs (`llr_neg` and `llr_neg_resets` among them) on the RTL and on the routed netlist (sign-off `bench` 16 of 16, `gatesim` 24 of 24); latency 276 on every symbol, spread 0; the gating bench's 8 runs and `make gating-edges` on the RTL (CI), and its `sign_resets` run, which the sign-off's table lacked at the release, on the same RTL afterwards; `make scan-sim` and `make reset-sim` on the routed netlist; `make sign-mutants` 15 of 15 | met |
| roll-in | the RTL equal to release 1.4's patched copies; the final netlist proved equal to the RTL | rolled in byte for byte; sign-off `equiv` and `rtl` pass, and `make equiv-final` proves the final netlist equal to the RTL | met |
| outline and pins | die 18,382.5 um2 as release 1.3; LEF pins equal to release 1.3's; utilization within the floorplan check's window | die 170.208 x 108.0 um, 18,382.5 um2; 266 pin shapes equal (`make check-pins`); 46.02% (window 45.5 to 46.5%) | met |
| `sb_llr` output paths | +300 ps or more at SS on all 12, from any start point | +201.8 ps on `sb_llr[5]` from the `LLR_NEG` flop; 4 of 12 at +300 ps or more (`make output-paths`) | missed, listed |
| `clk_core` register skew at SS | at most 25 ps (aim 23 ps), held by `make check-clocks` | 24.2 ps (release 1.3: 24.7) | met, aim missed |
| static IR drop | 0.90% or less on each rail | 0.823% on VDD, 0.893% on VSS (sign-off goal `ir_drop_pct`) | met |
| workload | standard cells' dynamic power not above 21.70 mW | 21.932 mW (release 1.3: 21.567) | missed, listed |
| placed cells, spares included | not above 40,216 | 38,632 (release 1.3: 38,365) | met |
| both ports idle, one port idle | release 1.1's targets met again | both idle 1.096 and 1.168 mW, 5.0% and 5.3% of the workload's, no SRAM clock edge; with port B idle no edge at its 48 gates and 4 SRAMs | met |
| SRAM input hold at FF | not below +17.0 ps | +19.3 ps | met |
| setup slack at SS in the sign-off | +15 ps or more | +67.2 ps | met |
| spares | groups, mix and reach as derived in release 1.3, counted on the final layout | 23 groups of 13 cells, 299 in all, every row position within reach, six groups at the output register and two at the CSRs (`make check-spares`) | met |
| all | every target of the block as in release 1.0 | hold +9.3 ps at FF; throughput 425.17 M symbols/s per port; 16 chains of at most 480, flushed; SLVT 3.3%; signals on M2 to M7; DRC 0 markers beyond a stock block's, LVS pass; die within the goal; static drop within 2% | met |

What stays open or assumed for release 2.0, beside the list of release
1.3 below:

- The `sb_llr` output reserve is missed and listed (`output-paths`):
  +201.8 ps at SS on `sb_llr[5]`, from the `LLR_NEG` flop, and 8 of the
  12 outputs below +300 ps. Synthesis builds the negation as a ripple of
  four AO21 gates behind the flop, and only a reserve in synthesis
  reshaped it, at the cost of the skew, the setup slack and the power
  (record, Output reserve). A later change at the outputs has about
  200 ps of logic left behind the sign select.
- The workload power is missed and listed (`power-report`): 21.932 mW at TT against
  21.70 mW, 0.37 mW above release 1.3's. The layout holds 671 hold
  buffers against release 1.3's 469 and a larger clock tree, from the
  placement of the new synthesis; the best of the release's layouts read
  21.910 mW (record, Power).
- The register skew holds its bound by 0.8 ps (24.2 against 25 ps), and
  the aim of 23 ps is missed by 1.2 ps. The routed skew came 4 to 5 ps
  above the tree stage's estimate on every layout of the release, so the
  tree stage aims at 20 ps by its estimate.
- The static drop on VSS is 0.893% against the 0.90% share, 0.007 points
  inside it.
- The `sym_phase` output keeps +196.9 ps of setup slack at SS, against
  +286.9 ps in release 1.3. No target binds it beyond its 590 ps budget.
- The size is held in total only: single units still move with the
  synthesis draw (the ACS array +157 cells against release 1.3).
- The gating bench runs on the RTL only; the top-level bench runs on the
  RTL and on the routed netlist. The roll-in took the gating bench's
  `sign_resets` run into the bench but not into the sign-off's table of
  its runs, so neither CI nor the release run ran it; it was added after
  the release and passes on the same RTL (9 of 9 runs of `make
  gating-sim`).
- Six mutants survive the sign-off's mutant check as in release 1.3 (28
  of 30 and 16 of 20 caught, the control share at 80% against its bar of
  70%), and are covered as release 1.3's list below says.

## Release 1.4

Release 1.4 adds `CTRL.LLR_NEG`, which negates both LLRs of every symbol
on `sb_*` so that the block can feed an LDPC decoder that takes an LLR as
log P(1)/P(0) ([doc/interface.rst](doc/interface.rst), LLR sign). It is a
metal-only ECO of release 1.3's routed database: no cell is added,
removed, moved or resized, 46 spare cells are reconnected, and 93 nets are
routed again on M1 to M7 and V1 to V6, while M8, M9, V7 and V8 and every
base layer stay as in release 1.3. Its commit, bfe6c40, holds the RTL and
testbench patches, which its make applies to copies, the ECO script and
the ECO's views in `eco/`. A `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit bfe6c40 (run
`release-1.4`) built release 1.3 and signed it off again (`SIGNOFF PASS`,
29 checks), then built the ECO on its database and gave `SIGNOFF PASS` with
30 checks for `signoff/tcd_eco.toml` (excerpt in
[runs/signoff_excerpt_eco.txt](runs/signoff_excerpt_eco.txt)), and every
check of the project's own passed on both layouts. The figures below are
from that run.

| item | target | measured | |
|---|---|---|---|
| ECO sign-off | SIGNOFF PASS of `signoff/tcd_eco.toml` with the locked limits and its `[frozen]` table | `SIGNOFF PASS`, 30 checks; frozen 11 of 11 with 0 changes each; goals 8 of 8 | met |
| masks | no base layer changed; metal and via layers changed counted and listed | 0 cells added, removed, resized or moved; 0 changes in base layers, pins, outline, clock tree and M8, M9, V7, V8; M1 to M7 and V1 to V6 changed on 93 nets | met |
| function | patched benches pass on the RTL and the ECO's netlist; latency 276 on every symbol with `LLR_NEG` set | 12 and 9 runs pass on the patched RTL, the 12 on the ECO's netlist; 12,000 of 12,000 symbols negated at latency 276; 15 of 15 mutants of the changed lines caught | met |
| equivalence | the ECO's netlist equal to the synthesized patched RTL | sign-off `equiv` passes, and the netlist is proved equal to the patched RTL | met |
| timing | setup and hold met at SS and FF in both modes; setup at SS +15 ps or more, `sb_llr` included | setup +53.2 ps, hold +6.6 ps; `sb_llr` +174.4 ps or more | met |
| scan | 16 chains, chain 15 one flop longer, flushed, chain view rebuilt | chain 15 of 77 flops against 76, all 16 flushed by `make scan-sim`, view in `eco/views` | met |
| release 1.3 | still rebuilt and signed off by `make signoff`, its views unchanged | rebuilt file for file and `SIGNOFF PASS` again in run `release-1.4`; `views/` equal to the rebuilt views | met |

The delivered views of release 1.4 are those in `eco/views` of commit
bfe6c40, with their manifest; release 1.3's are in `views/` of the same
commit. The record of
the ECO is [runs/eco_llr_neg.rst](runs/eco_llr_neg.rst), and the ECO's
layout with the 46 spare cells in use is in
[doc/eco_placement.png](doc/eco_placement.png).

What stays open or assumed for release 1.4, beside release 1.3's list
below:

- Our own equivalence check pairs the `LLR_NEG` flop with the RTL's
  register only in a copy of the netlist in which the spare flop carries
  the register's name (`EQUIV_RENAMES`). Without it the proof ends
  undecided. The sign-off's `equiv` needs no such help.
- The patched workload runs with `LLR_NEG` set from its start, so only
  the other runs see the bit change or stay clear. The first negated
  symbol of port A is bracketed between cycles *E* - 1 and *E* + 1, since
  cycle *E* always begins a port B slot.
- The release's mutant check draws from the whole design. The changed
  lines were covered by `make eco-mutants` (15 of 15 caught), in CI; on
  the main branch the same mutants run on the RTL as `make sign-mutants`.

## Release 1.3

Release 1.3 is signed off and meets every target of the block and of the
release. It adds 23 groups of spare cells for later changes of function
in the metal layers alone, and balances the clock tree again after release
1.2's leaf sizing had raised the `clk_core` register skew. Nothing at the
ports changes: every output slot, register read and count is as in release
1.0, and the locked testbench passes unchanged. A `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 4bc2d79 (run
`release-1.3`, recorded in [runs/signoff.csv](runs/signoff.csv) until
release 2.0, excerpt in
[runs/signoff_excerpt_1_3.txt](runs/signoff_excerpt_1_3.txt), record in
[runs/release_1_3.rst](runs/release_1_3.rst)) gave `SIGNOFF PASS` with 29
checks, the goals 4 of 4 and the kept views equal to the rebuilt ones.
Every check of the project's own passed. The RTL synthesizes to 34,606
cells and 7,270 registers at `REL_WINDOW` 24. All figures below are from
the release run, and the power figures from `make power-report` on the
same layout. [doc/release_notes.rst](doc/release_notes.rst) lists what
changed and what the PHY top receives.

| target | specification | measured | |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | setup +53.2 ps (SS), hold +6.6 ps (FF), both modes | met |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both modes' constraints, plus 25 ps of clock-pin skew between the clocks; sign-off `sdc` passes | met |
| throughput | 425 M symbols/s per port | 425.17 (run `workload`) | met |
| latency | constant, at most 288 cycles | 276 on every symbol of both ports, spread 0, on the RTL and the routed netlist | met |
| port budgets | 530 ps in, 590 ps out, 1.29 ns AXI | sign-off `constrained` and `sdc` pass | met |
| scan shift | 100 MHz, 16 chains of at most 750 | 16 chains, longest 480, ordered by clock leaf, flushed by `make scan-sim` | met |
| SLVT share | at most 32% of cells | 3.4% | met |
| outline | 1.6:1, long side east-west, 46% | core 165.89 x 103.68 um, die 18,382.5 um2 against the goal of 18,400 | met |
| layers | signals on M1 to M7 | signals on M2 to M7, grid up to M9 | met |
| static IR drop | 2% per rail, 2 mW a SRAM | 0.89% on the worst rail (estimates, with the pad assumption below) | met |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS pass | met |
| size | about 50,000 placed cells | 38,365 placed at `REL_WINDOW` 24, 299 spares among them | planned size corrected |

The release's own targets, from the power report at TT on the routed
netlist's activity ([runs/power_r13.rst](runs/power_r13.rst); SRAM figures
are estimates) and from the release run:

| item | target | measured | |
|---|---|---|---|
| spare groups | every row position within 20 um in x and y of a group; the mix and count as derived, counted on the final layout | 23 groups of 13 cells, 299 in all; every row position within reach; six groups at the output register, two at the CSRs (`make check-spares`) | met |
| `sb_llr` output paths | setup slack at SS of +300 ps or more on all 12 | +399.3 to +423.1 ps (`make output-paths`) | met |
| `clk_core` register skew at SS | at most 25 ps, held by `make check-clocks` | 24.7 ps (release 1.2: 44.9) | met |
| workload | standard cells' dynamic power not above 21.70 mW | 21.57 mW (release 1.2: 21.61) | met |
| placed cells, spares included | not above 40,216 | 38,365 (release 1.2: 38,161) | met |
| both ports idle, `sym_data` held or toggling | at most 20% of the workload's dynamic power; no SRAM clock edge | 1.02 and 1.09 mW, 4.7% and 5.1% of the workload's; no SRAM edge | met |
| one port idle | no clock edge at its gated groups and SRAMs | none at port B's 48 gates and 4 SRAMs | met |
| SRAM input hold at FF | not below +17.0 ps | +19.4 ps | met |
| setup slack at SS | +15 ps or more after power recovery | +53.2 ps | met |

Both deliverables beyond closure pass on the release layout. The netlist
simulation of the sustained workload (the sign-off's gate-level run, at
zero delay with the cells' Liberty functions) shows a latency of 276
cycles on every one of 12,000 symbols of both ports. `make metric-nets`
reports the state-metric and branch-metric nets (length, driver, stage
delay) beside the recursion's worst slack in each mode: +82.3 ps from the
metrics and +66.2 ps from the branch metrics, at SS in the functional
mode.


What stays open or assumed:

- The register skew holds its bound by 0.3 ps (24.7 against 25 ps). The
  leaves that end latest are those the tree builder itself left late, and
  the sizing keeps every leaf inside the builder's range.
- The workload power target is met by 0.13 mW, less than the 0.2 mW by
  which the logic's power moves between two layouts of the same settings
  (power record), so a later change to the flow can lose it.
- The power recovery pass of the plan runs but recovers nothing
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
- The SRAM input hold at FF is kept at the floor by buffers that the ECO
  stage puts in front of SRAM inputs, since the hold repair's own margin
  is 10 ps.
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

## Earlier releases

Each release is rebuilt by a checkout of its commit into a folder beside
this one, with `build/` empty: `git checkout COMMIT && make signoff`.

| release | commit | run | record |
|---|---|---|---|
| 1.4, LLR sign as a metal-only ECO | bfe6c40 | `release-1.4` | [runs/eco_llr_neg.rst](runs/eco_llr_neg.rst) |
| 1.3, spare cells and a balanced tree | 4bc2d79 | `release-1.3` | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.2, workload power | d264bbf | `release-1.2` | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.1, clock gating | 0b290a0 | `release-1.1` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.0 | 2dd669b | `release` | [runs/release.rst](runs/release.rst) |

The sign-off compares the testbench of the checkout with the locked one,
which since release 2.0 is release 1.4's patched bench. A sign-off of
release 1.3's or 1.4's commit therefore fails its testbench comparison
(`lock`: the top-level bench and the model differ), which `signoff run
--only lock` showed on release 1.3's commit; nothing else changed for
them, and the rest of their sign-off was not run again.

## Layout

The standard cells by unit, with the SRAMs named and each spare group
outlined, and the cell density of the routed layout of release 2.0, made
by `make doc/placement.png doc/density.png` (and `doc/layout.png`) on the
build of run `release-2.0` (commit 6f8f65a). The output register, with
the `LLR_NEG` flop and the sign select in its region, stands against the
east edge beside the `sb_*` pins, with five spare groups west of it:

| placement by unit | cell density |
|---|---|
| ![Cells by unit](doc/placement.png) | ![Cell density](doc/density.png) |

The derivative's pictures in the release 2.1 section were made by `make
picture-routed doc/layout_ns.png doc/placement_ns.png doc/density_ns.png
OUTLINE=ns` on the layout of commit e4a5f70 built in the working tree,
whose final DEF and extractions equal those of run `release-2.1`.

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
- [views/](views/) and [ns/views/](ns/views/): the hand-off views of release 2.0's
  layout and of the derivative, each with its manifest.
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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the flow through placement; equivalence of the placed netlist with the RTL; the early sign-off on the placed design; the floorplan and scan target check and the spare count; the scan shift and reset simulations; the clock gating bench and its clock edge check; the planted counter gate faults; the counter saturation test; the traceback mutant's proof; the hand-written mutants of the `LLR_NEG` lines; beside them `make ns-ci`; 13 to 18 minutes in all |
| `make sim` | the twelve bench runs in the simulator |
| `make signoff` | for both outlines side by side, east-west and north-south: the whole flow to GDS, the ECO stage, the hand-off views, `signoff run` of the outline's configuration (`signoff/tcd.toml`, `signoff/tcd_ns.toml`) and the project's own checks and reports, the final netlist's equivalence with the RTL among them |
| `make ns-signoff` | the same for the north-south derivative alone, in `build/ns` on the east-west build's synthesis |
| `make ns-ci` | the derivative through placement, the equivalence of its placed netlist, its floorplan, spare and feed-point checks and its early sign-off |
| `make TARGET OUTLINE=ns` | any flow or check target on the derivative's outline (`ns/outline.tcl`, `ns/pins.txt`, `ns/views`) |
| `make sign-mutants` | the hand-written mutants of the RTL lines that carry `CTRL.LLR_NEG`, each run with the top-level bench, the `LLR_NEG` runs first; every one must be caught |
| `make check-spares`, `make output-paths` | the spare cells by group and cell against the derived mix, and the setup slack of the `sb_llr` output paths at SS |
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
runs, stands in for that check on them. A target that is missed after
three attempts stands in `signoff/pending`, one row each with its figure;
four stand there, the output reserve and the workload power of each
outline.
The pictures above are made by `make picture-routed doc/layout.png` and
`make doc/placement.png doc/density.png`.
