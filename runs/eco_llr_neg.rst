Release 1.4: the metal-only ECO of LLR_NEG
==========================================

Release 1.4 adds ``CTRL.LLR_NEG`` (interface, LLR sign) as a change to
release 1.3's routed database. Release 1.3's RTL, scripts and base layers
stay as released. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to
copies under ``build/eco/src``, the patched RTL is synthesized, and
``eco/llr_neg.tcl`` maps the change onto spare cells of the database that
make rebuilds from release 1.3's files. This record covers the runs that
decided the ECO.

The change
----------

The patched RTL adds one flop on ``clk_axi`` with its write and reset
term, one read-back term, and the conditional negation of both 6-bit
fields between the 12 ``sb_llr`` output flops and their ports. No tool
computes the patch. The script finds each cone by register and port name
and builds it from spares by hand:

- **LLR_NEG flop.** The unused spare flop nearest the CTRL register among
  those on ``clk_axi`` leaves, ``spare_21_flop_0``, which stays on its
  leaf. Its next value is ``load ? (reset released and byte bit 2) :
  LLR_NEG``, where ``load`` and its inverse are the terms that already load
  ``enable`` (the A1 and B2 inputs of the AO221 in front of
  ``u_csr.enable[0]``): one NOR2, one INV and one AO22.
- **Read-back.** ``s_axi_rdata[2]`` takes ``LLR_NEG`` on a read of CTRL,
  where it read 0 before: the address decode from the six ``read_word``
  flops, the held read and the reset, and an OR into the flop's old input,
  four NAND2, five NOR2 and two INV.
- **Sign select.** In each field bit 0 passes, and bit *i* is inverted when
  ``LLR_NEG`` is set and any lower bit is 1. The output flops give the
  inverted bit, and the inverter behind each gives the true bit, so the
  script builds the "any lower bit" chain and the five inversions from
  both, with five NAND2, four NOR2, three XOR2, two XNOR2 and one INV a
  field. The new bits 1 to 5 drive the output buffers in place of the
  inverters.
- **Drive.** A spare BUFx2 beside the flop drives the 80 um to the output
  register, and the flop's own output stays local.
- **Scan.** The flop joins chain 15 in front of
  ``u_csr.llr_scale[2]``, the chain's flop nearest it on the same leaf, so
  the new hop needs no hold buffer. Its scan enable is that flop's.

The ECO used 46 spares from nine groups (``spare_07``, ``_09``, ``_16`` to
``_22``): 14 NAND2, 14 NOR2, 6 XOR2, 4 XNOR2, 5 INV, 1 AO22, 1 BUFx2 and
the flop. Before the change the script reports each output path's slack at
SS beside the spares within 20 um of its flop (12 NAND2, 12 NOR2, 12 INV,
6 XOR2, 6 XNOR2 for every bit), and after it the spares left: 32 NAND2,
32 NOR2, 41 INV, 17 XOR2, 19 XNOR2, 22 AO22, 22 BUFx2 and 45 SDFHx1.

Layout
------

The script clears dont_touch on each spare that it uses, lifts it on the
group's tie net only while the used inputs leave it, and then routes again
only the nets whose pins changed: 93 nets, 46 of them new, with the router
following every change from the start. ``scripts/layer_changes.py``
compares the start and the result:

::

    cells: 0 added, 0 removed, 0 resized, 0 moved or changed status
    nets: 93 with changed wiring, 46 new
      layer M1: 90 nets changed
      layer M2: 93 nets changed
      layer M3: 92 nets changed
      layer M4: 62 nets changed
      layer M5: 27 nets changed
      layer M6: 7 nets changed
      layer M7: 4 nets changed
      via VIA12: 90 nets changed ... via VIA67: 4 nets changed

The base layers are those of release 1.3, and the metal and via layers
M1 to M7 and V1 to V6 changed. M8, M9, V7 and V8 did not, and the
configuration's ``[frozen]`` table holds them. The router left no
violation, and the fill stayed in place.

Timing of the changed paths
---------------------------

Setup slack at SS by the router's timing, before the change (in the
script, on release 1.3's extracted database) and after it:

=============  ========  ========  ===================================
port           before    after     start point after
=============  ========  ========  ===================================
``sb_llr[0]``  +384.2    +344.7    its output flop (bit 0 passes)
``sb_llr[1]``  +368.1    +156.2    ``spare_21_flop_0``
``sb_llr[2]``  +391.9    +164.6    ``spare_21_flop_0``
``sb_llr[3]``  +389.3    +212.3    ``spare_21_flop_0``
``sb_llr[4]``  +379.0    +164.0    ``spare_21_flop_0``
``sb_llr[5]``  +388.4    +192.2    ``spare_21_flop_0``
``sb_llr[6]``  +391.6    +348.2    its output flop (bit 0 passes)
``sb_llr[7]``  +390.3    +151.5    ``spare_21_flop_0``
``sb_llr[8]``  +385.7    +146.0    ``spare_21_flop_0``
``sb_llr[9]``  +389.4    +194.3    ``spare_21_flop_0``
``sb_llr[10]`` +380.6    +131.4    ``spare_21_flop_0``
``sb_llr[11]`` +387.5    +143.5    ``u_output.sb_llr[7]``
=============  ========  ========  ===================================

A first ECO on ``r13-spares``'s database let the flop drive all eight
loads itself, the far ones 80 um away: its output slewed at 298 ps, and
``sb_llr[10]`` kept +49.8 ps (+93.7 ps in a timer session of one corner).
The buffer beside the flop and an inverter for each field at the output
register brought the worst to +127.5 ps on that database.

Equivalence
-----------

The ECO's netlist, with the patched RTL as reference, first ended
undecided: the tool found no partner for the RTL's ``llr_negate`` among
the netlist's registers, since the spare flop keeps its spare name, and
neither a named reset nor the settled mode helped. The script now writes
the flop's spare name and the RTL's register name, and the copy of the
netlist that the equivalence job reads takes the RTL name
(``EQUIV_RENAMES``, tools/README). A name changes no function. The same
netlist was then proved equal in a minute.

Sign-off
--------

``signoff/tcd_eco.toml`` includes the same locked limits, names the
synthesized patched RTL (``build/eco/flow/synth/tcd.v``, 35,239 cells and
7,271 registers) and the ECO's DEF and GDS, and the patched copies as its
bench and extra bench. Its ``[frozen]`` table starts from release 1.3's
final DEF, keeps ports, clock tree, placement, base layers, pins, pin order
and outline, and holds M8, M9, V7 and V8. Its goals add no cell added,
removed, resized or moved.

The first sign-off of the ECO (``eco-1.4a``, on the layout of
``r13-energy``, commit 3d98f29) passed 30 checks and failed only its
record, since ``runs/signoff.csv`` had no row for the configuration yet.
From its report:

- frozen: 0 changes in each of the 11 kept items, 93 nets rerouted;
- equiv: 69 of 69 outputs and 7,287 of 7,287 registers' next states equal
  to the synthesized patched RTL;
- slack: setup +53.2 ps at SS (the same worst path as release 1.3), the
  ``sb_llr`` outputs +181.0 ps at SS from ``spare_21_flop_0``, hold
  +6.6 ps at FF;
- gatesim: every run of the patched bench on the ECO's netlist, the
  workload with ``LLR_NEG`` set among them, 12,000 symbols at latency 276;
- mutants: 28 of 30 and 16 of 20, as in release 1.3.

The project's own checks on the ECO's layout (``make eco-checks``) then
passed: the final netlist equal to the patched RTL, the kept views equal
to the rebuilt ones, the clock checks (skew 24.7 ps, as in release 1.3),
the ``sb_llr`` paths at +174.4 ps or more at SS by ``make output-paths``,
the floorplan and scan check (7,267 of 7,267 flops on chains, 45 unused
spare flops left out), the scan shift simulation through all 16 chains
with chain 15 at 77 flops against 76, the reset simulation of the patched
RTL and of the ECO's netlist, and the metric-net report (+82.3 and
+66.2 ps, unchanged).

The release run, ``release-1.4``, was ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` on a clean checkout of bfe6c40. It built
release 1.3 again and signed it off (``SIGNOFF PASS``, 29 checks, the
kept views and the manifest's checksums equal to the rebuilt ones), ran
the project's checks on it, then built the ECO on that database and gave
``SIGNOFF PASS`` with 30 checks for ``signoff/tcd_eco.toml``, with the
record of the ECO's figures now kept beside release 1.3's. The ECO's own
checks passed again, with the same figures as above
(``runs/signoff_excerpt_eco.txt``).

The picture of the ECO's layout with the spare cells in use,
``doc/eco_placement.png``, was made by ``make doc/eco_placement.png`` of
release 1.4's commit (bfe6c40), whose make target left the main branch
with the ECO's other files when ``LLR_NEG`` went into the RTL. That commit
rebuilds it.
