Moosilauke-TCD interface
========================

This is what is seen at the ports and registers of ``tcd``. The function
behind them is in the specification (:doc:`spec`). Nothing here differs
from release 1.4: the ports, the registers and the cycles in which they
act are the same.

Ports
-----

=================  =====  ===  ========  ============================================
port               width  dir  clock     use
=================  =====  ===  ========  ============================================
``sym_valid``      1      in   clk_core  a symbol is presented this cycle
``sym_port``       1      in   clk_core  port of the symbol (0 = A, 1 = B)
``sym_data``       40     in   clk_core  samples, dimension *i* in bits 10i+9:10i
``sym_phase``      1      out  clk_core  port whose slot this cycle is
``sb_valid``       1      out  clk_core  a decoded symbol leaves this cycle
``sb_port``        1      out  clk_core  port of the decoded symbol
``sb_llr``         12     out  clk_core  LLR of coded bit 0 in 5:0, bit 1 in 11:6
``sb_bits``        13     out  clk_core  uncoded bits
``s_axi_aw*``      13     in   clk_axi   ``awvalid``, ``awaddr[7:0]``, ``awprot[2:0]``
``s_axi_awready``  1      out  clk_axi
``s_axi_w*``       37     in   clk_axi   ``wvalid``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_wready``   1      out  clk_axi
``s_axi_b*``       3      out  clk_axi   ``bvalid``, ``bresp[1:0]``
``s_axi_bready``   1      in   clk_axi
``s_axi_ar*``      12     in   clk_axi   ``arvalid``, ``araddr[7:0]``, ``arprot[2:0]``
``s_axi_arready``  1      out  clk_axi
``s_axi_r*``       35     out  clk_axi   ``rvalid``, ``rdata[31:0]``, ``rresp[1:0]``
``s_axi_rready``   1      in   clk_axi
``clk_core``       1      in             core clock, 850 MHz
``clk_axi``        1      in             AXI clock, ``clk_core`` divided by two
``rst_core_n``     1      in   async     core reset, active low
``rst_axi_n``      1      in   async     AXI reset, active low
``scan_en``        1      in             scan shift enable, 0 in functional mode
``scan_in``        16     in             scan chain inputs
``scan_out``       16     out            scan chain outputs
=================  =====  ===  ========  ============================================

``awprot`` and ``arprot`` are accepted and ignored. Every input is sampled
on the rising edge of its clock, and every output changes only after it.

Symbols
-------

``sym_phase`` is low in port A's slots and high in port B's, and toggles in
every cycle from cycle 0 after a core reset (it is low during reset). The
source presents port *p*'s symbol in a cycle where ``sym_phase`` equals *p*,
with ``sym_port`` = *p* and ``sym_valid`` high, and idles in whole slots
(``sym_valid`` low). The traceback spans at least 40 symbols while the
source leaves at most four of any 44 consecutive slots of a port empty. A
400 MBd line at 800 to 880 MHz does that when each symbol takes its port's
next slot. Symbols before a longer idle or a disabled block are decided on
fewer. A symbol with ``sym_port`` unlike ``sym_phase`` is
dropped and counted as a protocol error (``PROT_A`` or ``PROT_B``, by
``sym_port``). There is no backpressure.

Each slot leaves on ``sb_*`` exactly 276 cycles after its cycle, so
a valid symbol always leaves with ``sb_port`` equal to ``sym_phase``. ``sb_valid`` is high only for a
valid decoded symbol, and when it is low ``sb_port``, ``sb_llr`` and
``sb_bits`` are 0.

Registers
---------

The AXI4-Lite slave decodes ``addr[7:2]``. Every response is OKAY. An
address that is not in the table reads 0 and ignores writes.

=======  =============  ======  =======================================================
offset   name           access  fields (reset value)
=======  =============  ======  =======================================================
0x00     ``CTRL``       RW      [0] ``EN_A`` (1), [1] ``EN_B`` (1): port enables,
                                [2] ``LLR_NEG`` (0): LLR sign
0x04     ``LLR_SCALE``  RW      [7:0] LLR scale, unsigned 4.4 fixed point (0x10, which is 1.0)
0x08     ``CORR_A``     RW1C    [31:0] corrected symbols of port A, saturating
0x0C     ``CORR_B``     RW1C    [31:0] corrected symbols of port B, saturating
0x10     ``PROT_A``     RW1C    [31:0] protocol errors of port A, saturating
0x14     ``PROT_B``     RW1C    [31:0] protocol errors of port B, saturating
0x18     ``INFO``       RO      [7:0] ``REL_WINDOW``, [24:16] latency in cycles (276)
=======  =============  ======  =======================================================

