Release 1.0: sign-off from a clean checkout
===========================================

Release 1.0 hands the frozen block to the PHY top with its views kept in
the repository. Two runs decided it. The first (``freeze``, commit
2762f9b) put the outline among the locked goals. The second (``release``,
commit 2dd669b) repeated the whole sign-off from a clean checkout, with the
kept views compared against the ones it built. The RTL is that of dd32ac8
in both.

Freeze
------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the working tree at
2762f9b gave ``SIGNOFF PASS tcd: 28 passed``, with the goals at 4 of 4::

    PASS  goals        4 of 4 items passed, 0 s
        die_area_um2      18382 (at most 18400)

All 16 recorded figures were equal to those of ``fourth-pass``, so
``runs/signoff.csv`` did not change. A comment-only change to the
settings landed while this run went on, and the checks after the sign-off
rebuilt the floorplan, placement and clock tree because of it. The
placed DEF came out with the same checksum, which was the first sign that
the flow repeats exactly with the thread count pinned. The worst path of
each class, the clock trees, the power per corner and the longest nets
were measured on this layout (``freeze_reports`` and ``power_antenna``
records).

Hand-off views
--------------

``make handoff`` then copied the LEF, the Liberty models at SS and FF,
both modes' SDC and the four timing reports into ``views/`` (1.25 MB) and
wrote the manifest, with the checksums of the netlist, the GDS and both
SPEFs, which are not kept. Two changes made the views repeatable and
usable. The GDS is now written without the dates that the stream's header
carries by default (two streams of the same DEF then gave the same file),
and the abstract blocks every layer
over the block instead of listing 42,000 obstruction shapes (1.7 MB down to
36 kB). The tools' header line is dropped from the kept copies.

Release run
-----------

A fresh clone of commit 2dd669b beside the project, with ``build`` a new link
to an empty folder under ``/var/cache``, ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` in 64 minutes and ended with exit 0.
The short excerpt is in ``runs/signoff_excerpt.txt``::

    PASS  final/tcd.v equals the manifest
    PASS  final/tcd.gds equals the manifest
    PASS  views/tcd_slow.spef equals the manifest
    PASS  views/tcd_fast.spef equals the manifest
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tcd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout rebuilt from the clean checkout is the one of the freeze run,
file for file: the netlist, the GDS and both SPEFs equal the manifest's
checksums, the kept views equal the new ones, and the 16 recorded figures
are unchanged. The clock-tree, metric-net and longest-net reports are
byte-equal to those of the freeze run, and the path-class table is the
one in the ``freeze_reports`` record. The figures of the freeze run
therefore hold for the release layout.

=================================  ==================  ==================
figure                             freeze (2762f9b)    release (2dd669b)
=================================  ==================  ==================
verdict                            PASS, 28 checks     PASS, 29 checks
setup slack, SS                    +40.1 ps            +40.1 ps
hold slack, FF                     +5.7 ps             +5.7 ps
static drop VDD, VSS               0.99%, 1.08%        0.99%, 1.08%
die area (goal 18,400 um2)         18,382.5 um2        18,382.5 um2
cells placed, cell area            40,216, 6,121 um2   40,216, 6,121 um2
views compared (rebuilt)           not listed          9 of 9
=================================  ==================  ==================

Deliverables on the release layout
----------------------------------

Both ran inside the release run on its own layout.

- The sign-off's gate-level run of the sustained workload on the routed
  netlist, at zero delay with the cells' Liberty functions::

      tcd_tb: port A 6000 symbols at 425.17 M/s, port B 6000 symbols at 425.17 M/s
      tcd_tb: 6000 and 6000 symbols decoded, 12000 checked against what was sent, latency 276 to 276 cycles

- ``make metric-nets``::

      state metric nets: 384 registers, length 10.9 to 204.4 um (mean 80.0), 1 to 5 buffers, stage delay 127.1 to 405.9 ps (mean 221.1)
      branch metric nets: 128 registers, length 20.8 to 174.3 um (mean 86.8), 0 to 4 buffers, stage delay 132.2 to 324.0 ps (mean 195.9)
      func recursion metric to survivor         worst setup slack 78.4 ps
      func recursion survivor to metric         worst setup slack 102.7 ps
      func recursion branch metric to survivor  worst setup slack 66.6 ps

What was not run
----------------

``make power-report`` (about 45 minutes) and ``make prove`` (about 22
minutes) are not part of ``make signoff`` and were not repeated on the
release checkout. The power figures come from the freeze run's layout,
which the release run rebuilt unchanged. The sign-off's record check was
not applicable, since a run with ``--record`` writes the figures
instead of comparing them.
