Power recovery of the derivative
================================

Release 1.1 burned 13.88 mW in each partition and 77.66 mW for the block on the sustained workload (the bench's ``workload`` run, typical corner, activity from a simulation without cell delays, each partition copy counted with its own run). Release 1.2 must bring them to 12.5 mW and 70.0 mW without changing anything seen at a port. Every figure below comes from the sign-off power check of the level named, unless a table says otherwise. Gate enable fractions and register activity are read from the activity table of the same sign-off run, as clock-gate output transitions over core clock transitions and output transitions per core cycle.

Where the power went
--------------------

In release 1.1 the registers took most of the partition's power. An ``sg13g2_sdfrbpq_1`` clocked in every cycle draws about 4.4 uW at the typical corner even when its data never changes, against 0.05 to 1.5 uW behind a clock gate that is mostly closed. Release 1.1's partition already gated the per-channel state of its units (40 gates, open in 1 to 12% of cycles), but 1,551 of its 3,771 registers were clocked in every cycle.

.. list-table:: Partition, release 1.1 (sign-off of commit b8c9afb)
   :header-rows: 1

   * - Group
     - mW
   * - clock network (786 tree cells)
     - 3.16
   * - registers
     - 8.12
   * - combinational cells
     - 1.14
   * - SRAMs (4 banks, context)
     - 1.46 (0.80, 0.66)
   * - leakage
     - 0.008
   * - total
     - 13.88

.. list-table:: Largest register groups of the partition, release 1.1
   :header-rows: 1

   * - Registers
     - Flops
     - Clocked in
     - Output toggles a cycle
     - mW
   * - ``bank_dout_q``, bank read data
     - 256
     - every cycle
     - 0.011
     - 0.929
   * - timeline phase accumulators (``lead_low``, ``lead_high``, ``out_low``, ``out_high``)
     - 256
     - every cycle
     - 0.19 to 0.22
     - 1.666
   * - ``incr_q``, ``depth_q``, ``qam256_q``, configuration at the pin edge
     - 144
     - every cycle
     - 0.000
     - 0.686
   * - ``ctx_dout_q``, context read data
     - 32
     - every cycle
     - 0.007
     - 0.141
   * - ``u_encoder`` turn pipeline (``turn_1`` to ``turn_7``)
     - 175
     - every cycle
     - up to 0.062
     - 0.838
   * - ``u_encoder.g_fill``, fill counters
     - 68
     - every cycle
     - 0.0002
     - 0.304
   * - ingress input and check registers (``in_data_q``, ``store_beat``, ``check_beat``, ``window``)
     - 134
     - every cycle
     - 0.021 to 0.030
     - 0.604
   * - ``u_ingress`` beat stores (``store_q``), behind gates
     - 768
     - 1.1% of cycles
     - 0.0005
     - 0.058
   * - ``u_encoder`` RS and randomizer state, behind gates
     - 252
     - 5.2% of cycles
     - 0.013
     - 0.338

The bank read data and the configuration registers hold in almost every cycle and are clocked in all of them, 1.62 mW between them. The timeline accumulators change in every cycle by design. The turn pipeline carries a symbol in most turns, and its registers also load the phase of the turn, so gating it would save little.

In release 1.1 the top's own cells took 22.13 mW, 5.70 mW of it in the clock network (748 tree cells) and 15.82 mW in its 3,925 registers, none of which had a clock gate.

.. list-table:: Largest register groups of the top, release 1.1
   :header-rows: 1

   * - Registers
     - Flops
     - Clocked in
     - Output toggles a cycle
     - mW
   * - ``u_status`` event counters (null, error, resync, discard)
     - 1,024
     - every cycle
     - 0.000
     - 4.590
   * - ``gen_strip[*].u_strip.cfg_*``, core shadows
     - 592
     - every cycle
     - 0.000
     - 2.669
   * - ``u_ahb`` channel registers (``hclk``)
     - 592
     - every ``hclk`` cycle
     - 0.000
     - 1.276
   * - ``u_status`` performance counters
     - 256
     - every cycle
     - 0.019 and 0.006
     - 1.042
   * - stream data down the column (``forward_data``, ``in_data``)
     - 256
     - every cycle
     - 0.020
     - 1.239
   * - ``sym_data``, symbol port registers
     - 128
     - every cycle
     - 0.012
     - 0.475
   * - load payload (``u_crossing``, mid-column stage)
     - 111
     - every cycle
     - 0.000
     - 0.501

Release 1.0's top
~~~~~~~~~~~~~~~~~

The integration notes give release 1.0's top 31.87 mW in its own cells, 18.23 mW of it in the clock network, and the derivative's top 22.13 mW with 5.70 mW. Both figures are what sign-off measured, and neither document was wrong. Release 1.0's top has 1,369 clock tree cells (1,139 on ``core_clk`` for 2,615 sinks, 230 on ``hclk`` for 594), most with a fanout of two or three and 777 of them ``sg13g2_buf_16`` after clock tree synthesis. The 844 ``sg13g2_buf_16`` of the routed top draw 11.9 mW. The derivative's constraints hold every clock path to 0.25 ns, and release 1.0's set no clock-path transition. With that one constraint line added to release 1.0's constraints, in a scratch checkout of commit dcd4d18, the same top placement got 427 ``core_clk`` tree buffers, 446 of 531 in all ``sg13g2_buf_2``, with a fanout of eight:

.. code-block:: text

   release 1.0 top, as released   CTS-0018 Created 1139 clock buffers.  fanout 1:34, 2:298, 3:577, 4:53
   with set_max_transition 0.25   CTS-0018 Created 427 clock buffers.   fanout 7:26, 8:299

The tree builder sizes for the library's own transition limits when the constraints give none, and buys low skew with large buffers. Release 1.0 keeps its tree, because its layout must stay as released, and the integration notes now say why its clock network is large.

What was changed
----------------

Every register group that holds in almost every cycle went behind a clock gate (:doc:`../doc/spec`, Clock gating). Each gate is a ``clock_gate`` with ``scan_en`` on its test enable, its enable is a register or a short function of registers of its own clock, and the registers behind it load whenever it is open.

- Partition, read data: ``bank_dout_q`` of each bank and ``ctx_dout_q`` are clocked only in the cycle after a read of their SRAM, from a new register of the read strobe at the SRAM pins (5 flops, 5 gates). An SRAM holds ``A_DOUT`` until its next read, so the registers hold exactly what they held before.
- Partition, configuration: ``qam256_q``, ``depth_q`` and ``incr_q`` of a channel are clocked only while its ``enable_q`` is low (4 gates). The top sends a configuration with its enable in one cycle, and it cannot change while the channel runs.
- Top, counters: the 64 event counters and 8 performance counters of ``top_status`` count behind their own gates, opened by the registered event (72 gates, in a new unit ``event_counter``).
- Top, shadows: the core shadows of each channel in the west strips load only when the load bus carries their channel (16 gates), and the mid-column load payload only with a load (1 gate).
- Top, AHB: each channel's ``CH_CTRL`` and ``CH_INCR`` are clocked only by an accepted write of that channel (16 gates on ``hclk``).

All of these are the derivative's own copies under ``rtl/eqam16/``. The candidates that were not taken: the timeline accumulators change in every cycle, the turn pipeline is busy in most turns and carries the turn's phase, the fill counters (0.30 mW) and the stream data down the column (1.24 mW at the top, 0.60 mW at the partition's inputs) would each need enables from the beat's channel, which we left for a later release because both goals were met with margin. The partition's SRAM lead was not cut, since the SRAM inputs need it for hold (P2).

Each change at the clock tree stage
-----------------------------------

Each change was judged alone after clock tree synthesis and hold repair (stage ``3_cts``), on placement parasitics, with ``make stage-power SET=eqam16 LEVEL=part|top STAGE=3_cts``: a gate-level run of the stage's netlist in the locked testbench's workload run, toggles as SAIF, and power at the typical corner. Every variant was its own checkout of the RTL with one change, synthesized and laid out to global route by the same flow, partition variants first and top variants on the combined partition's views. On the routed partition the target gives 12.00 mW against sign-off's 11.74 mW, with its registers, logic and SRAMs within 0.03 mW and the clock tree's placement estimate 0.25 mW high. The first version of the target read 20% low, because the router's timer prices an unconditioned internal-power table only for states that no conditioned table covers (``tools/README.rst``).

.. list-table:: Partition at the clock tree stage (mW)
   :header-rows: 1

   * - Variant
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Total
     - Saved
   * - release 1.1, its own flow
     - 3.457
     - 8.133
     - 1.166
     - 1.459
     - 14.215
     -
   * - release 1.1's RTL, flow with the kit's via resistance
     - 3.455
     - 8.133
     - 1.164
     - 1.459
     - 14.212
     - 0.003
   * - read data gated
     - 2.970
     - 7.199
     - 1.194
     - 1.459
     - 12.822
     - 1.390
   * - configuration gated
     - 3.209
     - 7.480
     - 1.158
     - 1.459
     - 13.306
     - 0.906
   * - both (release 1.2)
     - 2.805
     - 6.563
     - 1.165
     - 1.459
     - 11.993
     - 2.219

.. list-table:: Top's own cells at the clock tree stage, on the gated partition's views (mW)
   :header-rows: 1

   * - Variant
     - Clock
     - Registers
     - Logic
     - Total
     - Saved
   * - release 1.1's top RTL
     - 6.094
     - 15.729
     - 0.574
     - 22.397
     -
   * - counters gated
     - 4.738
     - 10.629
     - 0.562
     - 15.929
     - 6.468
   * - shadows and load payload gated
     - 4.586
     - 12.885
     - 0.508
     - 17.979
     - 4.418
   * - AHB channel registers gated
     - 6.024
     - 14.423
     - 0.572
     - 21.019
     - 1.378
   * - all (release 1.2)
     - 3.797
     - 6.508
     - 0.542
     - 10.847
     - 11.550

Each change saves a clear amount and was kept. The top's single savings add to 12.26 mW against 11.55 mW together, because each change alone also shrinks the same upper branches of the tree. The kit's via resistances changed nothing measurable in power. Leakage is about 0.008 mW in the partition and 0.005 mW in the top in every run. The runs' reports are in ``build/eqam16/power/`` of each checkout, with every gate's enable fraction. The 64 event counters' gates stay shut on this workload, because it has no null, error, resync or discard event.

Routed result
-------------

The final figures come from the whole sign-off runs of both derivative levels on the routed, extracted layouts of commit 107aaf3 (the partition first, then the top, which counts each partition copy with the partition's own run). Release 1.1's are those of its clean ``make signoff`` on commit b8c9afb.

.. list-table:: Power by group (mW, typical corner, sustained workload)
   :header-rows: 1

   * - Group
     - Partition 1.1
     - Partition 1.2
     - Top's own cells 1.1
     - Top's own cells 1.2
   * - clock network
     - 3.157
     - 2.559
     - 5.696
     - 3.512
   * - registers
     - 8.122
     - 6.581
     - 15.825
     - 6.523
   * - combinational cells
     - 1.144
     - 1.138
     - 0.607
     - 0.579
   * - SRAMs
     - 1.462
     - 1.462
     -
     -
   * - leakage
     - 0.008
     - 0.008
     - 0.005
     - 0.005
   * - total
     - 13.884
     - 11.740
     - 22.128
     - 10.615
   * - block, four partitions counted
     -
     -
     - 77.665
     - 57.576

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - partition clock tree (786 and 924 cells)
     - 3.074
     - 2.459
   * - partition ``u_core`` registers at the pins, read data and channel state
     - 2.229
     - 0.708
   * - partition ``u_encoder``
     - 2.274
     - 2.272
   * - partition timelines
     - 2.076
     - 2.067
   * - partition ``u_ingress``, ``u_output``, SRAMs, BIST and the rest
     - 4.231
     - 4.234
   * - top ``u_status``
     - 5.920
     - 0.886
   * - top clock tree (748 and 1,153 cells)
     - 5.696
     - 3.344
   * - top west strips
     - 3.818
     - 1.169
   * - top ``u_ahb``
     - 1.456
     - 0.194
   * - top ``u_ingress``
     - 2.699
     - 2.686
   * - top port registers, crossings, BIST and the rest
     - 2.539
     - 2.336

In the partition the read-data registers went from 1.070 to 0.142 mW and the configuration registers from 0.686 to 0.044 mW, and the clock tree, which now drives 1,124 registers in every cycle instead of 1,551, from 3.07 to 2.46 mW. In the top the counters went from 5.63 to 0.47 mW (the performance counters, open in 20 to 61% of cycles, take most of what is left), the shadows from 2.67 to 0.003 mW, the AHB channel registers from 1.28 to 0.001 mW and the load payload from 0.17 mW to almost nothing. The gates opened in these fractions of cycles on the workload:

.. list-table:: Gate enable fractions, release 1.2
   :header-rows: 1

   * - Gates
     - Open in
   * - partition context read data
     - 20.0%
   * - partition bank read data (each bank)
     - 4.0 to 6.0%
   * - partition configuration (each channel)
     - 0.17%
   * - release 1.1's 40 partition gates (per-channel state of the units)
     - 1.0 to 13.5%, unchanged
   * - top ``PERF_BUSY`` and ``PERF_SYMBOLS`` counters
     - 61.4% and 20.5%
   * - top event counters, west-strip shadows, load payload, AHB channel registers
     - under 0.01%

The timeline accumulators, the turn pipeline, the partitions' input registers, the stream data in the top and the symbol port registers remain clocked in every cycle. They are the bulk of what is left.

Timing and the clock trees
--------------------------

Both levels still close with margin. The partition's setup slack fell from +1.291 to +0.957 ns at slow, because the SRAM clocks now join the tree 0.813 ns ahead of the registers' mean arrival instead of 1.395 ns, which leaves the read path less lead. The join takes the latest tree net at least 0.8 ns ahead, and the gated tree offered one closer to that floor. The shorter lead cost 275 more hold buffers on the SRAM inputs (580 against 305), 0.008 mW in all, so the lead is not a power lever. Hold is +0.080 ns at fast (+0.063 before). The top closes at +2.296 ns setup and +0.094 ns hold.

The partition's insertion stays about 2.6 ns at slow (the view's late clock tree path 2.60 ns, 2.54 ns before). Four levels of clusters of at most eight sinks, which the kit's fanout limit and the 0.25 ns transition limit set, and the root's run from the west pin with a buffer every 160 um make it, and a gate only moves where its branch starts.

The gated trees brought two clock nets over the 0.25 ns transition limit after routing, which ``make clock-slew SET=eqam16`` found: a tree inverter (``sg13g2_inv_1``) in the partition driving the joined context-SRAM clock buffer at 0.325 ns, and top trunks at up to 0.41 ns. The tree stage's repair upsizes buffers only, on placement estimates. Both derivative levels now repair again on the global routes (aim 0.22 ns) and on the extracted wires of the ECO (aim 0.235 ns), with inverters sized too (``flow/common/clock_slew_routed.tcl``). With both, every clock pin is within the limit at every corner and mode (worst at slow 0.210 ns in the partition, 0.232 ns on the top's ``core_clk`` and 0.226 ns on its ``hclk``, from ``make clock-slew SET=eqam16``).

The derivative's stages now set the kit's via resistance after the platform's RC settings, which leave a tenth of it in the layout database, so the placer, repairs and router work on the resistances that sign-off extracts with. Release 1.0's stages keep the platform's values.

Clock balance of the top
------------------------

Both levels' trees changed, so the top's tree was balanced against the partitions again (``flow/eqam16_top/cts.tcl``). The tree builder reads a copy of the partition's slow view whose clock tree path arcs carry an offset on top of the late insertion, and it falls short of that by an amount that does not follow the offset. Trial layouts were carried through routing, the ECO, extraction, the clock report and flat timing, first with the flow as it stood and again after the routed clock-slew repair. Latencies are at slow from the top's ``core_clk`` pin, as means over the registers, and the boundary columns give the mean capture-minus-launch skew of the paths from the top into the partitions and back.

.. list-table:: Trials of the view offset (``make clock-report flat-timing SET=eqam16``)
   :header-rows: 1

   * - Offset (ns)
     - Top registers
     - ``u_part0`` registers
     - Top to partitions, partitions to top
     - Flat setup (slow), hold (fast)
     - Note
   * - 0.9, first round
     - 3.42 to 4.45 (3.81)
     - 3.10
     - -0.84, +0.40
     - 1.932, 0.072
     - release 1.1's offset
   * - 0.2, first round
     -
     -
     -
     -
     - the global route overflowed by one Metal2 track at (302, 1,829) um
   * - 0.5, first round
     - 2.42 to 3.32 (2.83)
     - 3.22
     - +0.25, -0.52
     - 1.744, 0.092
     -
   * - 0.6, first round
     - 2.42 to 3.65 (2.83)
     - 3.10
     - +0.13, -0.47
     - 1.932, 0.092
     -
   * - 0.7, first round
     - 3.01 to 3.99 (3.38)
     - 3.07
     - -0.44, -0.01
     - 1.932, 0.083
     -
   * - 0.5
     - 2.48 to 3.47 (2.90)
     - 3.09
     - +0.10, -0.40
     - 1.930, 0.090
     - a trunk pin at 0.251 ns, over the clock-path limit
   * - 0.6, taken
     - 2.51 to 3.58 (2.93)
     - 3.22
     - +0.17, -0.44
     - 1.930, 0.090
     - worst clock pin 0.232 ns
   * - 0.7
     - 3.17 to 4.05 (3.59)
     - 3.40
     - -0.45, +0.03
     - 1.930, 0.087
     - worst clock pin 0.244 ns
   * - 0.8
     - 2.59 to 3.36 (2.86)
     - 3.22
     - +0.19, -0.46
     - 1.930, 0.090
     - worst clock pin 0.223 ns

Flat setup is the same at every offset of the second round, because its worst path lies inside the partition. 0.5 and 0.6 balance the boundary about equally, 0.5 with the shallower tree, but 0.5's layout left a trunk pin 1 ps over the clock-path limit that no driver size mends (the net is driven by an ``sg13g2_buf_16`` across 2,000 um). The top therefore uses 0.6. The top's own registers spread over about 1 ns, against 0.3 ns in release 1.1, because the gated counters and shadows hang below their gates, and flat timing covers those paths as well.

.. list-table:: Flat slack by direction, release 1.1 (b8c9afb) and 1.2 (ns)
   :header-rows: 1

   * - Paths
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - top to partitions
     - 4.812, 4.324
     - 0.347, 0.117
     - 35.383, 34.801
     - 0.347, 0.117
   * - partitions to top
     - 5.790, 4.937
     - 0.330, 0.358
     - 36.268, 35.414
     - 0.330, 0.358
   * - top ports to top registers
     - 2.336, 2.244
     - 0.102, 0.102
     - 4.656, 5.218
     - 0.102, 0.102
   * - top registers to top ports
     - 3.224, 3.432
     - 0.092, 0.123
     - 26.853, 26.823
     - 0.092, 0.123
   * - inside the top
     - 2.547, 2.709
     - 0.105, 0.096
     - 7.820, 7.665
     - 0.105, 0.096
   * - inside the partitions
     - 2.125, 1.930
     - 0.116, 0.090
     - 32.602, 32.407
     - 0.116, 0.090
   * - ports to partition pins, partition pins to ports
     - 3.297 and 3.322, 3.450 and 3.700
     - 0.502 and 0.341, 0.194 and 0.381
     - 3.086 and 26.180, 2.939 and 26.558
     - 0.502 and 0.341, 0.194 and 0.381

.. list-table:: Flat slack by direction at the typical corner, release 1.1 and 1.2 (ns)
   :header-rows: 1

   * - Paths
     - func setup
     - func and shift hold
     - shift setup
   * - top to partitions
     - 6.467, 6.403
     - 0.488, 0.269
     - 37.115, 36.880
   * - partitions to top
     - 7.273, 6.677
     - 0.639, 0.543
     - 37.750, 37.154
   * - top ports to top registers
     - 3.523, 3.483
     - 0.197, 0.160
     - 6.407, 6.963
   * - top registers to top ports
     - 3.741, 3.810
     - 0.242, 0.215
     - 28.042, 27.968
   * - inside the top
     - 5.067, 5.171
     - 0.187, 0.155
     - 8.486, 8.426
   * - inside the partitions
     - 5.038, 4.876
     - 0.196, 0.166
     - 35.515, 35.353
   * - ports to partition pins, partition pins to ports
     - 4.629 and 4.771, 4.904 and 4.948
     - 0.739 and 0.651, 0.372 and 0.594
     - 5.578 and 27.629, 5.425 and 27.806

At the typical corner every class keeps at least 3.483 ns of setup and 0.155 ns of hold in the functional mode. The worst flat figures, +1.930 ns setup and +0.090 ns hold, are both inside the partition and lie below the partition's own sign-off (+0.957 and +0.080 ns are its figures on its own views, whose port budgets are tighter), so the hierarchy adds no worse path.

Release 1.0 untouched
---------------------

Every change for the derivative is its own copy under ``rtl/eqam16/`` or its own layout script. The RTL gathering of a set now takes a set's own copy in place of the shared file of the same name, and the derivative's stamps alone name the new flow files, so release 1.0's stages and their stamps are as before. CI now compares release 1.0's synthesized netlists of both levels with ``runs/release-1.0-netlists.sha256`` (``make check-release-netlists``). In a scratch checkout of commit dcd4d18 built from an empty folder, the step passed as committed and failed when a register of the shared ``top_status`` was renamed:

.. code-block:: text

   build/eqam_top/synth/eqam_top.v: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   check-release-netlists: a synthesized netlist of release 1.0 differs from runs/release-1.0-netlists.sha256

Wrapping the counters' ``always_ff`` of ``top_status`` in a named generate block, the case that the review gave, left the netlist byte-identical, because the counters are declared outside the block and keep their names. Release 1.0's final DEF and GDS are compared with its record in the clean ``make signoff``.

Not done or not checked
-----------------------

- The stream data and channel number still run down the column to all four partitions on every beat (1.24 mW in the top's forward and strip registers), and each partition's input registers see every beat. Gating them by the beat's partition would save about 1 mW more.
- The fill counters and the turn pipeline are still clocked in every cycle.
- The gating benches run as extra benches, which the release bars do not count. At the release the top's own bench catches 27 of 30 and 15 of 20 mutants.
- Power is the sign-off's, with activity from a simulation without cell delays, so glitch power is left out, and on the one workload run. The throughput run and an idle bank were not measured.
- The SRAM lead of the partition came out at 0.813 ns, set by the tree, not chosen.
