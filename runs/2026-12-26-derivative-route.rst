First route of the sixteen-channel derivative
=============================================

These runs took both derivative levels from placement to GDS. Four faults showed up on the way, each with a fix in the derivative's own scripts, so release 1.0's layout is unchanged.

Port buffer lost in the partition
---------------------------------

The partition's first route ended in the ECO stage::

    Error: eco.tcl, 41 ports: 2 ports meet logic with no buffer between, such as {cfg_incr[106]} {cfg_incr[108]}

The routed database showed ``cfg_incr[106]`` feeding ``hold4007`` (``sg13g2_dlygate4sd2_1``), which the hold repair of the clock-tree stage had put between the pin and its port buffer. The placement stage now holds every wire that joins a port to its buffer alone (``setDoNotTouch``), so hold buffers go behind the port buffer.

SRAM clocks of the partition
----------------------------

The rebuilt partition then stopped in the clock-tree stage::

    Error: cts.tcl, 28 clock: no tree net of core_clk arrives 0.8 to 1.1 ns ahead of its registers

The registers' mean arrival was 2.669 ns, and the upright tree nets arrived at 0.30, 0.53, 0.82, 1.10, 1.27 and then 1.88 ns, so no level fell in the 0.3 ns window at 0.8 ns of lead. The tree's levels are about 0.6 ns apart here. The derivative's clock-tree script now joins the SRAM clocks at the latest tree level that leads the mean by at least 0.8 ns, 1.395 ns on this tree. The banks' read path gains that much, and the setup slack into the SRAM pins, which had 5 ns in hand in release 1.0, pays for it.

Clock slew
----------

The first routed layouts met timing (partition +1.398 ns setup and +0.112 ns hold, top +2.438 ns and +0.083 ns), but the new check of the clock pins against the derivative's 0.25 ns limit failed at the slow corner::

    clock_slew eqam16_part func slow_1p08V_125C: FAIL (core_clk has 5 of 5434 pins over 0.250 ns, worst clkbuf_macro_u_core_u_ctx_u_sram/A 0.310, ...)
    clock_slew eqam16_top func slow_1p08V_125C: FAIL (core_clk has 11 of 4192 pins over 0.250 ns, worst clkbuf_4_0_0_core_clk/A 0.383, ...; hclk has 3 of 976 pins over 0.250 ns, worst clkbuf_0_hclk/A 0.305, ANTENNA_1/A 0.305, hclk 0.304)

A sign-off run of that partition's layout (``--out build/signoff/p16a``) had passed its electrical check, whose slew items hold pins to the Liberty limits (0.595 ns at slow for the worst pin), so only the project's own check held the clock pins to 0.25 ns. In the partition the net of ``clkbuf_6_0_0_core_clk`` also fed the context SRAM's clock buffer 353 um away. At the top the tree's trunk buffers drove long runs, and the ``hclk`` port drove its wire to the tree's root through the constraints' driving cell. The tree builder aims its slew at register pins only. The derivative's clock-tree stage now upsizes the driver of any clock net with a pin over 0.225 ns at the slow corner, and puts a ``sg13g2_buf_16`` beside each clock pin of the top.

.. list-table::
   :header-rows: 1

   * - Worst clock pin at the slow corner (ns)
     - Before
     - After
   * - ``eqam16_part``, ``core_clk``
     - 0.310
     - 0.200
   * - ``eqam16_top``, ``core_clk``
     - 0.383
     - 0.221
   * - ``eqam16_top``, ``hclk``
     - 0.305
     - 0.130

The top's placement estimate still gave 0.403 ns on the net that crosses the column to the east strip (about 2 mm in a plain channel, with a ``sg13g2_buf_16`` at its start), but extracted from the routed layout it is within the limit.

Antenna at a partition input
----------------------------

A sign-off run of the routed top (``--out build/signoff/t16b``) failed antenna::

    FAIL  antenna      0 of 1 items passed, 32 s
            fail nets: 1 nets break an antenna rule: net1007 on Metal4 at u_part1/test_mode (ratio 505.55, at most 200.00)

``net1007`` was a net that the ECO's repair had made, so it had no wire when the ECO picked the partition inputs for a diode. Taken after the repair, the input got its diode, and the check still failed (ratio 447.63). The routed DEF showed why: the router joined the diode through a Metal5 jog, above the 1.2 mm Metal4 run past ``u_part1``, and the check counts that Metal4 against a gate that the partition's view places at Metal5. The derivative top's ECO now puts a ``sg13g2_buf_2`` beside each partition input with a long top-level wire (62 of them), which leaves the pin a few microns of wire. Antenna, slack and electrical then passed.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Global route overflow
     - Router violations
   * - ``eqam16_part``
     - +1.441
     - +0.071
     - 0
     - 0
   * - ``eqam16_top``
     - +1.586
     - +0.070
     - 0
     - 0

Slack is the router's own estimate on its extraction at the end of the ECO. One wiring fault remains at the top, a Metal1 loop on net ``_06859_`` at (180, 2407) um, which the router makes again each time the net is routed. A loop is not an open or a short. Release 1.0 had none.
