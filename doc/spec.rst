Moosilauke-TCD specification
============================

Moosilauke-TCD (level and top module ``tcd``) is the soft-output decoder for
the 4D trellis code of two PHY ports in long-reach mode. Each core cycle is
the slot of one port. A 4D symbol (four 10-bit samples) enters on the west
edge in its port's slot, and exactly 276 cycles later the same slot of the
same port leaves on the east edge as two 6-bit LLRs and 13 uncoded bits.
The block runs at 850 MHz on ``clk_core`` and carries an AXI4-Lite slave on
``clk_axi`` (425 MHz, divided from the same source). It is one flat ASAP7
block with eight 128x64 two-port SRAMs.

The ports, registers and reset behaviour are in the interface
specification (:doc:`interface`). This document gives the function bit for
bit, the schedule and latency, the clocking, and the floorplan with its
main sizes. The reference model (``tb/tcd_model.sv``) follows it.

Main figures
------------

============================  ==============================================
item                          value
============================  ==============================================
core clock                    850 MHz (1176 ps) at SS, 0.63 V, 100 C
core clock at 400 MBd         800 to 880 MHz (see Clock range)
AXI4-Lite clock               425 MHz (2352 ps), core clock divided by two
throughput                    one symbol per core cycle, ports alternating,
                              425 M symbols/s per port
latency                       276 cycles from ``sym_*`` to ``sb_*``, every
                              symbol of both ports (limit 288)
path metrics                  12 bits, compared modulo 4096
branch metrics                8 bits, saturating
traceback depth               44 slots (at least 40 symbols while at most
                              four are empty, 41 at 850 MHz on a 400 MBd
                              line)
reliability window            ``REL_WINDOW`` symbols, 8 to 24, default 24
============================  ==============================================

Slots and ports
---------------

The block counts core cycles from the release of the core reset. Cycle 0 is
the first cycle after the core's reset is released (see
:doc:`interface`). Cycle *k* is the slot of port A when *k* is even and of
port B when *k* is odd, and ``sym_phase`` shows that port in every cycle.
The phase follows only the cycle count, never the data.

Port *p* (0 for A, 1 for B) has slot *n* = 0, 1, 2, ... in cycle
2n + p. Slot *n* belongs to block *b* = n div 44 and is column
*c* = n mod 44 of that block.

A slot is **valid** when, in its cycle, ``sym_valid`` is high,
``sym_port`` equals the phase and the port is enabled. Otherwise it is an
**empty slot**. An empty slot is not a trellis step: the port's path
metrics are held, its column is written with the valid bit clear, and it
comes out 276 cycles later with ``sb_valid`` low.

- A symbol with ``sym_valid`` high and ``sym_port`` unlike the phase is
  dropped and counted as a protocol error of the port that ``sym_port``
  names, whether that port is enabled or not.
- The enable of port *p* that applies to block *b* is ``CTRL.EN`` of that
  port as it stands in the cycle of the block's first slot (column 0). It
  holds for all 44 slots of the block.

The source presents each port's symbols only in that port's slots and
idles in whole slots. The line brings 400 M symbols/s per port into 425 M
slots, so about one slot in seventeen is empty.

Trellis code
------------

The code is a rate-2/3 systematic feedback code with 32 states. Two coded
bits (*y1*, *y2*) enter per symbol, and the encoder adds the parity bit
*y0*. The three bits select one of eight 4D subsets, D0 to D7, by
*z* = 4 *y2* + 2 *y1* + *y0*. The other 13 bits of the symbol are uncoded.

Encoder
~~~~~~~

The state *s* has five bits. The parity bit is *y0* = *s*\ [0], and the next
state is::

    s' = (s >> 1) ^ (y0 ? 5'b10010 : 0) ^ (y1 ? 5'b00111 : 0) ^ (y2 ? 5'b01110 : 0)

This is the observer form of the parity-check polynomials *h0* = 45,
*h1* = 16 and *h2* = 34 (octal). Because *h1* and *h2* have no term in D^5,
every branch that enters a state has the parity *y0* = *s'*\ [4], and every
branch that leaves a state has *y0* = *s*\ [0].

