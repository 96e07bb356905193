Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by reviewers who had no part in it and worked concrete cases
through it: ordinary operation, limits and mode changes, and budgets. Each
fault below has the failing case they showed, its severity, the fix that
went into the plan and the specification, and the test or run that covers
it. Testbench runs are named by their plusargs (``+test=NAME``), and every
run also compares every output with the reference model in every cycle.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - An empty slot (about one in seventeen per port) was decoded as an
       erasure and moved the trellis to a state the transmitter never took;
       a toy 32-state code gave 5 to 8% symbol errors with no noise.
     - high
     - An empty, mismatched or disabled slot holds the port's metrics,
       writes its column with the valid bit clear, and the traceback,
       tracers and re-slicer pass it without a step.
     - ``idle``: the idle pattern decodes error free and matches the model;
       the model is checked against a plain full-length Viterbi on the same
       data.
   * - O2
     - The traceback depth counted slots: a 40-slot merge block held only 37
       or 38 symbols with idle slots, and 43-slot regions needed 129 words.
     - high
     - Blocks of 44 slots (at least 41 symbols) in a two-part store of three
       34-word and two 10-word slots, 122 of 128 words.
     - ``idle``: every 44-slot window holds at least 41 symbols; the SRAM
       wrapper asserts that no read meets a write to the same word.
   * - O3
     - With three plain regions the next block's first write landed on a
       word still to be read if the traceback started more than two cycles
       late.
     - medium
     - The two-part store written in alternating directions allows a start
       up to 25 cycles late; the read data is registered before the state
       loop; the specification fixes the start cycle.
     - The read-meets-write assertion in every run; the start cycle in the
       specification, Traceback and schedule.
   * - O4
     - The reliability rule was called max-log but only the best
       competitor's difference is stored.
     - medium
     - The specification names the rule (max-log with the best competitor's
       difference applied to all three competitors) and states how it
       departs from the exact max-log value, in both directions.
     - ``idle_noise``: the model's reliabilities are compared with an exact
       max-log computation and the measured relation is printed.
   * - O5
     - The corrected-symbol counter counted empty slots, whose hard decision
       is arbitrary.
     - medium
     - Only valid symbols count.
     - ``idle``: an error-free run with the idle pattern reads zero
       corrected symbols.
   * - O6
     - The metric-spread bound was stated for a shift-register trellis only.
     - low
     - The specification computes the bound for the chosen code: four steps,
       1020, and 1275 between compared candidates.
     - Assertions in the ACS array and in the model on every step of every
       run.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The slot phase had no link to the source: after a core reset
       released on the other parity, or after a single idle cycle, every
       symbol of both ports mismatched for good.
     - high
     - The block drives its phase on ``sym_phase``; the source presents each
       port only in its own slots; a mismatched symbol is dropped and
       counted and never moves the phase.
     - ``errors``: a single idle cycle and ``sym_port`` errors with the
       counts checked; ``core_reset``: releases on both parities.
   * - L2
     - The first traceback after a reset decoded stale words and emitted
       them as valid.
     - high
     - The first run after a reset has no decode block and its outputs are
       invalid.
     - ``core_reset``: no pre-reset symbol comes out after a reset in
       mid-traffic; the four-state reset simulation shows no unknown
       control output.
   * - L3
     - Error counters on ``clk_axi`` lost events that come at up to one per
       core cycle.
     - medium
     - The counters run on ``clk_core``; the AXI side sends a one-cycle clear
       and reads them over the synchronous path.
     - ``errors``: a burst of corrections in consecutive core cycles and
       protocol errors on both ports, counted exactly.
   * - L4
     - A transfer could be accepted at the edge at which a reset asserts.
     - medium
     - ``awready``, ``wready`` and ``arready`` were first gated
       combinationally by both synchronizers' asynchronously asserted
       outputs. The second review showed that this gating breaks the AXI
       output budget (R1), and the readies now close one ``clk_axi`` edge
       before either domain's registers are cleared.
     - ``core_reset`` and ``axi_reset``: each reset alone asserted while
       ``arvalid``, ``awvalid`` and ``wvalid`` are high, and an access in
       the first cycle after each reset ends.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Bands of 25, 65 and 55 um left the east band about 83% dense while the
       west and ACS bands were 22% and 39%.
     - high
     - Bands sized from the unit areas, the AXI slave and CSRs moved between
       the SRAM rows, each band's density checked at the first placement.
     - The first placement's density by band, in the runs record.
   * - B2
     - Fed over whole M9 straps, the drop analysis treats M9 as ideal and
       misses most of the drop.
     - medium
     - The block is fed at points on its M9 straps on a 50 um grid for each
       rail; the integration notes state the assumption.
     - The sign-off ``ir`` check with those sources.
   * - B3
     - The size table forced the reliability window to its floor.
     - medium
     - The table was restated; the outline follows the trial synthesis at
       the chosen window, and the planned size is corrected to the measured
       figure rather than padded or cut.
     - The trial synthesis count at windows 8, 16 and 24, in the runs
       record.
   * - note
     - The SRAM hold margin at the fast corner with an early clock tap is
       thin.
     - (not a fault)
     - Measured after the clock tree.
     - SRAM input hold at FF after the tree, in the runs record.

