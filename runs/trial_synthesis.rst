Trial synthesis and the reliability window
==========================================

We synthesized the full RTL at the three reliability windows that the
plan allows, with the project's synthesis script at the slow corner
(commit 179d36f, ``make synth`` with the window's default changed in a
copy of ``rtl/tcd.sv``). Registers are kept by name, so these counts
include every pipeline and LIFO flop.

==========  ==========  ==========  ==============
REL_WINDOW  cells       registers   area (um2)
==========  ==========  ==========  ==============
8           27,755      6,642       6,374
16          31,484      6,946       6,877
24          35,136      7,250       7,375
==========  ==========  ==========  ==============

A window step costs about 460 cells and 38 registers for both ports,
close to the plan's 440 cells. At window 16 the first placement held
34,050 cells and 3,546 taps (run ``place-w16`` in the runs table), so
placement adds about 8% to the synthesized count before the clock tree and
hold repair.

Every window gives fewer than 50,000 placed cells, so we set
``REL_WINDOW`` to 24, the setting that comes nearest. The plan's size of
about 50,000 cells rested on estimates that were high for the front end,
the ACS array and the LIFOs (the LIFO entries use one clock gate each
instead of a hold mux per flop). We correct the planned size to the
measured figure and pad nothing. Window 24 spans the memory of the code
(four steps) six times over.