Each state has four predecessors, numbered by the branch index
*k* = 2 *y2* + *y1* of the bits that lead from them::

    pred(s', k) = (((s' ^ (y0 ? 5'b10010 : 0) ^ (k[0] ? 5'b00111 : 0) ^ (k[1] ? 5'b01110 : 0)) << 1) | y0) & 5'b11111,
    with y0 = s'[4]

and the branch *k* into *s'* carries subset *z* = 2 *k* + *s'*\ [4].
32 states form eight radix-4 butterflies of four states that share their
four predecessors. Every state reaches every other in four steps, and no
fewer.

.. include:: branch_table.rst

Subsets and levels
~~~~~~~~~~~~~~~~~~

A sample is a 10-bit two's-complement value *x* at 32 LSB per unit.
PAM16 levels lie at odd units, level index *L* = 0 to 15 at
*x* = 64 *L* - 480. The precoder's modulo is the 10-bit wrap, so the
levels repeat every 1024 LSB.

- **1D subsets.** Level *L* belongs to 1D subset *j* = *L* mod 4. Its points
  lie 256 LSB apart.
- **Parity.** The parity of a dimension is *j* mod 2.
- **2D subsets.** Dimensions 0 and 1 form the first half and dimensions 2
  and 3 the second. The 2D subset of a half is *t* = 2 *pa* + *pb*, where
  *pa* is the parity of its lower dimension and *pb* that of its upper one.
- **4D subsets.** Subset *z* = (*y2*, *y1*, *y0*) has the parity vector
  P(*z*) = (0, *y1*, *y2*, *y0* ^ *y1* ^ *y2*) for dimensions 0 to 3, and
  holds every point whose parities equal P(*z*) or its complement. The two
  2D pairings of *z* are therefore (*t0*, *t1*) from P(*z*) and from its
  complement.

A symbol's 16 bits are the three subset bits and 13 uncoded bits:

==========  ========================================================
bits        meaning
==========  ========================================================
*q*         pairing: the parities are P(*z*) (0) or its complement (1)
*h*\ [i]    dimension *i* uses 1D subset *j* = parity + 2 *h*\ [i]
*m*\ [i]    level within the 1D subset, *L* = *j* + 4 *m*\ [i]
==========  ========================================================

``sb_bits`` carries them as ``{q, h[3], h[2], h[1], h[0], m[3], m[2], m[1], m[0]}``
(``m[0]`` in bits 1:0, ``q`` in bit 12). The set partition is
Z^4 / D4 / RD4: subsets with the same *y0* are at squared distance 2 (in
level spacings), subsets with different *y0* at 1, and points within a
subset at 4. The code's free squared distance is 4.

Branch metrics
--------------

All metrics are unsigned integers, and every division truncates.

1. **1D distance.** For dimension *i* and 1D subset *j*,
   *v* = (*x*\ :sub:`i` + 480 - 64 *j*) mod 1024, and the distance *d* is
   *v*\ [7:0] read as two's complement (-128 to 127).
2. **1D metric.** *m1*\ (*i*, *j*) = min(255, *d*\ ^2 / 16).
3. **Parity metric.** *e*\ (*i*, *p*) = min(*m1*\ (*i*, *p*), *m1*\ (*i*, *p* + 2))
   for parity *p* = 0, 1.
4. **2D metric.** For half *h* and 2D subset *t* = 2 *pa* + *pb*,
   *M2*\ (*h*, *t*) = *e*\ (2 *h*, *pa*) + *e*\ (2 *h* + 1, *pb*) (0 to 510).
5. **4D metric.** With (*P0*, *P1*, *P2*, *P3*) = P(*z*),
   *S0* = *M2*\ (0, 2 *P0* + *P1*) + *M2*\ (1, 2 *P2* + *P3*), *S1* the same with
   every parity inverted, and *BM*\ (*z*) = min(255, min(*S0*, *S1*)).
6. **Hard decision.** The hard subset of a symbol is the *z* with the
   smallest *BM*\ (*z*), the lowest *z* among equals.

The scale puts the squared distance between neighbouring subsets (one
level spacing, 64 LSB) at 256, just above saturation. So a branch metric
saturates only on a subset that is at least one spacing away from the
received point, where its exact value no longer decides a path.

Add-compare-select
------------------

Path metrics are 12 bits and are compared modulo 4096: *a* is less than
*b* when (*a* - *b*) mod 4096 is 2048 or more. After a core reset every
path metric of both ports is 0.

For a valid slot of port *p*, each state *s'* takes the four candidates
*c*\ (*k*) = (*PM*\ [pred(*s'*, *k*)] + *BM*\ (2 *k* + *s'*\ [4])) mod 4096 and
selects in two rounds:

1. **Pairs.** *w0* is the smaller of *c*\ (0) and *c*\ (1), *c*\ (0) on a tie, and
   *d0* = (the other - *w0*) mod 4096. *w1* and *d1* come from *c*\ (2) and
   *c*\ (3) alike, *c*\ (2) on a tie.
2. **Final.** The survivor is the smaller of *w0* and *w1*, *w0* on a tie. Its
   index *k* is the 2-bit **decision**. If *w0* won,
   Δ = min(*d0*, (*w1* - *w0*) mod 4096), else Δ = min(*d1*, (*w0* - *w1*) mod 4096).
   Δ is the margin to the best competitor, and the stored 4-bit
   **difference** is min(15, Δ / 32).
3. The new path metric is the survivor.

In an empty slot every state keeps its metric, and the decisions and
differences that are written have no meaning.

**Metric spread.** Since every state reaches every other in four steps and
a branch metric is at most 255, the metrics of one port never spread by
more than 4 x 255 = 1020, and two compared candidates differ by at most
1020 + 255 = 1275. The modulo compare is exact below 2048. The model
checks the spread on every step.

**Best state.** At the last column of each block the best state of the
port is the state with the smallest path metric (modulo compare), the
lowest state number among equals.

Decision store
--------------

Each column holds the 2-bit decisions and 4-bit differences of all 32
states and the symbol. Each port has one column address every two cycles,
empty slots included, the same for its four SRAMs. The symbol word is
written in every slot of the port until the port is idle (see Clock
gating), so that no valid flag is left behind in the store. The decision
and difference words are written only with a valid column, since the
traceback reads them only there.

==============  ==========================================================
SRAM            word
==============  ==========================================================
decisions       decision of state *s* in bits 2s+1:2s
differences lo  difference of state *s* = 0 to 15 in bits 4s+3:4s
differences hi  difference of state *s* = 16 to 31 in bits 4(s-16)+3:4(s-16)
symbols         ``sym_data`` in bits 39:0, hard subset in 42:40, valid in 43,
                0 in 63:44 (in an empty slot only the valid bit has a
                meaning)
==============  ==========================================================

**Two-part store.** Block *b*'s first 34 columns go to one of three 34-word
slots and its last 10 to one of two 10-word slots:

- column *c* < 34: slot *b* mod 3 at base 34 (*b* mod 3), word *c*, or
  33 - *c* when (*b* div 3) is odd;
- column *c* >= 34: slot *b* mod 2 at base 102 + 10 (*b* mod 2), word
  *c* - 34, or 43 - *c* when (*b* div 2) is odd.

Each slot is written in the opposite direction from its previous use, so a
new block fills the words that the traceback has just read. Words 122 to
127 are not used. The block number is kept modulo 12.

Traceback and schedule
----------------------

Each port has its own traceback. A **run** starts when the last column of a
block has been written. Run *r* starts from the best state of block *r*'s
last column and reads 88 columns, newest first, one a cycle: the 44 columns
of block *r* (the merge block), then the 44 of block *r* - 1 (the decode
block). Run *r* + 1 starts in the cycle after run *r* ends, so the traceback
never idles once started. Run 0, after block 0, has no decode block: its
decode outputs are invalid.

The column in which a run is at any cycle is the **current column**. In a
current column whose valid bit is clear, the decided state and every
tracer keep their state and nothing is emitted. In a valid column with
decided state *s*:

- the decision is *u* = dec[*s*] and the decided bits are *y1* = *u*\ [0] and
  *y2* = *u*\ [1];
- the decided subset is *z* = 2 *u* + *s*\ [4];
- the next decided state is pred(*s*, *u*).

At the start of a run the decided state is the best state and every
tracer is empty.

Reliability update
~~~~~~~~~~~~~~~~~~

The stored difference belongs to the best competitor, whose identity is
not stored. The reliability update therefore follows all three competitors
of each decided branch with that branch's difference. This is the max-log
rule with the best competitor's difference applied to all three
competitors. Against the exact max-log value it lowers a reliability
wherever a competitor other than the best one decides it. It can also
miss a cheaper path that does not branch off the decided path within the
window, and then the reliability comes out higher. The model measures
both against an exact max-log computation (about 0.1% of bits came out
higher at a noise of 12 LSB, most of them at the end of a stream).

The tracers form ``REL_WINDOW`` stages of three. In a valid current column
with decided state *s*, decision *u* and difference Δ4 = diff[*s*]:

1. Each full tracer (state *t*, difference δ) takes its bits
   *v* = dec[*t*] of the current column.
2. The reliability of decided bit *i* (0 for *y1*, 1 for *y2*) is
   *R*\ [i] = the minimum of Δ4 and of δ over the full tracers whose
   *v*\ [i] differs from *u*\ [i].
3. Stage *a* + 1 takes stage *a* with each tracer moved to pred(*t*, *v*), and
   the last stage's tracers are dropped.
4. Stage 1 takes the competitors: pred(*s*, *k*) for the three *k* other than
   *u*, in rising order of *k*, each with difference Δ4.

A tracer that enters at a column is compared in the next ``REL_WINDOW``
valid columns, so the window counts symbols. Tracers neither move nor age
across an empty column.

LLR
~~~

Coded bit 0 is *y1* and coded bit 1 is *y2*. With the port's LLR scale *g*
(unsigned 4.4 fixed point, ``LLR_SCALE``), the LLR of bit *i* is::

    llr[i] = clamp(floor((u[i] ? -1 : 1) * R[i] * g / 16), -31, 31)

``sb_llr`` carries ``llr[0]`` in bits 5:0 and ``llr[1]`` in bits 11:6, as
two's complement. A positive LLR favours a 0, unless ``CTRL.LLR_NEG`` is set
(see Output, LLR sign).

The scale that applies to block *b* of port *p* is ``LLR_SCALE`` as it stands
in the cycle 229 cycles after the block's first slot, which is 47 cycles
before that slot comes out on ``sb_*``.

Re-slicer
~~~~~~~~~

The uncoded bits are sliced again from the stored symbol and the decided
subset *z*. With the parity metrics *e* of the stored symbol, computed as
in the branch metrics:

- *q* = 1 when *S1* < *S0* for subset *z* (unsaturated sums), else 0, and
  the parity of dimension *i* is P(*z*)\ [i] ^ *q*;
- *h*\ [i] = 1 when *m1*\ (*i*, parity + 2) < *m1*\ (*i*, parity), else 0,
  which gives *j*;
- *m*\ [i] = (*v*\ [9:8] + *v*\ [7]) mod 4, with *v* the 10-bit value of
  step 1 for that dimension and *j*.

A **corrected symbol** is a valid decoded symbol whose decided subset
differs from the hard subset stored with it.

Output
------

A flop LIFO of 44 entries for each port takes a decoded block in one burst
of 44 cycles, last column first, and releases one column every two cycles,
in the port's output slots. The LIFO alternates its address direction from
block to block, so the next burst writes each entry at or after the cycle
in which it is read. That holds only because the output of a block starts
at the first slot that the schedule allows.

The slot leaving on ``sb_*`` in a cycle belongs to the port that
``sym_phase`` shows in that cycle. When it is a valid decoded symbol,
``sb_valid`` is high, ``sb_port`` is that port, and ``sb_llr``
and ``sb_bits`` carry it. Otherwise ``sb_valid``, ``sb_port``, ``sb_llr``
and ``sb_bits`` are all 0. Before cycle 276 after a core reset every
output slot is empty.

LLR sign
~~~~~~~~

``CTRL.LLR_NEG`` selects the sign convention of ``sb_llr``. While it is
set, both LLRs are negated in two's complement, so that a positive LLR
favours a 1. The interface specification gives the cycle in which it acts
and its resets (:doc:`interface`, LLR sign).

The sign select stands between the 12 ``sb_llr`` flip-flops of the output
register (``u_output.sb_llr``) and the ports. It takes the bit straight
from its flip-flop in the CSRs (``u_csr.llr_negate``, on ``clk_axi``),
with no ``clk_core`` register in between. In each 6-bit field bit 0
passes, and bit *i* is inverted when ``LLR_NEG`` is set and the OR of the
lower bits is 1. The range stays -31 to +31, and 0 stays 0.

We put it after the output register for timing:

- In front of the output register it would lengthen the LIFO read, which
  has too little setup slack for it (+205.4 ps at SS in release 1.1).
- The ``sb_*`` output paths are short, because the output register stands
  against the east edge beside the pins. They kept +409.5 ps of setup slack
  at SS in release 1.1 (integration notes, Port budgets).
- In synthesis at SS, with ideal clocks and no wires, ``sb_llr`` arrives
  238 ps after the clock edge (89 ps without the sign select), which
  leaves +288 ps against the 590 ps output delay.

The ``LLR_NEG`` flip-flop and the sign select stand in the output
register's region at the east edge (Floorplan). The floorplan adds the
whole fan-in cone of each ``sb_llr`` port to the region, back to the
registers that start it, so the flop is placed beside the gates that it
drives and away from the other CSRs. Its write term and its read-back in
``CTRL`` stay with the CSRs, on ``clk_axi`` paths of a whole ``clk_axi``
cycle. The flop is on chain 15 with the other ``clk_axi`` flops.

The path from the ``LLR_NEG`` flip-flop to ``sb_llr`` runs from
``clk_axi`` to ``clk_core`` and is timed as synchronous, with the 60 ps of
setup uncertainty between the clocks (integration notes, Clocks). Since
no ``clk_core`` register holds the bit, a write applies from the symbol
shown in the ``clk_core`` cycle that begins at the write's ``clk_axi``
edge. The 12 ``sb_llr`` paths keep +300 ps of setup slack or more at SS
from any start point, the output flops and the ``LLR_NEG`` flip-flop
alike, so that the output spare groups can still serve a change at the
outputs (Spare cells). The layout stages time these ports against their
590 ps budget less the 300 ps reserve, so that every repair keeps it, while
the sign-off, the hand-off views and the final reports take the budget as it
stands. ``make output-paths`` fails below +300 ps, and no cell of these
cones is sized down for power.

Release 1.4 built the same function from spare cells, as a metal-only
change of release 1.3's layout (record of the ECO). From release 2.0 it is
part of the RTL and has cells of its own.

Schedule and latency
--------------------

The pipeline is fixed. Cycle numbers below count from the cycle *t* in
which a symbol is presented at ``sym_*`` (its slot's cycle).

=====================================  ======================================
step                                   cycle
=====================================  ======================================
input register                         *t* + 1
1D distances, 1D metrics               *t* + 2, *t* + 3
2D metrics, 4D metrics and copies      *t* + 4, *t* + 5
ACS pairs, ACS final (path metric,     *t* + 6, *t* + 7
decision and difference column)
column write (SRAM write port)         *t* + 8
best state (three stages)              *t* + 8 to *t* + 10
hard subset                            *t* + 6, *t* + 7
=====================================  ======================================

For the last slot of a block at cycle *tL* the run starts with the read
address of the newest column in cycle *tL* + 9, one cycle after its write.
The SRAM data leaves the macro in the next cycle and is registered, so the
state loop works on that column in cycle *tL* + 11, when the best state
(registered in cycle *tL* + 10) is loaded. Column *c* of a run's merge
block is worked on in cycle *tL* + 11 + (43 - *c*) and column *c* of its
decode block 44 cycles later.

For a decode column worked on in cycle *P* the reliability minimum is
registered in *P* + 1 and *P* + 2, and the LLR, the uncoded bits and the
corrected flag are written into the LIFO at the end of *P* + 2. Column *c*
of block *b* is worked on in cycle *t* + 272 - 3 *c*, where *t* is its own
slot's cycle, so its LIFO entry is written in *t* + 274 - 3 *c* and read in
*t* + 275. The output register shows it in *t* + 276.

The latency is therefore 276 cycles from ``sym_*`` to ``sb_*`` (275 from
input register to output register), for every column and both ports. For
column *c* it adds up as 2 (87 - *c*) cycles until the merge block's last
slot, 11 until the state loop starts, 87 - *c* until the run reaches the
column, 2 to the LIFO and 3 *c* + 2 in the LIFO and output register.

Margins of the store
~~~~~~~~~~~~~~~~~~~~

With the newest column read in cycle *W* + 1, where *W* is the write cycle of
the merge block's last column:

- the first part of block *r* + 1 overwrites block *r* - 2, which run *r* - 1
  read last in reverse direction, and each word is written at least 35
  cycles after it was read;
- the last part of block *r* + 1 overwrites block *r* - 1, which run *r*
  decodes; in the opposite direction word *c* - 34 is written
  *c* - 8 - δ cycles after it is read, where δ is the start delay in cycles
  after *W* (1 here), so the run may start up to 25 cycles late.

No read meets a write to the same word. An assertion in the SRAM wrapper
checks it in every simulation.

Clock range
-----------

The traceback depth is counted in slots, so the number of symbols that it
spans depends on the share of empty slots, which the core clock and the
line rate set. A run's merge block holds 44 slots. Each port has
*f*\ :sub:`core` / 2 slots a second, and a 400 MBd line fills 400 M of
them, so 44 slots hold on average::

    44 x 400 MHz / (f_core / 2) symbols

This is at least the required depth of 40 symbols only while
*f*\ :sub:`core` is 880 MHz or less. At 850 MHz one slot in 17 is empty,
and 44 slots hold about 41.4 symbols (at least 41 while the source idles no
more than three slots in any 44). At 1.0 GHz one slot in five would be
empty, and 44 slots would hold about 35.2. Longer blocks cannot make up for
a faster clock, since the latency of six blocks and 12 cycles is capped at
288 cycles, which allows at most 46 slots (36.8 symbols at 1.0 GHz).

The block's core clock must therefore stay at or below 880 MHz for a
400 MBd line, and in general at or below 2.2 times the line's symbol rate.
It must also give each port a slot for every symbol, since the block has
no backpressure, so it must be at least 800 MHz. The block is timed at
850 MHz.

Clocks and resets
-----------------

``clk_axi`` is ``clk_core`` divided by two in the PHY's clock generator, with
rising edges aligned, and both enter on the south edge. The constraints
create both on their ports, so every path between them is timed as
synchronous, and there is no synchronizer between them. Integration must
deliver the two clocks edge-aligned at the block's pins within the skew
stated in the integration notes.

Each clock domain has its own asynchronous reset input. Both inputs pass
two-stage synchronizers clocked by ``clk_axi``, which synchronize the
assertion as well as the release, so every register sees its reset change
only at a rising edge of its clock, on a timed path. A short sequence of
``clk_axi`` flops behind each synchronizer closes the AXI port one
``clk_axi`` edge before the logic behind it enters reset, and opens it only
after that logic has left reset. The core takes its reset from that
sequence through one ``clk_core`` flop. Every other flop resets
synchronously from its domain's reset or holds no reset at all (datapath
registers whose contents never reach an output before they are written).
The cycle-exact sequence and the effect of each reset alone are in
:doc:`interface`.

In scan shift mode ``scan_en`` is high and both clocks run at 100 MHz.
Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_axi`` flops,
at most 750 flops each. The two synchronizer stages of each reset are not
scanned.

The chains are ordered by clock leaf. A first order along a serpentine
through the placed block only joins the chains to their ports. Once the
clock tree is built, and before hold is repaired, every chain is stitched
again: the flops of one leaf net follow each other, and the leaves are
visited along a serpentine of their centres in stripes of 10.8 um. A hop
between two flops of one leaf launches and captures on the same clock
edge and needs no hold buffer, so only the hops between leaves may need
one. The clk_core flops are cut into 15 chains of equal length (480 or
fewer). Shift mode keeps every gate open through its test enable, so a
chain may cross gated groups. The order of every chain is given in the
hand-off view of the chains.

Clock gating
------------

Clock gating changes nothing at the ports or in the CSRs. It stops
the clock of a register group in the cycles in which the group would load
a value that nothing reads. Every gate is a ``tcd_clock_gate``, the
library's integrated clock gate, with ``scan_en`` as its test enable, so
that shift mode clocks every flop. The gate samples its enable while the
clock is low and passes or stops the rising edge that ends the cycle. Each
enable is a register or a small function of registers.

Gated groups
~~~~~~~~~~~~

In the table *X* is ``a`` or ``b``, and a group takes the rising edge at
the end of a cycle in which its condition holds.

=======================================================  ================================================================  =====================================================================
group                                                    gate                                                              condition
=======================================================  ================================================================  =====================================================================
input data register                                      ``u_input.u_data_clock``                                          the slot's port has its block enabled
front-end stages, *t* + 2 and *t* + 3                    ``u_front_end.u_distance_clock``, ``u_front_end.u_metric_clock``  the slot entering the stage is valid
2D metrics, *t* + 4                                      ``u_branch_metrics.u_half_clock``                                 the same
branch-metric copies and symbol, *t* + 5                 ``u_branch_metrics.u_copy_clock``                                 the same
hard subset, *t* + 6                                     ``u_branch_metrics.u_group_clock``                                the same
column symbol and hard subset, *t* + 7                   ``u_branch_metrics.u_column_clock``                               the same
ACS decisions and differences, *t* + 7                   ``u_acs_array.u_select_clock``                                    the same
ACS loop stages, best-state search                       ``u_acs_array.u_loop_clock``                                      the loop is open (see ACS loop gate)
column register, symbol word                             ``u_port_X.u_schedule.u_symbol_clock``                            a slot of the port, which is not idle
column register, decision and difference words           ``u_port_X.u_schedule.u_decision_clock``                          a valid slot of the port
traceback column registers, reliability, re-slicer, LLR  ``u_port_X.u_port_clock``                                         the port is not idle
decided state, tracers                                   ``u_port_X.u_tracer_clock``                                       the port is not idle, and a run starts or the current column is valid
LIFO entry *e*                                           ``u_port_X.u_lifo.g_entry[e].u_entry_clock``                      a core reset, or a write of the entry while the port is not idle
error counter *c*                                        ``u_counters.g_counter[c].u_count_clock``                         the counter's event, its clear, or a core reset
SRAM read port (``rclk``)                                ``u_sram_*.u_read_clock``                                         the SRAM's read enable
SRAM write port (``wclk``)                               ``u_sram_*.u_write_clock``                                        the SRAM's write enable
=======================================================  ================================================================  =====================================================================

The counters are *c* = 0 to 3 for ``CORR_A``, ``CORR_B``, ``PROT_A`` and
``PROT_B``. A counter loads in every cycle in which its gate passes an
edge, so its gate alone decides when it counts, and an enable that is
stuck on counts in every cycle. The flag that takes the first cycle of a
clear request stays on the free clock.

A datapath stage from the input register to the ACS pipeline holds its
value in an empty slot, where nothing reads it. The input data register is
gated by the block enable rather than by ``sym_valid``, so that its enable
comes from registers. The ACS loop stages carry the held metrics through
empty slots and the best-state search must report the best of a port's
held metrics at an empty last column, because the next run starts from
it, so neither follows the slot. The other registers of the first loop
stage belong to it and follow the loop's gate.

Each SRAM port is clocked only in its access cycles. The decision and
difference SRAMs are written with valid columns only, the symbol SRAM in
every slot of a port that is not idle, and all four are read in every cycle
of a running traceback while the port is not idle.

With both ports idle only the CSRs, the clear flags of the counters, the
reset sequences, the slot phase, the schedules, the enable pipeline and the
clock trees above the gates keep their clocks.

The best-state search stays on the loop gate and has no gate of its own.
A port's traceback takes the search's result only once in each run, when
the run's state loop starts (Schedule and latency). A search that loaded
in more cycles than these would change no output, so the enable of such a
gate could not be checked at the ports.

Applied enables
~~~~~~~~~~~~~~~

The enable that applies to a block (Slots and ports) travels down the
pipeline with the block's slots. For every slot between the input register
and the column stage its applied enable is kept, and the idle decision reads
those in flight and the one at the column stage, never the ``CTRL.EN`` bit
alone.

Idle port
~~~~~~~~~

Port *p* is **idle** at the end of every cycle in which all of these hold:

1. its ``CTRL.EN`` bit is 0;
2. the last three whole blocks of the port written to its store had their
   applied enable off, so that every used word of the symbol SRAM holds a
   clear valid flag;
3. no slot of the port with its applied enable on lies between the input
   register and the column stage;
4. its LIFO holds no valid entry.

The idle flag is a register. While it is set the port's gated groups and
its four SRAMs get no edge, and its schedule (column, block, read and LIFO
counters) and its output slots go on, so that the port resumes in step with
the cycle count and ``sym_phase``. A core reset clears the flag and the
count of disabled blocks.

Let *E* be the first cycle in which ``CTRL.EN`` of port *p* reads 0, and
*t0* the cycle of the first slot of the first block of the port that
begins at or after *E* (*E* <= *t0* <= *E* + 87). Condition 2 holds from
cycle *t0* + 270. Condition 4 holds once the LIFO has sent the last valid
symbol of the block before and the next burst has overwritten its entry:
column *c* of that block leaves its entry at the end of cycle
*t0* + 231 + *c*. So the gated groups of the port take their last edge at
the end of cycle *t0* + 270, or of *t0* + 232 + *c* when the block before
*t0* has a valid symbol in a column *c* of 38 to 43, at most *t0* + 275.
That is 270 to 362 cycles after *E*.

The port's gates open whenever its ``CTRL.EN`` bit is 1, whatever set it (a
write or an AXI reset). With the bit high from cycle *E*, the idle flag
clears at the end of *E*, and the gated groups take the edge at the end of
*E* + 1 again, where their own conditions hold. The first slot of a block
that the enable applies to comes at *E* or later and reaches the column
register at the end of its cycle *t* + 7, so nothing of that block is lost.
An enable that is set and cleared again without a block's first slot in
between opens the gates for those cycles, and they close again at once.

ACS loop gate
~~~~~~~~~~~~~

The two ACS loop stages hold the metrics of both ports and swap them in
every cycle, held metrics too. The loop gate stops both stages and the
best-state search while both ports are idle. Its register is set or cleared
only at the end of a cycle in which ``sym_phase`` is 1, and it is set during
a core reset, when the gate also passes every edge.

- It closes at the end of the first cycle *Z* with ``sym_phase`` 1 in which
  both idle flags read 1. The last edge that the loop takes ends *Z*.
- With either idle flag clear from cycle *E* + 1, it opens at the end of the
  first cycle *Z'* >= *E* + 1 with ``sym_phase`` 1, so the loop takes the
  edge at the end of *Z'* + 1 again, *E* + 2 or *E* + 3.

The loop misses the edges at the end of *Z* + 1 to *Z'*, an even number, so
each port's metrics come back into the stage they left. The first valid
slot of a resumed port enters the pair compare in its cycle *t* + 5, at
least *E* + 5, when the loop runs again, and the best-state search has
three cycles to refresh long before the port's next run starts from it.

Floorplan
---------

The data flow runs west to east, and the floorplan follows it. The core
and die are the PHY's slot for the block. They are fixed in the flow's
settings and not derived from the netlist: a core of 3,072 sites by 384
rows (165.888 x 103.68 um, 17,199 um2), and a die that adds 2.16 um (eight
rows) on every side, 170.208 x 108.00 um (18,382.5 um2). The slot was sized
at release 1.0 and has not changed since. At ``REL_WINDOW`` 24 the scan netlist's standard
cells took 5,702 um2 and the eight SRAMs 8 x 280.9 = 2,247 um2. At 46%
starting utilization the core needs 17,280 um2, which at 1.6:1 is about
166.3 x 103.9 um, and snapped to the rows (0.27 um) and sites (0.054 um)
it is the core above.

A new netlist is laid out in the same core, so that the die, the pins, the
SRAM places and the grid stay. The floorplan reports the utilization that
the netlist gives in it, and the floorplan check holds it to 46% plus or
minus 0.5% (7,826 to 7,998 um2 of cells and SRAMs). Release 1.3's netlist
filled it to 46.04% and release 2.0's to 46.02%, which leaves about 83 um2
of growth. A netlist outside the window must be
made smaller, or the PHY must give the block a new slot, since the flow
derives no outline of its own. ``make check-pins`` holds the hand-off
LEF's outline and pins equal to release 1.3's.

=============  ============  ===================================================
band           x (um)        contents
=============  ============  ===================================================
west           2.2 to 12.7   symbol pins at mid-height, input register, front end,
                             branch metrics
ACS            12.7 to 63.7  the 32 ACS units as eight butterflies, placed first
macros         63.7 to 117   port A SRAMs against the north edge, port B SRAMs
                             against the south edge, best state, schedules, CSRs
                             and counters between the rows, AXI pins above
east           117 to 168    traceback, reliability, re-slicer and LIFO of port A
                             (north) and port B (south), output register with
                             the LLR sign select and ``LLR_NEG``, sb pins
=============  ============  ===================================================

The band widths keep the plan's proportions (12, 58, 55 and 58 parts). The
macro band is set by the SRAMs: four of 8.36 um, each with a 5 um pin
channel on its west side, fill 53.4 um. Each row is 33.6 um high, so
36.5 um stay between the rows for the logic that both ports share. The
SRAMs stand upright (R0) with their pins facing west, toward the ACS array
that writes them, and flush with the core edge, since rows shorter than
14 um beside a macro get no taps. Each channel carries a soft placement
blockage.

Each unit is started in its band by a placement guide that finds its cells
by their instance name. An unguided placement put the ACS array between
the SRAM rows, and a hard region shut other logic out of the band.

Pins: ``sym_*`` on the west edge at mid-height, ``sb_*`` on the east edge at
mid-height, ``s_axi_*`` on the north edge over the port A row, clocks, resets
and scan at the middle of the south edge.

Power grid: rails on M1 and M2, straps on M5 (5.4 um pitch), M6 (5.4 um)
and M7 (5.4 um), and the chip grid on M8 and M9 (2.0 um straps every
6.0 um, the widest the layers allow) drawn over the block. The upper
straps are this dense because the block is fed only at the bump points,
and the SRAMs' current must spread from there (see the runs record of the
IR drop). The block's supply pins are its M9 straps. The SRAMs join the grid
through their M4 rails and M5 straps over them. Signals use M1 to M7.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a small change of
function can be made in the metal layers alone. The changes that we expect
are of two kinds. A new CSR field takes one flop on ``clk_axi``, a write
term with its reset (an AO22 or a mux and an inverter) and a read-back term
in the read multiplexer. A change on an output path takes tens of gates:
the LLR sign select, which release 1.4 built from spares, takes 10 XOR or
XNOR gates and about 18 two-input gates for the carry terms, behind the
output register.

Every group has the same mix:

=========  =====  =====================================================
cell       count  use
=========  =====  =====================================================
NAND2x1    2      any two-input function, carry and decode terms
NOR2x1     2      the same in the other polarity
INVx1      2      polarity
XOR2x1     1      sums, negation, parity
XNOR2x1    1      the same with an inverted input
AO22x1     1      a two-input multiplexer or an and-or read-back term
BUFx2      1      a long ECO wire or a hold delay
SDFHx1     2      registers, the scan flop that the design uses
TIELOx1    1      ties every input of the group
=========  =====  =====================================================

A group stands within 20 um in x and in y of every row position, which
keeps the wire from a spare to any load under about 40 um. The grid pitch
is therefore at most 40 um. The core (165.89 x 103.68 um) takes five
columns and three rows, at 33.18 and 34.56 um. Two grid points fall on
SRAMs, and each moves to the nearest row position, in the pin channel west
of the SRAM. One more group covers the channel rows at the north edge that
are left beyond reach. Five denser groups stand in a column 6 um west of
the output register, so that with the grid group beside it six XOR2, six
XNOR2, 24 NAND2 and NOR2 and 12 inverters lie within 20 um of every
``sb_llr`` flop, enough for the negation above. Two more stand at the CSR
registers, whose four flops are on ``clk_axi``. That makes 23 groups and
299 cells, about 0.8% of the placed cells.

The groups are placed by script after global placement, from the core
outline and the rows, which stop short of the SRAMs, and are legalized with
the rest. Every input of a group is tied to its own tie cell, and the
outputs are left open. The supplies are joined before dont_touch is set on
the gates and tie cells, because the supply connection passes over
dont_touch cells. The spare flops are clocked, since a flop with a tied
clock is an unclocked register to the constraint checks. The flops of the
CSR groups are on ``clk_axi``. Every other spare flop joins the clock net of
the nearest LIFO entry gate or counter gate, by the centre of its
registers. A LIFO entry passes 45 edges in 3,999 cycles of the workload,
and a counter none, so these flops cost almost no clock power. They carry
no dont_touch, so that the tree builder connects them. The scan order, the
restitch and its sweep of repeaters that drive nothing pass over the spares
by their prefix ``spare_``, as do the skew figure and the chain check while
a spare drives nothing.

The ``sb_llr`` output paths are kept at +300 ps of setup slack or more at
the slow corner from any start point, through the sign select (Output, LLR
sign), so that a later change can put more logic between the output
register and the ports with the spares of the output groups. Release 1.2
had +409.7 ps on the worst of them, before the sign select. The flow has
no power recovery pass, so no cell on these paths is sized down for power.

Floorplan of the north-south derivative
---------------------------------------

Release 2.1 places the decoder in a second PHY floorplan, between the
equalizer to the north and the LDPC decoder to the south, in a slot of the
same area with its long side north-south. The chip's M8 and M9 keep their
directions in both PHYs, so the released layout cannot be turned a quarter
at the top. The derivative is laid out from release 2.0's RTL, constraints
and flow, and only the outline's own settings differ. Symbols enter on the
north edge, soft bits leave on the south edge, the AXI4-Lite slave is on
the east edge, and clocks, resets and scan are on the west edge.

Outline
~~~~~~~

The die is the slot, given in the settings and not derived from the
netlist (design review, N1). We take release 2.0's core with its sides
swapped and round each side down to whole sites (0.054 um) and rows
(0.27 um). The 103.68 um side is exactly 1,920 sites, and the 165.888 um
side is 614.4 rows, so the core is 614 rows (165.78 um) high. The die
keeps release 2.0's margin of 2.16 um on every side, and it is 29.2 um2
under the goal of 18,400 um2. The floorplan check divides the outlines of
all cells and SRAMs, tap cells excepted, by the core area. Release 2.0's
46.02% is 7,915.1 um2 (within 0.9 um2), of which the SRAMs take
8 x 8.36 x 33.6 = 2,247.2 um2 and the standard cells about 5,667.9 um2.

=============================  ==================  ==================
item                           release 2.0         derivative
=============================  ==================  ==================
core, sites x rows             3,072 x 384         1,920 x 614
core (um)                      165.888 x 103.68    103.68 x 165.78
core area                      17,199.3 um2        17,188.1 um2
die (um)                       170.208 x 108.00    108.00 x 170.10
die area                       18,382.5 um2        18,370.8 um2
utilization at 7,915.1 um2     46.02%              46.05%
growth to the check's 46.5%    82.6 um2            77.4 um2
=============================  ==================  ==================

The floorplan reports 46.05% for release 2.0's netlist (run ``ns-first``).

614 rows are not a whole number of release 2.0's eight-row groups, which
only keep an SRAM row against the north edge on the M4 tracks. No SRAM
stands there in the derivative, so its settings drop the rule (608 rows
would give 46.505%, outside the check, and 616 rows an 18,429.1 um2 die).

SRAM arrangement
~~~~~~~~~~~~~~~~

The SRAM (``fakeregfile_128x64``) is 8.36 um wide and 33.6 um high. All of
its signal pins lie on M4 along its west edge in R0, the read data in the
lowest 9.1 um and the write data, addresses, enables and clocks above. M4
runs east-west, so the SRAMs stay upright with a 5 um pin channel on their
pin side, as in release 2.0. One row of eight would need 8 x (8.36 + 5.0) =
106.88 um of the 103.68 um width. We compared two arrangements of two
groups of four:

- **Two rows of four** across the block between the ACS band and the port
  band, each 53.54 um wide and centred, 2.16 um apart (their two halos).
- **Two side columns of four** against the west and east edges, mirrored
  so that their pins face the logic (MY in the west column, R0 in the
  east), each 4 x 33.6 + 3 x 2.16 = 140.88 um high.

The write distance is taken from the centre of the ACS band to the middle
of each SRAM's write pins, and the read distance from the middle of its
read-data pins to the centre of its port's half of the port band
(Manhattan, with the bands below). Release 2.0 is measured the same way.

================  =================  =============  =============
arrangement       ACS band (um)      write (um),    read (um),
                                     mean, worst    mean, worst
================  =================  =============  =============
release 2.0       50.95 x 103.68     85.6, 109.5    66.1, 95.2
two rows          103.68 x 50.90     69.6, 95.7     52.5, 78.6
two columns       103.68 x 14.37     95.7, 148.0    63.6, 102.9
                  and 76.96 x 49.23
================  =================  =============  =============

We choose the two rows. Their distances are shorter than release 2.0's,
and the ACS band is release 2.0's band turned a quarter. The columns span
85% of the core height, so one end of a column lies far from the ACS band
or the port band in any order of the SRAMs, and the ACS array must wrap
round the column tops. The gaps between SRAMs cost about the same in both
(115 and 173 um2).

Port A owns the west two SRAMs of each row and port B the east two. The
north row, nearer the ACS array, holds the decision and low-difference
SRAMs. Every SRAM is R0, and each x is the site nearest the planned place
that puts an M5 track on the SRAM's pins, as in release 2.0.

=====  ======  ==========================  ==========================
row    y (um)  port A, x (um)              port B, x (um)
=====  ======  ==========================  ==========================
north  72.912  dec 32.346, dlo 45.738      dec 59.130, dlo 72.522
south  37.152  dhi 32.346, sym 45.738      dhi 59.130, sym 72.522
=====  ======  ==========================  ==========================

With their channels the rows span x = 27.35 to 80.88 um and y = 37.15 to
106.51 um, leaving a strip about 25 um wide on each side. The floorplan
check reads these places, the aspect (0.625) and the pin edges from the
derivative's settings.

Bands
~~~~~

In release 2.0 the SRAM section is four SRAMs with their channels wide
(53.44 um), and the other bands share the rest of the width as 12, 58 and
58 parts (10.54, 50.95 and 50.95 um). Their densities are not even, so
each band keeps its area and density. The derivative's core width is
release 2.0's core height, so each band is as high as it was wide, less
0.08% for the shorter long side.

======  ===========================  ===========  ===========  =======
band    units                        cells (um2)  2.0 (um2)    density
======  ===========================  ===========  ===========  =======
front   front end, branch metrics    318.0        1,093.0      29.1%
ACS     ACS array                    1,516.7      5,282.8      28.7%
shared  best state, schedules, CSRs  392.0        1,949.5      20.1%
ports   tracebacks, LIFOs, ports     2,486.5      5,282.8      47.1%
======  ===========================  ===========  ===========  =======

Cell areas are release 2.0's synthesis by unit (run record, Size held),
before the scan swap, without the top's glue (279.3 um2) and 18 smaller
units (145.0 um2), which the record gives only as sums. The shared band
is release 2.0's SRAM section less the SRAMs and channels. North to
south, the derivative's bands are:

======  ===================  ======  ========================================
band    y (um)               height  contents
======  ===================  ======  ========================================
front   157.407 to 167.940   10.533  ``sym_*`` pins, input register, front
                                     end, branch metrics
ACS     106.512 to 157.407   50.895  ACS array, placed first
macros  37.152 to 106.512    69.360  SRAM rows, shared logic beside the north
                                     row, port logic beside the south row
ports   2.160 to 37.152      34.992  traceback, reliability, re-slicer and
                                     LIFO of port A (west) and port B
                                     (east), output register, ``sb_*`` pins
======  ===================  ======  ========================================

The strips beside the north row give the shared logic 1,739 um2 (22.5%
dense), with the CSRs and counters in the east strip, level with the AXI
pins. The port logic gets the port band and the strips beside the south
row, 5,367 um2 (46.3%). The output register is held in a region 4.32 um
deep along the south core edge, from 2.16 um west of the first ``sb_*`` pin
to 2.16 um east of the last, and the fan-in cones of the ``sb_llr`` ports
join it as in release 2.0. At the first placement the standard cells fill the front band to 29.7%,
the ACS band to 38.5%, the SRAM band to 35.1% and the port band to 50.3%
of its area less the SRAMs (run ``ns-first``).

Pins
~~~~

The pins keep release 2.0's order and spacing along their edges. They are
release 2.0's pin plan turned a quarter clockwise, a pin at (*x*, *y*)
going to (*y*, 170.088 - *x*), the die height less 12 nm so that every pin
stays on its track. North and south pins move from M4 to M5, east and west
pins from M5 to M4. Both clocks enter the west edge at y = 73.0 and 74.8 um.

=====  =====================  =====  ===========  ==============  ========
edge   pins                   count  at 0.096 um  span (um)       edge (um)
=====  =====================  =====  ===========  ==============  ========
north  ``sym_*``              43     4.1 um       61.9 to 66.0    103.68
south  ``sb_*``               27     2.6 um       58.3 to 66.0    103.68
east   ``s_axi_*``            104    10.0 um      53.1 to 106.4   165.78
west   clocks, resets, scan   37     3.6 um       73.0 to 96.9    165.78
=====  =====================  =====  ===========  ==============  ========

At release 2.0's pitch of 0.096 um (two tracks) the AXI pins take 6% of
the east edge, the most of any edge, and all 211 signal pins would fit on
one short edge.

Power grid
~~~~~~~~~~

The grid keeps release 2.0's layers, widths and pitches (M5 to M7 at
5.4 um, M8 and M9 2.0 um wide every 6.0 um). M9 still runs north-south,
now along the long side. By release 2.0's rule (first strap centred 2.0 um
in, the other rail 3.0 um further, every strap inside the core) the supply
pins are 17 VSS and 17 VDD straps on M9, 165.8 um long, against 28 and 27
of 103.7 um, and M8 takes 55 straps against 34.

