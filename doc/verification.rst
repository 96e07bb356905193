Verification
============

The block is checked against a reference model that was written from the
specification by an engineer who did not write the RTL, by a self-checking
testbench written the same way, and by the sign-off command's function
checks (bench, coverage, mutants and gate-level simulation).

Model and testbench
-------------------

``tb/tcd_model.sv`` is a second implementation at the level of the
specification. It has the ports of ``tcd`` and produces every output in the
cycle in which the specification says it appears. It computes each
traceback run at once from its columns, rather than column by column, and
needs no SRAM addresses. It asserts the metric spread bound (1020) on every
step. ``tb/tcd_reference.sv`` holds a transmitter, a plain full-length
Viterbi decoder and an exact max-log reliability computation, which the
testbench uses to check the model.

``tb/tcd_tb.sv`` drives the block and the model with the same inputs and
compares every output of both in every cycle, from ``sym_phase`` and
``sb_*`` to every AXI output. On top of that it checks the latency of every
symbol (exactly 276 cycles), the decoded bits against what was sent where
decoding must be correct, the reset behaviour, and register reads against
its own copy of the registers. It reads ``REL_WINDOW`` from the ``INFO``
register and gives it to the model.

The testbench keeps its own view of the reset sequence, from the table in
the interface, and checks in every run that the AXI readies, ``bvalid`` and
``rvalid`` change only at rising edges of ``clk_axi``. They are checked at
every change and sampled after each edge, at the falling edges and at the
``clk_core`` edge in between. Its AXI master sees the pins 1.29 ns before
each edge, as a master across the fabric does, and records the edge of
every handshake. A handshake while the port is closed for a reset, a
transfer taken but never answered, and a response without a transfer all
fail the run.

=====================  ======================================================
run                    what it exercises
=====================  ======================================================
``workload``           a symbol in every slot of both ports, 6000 per port;
                       prints the throughput and latency figures and gives
                       the activity for power
``idle``               the line's idle pattern (one slot in 17 per port),
                       noise-free: error-free decoding, no corrected
                       symbols, the model against a full-length Viterbi, at
                       least 41 symbols in every 44-slot window
``idle_noise``         idle pattern with noise; reliabilities against the
                       exact max-log values
``core_reset``         core reset alone in mid-traffic, falling 600 ps before
                       a ``clk_axi`` edge while a write and a counter read
                       are taken at the first, second or third edge or held
                       over the reset: each is answered before the release
                       and read back, and the first access after the
                       release is taken in the first open cycle
``axi_reset``          the same with the AXI reset alone and with both, with
                       the transfers still pending at the fifth edge
                       dropped; both resets released apart, so that the
                       later sequence opens the port
``enables``            port enables and LLR scale changed in mid-traffic
``errors``             ``sym_port`` errors on both ports, a single idle
                       cycle, a burst of corrections counted exactly
``axi``                accesses that meet on one register, AW and W apart,
                       back-to-back transfers, unmapped addresses, strobes
``saturation``         LLR and metric saturation, the 10-bit wrap
``random`` (3 seeds)   random traffic, idle patterns, noise and settings,
                       resets of either domain or both at random times
=====================  ======================================================

The twelve runs take 6.3 s together in Verilator and pass in the simulator
too (``make sim``). The run ``workload`` prints ``FIGURE port_msps 425.17``,
``FIGURE latency_cycles 276`` and ``FIGURE latency_spread_cycles 0``.

Clock gating bench
------------------

