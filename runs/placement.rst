First placements
================

Runs ``place-w16`` (commit 179d36f, ``REL_WINDOW`` 16) and ``place-w24``
(commit ca2f007, ``REL_WINDOW`` 24) take the synthesized netlist through the
scan swap, floorplan, global placement, scan stitching and detailed
placement at 850 MHz, with scan flops, clock gates, 5% derates and the
35 ps setup uncertainty in, and ideal clocks.

The first unguided placements put the ACS array between the SRAM rows and
the tracebacks in the ACS band, because nothing tied the units to the
bands but their wires to the pins, which are few. Synthesis now keeps each
unit's instance path in its cells' names, and a placement guide starts
each unit in its band. A hard region was tried first and dropped: it shut
the rest of the logic out of the band, so the placer could not use its
free area.

=======  =======  =======  =====================================
band     w16 (%)  w24 (%)  contents
=======  =======  =======  =====================================
west     27.7     25.0     front end, branch metrics
ACS      42.7     40.5     ACS array
macros   27.6     31.8     best state, schedules, CSRs, counters
east     44.0     46.5     tracebacks, LIFOs, output
average  38.7     --
=======  =======  =======  =====================================

The bands are within 8 points of the average except the east band at
window 24, which holds the larger tracer stages; design review finding B1
asked for this check. Worst setup after placement was +48.9 ps at window 16
(ACS metric adder chain to the stored difference; the traceback's
reliability paths at +61 ps) and +59.6 ps at window 24, with no failing
endpoint on either clock. That is within the 5% of the period that the
RTL had to reach before the clock tree.
