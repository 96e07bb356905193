Power of release 1.1 against release 1.0
========================================

Release 1.1 stops the clocks of empty slots, of an idle port and of an
SRAM port that is not accessed. We measured both releases with the same
four activities, power at TT for all four and at SS and FF for the
workload and both ports idle, and counted the rising clock edges at every
SRAM clock pin and at the output of every clock gate.

On the first 1.1 layout the gating works in the standard cells. With both
ports idle their dynamic power at TT falls from 12.24 to 1.51 mW, and
every gate passes no edge in the window. The SRAMs still see every edge,
because the clock tree script of that commit connects their clock pins to
the SRAM tap buffers and leaves the new SRAM gates driving nothing. Under
the workload the standard cells take 22.28 mW, 0.58 mW above release 1.0.
Three of the seven targets are met.

What ran
--------

=======  ========  ============================  ===============  ===============  ===============  ===============
release  commit    layout                        netlist          DEF              slow SPEF        fast SPEF
=======  ========  ============================  ===============  ===============  ===============  ===============
1.0      4ccb55b   ``make gds views``, clean     ``adf4985e...``  ``c2cfa01b...``  ``94d3de52...``  ``62f1e1da...``
1.1      0d3fc37   ``make gds views``            ``0e981397...``  ``58f27b7b...``  ``f054e5ef...``  ``b0ad908d...``
=======  ========  ============================  ===============  ===============  ===============  ===============

The release 1.0 build gave the signed-off release's netlist, DEF and
extractions to the byte. The 1.1 layout is the RTL and flow of 0d3fc37
(worst setup slack +52.9 ps and hold +8.1 ps at the final stage). No
sign-off ran on it. Its four files were copied aside before the run, so
that a rebuild could not change them under it.

On each we ran ``make -j4 power-report THREADS=2`` with the scripts of
commit 7c2b125 and ``LAYOUT_BUILD`` at the layout. Both passed, in 31
minutes for release 1.0 and 24 for 1.1.

Activities
~~~~~~~~~~

The routed netlist runs at zero delay, and every net and cell pin is
dumped from core cycle 2000 to 6000. The window module reads the ``CTRL``
writes at the AXI pins and fails the run unless each port meant to be off
was turned off at least 400 cycles before the window (the specification
gives 270 to 362 cycles from the clear to the last edge of the port's
gated groups).

=============  ==============================================================  ========================  =========================
activity       run                                                             ports in the window       symbols in the window
=============  ==============================================================  ========================  =========================
workload       ``tcd_tb +test=workload +seed=1``                               both on                   4000 in and out
idle_held      ``tcd_ports_off_tb +ports_off=ab +idle_data=held``              both off from cycle 1388  none
idle_toggling  ``tcd_ports_off_tb +ports_off=ab +idle_data=toggling``          both off from cycle 1388  none, ``sym_data`` random
one_idle       ``tcd_ports_off_tb +ports_off=b``                               port B off from 1068      2000 in and out on port A
=============  ==============================================================  ========================  =========================

``tcd_ports_off_tb`` compares every output with the reference model in
every cycle after reset, checks that each symbol leaves on its own port
276 cycles after its slot, and that none leaves while its port is off. It
sends 1000 cycles of symbols to both ports first and 400 after turning
them on again. In one_idle port A then gets a symbol in each of its slots
until cycle 7600. All eight runs passed.

The idle_held stimulus is the one of release 1.0's idle run, cycle for
cycle. On release 1.0 its trimmed dump kept the same 26,389,061 changes,
and the workload and idle_held figures at SS, TT and FF equal those of the
record "Power per corner and longest nets" to the last digit. So the build
and the activity reproduce.

Clock edges
-----------

``scripts/clock_edges.py`` takes the nets of every ``fakeregfile_128x64``
clock pin and every ``ICGx1_ASAP7_75t_*`` output from the netlist and
counts their rising edges in the trimmed dump. It also counts the SRAM
edges in which the pin's enable (``ren_in`` or ``wen_in``) was low. The
window holds 3999 edges of ``clk_core``, so the eight SRAMs' 16 pins can
take at most 63,984. Each report ends with the full table.

==============  ============  ================  ============  ================  =================
activity        1.0 SRAM      1.0 without an    1.1 SRAM      1.1 without an    1.1 SRAM gates'
                pins          access            pins          access            outputs
==============  ============  ================  ============  ================  =================
workload        63,984        15,996            63,984        15,996            47,988
idle_held       63,984        15,996            63,984        63,984            0
idle_toggling   63,984        15,996            63,984        63,984            0
one_idle        63,984        15,996            63,984        39,988            23,996
==============  ============  ================  ============  ================  =================

