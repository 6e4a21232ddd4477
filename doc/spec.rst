Alturas-EQAM specification
==========================

Alturas-EQAM is the ITU-T J.83 Annex B encoder bank of the cable node chip. It takes MPEG-2 transport packets from the stream mux and drives streams of 64-QAM or 256-QAM symbol labels to the modulator bank. The bank is four hardened copies of one encoder partition under a top level. The twelve-channel build drives 12 streams, three from each copy of ``eqam_part`` under ``eqam_top``. The sixteen-channel derivative drives 16 streams, four from each copy of ``eqam16_part`` under ``eqam16_top``. Both are built on IHP SG13G2 with the current SRAM release and run at 105 MHz.

This document is the plan of record for both builds. Where they differ, the figure of each build is given. The ports and registers, with every rule that can be seen from outside, are in :doc:`interface`. The floorplan, power grid and clock tree are in :doc:`floorplan`. The findings of the design review and their fixes are in :doc:`design_review`.

Levels and sizing
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - partition
     - ``eqam_part`` in the twelve-channel build, ``eqam16_part`` in the derivative (``u_part0`` to ``u_part3``, north to south)
     - one time-shared encoder, ``CHANNELS`` channel timelines, ``CHANNELS`` interleaver banks, one context SRAM, one BIST slave
   * - top
     - ``eqam_top`` in the twelve-channel build, ``eqam16_top`` in the derivative
     - stream ingress, sync check, null insertion and resynchronization, west-strip pipelines, AHB-Lite slave and registers, clock-domain crossings, BIST sequencer, output port registers, reset synchronizers

``CHANNELS`` is a constant in the package ``eqam_pkg``, which each build reads from its own file. The plan allowed 4 or 3 and chose by the cell count of the first synthesis against the planned 79,000 placed cells. The whole bank synthesized to 87,800 cells with 4 channels and 68,500 with 3, and placement, scan and the clock tree add about 15%, which gives about 101,000 and 79,000 placed cells. The twelve-channel build therefore has ``CHANNELS`` = 3 and carries 12 channels (108 symbol outputs, 16 SRAMs). The figures are in ``runs/``. The RTL still elaborates and runs with 4, which is the sixteen-channel derivative. Partition ``k`` carries channels ``CHANNELS*k`` to ``CHANNELS*k+CHANNELS-1``, so channel ``c`` is slot ``c % CHANNELS`` of partition ``c / CHANNELS``. In the derivative, for example, channel 9 is slot 1 of ``u_part2``. The partition is instantiated without a parameter override.

.. list-table::
   :header-rows: 1

   * - Build
     - Twelve-channel build
     - Derivative
   * - package
     - ``rtl/eqam_pkg.sv``
     - ``rtl/eqam16/eqam_pkg.sv``
   * - ``CHANNELS``
     - 3
     - 4
   * - channels
     - 12
     - 16
   * - SRAMs (1024x64 and 512x32)
     - 12 and 4 (16)
     - 16 and 4 (20)
   * - partition and top
     - ``eqam_part``, ``eqam_top``
     - ``eqam16_part``, ``eqam16_top``

Both builds come from one RTL. The build chooses the package, and the two packages differ only in ``CHANNELS`` and in the number of the top's own scan chains (`Scan`_). ``eqam16_part`` is the shared partition under its own name, and ``eqam16_top`` is the twelve-channel build's top with the hardened ``eqam16_part`` in place of ``eqam_part``. The hardened modules and GDS cells carry the level names, so a chip can never take a view of one build for the other. A fault found in shared RTL is mended in both builds. ``make signoff`` builds and signs off the twelve-channel build first, then the derivative, and fails unless each build's final DEF and GDS are equal by SHA-256 to those of its release record (``make check-release``).

The partition outline follows from a starting utilization of 52%. At RTL freeze the standard cells of the partition take 285,821 um2 at floorplan (scan flops at their scan size), and the three banks and the context SRAM with their keep-outs take 917,707 um2. The core therefore needs 285,821 / 0.52 + 917,707 = 1,467,363 um2, which at a 2 to 1 aspect ratio, rounded out to the row and site grid, gives 1,713.12 x 858.06 um (1,469,960 um2). The top outline, 2,113.44 x 3,522.96 um, adds a 300 um west strip, a 100 um east strip and 30 um channels between the four partitions, rounded out to its row and site grid. Both outlines are fixed figures in the floorplan scripts, because chip integration builds around the partition's LEF and a later netlist change must not move either of them. The floorplan stops when the cells at floorplan no longer fit: in the partition when cells / 0.52 plus the SRAMs and keep-outs exceed the outline, at the top when the cells take more than 52% of the rows in the strips.