The feed-point script centres a 50 um bump grid for each rail on the core,
offsets the VSS grid by half a pitch both ways, and puts a 16 um pad with a
point every 4 um on each M9 strap of its rail under the pad. On the new
outline the bump grid is release 2.0's turned a quarter:

====  ==============  ==============================  =====  ======
rail  bumps x (um)    bumps y (um)                    bumps  points
====  ==============  ==============================  =====  ======
VDD   4, 54, 104      35.05, 85.05, 135.05            9      90
VSS   29, 79          10.05, 60.05, 110.05, 160.05    8      100
====  ==============  ==============================  =====  ======

Release 2.0 has 104 VDD and 110 VSS points. The west VDD bumps land 1.84 um
inside the core and reach one strap each. Every SRAM lies within 25 um of a
VSS bump row, against 10 to 27 um for the north SRAM row of the east-west
layout, where the IR record found the worst VSS drop. The static drop must
stay at 0.90% or less on each rail, and the derivative's release layout
gives 0.766% on VDD and 0.806% on VSS (run ``release-2.1``).

Spare cells
~~~~~~~~~~~

With release 2.0's reach of 20 um in x and in y, the core takes three
columns at 34.56 um and five rows at 33.156 um, 15 grid groups. The two
points at x = 54.00 um, y = 51.89 and 85.05 um fall on ``u_sram_sym_a``
and ``u_sram_dlo_a`` and move to the channel west of the third SRAM of
each row (x = 55.18 um). Worked through on the planned SRAM places, with
the rows cut at the halos, the cover rule leaves no row position out of
reach, so no channel group is added.