``tb/tcd_gating_tb.sv`` is a top of its own that compares every output of
the block with the model in every cycle and checks that each valid slot
leaves exactly 276 cycles later and nothing else does. Its ``CTRL`` writes
land in a chosen cycle (the last that still applies to a block, the first
that does not, column 20 or column 43), and it places each idle period
before or at least 300 cycles after the cycle in which the port's gates
close by the idle rules of the specification (Clock gating). We checked
those predicted cycles once against the idle flags in a debug copy, and
they agreed in every case. The eight runs cover ports turned off and on at
those places (``edges``, with an enable set and cleared within one block,
the other port busy or idle),
idle periods from 100 cycles to well past the closing (``idle_times``),
toggling, held and misaddressed inputs on an idle port (``idle_inputs``),
core, AXI and both resets while the gates are closed (``resets``), both
ports idle for an odd and an even number of cycles (``both_idle``), last
blocks with only columns 0 to 30 or 41 to 43 valid (``last_columns``) and
two seeds of ``random``. They take about 4 s in Verilator, count in the
sign-off's coverage and mutant checks as an extra bench, and run in the
simulator under ``make gating-sim``. ``make gating-fault`` applies a
planted fault to a copy of the RTL, with each port's gates closing one
block early, and passes only when the bench fails. Three of the eight runs
catch it, each on an ``sb_valid`` that the model does not have. By hand
the bench also caught an idle decision without the LIFO condition (seven
runs), one without the enables in flight or with those of the other port
(the enable set and cleared within a block) and a loop gate that closed in
either phase (four runs). It passes on the release 1.0 RTL, which has no
gating. Mutants that only move a gate while the port's store and LIFO
hold no valid symbol change no output, so no bench that compares the ports
can catch them. Five of them survive the sign-off's mutant check of
release 1.1, and ``make gating-edges`` catches each of them (see Coverage
and mutants, and Clock edge check).

Clock edge check
----------------

``make gating-edges`` runs the nine runs of the gating bench and the
twelve of the top-level testbench again with ``tb/tcd_gating_binds.sv``
bound into the RTL. A probe bound into every ``tcd_clock_gate`` counts the rising edges of its output, and a checker
bound into ``tcd`` works out, for the edge at the end of every core cycle,
which of the 125 gates must pass it. It reads only what the specification
defines: the symbol ports and ``sym_phase``, ``CTRL.EN`` as ``u_csr`` holds
it, the core reset and ``scan_en``, for the SRAMs the macros' enable
pins, and for the error counters their events and the clear requests of
``u_csr``. From these it keeps its own slots, applied enables, idle
conditions, idle flags, LIFO contents and loop gate register, by the rules of the
specification (Clock gating, Schedule and latency, Output). It checks:

- the input data register with the block enable of the slot (*t* + 1), each
  front-end and branch-metric stage with a valid slot at that stage
  (*t* + 2 to *t* + 7), and the ACS select gate at *t* + 7;
- the port gate against the idle flag, which the checker sets at the end of
  every cycle in which the four idle conditions hold. For each port that
  ran until ``CTRL.EN`` fell, the cycle in which the flag sets must be the
  specification's *t0* + 270, or *t0* + 232 + *c* with a valid column *c*
  of 38 to 43 in the block before;
- the symbol gate in every slot of the port at *t* + 7 unless the port is
  idle, and the decision gate exactly in the valid slots of the port at
  *t* + 7;
- the tracer gate at every run start (*tL* + 10) and in every cycle whose
  current column is valid;
- all 44 LIFO entry gates in every reset cycle, exactly one entry for each
  decode column written (*t* + 274 - 3 *c*), stepping one way through a
  burst and the other way through the next, and no entry otherwise or while
  the port is idle;
- the loop gate against its own register (set in a reset, changed only at
  the end of a cycle with ``sym_phase`` 1), and every stop of the loop for
  an even number of cycles;
- each SRAM clock against its enable pin, the decision and difference
  writes with the valid slots of the port at *t* + 8, the symbol writes with
  every slot of the port at *t* + 8, the reads in every cycle from the
  first run on, and no SRAM edge while the idle flag is set;
- apart from the idle model, the port gate passing the edge after every
  cycle with ``CTRL.EN`` at 1, and no gate of a port passing an edge more
  than 362 cycles after ``CTRL.EN`` fell;
- each error counter gate in every cycle with the counter's event, in the
  first of the two core cycles of its clear request and in every core
  reset cycle, and in no other cycle;
- at most one edge per gate and cycle, only at the rising edge of
  ``clk_core``, and none to an unknown level.

