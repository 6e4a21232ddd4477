Spare cells in the derivative and the top's tree balanced again
===============================================================

Release 1.3 gives both derivative levels spare cells for a metal-only fix: 16 groups of ten in ``eqam16_part`` and 12 in ``eqam16_top``, each with three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of its own. :doc:`../doc/floorplan` (Spare cells of the derivative) derives the count, the mix and the grid, and :doc:`../doc/integration` says how a fix is made on them. The RTL is release 1.2's freeze, f898d9b, so the synthesized netlists are unchanged and only the layouts and the project's checks moved.

The layouts below were built at four threads, the partition and then the top on its new views, from the commits up to 85c7af6, and signed off with the scripts of the release candidate. Release 1.2's figures are those of its clean run on 1214253.

Placement of the spare cells
----------------------------

``flow/common/spares.tcl`` places each group in two rows at its grid point, after the power grid and before any standard cell, fixed and marked do-not-touch, and stops on a cell outside the rows or on another instance. Its nets are named ``spare_NN_high`` and ``spare_NN_low0`` to ``low2``. The first build named each tie net after its tie cell, and the sign-off's netlist reader then stopped every netlist check of the partition:

::

   ERROR equiv  0 of 1 items passed, 13 s
     error run: yosys exited with 1: ... final.v:78391: ERROR: Cannot add cell `\spare_00_tiehi'
     because a signal with the same name was already created at ... final.v:18570.7-18570.21!

A netlist keeps one name space for cells and nets, so the nets took names of their own.

The spare cells met five of the project's own checks, and each now names them with its reason. Nothing else is excused for them.

.. list-table::
   :header-rows: 1

   * - Check
     - What it met
     - What it does now
   * - constraint check of the placement, tree and global-route stages
     - 16 unclocked clock pins (``spare_00_flop/CLK`` ...) in the partition, 12 at the top
     - lists the spare flops' clock pins, tied low, and fails on any other untimed pin
   * - ``make flat-timing``, ``make clock-report``
     - 760 drivers without parasitics, the unconnected outputs of 4 x 160 + 120 spare cells
     - lists the spare outputs and fails on any other driver without parasitics
   * - ``make clock-slew``
     - 120 such drivers in the top's session
     - the same
   * - scan shift
     - ``16 scan flops are on no chain, such as spare_00_flop``
     - keeps the spare flops off the chains and fails a chain that runs into one
   * - floorplan check
     - the count of scan flops on chains
     - counts the spare flops apart, and holds the groups as below

The floorplan check (``make check-floorplan-part check-floorplan-top SET=eqam16``) now holds, at each level, the number of groups and their names and cells, that every spare cell is fixed inside its group's place at the floorplan's point and off every macro, partition and keep-out, that every spare input is on a tie of its own group, that no spare output drives a net, that each spare flop's clock is tied low and its reset high, and that no spare flop is on a chain. ``make check-floorplan-spares-selftest`` writes a placed partition with five faults and sees each fail:

::

   FAIL  every one of 3776 scan flops but the spares is on exactly one chain (3777 on chains)
   FAIL  no spare flop is on a chain (spare_06_flop)
   FAIL  every spare cell is fixed (1 not, such as ['spare_05_buf'])
   FAIL  every spare group at its floorplan point (spare_03_flop)
   FAIL  every spare input on a tie of its own group (spare_02_low0 leaves the group, spare_04_flop/RESET_B, spare_06_flop/SCD)
   FAIL  no spare cell drives a net (spare_01_inv0/Y, spare_06_flop/Q)
   FAIL  every spare flop has its clock tied low and its reset tied high (spare_04_flop)

``make scan-shift-spares-selftest`` splices ``spare_06_flop`` into chain 3 of the placed partition's netlist, and the scan check stops with ``chain 3 trace: runs into the spare flop spare_06_flop after 389 flops``. Both self-tests run in ``make signoff`` for the derivative.

The sign-off command's own checks took the spare cells without any entry. Structure, equivalence with the synthesized netlist and with the RTL, crossings, clocks, constrained endpoints, the gate-level runs, LVS and DRC all passed on the partition with them, so no spare flop had to be clocked to satisfy a check, and the spare cells cost only their leakage (0.008 mW for the whole partition, about the same as before).

Stages
------

The spare cells sit where the placer used to put logic, so placement, the tree and the repairs moved a little. Slack is at the worst corner in the functional mode, in ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition, 1.2
     - Partition, now
     - Top, 1.2
     - Top, now
   * - placement, WNS
     - 1.136
     - 1.135
     - 2.505
     - 2.632
   * - clock tree, setup and hold
     - 1.282, 0.050
     - 1.091, 0.051
     - 1.757, 0.051
     - 1.162, 0.054
   * - global route, setup and hold
     - 1.670, 0.052
     - 1.810, 0.065
     - 2.168, 0.074
     - 1.955, 0.067
   * - ECO, setup and hold
     - 1.540, 0.090
     - 1.611, 0.073
     - 2.239, 0.099
     - 2.089, 0.079

Clock balance of the top
------------------------

The partition's tree changed with the spare cells, and its view's late insertion at slow fell from 2.60 to 2.04 ns, so the top's tree was balanced against the new views again. We built the top at view offsets of 0.5, 0.6 and 0.7 ns, each through routing, the ECO, the hand-off's extraction, the clock report, flat timing and the clock slew check, from the same partition, and read the sign-off's own clock check (``signoff run signoff/eqam16_top.toml --only clocks``) on each. Latencies are at slow from the top's ``core_clk`` pin, as means over the registers. Flat hold is at fast in the functional mode. Port skew is the sign-off's largest distance of a register on a port path from the mean arrival, at most 0.5 ns with macros.

.. list-table:: Trials of the view offset (``make clock-report flat-timing clock-slew SET=eqam16``)
   :header-rows: 1

   * - Offset (ns)
     - Top registers
     - Partition registers (means)
     - Flat hold, top to partitions and back
     - Flat hold inside the top
     - Worst clock pin, top
     - Port skew
   * - 0.5
     - 1.90 to 2.94 (2.36)
     - 2.56 to 2.62
     - 0.081, 0.318
     - 0.034
     - 0.246 ns
     - 0.445 ns
   * - 0.6
     - 2.40 to 3.41 (3.01)
     - 2.88 to 2.96
     - 0.189, 0.288
     - 0.093
     - 0.228 ns
     - 0.553 ns, over (8 of 524 port registers, such as ``sym_data[43]`` at 2.321 against a mean of 2.874 ns)
   * - 0.6, east groups moved
     - 2.29 to 2.94 (2.65)
     - 2.59 to 2.71
     - not read
     - not read
     - 0.289 ns, over (a trunk buffer's input, ``clkbuf_5_1_0_core_clk/A``)
     - 0.269 ns
   * - 0.7, taken
     - 2.10 to 3.07 (2.42)
     - 2.49 to 2.59
     - 0.155, 0.267
     - 0.097
     - 0.245 ns
     - 0.315 ns

The tree builder's answer is still not monotonic in the offset: 0.6 ns gave a later tree than 0.7. At 0.5 ns the top's own registers came out 0.2 ns ahead of the partitions', and hold inside the top fell to 0.034 ns. At 0.6 ns the symbol output registers in the east strip, among which the east spare groups stand, were clocked 0.55 ns ahead of the top's mean, over the sign-off's bound. A fourth trial at 0.6 ns moved the east groups 292 um north, above the band of symbol registers. That gave the best balance of all (top registers within 0.65 ns, port skew 0.269 ns), but left two trunk buffers' inputs at 0.289 ns, over the clock-path limit, on a net that no driver size mends. 0.7 ns passes every check, so the top takes 0.7 ns with the groups at the partitions' middles. Flat setup is 1.638 ns in every trial, on a path inside the partition.

Flat timing of the layout taken, worst slack of each class by direction, in ns (``make flat-timing SET=eqam16``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, top to partitions
     - Setup, partitions to top
     - Hold, top to partitions
     - Hold, partitions to top
     - Setup and hold inside the top
     - Setup and hold inside a partition
   * - func, slow
     - 4.406
     - 5.090
     - 0.517
     - 0.719
     - 2.710, 0.317
     - 1.638, 0.214
   * - func, typical
     - 6.451
     - 6.790
     - 0.299
     - 0.426
     - 5.232, 0.182
     - 4.853, 0.126
   * - func, fast
     - 7.575
     - 7.740
     - 0.155
     - 0.267
     - 6.645, 0.097
     - 6.436, 0.073
   * - shift, slow
     - 34.883
     - 35.567
     - 0.517
     - 0.719
     - 7.729, 0.317
     - 32.115, 0.214
   * - shift, typical
     - 36.928
     - 37.267
     - 0.299
     - 0.426
     - 8.457, 0.182
     - 35.330, 0.126
   * - shift, fast
     - 38.052
     - 38.217
     - 0.155
     - 0.267
     - 8.858, 0.097
     - 36.913, 0.073

Sign-off
--------

Both levels were then signed off in whole runs with ``--record`` (partition, then top on the partition's passed run), and both ended in SIGNOFF PASS. The top's synthesis reads the partition's slow view, so the new view gave the top a netlist of 12,665 cells (12,621 in release 1.2), 12,148 of them logic cells.

::

   SIGNOFF PASS eqam16_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eqam16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.2
     - Partition, now
     - Top, 1.2
     - Top, now
   * - setup slack (ns)
     - +0.957
     - +0.545
     - +2.296
     - +2.029
   * - hold slack (ns)
     - +0.080
     - +0.065
     - +0.094
     - +0.097
   * - power on the workload (mW)
     - 11.74
     - 11.62
     - 57.58
     - 56.62
   * - clock network power (mW)
     - 2.56
     - 2.45
     - 3.51
     - 3.12
   * - port skew, clock skew (ns)
     - 0.101, 0.240
     - 0.193, 0.336
     - 0.403, 0.959
     - 0.315, 0.865
   * - static drop, worst rail
     - 0.024%
     - 0.027%
     - 0.038%
     - 0.052%
   * - cell area (um2)
     - 398,843
     - 404,471
     - 386,870
     - 384,693
   * - placed cells
     - 21,385
     - 22,236
     - 17,365
     - 17,005

The partition placed 851 more cells, of which 224 are the spare cells and their ties and the rest buffers that the tree and the repairs added, and its cell area grew by 5,628 um2. Its worst setup moved to the shift mode's reset bypass, and its hold at fast fell by 15 ps, both still met. The top lost 360 placed cells and 0.96 mW, 0.39 mW of it in its clock network.

Not done or not checked
-----------------------

- No metal-only fix was made on the spare cells, so the recipe in the integration notes has not been run.
- The grid comes from release 1.2's placement of the units. A fix far from every group needs a long new wire, which the group's ``sg13g2_buf_8`` is there to drive.
- The spare cells are not counted in the outline's starting utilization, which is derived from the netlist at RTL freeze. They add 3,396 um2 to the partition, more than the 794 um2 that the outline leaves for netlist growth, and raise its utilization at the floorplan from 51.9% to 52.4%.
- The partition's worst setup is now a shift-mode path from ``rst_n`` through the test-mode reset bypass to the output stage's reset pins, +0.545 ns against its 3.81 ns maximum delay (+0.957 ns in release 1.2). The flow repairs setup in both modes, and the path met its bound at every stage, so nothing shortened it further.