Five denser groups stand in a row 6 um north of the ``sb_llr`` registers'
centre, 5.4 um apart west to east, and two stand 6 um west of the CSR
registers, 5.4 um apart north to south, with their flops on ``clk_axi``.
That makes 22 groups and 286 cells, against release 2.0's 23 groups and 299
cells. A group is wider than the 5.4 um pitch, so the five output groups
interleave along the row; each keeps its 13 cells within reach of the
output flops. The final layout holds 22 groups of 13 cells, 286 in all, with six groups within reach of the output flops and two at the CSRs (``make check-spares`` on the final layout of run ``release-2.1``).

The README shows the derivative's placement by unit.

Placement density and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the tall outline the port logic spreads along the SRAM rows, and the
derivative's first layout (run ``ns-first``) carried 2,348 buffers from
the timing-driven placer against release 2.0's 2,098. They took 0.32 mW
more under the workload at TT, and the layout took 22.448 mW against the
target of 21.70 mW. Two settings of the derivative's own therefore differ
from release 2.0's, whose layout stays as released:

- The placer packs the cells to a target density of 70% in place of 60%.
  The placed wire is about 5% shorter (245,454 against 257,434 um of
  half-perimeter), and the placer adds 2,142 buffers.
- The ECO stage gives the setup slack beyond 30 ps at SS on the extracted
  wires to power. Cells are sized down or take a slower threshold, the
  nets at their pins are routed again, and limits, setup and hold are
  checked once more. The cells of the ``sb_llr`` ports' fan-in cones keep
  their sizes, since they hold the output reserve. The 30 ps leave the
  sign-off's floor of +15 ps with room for the new routes.

