Second full pass
================

Run ``second-pass`` (commit 4841268): the final layout after the fixes of
the first pass, signed off with the supply fed at the assumed bump points
(``[power]`` sources on the M9 straps, on a 50 um grid for each rail).
27 checks passed. ``ir`` failed and ``record`` had no row yet::

    fail drop/VDD 3.3017 % (at most 2), 23.1 mV at u_sram_dhi_b.u_macro (99.598, 19.104)
    fail drop/VSS 4.2921 % (at most 2), 30 mV at u_sram_dlo_b.u_macro (86.206, 18.72)
    pass setup/func/SS 0.07156 ns;  pass hold/func/FF 0.005041 ns

The first pass read 1.98% only because the supply was fed over the whole
length of every M9 strap, which the analysis takes as ideal; design
review finding B2 predicted this. Two grid changes came between: the M8 and
M9 straps were widened from 1.6 to 2.0 um and put every 10.8 um (VDD 7.56%
before), and every bump of each rail's grid that lands over the core was
made to feed the nearest strap of its net (VDD 3.76%, VSS 6.62% before).

The drop map of the final layout shows where the rest sits. Cells next to
a feed point see 2 to 5 mV, the west and east bands 10 to 16 mV, and the
macro band 17 to 30 mV. The SRAM pins lie only about 2 mV below the cells
around them, so the grid over the macros is not the bottleneck. Most of
the drop is spent spreading the SRAMs' current through M8 and M9 from the
few feed points. The eight SRAMs draw 54.0 mW of the 75.6 mW, because the
analysis counts their Liberty clock-pin power (4.75 mW each) and adds the
2 mW a macro that the specification assumes.

SRAM input hold at FF after the clock tree is +17.6 ps (the design review
note on the early SRAM clock tap). The clock latencies at SS are 219.9 ps
(``clk_core``, mean) and 214.5 ps (``clk_axi``), 5.4 ps apart, and 1.3 ps
apart at FF.
