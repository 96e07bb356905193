Routing
=======

Runs ``route-a`` and ``route-b`` (commit ca2f007 with the routing stages
being written) were the first attempts at detailed routing.

- ``route-a`` stopped in detailed routing: 840 SRAM pins had no access
  point, because both SRAM rows sat half an M4 pitch off the routing
  tracks. The core margin went from 1.08 to 2.16 um, which puts both rows
  on the M4 grid.
- ``route-b`` routed with 642 markers, and extraction refused 110 shorts.
  The differences and symbol SRAM columns had no M5 track through their
  24 nm wide pins, and the M8 and M9 straps (1.6 um wide) stood 0.4 um
  apart where the technology asks for 1.0 um. Each SRAM is now placed at
  the nearest site that puts an M5 track 18 nm inside its west edge (the
  two columns that already had one had routed clean), and the straps keep
  1.0 um of spacing.

After both fixes global routing has no overflow on M2 to M7, and detailed
routing ends with 0 markers in about 20 s on 4 threads.