Unused bits read 0. ``CTRL`` and ``LLR_SCALE`` take byte 0 of a write only
when ``wstrb[0]`` is high. A write of any data to a counter, with any
strobes, clears it (RW1C here means "any write clears"). The counters
count in ``clk_core`` and are read and cleared over the synchronous path
between the two clocks.

- **Enables.** ``EN_A`` and ``EN_B`` take effect at the first slot of the
  port's next block (see the specification, Slots and ports). A disabled
  port's slots are empty: its path metrics hold and its outputs have
  ``sb_valid`` low.
- **LLR scale.** Each port takes ``LLR_SCALE`` once per decoded block,
  47 cycles before the block's first symbol leaves on ``sb_*``.
- **Corrected symbols.** A valid decoded symbol whose decided subset differs
  from its hard decision. The count rises at the clock edge that presents
  the symbol on ``sb_*``.
- **Protocol errors.** The count rises at the edge at the end of the cycle
  after the symbol was presented (it shows from two cycles after).

Clock gating
~~~~~~~~~~~~

The block stops the clocks of the parts that a port does not use while it
is disabled (see the specification, Clock gating). Nothing at the ports
depends on it. Every output slot, register read and count is the same in
every cycle as without gating, and the latency stays 276 cycles for every
symbol.

A ``CTRL`` write takes effect in the ``clk_core`` cycle that begins at the
``clk_axi`` edge that writes the register (cycle *E*).

- **Closing.** After ``EN_A`` or ``EN_B`` is cleared, the port's gated
  registers and SRAMs take their last clock edge 270 to 362 cycles after
  *E*, once three whole blocks of the port have passed with the enable off
  and its last decoded symbol has left the LIFO. When both ports are idle,
  the ACS loop stops one or two cycles after the later port.
- **Opening.** When the bit is set again, by a write or by an AXI reset, the
  port's gates pass the edge at the end of cycle *E* + 1, and the ACS loop
  runs again from the edge at the end of *E* + 2 or *E* + 3. A block to
  which the enable applies begins at *E* or later, so none of its symbols
  is lost.
- **Core reset.** A core reset opens every gate.

LLR sign
~~~~~~~~

``LLR_NEG`` selects the sign convention of ``sb_llr``. At 0, its reset
value, a positive LLR favours a 0. At 1 the block can feed an LDPC decoder
that takes an LLR as log P(1)/P(0): both 6-bit LLRs of every valid symbol
are negated in two's complement. Bit *i* of a field is inverted when any
lower bit of the field is 1. The LLRs stay within -31 to +31, and 0
stays 0.

- ``sb_valid``, ``sb_port``, ``sb_bits``, the counters and the latency
  (276 cycles) do not depend on the bit, and an empty slot stays all 0.
- The bit acts on each symbol as it is shown, with no wait for a block
  boundary. The first symbol shown with the new sign is the one shown in
  cycle *E* of the write (see Clock gating), whether the write sets or
  clears the bit. A block can therefore leave partly in each convention.
- A ``CTRL`` write with ``wstrb[0]`` low leaves the bit.
- A core reset alone leaves the bit. An AXI reset clears it at the fifth
  ``clk_axi`` edge of the assertion (the first edge at which the AXI domain
  is in reset, see Resets), and the symbols shown from the ``clk_core``
  cycle that begins at that edge are plain.
- ``sb_llr`` is not driven straight from a flip-flop. The output register
  and the ``LLR_NEG`` flip-flop on ``clk_axi`` reach it through the sign
  select, so ``sb_llr`` settles later after a clock edge than
  ``sb_valid``, ``sb_port`` and ``sb_bits``. It still changes only after a
  rising edge of ``clk_core``, and it is timed against the same output
  budget as the other ``sb_*`` outputs.

Transfers
~~~~~~~~~

The slave holds one write and one read at a time, and each step below
happens at a rising edge of ``clk_axi``.

- **Write.** ``awready`` is high while no write address is held and no
  write response is pending, and ``wready`` likewise for write data. The
  address and the data may come in either order, in the same cycle or
  apart. At the edge after the later of the two handshakes the register is
  written and ``bvalid`` rises. It stays high until ``bready``.