Left unchecked are the input data register and the tracers during a core
reset, the slot stages in the first cycle of a reset, and the tracers
before the first run and in the decode half of the first run, which reads
SRAM words from before the reset. The first LIFO burst after a reset may
run either way.

Each edge that differs is an ``$error`` with the core cycle, the gate and
the rule, and the first one prints the checker's counts and ``EDGES FAIL``.
The target makes all 20 runs and passes a run only on a clean exit with
``BENCH PASS`` and ``EDGES PASS``. We saw it fail on a gate name that the
design does not have and on a gate in the design that the checker does not
claim (each a ``$fatal`` in the first cycle), on a wrong path in the bind
(an elaboration error), and with the checker left off the command line
(every run passed the bench and had no ``EDGES PASS``). The 21 runs take
about 30 s; the ninth gating run, ``sign_resets``, joined the table after
release 2.0.

**Result on the RTL.** On the first RTL of release 1.1 the check failed
in all eight runs, and only on the SRAM rules. The SRAM read enables and
the symbol write enable were registered from the idle flag of the cycle
before, so they followed the flag one cycle late:

- After the flag set at the end of cycle *X*, the four read ports took one
  more edge at the end of *X* + 1, and so did the symbol write port when a
  slot of the port was at the column stage in *X*. The specification gives
  no SRAM edge while the flag is set.
- After ``CTRL.EN`` rose in cycle *E*, the reads resumed at the end of
  *E* + 2, where the specification reads from *E* + 1.
- With *t0* = *E* + 87 and a valid symbol in column 43 of the block before,
  the last SRAM edge came 363 cycles after *E*, beyond the 362 of the
  interface (Clock gating). Three runs showed it (``edges``,
  ``last_columns`` and ``random`` seed 7).

========================  ==============  ===============
run                       SRAM read       SRAM write
                          faults          faults
========================  ==============  ===============
``edges``                 232             28
``idle_times``            72              5
``idle_inputs``           32              0
``resets``                72              8
``both_idle``             144             18
``last_columns``          116             9
``random`` seed 7         152             15
``random`` seed 8         152             16
========================  ==============  ===============

The counts were taken with the simulator going on past the first error.
Every other rule held in every cycle, and all 118 closings that the
checker timed agreed with the specification's formula. The RTL was
corrected to the specification: ``tcd_schedule`` now registers both
enables from the next value of the flag (``idle_next``), so the SRAMs stop
and start with the other gated groups. The eight runs then pass the bench
and the check, and so do the 12 runs of the top-level bench, the reset
simulation and ``make gating-fault``.

**Mutants.** Each mutant was applied to a copy of the RTL, where ``make
gating-edges`` stops at its first fault. Line numbers are those of the
RTL as it stands. The first four were run on the RTL with the corrected
SRAM enables, the last two on the RTL of release 1.1.

===========================================  ==========================================  ===========
mutant                                       first fault (run ``edges``)                 runs failed
===========================================  ==========================================  ===========
``tcd_input.sv`` 105, index inverted         port gate passes an edge while port A is    8 of 8
                                             idle (core cycle 716), also the symbol,
                                             tracer and LIFO gates
``tcd_schedule.sv`` 84, ``column_valid``     decision gate passes an edge for the empty  8 of 8
stuck at 1                                   slot of core cycle 0 (core cycle 7), also
                                             the decision SRAM writes
``tcd_schedule.sv`` 143, ``!enable`` stuck   port gate misses the edge at *E* + 1 (core  8 of 8
at 1                                         cycle 1318), with the bound, also the
                                             symbol, tracer, LIFO and loop gates
``tcd_schedule.sv`` 151, clear condition     port gate passes an edge while port A is    8 of 8
inverted                                     idle (core cycle 716), also the symbol,
                                             tracer, LIFO and loop gates
``tcd_schedule.sv`` 143,                     port gate passes an edge while port A is    8 of 8
``!enabled_in_flight`` stuck at 0            idle (core cycle 716)
``tcd_schedule.sv`` 122, ``!idle_next``      symbol SRAM write clock passes an edge      7 of 8
stuck at 1                                   while port A is idle (core cycle 716)
===========================================  ==========================================  ===========

