Five faults of the shared RTL
=============================

Five faults were seen at the top's ports of releases 1.0 to 1.4 and are mended in the shared RTL for both builds in release 1.5. Each has a run in the patched testbench (``tests/bench/eqam_tb.patch``, described in ``tests/bench/README.rst``), which failed on the RTL before the mends and passes after them. The runs were written from the specification and the interface, apart from the RTL.

Before the mends
----------------

``make bench-reproduce`` builds the patched testbench on the RTL of commit 6e35988, the last one before any mend, and passes only if all five runs fail there. Both builds' runs failed, the derivative with these first lines (the twelve-channel build's are of the same kind, with its own channels and values)::

    ready_after_null: fails on 6e35988, 16 error lines, first:
        ready_after_null ch0 slot 4: position 0 (beat 188) has C = 157 cycles, 159 expected for the second beat of a pair;
        its ready is high from 8 cycles after the lead strobe, 6 expected, after a missed deadline that the top answered,
        with beats of partition 0 taken in both cycles before
    restart_under_traffic: fails on 6e35988, 28 error lines, first:
        restart_under_traffic ch2: first ready 3950 cycles after rst_n rose, with 400 counter reads back to back, limit 3600
    reset_in_bist: fails on 6e35988, 219 error lines, first:
        eqam_tb.dut.u_part0.u_core.u_ctx.u_sram: A_BIST_EN went from 1 to 0 with a memory enable high in the cycle before or after
    reset_in_read: fails on 6e35988, 16 error lines, first:
        reset_in_read round 4: read of PERF_BUSY[0] ended OKAY with 0x00000000 3 hclk cycles into the core reset,
        the value before it lies from 0x000001a7 to 0x000001c3
    rate_bound: fails on 6e35988, 8 error lines, first:
        write 0x15f15f16 to 0x104 ended with  OKAY, expected ERROR

With the restart bound still at a first guess of 6,000 cycles, ``restart_under_traffic`` saw the last channel raise its ready 10,052 cycles after the core reset under 400 back-to-back reads and 8,357 cycles under 300 back-to-back ``CH_INCR`` writes. Every other run of the patched bench passed on that RTL, apart from the registers run, whose writes above the rate bound failed four lines as in release 1.4's reproduction.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cause
     - Mend
   * - ``ready_after_null``
     - ``top_channel`` raised ready for the mux's position 0 only once the slot was the mux's again, which needed the top's own fill beat for position 46 to be granted, and ``top_ingress`` granted it only in a cycle that no checked beat of the partition used.
     - The answer to position 46 is granted in the cycle the next request arrives. A fill beat that cannot use the forward register waits in a bit of its own and goes first, and checked beats queue behind it in arrival order, ``CHANNELS`` - 1 entries a partition.
   * - ``restart_under_traffic``
     - ``ahb_crossing`` started a push only when no configuration write or core read wanted the crossing, so a waiting access won every time the crossing came free.
     - Every write and core read carries the lowest waiting channel's push (``command_push_valid``, ``command_push_index``, ``command_push_payload``), which the core loads after the access's own load. Push-only handshakes stay as they were.
   * - ``reset_in_bist``
     - ``part_bist_slave`` cleared ``A_BIST_EN`` and the memory enables together on the core reset.
     - ``A_BIST_EN`` has no reset and follows the partition's BIST enable register, which the core reset clears at once, so it falls one edge after the enables.
   * - ``reset_in_read``
     - ``top_crossing`` cleared the read data on the core-side reset while the fabric's synchronized acknowledge still ended the transfer.
     - The read data has no reset and loads only when the core samples a register.
   * - ``rate_bound``
     - The twelve-channel slave, and the derivative's before ECO 1, rejected a ``CH_INCR`` write only while its channel was enabled.
     - Both slaves reject an increment above ``0x0FFF_FFFF``.

After the mends
---------------