The derivative's outlines are fixed by the same rules from its own netlist at RTL freeze. The partition's standard cells take 364,767 um2 at floorplan, and the four banks and the context SRAM with their keep-outs and the context SRAM's 30 um back gap take 1,199,721 um2. The core therefore needs 364,767 / 0.52 + 1,199,721 = 1,901,196 um2, which at 2 to 1 on the row and site grid gives 1,950.24 x 975.24 um (1,901,952 um2). Its width must also hold the south row, two banks, the upright context SRAM, the back gap and a slot of at least 100 um for the context SRAM's registers (1,890.30 um), which it does. The top is four partitions and three 30 um channels tall, 3,991.68 um on the row grid, and its width of 2,348.16 um follows from a shape of 1.7 to 1 (height to width). The top's cells and routing only decide how the 397.92 um beside the partitions is split between the west strip (347.52 um) and the east strip (50.40 um). :doc:`design_review` checks the south row against the planned outline, and :doc:`floorplan` derives every figure. The RTL freeze was lifted once, for the clock gates of release 1.2, and the derivative's RTL is frozen again at commit f898d9b. Its partition takes 364,747 um2 at floorplan and needs 1,901,158 um2 of the same outline, so both outlines stand.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 105 MHz (9.523 ns)
     - the whole datapath, the SRAMs, the core half of every crossing
   * - ``hclk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``
     - AHB-Lite slave, registers, the fabric half of every crossing

``rst_n`` resets the core domain. It is asynchronous and is released through a reset synchronizer in ``core_clk`` (two flops, asynchronous assertion). The synchronized reset is sent to each partition, where a second synchronizer re-times it before it fans out. ``hresetn`` is synchronous to ``hclk``, as AMBA requires. It resets the AHB-Lite slave and the registers directly and is timed as an ``hclk`` input. A synchronized copy of ``hresetn`` (two ``core_clk`` flops, asynchronous assertion) joins ``rst_n`` to reset the core shadows and the core half of every crossing. In ``test_mode`` every reset synchronizer is bypassed, so the resets are controllable from the pins.

The timing modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. Corners are the kit's slow (1.08 V, 125 C), typical and fast corners. Setup uses 0.3 ns of uncertainty and hold 0.05 ns, with 5% OCV derates.

In the derivative the transition at every pin of a clock path is held to 0.25 ns, at every corner and in both modes. A register's clock pin is usually held to 150 ps at the typical corner, and cells at the slow corner switch about 1.7 times slower than at typical, which gives 255 ps, taken down to 0.25 ns. ``make signoff`` reads the slew at every pin of each clock tree of the derivative's levels at each corner and in each mode, and fails where one is over the limit. The twelve-channel build's constraints set no transition limit on clock paths.

Each partition has its own ``core_clk`` tree inside it, and the top's tree drives the partitions' clock pins and the top's own registers. Paths between the levels are timed flat, so any skew between the top's registers and the partitions' is seen there. In the derivative the top's registers are clocked within about 0.2 ns of the partitions' at every corner (mean insertion 3.51 ns against 3.30 to 3.37 ns at slow). The twelve-channel build's top registers are clocked ahead of its partitions' by about 0.59 ns at slow and 0.17 ns at fast, which its flat timing covers. :doc:`floorplan` gives how each tree was built.

Data flow
---------

The stream mux sends 32-bit beats, four bytes with the first byte in bits 31:24, with a channel number and a start-of-packet flag. A transport packet is 188 bytes, exactly 47 beats. Each channel has its own ready, ``st_ready[c]``. A beat moves when ``st_valid`` and ``st_ready[st_chan]`` are both high. The mux may present any channel in any cycle, and may withdraw a beat that has not been taken, so a channel whose ready is low never blocks another.

Each channel paces its own input. A channel timeline in the partition knows, from counters that mirror the framing, the symbol at which every beat is first needed. It asks for the beat a fixed number of cycles before that symbol's strobe, and the top raises ``st_ready[c]`` for it. The request never depends on when the shared encoder serves the channel, which is what keeps the latency constant.

The top checks every beat and forwards it to the partition that owns the channel. The top answers every request of a partition with exactly one beat, in order. That beat is the mux's beat, a beat of a null packet, or a fill beat, by the rules of `Stream ingress`_. The partition therefore sees one beat for each request, and its encoder never waits for the mux beyond the deadline.

Inside the partition one encoder serves the active channels in a round robin, one RS symbol per turn of three cycles. Every unit keeps the state of each channel in its own registers, so a change of channel costs nothing. The units, in order, are:

1. Framer. It replaces the sync byte of every packet with the parity checksum, packs the byte stream into 7-bit symbols and counts RS blocks and FEC frames.
2. RS encoder, (128,122) over GF(128).
3. Convolutional interleaver, with one 1024x64 bank for each channel and the branch pointers in the context SRAM.
4. Randomizer.
5. FEC frame trailer.
6. Trellis coder, with the differential precoder and the two punctured convolutional encoders, giving 64-QAM or 256-QAM labels.
7. Output stage. A symbol FIFO for each channel, drained at each strobe into ``sym_data`` with ``sym_stb`` high for one cycle.

Encoding
--------

Every number in this section comes from ITU-T J.83 (12/2007) Annex B. The reference model in ``model/`` implements it bit by bit, and its tests hold it to figures typed from the standard.

Transport framing
~~~~~~~~~~~~~~~~~

A channel's byte stream is every byte of every packet in order, the sync byte position included. The stream is sent MSB first. The sync byte of each packet is replaced by an 8-bit parity checksum over the 187 bytes that precede it, which are the rest of the previous packet (clause B.4). For the first packet after a channel starts, those 187 bytes are taken as zeros.

The checksum is the coset of a linear block code whose parity check is built from the sequence ``c`` given by g(x) = 1 + x + x^5 + x^6 + x^8 (clause B.4). The 1497-bit sequence ``c`` starts with the bits 1, 0, 1, 1, 0, 0, 0, 0 and continues by c[i] = c[i-2] xor c[i-3] xor c[i-7] xor c[i-8]. For a 1504-bit block (187 bytes and the checksum, the checksum last), bit ``i`` of the block contributes the 8-bit column value whose bit 7-k is c[i-k] (zero where i-k lies outside the sequence). The checksum is chosen so that the sum of the contributions of all 1 bits is 0x47. A decoder computing that sum over a correctly framed packet therefore sees the MPEG sync value.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The code is over GF(128) with the primitive polynomial p(x) = x^7 + x^3 + 1 (clause B.5.1). The stream bits are packed MSB first into 7-bit symbols, 122 to a block. The encoder is systematic with g(x) = (x + a)(x + a^2)(x + a^3)(x + a^4)(x + a^5), where ``a`` is the primitive element. A block is sent as the 122 information symbols, the 5 check symbols from the highest degree down, and an extension symbol equal to the 127-symbol codeword evaluated at a^6. That makes 128 symbols, and t = 3.

Interleaver
~~~~~~~~~~~

The convolutional interleaver has ``I`` branches, and branch ``b`` delays its symbols by ``b*J`` of its own visits (clause B.5.2). The commutator visits branch ``n mod I`` for RS symbol ``n`` of the channel's stream, counted from the first symbol after the channel starts, and the delay lines start filled with zeros. We support the five Level 2 depths with I x J = 128:

.. list-table::
   :header-rows: 1

   * - ``cfg_depth``
     - I
     - J
     - control word
     - delay of the last branch (RS symbols)
     - bank words
   * - 0
     - 128
     - 1
     - 1
     - 16,256
     - 960
   * - 1
     - 64
     - 2
     - 3
     - 8,064
     - 476
   * - 2
     - 32
     - 4
     - 5
     - 3,968
     - 234
   * - 3
     - 16
     - 8
     - 7
     - 1,920
     - 113
   * - 4
     - 8
     - 16
     - 9
     - 896
     - 53

Symbol ``n`` of the interleaver's input therefore leaves as symbol ``n + 128*(n mod I)`` of its output.

Framing, randomizer and trailer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An FEC frame holds ``B`` RS blocks, 60 at 64-QAM and 88 at 256-QAM, followed by the sync trailer (clause B.5.3). Frames are counted on the interleaver's output, and the first frame starts with the channel. Because ``B*128`` is a multiple of every ``I``, each frame starts at branch 0.

The randomizer adds a GF(128) sequence to every interleaver output symbol of a frame (clause B.5.4). The sequence comes from three 7-bit registers r0, r1 and r2, all set to 0x7F at the start of each frame. For each symbol the output is r2, and then r0, r1 and r2 become a^3 x r2, r0 + r2 and r1. The trailer is not randomized.

The 64-QAM trailer is 42 bits: the 28-bit pattern 1110101 0101100 0001101 1101100, the 4-bit control word, then 10 zero bits. The 256-QAM trailer is 40 bits: the 32-bit pattern 0x71E84DD4, the 4-bit control word, then 4 zero bits. Patterns are sent left to right, MSB first.

Trellis coder
~~~~~~~~~~~~~