Our copy of the first mutant, with the index written as
``!(sym_phase ^ !j[0])``, also fails the gating bench alone in three runs
(``edges`` and both ``random`` seeds, on an ``sb_valid`` that the model
does not have).

**Error counter gates.** Each of the four counters (``CORR_A``,
``CORR_B``, ``PROT_A``, ``PROT_B``) loads in every cycle in which its own
gate passes the edge, so the gate's enable is the counter's load condition.
The gating bench never writes a counter, which is why ``make gating-edges``
also takes the top-level testbench's runs. Of those, ``axi`` clears a
counter 353 times, and ``core_reset``, ``axi_reset`` and the three
``random`` seeds 3 to 10 times each. On the RTL as it stands all 20 runs
pass. ``make gating-counter-faults`` plants three faults in the gate of ``CORR_A``
(``tests/cases/counter_gate_*.patch``), each on its own copy of the RTL,
and passes only when each is caught. It takes about 40 s and is not part
of ``make ci``.

=============================  ======================  ==================================================
fault                          check                   result
=============================  ======================  ==================================================
gate misses the clear          ``make gating-edges``   2 of 20 runs fail (``axi``, ``random`` seed 12), on
                                                       the missed edge of a clear
gate misses the core reset     ``make gating-edges``   20 of 20 runs fail, on the gated clock rising to
                                                       an unknown level in the first reset cycle (past
                                                       that error, on a missed edge in every reset
                                                       cycle)
enable stuck at 1              top-level testbench     11 of 12 runs fail (all but ``saturation``), such
                                                       as ``workload`` reading ``CORR_A`` as 0x301C
                                                       where the register held 0
=============================  ======================  ==================================================

The edge check also fails on the stuck enable, in all 20 runs. The
top-level testbench alone catches the missed clear in the same two runs,
but the missed reset only in ``core_reset``. At power-up the event is
unknown, so the faulty gate's clock rises to an unknown level, and the
four-state simulator takes that rise as an edge that clears the counter.
The edge rule cannot see a clear that meets an event in the same cycle,
since the edge is due anyway, and the count after it is left to the
top-level testbench. ``make counters-sim`` runs the counters with the
gate's model and ``scan_en`` held low, and passes with its checks as
before (2.5 min).

Measured property of the reliability rule
-----------------------------------------

The run ``idle_noise`` compares each reliability with the exact max-log
value over the whole stream, at ``REL_WINDOW`` 24 and 5648 bits per port.
About 40% of the bits get exactly the exact value and about 59.5% a lower
one (by 2.3 steps on average), as the rule intends. 33 bits of port A and
16 of port B come out higher, by up to 7 steps. These are bits whose
cheapest competitor does not branch off the decided path within the
window, or lies beyond a block boundary or the end of the stream. The
specification states the rule and this departure.

Coverage and mutants
--------------------

The sign-off command's checks on the RTL of release 1.3 (run
``release-1.3`` in the runs record, the same figures as release 1.2's),
with the top-level testbench and the gating bench:

==============================  ==============================================
check                           result
==============================  ==============================================
lines                           100%
branches                        100%
mutants, all modules            28 of 30 caught (bar 85%), 93.3% by the
                                top-level testbench alone
mutants, control logic          16 of 20 caught (bar 70%), 75% by the
                                top-level testbench alone
==============================  ==============================================

At a release only the top-level testbench counts, and its 15 of 20 in
control logic lie one above the bar. Six mutants survive:

- five in the gating logic of release 1.1, which only move a gate while
  the port's store and LIFO hold no valid symbol or keep it open longer,
  so they change no output: ``tcd_input.sv`` line 105 (the port index of
  the enables in flight inverted), ``tcd_schedule.sv`` line 84
  (``column_valid`` stuck at 1 in the decision load), line 143
  (``!enabled_in_flight`` stuck at 0 in the idle condition, so the port
  never goes idle), line 122 (``!idle_next`` stuck at 1 in the symbol
  write enable) and line 151 (the condition of the clear of
  ``disabled_blocks`` inverted). ``make gating-edges`` catches each of
  them, but the sign-off's mutant check runs only the benches, which see
  the ports;
