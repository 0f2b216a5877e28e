Design review
=============

The plan was reviewed against the requirements in two rounds. Each finding was
shown with a worked case, the plan was corrected, and the test or run in the
last column covers it. Bench runs are named as ``test=NAME``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the 40 ns test clocks a 40 ns JTAG input budget leaves about -1.5 ns
       of setup on tdi and tms, and a falling-edge tdo misses a 40 ns output
       budget by about 26 ns.
     - serious
     - JTAG and SPI budgets bind in func and mbist only. In test_mode tdi and
       tms are held inside the chip and the tdo enable is off, by case
       analysis with a written reason. At 10 MHz a falling-edge tdo leaves
       about 7 ns, so its flop sits at the 16 mA tri-state pad.
     - timing in shift and capture; scan shift simulation with the JTAG inputs
       toggling
   * - R2
     - A two-flop reset synchronizer on spi_sclk releases only on edges 1 and 2
       of the first transfer, so the first command is shifted by two bits.
     - serious
     - No synchronizer on spi_sclk. SPI flops are reset while rst_n is low or
       spi_cs_n is high and are released by the fall of spi_cs_n. A latch set
       by rst_n and cleared while spi_cs_n is high holds a transfer that
       overlapped rst_n in reset until it ends.
     - ``test=spi``: a write as the first transfer after reset, rst_n in
       mid-transfer
   * - R3
     - With codes 0 to 15, code 1 half a chip late gives a zero column, code 2
       one chip late equals code 3, and with every pen one chip late a
       Gauss-Jordan in row order divides by zero at its first pivot.
     - serious
     - Partial pivoting through a row map in registers, a pivot floor below
       which a pen is invalid, a divider that flags a zero divisor and
       saturates, and a default code set with no coinciding one-chip shifts.
     - ``test=singular``: the three matrices against the reference model
   * - R4
     - A TAP start at an arbitrary cycle puts a correlator write one cycle
       before BIST_EN rises, which the macro's datasheet forbids. The kit's
       model does not check it.
     - serious
     - The correlator stops at the end of a four-cycle group, processing
       stops, and MEN and BIST_MEN are 0 one cycle either side of every
       BIST_EN change.
     - assertion in the SRAM wrapper, active in every run;
       ``test=mbist_traffic``
   * - R5
     - irq timed against spi_sclk fails its 25 ns output budget by about 27 ns,
       and declared asynchronous it is an unbounded output.
     - serious
     - irq is timed against core_clk with its 25 ns output delay and a setup
       multicycle of 5 (hold 4). The register holds every level for at least
       8 cycles.
     - bench assertion on the irq pin; timing
   * - R6
     - The in-place inversion on a single-port M needs 8,192 accesses, so the
       fixed part of processing is near 10,000 cycles. Re-reading the pivot
       row for every row adds 3,840 and misses the latency at four lanes.
     - minor
     - The pivot row and its reciprocal are held in registers, and the pivot
       row is read while the reciprocal is computed. The specification's
       latency bound meets 28,672 cycles at every lane count from 4 to 7.
     - ``report_latency_cycles`` from ``test=workload``
   * - R7
     - Pens 3, 6, 9 and 12 span two macros. Slices built apart lose their
       carries, and pens 6 and 9 also cross from one band to the next.
     - minor
     - Carry links between the slices, split fields at the pin ends facing
       the central channel, channel tracks reserved, path budgeted.
     - ``test=split_carry``; placed timing of the carry links
   * - R8
     - A 2.16 mm die leaves 33 um outside the I/O cell, where the core ring,
       a bond pad of our own and the seal ring need about 170 um.
     - serious
     - Die derived as core + 2 x (core ring + 180 um + 140 um), 2,482 um at
       RTL freeze.
     - outline in the specification; drc on the sealed GDS
   * - R9
     - Three equal bands of 340 um put band beta, with about 27,000 cells,
       near 87% local density.
     - minor
     - Band beta about 480 um high, alpha and gamma about 270 um.
     - congestion and overflow at global route
   * - R10
     - With no full-adder cell, a 16x16 Booth and Wallace multiplier takes 6 to
       7 ns at the slow corner against about 6.2 ns of logic budget.
     - minor
     - Two pipeline stages in every lane from the first RTL.
     - placed timing of the decorrelator lanes

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - spi_cs_n may rise 0 to 20 ns after the last edge of a write word. If it
       resets the request and its data, the write can vanish, land as zeros,
       or be seen twice.
     - serious
     - spi_cs_n clears only the bit counter, command and shift register. The
       request toggle, address and data are reset by rst_n alone and held
       until the next request, at least 16 spi_sclk cycles later.
     - ``test=spi``: spi_cs_n rising at once and 20 ns after a write word,
       write seen exactly once
   * - S2
     - Pen 2 on code 2 one chip late and pen 3 on code 3: dropping pen 3 leaves
       pen 2 decorrelated from a column that also holds pen 3, yet reported
       valid.
     - serious
     - After the sweeps, every swept pen with an entry at or above the pivot
       floor in a column that was not swept is invalid. Correlators left
       without a pivot are never used.
     - ``test=singular`` (case b): both pens invalid, as in the model
   * - S3
     - MBIST overwrites T, so the next frame would track from test patterns and
       SPI could read them as reports. T had no defined start after reset.
     - serious
     - After rst_n, soft reset and MBIST, all 64 words of T are cleared before
       tracking or report reads resume, and both the accumulating and the
       processing frame are invalid after MBIST.
     - ``test=mbist_traffic``: no report for the frames MBIST met, reports read
       0 until a new frame is published
   * - S4
     - A 2 MHz report read lasts over two frames. Strictly alternating copies
       overwrite the one being read, and choosing the copy per access mixes
       frames.
     - serious
     - T holds three report copies per pen. The first report read of a
       transfer locks the newest copy for the transfer, and a frame is
       written to a copy that is neither the newest nor the locked one.
     - ``test=spi``: a 2 MHz read across frames returns one frame
   * - S5
     - A report interrupt rises and falls for every frame, so the irq register
       can change more often than once a frame. A late clear can erase the
       next frame's interrupt or leave a 15 ns low pulse.
     - serious
     - A pending flag that a publication sets and a clear naming the current
       ``frame_seq`` clears, where a publication wins. The irq output holds
       each level for at least 8 cycles, which also carries the multicycle.
     - ``test=spi``: a clear naming an older frame; irq pin assertion