The randomized symbols are sent MSB first as one bit stream, and the trellis coder takes it in groups (clause B.5.5). At 64-QAM a group is 28 bits, the trailer simply follows the frame's data bits, and groups run across frame boundaries (a frame is 1921.5 groups). At 256-QAM a group is 38 bits and a frame is exactly 2,076 groups. The first 2,071 carry 38 data bits each, and the last 5 carry 30 data bits and 8 trailer bits each.

A group fills two words A and B in a fixed order. 64-QAM takes A10, A8, A7, A5, A4, A2, A1, A9, A6, A3, A0, A13, A12, A11 and then the same 14 positions of B. 256-QAM takes A0, B0, A1, A2, A3, B1, B2, B3, then the same pattern for A4 to A7 with B4 to B7, then A8 to A11, then A12 to A15, and ends with A16, A17, A18, B16, B17, B18. In the last five groups of a 256-QAM frame the trailer bits S0 to S7 of that group take the places of A0, B0, A4, B4, A8, B8, A12 and B12 (even S to A, odd S to B), and the 30 data bits fill the other places in the same order.

The bits W = A0, A3, A6, A9 and Z = B0, B3, B6, B9 at 64-QAM (A0, A4, A8, A12 and the same of B at 256-QAM) go through the differential precoder. For each pair (w, z), with the previous outputs (x', y') and q = z and (x' xor y'), the outputs are x = w xor x' xor q and y = z xor w xor y' xor q. The four X bits feed one binary convolutional encoder and the four Y bits the other. Each encoder has the generators G1 = 1 + D^2 + D^4 and G2 = 1 + D + D^2 + D^3 + D^4 and is punctured to rate 4/5: for its four input bits it sends G2 of the first three, then G1 and G2 of the fourth. These five bits are U0 to U4 (from X) and V0 to V4 (from Y).

Symbol ``k`` (0 to 4) of the group gets the label below. At 64-QAM, with p = 3k for k < 4, the label is A[p+2], A[p+1], Uk, B[p+2], B[p+1], Vk from bit 5 down, and symbol 4 uses A13, A12 and B13, B12. At 256-QAM, with p = 4k for k < 4, the label is A[p+3], A[p+2], A[p+1], Uk, B[p+3], B[p+2], B[p+1], Vk from bit 7 down, and symbol 4 uses A18, A17, A16 and B18, B17, B16. A 64-QAM label is sent in bits 5:0 of ``sym_data`` with bits 7:6 zero. The precoder and encoder states start at zero when the channel starts and run on across frames.

Channel timeline and latency
----------------------------

Timelines
~~~~~~~~~

Each channel has two symbol strobe generators. Each is a 32-bit phase accumulator at ``core_clk`` that adds ``cfg_incr`` every cycle and strobes on each carry out of bit 31. Both start from zero. The lead timeline starts when the channel's fill pass ends, and the output timeline starts exactly ``LEAD_CYCLES`` cycles later, so its strobes repeat those of the lead timeline ``LEAD_CYCLES`` cycles later. The output timeline's strobe for symbol ``m`` sends label ``m`` from the partition. Label 0 is the first label of the first group of the first frame.

On the lead timeline the channel counts symbols, trellis groups, frame bit positions, RS symbols and stream bits, exactly as the ideal encoder below consumes them. At the strobe of the first symbol of group ``g`` it requests every beat that is first needed by group ``g``. A group needs at most two new beats. The first request leaves the partition as a pulse on ``in_ready[c]`` exactly ``REQUEST_CYCLES`` cycles after the lead strobe, and a second one follows in the next cycle.

The ideal encoder
~~~~~~~~~~~~~~~~~

The latency is defined against an ideal encoder with no latency of its own, computed by the reference model. It sends symbol ``m`` at strobe ``m`` of the output timeline. It needs the bits of trellis group ``g`` at the strobe of symbol ``5g``. An RS symbol is needed when the group that holds its first bit on the interleaver's output, at the same position in the stream of slots, is needed. In other words, input symbol ``n`` is needed at the same moment as output slot ``n``, which is when the commutator writes it. A beat (stream bits 32k to 32k+31) is needed when the RS symbol that holds its first bit is needed. Its need symbol ``m_need`` is ``5g`` for that group ``g``. A bit is carried by the last symbol (``5g+4``) of the group that holds it on the output, and a byte's last symbol ``m_last`` is the latest over its eight bits. The ideal delay of a byte is ``m_last - m_need`` symbol periods.

Latency constant
~~~~~~~~~~~~~~~~

