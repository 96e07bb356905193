Release notes
=============

Release 2.1
-----------

Release 2.1 adds the north-south derivative, a second layout of release
2.0's netlist for the PHY floorplan in which the block stands between the
equalizer and the LDPC decoder. Release 2.0's layout and views are
unchanged, and a top carries whichever layout its floorplan needs.

- The derivative's die is 108.00 x 170.10 um (18,370.8 um2), with
  ``sym_*`` on the north edge, ``sb_*`` on the south edge, ``s_axi_*`` on
  the east edge and the clocks, resets and scan on the west edge, each in
  the order of release 2.0's matching edge. Its views are in
  ``ns/views``, with their own manifest (integration notes, North-south
  derivative).
- Ports, registers, resets, latency, scan chains by count and length, and
  port budgets are release 2.0's. The chains' order and the timing models
  are the derivative's own.
- M9 straps run north-south along the long side, 17 for each rail. The
  static drop is 0.766% on VDD and 0.806% on VSS with the bumps turned a
  quarter, within the block's 0.90% share.
- The ``clk_core`` register skew at SS is 22.8 ps. The ``clk_core``
  registers' mean arrival is 13.9 ps later than ``clk_axi``'s at SS and
  1.7 ps later at FF, where release 2.0's was 0.9 and 8.3 ps earlier, so
  the top takes the derivative's insertion delays from its own timing
  models.
- 286 spare cells in 22 groups, five of them at the output register and
  two at the CSRs.
- Under the workload the standard cells take 21.953 mW at TT, above the
  21.70 mW target, and the ``sb_llr`` outputs keep +182.8 ps at SS, below
  the +300 ps reserve. Both misses are listed.

Release 2.0
-----------

Release 2.0 is a new base layer set with ``CTRL.LLR_NEG`` in the RTL.
Nothing seen at a port changes against release 1.4: the interface, the
cycle of the first negated symbol, the resets and the latency stay, and
the locked testbench is release 1.4's patched bench.

- Every layer is new. The die, the core, the SRAM places and every pin
  are release 1.3's (``make check-pins``), so the LEF's outline and pin
  shapes are unchanged; its blockages follow the new layout.
- The sign select and the ``LLR_NEG`` flop are cells of the design, in
  the output register's region at the east edge. The ``sb_llr`` outputs
  keep +201.8 ps of setup slack at SS or more, against +174.4 ps in
  release 1.4, and below the +300 ps reserve (integration notes, Port
  budgets).
- All 299 spare cells are free again, in release 1.3's 23 groups.
- The ``clk_core`` register skew at SS is 24.2 ps, the means of both
  clocks are later (``clk_axi`` now trails ``clk_core``), and the top must
  take its insertion delays from release 2.0's timing models (integration
  notes, Clock trees).
- Chain 15 holds 77 flops, the ``LLR_NEG`` flop among them; every chain
  has a new order, in ``views/tcd_scan_chains.txt``.
- The static drop is 0.823% on VDD and 0.893% on VSS, within the 0.90%
  share that leaves the top 1.10% of each rail.
- Under the workload the standard cells take 21.932 mW at TT, above
  the 21.70 mW target, and the layout places 38,632 cells, spares
  included.

Release 1.4
-----------

Release 1.4 adds ``CTRL.LLR_NEG``, bit 2 of ``CTRL``, which negates both
LLRs of every symbol shown on ``sb_*`` (interface, LLR sign), so that the
block can feed an LDPC decoder that takes an LLR as log P(1)/P(0). It is a
metal-only change of release 1.3's layout.

- No base layer changes: no cell is added, removed, moved or resized, and
  46 spare cells of release 1.3 are reconnected. M1 to M7 and V1 to V6
  carry the 93 rerouted nets. M8, M9, V7 and V8 are those of release 1.3.
- The ``sb_llr`` outputs are no longer driven straight from flops: the
  sign select lies between the output flops and the ports, and the
  ``LLR_NEG`` flop on ``clk_axi`` drives it (integration notes, Port
  budgets).
- ``LLR_NEG`` resets to 0 on an AXI reset and keeps its value through a
  core reset alone. A write takes effect from the symbol shown in the
  ``clk_core`` cycle that begins at the write's ``clk_axi`` edge.
- Chain 15 holds 77 flops, the ``LLR_NEG`` flop among them, and the chain
  view in ``eco/views`` gives its place. The other chains are unchanged.
- Release 1.4's views are in ``eco/views`` of commit bfe6c40, and
  release 1.3's in ``views/`` of the same commit; its ``make signoff``
  signs off both configurations.

Release 1.3
-----------

Release 1.3 adds spare cells for later changes of function in the metal
layers alone, and balances the clock tree again. Nothing seen at a port
changes, and the release 1.0 testbench passes unchanged.

- 23 groups of spare cells (299 cells) stand on a grid over the
  standard-cell area, five more at the output register and two at the
  CSRs (integration notes, Spare cells). Their outputs are open, their
  inputs are tied, and their flops are clocked but on no scan chain.
- The leaf buffers are sized only as far as the tree's balance allows,
  and the buffers that feed clock gates keep their cells. The ``clk_core``
  register skew at SS falls from 44.9 ps to 24.7 ps, and ``make
  check-clocks`` now fails above 25 ps.
- The ``sb_llr`` output paths keep over +300 ps of setup slack at SS and
  are left alone by power recovery, for the change of release 1.4.
- Under the workload the standard cells take 21.57 mW at TT (release 1.2:
  21.61), and the layout places 38,365 cells, spares included (38,161).
  The record of release 1.3's power has every figure.