Second review
-------------

A second review of the plan and the requirements worked three more cases
through the clocks and resets. Each was run on the design as it then
stood. R1 and R3 failed there. R2's gap in the constraints was real, but
that layout still had 8.0 ps of hold between the clocks with the skew
added. The runs are in the record of the fourth pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_core_n`` falls 600 ps before a ``clk_axi`` edge while
       ``awvalid``, ``wvalid`` and the readies are high. The combinationally
       gated readies fall at the pins, but the master samples them 1.29 ns
       of fabric later and counts the write as taken, while the slave
       ignores it, so no response comes and the master hangs. The release,
       on a ``clk_core`` edge midway through a ``clk_axi`` cycle, left
       1176 ps against a 1290 ps output budget.
     - high
     - Both resets are synchronized on ``clk_axi``. The readies are driven
       from ``clk_axi`` flops, close one edge before either domain's
       registers are cleared and open one edge after both have left reset.
       The release had already passed a ``clk_axi`` synchronizer since the
       trial netlist.
       Every transfer taken before a core reset is answered.
     - Every run: the readies, ``bvalid`` and ``rvalid`` change only at
       rising ``clk_axi`` edges, and a master that sees the pins 1.29 ns
       late records every handshake. ``core_reset`` and ``axi_reset``: the
       resets fall 600 ps before an edge with transfers in flight, every
       transfer taken before a core reset is answered, and the first
       access after each release is taken in the first open cycle.
   * - R2
     - The integration notes allowed skew between the two clock pins, but
       the constraints timed the paths between the clocks as if the pins
       were aligned. With 25 ps of skew a path that signs off with 0 ps of
       hold slack fails by 17 ps.
     - medium
     - The allowed skew is fixed at 25 ps in the integration notes and
       added to the setup and hold uncertainty between ``clk_core`` and
       ``clk_axi`` in both directions, in both modes. Timing is closed with
       it at both corners.
     - The sign-off ``slack`` check at every corner in both modes, with the
       skew in the constraints. Hold between the clocks at FF was +20.0 ps
       and +35.6 ps in the fourth pass.
   * - R3
     - The synchronizers asserted their outputs asynchronously into flops
       with synchronous reset. An ``rst_axi_n`` fall inside the setup window
       of the CSRs could leave ``LLR_SCALE`` at a mix of 0x28 and 0x10
       (0x00, say) for a cycle, which the core copies at a block boundary.
       Simulation switches all bits together, and static timing does not
       time the assertion.
     - medium
     - Assertion is synchronized as well as release, so every register sees
       its reset change only at an edge of its clock, on a timed path.
     - ``make reset-sim`` on the RTL: the synchronized resets, the port
       opening and the ``CTRL`` and ``LLR_SCALE`` registers change only at
       rising edges of their clocks, with the reset inputs falling between
       edges. The sign-off ``crossings`` check (the raw reset reaches only
       the synchronizers).