Layout review
-------------

The signed-off layout L14 and its flow, Makefile and CI were read against the
requirements, from the layout picture, the run records and the scripts.
Finding L1, the outline as a locked limit, was met by taking the limit in.
The others follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L2
     - ``make signoff`` ran only the sign-off command, so a layout could be
       called signed off with a failing own check (scan shift, MBIST on the
       final netlist, hold share, chains).
     - serious
     - ``make signoff`` runs the whole sign-off, the MBIST power and IR run,
       the own checks and their bad inputs, and fails if any of them fails.
     - the clean-checkout ``make signoff`` run (runs/, Closure)
   * - L3
     - The test command left coverage out, so a bench change could drop
       coverage below its bars and still land.
     - minor
     - ``make test`` runs coverage with lock, design, bench and mutants.
     - CI
   * - L4
     - CI had never been timed on a clean clone as a new user would run it.
     - minor
     - Timed from a fresh clone with an empty HOME; the figure is in the
       README.
     - CI run on a clean clone (runs/, Closure)
   * - L5
     - Four of 30 and two of 20 mutants survived, among them the MBIST clock
       enable stuck at 1, which the specification makes visible as gated
       clock edges while idle.
     - minor
     - Better bench tests where an input reaches the mutant; the rest listed
       with their reasons.
     - mutants (runs/, Function checks)
   * - L6
     - One tck clock buffer drove nothing. The tree step moves the tck clock
       inverter from its leaf to the pad net, and the chain of buffers that
       fed only that inverter stayed.
     - minor
     - The tree step removes a chain left without loads. The clock insertion
       check fails on a clock buffer without a load.
     - ``make clock-insertion`` and its bad input
   * - L7
     - Placed cells were 32% above the synthesized area, so the core was
       63.7% full against 56% at freeze. One tie cell a tied pin took
       51,718 um2.
     - serious
     - Tied pins within 40 um share a tie cell up to the fanout limit
       (19,487 um2 of tie cells). Two other settings were tried and not kept.
     - ``make area-breakdown`` (runs/, Placed area by cause)
   * - L8
     - Sign-off times the slow corner at maximum RC and the fast corner at
       minimum RC, while every hand-off SPEF came from one extraction at
       nominal RC.
     - serious
     - Each corner's SPEF carries sign-off's capacitance scale for its RC
       corner, and each corner's Liberty is written in a run of its own.
     - ``make views`` (integration notes, Views)
   * - L9
     - The kit's extra DRC rules had never run on this die.
     - minor
     - The extra rules run in every whole sign-off. They failed M2Fil.a1 on
       L14's Metal2 fill, which release 1.0.1 redrew in tiles of 1 um and
       more.
     - drc with extra rules in ``make signoff`` (runs/, Release 1.0.1)

