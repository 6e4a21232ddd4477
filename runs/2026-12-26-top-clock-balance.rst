Clock balance between the derivative's top and its partitions
=============================================================

The top's tree script said that the top's registers were balanced against the partitions' registers through the partitions' timing views. The clock report of the signed-off derivative (commit 38ee6de, ``make clock-report SET=eqam16`` on the hand-off's parasitics) showed otherwise. At the slow corner the top's 3,179 ``core_clk`` registers were clocked at 1.972 to 2.256 ns and each partition's 3,771 at 3.034 to 3.287 ns, so a path from the top into a partition saw 0.82 to 1.01 ns of skew. Release 1.0's clock report gives 2.527 to 2.724 ns against 3.076 to 3.293 ns for ``u_part0``, about 0.59 ns between the means.

Cause
-----

The partition's view carries two clock tree path arcs on ``core_clk``. At the slow corner the early one is 1.09 ns, the SRAM clock pins that the partition leads on purpose, and the late one is 2.54 ns, its latest register. The tree builder reads only the late one. We built the top's tree alone on the placed top, at the slow corner, with the partition's view changed in one arc at a time:

.. list-table::
   :header-rows: 1

   * - View given to the tree builder (late insertion)
     - Partition clock pins (ns)
     - Top registers, median (ns)
     - Top registers less pin
   * - as written (2.54 ns, early 1.09 ns)
     - 0.62 to 0.80
     - 2.505
     - about 1.8
   * - early arc raised to the late one
     - 0.62 to 0.80
     - 2.505
     - about 1.8, the same tree
   * - both arcs 1.54 ns
     - 1.01 to 1.20
     - 2.585
     - about 1.5
   * - both arcs 3.14 ns
     - 0.73 to 0.86
     - 3.495
     - about 2.7
   * - as written, without timing-driven skew (``-no_timing``)
     - 0.67 to 0.80
     - 2.775
     - about 2.0

The figures are the placement estimate. So the builder honours a small insertion delay but falls further short of it the more delay it has to add to the top's branches, and routing then takes about 0.3 ns more off the top's tree than off the short wires to the partitions' pins. Release 1.0's partition has a late insertion of 2.07 ns, so its shortfall is smaller.

Fix
---

The derivative's top tree stage now hands the tree builder a copy of the partition's slow view in which both arcs read the late insertion delay plus an offset (``flow/common/cts_view.tcl``). The copy differs in nothing that timing reads: on one built tree, the worst setup slack and the worst hold slack into the partitions were equal to 0.1 ps with the copy and with the view itself. The stage stops if the view lacks the clock pin or either arc. The offset was chosen from four layouts of the top, each carried through routing, the ECO, extraction and flat timing:

.. list-table::
   :header-rows: 1

   * - Offset (ns)
     - Top registers, slow (mean, ns)
     - ``u_part0`` registers, slow (mean, ns)
     - Skew top into ``u_part0``, slow (mean, ns)
     - Flat setup, worst (ns)
     - Flat hold, worst (ns)
     - Hold buffers
     - Clock buffers
   * - 0 (38ee6de)
     - 2.213
     - 3.172
     - +0.940
     - 1.563
     - 0.099
     - 1,472
     - 738
   * - 0.6
     - 2.916
     - 3.222
     - +0.314
     - 2.016
     - 0.112
     - 1,375
     - 627
   * - 0.75
     - 3.916
     - 3.471
     - -0.441
     - 1.757
     - 0.093
     - 613
     - 747
   * - 0.9
     - 3.513
     - 3.343
     - -0.194
     - 2.125
     - 0.092
     - 555
     - 748
   * - 1.2
     - 4.389
     - 3.481
     - -0.919
     - 1.144 (shift, port into a partition)
     - 0.086
     - 918
     - 750

The builder's answer to the offset is not monotonic (0.75 ns clocked the top's registers later than 0.9 ns did), so the setting holds for this netlist and placement, and the clock report has to be read again after either changes. An offset of 0.9 ns puts the top's registers within about 0.2 ns of the partitions' port registers at every corner: the mean skew from the top into ``u_part0`` is -0.194 ns at slow and the one back is +0.042 ns. It also removed 917 of the 1,472 hold buffers, which had mostly sat on the 796 paths into the partitions, and raised the worst flat setup from 1.563 to 2.125 ns, which is now inside a partition. The worst flat hold, +0.092 ns from a top register to a symbol output at the fast corner, lies on the top's own output timing, 0.017 ns under the rebuilt top's sign-off figure (+0.109 ns), which comes from the sign-off's own extraction. Before, the worst flat hold (+0.099 ns) lay on the paths into the partitions.

Flat timing before and after
----------------------------