From a byte captured in the west port register to the last symbol carrying it at the east port, the delay is the ideal delay plus the constant C. Because both ends are strobes of the same output timeline, C in core cycles is the strobe of symbol ``m_need`` at the east port minus the cycle in which the byte's beat was captured:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``REQUEST_CYCLES`` (lead strobe to ``in_ready`` at the partition pin)
     - 2
   * - ready pipeline (partition pin to ``st_ready`` at the top port)
     - 3
   * - capture (the mux presents the beat in the first cycle its ready is high)
     - 0
   * - ``LEAD_CYCLES`` (lead strobe to the same symbol's ``sym_stb`` at the top port)
     - 165
   * - C, in core cycles (``LATENCY`` register)
     - 160

The lead is therefore C plus the 5 cycles of the outgoing ready path (``REQUEST_CYCLES`` and the ready pipeline). Both builds have the same lead and the same C. C is the same for every byte, channel, slot, depth and QAM order. The one exception is the second beat of a pair requested by one group, which is captured one cycle after the first and so has C = 159. A beat that the mux presents ``d`` cycles after the first cycle its ready is high has C shortened by ``d``. In symbol periods C is 7.7 at 64-QAM (5.056941 Msymbol/s), 8.2 at 256-QAM (5.360537 Msymbol/s) and 9.2 in the throughput run (6.047 Msymbol/s), inside the limit of 16.

Derivation of the lead
~~~~~~~~~~~~~~~~~~~~~~

The lead must cover the worst case, in which every channel asks for two beats in the same cycle and every channel of one partition starts a trellis group in the same cycle. The derivative sets the lead, because its 16 channels pile up 32 beats and its four channels to a partition need 72 cycles of turns. In the twelve-channel build a beat can still be taken as late as the 32-cycle deadline, so the pile-up row is the same, and the three channels of a partition need 54 cycles of turns. In core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Twelve-channel build
     - Derivative
   * - lead strobe to ``st_ready`` at the port
     - 5
     - 5
   * - beats taken one a cycle, up to the 32-cycle deadline
     - 32
     - 32
   * - west port register and west-strip pipeline to the partition's input register
     - 4
     - 4
   * - waiting in the forward queue behind the top's own answers (`Normal operation`_)
     - 2
     - 3
   * - up to 6 new RS symbols of a group for each channel of a partition, three cycles each
     - 54
     - 72
   * - encoder pipeline (context read, bank read, randomizer, bit buffer)
     - 12
     - 12
   * - trellis coder and output FIFO write
     - 4
     - 4
   * - output registers of both levels
     - 2
     - 2
   * - total
     - 115
     - 134

A 256-QAM group is 38 bits, and the symbol that holds its first bit may already have been encoded for the group before, so a group needs at most six new 7-bit RS symbols. We take 165 cycles from strobe to strobe in both builds, which leaves 31 cycles of margin in the derivative. A larger lead only costs input buffering, two beats per channel at the fastest rate.

Stream ingress
--------------

The top keeps, for each channel, the count of requested beats that are not yet answered, the beat position in the current packet slot (0 to 46), and a resynchronization state. A slot is the 47 beats that the partition requests for one packet.

Normal operation
~~~~~~~~~~~~~~~~

When a request arrives and the channel is aligned, ``st_ready[c]`` rises. It falls on the edge that takes the beat, unless another request of that channel is waiting. The port decodes ``st_valid``, ``st_chan`` and the ready register directly, so a second beat of the same channel can never be taken on the next edge without a request. Every beat taken is checked:

- Position 0 must have ``st_sop`` = 1 and a first byte of 0x47.
- Positions 1 to 46 must have ``st_sop`` = 0.

A checked beat is forwarded to its partition unchanged. Each partition takes one beat a cycle from the top's forward register: a checked beat, or a null or fill beat that the top owes for one of the partition's channels, in turn among the channels. A channel that owes its answer to position 46 of a slot that the top answers, while the request for the next slot's position 0 is already in, is answered in that cycle whatever else the partition receives, so its ready rises on the next edge as after any other slot and C keeps its value. If the register is taken, that fill beat waits in a bit of its own and goes ahead of every checked beat, and the checked beats wait in arrival order in a queue of ``CHANNELS`` - 1 entries. A beat then reaches its partition at most 2 cycles late in the twelve-channel build and 3 in the derivative, which the lead's margin covers (`Derivation of the lead`_).

Deadlines and null packets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request must be answered within 32 cycles of the moment its ready began, which is the cycle the request arrived or the cycle after the previous beat of that channel was taken, whichever is later. If the beat at position 0 misses its deadline, the channel runs dry. Its ready falls, the slot becomes a null packet and the NULL counter counts it. The channel stays aligned, and the mux's held beat is taken at the next slot. If a beat at positions 1 to 46 misses its deadline, the rest of the slot is fill and the channel resynchronizes.

A null packet is the beat 0x471FFF10 (sync, PID 0x1FFF, payload only) followed by 46 beats of 0xFFFFFFFF. A fill beat is 0xFFFFFFFF.

Errors and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - The slot
     - Next state
   * - position 0 without ``st_sop``
     - null packet
     - seek
   * - position 0 with ``st_sop`` and a first byte other than 0x47
     - null packet
     - count (46 more)
   * - ``st_sop`` at position 1 to 46
     - fill from this position
     - count (46 more)
   * - deadline missed at position 1 to 46
     - fill from this position
     - seek
   * - deadline missed at position 0
     - null packet
     - aligned

Each row counts one ERROR, except the last, which counts one NULL. In the seek and count states the beat that caused the error is discarded. In seek, ``st_ready[c]`` stays high and every beat taken is discarded until one with ``st_sop`` arrives, which is discarded too and moves the channel to count. In count, ready stays high until 46 more beats have been taken and discarded, whatever their flags. The channel then waits with ready low, and becomes aligned at the next request for position 0. While the channel is not aligned, the top answers the partition's requests itself: the rest of an interrupted slot is fill, and every slot that starts before the channel is aligned again is a null packet, counted as NULL. Every discarded beat counts in DISCARD and every entry to seek or count counts in RESYNC. Ready can be low for one cycle on the way into seek or count, because a deadline drops it on its edge and the sync check acts on a beat one cycle after taking it.

A channel that is enabled, or restarted by a reset, starts in the waiting state, so its first request expects a start of packet. Disabling a channel drops its requests and its ready at once, abandons the slot in progress and puts it in the waiting state.

Interleaver banks and context map
---------------------------------

Bank map
~~~~~~~~

Each channel owns one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` through the wrapper ``bank_ram``. Branch ``b`` holds a circular delay line of ``b*J`` symbols, packed nine 7-bit symbols to a 64-bit word, with no word shared between branches. Its base word is the sum of ``ceil(i*J/9)`` over the branches ``i < b``. The symbol at pointer ``p`` (0 to ``b*J - 1``) is in word ``base(b) + p div 9``, bits ``7*(p mod 9) + 6`` to ``7*(p mod 9)``. Bit 63 is never used. Branch 0 has no delay line. The full table of base words is generated by ``model/bankmap.py`` into :doc:`bank_map`. Every bank uses the same map at a given depth, whichever channel and build it serves.

Local channel ``i`` of a partition (slot ``i``) owns bank ``i``, the instance ``g_bank[i].u_bank.u_sram``, which lies under ``u_core`` in ``eqam16_part``. The banks and the context SRAM are placed as below, and :doc:`floorplan` gives their positions.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Twelve-channel build
     - Derivative
   * - bank 0
     - north row, R0, pins facing south
     - north row, R0, pins facing south
   * - bank 1
     - north row, R0, pins facing south
     - north row, R0, pins facing south
   * - bank 2
     - south row, MX, pins facing north
     - south row, MX, pins facing north
   * - bank 3
     - none
     - south row, MX, pins facing north
   * - context SRAM (``u_ctx.u_sram``)
     - south row beside bank 2, flat in MX, pins facing north
     - upright between banks 2 and 3, pins facing east or west into a slot that holds its address and read-data registers

At each visit of branch ``b > 0`` the bank word is read and the symbol at the pointer is taken as the output. The new symbol is then written into the same lane with the bit mask, so the other eight lanes keep their contents, and the pointer moves on by one, back to 0 after ``b*J - 1``. Read and masked write of one symbol take two of the bank's cycles, so one bank access pair fits in every three-cycle turn.

Context map
~~~~~~~~~~~

The context SRAM is one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` through the wrapper ``ctx_ram``. Word ``128*c + b`` holds the 7-bit pointer of branch ``b`` of local channel ``c`` in bits 6:0. The other bits are written as zero and never read. With four channels the derivative uses all 512 words, and the twelve-channel build uses words 0 to 383. The per-channel state of the other units stays in clock-gated registers, because it is read and written every turn.

A pointer is read at the start of a visit and written back, incremented, within the same turn's pipeline. The next read of the same word is the next visit of the same branch of the same channel, at least ``I`` = 8 turns (24 cycles) later, by which time the write has completed. No bypass is needed, and an assertion in the RTL holds that no context read falls on an address with a write still in flight.

Fill pass
~~~~~~~~~

When a channel is enabled, its bank is written with zeros in all 1,024 words and its 128 context words are cleared, using cycles that no other channel's turn uses. Then the lead timeline starts. The interleaver's contents and pointers are therefore defined, and the model starts from zeros too.

The bank fill takes one word per turn, so it lasts 1,024 turns and outlasts the context clear. Every partition counts its turns from the release of the core reset, so all channels started after one core reset start their timelines on the same phase of the three-cycle turn. The testbench checks this phase on every channel.

Encoder turn
------------

The encoder runs in turns of three cycles. In each turn it serves at most one channel and one RS symbol of that channel. A channel is eligible when it is running, its next RS symbol's input is present (an information symbol needs its bits in the channel's input buffer, a check or extension symbol needs nothing), and its downstream bit buffer has room for the symbol. The eligible channel after the one served last, in channel order, is chosen. The throughput figure is busy turns times three, divided by RS symbols encoded, so it is 3.0 by construction as long as the encoder keeps up, which the throughput run tests.