Late-change review: macro pins in scan test (release 1.1)
---------------------------------------------------------

Release 1.1 holds the seven enable pins of every SRAM macro low while
test_mode is high (specification, Test modes). The change and its use were
read against the hazards below. In release 1.1 the RTL change and its bench
were patches on the frozen release, with a sign-off configuration of their
own (runs/eco_1_1.rst). From release 2.0 the gating stands in the SRAM
wrappers' RTL and the bench runs in tb/, and the targets below are those of
the project's own checks on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - In release 1.0.1 the MBIST control registers and the port registers
       are on the chains, so every shift cycle drives BIST_EN, BIST_MEN and
       the functional enables with pattern data. BIST_EN changes next to
       active enables, against the datasheet, and the macros are written at
       random in shift and capture.
     - serious
     - Each SRAM wrapper ANDs the seven pins with the inverted test_mode,
       beside the output register that already loads 0. The wrapper
       assertions judge the gated pins.
     - ``make scan-quiet-rtl`` and ``scan-quiet``, which fail on the
       ungated copy (``-bad`` twins) and on the fault t_gating_removed;
       ``make equiv-test-mode``, the final netlist equal to the RTL at
       test_mode = 1 in capture from any state, which the ungated netlist
       fails; every bench run
   * - E2
     - test_mode rises during an MBIST run. The gated BIST_EN falls in the
       same cycle as BIST_MEN, so the idle cycle around the change is lost,
       the access of that cycle is lost and the result is invalid. A fall of
       test_mode after scan puts pattern data on the pins before any reset.
     - minor
     - test_mode is a static pin, changed only with rst_n low or with MBIST
       idle and no traffic. Scan test is left with rst_n and trst_n low
       before test_mode falls. A run met by a change is repeated with
       test_mode low.
     - wrapper assertions in every run; MBIST after the scan phases in
       ``scan-quiet-rtl`` and ``mbist-after-scan``
   * - E3
     - A run begins with test_mode high (test_mode rising while the TAP is
       in Shift-DR with MBIST_START, or pattern data in capture). Every read
       returns 0, so all 12 macros report a fail at address 0, and the
       clearing of T after the run is held off as well.
     - minor
     - The outcome is specified (MBIST_STATUS bits 13:0 0x3FFD, every first
       address 0). The status is read after test_mode falls, and rst_n or a
       run with test_mode low clears T before reports are read.
     - bench run test=test_mode (an extra run of the bench in the sign-off
       configuration, and ``make mbist-test-mode``)
   * - E4
     - The gate adds one level between the enable registers and the macro
       pins. The macro clock arrives about 0.6 ns early on its short branch,
       so a gate placed away from the pins can use up the setup slack at
       7.5 ns. At the fast corner, an ECO that moves or resizes the old
       drivers can remove delay that the hold repair added for the SRAM
       input hold.
     - minor
     - The gates sit at the macro pins. Functional and MBIST timing is
       rerun at every corner after the ECO. test_mode is a case-analysis
       constant in every mode, so in shift and capture the pins are constant.
     - release 1.1: the ECO's sign-off, slack and corners, and its slack
       report at the 84 pins (runs/eco_1_1.rst); from release 2.0 the
       gates are synthesized with the wrappers and timed by sign-off's
       slack and corners like any other path

