Alturas-EQAM interface
======================

This page gives everything that can be seen at the ports and registers of the top, ``eqam_top`` in the twelve-channel build and ``eqam16_top`` in the derivative, and the partition pins that the top drives. A testbench that follows it needs nothing else, apart from the encoding rules and the latency definition in :doc:`spec`. Widths are given in ``NCH``, the number of channels, which is 12 in the twelve-channel build (``CHANNELS`` = 3) and 16 in the derivative (``CHANNELS`` = 4). The ports whose width differs are these:

.. list-table::
   :header-rows: 1

   * - Port
     - Twelve-channel build
     - Derivative
   * - ``st_ready``
     - ``[11:0]``
     - ``[15:0]``
   * - ``st_chan``
     - ``[3:0]``
     - ``[3:0]``
   * - ``sym_data``
     - ``[95:0]``
     - ``[127:0]``
   * - ``sym_stb``
     - ``[11:0]``
     - ``[15:0]``
   * - symbol pins on the east edge, in channel order from the north
     - 108
     - 144
   * - ``scan_in``, ``scan_out``
     - ``[19:0]``
     - ``[20:0]``

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 105 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``st_valid``
     - in
     - 1
     - ``core_clk``
     - a beat is presented
   * - ``st_chan``
     - in
     - 4
     - ``core_clk``
     - channel of the presented beat
   * - ``st_sop``
     - in
     - 1
     - ``core_clk``
     - the beat is the first of a packet
   * - ``st_data``
     - in
     - 32
     - ``core_clk``
     - four bytes, first byte in bits 31:24
   * - ``st_ready``
     - out
     - ``NCH``
     - ``core_clk``
     - channel ``c`` takes a beat in this cycle
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``sym_data``
     - out
     - ``8*NCH``
     - ``core_clk``
     - channel ``c`` in bits ``8c+7:8c``
   * - ``sym_stb``
     - out
     - ``NCH``
     - ``core_clk``
     - a new label of channel ``c`` is on ``sym_data``, for one cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - 0 in functional use. With ``test_mode`` = 1 and ``scan_en`` = 0 the bank works as in functional use, except that both resets act on the flops at once, without their synchronizers. ``scan_en`` = 1 opens every clock gate, so in the derivative (release 1.2) the gated registers of :doc:`spec`, Clock gating, load in every cycle: counters count, and channel registers and core shadows take whatever their inputs carry
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 or 21
     - shift
     - bits ``4p+i`` are chain ``i`` of partition ``p``, and the top's own chains follow from bit 16. In the twelve-channel build these are three ``core_clk`` chains (bits 16 to 18) and one ``hclk`` chain (bit 19). In the derivative they are four ``core_clk`` chains (bits 16 to 19) and one ``hclk`` chain (bit 20). ``scan_out`` is 0 in functional use

Every input is captured in a register at the port and every output leaves from a register.

Stream port
-----------

A beat moves on a rising edge of ``core_clk`` when ``st_valid`` is high and ``st_ready[st_chan]`` is high. A beat that is not taken may be changed or withdrawn in the next cycle. ``st_ready`` is low while the core is in reset, for disabled channels, and for channels whose request has not come. The first beat requested by a channel, after it is enabled or after a reset, must start a packet.

A channel's ready rises when the channel needs its next beat, and falls on the edge that takes it, unless a further beat of that channel is already due. At most two beats of one channel are due at once. Ready rises for a beat a constant time before its symbols are sent, which gives the latency constant in the ``LATENCY`` register.

A mux that presents every beat in the first cycle its ready is high never causes a null packet, even when all readies rise together, because each request allows 32 cycles. The error and deadline rules, and what the east port then carries, are in :doc:`spec` (Stream ingress).

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - several channels ready in one cycle
     - the mux chooses the order. Each beat keeps its own deadline
   * - a channel disabled in the cycle its beat is presented
     - the beat is not taken if the ready has already fallen in that cycle. The enable reaches the port a fixed number of cycles after the register write, so the order against a beat is free. Beats taken in the last two cycles before the ready falls are dropped with the slot and not counted
   * - a deadline in the cycle the beat is presented
     - the beat is taken if ready is high in that cycle. Ready falls on the deadline's edge
   * - core reset during a beat
     - the beat is lost. Ready is low from the first cycle of the reset

Symbol port
-----------

``sym_stb[c]`` pulses once for every label of channel ``c``, at the channel's strobe rate. ``sym_data`` for that channel changes only with its strobe. A core reset clears it to 0. The first strobe after the channel starts carries label 0. Strobes stop while the channel is disabled and while the core is in reset.

AHB-Lite slave
--------------

