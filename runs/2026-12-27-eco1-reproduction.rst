Reproduction of the unbounded strobe increment
==============================================

Release 1.3's AHB slave accepts any ``CH_INCR``, so a partition can be asked for more RS symbols than its encoder serves (:doc:`../doc/spec`, Rate bound). Before the fix we reproduced the fault in two ways on release 1.3's RTL: the patched testbench's register check, which is the test of the fix, and one over-rate run that shows what goes wrong at the ports. Both are make targets of the ECO (``eco/eco1/eco1.mk``), built with the simulator at four threads from the commits that brought the testbench patch (up to bf90a8a).

The patched testbench
---------------------

``eco/eco1/tb.patch`` changes two existing runs of the locked testbench, because the derivative top's bench already has the twelve runs that the sign-off command allows:

- The registers run writes ``CH_INCR[3]`` of a disabled channel at ``0x0FFF_FFFF`` and expects it accepted and read back, then writes ``0x1000_0000`` and ``0xFFFF_FFFF`` and expects ERROR each time with the register unchanged. Its earlier write of ``0x1234_5678``, now above the bound, became ``0x0234_5678``.
- The throughput run puts the four channels of partition 0 at the bound, ``0x0FFF_FFFF``, with 256-QAM and the depths (8,16), (128,1), (32,4) and (16,8), so the deepest and the shallowest depth are both there. The other partitions keep the run's 6.047 Msymbol/s. Every label is checked with the partition's ``no_overflow`` and ``no_underrun`` assertions on. The throughput run was chosen because it already runs every partition at the encoder's budget rate and records C for every byte.

The bench reads its vectors from the copy's own generator when ``ECO1`` is defined, since it runs from the project's root. The top's clock-gate bench, an extra bench, clears the top four bits of its random ``CH_INCR[0]`` payload under ``ECO1``. Its first seed had drawn ``0xFD8D9D77``, which the patched slave rejects, and the patched copy's coverage run then failed.

Register check on release 1.3
-----------------------------

``make eco1-reproduce SET=eqam16`` builds the patched testbench on release 1.3's RTL and passes only when the registers run fails on the writes above the bound and on nothing else, and the throughput run at the bound passes:

::

   registers on release 1.3: BENCH FAIL
   [10356000] %Error: tb_pkg.sv:117: Assertion failed in tb_pkg.fail: write 0x10000000 to 0x11c ended with  OKAY, expected ERROR
   [10416000] %Error: tb_pkg.sv:117: Assertion failed in tb_pkg.fail: register 0x11c reads 0x10000000, expected 0x0fffffff (mask 0xffffffff)
   [10516000] %Error: tb_pkg.sv:117: Assertion failed in tb_pkg.fail: write 0xffffffff to 0x11c ended with  OKAY, expected ERROR
   [10576000] %Error: tb_pkg.sv:117: Assertion failed in tb_pkg.fail: register 0x11c reads 0xffffffff, expected 0x0fffffff (mask 0xffffffff)
   registers: 4 failures
   throughput on release 1.3: BENCH PASS
   FIGURE rs_cycles_per_symbol 3.0002
   [1771284000] throughput: 186001 core cycles, 166400 labels checked (4668 past the vectors), 174 AHB transfers
   [1771284000] throughput: C of 37664 beats and 122569 bytes, 159 to 160 cycles (24838 at LATENCY-1, 135395 at LATENCY, 0 other)
   FIGURE latency_constant_symbols 10.000

A partition at the bound is served by release 1.3's RTL as well, so the fix changes nothing for a legal configuration. C is 10.000 symbol periods at the bound, against 9.21 at 6.047 Msymbol/s.

Over-rate diagnosis
-------------------

``make eco1-diagnosis SET=eqam16`` adds ``eco/eco1/diagnosis.patch`` on top of the testbench patch in a copy of its own, which raises partition 0 of the throughput run to 9 Msymbol/s (``CH_INCR`` 368,140,054), four 256-QAM channels that need 39 million RS symbols a second from an encoder that serves 35 million. It runs on release 1.3's RTL and passes when the run fails in partition 0 alone, with stale labels or the partition's overflow or underrun assertion:

::

   throughput at 9 Msymbol/s in partition 0 on release 1.3: %Error: build/eqam16/eco1/diagnosis/rtl/part_output.sv:422: Verilog $stop
   [46734000] %Error: part_output.sv:422: Assertion failed in eqam_tb.dut.u_part0.u_core.u_output.g_chan[3].no_underrun: label FIFO of channel 3 ran empty at an output strobe (cycle 4907)
   [46748000] %Error: tb_pkg.sv:117: Assertion failed in tb_pkg.fail: throughput ch3 ep0: label 65 is 0xb5, expected 0x24 (cycle 4909)
   [55857000] %Error: part_ingress.sv:303: Assertion failed in eqam_tb.dut.u_part0.u_core.u_ingress.g_chan[3].no_overflow: beat buffer of channel 3 overflows (cycle 5865)
   [120537000] %Error: part_ingress.sv:307: Assertion failed in eqam_tb.dut.u_part0.u_core.u_ingress.g_chan[1].take_only_when_ready: symbol taken from channel 1 before its bits arrived (cycle 12657)
   419 underruns, 560 overflows, 20 wrong labels, 1 other failures in partition 0, 0 outside it

The label FIFO of channel 3 ran empty first, at core cycle 4,907, and two cycles later the port carried its old label (0xb5 where label 65, 0x24, was due), so that channel's labels left one symbol period late from then on. The first overwrite of a beat buffer entry followed at cycle 5,865. Both assertions then fired again and again, channel 1's encoder took a symbol before its bits had arrived at cycle 12,657, and the run stopped at the simulator's error limit. With four channels at one rate the FIFO ran empty before the first overflow, which is the order that a single fast channel among slower ones reverses (:doc:`../doc/design_review`, E1). Nothing outside partition 0 failed.

Patched copy
------------

On the patched copy all twelve runs pass, and the sign-off command's bench, coverage and mutant groups of ``eqam16_top_eco1`` give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's top
     - ``eqam16_top_eco1``
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - worst RS throughput, cycles per RS symbol
     - 3.0001
     - 3.0002 (partition 0 at the bound)
   * - worst C, symbol periods
     - 9.214
     - 10.000 (partition 0 at the bound)
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants caught by the main bench, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - mutants caught with the clock-gate bench too, all and control
     - not in the release run, which counts the main bench only
     - 28 of 30, 18 of 20

These figures are from the whole sign-off run of ``eqam16_top_eco1`` on the build of commit 378a391, and :doc:`2026-12-27-release-1.4` has them again from the release's clean run. The mutant draw is made from the RTL's text. With the clock-gate bench the survivors are 5 (a bit of a timeline's slot stuck in the last-slot compare), 10 (the context read gate's enable stuck at 1, which only reloads a held value), 91 (a channel's enable stuck at 1 in the ingress's head request) and 113 (the BIST drain count), each with the same number and place among release 1.3's survivors.

Not run: an over-rate configuration on the patched copy, which the slave now refuses, and any rate between the bound and the encoder's capacity, which the fix makes unreachable.