Review of the release 2.0 derivative plan
-----------------------------------------

The derivative keeps release 1.1's function and test on a smaller die
(specification, Size, Area plan of release 2.0). Its plan was read against
the requirements, the specification and the released RTL, for faults in
ordinary operation, at limits and mode changes, and against the budgets.
Rows D1 to D5 are the findings on the first plan, and D6 to D15 those of a
second reading of the area plan against the released RTL. Rows marked
"open" name a test or run that is not in place.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Frame f+1's chip-0 sum update waits for the loop update, and the
       chip-1 snapshot 1,024 cycles after the last sample overwrites the
       stored samples. The loop takes 720 cycles and the 16 sum updates
       about 64, which leaves about 240. A shared loop datapath at 16 more
       cycles a pen fits the 638-cycle latency margin but adds chip 1 onto
       frame f's sums, and every later offset differs from the model.
     - serious
     - The loop update and the chip-0 update end before the chip-1
       snapshot, and tracker changes are budgeted against that deadline.
       The chosen changes add no cycles.
     - the tracker's assertion ``snap_consumed`` (no snapshot while a sum
       update is pending or running), in the released RTL already and active
       in every bench run, among them the workload, resets and MBIST-traffic
       runs
   * - D2
     - Latches save at most 21.8 um2 a bit, so the 3,328 bits of per-pen
       words and lane vectors give about 72,500 um2, and the die at that
       saving is 2,445 um, not 2,400 um.
     - serious
     - The 2,400 um target stands only when the named changes add up to
       160,000 um2. The plan counts the hold logic too (90,663 um2 in
       front of 5,603 registers), and its changes add up to about 140,000
       um2, so the target is the plan's die of about 2,410 um with the floor
       listed.
     - ``make area-units`` before and after each change, summed against the
       plan (runs/area_plan_2_0.rst)
   * - D3
     - Every peak is electrode 0 after reset, soft reset and MBIST, and an
       invalid pen returns to it. One comparator on a sorted pen list serves
       one pen a lane A word, so 15 pens miss their sample in every chip.
     - serious
     - The tracker keeps its 16 comparators, and its saving comes from its
       per-pen storage.
     - the tracker bench (``make tracker-cases``): runs rst_n and
       soft_reset compare the two frames before and three after a reset in
       traffic, and run peaks pens at the axis ends; two pens on one peak and
       pens on adjacent electrodes are in the workload run (frames 2 to 4);
       four tracker edits are its bad inputs
   * - D4
     - With a latch array transparent in test_mode, every word shows the
       write data, so a stuck word enable, write decode, read select or
       latch hold captures the same value, and neither scan nor MBIST
       reaches it.
     - serious
     - Arrays stay opaque in test_mode, with write enables and read
       addresses decoded from scan flops, so a capture writes a word and
       the read path takes one back (specification, Latch arrays in
       test_mode).
     - ``make capture-faults``: 446 stuck faults on every word enable,
       write decode and read select, each detected at the scan outputs, with
       2 to 4 captures an array (specification, Latch arrays in test_mode);
       reads that reach only a macro pin are not covered
   * - D5
     - The bench marks the peak-power window from 10,424 cycles after the
       last sample. Cycles added before decorrelation move the burst later,
       so part of the window has the correlator alone and the IR-drop run
       is judged below the real peak.
     - serious
     - The phases before decorrelation stay within 10,424 cycles; cycles are
       spent from decorrelation on or bought with lanes. The chosen changes
       add none.
     - the sequencer's assertion ``decor_start_window`` (decorrelation starts
       8,192 to 10,424 cycles after frame_end), active in every bench run;
       the fault d5_decorrelation_late, which ``make sim TEST=workload``
       fails on
   * - D6
     - The tracker's ``k``, ``peak`` and ``next_peak`` are cleared by the
       datapath reset and by ``init``, and read before any write: frame 0's
       sums and loop update read ``k`` (offset_tracker, the sum and loop
       reads), and frame 1 copies ``next_peak`` into ``peak`` long before
       the first X peak is written. As reset-free latches they give X in
       simulation and random electrodes and phases on silicon, and after a
       soft reset an old ``k`` of 26 against a cleared offset makes an error
       of about 6,656.
     - serious
     - ``k`` and ``next_peak`` take ``dlhrq_1``'s reset and a write of zeros
       on ``init`` (about 2,900 um2); ``peak`` stays in flip-flops. The
       specification no longer says that latches have no reset.
     - the tracker bench's rst_n and soft_reset runs against the model; the
       tracker's assertions ``k_known_sums``, ``k_known_loop`` and
       ``g_peak_known``; the lockstep run of the tracker
   * - D7
     - The position unit writes ``prev_q[pen]`` and copies the old
       ``prev_q[pen]`` into ``left_q[pen]`` in the same cycle. With both as
       latches open in the same half cycle, ``left_q`` takes the new value:
       X electrodes 4, 5, 6 with y = 100, 1000, 200 give 1,152 instead of
       1,287.
     - serious
     - ``prev_q[pen]`` is read one stage earlier into a register, with a
       bypass from the stage's own result when the pen repeats (about 5,000
       um2, no cycles).
     - the lockstep run of the position unit against the released unit, with
       these two cases directed, and its bad input (left from the previous
       word in its write cycle, 1,152)
   * - D8
     - ``new_peak`` compares with ``best_q[pen]`` in the cycle that writes
       it, and also selects the data of ``right_q`` and ``want_q``. As a
       latch the word changes in the second half of that cycle, so with
       y = 10, 50, 30 the right neighbour becomes 50 and the fraction clamps
       to 127 instead of 42.
     - serious
     - The comparison takes ``best_q[pen]`` from a register loaded one stage
       earlier, with the same bypass as D7, which also makes the word
       enables come from registers.
     - as D7
   * - D9
     - The enable of a word gate on the inverted clock has half a cycle, and
       a read out of a latch the half cycle after it opens. The position
       unit's enables pass a 16-to-1 read, a negation and a compare, and
       ``rowmap_q`` drives M's address, whose clock comes 0.6 ns early.
     - serious
     - Enables come from registers (D8). Each array's gate and read paths
       are timed at the slow corner on a synthesized netlist before the
       array is adopted, and no exception hides a same-cycle read.
     - slow-corner timing of the synthesized units before adoption, and
       sign-off's slack on the routed layout, where the position unit's
       reads missed by 0.66 ns until its word gate inverter took an earlier
       tap (specification, Clock structure)
   * - D10
     - ``next_peak`` written and copied into ``peak`` in the same cycle when
       a frame starts off the grid (marker resynchronization, correlator
       enabled during processing): flip-flops copy the old word, latches
       the new one.
     - minor
     - The ``next_peak`` write waits one cycle when it meets the frame
       start.
     - the lockstep run of the tracker, with writes placed on and after
       frame starts, and its bad input (the wait removed)
   * - D11
     - A stuck fault on a tracker array reaches a scan flop only through
       ``next_peak``, ``peak``, ``latch``, ``snap`` and the sum update,
       about five captures sequenced by the frame start and the samples;
       ``prev_q`` is read only into ``left_q``. Two captures show no
       mismatch for them.
     - serious
     - ``peak`` stays in flip-flops. The specification states that arrays
       read through other arrays need several captures, and each array's
       D4 test states how many it uses.
     - the D4 capture run: the tracker arrays need 2 or 3 captures, fewer
       than the five estimated
   * - D12
     - A 1,719 um core leaves about 150 um beside the macro columns, about
       350 nets of upright tracks past a pair of back-to-back rows. The
       released 1,782 um core, where beta does not spill, already has 395
       such nets past rows 2 and 3; 1,740 um failed and 1,750 um passed
       with the present netlist.
     - serious
     - The planned core needs floorplan changes that lower the crossing
       count (beta fenced, band heights from cell area, T against the back
       edge of its row), tried before freeze. Until a trial routes, the
       best figure is 1,750 um (die 2,450 um).
     - the floorplan trial (runs/floorplan_2_0.rst): 1,719 and 1,700 um
       pass global routing with the banded floorplan, and the derivative
       routes on its 1,709 um core (runs/closure_2_0.rst)
   * - D13
     - The enable-group table holds 59 groups of eight or more outside the
       plan's arrays, with 1,664 registers, where the plan said 45 and
       1,340, and 13 groups mix array bits with other registers (392 bits
       that would count twice). The TAP's largest group is on tck with an
       asynchronous reset.
     - minor
     - A5 counts only core_clk groups with array bits left out (about 1,270
       registers, 19,000 um2), and its list by name and domain is written
       with the change.
     - runs/clock_gate_groups.csv, written by scripts/clock_gate_groups.py
       from the netlist: 63 groups on core_clk of eight bits or more
   * - D14
     - ``rowmap_q`` is read for pens that were not swept during
       decorrelation; the coefficient is masked, but M's address then
       carries a stale or X row where the released RTL gives row 0.
     - minor
     - The read address is ANDed with the pen's swept bit.
     - the lockstep run of the matrix unit, which compares M's address in
       every cycle, and its bad input (the mask removed)
   * - D15
     - The matrix, decorrelator and position units run on gated clocks. A
       word gate on the inverted core clock writes while the unit clock is
       stopped if a frozen enable is high; one on the inverted unit clock
       stays open for the whole stop.
     - minor
     - The word gates run on the inverted core clock, and each word's
       enable is ANDed with the unit's clock enable as the unit's gate holds
       it for that cycle, so no word opens while the unit clock is stopped.
     - the lockstep runs, which stop the unit clocks at random; the
       decorrelator's run also checks that no vector changes while its
       clock is stopped. The matrix unit's run does not see the term,
       because every stop there is followed by ``init``

