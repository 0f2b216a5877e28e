CI time
=======

CI ran its three make calls one after the other: ``make test``, then
``make ci-flow``, then ``make ci-layout``. On a clean clone of 122f4a6 it took
1,679 s against the aim of about 20 minutes. We now run the sign-off run of
``make test`` beside the flow, and the flow's checks two at a time once the
layout is built. A clean clone of fc6fee1 passed in 740 s.

Before
------

The timeline below was read from the file times of that run's build folder
(/var/cache/pectolite-ci/build.5yEqhw). Each log's creation time was taken
as its step's start and its modification time as the end. The router writes
its log at the end of a stage, so each layout stage starts when the one
before it ends. Seconds count from the creation of the build folder. The
thread counts are the settings of each step.

============================================ ======= ======= ===================
step                                         start   seconds threads
============================================ ======= ======= ===================
``make test``: model, vectors, sign-off run  0       399     sign-off's own
synthesis                                    400     9       8
floorplan to placement, report, picture      409     31      8
placed netlist and placed design checks      440     1       4
equivalence of the placed netlist            441     488     4
early sign-off on 6_place.def                930     45      sign-off's own
floorplan and placed checks, bad inputs      975     5       1 or 4
clock trees to finishing                     981     129     8
own checks up to the lockstep runs           1110    53      4
capture faults                               1163    395     4
bad inputs of the own checks                 1559    117     1 to 8
============================================ ======= ======= ===================

The last file was written at 1,676 s. The sign-off run of ``make test``
chose its own number of processes. In the next CI run (build.vdHzzX, of
da10ac0), up to 20 of its logs were open at once during the mutants, and
their last 90 s ran one to three proofs at a time. Every step waited for the
one before it, and the two long runs, equivalence and capture faults, took
883 s of the 1,676 s on 4 threads each while the other cores stayed idle.

No step ran twice, and nothing was built again between the three make
calls. The graph had gaps that only the serial order covered. The final
netlist, the scan chain list, the placed DEF and the routed SPEF had no
rule, since each is written beside a stage's database, and ``make -n
ci-layout`` on an empty build stopped at ``No rule to make target
'build/pectolite/final.v'``. ``metrics`` calls make again with no
prerequisite of its own, so its sub-make could build the layout beside a
parallel parent.

What changed
------------

* ``.ci/run`` starts ``make test`` with ``TEST_CORES=7`` and the flow in two
  branches. Each branch writes build/logs/ci_test.log or ci_flow.log, which
  ``.ci/run`` prints when both have ended, with each branch's verdict and
  time.
* The flow branch has the other 8 cores. It runs ``make place route finish``
  alone, so that the layout stages keep their 8 threads. It then runs
  ``make -k -j 2 --output-sync=target ci-checks``, where no step takes more
  than 4 threads and the early sign-off run takes ``EARLY_CORES=4``. Where the
  route fails, ``ci-flow`` still runs on the placement and the branch fails.
* ``ci-checks`` is ``ci-flow`` and ``ci-layout`` with the placed netlist
  first and then, after a ``.WAIT``, equivalence and capture faults ahead of
  the rest. Without it, make queued the short checks while it ran the rule
  for the trial core side, and started them first. In our trial build that held
  equivalence back by 300 s.
* tools/tools.mk has rules for the files that stages write beside their
  databases, and tools/metrics.mk makes the metrics' inputs before its
  sub-make starts. Two pairs of steps write the same file (the scan chain
  table of ``scan-shift``, the ungated core copy of ``scan-quiet-rtl-bad``),
  so the second of each pair waits for the first.

Every check, bad input and sign-off item of the old CI still runs. The
clean run wrote exactly the same set of logs as the run of 122f4a6. The
synthesized netlist, the placed DEF, the scan chains, the routed timing
report, the final DEF and the final netlist are identical, byte for byte,
to those of both earlier runs.

After
-----

The clean clone of fc6fee1 was run as CI runs it, under ``env -i`` with the
kit and flow paths and an empty HOME, from 04:30:16 on 2026-12-25. Equivalence
and capture faults give their own times, and the other rows come from file
times as above.

============================================ ======= ======= ===================
step                                         start   seconds threads
============================================ ======= ======= ===================
``make test`` branch                         0       515     7 cores
synthesis to placement and picture           1       40      8
clock trees to finishing                     41      123     8
placed netlist                               164     1       4
equivalence of the placed netlist            165     448     4
capture faults                               165     400     4
early sign-off on 6_place.def                566     90      4 cores
the other checks and bad inputs              565     172     1 to 4, two at once
============================================ ======= ======= ===================

=========================== ============== ==============
                            122f4a6        fc6fee1
=========================== ============== ==============
``.ci/run``, clean clone    1,679 s        740 s
``make test``               399 s          515 s
equivalence                 488 s          448 s
capture faults              395 s          400 s
result                      passed         passed
=========================== ============== ==============

::

    == test passed in 515 s
    == flow passed in 737 s
    2 passed, 0 failed

The machine was shared with other work. The 1-minute load average was 0.37
when the run started and between 0.50 and 17.27 in 30 s samples during it,
and 10.08 at its last sample. Our own processes used 5.3 cores on average
and 12.3 at most, sampled every 5 s. The run of 122f4a6 has no load record. We
ran the clean clone once.

Open
----

* The sign-off run of ``make test`` ends about 220 s before the flow, and
  its 7 cores then stay idle.
* Capture faults runs its 446 faults in one simulation of 400 s, and the
  short checks wait behind it and equivalence for both slots. Its fault
  lists could run side by side.
* The ungated copy's synthesis takes 8 threads for about 9 s in a 4-thread
  slot, and the equivalence run's worker processes used up to 5.5 cores in
  our trial build.
* The lock check was not applicable in the clone under /tmp, which has no
  locked copy beside it. It passed in the run of 122f4a6.