The budget is at most four cycles per RS symbol, and its hardest case is a partition of the derivative with four 256-QAM channels. A 256-QAM FEC frame carries 88 x 128 = 11,264 RS symbols in 2,076 trellis groups, which are 10,380 symbol periods. At the nominal 5.360537 Msymbol/s a frame lasts 1.93637 ms, and four channels at four cycles per RS symbol need 4 x 11,264 x 4 = 180,224 cycles in that time, or 93.07 MHz. The 105 MHz clock is 12.8% above that need. The throughput run raises every channel to 6.047 Msymbol/s (10,380 x 105 MHz / 180,224), where four channels need exactly four cycles per RS symbol. The three-cycle turn stays inside the budget at that rate. The twelve-channel build has three channels to a partition and needs three quarters of these cycles.

Rate bound
----------

The top rejects a strobe increment above ``0x0FFF_FFFF`` (:doc:`interface`, Configuration rules). The bound comes from the encoder. One RS symbol per three-cycle turn is 35 million RS symbols a second at 105 MHz, and a 256-QAM channel needs 11,264 / 10,380 = 1.0852 RS symbols per symbol period. Four 256-QAM channels in one partition therefore fill every turn at 35 x 10,380 / (4 x 11,264) = 8.06 Msymbol/s each. A channel is kept well below that, because the lead's 31 cycles of margin and the label FIFOs absorb only short bursts of turns lost to the other channels.