- Every view in ``views/`` is new. The LEF is unchanged, and the scan
  chains keep their count, clocks and lengths, in a new order.

Release 1.2
-----------

Release 1.2 recovers the power and the cells that the clock gating of
release 1.1 added under load. Nothing seen at a port changes in any cycle,
no idle gate closes later, and the release 1.0 testbench passes unchanged.

- Each of the four error counters has a clock gate that passes an edge
  only with its event, its clear or a core reset, in place of the
  counter's own load condition (specification, Clock gating). The
  best-state search stays on the ACS loop gate.
- The scan chains are stitched again by clock leaf once the tree is
  built, so a hop needs a hold buffer only between leaves. The chain count,
  clocks and lengths are those of release 1.1, but the order of the flops
  in every chain is new, and the chains are handed off as
  ``views/tcd_scan_chains.txt``.
- The gates that pass every edge or every other one under load are placed
  at the centre of their registers before the tree is built, and each leaf
  buffer is sized to the cheapest cell that meets the clock slew.
- One power recovery pass follows the tree stage's hold repair.
- The ECO stage puts a buffer in front of every SRAM input with under
  20 ps of hold slack at FF (29 inputs), so that the SRAM input hold stays
  above release 1.1's +17.0 ps.
- Under the workload the standard cells take 21.61 mW at TT (release 1.0:
  21.70, release 1.1: 22.19), and the layout places 38,161 cells (40,216
  and 41,225). The record of release 1.2's power has every figure.
- The outline, bands, SRAM places and taps, pins, modes, clocks and limits
  are those of release 1.1. The clock tree figures in the integration
  notes are those of the release 1.2 layout.

Release 1.1
-----------

Release 1.1 adds clock gating for the Energy-Efficient Ethernet idle
state, and changes nothing at the ports: every output slot, register read
and count is the same in every cycle, and the latency stays 276 cycles.
The release 1.0 testbench passes unchanged. The specification's section
Clock gating gives the gated groups, the idle conditions and the cycles
from a ``CTRL`` write to the gates closing (270 to 362) and opening (the
next cycle).

- The datapath from the input register to the ACS decisions loads only
  with a valid slot, an idle port stops its traceback, LIFO, column
  register and SRAMs, the ACS loop stops while both ports are idle, and
  each SRAM clock pin has its own gate, so a macro sees an edge only when
  it is read or written.
- With both ports idle the standard cells take 1.27 mW at TT, against
  12.24 mW in release 1.0, and the SRAMs take no clock edge. Under the
  workload the standard cells take 22.19 mW, 0.49 mW above release 1.0,
  and the SRAMs 28.57 mW against 37.72 (estimates). The record of release
  1.1's power has every figure.
- The outline, bands, SRAM places, pins, modes, clocks and limits are
  those of release 1.0. The output register now sits against the east
  edge, beside the ``sb_*`` pins.
- What the top receives, and how, is unchanged. The clock tree figures in
  the integration notes are those of the release 1.1 layout, since the
  gates change the insertion delays that the top balances against.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``tcd`` to the PHY top. Its RTL is
the frozen RTL of the specification at ``REL_WINDOW`` 24, and its layout
is the one that the sign-off passed. The README names the commit and the
run.

What the top receives
~~~~~~~~~~~~~~~~~~~~~

=============================  ===================================  ==============================
item                           where                                rebuilt by
=============================  ===================================  ==============================
RTL                            ``rtl/``, file list in               (source)
                               ``design.json``
constraints, both modes        ``constraints/func.sdc``,            (source)
                               ``constraints/shift.sdc``
constraints as read on the     ``views/tcd_func.sdc``,              ``make views handoff``
routed block                   ``views/tcd_shift.sdc``
LEF abstract                   ``views/tcd.lef``                    ``make views handoff``
Liberty timing models          ``views/tcd_slow.lib``,              ``make views handoff``
                               ``views/tcd_fast.lib``
timing reports, each mode      ``views/tcd_MODE_CORNER.rpt``        ``make views handoff``
and corner
scan chains in shift order,    ``views/tcd_scan_chains.txt``        ``make views handoff``
from release 1.2
routed netlist with scan       ``build/flow/final/tcd.v``           ``make views``
GDS, SRAMs as empty cells      ``build/flow/final/tcd.gds``         ``make views``
parasitics at SS and FF        ``build/flow/views/tcd_*.spef``      ``make views``
integration notes              :doc:`integration`                   (source)
=============================  ===================================  ==============================

Every item is rebuilt from a clean checkout with the installed tools:
``make views`` runs synthesis and the layout flow to the final layout and
writes the views into ``build/flow``, and ``make handoff`` copies those
that the repository keeps into ``views/`` with their manifest. The
manifest gives the checksums of the netlist, the GDS and the parasitics,
which are not kept, and ``make check-handoff`` compares a rebuild with
them. ``make signoff`` does all of this and then runs the sign-off, which
compares the kept views with the rebuilt ones.

What the top must provide
~~~~~~~~~~~~~~~~~~~~~~~~~

The integration notes give the requirements in full. In short:

- ``clk_core`` and ``clk_axi`` from one source, ``clk_axi`` divided by two
  with aligned rising edges, at most 25 ps apart at the block's pins.
- The chip grid on M8 and M9 as the block draws it, supply bumps on a
  50 um grid for each rail with 16 um pads, and the top's own drop within
  what the block leaves of the shared 2%.
- The SRAMs' layout merged into the empty ``fakeregfile_128x64`` cells of
  the block's GDS.
- Its own antenna check over the block's nets, since the kit has no
  antenna rules.