Release 1.0 reads all eight SRAMs in every cycle and writes each in its
port's slots, idle or not. In 1.1 the SRAM gates pass exactly the access
cycles (3999 reads and 2000 or 1999 writes per SRAM under the workload),
but the macros do not hang on them.

Edges at the 1.1 gates, by group (a row covers port A and port B where it
names *X*):

=================================================  =========  ==========  ==================  =========
group                                              workload   idle_held,  one_idle,           one_idle,
                                                              toggling    port A              port B
=================================================  =========  ==========  ==================  =========
``u_input.u_data_clock``                           3999       0           2000                --
front end, branch metrics, ``u_select_clock``      3999 each  0           1999 or 2000 each   --
``u_acs_array.u_loop_clock``                       3999       0           3999                --
``u_port_X.u_port_clock``, ``u_tracer_clock``      3999 each  0           3999 each           0
``u_port_X.u_schedule.u_symbol_clock``             1999/2000  0           1999                0
``u_port_X.u_schedule.u_decision_clock``           1999/2000  0           1999                0
``u_port_X.u_lifo.g_entry[*]`` (44 gates)          45 to 46   0           45 to 46            0
``u_sram_*_X.u_read_clock``                        3999       0           3999                0
``u_sram_*_X.u_write_clock``                       1999/2000  0           2000                0
=================================================  =========  ==========  ==================  =========

In release 1.0 the LIFO entries take 45 or 46 edges each and the column
register 1999 or 2000 per port in every activity, and the tracers 3999 under load
and 45 on an idle port.

Power
-----

Figures in mW at TT from ``reports/power_typ_*.txt``. Dynamic is internal
plus switching power of the standard cells, split as ``report_power``
groups them (registers, clock cells and trees, other logic). The SRAM
figures are estimates (typical view only).

=============  =======  ========  =========  =======  =========  ======  ======  =======  ======  ======
activity       release  internal  switching  dynamic  registers  clocks  other   leakage  SRAMs   block
=============  =======  ========  =========  =======  =========  ======  ======  =======  ======  ======
workload       1.0      11.382    10.318     21.700   9.235      2.378   10.087  0.0390   37.72   59.46
workload       1.1      11.731    10.547     22.278   9.265      2.863   10.150  0.0434   37.72   60.04
idle_held      1.0      7.022     5.218      12.240   5.950      1.974   4.316   0.0460   37.72   50.01
idle_held      1.1      0.806     0.701      1.507    0.444      0.866   0.196   0.0595   37.63   39.20
idle_toggling  1.0      9.155     7.913      17.068   7.557      1.974   7.537   0.0419   37.72   54.83
idle_toggling  1.1      0.870     0.717      1.588    0.453      0.866   0.268   0.0595   37.63   39.28
one_idle       1.0      10.134    9.113      19.248   8.243      2.184   8.821   0.0398   37.72   57.01
one_idle       1.1      8.719     8.055      16.773   6.823      2.204   7.746   0.0457   37.67   54.49
=============  =======  ========  =========  =======  =========  ======  ======  =======  ======  ======

At SS and FF:

======  =========  ===========  ===========  ===========  ===========  =========  =========
corner  activity   dynamic 1.0  dynamic 1.1  leakage 1.0  leakage 1.1  block 1.0  block 1.1
======  =========  ===========  ===========  ===========  ===========  =========  =========
SS      workload   17.527       18.039       0.3358       0.3637       55.58      56.12
SS      idle_held  9.959        1.212        0.3826       0.4879       48.06      39.33
FF      workload   28.454       29.193       0.0231       0.0259       66.20      66.94
FF      idle_held  16.025       1.953        0.0276       0.0356       53.77      39.62
======  =========  ===========  ===========  ===========  ===========  =========  =========

- **Idle.** With both ports idle only the ungated trees, the CSRs, the
  counters and the schedules switch. A toggling ``sym_data`` costs 4.83 mW
  in release 1.0, because the input register samples it in every cycle,
  and 0.08 mW in 1.1, where that register follows the block enable.
- **One port idle.** Port A at full load with port B idle takes 16.77 mW
  against 19.25 mW in release 1.0.
- **Workload.** Under full load nearly every gate passes every edge, so
  gating saves nothing, and the clock group grows by 0.49 mW (121 gates
  against 92, and 436 more cells). Registers and other logic are within
  0.07 mW of release 1.0.
- **Leakage** rises with the SLVT cells, 1,928 (4.7%) against 1,526
  (3.8%), and idle leakage rises again with the states that the gated
  registers hold.