All five runs pass in both builds, and so does every other run of the patched bench. Measured by the runs and by directed benches of the crossing and the ingress that were run beside them and not committed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - C of position 0 after a slot that the top answered, derivative (``ready_after_null``)
     - 157 to 158 cycles
     - 159 cycles, every beat of the run at 159 or 160
   * - same, four channels of a partition urgent at once (directed bench)
     - 149 to 159 cycles
     - 159 cycles
   * - last first ready after a core reset with 400 back-to-back reads, derivative and twelve-channel build
     - 10,052 and about 10,000 cycles
     - 3,365 and 3,293 cycles
   * - same with 300 back-to-back ``CH_INCR`` writes
     - 8,357 and about 8,400 cycles
     - 3,347 and 3,278 cycles
   * - last channel's registers in the core after ``CORE_UP`` rises, 400 reads (directed bench)
     - about 3,310 ``hclk`` cycles
     - 120 to 122 (derivative) and 89 to 90 (twelve-channel build), against the bound of 192 and 144
   * - most wait states of a read and of a write during the restart
     - 12 and 8
     - 12 and 8
   * - core resets in BIST that broke the SRAMs' idle cycle (``reset_in_bist``)
     - 12 of 12
     - 0 of 12, and a BIST after them passes
   * - reads caught by a core reset that ended OKAY with a value not sampled before it (directed sweep of 404 falls)
     - 315 (derivative), 311 (twelve-channel build)
     - 0
   * - ``CH_INCR`` of 0x15F15F16 (derivative) and 0x1D41D41D (twelve-channel build)
     - OKAY, register changed
     - ERROR, register unchanged

The directed sweep of the read also found that an answered read can end OKAY at the third ``hclk`` edge after ``rst_n`` falls, in every release, where the interface said the first two cycles: the acknowledge and ``CORE_UP`` each pass two flops to the fabric and the response is registered. The interface now gives the third edge, and ``reset_in_read`` checks it. The locked testbench's own check of a read across a core reset allows two edges, and its run does not reach the third.

The restart bound in the interface's Resets table comes from the crossing: at most one handshake a channel after ``CORE_UP`` rises, each at most about 12.3 ``hclk`` cycles with a metastable cycle in all four synchronizers, so 192 cycles in the derivative and 144 in the twelve-channel build, and the fill pass of 3,145 core cycles after a channel's load. ``restart_under_traffic`` checks 3,600 and 3,500 core cycles from the end of ``rst_n``.

The worst extra delay of a beat in the forward queue is 3 cycles in the derivative and 2 in the twelve-channel build (three or two urgent channels with a partition-mate's pair of beats), which the specification's lead derivation now carries. The queue adds 436 flops to the derivative's top and 292 to the twelve-channel build's, the push slot 42 ``hclk`` flops to each, and 32 read-data flops lose their reset.

Other checks on the mended RTL: the unit benches of the top and the partition, their lint with three and four channels, the four-state run of both builds, the four-state check (``make xcheck``) and the derivative's clock-gate bench with both seeds passed.

Not checked or weak
-------------------

- ``ready_after_null`` checks the exact ready and C of channel 0's paired position 0 only. A partition-mate's own null or fill answer winning the turn is made only in the directed bench, not in the run.
- ``restart_under_traffic`` drives accesses with no idle cycle between them, but the bench's AHB master does not overlap address and data phases.
- ``reset_in_read`` passes a design that ends every such read with ERROR, which the interface allows.
- ``reset_in_bist`` makes the reset fall while BIST runs and checks that ``BIST_RESULT`` reads 0 after it, but not ``STATUS.BIST_BUSY`` in between.
- ``make bench`` builds the bench without assertions, so the RTL's new assertions on the forward queue were evaluated in the directed bench and the unit benches only. Two broken copies of ``top_ingress`` (a shorter queue, and a checked beat allowed ahead of a deferred fill) made them fire there.
- A channel disabled while its deferred fill or a queued beat waits still gets that beat up to three cycles later, like the beats already in the west-strip pipeline. No run makes that case.
