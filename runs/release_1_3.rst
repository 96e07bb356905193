Release 1.3: spare cells and a balanced clock tree
==================================================

Release 1.2 signed off, but its ``clk_core`` register skew at SS had risen
from 21.9 to 44.9 ps, and it had no spare cells for a later change of
function. Release 1.3 adds 23 spare groups and sizes the leaf buffers
within the tree's balance. No RTL, port or testbench file changed. This
record covers the runs that decided the release. The power record of
release 1.3 has the power of each run.

Why release 1.2's skew rose
---------------------------

The clock-tree report now lists every leaf buffer by cell, with its input
arrival, its own delay and its registers' mean against the register mean.
On release 1.2's layout (``release-1.2``) 19 leaves stood more than 10 ps
from the mean at SS, and the 15 BUFx4f leaves averaged +21.2 ps. All of
the late ones hang below the front-end and branch-metric gates. Along one
of their paths, before the leaf sizing (``r12-recovery``) and after it
(``release-1.2``)::

    pin                                         r12-recovery        release-1.2
    clkbuf_leaf_5_clk_core/Y                    BUFx12f  148.3 ps   BUFx4f   157.0 ps
    u_front_end.u_metric_clock.u_cell/GCLK      ICGx1    181.3 ps   ICGx1    194.0 ps
    clkbuf_leaf_0_u_front_end__0101_/Y          BUFx12f  234.0 ps   BUFx4f   253.7 ps

Two things added up. ``clkbuf_leaf_5_clk_core`` feeds five clock gates and
no buffer, so the sizing took it for a leaf and gave it a BUFx4f: the
gates' clock pins came 8.7 ps later and, with the slower edge, their
outputs 12.7 ps later. Below the gates, the leaves themselves were sized
to BUFx4f, whose delay is 10 ps longer than a BUFx12f's at these loads.
The sizing looked at slew alone, so nothing held the 384 registers of
those gates, which ended 24 to 27 ps behind the mean.

The fix has two parts. Buffers that feed clock gates keep the builder's
cell, and a leaf takes a smaller cell only if its registers' mean stays
within 5 ps of one common arrival and within the range of leaf means that
the builder left. A trial swap changes only the leaf's own delay, since
its wires stay as they were, so the trials read the cell's arc delay and
no longer estimate the whole design's parasitics for each swap. The three
runs below tried three ways to choose the common arrival.
``make check-clocks`` now fails above 25 ps of ``clk_core`` register skew
at SS, and it failed on release 1.2's build (44.9 ps).

Leaf sizing: three attempts
---------------------------

All four runs are clean checkouts built to the views with
``make views THREADS=4``. ``r13-balance`` has no spares, and the others
have spares. Skew, SRAM hold and slacks come from ``make check-clocks``,
``make output-paths`` and the final stage. Power is the workload's
standard-cell dynamic power at TT from ``make power-report``.

==============  ========  ============================================  ========  ======  =======
run             commit    leaf sizing                                   leaves    skew    power
                                                                        smaller   at SS   mW
==============  ========  ============================================  ========  ======  =======
release-1.2     d264bbf   slew alone, gate feeders too                  92        44.9    21.607
r13-balance     a67ef8f   5 ps round the arrival that downsizes most    60        22.2    21.832
r13-spares      9a21167   the same, with spares                         70        24.0    21.767
r13-range       35f6827   anywhere in the builder's range, 2 ps inside  65        26.1    21.754
r13-energy      a0ea5be   5 ps round the arrival that saves the most    70        24.7    21.567
                          energy under load, in the builder's range
==============  ========  ============================================  ========  ======  =======

- ``r13-range`` let every leaf move anywhere in the builder's range. It
  took five fewer leaves down than ``r13-spares`` and the skew rose to
  26.1 ps, over the bound, so it was dropped.
- ``r13-energy`` weighs each cell's energy an edge and counts leaves
  behind the LIFO entry and counter gates at a hundredth, since those
  gates pass few edges. It settled on nearly the same sizes as
  ``r13-spares`` (T = +9.5 against +9.0 ps), which shows that the window
  itself, not the way of choosing in it, limits the saving. It is the
  release's sizing.

