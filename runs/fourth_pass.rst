Fourth pass: reset sequence, clock-pin skew and pad feeds
=========================================================

A second review of the plan gave three cases on clocks and resets (R1 to
R3 in the design review). We ran each on the design of the third pass
before changing anything, then changed the RTL, the constraints and the
supply feed model, and took the block through the whole sign-off again.
This pass is the first with ``SIGNOFF PASS``.

Cases on the design as it stood
-------------------------------

R1 and R3 were run with the new bench and reset simulation on the RTL of
the third pass. Every new check fails there. The model comparison fails
first, since the old readies open earlier than the new specification
allows. To reach the later checks, they were run on scratch copies of the
bench with the earlier checks switched off::

    1876.884 ns: awready, wready, arready, bvalid, rvalid changed to 00000, 1.752 ns after the last rising edge of clk_axi
    the write and the read taken at edge 1 of a core reset were not answered by its release
    cycle 303: a handshake completed while the port was closed for a reset
    1361.796 ns: tcd_reset_tb.dut.u_core_reset.u_reset_n_edges: reset_n changed to 0 between rising edges of its clock

The old reset simulation counted 28 register changes inside the design, 9
of them between rising edges of their clock. The constraints also hid the
R1 release path. A maximum delay of one AXI cycle from the reset inputs
covered the synchronizers' clear arcs up to the ready outputs, so the
1290 ps output budget never applied to them.

R2 was run as static timing on the routed third pass (run
``skew-check``), with 25 ps added to
the uncertainty between the clocks (60 ps setup, 33 ps hold). The case
held for the constraints, which did not carry the skew. The block itself
had margin, and no path failed:

========================  ===============  ===============
worst hold, with skew     FF               SS
========================  ===============  ===============
clk_axi to clk_core       +8.0 ps          +53.7 ps
clk_core to clk_axi       +17.8 ps         +80.4 ps
========================  ===============  ===============

Changes
-------

- Both resets pass two-stage synchronizers on ``clk_axi`` that
  synchronize assertion and release alike. Behind them, a ``clk_axi``
  sequence closes the AXI port one edge before either domain's registers
  are cleared, and opens it one edge after both have left reset. The core
  takes its reset from that sequence through one ``clk_core`` flop.
  The readies are AND gates of ``clk_axi`` flops.
- The reset inputs now reach only the synchronizers' first stages. They
  have an input delay of 0 on ``clk_axi``, so that the maximum delay of
  one AXI cycle has an arrival to time. Without it, the flow's setup
  check found two unconstrained endpoints. The exceptions now cover 8
  endpoints instead of 24.
- Both modes' constraints add the 25 ps of allowed pin skew to every path
  between the clocks. The flow repaired hold with it at both corners.
- The four synchronizer stages stay plain flops, out of the scan chains.
  The floorplan check holds the layout to that, and it failed on the third
  pass's layout (``0 reset synchronizer stages left out of the chains, 4
  expected``).
- The RTL assertions were disabled on ``!reset_n``. With synchronous
  assertion the synchronized reset is unknown for the first few edges in
  the four-state simulator, and the assertions fired there. They are now
  disabled until the reset is exactly 1.
- Each assumed supply bump now feeds every M9 strap of its net under a
  16 um pad, at points 4 um apart (run ``ir-pad``, below).

Supply feed under the pads (``ir-pad``)
---------------------------------------

The third pass fed each bump at one point on the nearest strap. M9 is
0.4 ohm a square, so all of a bump's current then entered through one
point, and the pending row for VSS stood at 2.32%. A bump lands on a pad
that joins every strap of its net below it. We modelled that with a 16 um
pad and points every 4 um along the covered straps, 104 VDD and 110 VSS
points in all. On the third pass's routed layout, ``signoff run --only
power,ir`` then read::

    pass drop/VDD 1.132 % (at most 2), 7.92 mV at u_sram_dec_a.u_macro.clock_buffer (66.852, 103.95)
    pass drop/VSS 1.0827 % (at most 2), 7.56 mV at u_sram_dlo_b.u_macro (86.206, 18.72)

