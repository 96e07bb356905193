Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of ``tcd`` to the PHY top. Its RTL is
the frozen RTL of the specification at ``REL_WINDOW`` 24, and its layout
is the one that the sign-off passed. The README names the commit and the
run.

What the top receives
---------------------

=============================  ===================================  ==============================
item                           where                                rebuilt by
=============================  ===================================  ==============================
RTL                            ``rtl/``, file list in               (source)
                               ``design.json``
constraints, both modes        ``constraints/func.sdc``,            (source)
                               ``constraints/shift.sdc``
constraints as read on the     ``views/tcd_func.sdc``,              ``make views handoff``
routed block                   ``views/tcd_shift.sdc``
LEF abstract                   ``views/tcd.lef``                    ``make views handoff``
Liberty timing models          ``views/tcd_slow.lib``,              ``make views handoff``
                               ``views/tcd_fast.lib``
timing reports, each mode      ``views/tcd_MODE_CORNER.rpt``        ``make views handoff``
and corner
routed netlist with scan       ``build/flow/final/tcd.v``           ``make views``
GDS, SRAMs as empty cells      ``build/flow/final/tcd.gds``         ``make views``
parasitics at SS and FF        ``build/flow/views/tcd_*.spef``      ``make views``
integration notes              :doc:`integration`                   (source)
=============================  ===================================  ==============================

Every item is rebuilt from a clean checkout with the installed tools:
``make views`` runs synthesis and the layout flow to the final layout and
writes the views into ``build/flow``, and ``make handoff`` copies those
that the repository keeps into ``views/`` with their manifest. The
manifest gives the checksums of the netlist, the GDS and the parasitics,
which are not kept, and ``make check-handoff`` compares a rebuild with
them. ``make signoff`` does all of this and then runs the sign-off, which
compares the kept views with the rebuilt ones.

What the top must provide
-------------------------

The integration notes give the requirements in full. In short:

- ``clk_core`` and ``clk_axi`` from one source, ``clk_axi`` divided by two
  with aligned rising edges, at most 25 ps apart at the block's pins.
- The chip grid on M8 and M9 as the block draws it, supply bumps on a
  50 um grid for each rail with 16 um pads, and the top's own drop within
  what the block leaves of the shared 2%.
- The SRAMs' layout merged into the empty ``fakeregfile_128x64`` cells of
  the block's GDS.
- Its own antenna check over the block's nets, since the kit has no
  antenna rules.