- the traceback difference bit that release 1.0 already listed below,
  proved to change no output.

The top-level testbench alone, which the release bars count, also misses
``tcd_schedule.sv`` line 152 (``write_column == LAST_COLUMN`` stuck at 1 in
the count of disabled blocks), which the gating bench catches.

Two mutants were drawn in the counters, one in a gate's enable (event and
clear stuck at 0) and one in the count, and the top-level testbench's
``errors`` run caught both. Release 1.1's run drew the same
five gating survivors and the counter saturation, caught by ``make
counters-sim``, with 28 of 30 and 15 of 20 (14 of 20 by the top-level
testbench alone).

The pair-margin survivor of release 1.0 was not drawn in this run, and its
proofs stand as below. The rest of this section is the record of release
1.0's fourth pass, whose checks gave 100% of 455 lines and 165 branches,
28 of 30 mutants and 19 of 20 in control logic.

The fourth pass left five survivors. Two of them, in ``tcd_traceback`` of
port B, are now caught. They change ``difference > k`` in the reliability
minimum of bit 1 on the last tracer stage (the constant 9 read as 13, or 13
read as 12), so they show only when a competitor stays apart from the
decided path for all 24 symbols of the window and its difference, 10 to 13
steps, is the smallest candidate. In a model of the reliability rule,
Gaussian noise from 10 to 25 LSB, continuous or in bursts, never made that
case. The ``saturation`` run therefore ends with eight pairs of code paths
on port B that stay apart for 24 symbols, with each sample moved 31 LSB
towards the other path, and both mutants change ``sb_llr`` there.

The other three stay listed:

- One in ``tcd_traceback`` of port A (bit 0 of the difference of stage 18
  stuck at 1 in ``difference > 13``). It changes no output, and this is now
  proved. The compare differs only for an even difference whose odd
  neighbour lies on the other side of 13, and there is none.
  ``make prove-traceback_mutant`` builds ``tcd_traceback`` (``REL_WINDOW``
  24) and a copy with the mutant, cuts both at every register, and proves
  with sby (smtbmc and Yices) that the outputs and the next value of every
  register agree for all inputs and any state that the two share. Stage 18
  has two such compares, one for each reliability bit, and both are proved
  (22 s for the two). The same run with bit 1 stuck at 1 instead fails at
  once, as it should. The sign-off's prover, which takes the whole block,
  gave up within its time limit, so the mutant stays a survivor in its
  count.