The recovery prices power with the timer's default activity. On the first
layout the workload's own activity, from the routed netlist's simulation,
chose cells that saved about 0.05 mW more by the same count, which does
not pay for a simulation ahead of the ECO stage. The release layout's
figures are in the README and the integration notes.

Clocking
--------

Both clocks enter at the middle of the south edge (the west edge on the
derivative) and each has its own tree. The trees are built with matched insertion delays, so that
``clk_axi`` and ``clk_core`` stay edge-aligned at the registers, since every
path between them is timed as synchronous. The SRAM clock pins are tapped
from the tree about 60 ps ahead of the registers at the slow corner, so
that the macros' 50 ps hold on their inputs is met without buffer chains,
which their write paths can afford. A register on an early leaf still
leaves less, so the ECO stage puts a buffer in front of every SRAM input
with under 20 ps of hold slack at the fast corner. The constraints are read again after
the tree, so that the port budgets count from the mean arrival at the
port registers.

Each clock gate stands at the root of its group. The 17 gates that pass
every edge or every other one under load (the input, front-end,
branch-metric, ACS, column-register, port and tracer gates) are placed at
the centre of their registers before the tree is built. The tree's leaves
are BUFx12f cells of up to 64 clock pins. At the slow corner a BUFx12f
reaches the 60 ps clock slew with 52 fF, and 64 flop clock pins take
29.6 fF, which leaves about 130 um of wire to a leaf. Every group of up to
64 registers (a LIFO entry of 27, a counter of 32) therefore has one leaf
buffer, and a gate never drives its registers directly. A limit on the
span of a leaf split the long thin groups of the west band and raised the
buffer count, so none is set. Each gate drives all of its group's
registers through a subtree of its own, so a closed gate also stops the
buffers below it, and the free part of the tree is little more than the
trunk. The tree builder balances every branch below a gate against the
free registers and the other branches, to the same skew limit as the rest
of the tree, and it feeds each gate from the trunk at the depth at which
the branch ends with the others. The gate of a large group therefore sits
near the clock pin (the ACS loop gate, over 1,600 registers) and that of a
small one further down (a LIFO entry, 27 registers). The SRAM gates are
the exception. They sit beside the SRAM clock pins that they drive, and
both gates of an SRAM hang on the buffer that is tapped for the lead, so
their delay is part of it.

