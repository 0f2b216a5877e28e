Tests for settings, report copies and the MBIST handshake
=========================================================

Four faults were found in the host's use of the chip: settings written while
a frame accumulates are used for part of it, a report read that follows a
transfer spanning two publications serves an older frame again, MBIST done
is never seen for a second run while tck rests after the start, and rst_n
starts a run from a start that the TAP still holds. We wrote one test for
each from the interface description, the specification and the integration
notes, without the mended RTL, and ran it on the RTL of e3b276d, where each
must fail, and on the mends, where each must pass.

Each test is a bench beside the locked ones that drives the chip through
the locked ADC, SPI and JTAG drivers. The expected reports come from the
reference model through ``model/make_host_cases.py``, which writes
``tests/cases/host`` (``make cases-check`` compares the committed vectors with
what it writes). A bad input for each test is a patch that puts the old
behaviour back into a copy of the mended RTL.

The benches
-----------

* ``tb/settings_frame_tb.sv``, runs code and offset. A continuous stream
  of eight pens starts with the reset settings. At the publication of frame
  1, while frame 2 accumulates, the host at once writes CTRL 0x0148, reads
  STATUS until busy is 0, writes CODE0 to CODE15 (the default set rotated by
  three pens) or OFFSET0 to OFFSET15 in one transfer, writes CTRL 0x0149 and
  then serves the interrupt. Every published frame must equal the model's
  frame on exactly one set of settings, the old ones up to frame 1 and the
  new ones from frame 3, and frame 2 must not be published. The runs are made
  with ``MAC_LANES`` at 4 and, on a copy of the core, at 7. At the
  publication 18% of frame 2 is still to come at four lanes and 38% at seven.
* ``tb/report_copy_tb.sv``, run spanning. A stream of ten pens. Frames 2, 3
  and 4 are published one frame apart. A report read locks its copy 20 us
  before frame 3's publication and raises spi_cs_n about 300 core cycles
  before frame 4's, while frame 4's reports are written, and a 64-word
  report read starts 50 ns later. That read must return frame 3 whole, the
  newest published when it locks. The long read must return frame 2 whole,
  and every other read the newest frame.
* ``tb/mbist_handshake_tb.sv``, runs second_run and rst_n. tck runs only
  while the TAP is used and stops one cycle into Run-Test/Idle after the
  start. In second_run two runs follow each other, each captured 10,548 to
  12,548 core cycles after its start, and each must read done 1 with every
  macro passing (0x0a02...0001) at the first capture. In rst_n, after such a
  run, rst_n is pulsed for 60 to 100 ns with tck resting, twice. STATUS is
  read every 1,000 cycles after each reset and must never show MBIST, the
  frame that starts at the next marker must be published and match the
  model, and a new start afterwards must run and pass.

The locked SPI host shifts at most 128 words a transfer, where the fault
report's long read had 328 words at 20 MHz. The bench's long read is 128
words at 7.77 MHz, timed from frame 2's publication so that it spans the
same window. Frames 0 and 1 run no loop update and are published sooner, so
the timing is taken from frame 2.

Results
-------

The RTL of e3b276d, with all four faults, against the mends: 1fc8a2f (enable
ends the frame in progress), 0b4256d (three report copies) and b16d813 (the
MBIST start and done handshake), all three applied together to a copy of
f0bae5a. Every run used seed 1 on one thread.

================================ ============================= ==========
run                              e3b276d                       mends
================================ ============================= ==========
settings-frame-rtl-code          BENCH FAIL 4 errors           BENCH PASS
settings-frame-rtl-offset        BENCH FAIL 2 errors           BENCH PASS
settings-frame-lanes7-code       BENCH FAIL 4 errors           BENCH PASS
settings-frame-lanes7-offset     BENCH FAIL 2 errors           BENCH PASS
report-copy                      BENCH FAIL 1 errors           BENCH PASS
mbist-handshake-rtl-second_run   BENCH FAIL 1 errors           BENCH PASS
mbist-handshake-rtl-rst_n        BENCH FAIL 5 errors           BENCH PASS
the six netlist runs             each fails as on its RTL      BENCH PASS
================================ ============================= ==========