Against release 1.2 the clock group takes 0.09 mW more under the workload
(2.554 against 2.467 mW in both ``r13-spares`` and ``r13-energy``). About
20 leaves that the slew would allow smaller keep their BUFx12f, and the
buffers that feed the full-rate gates stay BUFx12f. ``r13-spares`` and
``r13-energy`` have nearly the same leaf sizes and the same clock power,
yet their other logic differs by 0.14 mW and their registers by 0.06 mW
(10.051 and 9.909 mW, 9.162 and 9.103 mW), which is the spread by which
timing repair moves the logic from one layout to the next. The release
layout, ``r13-energy``, meets the workload target by 0.13 mW, a margin
smaller than that spread.

Spare cells
-----------

``flow/spares.tcl`` places 23 groups after global placement and before
repair (specification, Spare cells): 15 on the grid, one more in the SRAM
channel at the north edge, five at the output register and two at the
CSRs, 299 cells. ``make check-spares`` on the placed layout of
``r13-spares``::

    PASS  23 spare groups (23 derived)
    PASS  spare cells by type: 23 TIELOx1, 46 NAND2x1, 46 NOR2x1, 46 INVx1, 23 XOR2x1, 23 XNOR2x1, 23 AO22x1, 23 BUFx2, 46 SDFHx1 (299 derived)
    PASS  every spare flop on a clock net
    PASS  every row position within 20.0 um of a group
    PASS  6 groups within 20.0 um of all 12 output flops (at least 5)
    PASS  2 groups within 20.0 um of the CSRs' centre with flops on clk_axi (at least 2)

It was seen to fail on a copy of the placed DEF without one XOR2 of
``spare_07`` (the group's mix and the total by type both fail). The
largest move in legalization was 6.4 um. Of the 46 spare flops, four are
on ``clk_axi`` at the CSRs, 20 on the four counter gates and 22 on LIFO
entry gates, up to 85.7 um from the centre of those gates' registers. The
tree builder gave the far ones leaves of their own, nine more tree buffers
than ``r13-balance`` (268 against 259).

- **Constraints (E3).** The placement stage's ``check_setup`` report is
  empty, and ``signoff run --early`` on the placed layout of
  ``r13-spares`` passed lock, placement, exceptions, constrained (19 of
  19) and sdc. The equivalence of the placed netlist with the RTL passed
  with the spares in it.
- **Tree stage (E2).** The restitch removed 0 repeaters of the old order
  both without spares (``r13-balance``) and with them (``r13-spares``), and
  kept the 69 spare buffers and inverters.
- **Scan.** The floorplan and scan check and the chain view leave out the
  46 spare flops while their outputs drive nothing. The first
  ``r13-spares`` build stopped at the chain view, which counted them as
  flops on no chain; the view and the scan simulation learnt the same
  rule (174ba18).
- **Output paths (E1).** The 12 ``sb_llr`` paths, flop to port, kept
  +399.3 to +423.1 ps at SS in ``r13-energy`` (``make output-paths``),
  against +409.7 ps and more in release 1.2. Power recovery now holds
  their 36 cells out.

Findings of release 1.2
-----------------------

- The input-pin filter of the restitch is one procedure.
- ``sram_hold_floor`` stays the check's name for the +17.0 ps floor, and
  the ECO stage's 20 ps target is ``sram_hold_target``.
- ``flow/clock_tree.tcl`` sets ``::clock_tree_built`` once.
- The leaf sizing estimates the design's parasitics once before and once
  after its trials.
- The tree stage computed the registers' mean arrival with a command
  that OpenROAD does not have. It is now a procedure of the flow, which
  takes each register's arrival at one corner and leaves out clock gates,
  SRAMs and spares.

What was not done
-----------------

- The skew margin is thin: 24.7 ps against the bound of 25 ps.
- The workload target is met by 0.13 mW, less than the 0.2 mW by which
  the logic moves between two layouts of the same flow settings.