- **Annotation.** As in release 1.0, 984 pins have no activity (the SRAM
  read data and the register inputs behind it). 731 pins take theirs
  from the clock definitions (3,839 in release 1.0). We listed them on the
  idle_held runs: all lie on the ungated ``clk_core`` and ``clk_axi``
  trees (tree buffers, 410 register clock pins, the gates' clock inputs
  and the 16 SRAM pins on their taps), which switch at the clock rate in
  the simulation too. Every pin behind a gate took its activity from the
  dump.

Targets
-------

=================================================================  ===========================================================  ====
target of release 1.1                                              figure on the 1.1 layout of 0d3fc37                           met
=================================================================  ===========================================================  ====
both idle, ``sym_data`` held: dynamic at most 20% of the workload  1.507 of 22.278 mW (6.8%)                                     yes
both idle, ``sym_data`` toggling: the same                         1.588 mW (7.1%)                                               yes
both idle: no SRAM clock edge                                      63,984 at the SRAM pins (0 at the SRAM gates)                 no
one port idle: no edge at its gated groups after they close        0 at port B's 48 gates                                        yes
one port idle: no edge at its SRAMs                                31,992 at port B's SRAM pins (0 at their gates)               no
workload: dynamic not above release 1.0's 21.70 mW                 22.278 mW                                                     no
workload: SRAM edges only in access cycles                         15,996 ``wclk`` edges without a write (0 at the gates)        no
=================================================================  ===========================================================  ====

Cause of the SRAM misses
~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree script of 0d3fc37 (``flow/clock_tree.tcl``, SRAM clock
pins) disconnects ``rclk`` and ``wclk`` of every SRAM from whatever drives
them and ties both to a new net from a tap buffer on the ``clk_core``
tree, as release 1.0 needed. In 1.1 that cuts the gates of
``tcd_sram_2p`` off the macro::

    ICGx1_ASAP7_75t_R \u_sram_dec_a.u_read_clock.u_cell  (.ENA(net2419),
        .GCLK(\u_sram_dec_a._002_ ),
    ...
        .wclk(\u_sram_dec_a.u_macro.clock ),
        .rclk(\u_sram_dec_a.u_macro.clock ));
     BUFx12f_ASAP7_75t_L \u_sram_dec_a.u_macro.clock_buffer  (.A(clknet_leaf_1_clk_core),

The function does not change, since the macro reads and writes only with
``ren_in`` and ``wen_in``, so no bench can see it. The fix belongs in the
clock tree script, which must keep each gate between the tap buffer and
its pin. At the view's 2.70 pJ per clock cycle of a pin, the gates' own
edges would put the SRAMs at about 28.5 mW under the workload, 14.8 mW
with port B idle and 1.03 mW (their leakage) with both ports idle, at TT.
These three are derived from the counts above, not from a power session.
How much of the workload's 0.58 mW excess remains once the gates drive
the macros is not known until that layout is measured.

Checks that failed when planted
-------------------------------

- ``scripts/clock_edges.py`` on the release 1.0 idle dump stopped with
  ``idle.vcd has no variable in scope tcd_tb/dut`` for a wrong scope,
  ``no fakeregfile_64x32 in .../tcd.v`` and ``no ICGx2_ASAP7* clock gate
  in .../tcd.v`` for a wrong macro or gate name, ``net
  \u_port_a.u_lifo._0009_ is missing from missing_net.vcd`` for a dump
  without that gate's output, and ``109 clock nets have no value in the
  dump`` for a dump cut after its header.
- The idle_held run with ``+activity_settle=700`` failed with ``port A was
  turned off at cycle 1388, only 612 cycles before the window (at least
  700)``, and the one_idle run with ``+activity_idle=ab`` with ``port A is
  on at the window's start, expected off``.
- ``tcd_ports_off_tb +ports_off=b`` on a copy of the RTL with bit 0 of
  ``sb_bits`` inverted at the output register failed with ``sb_bits
  differs, dut 00000d4f model 00000d4e`` and 4,667 differences.

Not run
-------

- A 1.1 layout whose SRAM gates drive the macros, and the sign-off of any
  1.1 layout.
- SS and FF for idle_toggling and one_idle.
- The power run does not time the closing of the gates. It shows only
  that they pass no edge from 612 (both ports) or 932 (port B) cycles
  after the ``CTRL`` write, and that the gate outputs of the SRAMs pass
  as many edges as there are accesses. The edges without an access are
  counted at the SRAM pins alone.
- The SRAM at SS and FF, a typical extraction, FF at a high temperature
  and glitch power, for the reasons given in the record "Power per corner
  and longest nets".