- One in ``tcd_acs_unit`` (the saturation of one unit's pair margin). It
  changes no output either. The two predecessors of a pair share all four
  of their own predecessors, so their metrics differ by at most 255, and a
  pair margin is at most 2 x 255 = 510, below the 512 at which the
  saturation acts. The saturation of the final gap, which can exceed 512,
  is needed. The bound rests on an invariant of the whole array: two
  states whose ancestors d steps back are the same set of states have
  metrics within 255 d of each other (d is 1 to 4, which also gives the
  spread bound of 1020). We tried to prove it by k-induction on
  ``tcd_acs_array`` with all inputs free (496 bounds, the 64 pair margins
  and the array's own spread assertion). The base case passed, but the induction step had
  not finished after 30 minutes, which decides nothing. The proof was then
  split into steps, and ``make prove-acs_step`` runs them as 497 bounded
  proofs of three cycles (22 minutes on four threads, 46 s at most for
  one):

  - For each of the 496 pairs of states, one update of the 32 units wired
    as in the array, from any metrics within all the bounds, with any
    branch metrics and any slot controls (update, hold, clear or reset),
    leaves that pair within its bound.
  - Under the same bounds, no pair compare of any unit sees 16 or more
    steps of 32, so the saturation never acts.

  The bounds are tight: checked one lower, the runs for a pair with d = 1
  and one with d = 4 fail, and with metrics that share a predecessor
  allowed 300 apart the margin run fails. The induction itself is our
  reasoning on the array: each port's metrics follow from its own metrics
  two cycles earlier through exactly this step, and after a reset they
  are all 0 for two cycles, which is within every bound. So the mutant
  stays a survivor in the sign-off's count, now with proved steps behind
  the reasoning. ``make prove`` runs both proofs. ``make ci`` runs the
  traceback proof, but not the pair-margin steps, which take 22 minutes.
- One in ``tcd_counters`` (the saturation of a 32-bit counter), which no
  run of the top-level testbench reaches. It stays a survivor in the
  sign-off's count, but ``make counters-sim`` now catches it. That test
  drives the counters alone through their ports, with an event on all
  four in every cycle up to two below saturation (2^32 - 3 events, about
  two minutes in the simulator). It then checks that each counter stops at
  0xFFFFFFFF and holds there on further events, and that a clear which
  meets an increment at saturation leaves 0. Two hand-made mutants in a
  copy of the RTL failed it: without the saturation the counters wrapped
  to 0, and with the compare against 0xFFFFFFFE they stopped one short.
  The RTL as it stands passes.

Own checks
----------

- ``make scan-sim`` traces the 16 chains in the final netlist, checks their
  lengths against the stitching report, and flushes random bits through all
  of them in shift mode on the kit's cell models, with each clock alone and
  both together. It was seen to fail on a wrong length, a cut scan enable,
  a flop moved to the other clock and a bypassed flop.
- ``scripts/scan_view.py`` writes the hand-off view of the chains from the
  same trace and stops on any chain it cannot follow to its own scan
  output. On the release 1.1 netlist with the scan input of the 200th flop
  of chain 3 cut it stopped with ``chain 3 forks or ends after 199 flops
  at nothing``. It stopped as well on a ``clk_axi`` chain flop moved to
  ``clk_core``, a ``scan_in`` port 15 bits wide, a statement it could not
  read, and with its flop limit lowered to 475, on chains 0 to 13.
- ``make reset-sim`` starts the RTL (and with ``RESET_SIM_GATES=1`` the
  netlist) from unknown values in the four-state simulator, releases both
  resets, and fails on any unknown control output from the release on. It
  then resets each domain alone and both, with the inputs falling 600 ps
  before a ``clk_axi`` edge, and reads the settings back. On the RTL it
  also checks that the synchronizer outputs, the core and AXI resets, the
  port opening and the ``CTRL`` and ``LLR_SCALE`` registers change only at
  rising edges of their clocks. It was seen to fail with the reset of
  ``s_axi_bvalid`` or of ``sb_valid`` removed, and on synchronizers that
  asserted their output as soon as the input fell.

- ``make sim``, ``make scan-sim`` and ``make reset-sim`` fail a run on a
  non-zero exit, on a last line other than ``BENCH PASS``, and on any line
  of its log that reports an error (an ``$error``, a ``$fatal``, a failed
  assertion or a run-time fault of the simulator) or ``BENCH FAIL``,
  wherever it stands. The simulator ends a run at its first error, as
  Verilator does. The model counts its failed checks, and the testbench
  prints ``BENCH FAIL`` when there are any, so that neither an error of the
  model nor one inside the design is followed by ``BENCH PASS``. Before
  this, a run with the model's spread bound lowered to 100 reported 3747
  errors and still printed ``BENCH PASS`` last. With the checks in place
  it was seen to fail four ways: that model in the simulator (with and
  without the stop at the first error) and in Verilator, an ``$error``
  added to the testbench under ``make sim``, an ``$error`` bound into the
  RTL under ``make reset-sim``, and under ``make sim`` a stand-in simulator
  whose log had an error line followed by ``BENCH PASS`` and a clean exit.

- ``make power-report`` ends with ``scripts/power_targets.py``, which holds
  the TT reports and the final DEF to the targets in
  ``scripts/power_targets.toml``. Placed cells are the DEF's components
  less taps, fillers, decaps and SRAMs, as the release records count them.
  On the release 1.1 layout, whose TT reports the target rebuilt to the
  digit, it failed on the workload (22.190 mW) and the placed cells
  (41,225) and passed the idle targets. It also failed on a report without
  its ``CLOCK EDGES`` section, a missing report and a garbled figure.

- ``make metric-nets`` is a report, not a check, but it fails when it
  cannot measure: it was seen to fail on the placed layout, whose nets
  have no routed wires, and when its register names matched nothing.

Release 1.4's benches
---------------------

Release 1.4 (``CTRL.LLR_NEG``) changes the function, so its testbench
changed too, as a patch that release 1.4's make applied to copies. Since
the roll-in of the bit into the RTL, ``tb/`` holds the patched benches and
model as they stood, and the locked testbench is release 1.4's. The patch
was written from the interface's description of the bit, not from the RTL
patch.

- The model takes bit 2 of ``CTRL``, clears it on an AXI reset, keeps it
  through a core reset, and negates both 6-bit fields of a valid symbol
  from cycle *E* on.
- The top-level bench tracks the bit, undoes the negation before its own
  checks of each clean symbol, and checks the first negated and the first
  plain symbol of each port against cycle *E*. Its ``workload`` run sets
  the bit before the traffic, fails unless every symbol is shown negated,
  and still measures 425.17 M symbols/s and a latency of 276 cycles.
- ``llr_neg`` (seed 11) sets and clears the bit eight times in traffic,
  writes ``CTRL`` with ``wstrb[0]`` low, reads and writes ``CTRL`` at one
  edge and reads back all eight values of bits 2 to 0. ``llr_neg_resets``
  (seed 12) holds the bit across a core reset and an AXI reset, each alone
  in traffic, and checks the first access after each. They take the
  places of the random runs of seeds 11 and 12, since the sign-off takes
  at most 12 runs a bench.
- The gating bench tracks the bit in every ``CTRL`` read, and its
  ``sign_resets`` run (seed 9) holds it set across each kind of reset.

In release 1.4, ``make eco-bench`` ran both patched benches on the patched
RTL, and ``make eco-mutants`` ran 15 hand-written mutants of the changed
RTL lines with the patched top-level bench; all 15 were caught, 10 of them
by the workload run alone. Since the roll-in, ``make gating-sim`` and the
sign-off's bench run the same benches on ``rtl/``, and ``make
sign-mutants`` runs the same 15 mutants (``tests/cases/llr_neg_mutants``)
on copies of ``rtl/``; all 15 are caught. Both run in CI.

Layout checks of release 2.0
----------------------------

- ``make check-pins`` compares the hand-off LEF's outline and every pin
  shape with ``flow/pins.txt``, the table written from release 1.3's LEF.
  It failed on a copy of that LEF with one ``sb_llr`` pin moved by one
  track, and on the LEF of a 2.0 layout whose pins the pin placer had
  chosen (91 pins moved, run ``r20-handoff``).
- ``make output-paths`` now takes the worst path into each ``sb_llr`` port
  from any start point and fails below +300 ps at SS. It failed on every
  2.0 layout but those with a reserve in synthesis, and it fails on the
  release layout, where the miss is listed in ``signoff/pending``.
  ``make signoff`` prints a listed check's failure and counts it as
  listed; an own check that fails without a row fails the target, which
  we checked on a target name that the list lacks.
- ``make synth-units`` fails on a netlist without cells and on a cell
  that no LEF describes; both were tried.
- The sign-off's goal on ``ir_drop_pct`` holds the worse rail to 0.90%.

Known weaknesses
----------------

- The scan and reset simulations run at zero delay. Shift timing is left to
  static timing in the ``shift`` mode.
- The low and super-low threshold cells are simulated with the regular
  cells' models, renamed, since the kit models only one flavour.
- The reset simulation's edge check is bound to the RTL modules by name,
  so it does not run on the netlist, which is flat. The RTL run asks for it
  and fails unless it finds all seven registers.
- The clock edge check is bound by module name too and runs on the RTL
  only, at zero delay. A gate passing its edge late or glitching in the
  layout is left to static timing.
- The workload runs with ``LLR_NEG`` set from the start, so
  only the other runs measure the latency with the bit clear. A change of
  the bit in mid-run is covered by ``llr_neg`` and ``llr_neg_resets``
  alone.