Flat timing (``make flat-timing SET=eqam16``) of the top with all four routed partitions, on the hand-off's parasitics, worst slack in ns of each direction. Before is the clean ``make signoff`` of commit 38ee6de, and after is the top rebuilt by commit edb7959 on the same partition, whose layout did not change. The ``shift`` rows time the same paths at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Direction
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - stream and AHB inputs to top registers
     - 1.563
     - 2.336
     - 0.334
     - 0.343
   * - func
     - slow
     - top registers into partitions
     - 6.160
     - 4.812
     - 0.422
     - 0.724
   * - func
     - slow
     - partitions to top registers
     - 4.762
     - 5.790
     - 1.398
     - 1.039
   * - func
     - slow
     - top registers to symbol and AHB outputs
     - 3.370
     - 3.224
     - 0.167
     - 0.535
   * - func
     - typ
     - stream and AHB inputs to top registers
     - 3.104
     - 3.523
     - 0.199
     - 0.197
   * - func
     - typ
     - top registers into partitions
     - 7.449
     - 6.467
     - 0.213
     - 0.488
   * - func
     - typ
     - partitions to top registers
     - 6.546
     - 7.273
     - 0.842
     - 0.639
   * - func
     - typ
     - top registers to symbol and AHB outputs
     - 3.729
     - 3.741
     - 0.146
     - 0.242
   * - func
     - fast
     - stream and AHB inputs to top registers
     - 3.960
     - 4.178
     - 0.101
     - 0.102
   * - func
     - fast
     - top registers into partitions
     - 8.094
     - 7.396
     - 0.099
     - 0.347
   * - func
     - fast
     - partitions to top registers
     - 7.557
     - 8.111
     - 0.520
     - 0.330
   * - func
     - fast
     - top registers to symbol and AHB outputs
     - 3.917
     - 4.007
     - 0.109
     - 0.092
   * - shift
     - slow
     - stream and AHB inputs to top registers
     - 5.125
     - 4.656
     - 0.334
     - 0.343
   * - shift
     - slow
     - top registers into partitions
     - 36.637
     - 35.383
     - 0.422
     - 0.724
   * - shift
     - slow
     - partitions to top registers
     - 35.240
     - 36.268
     - 1.398
     - 1.039
   * - shift
     - slow
     - top registers to symbol and AHB outputs
     - 26.733
     - 26.853
     - 0.167
     - 0.535
   * - shift
     - typ
     - stream and AHB inputs to top registers
     - 6.902
     - 6.407
     - 0.199
     - 0.197
   * - shift
     - typ
     - top registers into partitions
     - 37.926
     - 37.115
     - 0.213
     - 0.488
   * - shift
     - typ
     - partitions to top registers
     - 37.023
     - 37.750
     - 0.842
     - 0.639
   * - shift
     - typ
     - top registers to symbol and AHB outputs
     - 27.907
     - 28.042
     - 0.146
     - 0.242
   * - shift
     - fast
     - stream and AHB inputs to top registers
     - 7.857
     - 7.343
     - 0.101
     - 0.102
   * - shift
     - fast
     - top registers into partitions
     - 38.635
     - 38.033
     - 0.099
     - 0.347
   * - shift
     - fast
     - partitions to top registers
     - 38.034
     - 38.588
     - 0.520
     - 0.330
   * - shift
     - fast
     - top registers to symbol and AHB outputs
     - 28.562
     - 28.706
     - 0.109
     - 0.092

Measured insertion after the fix, from ``make clock-report SET=eqam16``:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - Slow
     - Typical
     - Fast
   * - top's 3,179 registers, before
     - 1.972 to 2.256 (2.213)
     - 1.272 to 1.397 (1.371)
     - 0.872 to 0.932 (0.895)
   * - top's 3,179 registers, after
     - 3.285 to 3.590 (3.513)
     - 2.053 to 2.307 (2.255)
     - 1.367 to 1.573 (1.538)
   * - 3,771 registers of ``u_part0``, before
     - 3.040 to 3.273 (3.172)
     - 1.898 to 2.049 (1.982)
     - 1.248 to 1.359 (1.304)
   * - 3,771 registers of ``u_part0``, after
     - 3.212 to 3.444 (3.343)
     - 2.010 to 2.161 (2.094)
     - 1.326 to 1.437 (1.383)
   * - all 18,263 registers, after
     - 3.163 to 3.590 (3.368)
     - 1.973 to 2.307 (2.117)
     - 1.301 to 1.573 (1.406)

Each cell gives the earliest and latest sink and, in parentheses, the mean, in ns, midway between early and late arrival. The other partition copies lie within 48 ps of ``u_part0``.

Sign-off of the rebuilt top
---------------------------

A whole sign-off run of the rebuilt top with ``--record`` passed and wrote the top's rows of ``runs/signoff.csv``. It ran on a checkout of commit edb7959, whose bench is that of 38ee6de, so the lock check had no locked copy beside it there::

    PASS  mutants      2 of 2 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 1605 s
    SIGNOFF PASS eqam16_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``eqam16_top`` sign-off)
     - Before (38ee6de)
     - After (edb7959)
   * - setup at slow, worst mode
     - +1.683 ns
     - +2.377 ns
   * - hold at fast
     - +0.083 ns
     - +0.109 ns
   * - power on the workload, of which clock
     - 77.89 mW, 5.94 mW
     - 77.66 mW, 5.70 mW
   * - cell area
     - 411,265 um2
     - 402,051 um2
   * - wire length
     - 1,594,130 um
     - 1,571,824 um
   * - static drop, worst rail
     - 0.064%
     - 0.063%
   * - clock latency, skew, slew at registers (top's own registers)
     - 2.14 ns, 0.26 ns, 84 ps
     - 3.40 ns, 0.29 ns, 104 ps
   * - worst clock-pin transition at slow (``make clock-slew``)
     - 0.221 ns
     - 0.232 ns

The router's one Metal1 loop on a top net, which every earlier reroute of this top had recreated, did not appear in the new layout: the ECO reported 0 wiring faults. ``make flat-timing clock-report clock-slew SET=eqam16`` passed on the rebuilt top, and the flat timing's level reference for the top is now the new sign-off figures.

Not checked
-----------

- The offset is tied to the tree builder's behaviour on this placement; no rule derives it.
- Release 1.0's top keeps its offset of about 0.59 ns, since its layout is released. Its flat timing meets every direction (worst hold into a partition +0.131 ns at fast).
