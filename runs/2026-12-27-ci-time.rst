CI running time
===============

CI is ``.ci/run``, which calls ``make ci`` (``scripts/ci_steps.sh``). It runs the sign-off function groups of every level, both builds' flow through the partition's global placement with equivalence, early sign-off and the floorplan, scan and four-state checks, and release 1.0's netlist comparison. A landing must pass within 180 minutes, and CI aims at 20. The last two runs took 1,923 s and 1,584 s. The figures below were timed on clean clones with an empty home and ``CI=true``, on the shared 15-core machine, while other layout and sign-off runs used it too. They are noisy, and the machine's load is given with each run (it counts CI's own processes).

Where the time went
-------------------

The 1,923 s run was on commit 1214253. Its four lanes ended at these times:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - End (s)
   * - release 1.0 function
     - model tests, ``eqam_top`` lock to mutants (1,244 s), ``eqam_part`` lock to bench (289 s)
     - 1,542
   * - release 1.0 layout
     - synthesis to placement, equivalence, early sign-off, checks, netlist comparison
     - 286
   * - derivative function
     - ``eqam16_top`` lock to mutants (1,646 s), ``eqam16_part`` lock to bench (272 s)
     - 1,918
   * - derivative layout
     - synthesis to placement, equivalence, early sign-off, checks
     - 419

Almost all of it was the two tops' function groups. In the derivative top's run the bench group took 717 s, although its runs took 59 s together::

    PASS  bench        16 of 16 items passed, 717 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 1645 s

The rest was the compile of the Verilator model of the whole top. Every sign-off run takes all of the machine's cores unless it is given ``-j``, and each of the groups bench, coverage and mutants builds its own models of the top, four jobs each. With both tops' runs side by side, eight models of a top compiled at once beside the layout lanes and the other users, and the derivative mutants' bench was ready only at 784 s. The mutants were then judged from 856 to 1,624 s. Release 1.0's function groups were 1,533 s of that load, although commit 1214253 changed nothing that they read (only the constraint check).

What changed
------------

Release 1.0's bench, coverage and mutants of the top and bench of the partition now run only when something that reaches them has changed. Its synthesized netlists were already compared with ``runs/release-1.0-netlists.sha256``, but a netlist does not show the testbench (``tb/eqam_tb.sv`` is shared with the derivative), nor RTL text that synthesis drops, such as an assertion, a comment or a branch that coverage counts. So ``scripts/function_inputs.py`` lists what the groups read, from the sign-off configurations and design files of both levels: the configurations and their includes, the design files, RTL, bench files and bench data, the macro models, the pending lists and the versions of the sign-off command, Verilator and Yosys, each with its SHA-256. ``make check-release-function-inputs`` compares the list with ``runs/release-1.0-function-inputs.txt``. CI leaves the groups out only when that comparison and ``make check-release-netlists`` both pass. When the inputs differ, the groups start at once with the other lanes, and when the netlists differ, they run after release 1.0's layout lane (the netlist step has failed CI by then). Lock and design still run at both levels in every case (3 s each), because they also read the lock folder and the specification.

``make release-function-record`` renews the record. It lists the inputs, runs the groups, checks that the inputs did not change meanwhile, and only then writes the record, so a record always belongs to a passing run of the groups. The present one came from a clean clone of 0cfeb53 (959 s with ``-j 12``).

The derivative top's groups are split into two sign-off runs. Its mutants are the longest chain, so lock, design and mutants start first in a run of their own, and bench and coverage follow the derivative's layout steps with ``--out build/signoff/eqam16_top.bench``. Every check runs once, as before. The derivative partition's groups and the model tests follow release 1.0's layout steps, and the withdrawn-macro check runs once every lane has ended, where it used to scan the build while other lanes were still writing it.

The mutants' run has ``-j 20`` on 15 cores and the other sign-off runs ``-j 4``, the width of a bench compile. The mutants' run needs the wider pool because the sign-off command judges its 50 mutant slots in a pool as wide as ``-j``, and a slot whose mutant proves equivalent or is set aside draws another and holds its place for minutes. With ten places the control draw's slots started 200 to 280 s into the judging, and its longest slot (an equivalent, one set aside and a survivor) ended last. With twenty they started within 75 s. The mutants' runs and proofs are limited in processor time, so the wider pool cannot make a mutant look hung. The landing version gives the mutants' run as many jobs as the machine has cores (15) rather than asking for more.

Lanes now
---------

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps in order
   * - derivative top's mutants
     - ``eqam16_top`` lock, design, mutants (``-j`` the number of cores, 15)
   * - derivative layout
     - synthesis to placement, equivalence, early sign-off of both levels, floorplan, scan shift and four-state checks with the spare cell self-tests, then ``eqam16_top`` bench and coverage (``-j 4``)
   * - release 1.0
     - the same layout steps, the netlist comparison and the TopMetal2 self-test, then release 1.0's function groups as above, the model tests and ``eqam16_part`` lock, design, bench (``-j 4``)

The withdrawn-macro check closes the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - 1214253 (s)
     - 5fd6c05 (s)
   * - ``eqam16_top`` lock, design, bench, coverage, mutants
     - 1,646
     - 1,286 (lock, design, mutants), 896 (bench, coverage, from 228 s)
   * - ``eqam16_part`` lock, design, bench
     - 272
     - 364 (from 186 s)
   * - ``eqam_top`` lock, design, bench, coverage, mutants
     - 1,244
     - 2 (lock, design)
   * - ``eqam_part`` lock, design, bench
     - 289
     - 3 (lock, design)
   * - derivative top's synthesis, with the partition's route and views
     - 244
     - 143
   * - release 1.0 top's synthesis, with the partition's route and views
     - 139
     - 94
   * - early sign-off, four levels
     - 190
     - 94
   * - other layout steps of both builds
     - 128
     - 66
   * - model tests, library set, withdrawn macros
     - 14
     - 11
   * - whole run
     - 1,923
     - 1,295

The timed runs were these:

.. list-table::
   :header-rows: 1

   * - Commit
     - Lanes
     - Whole run (s)
     - Load (mean, highest)
   * - 1214253
     - four lanes, every sign-off run with all cores
     - 1,923
     - not sampled
   * - 09b6282
     - release 1.0's long groups left out, derivative top ``-j 10``, others ``-j 3``
     - 1,560
     - 22.8, 36.1
   * - 0a2ed9d
     - the derivative top's groups split, mutants first
     - 1,341
     - 18.3, 32.1
   * - 5fd6c05
     - mutants ``-j 20``, other sign-off runs ``-j 4``
     - 1,295
     - 17.7, 27.4
   * - 5fd6c05 with a comment added to ``rtl/top_status.sv``
     - the same, release 1.0's function inputs changed
     - 1,274
     - 15.8, 26.4

In the run of 09b6282 the mutants' benches compiled beside the top's own bench and coverage builds and were ready at 760 s. After the split they were ready at 467 and 478 s. From 5fd6c05 on, the machine's load stayed above 15 for most of the run, with two other whole sign-off runs of the derivative on it, so the mutants alone took 1,286 s. The judging of mutants is bound by its longest slot, which took over 700 s on the busy machine. No timed run had the machine with only its usual 8 threads of other work, so these times are likely longer than a quiet landing would see, and the 20-minute aim was met in none of them.

Left out and unchecked
----------------------

Release 1.0's lane no longer runs bench, coverage and mutants of ``eqam_top`` or bench of ``eqam_part`` while its netlists and function inputs equal their records. These groups judge only the RTL, the testbench and their tools, which the two records cover. A change to the kit's cell library, whose Liberty gives the models of its cells in the bench, is not in the record. When a commit changes any listed file, CI runs the groups, and ``make release-function-record`` should be run and committed once they pass, so that later landings leave them out again.

The run with a comment added to ``rtl/top_status.sv`` (a local commit on 5fd6c05, not on the branch) shows the other path. Its netlists matched, and its function inputs did not (``build/ci/release_function_inputs.log``)::

    function_inputs: changed: rtl/top_status.sv
    function_inputs: differs from runs/release-1.0-function-inputs.txt

Release 1.0's groups then ran beside the derivative's from the start, the top's in 1,265 s with ``-j 5`` and the partition's in 363 s, and all 30 steps passed in 1,274 s. The other users' load fell during that run, so it was no slower than the run without those groups. On a busy machine the records save the load of release 1.0's groups, 1,533 s in the run on 1214253.

The path in which release 1.0's netlists differ and its function groups run after its layout lane was not timed. It uses the same commands as the path with changed inputs.

The landing run
---------------

The landing version (commit d5711c8) gives the mutants' run ``-j 15`` and runs the two spare cell self-tests in the derivative's layout lane. On a clean clone with an empty home, beside the clean ``make signoff`` of the release commit with 12 sign-off jobs, it passed in 1,281 s::

    step eqam16_signoff_part_function: pass (348 s)
    step eqam16_signoff_top_bench: pass (876 s)
    step eqam16_signoff_top_mutants: pass (1273 s)
    step withdrawn: pass (2 s)
    32 passed, 0 failed, 2 skipped

The two skipped steps are release 1.0's long function groups, left out because its netlists and function inputs equalled their records. The derivative top's mutants remain the longest chain, so CI stays about 80 s over the 20-minute aim on a busy machine.