The pad size is an assumption that the PHY top must confirm. The
integration notes give it, with the single-point figure beside it. The
analysis still counts each SRAM at its Liberty clock power plus the 2 mW
that the limits add to each instance, where the requirement assumes 2 mW
a SRAM. The figures are therefore conservative, and they are estimates,
since the SRAM model is abstract.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` on commit dd32ac8, which holds
this run's changes (the figures are in ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 488 s
    PASS  crossings    3 of 3 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 1025 s
    PASS  ir           2 of 2 items passed, 1358 s
    SIGNOFF PASS tcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ================  ================
figure                             third pass        fourth pass
=================================  ================  ================
setup slack, SS                    +52.6 ps          +40.1 ps
hold slack, FF                     +4.7 ps           +5.7 ps
hold between the clocks, FF        (no skew)         +20.0 ps, +35.6 ps
synthesized cells                  35,128            34,373
registers                          7,250             7,253
placed cells                       41,209            40,216
cell area                          6,204 um2         6,121 um2
excepted endpoints                 24                8
static drop VDD, VSS               1.69%, 2.32%      0.99%, 1.08%
SLVT share                         3.6%              3.8%
=================================  ================  ================

The worst setup path is still inside the ACS loop
(``u_acs_array.g_butterfly[7].g_state[0].u_unit.survivor[0]`` to its
difference register), 12 ps closer than in the third pass. The hold
figures between the clocks come from static timing of our own on the
final netlist and SPEF, with the constraints of the run.

The own checks passed: clock latencies (clk_core less clk_axi, -1.5 ps at
SS), the SRAM clock lead (54 to 77 ps at SS), the floorplan and scan
targets, the SLVT share and the scan shift simulation. The four-state
reset simulation on the final netlist printed ``BENCH PASS``, but the
target failed. The simulator warned after that line that the edge
check's binds had no target in the flat netlist, so the last line was not
``BENCH PASS``. The binds now sit in a file of their own that only the
RTL run reads, and the RTL run fails unless it finds all seven registers
(seen to fail with the file left out). Both runs then passed on the same
netlist, with no control output unknown after the release.

A second ``make signoff`` on commit dccd9a7, with the reset simulation
fixed, passed from end to end. Its sign-off compared the figures with
``runs/signoff.csv`` and gave ``SIGNOFF PASS tcd: 29 passed``.

Deliverables beyond closure
---------------------------

``make metric-nets`` reports the state-metric and branch-metric nets of
the final layout beside the recursion's worst slack, at the slow corner
in each mode (it is part of ``make signoff``). Each register's net is
followed through the buffers that repair added, and its length is the
routed length of that whole tree. The stage delay runs from the
register's clock pin to its last load. The slacks are from our own
static timing with the run's SPEF, and are close to the sign-off's. On
dccd9a7::

    state metric nets: 384 registers, length 10.9 to 204.4 um (mean 80.0), 1 to 5 buffers, stage delay 127.1 to 405.9 ps (mean 221.1)
      drivers: SDFHx1_ASAP7_75t_L 322, SDFHx2_ASAP7_75t_L 61, SDFHx3_ASAP7_75t_L 1
    branch metric nets: 128 registers, length 20.8 to 174.3 um (mean 86.8), 0 to 4 buffers, stage delay 132.2 to 324.0 ps (mean 195.9)
      drivers: SDFHx1_ASAP7_75t_L 118, SDFHx2_ASAP7_75t_L 8, SDFHx3_ASAP7_75t_L 2
    func recursion metric to survivor         worst setup slack 78.4 ps
    func recursion survivor to metric         worst setup slack 102.7 ps
    func recursion branch metric to survivor  worst setup slack 66.6 ps
    shift recursion metric to survivor        worst setup slack 8902.4 ps
    shift recursion survivor to metric        worst setup slack 8926.7 ps
    shift recursion branch metric to survivor worst setup slack 8890.6 ps

The recursion has 66.6 ps in hand at SS, and its slowest state-metric
stage (406 ps) is about a third of the cycle. The block's worst path (+40.1 ps) is
not part of the loop: it runs from a survivor register to the difference
register of the same unit.

The netlist simulation of the sustained workload is the sign-off's
``gatesim`` run of ``workload`` on the final netlist, with the cells'
Liberty functions and no delays, from three random starts and from all
ones. All four runs gave the same result::

    tcd_tb: port A 6000 symbols at 425.17 M/s, port B 6000 symbols at 425.17 M/s
    FIGURE latency_cycles 276
    FIGURE latency_spread_cycles 0
    tcd_tb: 6000 and 6000 symbols decoded, 12000 checked against what was sent, latency 276 to 276 cycles