Review of the release 2.1 and 2.1.1 plan
----------------------------------------

Release 2.1 lays out release 2.0's frozen RTL again with spare islands, and
release 2.1.1 is a metal-only ECO on it that holds preset offsets through the
first frames after each init or OFFSET write. The plan was read against the
requirements and the design as built. The flag's timing against loop_start
and frame_start, the use of two flip-flops, the third frame tracking on a
published report, invalid and dropped frames, reset, soft reset and MBIST
through the one init, spare flops off the chains, and Metal2 density after
the refill were checked and held. Hold on the ECO's short paths was left to
the routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Out of reset enable and track are 1, so frame 0 starts at the first
       lane A marker, and OFFSET writes wait for its processing to end. Frame
       0 has therefore published before the presets go in, and with "a
       report published since the last reset" as the rule the first frame
       after the enable moves the presets with peaks found at offset 0. The
       same happens whenever offsets are written again in a run.
     - serious
     - An accepted OFFSET write clears both flags, as init does.
     - the preset-offset case, run ``test=late_disable`` (the disable written
       after frame 0 has started), which fails on the base netlist and passes
       on the ECO netlist (runs/eco_2_1_1.rst); with the OFFSET write taken
       out of the clear only that run fails (runs/eco_2_1_1_function.rst)
   * - S2
     - The workload presets offsets with pen 0 next to electrode 0, and the
       tracker's reset runs and the MBIST replay track in their first
       frames, so the committed vectors follow the old loop. A gate inside
       the offset tracker would also break its lockstep bench against the
       released unit.
     - serious
     - In the ECO's copy the vectors are made again from the patched model
       and the regenerate-and-compare check runs there. The gate sits on the
       tracker's track input in the core, and the tracker's RTL stays as
       frozen.
     - the ECO's whole sign-off, whose bench runs on the copy against the
       regenerated vectors; the copy's vector check, run when the copy is
       made; the tracker's lockstep run, unchanged
   * - S3
     - The clock-tree stage walks every inverter and reads its output net's
       loads. A spare inverter's output has no net, and the stage stops.
     - minor
     - Passes that walk cells by master leave out the spares on the spare
       list.
     - the first layout of release 2.1 through the clock tree (S1,
       runs/closure_2_1.rst)
   * - S4
     - 1 to 2% of about 0.77 mm2 of placed cells adds 0.26 to 0.53 points of
       utilization, so the placed utilization is about 62.1 to 62.3%, not
       63%.
     - minor
     - The plan states 62.1 to 62.3%.
     - the own utilization check on the layout of release 2.1

