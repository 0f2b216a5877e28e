Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. On the RTL of release 2.0 it catches 26 of 30 and 18 of 20,
the bars being 26 and 14. The draw has not moved since release 1.0, and the
same six mutants survive it. We ran the check again on this clone before any
change (``--only mutants``, 369 s) and read the release run's folder beside
it. Both list the same survivors:

====== ======= ============================ ===========================================
number draw    place                        change
====== ======= ============================ ===========================================
0      all     rtl/position_unit.sv:329     ``div_wait_q`` stuck at 1 in
                                            ``div_wait_q && div_done``, the select of
                                            ``y_frac``
1      all     rtl/mbist.sv:73              ``clock_enable`` stuck at 1
7      all     rtl/pectolite_core.sv:710    ``div_owner[1]`` stuck at 0 in the
                                            tracker's qualifier
                                            ``div_owner == OWNER_TRACKER``
31     all     rtl/offset_tracker.sv:394    ``!job_waits`` stuck at 0 in
                                            ``fetch_blocked``
90     control rtl/position_unit.sv:467     ``y_complete`` inverted as the condition
                                            of the ``div_den`` load in F_YRUN
100    control rtl/position_unit.sv:429     the case match of F_XWRITE inverted in the
                                            logic of ``peak_pen``
====== ======= ============================ ===========================================

Sign-off's own proof (a miter from zeros with the latches and instances cut
out) reported mutant 1 different in frame 0, which we read as the cut gate
leaving its enable among the compared outputs. It ran the other five for 8
frames without a difference and left them undecided.

Proof method
------------

None of the six has a stimulus at the pins that we could find, so we tried
to prove each one equal to the RTL instead. A proof takes one unit and a
copy of it with the mutation, written as a patch in ``tests/mutants/``, and
compares the two in a miter (``mbist_miter.sv``, ``position_miter.sv``,
``tracker_miter.sv``). The clock gates and latch arrays stay as the RTL
writes them, with the kit's
gating cell modelled by its function (``gate_cell.sv``). Every clock edge is
taken as an event, and every register starts at zero in both copies, as
after rst_n, which stays a free input. Signal correspondence merges the
logic that the two copies share, and a property-directed search then proves
or refutes the miter output. ``tests/mutants/prove.tcl`` runs all of this
with the open synthesis tool and ABC, and fails unless the proof closes:

    yosys -q -c tests/mutants/prove.tcl -- mbist tests/mutants/mbist_clock_enable_high.patch build/mutant_proofs/mbist_clock_enable_high

A miter compares an output only in the cycles in which the core reads it.
The arbiter takes the position unit's address only with a request and its
data only with a write request, and the divider takes its operands only
with a start. The tracker uses ``peak_pen`` and ``peak_elec`` only with
``peak_we``, directly or one cycle later through ``defer_pen`` and
``defer_elec`` under ``peak_defer``, which only follows ``peak_we``. Every
other output is compared in every cycle. Mutant 1's miter leaves out only
``clock_enable``, which drives nothing but the MBIST clock gate.

Mutant 7 sits in the core's qualifier, not in the tracker, so its tracker
copy is unchanged and the miter gives it the position unit's done as well.
That done reaches the copy only while the tracker has no division of its
own running. This is all that the owner bit changes, provided the units
never divide at the same time (specification, Divider).

Results
-------

=================================== =========== ====== ================================
patch                               mutant      time   result
=================================== =========== ====== ================================
mbist_clock_enable_high             1           26 s   proved equal
position_peak_pen_match             100         8 s    proved equal
position_div_wait_high              0           14 s   differs, output in frame 213
position_y_complete_inverted        90          19 s   differs, output in frame 236
tracker_owner_bit                   7           900 s  undecided, frame 27 at the limit
mbist_start_not_clocked (bad input) none        4 s    differs, output in frame 7
tracker_done_unqualified (bad       none        5 s    differs, output in frame 9
input)
=================================== =========== ====== ================================