The first line of each failing run on e3b276d names the fault:

.. code-block:: text

   settings code:   BENCH FAIL 998664.8 ns: frame 2, in progress when enable was cleared, was published (frame_seq 3)
                    BENCH FAIL 998664.8 ns: frame 2 mixes two sets of settings: 16 pens differ from the model on the new settings, 16 on the old
   settings offset: BENCH FAIL 993414.8 ns: frame 2, in progress when enable was cleared, was published (frame_seq 3)
   report copy:     BENCH FAIL 1681182.2 ns: the read 50 ns after the long read returns frame 2 again, which the long read had read, while frame_seq was 4
   second run:      BENCH FAIL 228296.0 ns: run 2: MBIST_STATUS reads busy 1 done 0 (00000000000000000000000000000002) after the run ended
   rst_n:           BENCH FAIL 190092.9 ns: rst_n 1: STATUS 0020 1228 cycles after rst_n shows an MBIST run that no Update-DR started
                    BENCH FAIL 938442.2 ns: rst_n 1: the first frame after rst_n is frame 2 of the stream after it, not the one at the next marker

The seven-lane runs fail with the same lines at 948804.8 and 943554.8 ns.
Frames 3 and 4 of the settings runs fail as well, since frame 2's loop
update moved the offsets that they start from. In the offset run frame 2
equals the model's frame on the new offsets, because the OFFSET write keeps
its loop update from running, so the published frame is the fault there. In
the rst_n run the start that follows the resets also fails, by the second-run
fault.

On the mends the same runs end in BENCH PASS, with for example:

.. code-block:: text

   NOTE 692877.2 ns: frame 1 published with 1532 words (18%) of frame 2 still to come
   NOTE 1243854.8 ns: frame 3 matches the model on the new settings
   NOTE 1681182.2 ns: read after the long read: frame 3 whole
   NOTE 228296.0 ns: run 2: MBIST_STATUS 0a020000000000000000000000000001, run length 10248
   NOTE 747452.2 ns: rst_n 1: frame 1 after rst_n published, matching the model

Seeds 2 to 5 passed every RTL run on the mends as well.

The netlist runs on e3b276d used a final netlist of the same RTL. On the mends they used a final netlist made in the copy
(synthesis 38,301 cells, then placement to routing on four threads). A
netlist run takes 4 to 17 s, so all six stand in the own checks.

Bad inputs
----------

Each patch applies to the mended RTL, and each run on the patched copy ended
in BENCH FAIL with the line of its ``expected.txt``:

=========================== ========================================= ==========================
case                        old behaviour put back                    runs
=========================== ========================================= ==========================
settings_frame_fault        the correlator finishes the frame in      settings-frame-bad-code,
                            progress after enable is cleared          settings-frame-bad-offset
report_copy_fault           two copies, newest names the locked copy  report-copy-bad
                            from the start of a frame's report writes
mbist_second_run_fault      the TAP ends its pending start on done    mbist-handshake-bad-
                            seen low                                  second_run
mbist_rst_n_fault           rst_n clears the start synchronizer and   mbist-handshake-bad-rst_n
                            edge register to 0
=========================== ========================================= ==========================

The settings and report-copy patches were also seen to fail on 1fc8a2f and
0b4256d alone, before b16d813 was made.

Open
----

* The patches are made against the mended files of 1fc8a2f, 0b4256d and
  b16d813. They do not apply to the RTL of e3b276d, so the ``-bad`` targets
  pass only once the mends are merged.
* The estimate of frame 4's publication moves with the SPI waits on T (217
  to 493 cycles before it over seeds 1 to 7), so the bench judges the long
  read's end against a window of 50 to 650 cycles.
* No run was made at ``MAC_LANES`` 5 or 6, nor the report-copy and MBIST
  runs at seven lanes.