The slave takes 32-bit word accesses (``ahb_hsize`` = 2) at word-aligned addresses. Other sizes, unmapped addresses, writes to read-only registers and the rejected writes listed below end with a two-cycle ERROR response and change nothing. ``BIST_CTRL`` reads as 0. Because every port is registered, a read of a register in the ``hclk`` domain ends after one wait state and an accepted write after two, except as noted. ``ahb_hresp`` is OKAY otherwise.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4551414D
     - block identifier
   * - 0x004
     - ``LATENCY``
     - RO
     - 160
     - C in core cycles
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``CORE_UP`` (core out of reset), bit 1 ``SYNC_BUSY`` (a change is crossing), bit 2 ``BIST_BUSY``
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     -
     - bit 0 ``START``
   * - 0x010
     - ``BIST_RESULT``
     - RO, core
     - 0
     - bits ``5p+4:5p`` fail flags of partition ``p`` (see below), bit 31 ``DONE``. ``START`` clears it, so ``DONE`` reads 0 until the run ends
   * - 0x020 + 8p
     - ``PERF_BUSY[p]``
     - RO, core
     - 0
     - cycles in which the encoder of partition ``p`` served a turn, 32 bits, wrapping
   * - 0x024 + 8p
     - ``PERF_SYMBOLS[p]``
     - RO, core
     - 0
     - RS symbols encoded by partition ``p``, 32 bits, wrapping
   * - 0x100 + 8c
     - ``CH_CTRL[c]``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``QAM256``, bits 4:2 ``DEPTH`` (0 to 4)
   * - 0x104 + 8c
     - ``CH_INCR[c]``
     - RW
     - 0
     - strobe increment: the symbol rate is ``INCR * 105 MHz / 2^32``, at most ``0x0FFF_FFFF``
   * - 0x200 + 16c
     - ``CH_NULL[c]``
     - RO, core
     - 0
     - null packets inserted, 16 bits, wrapping
   * - 0x204 + 16c
     - ``CH_ERROR[c]``
     - RO, core
     - 0
     - packets filled or replaced after an error, 16 bits, wrapping
   * - 0x208 + 16c
     - ``CH_RESYNC[c]``
     - RO, core
     - 0
     - resynchronizations, 16 bits, wrapping
   * - 0x20C + 16c
     - ``CH_DISCARD[c]``
     - RO, core
     - 0
     - beats taken and discarded, 16 bits, wrapping

Bits that the table does not name read as 0 and are ignored on writes. A ``BIST_CTRL`` write with ``START`` = 0 does nothing.

The channel blocks at 0x100 and 0x200 have room for 16 channels, ``c`` = 0 to 15. The derivative maps all 16. The twelve-channel build maps ``c`` = 0 to 11, and the blocks of channels 12 to 15 are unmapped addresses.

Each partition has five flags in ``BIST_RESULT``, one for each bank in bank order and then one for the context SRAM. Bank ``i`` is the bank of local channel ``i`` (:doc:`spec`, Bank map). The derivative uses every bit, and bits 30:20 read 0 in both builds.

.. list-table::
   :header-rows: 1

   * - Bit
     - Twelve-channel build
     - Derivative
   * - ``5p``
     - bank 0
     - bank 0
   * - ``5p+1``
     - bank 1
     - bank 1
   * - ``5p+2``
     - bank 2
     - bank 2
   * - ``5p+3``
     - context SRAM
     - bank 3
   * - ``5p+4``
     - reads 0
     - context SRAM

"RO, core" registers live in the ``core_clk`` domain and are read through the crossing. The read inserts wait states until the handshake ends, at most 13 in all, and returns the value sampled in the core during the handshake. The core counters are cleared by a core reset and by a fabric reset. The throughput figure of a partition is the growth of ``PERF_BUSY[p]`` divided by the growth of ``PERF_SYMBOLS[p]`` between two reads.

Configuration rules
~~~~~~~~~~~~~~~~~~~

A channel's configuration can be changed only while its ``ENABLE`` reads 0. The reset values disable every channel.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - write ``CH_CTRL[c]`` while ``ENABLE`` = 0
     - accepted. A ``DEPTH`` of 5 to 7 is rejected with ERROR
   * - write ``CH_CTRL[c]`` with ``ENABLE`` = 0 while ``ENABLE`` = 1
     - accepted, the channel stops. ``QAM256`` and ``DEPTH`` keep their values
   * - write ``CH_CTRL[c]`` with ``ENABLE`` = 1 while ``ENABLE`` = 1
     - rejected with ERROR, nothing changes
   * - write ``CH_INCR[c]`` while ``ENABLE`` = 1
     - rejected with ERROR
   * - write ``CH_INCR[c]`` above ``0x0FFF_FFFF``
     - rejected with ERROR, nothing changes
   * - write ``CH_CTRL[c]`` with ``ENABLE`` = 1 while BIST is busy
     - rejected with ERROR
   * - write ``BIST_CTRL.START`` while any ``ENABLE`` = 1, BIST is busy or the core is in reset
     - rejected with ERROR

