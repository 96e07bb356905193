First full pass to GDS
======================

Run ``first-pass``: the RTL of commit 367b3fb at ``REL_WINDOW`` 24, taken
through clock trees, routing, the ECO stage, fill and the GDS merge with
the flow of the following commit, then through the whole sign-off
(``signoff run signoff/tcd.toml``, every check, both modes, three corners).

What passed
-----------

Lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, RTL match, placement, macros, grid, routing (0 router
violations), power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
SDC, constrained and exceptions. From the report::

    pass setup/func/SS 0.067939 ns (at least 0), u_acs_array.g_butterfly[4].g_state[2].u_unit.survivor[0] to ...difference[2]
    pass hold/func/FF 0.006061 ns (at least 0), u_port_a.u_lifo.g_entry[8].payload[17] to ...g_entry[6].payload[17]/SI
    pass port_skew/func/SS/clk_core 0.006042 ns (at most 0.0588); 0 of 101 port registers over
    pass slew/func/TT 41.86 ps (at most 60); 0 of 7250 pins over
    pass drop/VDD 1.9797 % (at most 2), 13.9 mV at u_sram_dlo_a.u_macro.clock_buffer
    pass drop/VSS 1.9254 % (at most 2), 13.5 mV at u_sram_sym_a.u_macro.clock_buffer

=========================  ================
figure                     value
=========================  ================
placed cells               41,148
die                        170.21 x 108.00 um
utilization after routing  49.7%
wire length                302,498 um
power (workload, TT)       75.6 mW, of which SRAMs 54.0 mW
worst setup, SS            +67.9 ps
worst hold, FF             +6.1 ps
IR drop VDD / VSS          1.98% / 1.93%
=========================  ================

What failed
-----------

- ``structure``: the OKAY responses (``bresp``, ``rresp``) are constant,
  and 31 AXI inputs are not read (the byte offset of both addresses, the
  upper strobes and the upper data bytes). Both are as the interface
  specifies, so they are listed under ``[[allow]]`` with their reasons.
- ``crossings``: 280 paths between ``clk_axi`` and ``clk_core`` were taken
  as crossings. The two clocks are one source divided by two with aligned
  edges, timed as synchronous, so the configuration now says
  ``related_clocks``.
- ``electrical``: 20 pins over the slew limit, worst ``rebuffer5006/A`` at
  0.360 ns against 0.320 ns, on long nets that the repair after routing
  had buffered. The ECO stage now repairs slew as well.
- ``record``: no ``runs/signoff.csv`` yet. It is written by a recorded run.

The IR drop passed with almost no margin (1.98% against 2%), with the worst
point at the clock buffers beside the port A SRAMs, where the M5 straps over
the macros carry both the macros' and the buffers' current.