- **Read.** ``arready`` is high while no read address is held and no read
  response is pending. At the edge after the address handshake, ``rdata``
  is sampled and ``rvalid`` rises. It stays high until ``rready``, and
  ``rdata`` holds its value until the next read is sampled (0 after an AXI
  reset).
- Reads and writes are independent. When a read samples a register at the
  same edge as a write writes it, the read returns the old value.
- A counter clear takes effect at the first ``clk_core`` edge after the
  write's edge. When a clear and an increment of the same counter meet at
  one edge, the clear wins and the increment is lost.
- A counter read returns the value that the counter held just before the
  sampling edge.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low, and each
must stay low for at least three ``clk_axi`` cycles. Each passes a
two-stage synchronizer on ``clk_axi`` that synchronizes its assertion as
well as its release, followed by a short sequence on ``clk_axi``. The
readies are driven from ``clk_axi`` flops and change only at a rising edge
of ``clk_axi``. Counting the rising edges of ``clk_axi`` at which a reset
input is sampled at its new level as the first, second and so on:

=====================  =======================  ===========================
event                  assertion (input low)    release (input high)
=====================  =======================  ===========================
synchronizer output    after the second edge    after the second edge
readies closed/opened  after the third edge     after the fourth edge
AXI domain reset       after the fourth edge    after the third edge
core reset             one ``clk_core`` cycle   one ``clk_core`` cycle
                       after the fourth edge    after the third edge
=====================  =======================  ===========================

A release that lasts one ``clk_axi`` cycle (the input sampled high at a
single edge) leaves the readies closed, and the new assertion resets the
domain after its third edge (the core one ``clk_core`` cycle later), one
edge earlier than the table gives. Every other change of an input follows
the table from its own first edge, even one that comes before the sequence
of the previous change has ended, and the sequences of the two inputs run
independently.

A domain's registers take their reset values at every rising edge of
their clock while its reset is asserted. At power-up the outputs are
unknown until then, so both resets must be held low for at least five
``clk_axi`` cycles after the clocks start. So the readies are low at the
edge before either domain's registers are first cleared, and a handshake
that completes while they are high is taken by a slave whose logic is out
of reset. While both resets are high the readies follow the transfer rules
above. Cycle 0 of the core is the ``clk_core`` cycle that begins one
``clk_core`` cycle after the third edge of a core reset's release, which is
always the ``clk_core`` edge midway between two ``clk_axi`` edges.

=============  ================================================================
reset          effect
=============  ================================================================
core alone     The datapath, path metrics, slot phase, schedule, LIFOs' state
               and the four counters are cleared. Symbols presented while the
               core is in reset are dropped, and every symbol still inside the
               block is lost. After the release, ``sym_phase`` starts at port A
               and ``sb_valid`` stays low for 276 cycles. The registers on
               ``clk_axi`` keep their values, ``LLR_NEG`` among them. Every
               transfer taken before the readies closed is performed and
               answered, even while the core is in reset, and a counter
               read taken at the third edge returns the count from before
               the reset. No new handshake completes until the readies open
               again. A write address or data taken alone before the
               readies closed is kept, and the write is performed once its
               other half is taken after they open.
AXI alone      ``CTRL`` and ``LLR_SCALE`` return to their reset values, and any
               held or pending transfer is dropped (``bvalid`` and ``rvalid``
               fall). The core keeps decoding, and takes the new enables
               and scale at each port's next block boundary. The cleared
               ``LLR_NEG`` applies at once (see LLR sign). The counters
               keep their values.
both           Both of the above.
=============  ================================================================

The first access after a reset ends can be presented in the ``clk_axi``
cycle that begins at the fourth edge of the release, the first in which
the readies are high. When both resets are released, the later of the two
sequences opens the port.

Clocks
------

``clk_axi`` must rise with ``clk_core`` at the block's pins, within the skew
given in the integration notes, because every path between the two clocks
is timed as synchronous and has no synchronizer.

Scan
----

In scan shift mode ``scan_en`` is high and both clocks run at 100 MHz. Chain
*i* runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the
``clk_core`` flops and chain 15 the ``clk_axi`` flops, at most 750 flops each.
The scan flops have only an inverting output, so a chain inverts at each
flop. In functional mode ``scan_en`` must be low, and ``scan_out`` carries no
function.