Once the tree is built, the leaf buffers are sized down where the balance
allows. At TT BUFx4f, BUFx6f, BUFx8 and BUFx12f take 1.5, 2.1, 2.3 and
4.1 fJ an edge with their input pins, but a smaller cell is also slower
(at the slow corner a BUFx4f leaf of 25 registers takes 36 ps, a BUFx12f
24 ps). Each leaf therefore takes the smallest cell that keeps its
registers within 55 ps of slew, their mean arrival within 5 ps of one
common arrival and within the range of leaf means that the builder left,
and otherwise keeps its BUFx12f. The common arrival is the one that saves
the most clock energy under load. A leaf behind a LIFO entry or counter
gate, which passes few edges, counts a hundredth. Buffers that feed clock
gates keep the builder's cell, since the builder balanced the branches
below the gates with it. In release 1.2 the leaves were sized on slew
alone, and the buffer that feeds the front-end and branch-metric gates was
sized with them. Those gates' 384 registers then ended 24 to 27 ps behind
the mean, and the ``clk_core`` register skew at the slow corner rose from
21.1 to 44.9 ps.

The ``clk_core`` register skew at the slow corner must stay at 25 ps or
less, and ``make check-clocks`` fails above it. The builder alone leaves
about 21 ps (18.8 ps at release 1.0, 21.9 ps at release 1.1): its leaf
means lie within about 10 ps of the register mean, and the registers of a
leaf within a few picoseconds of each other. The bound keeps 4 ps over that
for the sizing. A picosecond of skew at the slow corner costs a path
between an early and a late leaf about 0.6 ps of hold at the fast corner,
where release 1.2 kept only +5.8 ps.

