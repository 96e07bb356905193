Power per corner and longest nets
=================================

The PHY's power budgets need the block's power at each corner, under the
sustained workload and in the Energy-Efficient Ethernet idle state, and its
Vt mix needs the SLVT cells' share of leakage. The sign-off measures power
at the typical corner only. The kit has no antenna rules, so the sign-off
checks no antennas, and we list the longest wire on each signal layer
instead. Nothing in the design changed for this.

What ran
--------

The layout is the one of ``make signoff THREADS=8`` started on commit
2762f9b (``SIGNOFF PASS tcd: 28 passed``), with the final DEF
``c2cfa01b...``, the routed netlist ``adf4985e...`` and the SS and FF
extractions of ``make views``. On it we ran ``make -j2 power-report
THREADS=2`` with the scripts of commit 610abcc and ``make antenna-lengths``
with those of commit d3997ad, both with ``LAYOUT_BUILD`` pointing at that
build. Both targets passed. The workload simulation and the trimming of its
dump took 16 minutes, the idle ones 7 minutes, and each of the six power
sessions about 6 minutes.

Activity
~~~~~~~~

The routed netlist runs in the simulator at zero delay with the kit's cell
models, as the scan and reset simulations run it. A window module
(``tb/tcd_activity_window.sv``), bound into ``tcd``, dumps every net and
cell pin of the design from core cycle 2000 to 6000 (4.704 us) and counts
the symbols at the pins in that window.

- **Workload.** The bench's sustained run (``tcd_tb +test=workload
  +seed=1``). It passed as in the sign-off (425.17 M/s on both ports,
  latency 276 cycles), with 4000 symbols in and 4000 out in the window.
- **Idle.** ``tb/tcd_ports_off_tb.sv`` sends 1000 cycles of random symbols,
  drains them, writes 0 to ``CTRL`` and keeps the clocks running with
  ``sym_valid`` low and ``sym_data`` held at 0 from cycle 1600 to 7600. It
  then turns both ports on again and checks that every symbol sent comes
  out. The window saw no symbol in or out.

``scripts/trim_vcd.py`` cuts each dump at its ``$dumpoff`` and drops the
cell models' inner wires, which share no identifier with a pin (218,241 of
552,812 variables kept, 83% to 87% of the changes dropped). On the idle dump at TT
the trimmed and the full dump gave the same ``report_power`` to four
digits. ``read_vcd -scope tcd_tb/dut`` (or ``tcd_ports_off_tb/dut``) then
annotated every pin::

    Annotated 176960 pin activities.
    vcd         176960
    unannotated     0

The activity that the power calculation used came from the dump on
171,913 of the 176,736 cell pins and from the clock definitions, at the
simulated rate, on 3,839 clock pins. 984 pins had none: the 512 read-data
outputs of the SRAMs and the 472 register inputs they drive. The timer
applies a dumped activity while it propagates along timing arcs, and the
SRAM view reaches ``rdata_out`` only through its clock-to-output arcs,
which propagation does not follow. ``set_disable_timing`` on those arcs
did not change it. So 42,728 of the 43,240 nets with cell pins (98.8%)
have every pin annotated. The read data is constant in the idle run. In
the workload it toggles 0.39 times a cycle, and from the SPEF capacitance
of the 472 routed read-data nets (2.53 pF) and 0.58 fF per register input,
the missing switching power is about 0.27 mW at TT, 1.2% of the standard
cells' figure below. The register inputs' internal energy is under 0.1 fJ
a transition and negligible.

Corners
~~~~~~~

=======  =================  ======================  ==================
corner   standard cells     SRAM                    parasitics
=======  =================  ======================  ==================
SS       SS, 0.63 V, 100 C  typical view (0.70 V,   ``tcd_slow.spef``
                            25 C)
TT       TT, 0.70 V, 25 C   typical view            ``tcd_slow.spef``
FF       FF, 0.77 V, 0 C    typical view            ``tcd_fast.spef``
=======  =================  ======================  ==================

There is no typical extraction. The extraction rules of the kit have a
single corner, so the SS and FF extractions differ only in rounding (618
lines of the two files differ), and TT reads the SS one.

Power
-----

Figures in mW from ``reports/power_{slow,typ,fast}_{workload,idle}.txt``.
Dynamic is internal plus switching power. The SLVT share is of the
standard cells' leakage.

