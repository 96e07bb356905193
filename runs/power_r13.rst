Power and cells of release 1.3
==============================

Release 1.3 balances the clock tree again and adds 23 spare groups. Both
cost cells, and the balance costs clock power, since fewer leaf buffers
can be made smaller. The release layout takes 21.567 mW under the
workload at TT and places 38,365 cells, spares included, so the workload
and cell targets are met. Each step below is measured on a routed layout
of its own.

What ran
--------

Each run is a clean checkout built with ``make views THREADS=4``, then
``make -j3 power-report THREADS=2`` with the activity window of releases
1.1 and 1.2 (the sustained workload, core cycles 2000 to 6000). Cells are
placed cells without fill, taps and SRAMs, spares included. Hold buffers
are counted on the final layout by kind, as in the power record of
release 1.2. Power is the standard cells' dynamic power at TT in mW.

==============  ========  ================================================
run             commit    change
==============  ========  ================================================
release-1.2     d264bbf   the layout of ``r12-sram-hold``
r13-balance     a67ef8f   leaves sized within 5 ps of one common arrival,
                          gate feeders kept, no spares
r13-spares      9a21167   the same with the 23 spare groups
r13-range       35f6827   leaves sized within the builder's range (skew
                          26.1 ps, dropped)
r13-energy      a0ea5be   the common arrival chosen by energy under load,
                          within the builder's range; the release layout
==============  ========  ================================================

Each step on its own
--------------------

=============  ======  ======  ================  =====  ======  =========  ======  ======
run            tree    final   hold buffers      tree   power   registers  clock   other
               stage   cells   (within,          bufs.
               cells           between, func.)
=============  ======  ======  ================  =====  ======  =========  ======  ======
release-1.2    37,904  38,161  550 (0, 105,      259    21.607  9.114      2.467   10.027
                               445)
r13-balance    37,844  38,120  513 (0, 104,      259    21.832  9.168      2.568   10.096
                               409)
r13-spares     38,194  38,355  483 (1, 107,      268    21.767  9.162      2.554   10.051
                               375)
r13-range      38,213  38,373  480 (0, 112,      268    21.754  --         --      --
                               368)
r13-energy     38,204  38,365  469 (0, 109,      268    21.567  9.103      2.554   9.909
                               360)
=============  ======  ======  ================  =====  ======  =========  ======  ======

- **Balance** (``release-1.2`` to ``r13-balance``, +0.23 mW). The clock
  group rises by 0.10 mW: 60 leaves come out smaller where release 1.2
  made 92 smaller, and the buffers that feed the full-rate gates keep
  their BUFx12f. The registers and the other logic rise by 0.13 mW, within
  the spread that timing repair gives from one layout to the next.
- **Spares** (``r13-balance`` to ``r13-spares``, -0.07 mW). The 299 spare
  cells add 235 placed cells on the final layout (the rest of the count
  moves with repair) and nine tree buffers, which drive the far spare
  flops on the LIFO entry and counter gates. A LIFO entry gate passes
  about 45 edges in 3,999 cycles under load and a counter gate none in the
  window, so the spares' clock costs no measurable power: the clock group
  even falls by 0.01 mW, and the logic moves within its spread.
- **Energy-chosen arrival** (``r13-spares`` to ``r13-energy``, -0.20 mW).
  The leaf sizes are nearly the same (70 smaller in both) and the clock
  group is equal, 2.554 mW. The other logic falls by 0.14 mW and the
  registers by 0.06 mW, which is the run-to-run spread again.

The release meets the workload target by 0.13 mW, which is less than the
0.2 mW spread of the logic between two layouts of the same settings, so a
later change to the flow can lose it.

Release 1.3 against 1.2, 1.1 and 1.0
------------------------------------

Figures in mW at TT from ``reports/power_typ_*.txt`` of ``make -j3
power-report THREADS=2`` on the ``r13-energy`` layout, which the release
run rebuilt file for file (record of release 1.3). The SRAM figures are
estimates (typical view only). A share is of the same release's workload
dynamic power.

=============  =======  =======  =====  =========  ======  ======  =======  ======  ======
activity       release  dynamic  share  registers  clocks  other   leakage  SRAMs   block
=============  =======  =======  =====  =========  ======  ======  =======  ======  ======
workload       1.0      21.700   --     9.235      2.378   10.087  0.0390   37.72   59.46
workload       1.1      22.190   --     9.261      2.738   10.191  0.0386   28.57   50.79
workload       1.2      21.607   --     9.114      2.467   10.027  0.0395   28.57   50.21
workload       1.3      21.567   --     9.103      2.554   9.909   0.0380   28.57   50.17
idle_held      1.2      0.992    4.6%   0.315      0.473   0.203   0.0514   1.03    2.07
idle_held      1.3      1.020    4.7%   0.317      0.501   0.202   0.0487   1.03    2.10
idle_toggling  1.2      1.061    4.9%   0.324      0.473   0.264   0.0512   1.03    2.14
idle_toggling  1.3      1.094    5.1%   0.327      0.501   0.267   0.0487   1.03    2.17
one_idle       1.2      16.170   --     6.671      1.800   7.699   0.0417   14.80   31.01
one_idle       1.3      16.129   --     6.669      1.861   7.599   0.0399   14.80   30.97
=============  =======  =======  =====  =========  ======  ======  =======  ======  ======

At SS and FF, release 1.3 (``r13-energy``):

=========  ========  =======  =========  ======  ======  =======  ======
corner     activity  dynamic  registers  clocks  other   leakage  block
=========  ========  =======  =========  ======  ======  =======  ======
SS         workload  17.381   7.435      2.008   7.938   0.3294   46.28
SS         idle      0.820    0.261      0.398   0.161   0.4190   2.27
FF         workload  28.284   11.916     3.348   13.021  0.0224   56.87
FF         idle      1.334    0.414      0.663   0.258   0.0286   2.39
=========  ========  =======  =========  ======  ======  =======  ======

The idle figures rise by 0.03 mW against release 1.2, the clock group's
share of the balance, and stay at 4.7% and 5.1% of the workload's,
against the bound of 20%. No SRAM took a clock edge with both ports idle,
and with port B idle none of its 48 gates or 4 SRAMs did. ``make
power-report`` passed all 9 of its targets on the release layout.

What was not measured
---------------------

- ``r13-range`` was dropped for its skew before its other reports were
  read, so only its workload figure is given.
- The SRAMs' power rests on their typical-only view.
