Flat timing of the top with its four partitions
===============================================

The sign-off times ``eqam_top`` with each ``u_partN`` as its Liberty view, so a path that crosses the boundary is only seen through that view and the partition's pin budgets. For this run we linked ``eqam_top`` flat from both routed netlists (``6_final.v``), read the top's extracted SPEF and the partition's SPEF once for each instance with ``read_spef -path``, and read ``constraints/eqam_top.sdc`` in each mode with propagated clocks. The SDC already sets the 5% derates and the uncertainty (0.3 ns setup, 0.05 ns hold), so the script adds none.

``make flat-timing`` ran both modes at the three corners and ``make clock-report`` the functional mode at the same corners, on commit 38353c5 with the layout written at 20:46 UTC, 4 threads. A session takes 4 to 6 s, the six timing sessions 33 s in all and the clock report 20 s.

The SDC places the port budgets against the register nearest the mean clock arrival. At sign-off the top sees only its own registers, while a flat session would also count the partitions' registers, which sit about 0.9 ns later. That moves the reference and fails output hold on ``sym_data`` by 0.41 ns at the slow corner. The script therefore disables the partitions' clock root buffers while the SDC is read, so the reference is a top register as at sign-off, and enables them again before timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - TNS
     - Violating endpoints
   * - func
     - slow
     - +1.914
     - +0.185
     - 0
     - 0
   * - func
     - typ
     - +3.381
     - +0.130
     - 0
     - 0
   * - func
     - fast
     - +4.098
     - +0.076
     - 0
     - 0
   * - shift
     - slow
     - +2.986
     - +0.185
     - 0
     - 0
   * - shift
     - typ
     - +5.503
     - +0.130
     - 0
     - 0
   * - shift
     - fast
     - +6.895
     - +0.076
     - 0
     - 0

Every driver was annotated (0 unannotated, 0 in part). The one unconstrained endpoint is ``ahb_htrans[0]``, which the design never reads and the top's sign-off allows. ``rst_n`` has no input delay because it is asynchronous and bounded by a ``set_max_delay``.

Against the level-by-level sign-off (partition +1.005 / +0.091, top +2.058 / +0.094), two figures are lower:

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode, corner
     - Flat (ns)
     - Sign-off (ns)
   * - top register to partition register, hold
     - func and shift, fast
     - +0.076
     - +0.094 (top)
   * - input port to top register, setup
     - func, slow
     - +2.035
     - +2.058 (top)

The hold path runs from ``gen_strip[2].u_strip.cfg_incr[41]`` through three hold buffers in the partition to ``u_part2/incr_q[41]``::

       0.031    0.000    1.130 ^ u_part2/incr_q[41]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
               -0.092    1.087   library hold time
                        -1.163   data arrival time
                         0.076   slack (MET)

To find where the differences come from, we ran the same script once on the sign-off's own extracted SPEFs. It then gives exactly the level figures (input port to top register +2.058, partition internal +1.903 setup and +0.091 hold in func), and +0.086 for the top-to-partition hold. So the 23 ps of setup come from the flow's extraction, which puts 56 fF more on the top's ``core_clk`` input net and makes the top's tree 80 to 95 ps slower. The hold path is 8 ps tighter than the top's view predicts even on the sign-off's parasitics, and a further 10 ps comes from the flow's extraction. It is positive, but thin.

Partition-internal paths are never worse than at sign-off. The partition's own worst figure (+1.005, shift, slow) was ``rst_n`` against its 3.81 ns pin bound. Flat, the whole path from the ``rst_n`` port to a partition's recovery check meets the top's 9.523 ns bound with +2.986.

Clocks
------

Latency is the rising edge's arrival at each sink, midway between early and late, in ns. Skew here is the spread between the earliest and the latest sink of the set. Every partition has the same spread, and their latencies differ by at most 28 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow: min / max / mean
     - Slow: skew
     - Fast: min / max / mean
     - Fast: skew
   * - ``core_clk``, top's 2,611 registers
     - 2.085 / 2.519 / 2.369
     - 0.435
     - 0.807 / 0.914 / 0.864
     - 0.107
   * - ``core_clk``, 2,970 registers of ``u_part0``
     - 2.810 / 3.025 / 2.934
     - 0.215
     - 1.053 / 1.142 / 1.103
     - 0.088
   * - ``core_clk``, all 14,491 registers
     - 2.085 / 3.025 / 2.821
     - 0.940
     - 0.807 / 1.142 / 1.049
     - 0.335
   * - ``core_clk``, 32 SRAM clock pins
     - 2.070 / 2.175 / 2.120
     - 0.105
     - 0.751 / 0.803 / 0.777
     - 0.052
   * - ``core_clk``, 120 clock gates
     - 2.179 / 2.638 / 2.434
     - 0.459
     - 0.786 / 0.975 / 0.895
     - 0.190
   * - ``hclk``, top's 594 registers
     - 0.893 / 0.920 / 0.905
     - 0.027
     - 0.350 / 0.360 / 0.355
     - 0.010

Across the boundary, the skew of a path is its capture register's latency less its launch register's, over the worst path to each endpoint:

.. list-table::
   :header-rows: 1

   * - Paths
     - Count
     - Slow (ns)
     - Fast (ns)
   * - top to partition, each of 4
     - 162
     - +0.332 to +0.773
     - +0.153 to +0.303
   * - partition to top, each of 4
     - 36
     - -0.796 to -0.328
     - -0.291 to -0.148
   * - within a partition
     - 8,671
     - -0.895 to +0.883
     - -0.333 to +0.329
   * - within the top
     - 7,386
     - -0.283 to +0.276
     - -0.080 to +0.087

The partitions' registers hang about 0.55 ns (slow) behind the top's, which helps every top-to-partition setup path and costs their hold, as the thin hold above shows. The per-corner tables, with the timer's own ``report_clock_skew``, are in ``build/flat/clocks/CORNER/clocks.txt``.

Check of the check
------------------

``make flat-timing-selftest`` runs the script with the core clock cut to 4 ns and again with the partition's SPEF missing, and passes only when both fail with the expected message::

    flat_timing func slow_1p08V_125C: FAIL (negative setup slack -3.609 ns at 10040 endpoints), ...
    flat_timing func slow_1p08V_125C: FAIL (missing input build/flat/selftest/build/eqam_part/layout/extracted_slow_1p08V_125C.spef)

Not covered
-----------

The flat run uses the flow's extracted SPEFs, not the sign-off's fresh extraction, and the two differ by 80 to 95 ps of top clock latency at the slow corner. The reference register is chosen by the sign-off's ``sdc.tcl`` in its branch for the router's timer, which picks a different top register than the sign-off did (``u_ingress.forward_data[30]`` against ``u_status.null_count[0][6]`` for ``core_clk`` at slow), though both arrive within 10 ps of each other. Flat figures are compared with each level's worst figure over all modes and corners, not corner by corner, and a lower figure is noted, not failed. Slew, capacitance, fanout and pulse-width checks were not run flat, and neither was crosstalk. The clock report covers the functional mode only.