We take the bound at 2^28 in ``CH_INCR``, 2^28 x 105 MHz / 2^32 = 6.5625 Msymbol/s, and accept every value below it. Four 256-QAM channels at the bound need 4 x 6.5625 x 1.0852 = 28.5 million RS symbols a second, 81% of the encoder's turns, which leaves 19% of the turns as margin, and 3.69 cycles per RS symbol, inside the budget of four. C is 160 core cycles, which is 10.0 symbol periods at the bound and reaches the limit of 16 only at 10.5 Msymbol/s. The bound lies above the throughput run's 6.047 Msymbol/s, so the encoder's budget case can still be configured. A power of two keeps the check to an OR of ``CH_INCR[31:28]`` in the AHB slave, a few gates and no flop.

The twelve-channel build has the same bound, so its three channels of a partition use at most 61% of the turns.

Output stage
------------

Each channel has a FIFO of labels. The trellis coder codes a group when the channel's bit buffer holds all of its bits and the FIFO has room for five labels. At each strobe of the output timeline the next label is sent on ``sym_data`` with ``sym_stb`` high for one cycle. An output timeline strobe that finds the FIFO empty is an underrun, which must never happen in a correctly configured channel. The RTL flags it with an assertion and the testbench checks every label.

When several channels are ready in the same cycle, the order in which the trellis coder takes them is free. The coder takes a group in two cycles of every three, and a channel's groups need new bits from the encoder, which serves one RS symbol per three-cycle turn, so no channel stays ready and with any order a ready channel waits only for a few groups of the other channels of its partition. That is a few cycles against the 31 cycles of margin in the lead. The RTL takes ready channels in round robin from the one after the channel taken last, but nothing outside the partition depends on that order, and the testbench does not check it.

Configuration, registers and crossings
--------------------------------------

All registers sit in the ``hclk`` domain at the top and are listed in :doc:`interface`. For every channel they hold the enable, the QAM order, the depth code and the strobe increment. A change crosses to the core shadow registers by a request and acknowledge handshake through two-flop synchronizers, one channel at a time. The shadows drive the partitions as static signals. Counters and BIST results cross back on demand by the same kind of handshake.

