Static IR drop with point feeds
===============================

The requirement holds each rail to 2% static drop, and design review
finding B2 asked for the block to be fed at points on its M9 straps, on a
50 um grid for each rail, rather than over whole straps. The first pass
fed whole straps and read 1.98%; with point feeds the drop rose well above
the limit. Three grid changes were tried, each judged by ``signoff run
--only power,ir`` on a routed layout.

==================================================  ========  ========
grid                                                VDD (%)   VSS (%)
==================================================  ========  ========
M8/M9 1.6 um every 10.8 um, few feed points         7.56      --
M8/M9 2.0 um every 10.8 um, every bump over core    3.76      6.62
same, final layout of 4841268 (``second-pass``)     3.30      4.29
M8/M9 2.0 um every 6.0 um (``ir-exp1``)             1.98      2.62
and M7 every 5.4 um (``ir-exp2``, commit fefe7d7)   1.69      2.32
same, whole sign-off (``third-pass``)               1.69      2.32
==================================================  ========  ========

The drop map shows why the upper layers matter most: next to a feed point
cells see 2 to 5 mV, the west and east bands 10 to 16 mV, and the macro
band, where the eight SRAMs draw 54 of the 75.6 mW, 17 to 30 mV. The SRAM
pins sit only about 2 mV below the cells around them, so the M5 straps
over the macros are not the bottleneck. After the last change the worst
point is the north SRAM row on VSS, whose nearest feed row is 10 to 27 um
away (the VSS bumps lie at y = 29 and 79 um in a core that is 104 um high).

M8 and M9 cannot go wider than 2.0 um, and at 1.0 um spacing a 6.0 um
pitch is the densest pair. The M7 straps take signal tracks: setup slack
at SS fell from +71.6 to +52.6 ps in the whole sign-off of ``third-pass``
(the flow's own estimate read +38.7 ps), with routing still clean. That
run passed every other check::

    pass drop/VDD 1.6909 % (at most 2), 11.8 mV at u_sram_dhi_b.u_macro (99.598, 19.104)
    fail drop/VSS 2.3163 % (at most 2), 16.2 mV at u_sram_dlo_a.u_macro (86.206, 88.8)
    SIGNOFF FAIL tcd (not signed off): 27 passed; failed: ir

Two points remain open and are stated in the pending list:

- the analysis counts each SRAM at 6.75 mW, its Liberty clock-pin power
  (4.75 mW at the workload) plus the 2 mW that the limits add to each
  instance, where the requirement assumes 2 mW a SRAM;
- the VSS drop still exceeds 2%. Further steps would be straps over the
  SRAM rows on M6 and M7 at a finer pitch, or a bump model agreed with the
  PHY top.