Review of the release 2.2 changes
---------------------------------

Release 2.2 lays out release 2.1.1's function in the RTL, with three report
copies per pen in T, a settings gate that abandons the frame in progress,
and a new MBIST start and done handshake. The changes were read against the
interface and against the cases that had shown each fault, and each case is
now a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The bring-up procedure writes CTRL with enable 0, reads busy 0 and
       writes new codes while a frame is still being accumulated. That frame
       runs on, and its chips after the write are correlated with the new
       codes.
     - serious
     - Clearing enable abandons the frame in progress. busy covers a valid
       frame from its last word until its publication.
     - settings-frame runs (CODE and OFFSET, four and seven lanes), with a
       bad input that lets the frame finish
   * - U2
     - With enable cleared, the tracker still writes the sums of the words
       already issued into T for up to about 100 cycles, while busy is 0.
     - minor
     - The sums share the offset word under the macro's bit mask, so no
       offset or report changes. The interface asks 256 cycles after enable
       falls before test_mode changes.
     - the locked bench and the settings-frame runs; the wait is not run
       by a bench
   * - U3
     - A report read that locked a copy before one publication and ends
       while the next frame's reports are written lets the next transfer
       read the older frame again under a later frame_seq.
     - serious
     - Three copies. A frame goes to the copy that is neither newest nor
       locked.
     - report-copy run, with a bad input of the two-copy rule
   * - U4
     - tck stops one cycle after Update-DR. The core clears done and sets it
       again while tck rests, so the TAP never sees done low and shows busy
       for the second run forever.
     - serious
     - The TAP's pending start ends on the core's acknowledge, which rises
       one core cycle after the run has started.
     - MBIST handshake run second_run, with a bad input of the old TAP
   * - U5
     - rst_n clears the core's start synchronizer to 0 while the TAP still
       holds the start level, so each rst_n starts a run.
     - serious
     - The synchronizer, its edge register and the acknowledge come out of
       rst_n at 1. A start within three core cycles of rst_n rising is
       dropped.
     - MBIST handshake run rst_n, with a bad input of the old reset value
   * - U6
     - scan_en is a case value in every mode, so no mode times its tree, and
       its pad net is left without slew repair (1.098 ns at the slow corner).
     - serious
     - Capture bounds scan_en to 20 ns from the pad like the other static
       test inputs, so the hold stage repairs the net.
     - sign-off's slack and electrical items; ``make scan-en-settling``