From release 2.0 the leaves are sized only inside a window of 20 ps that
ends at the latest register, and the tree stage then repairs the skew by
its placement estimate: the gate of the latest register takes a faster
cell, or the leaf of the earliest register, or the buffer that feeds its
gate, a slower one. The router can still lengthen a clock net beyond the
estimate, by 4 to 5 ps of skew on the east-west layouts and 8.3 ps on the
derivative's first layout, where two nets of port A's branch took detours.
The ECO stage therefore measures the skew again on the extracted
parasitics. Where it exceeds 25 ps, the gate of the latest register takes
the LVT cell of its own size, which has the RVT cell's footprint and pins,
so that no cell or wire moves, until the skew is within 20 ps or that
register has no such gate. Hold is repaired after it as before.

Units
-----

===================  =====================================================
unit                 module
===================  =====================================================
input register       ``tcd_input``: slot phase, enables, protocol errors
front end            ``tcd_front_end``: 1D distances and metrics
branch metrics       ``tcd_branch_metrics``: 2D and 4D metrics, hard subset
ACS array            ``tcd_acs_array`` of 32 ``tcd_acs_unit``
best state           ``tcd_best_state``
schedule and store   ``tcd_schedule`` per port, eight ``tcd_sram_2p``
traceback            ``tcd_traceback`` per port, with ``tcd_tracer`` stages
re-slicer, LLR       ``tcd_reslicer``, ``tcd_llr`` per port
output               ``tcd_lifo`` per port, ``tcd_output``
CSRs and counters    ``tcd_csr`` (``clk_axi``), ``tcd_counters`` (``clk_core``)
wrappers             ``tcd_sram_2p``, ``tcd_clock_gate``, ``tcd_reset_sync``
===================  =====================================================

The branch-metric register is duplicated for each pair of butterflies to
cut the broadcast fan-out. The ACS loop holds two register stages, and the
ports alternate through them, so each port's recursion closes in its own
two-cycle slot and the two stages hold both ports' metrics. No third stage
may enter the loop.