The bound of ``CH_INCR`` is 6.5625 Msymbol/s less one step, where four 256-QAM channels of a partition use 81% of its encoder (:doc:`spec`, Rate bound). A write of ``0x0FFF_FFFF`` is accepted and a write of ``0x1000_0000`` ends with ERROR and leaves the register as it was, like a ``CH_CTRL`` write with a ``DEPTH`` of 5 to 7. No configuration can therefore ask a partition for more than its encoder serves, in either build.

Each accepted write of ``CH_CTRL`` or ``CH_INCR`` starts a crossing of that channel's whole configuration. If a crossing is still in flight, the write waits with ``ahb_hreadyout`` low until it has been acknowledged, then updates the register and starts its own. A core read's handshake counts as a crossing in flight. A write is therefore never seen by the core before the writes that precede it, and disable, reconfigure and enable written back to back reach the core as three changes in order. An accepted ``BIST_CTRL.START`` waits for a crossing in flight in the same way. Such a write has at most 9 wait states in all.

Accesses during a crossing or a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of a ``hclk`` register while a crossing is in flight
     - no wait, the fabric value is returned
   * - read of a core register while a configuration crossing is in flight
     - waits for that crossing, then for its own
   * - any access to a core register while the core is in reset (``CORE_UP`` = 0)
     - ERROR at once
   * - a core read waiting when the core reset starts
     - ends with ERROR within 5 ``hclk`` cycles. A read that the core has already answered may end OKAY at one of the first 3 ``hclk`` edges after ``rst_n`` falls, with the value sampled before the reset
   * - a core read that starts while ``rst_n`` is low but before ``CORE_UP`` has fallen
     - ends with ERROR within 5 ``hclk`` cycles of the start of the reset, or within 4 of its own start if that is later
   * - a configuration write while the core is in reset
     - accepted at once. The register changes and crosses after the reset, with all the others
   * - a configuration write waiting when the core reset starts
     - accepted at once, as above
   * - an access in the first cycle after ``hresetn`` rises
     - served normally
   * - an access in the first cycle after ``rst_n`` rises
     - ``CORE_UP`` is still 0 for a few cycles, so a core register access ends with ERROR. ``hclk`` registers are served normally

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``core_clk`` cycles and 3 ``hclk`` cycles
     - every channel stops, ``st_ready`` and ``sym_stb`` fall at once, counters and BIST results clear. When it ends, the registers cross again and every enabled channel restarts from label 0 with a fill pass. Whatever the fabric does meanwhile, every channel's registers reach the core within 12 ``hclk`` cycles a channel after ``CORE_UP`` rises (192 in the derivative, 144 in the twelve-channel build), and every enabled channel raises its first ``st_ready`` within 3,600 core cycles and one of its symbol periods of the end of ``rst_n`` (3,500 in the twelve-channel build)
   * - ``hresetn`` alone
     - 3 ``hclk`` cycles and 8 ``core_clk`` cycles
     - the registers return to their reset values, so every channel is disabled. The core shadows and counters clear at once, and the channels stop. A BIST run stops and ``BIST_RESULT`` clears
   * - both
     - the longer of the two
     - as both

Partition pins
--------------

The partitions ``eqam_part`` (twelve channels) and ``eqam16_part`` (derivative) have these pins, sized by ``CHANNELS``, 3 and 4. ``in_chan`` is 2 bits in both. Every input and output is registered at the pin edge inside the partition.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test
   * - ``in_valid``, ``in_chan``, ``in_data``
     - in
     - 1, 2, 32
     - one answer to a request of local channel ``in_chan``
   * - ``in_ready``
     - out
     - ``CHANNELS``
     - one-cycle pulse for each beat requested
   * - ``cfg_enable``, ``cfg_qam256``
     - in
     - ``CHANNELS`` each
     - static channel configuration
   * - ``cfg_depth``
     - in
     - ``3*CHANNELS``
     - depth code of local channel ``c`` in bits ``3c+2:3c``
   * - ``cfg_incr``
     - in
     - ``32*CHANNELS``
     - strobe increment of local channel ``c`` in bits ``32c+31:32c``
   * - ``bist_en``, ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_value``
     - in
     - 1, 1, 1, 10, 1
     - BIST operation. ``bist_value`` is copied to every data bit
   * - ``bist_fail``
     - out
     - ``CHANNELS+1``
     - sticky fail flags (banks, then the context SRAM), cleared when ``bist_en`` rises
   * - ``sym_data``, ``sym_stb``
     - out
     - ``8*CHANNELS``, ``CHANNELS``
     - labels and strobes, as at the top
   * - ``perf_busy``, ``perf_symbol``
     - out
     - 1, 1
     - the encoder is in a busy cycle of a turn, and an RS symbol was encoded, for the top's performance counters