The crossing has one change in flight at a time. A write to a channel's configuration inserts wait states until the change before it has been acknowledged by the core, and a fabric read of core state waits for its own handshake. After either reset ends, the fabric side pushes every channel's registers across again, so the two sides agree. A push has a handshake of its own when the crossing is free, and every configuration write and core read carries one waiting channel's push along with its own command, which the core loads right after it. Every handshake therefore pushes at least one channel, so accesses back to back cannot hold the channels stopped, and an access waits no longer than before.

BIST
----

A March C- sequencer in the top, in the ``core_clk`` domain, broadcasts operations (address, write or read, data value) to a BIST slave in each partition. The slave applies them to its ``CHANNELS`` banks and the context SRAM (four SRAMs in the twelve-channel build and five in the derivative) through their BIST ports, compares read data with the expected word one cycle later, and keeps a sticky fail flag for each SRAM. Addresses 512 and above are applied to the banks only. The sequencer leaves at least one idle cycle before and after ``A_BIST_EN`` changes, as the SRAM requires. A core reset in the middle of a run clears the memory enables at once and ``A_BIST_EN`` one cycle later, so the idle cycle holds then too. BIST runs only while every channel is disabled.

Clock gating
------------

A register behind a clock gate draws almost no clock power while it holds. Both builds gate the per-channel state of the partition's units (30 gates in the twelve-channel build's partition, 40 in the derivative's). From release 1.2 the derivative also gates the registers in the table below, which the power breakdown of release 1.1 showed holding in almost every cycle (:doc:`../runs/2026-12-26-power-recovery`). Each gate is a ``clock_gate`` placed near its registers. Its enable is a register, or a short function of registers of its own clock domain, and its test enable is ``scan_en``. A register behind a gate loads in every cycle in which the gate is open, so the gate is its only enable. In scan shift every gate is open and every register shifts.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Gates
     - Gate opens when
   * - partition
     - ``qam256_q``, ``depth_q``, ``incr_q`` of channel ``c`` (36 flops)
     - one per channel
     - ``enable_q[c]`` is low
   * - partition
     - ``bank_dout_q[c]``, the 64 read-data flops of bank ``c``
     - one per bank
     - bank ``c`` was read at the previous edge, through either port (``bank_read_q[c]``)
   * - partition
     - ``ctx_dout_q``, the 32 read-data flops of the context SRAM
     - one
     - the context SRAM was read at the previous edge (``ctx_read_q``)
   * - top
     - the four 16-bit event counters of each channel in ``top_status``
     - one per counter (64)
     - its registered event (``null_event[c]`` and so on) is high
   * - top
     - ``PERF_BUSY[p]`` and ``PERF_SYMBOLS[p]`` counters
     - one per counter (8)
     - the west strip's registered pulse is high
   * - top
     - the core shadows of channel ``c`` in its ``top_strip`` (37 flops)
     - one per channel (16)
     - the load bus carries channel ``c`` (``load_valid_mid`` with ``load_chan_mid``)
   * - top
     - the mid-column load payload (37 flops)
     - one
     - ``load_valid`` is high
   * - top, ``hclk``
     - ``CH_CTRL[c]`` and ``CH_INCR[c]`` of channel ``c`` (37 flops)
     - one per channel (16)
     - an accepted write of that channel's ``CH_CTRL`` or ``CH_INCR`` ends

Nothing changes at a port in any cycle. The configuration of a channel can change only while the channel is disabled, and the top sends every field with the enable in one cycle, so the partition's configuration registers take the new value in the cycle that enables the channel, as before. A fabric reset clears the shadows while a channel runs, and the partition's copy then follows one cycle after ``enable_q`` falls, while the channel is stopped. An SRAM holds ``A_DOUT`` until its next read, so a read-data register clocked only after a read holds the value that it held before. The strips read the load payload only with ``load_valid_mid``.

Scan
----

Full scan, with scan flops swapped in after the floorplan and chains stitched by placement. Chains stay inside one clock domain and hold at most about 1,000 flops, and none ends on a synchronizer's first stage. Each partition has 4 chains in both builds, about 940 flops each in the derivative's partition. The top passes the 16 partition chains to its ports and adds chains of its own. In the twelve-channel build it has 3 on ``core_clk`` and 1 on ``hclk``, 20 scan ports in all. The plan had 2 chains on ``core_clk``, but the top holds about 2,600 ``core_clk`` flops, so a third chain keeps each near 870. The derivative's top synthesizes to 3,179 ``core_clk`` flops and 746 ``hclk`` flops. Three ``core_clk`` chains would hold about 1,060 each, so it has 4 on ``core_clk`` (about 795 each) and 1 on ``hclk``, 21 scan ports in all. Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with ``scan_en`` on the test enable.