======  ========  ========  =========  =======  =======  ==========  =====  ======
corner  activity  internal  switching  dynamic  leakage  SLVT share  SRAMs  block
======  ========  ========  =========  =======  =======  ==========  =====  ======
SS      workload  9.547     7.980      17.527   0.3358   24.0%       37.72  55.58
SS      idle      5.918     4.040      9.959    0.3826   28.6%       37.72  48.06
TT      workload  11.382    10.318     21.700   0.0390   34.1%       37.72  59.46
TT      idle      7.022     5.218      12.240   0.0460   39.7%       37.72  50.01
FF      workload  15.081    13.373     28.454   0.0231   37.0%       37.72  66.20
FF      idle      9.271     6.754      16.025   0.0276   42.7%       37.72  53.77
======  ========  ========  =========  =======  =======  ==========  =====  ======

Of the 40,216 standard cells, 11,315 are LVT (28.1%), 27,375 RVT (68.1%)
and 1,526 SLVT (3.8%). The SLVT cells carry a quarter to two fifths of the
standard cells' leakage, and the LVT cells half to two thirds.

- **SRAMs.** The SRAM figures are estimates. The macro has one Liberty
  view, at 0.70 V and 25 C, which every corner reads, so they do not
  follow the corner. The view charges 1.345 pJ on each edge of both clock
  pins whatever the macro does (4.59 mW a macro at 850 MHz) and 0.129 mW
  of leakage, 37.72 mW for the eight in both activities. The requirement
  assumes 2 mW a SRAM. With that instead, the block takes 33.86, 37.74 and
  44.48 mW under the workload and 26.34, 28.29 and 32.05 mW idle at SS, TT
  and FF.
- **Idle.** Turning both ports off saves 44% of the standard cells'
  dynamic power at TT (21.70 to 12.24 mW). Of what remains, the 7,253
  registers take 5.97 mW, most of it at their clock pins, the clock trees
  1.98 mW and the other logic 4.34 mW, because the clocks keep running.
  The input register samples ``sym_data`` in every cycle whatever
  ``sym_valid`` says, so a source that lets the bus toggle while idle
  costs more than this.
- **Leakage** is highest at SS, which is the only hot corner of the kit.

Longest nets
------------

``make antenna-lengths`` on the same final DEF
(``reports/longest_nets.txt``). A net's length on a layer is the length
of its routed wires there. Summed over the nets, each layer's length is
the one that the sign-off reports (296,210 um in all).

=====  ======  ===========  ========  ===========================
layer  nets    on layer um  total um  longest net on the layer
=====  ======  ===========  ========  ===========================
M1     0       --           --        no wire
M2     41,109  58.00        73.48     ``_04372_``
M3     40,176  45.32        61.65     ``_02753_``
M4     13,525  54.68        91.72     ``_04612_``
M5     5,828   68.83        115.36    ``net1725``
M6     3,153   102.25       205.62    ``clknet_1_0__f_clk_core``
M7     1,282   89.22        141.19    ``clknet_leaf_0_clk_core``
=====  ======  ===========  ========  ===========================

The router keeps signals on M2 to M7, so M1 carries vias only. Of the
43,277 nets, 299 carry no wire, since they have one pin only (unused adder
outputs, unread inputs and unused SRAM read-data bits). The longest runs
on one layer belong to the ``clk_core`` tree, on M6 and M7. No rule
judges these lengths.

Checks that failed when planted
-------------------------------

- ``make antenna-lengths LENGTHS_DEF=build/flow/place/tcd.def`` stopped
  with ``build/flow/place/tcd.def: no net has routed wires`` and left no
  report.
- A power session given a missing activity file stopped with ``FAIL  no
  activity file``, before it read the layout.
- The TT idle session with the scope ``tcd_wrong_tb/dut`` annotated no pin
  (``FAIL  only 2.17% of the cell pins have simulated activity``), so the
  target failed and wrote no report. On the timer's default activity that
  session would have read 103.7 mW instead of 50.0 mW.
- The idle run with ``activity_symbols_idle=all`` and a window of 200
  cycles failed with ``activity window: 0 of 200 cycles carried a symbol,
  expected all``.
- ``scripts/trim_vcd.py`` on a dump without ``$dumpoff`` stopped with ``no
  $dumpoff, so the window did not close``.

Not run
-------

- FF at high temperature, the usual corner for a leakage budget: the
  kit's FF Liberty is at 0 C only.
- The SRAM at SS and FF: its library has the typical view only.
- A typical extraction, for the reason above.
- Glitch power: the zero-delay simulation has no glitches.
- An idle run with a toggling ``sym_data`` bus.
