Power of release 1.1 against release 1.0
========================================

Release 1.1 stops the clocks of empty slots, of an idle port, of the ACS
loop while both ports are idle, and of an SRAM port that is not accessed.
We measured both releases with the same four activities, power at TT for
all four and at SS and FF for the workload and both ports idle, and
counted the rising clock edges at every SRAM clock pin and at the output
of every clock gate.

With both ports idle the standard cells' dynamic power at TT falls from
12.24 to 1.27 mW, 5.7% of the workload's, and the SRAMs take no clock
edge. With port B idle none of its gates and SRAMs takes an edge. Under the
workload every SRAM edge is an access, but the standard cells take
22.19 mW, 0.49 mW (2.3%) above release 1.0, so that target is missed. Six
of the seven targets are met.

What ran
--------

=======  ========  ==================================  ===============  ===============  ===============  ===============
release  commit    layout                              netlist          DEF              slow SPEF        fast SPEF
=======  ========  ==================================  ===============  ===============  ===============  ===============
1.0      4ccb55b   ``make gds views``, clean checkout  ``adf4985e...``  ``c2cfa01b...``  ``94d3de52...``  ``62f1e1da...``
1.1      e91bd22   ``make views``, clean checkout      ``5e8f7f53...``  ``18585697...``  ``4901c860...``  ``f140d860...``
=======  ========  ==================================  ===============  ===============  ===============  ===============

The release 1.0 build gave the signed-off release's netlist, DEF and
extractions to the byte. The release 1.1 build is the layout of the
release runs (``release-1.1a`` and ``release-1.1``), which rebuilt the same
netlist, GDS and extractions from clean checkouts of be16b51 and 0b290a0,
whose RTL and layout scripts are those of e91bd22.

On each we ran ``make -j4 power-report THREADS=2`` with ``LAYOUT_BUILD``
at the layout (scripts of commit 7c2b125 for release 1.0
and of e91bd22 for 1.1). Both passed, in 31 and about 25 minutes.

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
take at most 63,984. The layout swaps the 16 SRAM gates to
``ICGx5_ASAP7_75t_L``, so the gate table leaves them out, and their edges
are the ones counted at the SRAM pins. Each report ends with the full
table.

==============  ============  ================  ============  ================
activity        1.0 SRAM      1.0 without an    1.1 SRAM      1.1 without an
                pins          access            pins          access
==============  ============  ================  ============  ================
workload        63,984        15,996            47,988        0
idle_held       63,984        15,996            0             0
idle_toggling   63,984        15,996            0             0
one_idle        63,984        15,996            23,996        0
==============  ============  ================  ============  ================

Release 1.0 reads all eight SRAMs in every cycle and writes each in its
port's slots, idle or not. In 1.1 every SRAM edge is an access: 3999 reads
and 2000 or 1999 writes per SRAM under the workload, none with both ports
idle, and port A's alone with port B idle.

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
=================================================  =========  ==========  ==================  =========

In release 1.0 the LIFO entries take 45 or 46 edges each and the column
register 1999 or 2000 per port in every activity, and the tracers 3999
under load and 45 on an idle port.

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
workload       1.1      11.679    10.511     22.190   9.261      2.738   10.191  0.0386   28.57   50.79
idle_held      1.0      7.022     5.218      12.240   5.950      1.974   4.316   0.0460   37.72   50.01
idle_held      1.1      0.760     0.509      1.269    0.444      0.620   0.204   0.0496   1.03    2.35
idle_toggling  1.0      9.155     7.913      17.068   7.557      1.974   7.537   0.0419   37.72   54.83
idle_toggling  1.1      0.820     0.523      1.343    0.454      0.620   0.270   0.0496   1.03    2.42
one_idle       1.0      10.134    9.113      19.248   8.243      2.184   8.821   0.0398   37.72   57.01
one_idle       1.1      8.645     7.976      16.621   6.846      2.013   7.761   0.0405   14.80   31.46
=============  =======  ========  =========  =======  =========  ======  ======  =======  ======  ======

At SS and FF:

======  =========  ===========  ===========  ===========  ===========  =========  =========
corner  activity   dynamic 1.0  dynamic 1.1  leakage 1.0  leakage 1.1  block 1.0  block 1.1
======  =========  ===========  ===========  ===========  ===========  =========  =========
SS      workload   17.527       17.891       0.3358       0.3361       55.58      46.79
SS      idle_held  9.959        1.021        0.3826       0.4295       48.06      2.48
FF      workload   28.454       29.092       0.0231       0.0229       66.20      57.68
FF      idle_held  16.025       1.664        0.0276       0.0292       53.77      2.72
======  =========  ===========  ===========  ===========  ===========  =========  =========

- **Idle.** With both ports idle only the ungated trees, the CSRs, the
  counters, the schedules and the enable pipeline switch. A toggling
  ``sym_data`` costs 4.83 mW in release 1.0, because the input register
  samples it in every cycle, and 0.07 mW in 1.1, where that register
  follows the block enable. The SRAMs keep only their leakage.
- **One port idle.** Port A at full load with port B idle takes 16.62 mW
  against 19.25 mW in release 1.0, and the SRAMs half of the workload's.
- **Workload.** Under full load every gate passes nearly every edge, so
  gating saves nothing in the standard cells and costs 0.49 mW. The clock
  group grows by 0.36 mW: each gate drives its group through a subtree of
  its own, which takes 281 tree buffers where release 1.0 had 243, and the
  121 gates themselves (92 in 1.0) run at the clock rate. Other logic grows
  by 0.10 mW. It holds 3,540 hold buffers (2,699 in 1.0), 3,069 of them on
  scan hops, many between registers of different gated groups, and these
  follow their registers' data in the functional mode too. We did not
  split the 0.10 mW further. Registers are within
  0.03 mW of release 1.0. The SRAMs drop from 37.72 to 28.57 mW (estimate),
  since a macro no longer takes a write edge outside its port's slots.
- **Leakage.** The SLVT cells are 1,354 (3.3%) against 1,526 (3.8%), and
  idle leakage rises a little with the states that the gated registers
  hold.
- **Annotation.** As in release 1.0, the SRAM read data and the register
  inputs behind them have no activity, and the pins on the ungated trees
  take theirs from the clock definitions, which switch at the clock rate
  in the simulation too. Every pin behind a gate takes its activity from
  the dump.

Targets
-------

=================================================================  ===========================================  ====
target of release 1.1                                              figure on the release 1.1 layout             met
=================================================================  ===========================================  ====
both idle, ``sym_data`` held: dynamic at most 20% of the workload  1.269 of 22.190 mW (5.7%)                    yes
both idle, ``sym_data`` toggling: the same                         1.343 mW (6.1%)                              yes
both idle: no SRAM clock edge                                      0                                            yes
one port idle: no edge at its gated groups after they close        0 at port B's 48 gates                       yes
one port idle: no edge at its SRAMs                                0 at port B's SRAM pins                      yes
workload: dynamic not above release 1.0's 21.70 mW                 22.190 mW                                    no
workload: SRAM edges only in access cycles                         0 edges without an access                    yes
=================================================================  ===========================================  ====

The workload target stays open. The three causes above point at the next
changes, none of which was tried: stitch the scan chains within gated
groups, so that fewer hops need hold buffers; let the tree builder cluster
the small gated groups with fewer, smaller leaf buffers; and gate the
best-state search to the cycles of a block's last column and the error
counters to their events. We estimate the last two at about 0.3 mW from
their 277 registers' share of the register power, without a measurement.

First 1.1 layout
~~~~~~~~~~~~~~~~

The first layout of the release 1.1 RTL (commit 0d3fc37) was measured the
same way before the clock tree script kept the SRAM gates between the tap
buffer and the SRAM pins. Its SRAM pins took every edge in every activity
while the gates themselves passed only the accesses, so three targets were
missed there. The standard cells took 22.28 mW under the workload and
1.51 mW with both ports idle. The script was corrected in c078db7.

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

- SS and FF for idle_toggling and one_idle.
- The power run does not time the closing of the gates. It shows only
  that they pass no edge from 612 (both ports) or 932 (port B) cycles
  after the ``CTRL`` write. The clock edge check of the RTL
  (``make gating-edges``) times them.
- The SRAM at SS and FF, a typical extraction, FF at a high temperature
  and glitch power, for the reasons given in the record "Power per corner
  and longest nets".