Each miter has a bad input. The MBIST one removes ``start_pending`` from the
clock enable, so a start never reaches the gated logic. The tracker one lets
any done start the offset update (``a_valid`` without ``div_busy``). Both
fail as they must:

    Output 0 of miter "build/mutant_proofs/mbist_start_not_clocked/miter" was asserted in frame 7.
    FAIL equivalence: mbist against tests/mutants/mbist_start_not_clocked.patch not proved

Mutants 0 and 90 fail the position miter on a real difference at the
unit's outputs, which also shows that this miter can fail. A frame here is
half a core clock, so frame 213 lies about 106 cycles after the start.

Mutant 1 is equivalent. The idle MBIST logic loads only its own held values
and the compare pipeline, which is read only two cycles after a read of
state RUN, so the extra edges change no output. The own check
``make mbist-clock`` still sees the extra edges.

Mutant 100 is equivalent. The mutant loads ``peak_pen`` at every grant
outside F_XWRITE. The last such grant before each ``peak_we`` is the X read
of the same pen in F_XREAD, and no grant falls between it and the write, so
``peak_pen`` holds the same pen whenever ``peak_we`` is high.

Survivors that remain
---------------------

The other four differ only under inputs that the rest of the core never
gives the unit. We found no run of the chip that reaches them, so none of
them has a test, and none has a proof at the chip level:

* Mutant 0 changes a report only when the position unit's divider done comes
  while the unit does not wait for it. Its divisions are started only from
  F_XCALC and at a Y launch, and it waits for each. An unexpected done
  needs a division left running past init, after which the unit takes far
  more than the 42 cycles of a division to reach F_YRUN again. The unit's
  counterexample takes such a done from a free input. A miter of the
  position unit with the divider, its owner register and free starts of
  the other two units was still undecided after 800 s, so the core's own
  ordering of the starts is not proved.
* Mutant 90 loads ``div_den`` in every F_YRUN cycle before ``y_complete``
  instead of in the cycle of it. The value is the same unless a word of the
  next pen is written in between, and the position unit takes no samples
  between the end of the Y pass and its done. With that written into the
  miter as a condition on ``in_valid``, the run was undecided after 500 s.
* Mutant 7 hands the tracker the position unit's divider done as well. The
  tracker's registers follow ``div_done`` only while ``div_busy`` is high,
  and the units never divide at the same time (specification, Divider). The
  tracker miter with that condition was undecided after 900 s, and the
  order of the units' starts in the core is not proved either.
* Mutant 31 lets a loop read pass a chip update that has just been posted.
  The pending update begins about 4 cycles before the loop's first read,
  because the correlator fixes the frame end against the last sample. No
  run was made.

Before and after
----------------

No bench file or bench run was added. The check ran again on the tree with
the proofs and this record (``--only mutants``, 330 s) and named the same six
survivors, so the figures stand:

============================== ==================== ====================
figure                         before               after
============================== ==================== ====================
mutants caught, all            26 of 30 (86.7%)     26 of 30 (86.7%)
mutants caught, control        18 of 20 (90.0%)     18 of 20 (90.0%)
survivors, all                 0, 1, 7, 31          0, 1, 7, 31
survivors, control             90, 100              90, 100
survivors proved equivalent    none                 1, 100
============================== ==================== ====================

Sign-off replaces only mutants that its own proof settles, so 1 and 100 stay
in its count as survivors, and they are named here as equivalent.

Not run
-------

* The proofs have no make target, and no CI job runs them.
* The scratch runs for mutants 0 and 90 with their conditions were not
  committed, because they did not finish.
* No proof was attempted for mutant 31.
* ``--only design,bench`` passed (design 14 of 14, bench 18 of 18), but
  sign-off noted that the runs took 42 s in all, over its 40 s. No bench
  changed here, so that time is the existing benches' own.
* The gate-level runs were not repeated, since no bench changed.