Release 1.1 change review
-------------------------

The clock gating of release 1.1 changed the architecture, so its plan was
reviewed the same way before the RTL was written, against the requirements,
the whole plan and the release 1.0 specification. Four serious faults and a
minor one were found, and the plan and the specification (Clock gating)
were fixed for each. The gating bench (``tcd_gating_tb``) checks every
output slot against the reference model in every cycle, and its runs are
named below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port A sent columns 0 to 30 of a block and was then disabled. Every
       close condition held once the store had no valid column and the
       last valid symbol had left, while the LIFO entries of columns 20 to
       30 were still valid. With their clock stopped and the pointers
       running, those symbols would have left again with ``sb_valid`` high
       in every later block.
     - high
     - A fourth close condition: the LIFO holds no valid entry, so the
       burst of a block without valid columns has overwritten them.
     - ``+test=idle_times`` and ``+test=last_columns``: the last enabled
       block ends at columns 25 to 43 before the disable, and no slot
       leaves valid while the port is idle.
   * - G2
     - The idle decision read the ``CTRL.EN`` bit. An enable set just
       before a block's first slot and cleared six cycles later left the
       block enabled, yet the gates would have closed before its column 0
       reached the store, dropping 44 symbols. A block whose only valid
       columns are 41 to 43 is written two to six cycles into the next
       block, so a close at the boundary also dropped them.
     - high
     - The enable that applies to a block travels with its slots, and a
       port closes only after three whole blocks written with it off, with
       no enabled slot in flight and a clean LIFO.
     - ``+test=edges`` (enables set and cleared within one block, at a
       block's first and last column and between) and
       ``+test=last_columns`` (valid symbols only in columns 41 to 43
       before a disable).
   * - G3
     - With both ports idle the two ACS loop stages still swap the held
       metrics every cycle, so 768 flops, the adders, the compares and the
       best-state search kept switching. Release 1.0's idle run put
       4.34 mW at TT in logic other than registers and trees, 20% of the
       workload's figure on its own.
     - medium
     - One gate stops both loop stages and the best-state search while
       both ports are idle. It changes state only after a cycle with
       ``sym_phase`` at 1, so it is closed for an even number of cycles and
       each port's metrics come back in their own stage.
     - ``+test=both_idle``: both ports idle for odd and even numbers of
       cycles, then resumed. The power report's both-idle figures and the
       clock edges of ``u_acs_array.u_loop_clock``.
   * - G4
     - With port A idle and its gates closed, an AXI reset returns
       ``CTRL.EN_A`` to 1 without a write. Nothing opened the gates, so
       every later port A symbol would have left with ``sb_valid`` low.
     - high
     - The idle flag requires the enable bit at 0 in every cycle, so the
       gates open in the cycle after the bit rises, whatever set it.
     - ``+test=resets``: an AXI reset and a core reset while one port or
       both are idle, with traffic resuming at the next block.
   * - G5
     - The 236 flops of a port's column register loaded in every slot of
       the port, valid, enabled or not, and drove the pins of stopped
       SRAMs.
     - low
     - The decision and difference words load only with their SRAM write,
       and the symbol word stops with the port's idle flag.
     - The power report's clock edges at ``u_schedule.u_decision_clock``
       and ``u_schedule.u_symbol_clock`` with one port idle.

The review also corrected the plan's note on the gate's timing. The
library's gate samples its enable while the clock is low and checks it at
the rising edge that it passes, so an enable needs no half-cycle path, but
the gate's clock pin is earlier than its registers' by the depth of the
tree below it. The enables therefore come from registers.

Release 1.2 change review
-------------------------

Release 1.2 recovers the power and cells that release 1.1 added under
load. Its plan (gates on the error counters, chains ordered by clock leaf,
the trees below the full-rate gates, and one power recovery pass) was
reviewed the same way before any change, against the requirements, the
whole plan and the release 1.1 specification, RTL, flow scripts and
records. Two serious faults and a minor one were found, and the plan was
fixed for each. The power recovery pass was added because the review
showed that the other changes alone fall short of the workload target.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate on the best-state search: the traceback takes the search's
       result once a run, so an enable held at 1 loads in every cycle,
       exactly as in release 1.1, and no output changes. Such a mutant
       survives, and one more survivor in control logic puts the top-level
       bench's share (14 of 20 at release 1.1) below its bar.
     - high
     - The search stays on the ACS loop gate. Gates are added only where
       the gate replaces the register's own load condition, on the four
       error counters, so that an enable held on changes a count.
     - The sign-off's mutant check at the release, control share at or
       above its bar. ``make gating-counter-faults``: an enable held on is
       caught by the top-level bench (11 of 12 runs, ``workload`` and
       ``errors`` among them), a gate that misses the clear or the core
       reset by ``make gating-edges``.
   * - P2
     - Chains stitched by gated group at placement: a group such as the ACS
       loop (about 1,450 flops) crosses its tree leaves about as often as
       release 1.0's order did, so at best the 841 hold buffers that
       release 1.1 added go, and the block keeps at least 40,389 cells,
       above release 1.0's 40,216.
     - high
     - The chains are stitched again by leaf net after the tree is built
       and before hold repair (Clocks and resets). The order at placement
       only joins the chains to their ports.
     - The tree stage's report of placed cells and hold buffers by kind
       (scan hop within a leaf, between leaves, functional) in every run,
       ``make scan-sim`` through all 16 chains, the equivalence check and
       the floorplan and scan check.
   * - P3
     - The tree work aimed at the LIFO entry gates, which pass 45 edges in
       3,999 under load, and at driving small groups from the gate alone:
       an ICGx1 on a LIFO entry's 27 flops gives about 180 ps of slew at
       SS, a counter's 32 flops about 210 ps, against the 60 ps limit.
     - medium
     - The tree work aims at the 17 gates that pass every edge or every
       other one. Every group keeps the leaf buffers that its slew needs,
       and no saving is counted until it is measured.
     - Tree buffers, gates and the clock group's power at TT in the power
       report of release 1.2, against release 1.1.

The review checked these and found them sound: the best state taken by
both ports for a valid or empty last column, both ports idle and one
resuming against the loop gate's even-cycle rule, a core reset in
mid-traffic, an AXI reset that leaves the counters and raises no clear,
counting, clear priority, saturation and the read after reset with an
enable of event, clear or core reset while the clear flag stays on the
free clock, and chains still split by clock with every gate open in
shift. The hold repair's margin is 10 ps, so an SRAM input hold that fell
below +17 ps would not be restored; the SRAM taps are left as they are.

Releases 1.3 and 1.4 change review
----------------------------------

Release 1.3 adds spare cells and balances the clock tree again, and release
1.4 makes the first change of function (``CTRL.LLR_NEG``) as a metal-only
ECO on release 1.3's routed database, with those spares. Both plans were
reviewed together before any change, against the requirements, the whole
plan, the release 1.2 specification, interface, RTL, flow scripts and
records, and the sign-off's notes on frozen layouts and ECOs. Two serious
and three medium faults were found, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The negation in front of the output register: the LIFO read into
       ``sb_llr`` had +152.5 ps at SS at freeze and +205.4 ps at release
       1.1, and four or more levels of spare gates with wire between
       groups take 180 to 330 ps. A metal-only change cannot size a cell,
       and power recovery sizes down whatever has over 25 ps to spare.
     - high
     - The negation lies between the 12 ``sb_llr`` output flops and their
       ports. Release 1.3 keeps those paths at +300 ps or more at SS and
       holds their cells out of power recovery.
     - Release 1.3: ``make output-paths`` on the release layout, in the
       sign-off. Release 1.4: the ECO's sign-off timing on those paths and
       the patched bench's check of the first negated symbol.
   * - E2
     - The tree stage stops on the spares or removes them: the scan order
       fails on a flop clocked from a tie, and the restitch's sweep
       destroys every buffer and inverter that drives nothing, which is
       each group's inverters and buffer. A used spare flop that keeps its
       name would also stay exempt from the scan check while it works off
       chain 15.
     - high
     - The scan order, the restitch and its sweep pass over spares by
       their prefix. The final layout's spares are counted against the
       derived mix. A spare is exempt from the scan check only while its
       outputs drive nothing. The ECO links its flop into chain 15.
     - The tree stage's count of removed repeaters, with and without
       spares. ``make check-spares`` on the final layout, in the sign-off
       and in CI. Release 1.4: the scan shift simulation through chain 15
       at its new length (77 flops).
   * - E3
     - Tied spare clocks give about 60 unclocked register pins in
       ``check_setup``, which the flow's constraint check and the
       sign-off's constrained check reject. The supply connection passes
       over dont_touch cells, so spares marked first keep open supply
       pins.
     - medium
     - Spare flops join a clock net of their area before the tree
       (``clk_axi`` at the CSRs, elsewhere a LIFO entry or counter gate)
       and carry no dont_touch. Ties and supplies are connected before
       dont_touch is set. The ECO clears dont_touch before it rewires.
     - The empty ``check_setup`` report at placement, the supply check of
       every stage, ``make check-spares`` (every spare flop on a clock
       net) and ``signoff run --early`` on the placed layout with spares.
   * - E4
     - One ``views/`` folder cannot serve both configurations: the ECO
       changes at least the slow timing report and the netlist's
       checksums, so release 1.3's comparison fails once ``views/`` holds
       the ECO's files.
     - medium
     - Release 1.3's views stay in ``views/``. The ECO's go in a folder of
       their own, with their own ``[[rebuilt]]`` entries and manifest.
     - ``make signoff`` runs both configurations, each comparing its own
       views (``views/`` and ``eco/views``), in the release runs of 1.3
       and 1.4 (record of the ECO).
   * - E5
     - The locked top-level bench and the gating bench write random data
       into ``CTRL`` and expect its upper bits to read 0. With
       ``LLR_NEG`` present, bit 2 is set at random and the LLR signs flip
       against the unpatched model.
     - medium
     - The ECO's testbench patch covers the model, the top-level bench and
       the gating bench, and the ECO configuration names the patched
       copies. A gating case holds ``LLR_NEG`` set across each reset.
     - The ECO configuration's bench, gate-level and mutant checks on
       the patched benches, ``make eco-bench`` (both benches) and ``make
       eco-mutants`` (15 mutants of the changed lines) in CI, and the
       patched workload run with ``LLR_NEG`` set on the ECO's netlist.

The review also checked these and found them sound: the cell budget with
about 30 spare groups (about 38,550 placed against 40,216), the
negation's range (-31 to +31, and 0 stays 0), the ``LLR_NEG`` net as a
one-cycle path from ``clk_axi`` to ``clk_core`` with hundreds of
picoseconds to spare, the clock checks leaving unused spares out of the
skew figure, and ``LLR_NEG`` kept through a core reset.

Release 2.0 change review, first plan
-------------------------------------

The first plan for release 2.0 was a faster grade of the block: the same
RTL, ports, pins and outline closed at 1.0 GHz at SS, beside the 850 MHz
grade. It was reviewed the same way, against the requirements, the whole
plan, the limits proposed for the grade and the released records. Three
blockers and two serious faults were found. S1 shows that the grade has no
use at the PHY's line rate, so the plan was withdrawn and replaced by
release 2.0 (``LLR_NEG`` in the RTL) and release 2.1 (the north-south
derivative). The other faults bear on any new layout from the same flow,
and each row names the release that takes its fix. Release 2.1 has not
landed yet, so its parts are not covered by any run so far.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The traceback holds 44 slots. At 1.0 GHz each port has 500 M slots
       a second for a 400 MBd line, so one slot in five is empty and 44
       slots hold about 35 symbols, against the required depth of 40.
       Longer blocks cannot make up for it, since the latency of six blocks
       and 12 cycles is capped at 288 cycles (at most 46 slots, 36.8
       symbols). The ``idle`` run empties one slot in 17, so no test would
       have shown it.
     - blocker
     - No faster grade without a faster line, and the plan was withdrawn.
       The same relation bounds the core clock at 880 MHz for a 400 MBd
       line, which the specification (Clock range) derives and the
       integration notes state.
     - The derivation in the specification, Clock range. ``idle``: every
       44-slot window holds at least 41 symbols with one slot in 17 empty,
       as at 850 MHz. No grade above 850 MHz is built, so no run covers
       one.
   * - S2
     - ``rtl/`` was still release 1.3, and only the ECO's patch added
       ``CTRL.LLR_NEG``, so a new layout from ``rtl/`` would have lost the
       bit. At 1.0 GHz the ``sb_llr`` output paths fall to about +223 ps
       and the ECO's sign path to about -2 ps, so no ECO could add it
       afterwards.
     - blocker
     - Release 2.0: the change goes into the RTL before any new base layer
       set. ``rtl/`` and ``tb/`` take release 1.4's RTL and testbench
       patches as they stood.
     - ``+test=llr_neg`` and ``+test=llr_neg_resets`` of the top-level
       bench and ``+test=sign_resets`` of the gating bench, on the RTL and
       the routed netlist. ``make sign-mutants`` in CI (release 1.4's 15
       mutants on ``rtl/``, all caught). ``make equiv`` (the placed
       netlist, in CI) and ``make equiv-final`` against the RTL.
   * - S3
     - The floorplan sized the core from the scan netlist at 46% on every
       run, and the floorplan check allowed 46% plus or minus 0.5%. A
       netlist 128 um2 larger rounds to a die of 173.66 x 110.16 um
       (19,131 um2) against the goal of 18,400 um2, and every pin moves.
     - blocker
     - Release 2.0: the core and die are the PHY's slot, release 1.3's
       core of 3,072 sites by 384 rows (165.888 x 103.68 um) in a die of
       170.208 x 108.00 um, fixed in the flow's settings. The floorplan
       reports the utilization that the netlist gives in that core, and
       the floorplan check holds it to 46% plus or minus 0.5%.
     - The floorplan check in CI and in ``make signoff`` (46.02% on the
       first 2.0 netlist, 46.02% on the release layout, run ``release-2.0``). ``make check-pins``: the LEF's outline and
       every pin shape equal to release 1.3's. The sign-off's die-area
       goal.
   * - S4
     - The SRAM columns start where the west and ACS bands end, and the
       AXI pins sit over the SRAM band. A wider ACS band therefore moves
       all eight SRAMs and about 100 pins with it, by 7 um in the case
       worked.
     - serious
     - Release 2.1: the SRAM places and pin places are set by the
       outline's own settings, and the bands move within them. Release
       2.0 moves no band.
     - Release 2.0: ``make check-pins`` and the floorplan check's SRAM
       places. Release 2.1, which is not released yet: the floorplan check
       reads the SRAM rows and pin edges from each outline's settings, in
       CI on both outlines, and failed on each layout against the other
       outline's settings (SRAM rows, pin edges, core).
   * - S5
     - The top's grid is drawn to the block's share of the 2% (0.84% on
       VDD and 0.89% on VSS by the integration notes). A layout that draws
       more current, or has another grid, changes that share and breaks
       the top's grid without failing the block's 2%.
     - serious
     - Release 2.0 is held to release 1.3's share, 0.90% or less on each
       rail (N5). Release 2.1: the derivative's integration notes give its
       own share.
     - Release 2.0: the sign-off's static drop on each rail read against
       0.90% (0.823% on VDD and 0.893% on VSS, run ``release-2.0``), and the top's remainder in the integration
       notes, Chip grid and static IR drop. The derivative's release layout
       reads 0.766% on VDD and 0.806% on VSS (run ``release-2.1``), and
       the integration notes, North-south derivative, give the top's
       remainder over it.

Releases 2.0 and 2.1 change review
----------------------------------

Release 2.0 takes ``CTRL.LLR_NEG`` into the RTL and lays the block out
again in release 1.3's slot. Release 2.1 builds a north-south derivative
from it for a second PHY floorplan. Both plans were reviewed together
before any change, against the requirements, the whole plan, the locked
limits and the testbench to be locked, and the released specification,
integration notes, flow scripts, checks and records. Two blockers and
three serious faults were found, and the plan was fixed for each. N1 and
N3 belong to release 2.1, which run ``release-2.1`` signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The derivative's outline, derived from the netlist, misses the die
       goal. The floorplan made the core height a whole number of
       eight-row groups (2.16 um) and the width the height times the
       aspect. Turned to 0.625 at release 1.3's 7,949 um2 and 46%, that
       gives 77 groups (166.32 um) by 1,925 sites (103.95 um) and a die of
       108.27 x 170.64 um, 18,475 um2 against the goal of 18,400 um2. One
       group fewer gives 47.2%, outside the floorplan check.
     - blocker
     - Release 2.1: the derivative's die is the slot, release 2.0's core
       with its sides swapped and rounded down to rows and sites (for
       example 103.68 x 165.78 um, a die of 18,370.8 um2, 46.2%), given in
       the outline's settings.
     - Release 2.1: ``ns/outline.tcl`` gives 1,920 sites by 614 rows in
       a die of 108.00 x 170.10 um (18,370.8 um2); release 2.0's netlist
       fills it to 46.05% (specification, Floorplan of the north-south
       derivative). The floorplan check holds the core to those sites and
       rows in CI (``make ns-ci``), and the derivative's sign-off reads
       18,371 um2 against its die-area goal of 18,400 um2 (run
       ``release-2.1``). Release 2.0 takes its core from its own settings
       (S3).
   * - N2
     - The power recovery in the tree stage walked back from each
       ``sb_llr`` port through one-input cells to a flop and stopped the
       stage on any other cell. With the sign select, ten of the twelve
       ports are driven by two-input gates. CI stops at placement, so it
       would have stayed green. ``make output-paths`` timed only the paths
       from the output flops, while in release 1.4 nine of the twelve
       worst paths started at the ``LLR_NEG`` flop, and the plan had
       dropped the +300 ps that the five output spare groups rely on.
     - blocker
     - The ``LLR_NEG`` flop and the sign select, that is the whole fan-in
       cone of each ``sb_llr`` port, are placed in the output register's
       region at the east edge. The power recovery pass is removed: in
       release 1.3's tree stage it resized no cell, and it priced power
       without the workload's activity. Nothing on the cones is sized down
       for power. The 12 paths are to keep +300 ps at SS from any start
       point. Three attempts missed that reserve (the record of release
       2.0, Output reserve), so it stands open in ``signoff/pending``
       under ``output-paths``.
     - The tree stage on the 2.0 netlist in ``make signoff``. ``make
       output-paths`` from any start point, which fails below +300 ps
       (+201.8 ps into ``sb_llr[5]`` from the ``LLR_NEG`` flop, run ``release-2.0``) and is counted as listed. The two
       sign select classes of ``make path-classes``. On the derivative
       the ECO stage's power recovery holds the cones out, and ``make
       output-paths OUTLINE=ns`` reads +182.8 ps (run ``release-2.1``),
       listed as ``ns-output-paths``.
   * - N3
     - No check in CI follows the derivative's outline. The floorplan and
       scan check holds the aspect (wider than tall), the pin edges and the
       SRAM rows as constants, and the spare check holds the 23 groups of
       the east-west grid, so each fails on the north-south layout. The
       plan's CI ran neither check nor the placed netlist's equivalence
       proof on it.
     - serious
     - Release 2.1: both checks read their targets from the outline's
       settings, and CI runs them and the equivalence proof on the placed
       designs of both outlines.
     - ``make ns-ci`` in CI, beside the east-west part: the derivative's
       placement, the equivalence proof of its placed netlist, the
       floorplan and scan check, the spare check, the feed-point check and
       the early sign-off. The floorplan check, the spare check, the
       feed-point check and the pin check each failed on each outline's
       layout against the other's targets. In run ``release-2.1`` the
       floorplan and scan check and the spare check pass on the
       derivative's final layout.
   * - N4
     - The patched RTL synthesized to 35,239 cells against release 1.3's
       34,606, 633 more for a sign select of about 40 gates. At release
       1.3's 0.56 uW a placed cell that is about +0.36 mW against a margin
       of 0.13 mW under 21.70 mW. About 71 um2 more takes the fixed core
       from 46.22% to about 46.6%, outside the floorplan check. The
       floorplan's own report now puts release 1.3's netlist at 46.04%,
       against the review's 46.22%, so 71 um2 more gives about 46.45%,
       just inside the window. Layouts of
       the same flow gave 21.1 to 26.1 ps of skew against the bound of
       25 ps.
     - serious
     - The 2.0 synthesis is compared with release 1.3's module by
       module, and growth outside the sign select is removed before
       layout. Synthesis keeps the best of eight draws by its layout
       estimate: release 1.3's RTL still gives its released netlist of
       34,606 cells, and the 2.0 RTL gives 34,632 cells with 4.9 um2 less
       cell area than release 1.3's. A single draw had given 35,239, 395
       more in the ACS array alone. The tree stage sizes leaves and
       repairs skew to 20 ps by its estimate, since routed skew came 4 to
       5 ps above it. Power, skew and utilization were measured on the
       first routed 2.0 layout before anything else changed.
     - The module comparison (``make synth-units``) in the record of
       release 2.0, Size held. The first routed 2.0 layout (``r20-first``):
       46.02%, 33.0 ps of skew and 21.926 mW. The release layout: ``make
       check-clocks`` (24.2 ps against 25 ps, run ``release-2.0``), the power report's workload figure at TT
       (21.932 mW against 21.70 mW, run ``release-2.0``), which misses the target and
       stands in ``signoff/pending`` under ``power-report``, and the
       floorplan check (S3). The derivative's release layout takes
       21.953 mW with power recovery in its ECO stage (record of release
       2.1, Power), listed as ``ns-power-report``.
   * - N5
     - The integration notes give the top the rest of the 2% above the
       block's 0.84% on VDD and 0.89% on VSS, and the plan held release
       2.0 only to the locked 2%, on a layout that draws more current. A
       block at 0.95% on VSS signs off and breaks the top's grid.
     - serious
     - Releases 2.0 and 2.1 hold the static drop to 0.90% or less on each
       rail, and the integration notes give the top's remainder from
       release 2.0's figures.
     - The sign-off's static drop on each rail read against 0.90% (S5),
       and the integration notes, Chip grid and static IR drop. The
       derivative's first layout reads 0.767% on VDD and 0.801% on VSS
       (run ``ns-signoff``), and the release layout 0.766% on VDD and
       0.806% on VSS (run ``release-2.1``).

The review also led to these changes. The ECO's configuration, views,
script and make and CI targets left the main branch with the roll-in,
since its patches no longer apply to the rolled-in files. Release 1.4 is
rebuilt from its own commit, bfe6c40, but a sign-off of release 1.3's or
1.4's commit now compares its testbench with the renewed lock and fails
there. For release 2.1, the derivative's configuration has a name of its
own (``tcd-ns``) and its own feed points, and one row of eight SRAMs does
not fit its width (about 107 um against 103.68 um), so the SRAMs stand as
two rows or two mirrored side columns of four.
