Pectolite-DIG specification
===========================

Pectolite-DIG is a digitizer controller for active styluses on large
interactive displays. It receives two 12-bit ADC lanes from external analog
front ends, one for the 128 X electrodes and one for the 128 Y electrodes of
the panel, correlates every electrode against the Walsh codes of 16 pens,
removes the cross-talk between pens with the inverse of their 16x16
cross-correlation matrix, and reports each pen's position, data bit and code
offset over SPI. The chip is built flat in IHP SG13G2 as one level named
``pectolite`` (top module ``pectolite_chip``), with 64 pads, 12 SRAM macros,
seal ring and fill, and runs at 133.33 MHz.

This document is the plan. Ports, registers and their behaviour at the pins
are in the interface description (doc/interface.rst), the findings of the
plan's review in doc/design_review.rst.

Rates
-----

We count everything in core_clk cycles (7.5 ns).

* Each lane delivers one 12-bit word per adc_clk cycle (30 ns). 128 words
  make one code chip, one word per electrode, so the chip rate is 260.4 kchip/s.
* core_clk runs at exactly four times adc_clk, with an unknown phase. Both
  lanes together give two samples every four core cycles.
* One chip is 512 core cycles, one frame (64 chips) is 32,768 core cycles.
* A frame is processed after its last sample, while the next frame is
  accumulated. The reports of a frame must be ready within 28,672 cycles of
  its last sample.

Sample stream
-------------

ADC words are 12-bit two's complement. In each lane, word ``i`` of chip ``n``
is the sample of electrode ``i`` (0 to 127) at chip ``n`` (0 to 63). The frame
marker (``adc_a_frame``, ``adc_b_frame``) is high with word 0 of chip 0 and low
with every other word. Lane A carries the X electrodes, which use bank
addresses 0 to 127. Lane B carries the Y electrodes at addresses 128 to 255.
Both lanes are clocked by adc_clk and carry the same word index in the same
cycle.

Frame synchronisation
~~~~~~~~~~~~~~~~~~~~~

Each receiver counts words from its last marker, modulo 8,192. A marker at any count other
than 0 is a misplaced marker, a count of 0 without a marker is a missing
marker. Both set the lane's sticky error bit in STATUS. Nothing is flagged
before a lane's first marker after rst_n. The correlator keeps
its own word and chip counters and applies these rules, using lane A's marker
(lane B's is only checked):

* After reset, after MBIST, after ``CTRL.enable`` rises and after a misplaced
  marker, the correlator discards words until the next word with a lane A
  marker, and starts a frame with it.
* A misplaced marker aborts the frame in progress. Nothing of it is processed
  or reported, and a new frame starts with the marked word.
* A missing marker lets the counters run on. The frame that should have started
  there is invalid, so it is accumulated but not processed or reported.
* A FIFO overflow, a lane B marker error or a soft reset makes the frame in
  progress invalid. A lane B marker error on the word that starts a frame belongs to
  the new frame, which is then invalid.

A frame is processed only if it is valid and if processing of the previous
frame has ended. A valid frame that meets a busy processor is dropped and
counted in ``STATUS.dropped``. The planned schedule never drops a frame.

Pen codes
---------

Pen ``p`` (0 to 15) is assigned a 6-bit Walsh code index ``code[p]`` in its
CODE register. Its chip value at chip ``n`` is

    c_p(n) = +1 if parity(code[p] AND (n mod 64)) is 0, else -1.

The default code set, loaded at reset, is 10, 11, 14, 15, 18, 19, 26, 27, 34,
35, 42, 43, 50, 51, 58 and 59 for pens 0 to 15. These codes have a one-chip
autocorrelation of at most 16 of 64, and no code shifted by one chip equals
another code or its negative. (Codes 2 and 3 are such a pair.)

A pen transmits its code delayed by its offset, and inverts the whole frame
for a data bit of 1. A pen's offset is held in 1/256 of a chip, as a 14-bit
unsigned number ``k * 256 + f`` where ``k`` (0 to 63) is the whole-chip delay
and ``f`` (0 to 255) the fraction. All offset arithmetic wraps modulo 16,384.

Correlator
----------

Accumulators
~~~~~~~~~~~~

For every electrode ``e`` (0 to 255) and every reference code ``r`` (0 to 15),
the accumulator ``acc[e][r]`` is a 20-bit two's complement number. For each
sample ``s`` of electrode ``e`` at chip ``n``:

    acc[e][r] = (n == 0 ? 0 : acc[e][r]) + c_r(n) * s,   modulo 2^20

so after chip 63, ``acc[e][r]`` is the frame's correlation of the electrode
with code ``r``. It cannot overflow (64 * 2048 < 2^19).

Word layout
~~~~~~~~~~~

One bank word of 320 bits holds the 16 accumulators of one electrode. Pen
``r``'s accumulator is bits ``20r`` to ``20r+19`` of the word. The word is
split over five 256x64 macros. Macro ``k`` of a set holds bits ``64k`` to
``64k+63``. The accumulators of pens 3, 6, 9 and 12 span two macros:

==== ============ ====================== ======================
pen  word bits    low part               high part
==== ============ ====================== ======================
3    60 to 79     macro 0 bits 60 to 63  macro 1 bits 0 to 15
6    120 to 139   macro 1 bits 56 to 63  macro 2 bits 0 to 11
9    180 to 199   macro 2 bits 52 to 63  macro 3 bits 0 to 7
12   240 to 259   macro 3 bits 48 to 63  macro 4 bits 0 to 3
==== ============ ====================== ======================

The correlator is built as five 64-bit slices, one per macro. The adder of a
split pen passes its carry from the low slice to the high slice in the same
cycle (the carry links). The add of a subtraction is ``a + NOT(s) + 1`` with
the carry-in at the field's lowest bit, in the low slice.

Slot schedule
~~~~~~~~~~~~~

Two bank sets, A (macros A0 to A4) and B (B0 to B4), swap roles each frame. On
frame number ``f`` (counted from the first frame after reset), set A
accumulates when ``f`` is even and set B when it is odd. The other set holds
the previous frame for processing.

The accumulating set runs a four-cycle group for each pair of lane words, with
no free slot:

===== ================ ================ ================= =================
cycle 0                1                2                 3
===== ================ ================ ================= =================
bank  read word e      read word 128+e  write word e      write word 128+e
===== ================ ================ ================= =================

The read data is held in the SRAM wrapper's output register at the end of the
cycle after the read. The 20-bit add or subtract runs in the following cycle
straight into the write data pins. Read to write-back is exactly two cycles. A
group starts only when both FIFOs hold a word. A group without words makes no
access.

Offset tracker
--------------

The tracker estimates each pen's offset from its X peak electrode.

* At the start of each frame, ``peak[p]`` is loaded from the X peak electrode
  of the latest published report (0 after reset, soft reset and MBIST). So
  frame ``f`` tracks on the peak found in frame ``f-2`` or earlier.
* For each chip ``n``, ``x_p(n)`` is the lane A sample of electrode
  ``peak[p]``. Two pens may share an electrode, and each gets the sample.
* The whole-chip delay used in frame ``f`` is ``k_p``, the top six bits of the
  offset after the loop update of frame ``f-1``.
* The early and late sums are 20-bit two's complement:

      E_p = sum over n of c_p(n - k_p) * x_p(n)
      L_p = sum over n of c_p(n - k_p - 1) * x_p(n)

  with chip indices taken modulo 64. Both are stored in T beside the pen's
  offset (Reports).

Loop update
~~~~~~~~~~~

After the last sample of a valid frame, for each pen in turn:

1. ``S = E + L`` (21 bits). If ``S`` is 0 the offset is left as it is.
2. ``q = trunc(256 * L / S)`` from the divider, clamped to -128 to 383.
3. ``target = (k * 256 + q) mod 16384``, where ``k`` is the frame's ``k_p``.
4. ``err`` is ``target - offset`` modulo 16,384, read as a signed 14-bit
   number (-8,192 to 8,191).
5. ``offset = (offset + (err >>> CTRL.gain)) mod 16384``, with ``>>>`` an
   arithmetic shift.

The loop is biased where a code's one-chip autocorrelation is not zero. With
the default codes (up to 16 of 64), a valid pen that is alone on its X peak
electrode, and whose reported X peak stays there, settles up to about 85/256
of a chip from the true offset, which the matrix then carries as cross-talk.
The early and late sums are raw samples of that electrode, so the bound does
not hold when another pen's signal reaches it (the loop is pulled by the
one-chip cross-correlation of the two codes, up to 60 of 64 with the default
codes), for an invalid pen (it tracks on electrode 0), or for a pen whose
decorrelated peak falls on another pen. In these cases the offset can move a
chip or more from the true delay, and the cross-talk that follows reaches
every pen's report. The first two frames after an init would track on
electrode 0, before a peak is known, so their loop updates are skipped (Loop
update gate, below).

An invalid frame leaves the offsets unchanged, and so does a frame processed
with ``CTRL.track`` at 0. The offsets can also be written over SPI (OFFSET
registers) while the correlator is disabled. The loop update of frame ``f``
ends before the tracker adds frame ``f+1``'s chip 0 into T, which happens
after chip 1 at the latest.

Loop update gate
~~~~~~~~~~~~~~~~

A valid frame processed with ``CTRL.track`` at 1 runs its loop update only
when the peaks that it tracked on were loaded from a report published since
the last datapath init or accepted OFFSET register write. Reset, soft reset
and an MBIST run all go through the init phase of the frame sequencer. The
rule acts on the offset tracker's ``track`` input in the core through two
flags:

================== ========================= =================================
flag               set                       cleared
================== ========================= =================================
report_published   in the cycle after a      by init and by an accepted OFFSET
                   frame's publish cycle     write
peaks_published    loaded from               by init and by an accepted OFFSET
                   report_published at each  write
                   frame start
================== ========================= =================================

The tracker sees ``track`` AND ``peaks_published``. With it at 0 the loop
leaves every offset as it is and signals its end in the next cycle, as with
``CTRL.track`` at 0. A frame's peak writes all come before its publish cycle,
so from then on every ``next_peak`` word holds that report. A frame that
starts in the publish cycle itself still counts the report as unpublished.
The datapath reset clears both flags.

With a continuous stream the rule gives:

* Frames 0 and 1 after an init leave the offsets as they are. Frame 2 tracks
  on the peaks of frame 0.
* Out of reset ``enable`` and ``track`` are 1, so frame 0 can start and be
  published before the host has disabled the correlator and written its
  presets. The OFFSET write clears both flags, and the two frames that follow
  the presets leave them too.
* Invalid and dropped frames run no loop update and publish nothing, so they
  count for nothing.

The chip-1 snapshot deadline and the peak-power window are unchanged, because
the gate only skips work.

Matrix unit
-----------

Cross-correlation matrix
~~~~~~~~~~~~~~~~~~~~~~~~

After the loop update, the matrix unit builds ``C[r][p]``, the correlation of
reference code ``r`` with pen ``p``'s delayed code, from the new offsets. With
``R_rp(k) = sum over n of c_r(n) * c_p(n - k)`` (periodic, modulo 64) and pen
``p``'s offset ``k * 256 + f``:

    C[r][p] = ((256 - f) * R_rp(k) + f * R_rp(k + 1)) * 16

This is exact in the matrix format, signed 24-bit Q6.18 (1.0 is 2^18), and lies
in -1.0 to 1.0. ``C[r][p]`` is stored in M at address ``16r + p``, sign
extended to 32 bits. Rows are reference codes (correlator outputs), columns are
pens.

Inversion
~~~~~~~~~

M is inverted in place by Gauss-Jordan elimination with partial pivoting. No
data moves in M. A 16-entry row map in registers records which row serves as
each pen's pivot row. For pen (column) ``p`` from 0 to 15:

1. Search. Of the rows not yet used as a pivot row, find the one with the
   largest ``|M[r][p]|``. On a tie the lower row wins.
2. If no row is left or the largest magnitude is below ``PIVOT_FLOOR``, column
   ``p`` is not swept and pen ``p`` is invalid. Go on with the next column.
3. Otherwise ``rowmap[p] = r``, the row is marked used, and
   ``inv = sat24(trunc(2^36 / piv))`` is taken from the divider.
4. Pivot row. For each column ``c``, ``M[r][c] = (c == p) ? inv :
   sat24((M[r][c] * inv) >>> 18)``. The new row is also kept in registers.
5. Every other row ``t``: with ``g = M[t][p]`` read first, for each column
   ``c``, ``M[t][c] = sat24((c == p ? 0 : M[t][c]) - ((g * prow[c]) >>> 18))``,
   where ``prow`` is the new pivot row.

``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``sat24``
saturates to -2^23 and 2^23-1. Magnitudes are taken in 25 bits, so
``|-2^23|`` is 2^23.

After the 16 columns, each swept pen ``q`` is checked against each column
``p`` that was not swept. If ``|M[rowmap[q]][p]| >= PIVOT_FLOOR``, pen ``q``'s
estimate depends on a pen that can't be separated, and pen ``q`` is invalid
too. The valid pens are the swept pens that pass this check.

Why this holds: each sweep exchanges a correlator output for a pen amplitude.
After the sweeps, pen ``i`` with pivot row ``rowmap[i]`` satisfies

    x_i = sum over swept q of M[rowmap[i]][q] * y[rowmap[q]]
          + sum over unswept p of M[rowmap[i]][p] * x_p

where ``y`` are the correlator outputs. The decorrelator uses the first sum
only. The second sum is the error that the final check bounds. Correlators
left without a pivot are never used.

Examples that the bench checks against the model, with the default offsets of
zero unless stated:

* pen 1 on code 1 half a chip late: its column is zero, pen 1 is invalid.
* pen 2 on code 2 one chip late and pen 3 on code 3: columns 2 and 3 are equal,
  one pen is swept, the other is not, and the final check makes both invalid.
* all pens one chip late, pen p on code p: the matrix is orthogonal, but pens 2 and 3 have zeros
  on the diagonal, so elimination in row order would divide by zero. Pivoting
  finds a full set of pivots and every pen stays valid.

Divider
-------

One iterative divider is shared by the loop update, the reciprocals and the
interpolation, which never run at the same time. It takes a 40-bit signed
numerator and a 24-bit signed denominator and returns
``sat24(trunc(N / D))``, truncating toward zero. A zero denominator sets the
zero flag and returns 2^23-1 for ``N >= 0`` and -2^23 otherwise. It divides the
magnitudes one bit a cycle and takes 42 cycles from start to result.

Decorrelator
------------

``MAC_LANES`` lanes (planned 6, accepted 4 to 7) each hold one electrode's
correlation vector and multiply it by the inverse, one coefficient broadcast
to every lane per cycle.

* Electrodes are taken in groups of ``MAC_LANES``, X electrodes (0 to 127)
  first, then Y (128 to 255). A group never holds both axes, so the last group
  of an axis may leave lanes idle. An axis has ``G = ceil(128 / MAC_LANES)``
  groups.
* Loading a group reads its words from the processing set. Lane ``k`` keeps
  ``x[j] = sat16(acc[e][j] >>> CTRL.xshift)`` for ``j`` from 0 to 15.
* Pen ``i`` of the group takes 16 cycles. In cycle ``q`` the coefficient is
  ``sat16(M[rowmap[i]][q] >>> 8)`` (Q6.10) if pen ``i`` is valid and column
  ``q`` was swept, else 0, and each lane multiplies it by ``x[rowmap[q]]``
  (by ``x[0]`` where ``q`` was not swept).
* The 36-bit sum of the 16 products gives ``y[e][i] = sat16(sum >>> 10)``.

The coefficient goes from M's output register to every lane's input register
in one cycle. Each lane multiplies in two pipeline stages.

Position unit
-------------

For each pen and each axis, the position unit searches the decorrelator's
output in electrode order. With ``e'`` the electrode within the axis (0 to
127) and ``|y|`` taken as 32,767 for -32,768:

* If ``e'`` is 0 or ``|y|`` is larger than the best so far, the electrode
  becomes the peak: ``best = y``, ``left`` = the previous electrode's ``y`` (0
  at ``e' = 0``), ``right = 0``, and the next electrode's ``y`` will become
  ``right``. A tie keeps the earlier peak.
* At the end of the axis the peak is interpolated. If it lies at ``e'`` 0 or
  127, or ``D = left - 2*best + right`` is 0, the fraction ``d`` is 0.
  Otherwise ``d`` is the divider's ``trunc(128 * (left - right) / D)``, clamped
  to -128 to 127.
* The position is ``e' * 256 + d``, in 1/256 of an electrode pitch.

The data bit is 1 if the X peak's ``best`` is negative. The amplitude is the X
peak's ``best``. The X peak electrode is also kept for the tracker.

Reports
-------

Each pen's report is one 64-bit word:

======== ============= ===================================================
bits     field         meaning
======== ============= ===================================================
15:0     x_pos         X position, 1/256 electrode
31:16    y_pos         Y position, 1/256 electrode
45:32    offset        code offset after this frame's loop update
46       data          data bit
47       valid         the pen passed the matrix check
63:48    amplitude     decorrelated value at the X peak, signed
======== ============= ===================================================

An invalid pen's report is still written. Its decorrelated values are all 0,
so its positions, data bit and amplitude are 0.

T holds each pen's offset, its early and late sums and three copies of its
report:

========== ======= ============================
word       bits    content
========== ======= ============================
4p         13:0    offset
4p         33:14   early sum ``E_p``
4p         53:34   late sum ``L_p``
4p+1 to 3  63:0    report copies 1 to 3
========== ======= ============================

A frame is written to one copy and then published. That copy becomes the
newest, ``frame_seq`` counts up and the interrupt is raised. The copy for a
frame is chosen against the SPI lock (interface, Reports).

Processing schedule
-------------------

Processing follows the frame's last sample in these phases. Cycle counts are
upper bounds with no SPI traffic, and each phase starts when the one before it
ends, except that the X peaks are interpolated while the Y groups are
decorrelated.

================= ============================================== ==============
phase             work                                           cycles
================= ============================================== ==============
loop update       16 x (T read, divide, T write)                 720
matrix build      16 offset reads, 256 elements                  300
inversion         16 x (search 16, reciprocal 42 with the pivot  9,104
                  row read under it, 16 writes, 15 x 33)
final check       one read per unswept column and swept pen      300
decorrelation     2 G groups of (MAC_LANES + 4 + 256)            2 G (260 + L)
Y peaks           16 interpolations and report writes            704
publish                                                          10
================= ============================================== ==============

With ``G = ceil(128 / MAC_LANES)`` and ``L = MAC_LANES`` the latency is at most
``11,138 + 2 G (260 + L)`` cycles:

========= === ========= ===================
MAC_LANES G   latency   margin to 28,672
========= === ========= ===================
4         32  28,034    638
5         26  24,918    3,754
6         22  22,842    5,830
7         19  21,284    7,388
========= === ========= ===================

Decorrelation begins no earlier than 8,192 and no later than 10,424 cycles
after the frame's last sample, and lasts at least ``2 G x 256`` cycles. The
bench uses this to mark the peak-power window, in which the correlator runs at
full rate while the decorrelator runs. It measures ``report_latency_cycles``
for the lane count that is built.

Resets
------

================ ========================== =================================
reset            clears                     minimum length
================ ========================== =================================
rst_n (pad)      everything but the TAP     60 ns (two adc_clk cycles)
soft reset       the core datapath          8 core cycles (self-timed)
trst_n (pad)     the TAP and its registers  one tck period (100 ns)
spi_cs_n high    the SPI bit counter,       50 ns between transfers
                 command and shift register
================ ========================== =================================

rst_n asserts asynchronously everywhere and is released through a two-flop
synchronizer in core_clk and in adc_clk. The receivers therefore take no word at the
first two rising edges of adc_clk after rst_n rises, and take every word from
the third edge on. The 60 ns minimum is enough because
every flop that it clears has an asynchronous reset, and the FIFO pointers of
both sides are cleared together. After release, the core refuses SPI requests
until its own synchronizer has released. The SPI side is released by the fall
of spi_cs_n. A latch set by rst_n and cleared only while spi_cs_n is high keeps
a transfer that overlapped rst_n in reset until it ends. The SPI request,
address and write data registers are reset by rst_n only, so a rising spi_cs_n
never clears a request before the core has taken it.

The soft reset (``CTRL.soft_reset``) clears the correlator, tracker, matrix
unit, decorrelator, position unit, sequencer, divider, interrupt and
``frame_seq``. The configuration registers, the SPI side, the receivers, the
sticky STATUS bits 3:0 and the TAP and MBIST logic keep their state. After any reset of the core datapath, and
after MBIST, T is written with zeros in all 64 words before tracking or report
reads resume (64 cycles), which also sets every offset and peak to 0, and the correlator waits for the next frame marker.

Clocks and crossings
--------------------

======== ========= ========================================================
clock    period    use
======== ========= ========================================================
core_clk 7.5 ns    all processing, MBIST, register file
adc_clk  30 ns     lane receivers, FIFO write side, AFE control outputs
spi_sclk >= 50 ns  SPI shift registers, runs only during a transfer
tck      100 ns    TAP
======== ========= ========================================================

All four are asynchronous to each other. Every crossing uses the project's
synchronizer wrapper (two flops):

* lane words: an asynchronous FIFO per lane, depth 8, Gray pointers;
* SPI requests and responses: toggle handshakes with held address and data;
* ``spi_cs_n`` into core_clk, for the end of a transfer;
* the AFE control value: a held register with a toggle;
* MBIST start (tck to core_clk), its acknowledge and the ``done`` and
  ``running`` levels (core_clk to tck), and the status (held, qualified by
  ``done``);
* the two reset synchronizers.

Test modes
----------

In ``test_mode`` the reset synchronizers are bypassed, tdi and tms are held
ahead of the TAP, the tdo enable is off, and the SRAM output registers load 0.
``adc_b_data[5:0]`` carry ``scan_in[5:0]`` and ``afe_ctrl[5:0]`` carry
``scan_out[5:0]``. ``scan_en`` shifts the six chains and enables every clock
gate. Each clock comes from its own pad at 25 MHz.

The reset bypass is a kit mux cell in each reset synchronizer, instantiated in
the RTL. Synthesis would otherwise merge the bypass into the gates that follow
it, and in normal operation rst_n would then reach register resets around the
synchronizer.

Macro pins in test_mode
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the wrappers hold the seven enable pins of every SRAM macro low
while ``test_mode`` is high, in shift and in capture, whatever the chains or
the MBIST registers hold. Release 1.0.1 does not. There the functional port
registers and the MBIST control registers sit on the chains, and the macro
pins follow the shifted data, so the macros are written, read and switched
between their ports at random during scan test.

Each SRAM wrapper gates the pins beside its output register. Every pin is the
wrapper input ANDed with the inverted ``test_mode``, with no flop in between:

==================================== ================== ==================
macro pin                            release 1.0.1      release 1.1
==================================== ================== ==================
A_MEN, A_WEN, A_REN                  wrapper input      input AND NOT
                                                        test_mode
A_BIST_EN                            wrapper input      input AND NOT
                                                        test_mode
A_BIST_MEN, A_BIST_WEN, A_BIST_REN   wrapper input      input AND NOT
                                                        test_mode
A_ADDR, A_DIN, A_BIST_ADDR,          wrapper input      wrapper input
A_BIST_DIN
A_CLK, A_BIST_CLK                    core_clk           core_clk
output register                      loads 0 in         loads 0 in
                                     test_mode          test_mode
==================================== ================== ==================

The address and data pins are left ungated because the macro ignores them
while its enables are low. The wrapper's assertions on the idle cycles around
``BIST_EN`` judge the gated pins, which are the ones the macro sees.

``test_mode`` is a static test pin. It may change only while no macro is
active, that is with rst_n low, or with no MBIST run in progress
(MBIST_STATUS busy 0) and no functional traffic (``CTRL.enable`` 0,
``STATUS.busy`` 0, no SPI transfer).
In release 1.1 a change at any other time has these effects:

* A rise during a functional access drops the pins in the same cycle. The
  access is lost and the contents of that macro are undefined.
* A rise during an MBIST run drops ``BIST_EN`` together with ``BIST_MEN``, so
  the idle cycle that the datasheet asks for around a change of ``BIST_EN`` is
  not kept, and the wrapper assertions can report it. The run's result is invalid,
  and the run must be repeated with test_mode low.
* A fall while the port or MBIST registers hold pattern data releases that
  data onto the pins in the same cycle.

We therefore leave scan test in reset. With spi_cs_n high, rst_n and trst_n
go low while test_mode is still high. The bypassed synchronizers pass both
resets straight to the flops, so the port and MBIST registers are cleared
while the pins are still held. test_mode and scan_en then fall with the
resets low, and the resets rise after at least 60 ns with core_clk and adc_clk
running. The macro contents are undefined after scan test, so T is cleared
after rst_n as usual and MBIST writes every word before reading it.

Latch arrays in test_mode
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the per-pen words and the lane vectors are latch arrays
(Size, Area plan of release 2.0). Latches are not scan elements, so an array
is tested through the scan flops around it, and it stays opaque in
``test_mode``:

* Each word's clock gate has its test enable tied low, and its write enable
  is ANDed with NOT ``scan_en``. No word opens during shift, and the arrays
  keep their contents.
* Write enables, write addresses and read addresses are decoded from
  registers that sit on the chains, never from a pad or a macro output.
  After a load, a capture writes the word that the loaded registers select
  with data from them, and the read path takes a word that they select into
  scan flops. Where an array is read only through another array or a
  compare, that takes several captures, and the D4 test of each array
  states how many.
* A word's enable stuck at either value, a write decode or a read select
  stuck, or a latch that does not hold, therefore changes what the chains
  unload. A gate-level capture run with each such fault forced shows the
  mismatch (design review, D4).
* MBIST does not reach the latch arrays. Their contents after scan test are
  unknown, and every array is written before it is read after any reset.

The capture test (``make capture-faults``, tests/capture/) forces 446 stuck
faults, one pattern each, on the final netlist. Its patterns use these
captures:

================================ ======== ==========================================
array                            captures read into scan flops
================================ ======== ==========================================
MAC lane vectors                 2        ``in_x_q``
position unit, previous words    3        ``s1_prev_q``, after ``init`` ends the bypass
position unit, best/left/peak    3        the Y launch (``div_num``, ``div_den``)
position unit, right words       3        the Y launch
matrix unit, pivot row           3        ``mul_a_q``
matrix unit, row map             4        ``coef_xsel1_q``, ``coef_xsel2_q``
tracker ``next_peak``            2        ``peak`` at a frame start
tracker ``k``                    3        ``cur_k``, ``rmw_k``
tracker ``latch``                3        ``snap``, then ``rmw_x``
tracker ``snap``                 2 to 3   ``rmw_x``
================================ ======== ==========================================

Reads that reach only a macro's address or data pins (the row map for M's
coefficient address, the position words for T's write data) are not seen in
test_mode, where the macros stay idle, and have no fault in the list.

Memory BIST
-----------

The TAP starts a run. A start during the clearing of T waits for its end, up
to 64 cycles, and the run length in MBIST_STATUS counts the wait. The
controller asks the correlator to stop after the write-back that ends a
four-cycle group and blocks the processing ports. Then
``MEN`` and ``BIST_MEN`` stay 0 for a cycle, ``BIST_EN`` rises, and after
another idle cycle all 12 macros run March C- in parallel:

    {up/down}(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {up/down}(r0)

under four data backgrounds, for bit ``b`` of word ``a``: solid (0),
checkerboard (``a[0] XOR b[0]``), row stripes (``a[0]``) and column stripes
(``b[0]``). w1 writes the complement. That is 10 N operations a background,
10,240 cycles for the 256-word macros. Reads are compared from the output
register two cycles later. Each collar keeps a fail flag and the first failing
address. Leaving MBIST uses the same idle cycles around the fall of
``BIST_EN``. Both the frame in progress and the frame in processing are then
invalid, T is cleared and the correlator waits for a frame marker. The words
that arrive during a run are discarded and set no overflow.

The controller walks one 256-address sequence for every macro. Elements
``{up/down}`` run upwards, from address 0 to 255, and the two ``down``
elements from 255 to 0. T (64 words) takes part only at addresses 0 to 63,
which keeps the March order on it.

Runs with test_mode high
~~~~~~~~~~~~~~~~~~~~~~~~

The TAP is held in Test-Logic-Reset while test_mode is high, so a run is
normally started with test_mode low. A run can still begin with test_mode
high. If test_mode rises while the TAP is in Shift-DR with ``MBIST_START``,
the held tms and tdi shift a 1 into the register and take the TAP through
Exit1-DR to Update-DR, so the start is issued at the third rising edge of tck
after the rise. Pattern data in capture can also leave the controller in a
run, with an outcome that depends on the pattern.

In release 1.1 the controller then runs its full sequence (halt, entry, the
10,240 operations, exit) with every macro held idle. The macros keep their
contents, and every read returns 0 from the output register. The result
follows from the order of the compares:

* Under the solid background, up(w0) only writes, and every read of
  up(r0,w1) expects all zeros, so it matches.
* The first read that expects a 1 is the r1 of up(r1,w0) at address 0 under
  the solid background, the 769th operation of the run. It expects all ones
  and fails on every macro, T included.

So all 12 macros fail and every first failing address is 0. MBIST_STATUS
reads done 1, busy 0, fail bits 13:2 all 1 (bits 13:0 are 0x3FFD), bits
109:14 all 0, and the run length of a run with test_mode low under the same
traffic. A passing macro also reports address 0, so only the fail bits tell
the two apart.

Release 1.0.1 gives the same status, because its output registers also load
0 in test_mode. The difference is at the macro pins, where release 1.0.1
writes and reads every macro during such a run and release 1.1 makes no
access.

The host cannot see done while test_mode is high. With the correlator idle
the run takes 10,248 cycles, and T's clearing takes 64 more, so test_mode
falls no earlier than 10,400 core cycles after the start. The result is then
read through the TAP, without rst_n, which would clear it. T is not cleared after such a run, because its clearing
writes are held off too. rst_n, or a run with test_mode low, clears T before
tracking or report reads resume. A new run with test_mode low passes all 12
macros, since March C- writes every word before it reads one.

Size
----

The first estimate was about 33,000 placed cells, about 34,000 at six lanes
before the clock tree, repair and scan, with each lane about 2,100 cells.
``MAC_LANES`` was set at the first synthesis to bring the count nearest that
estimate within 4 to 7. Four lanes, the smallest accepted, give 48,261
synthesized cells, and no accepted lane count comes near the estimate, since
the fixed units alone exceed it (runs/, Sizing). The planned size is
therefore the measured one: about 48,300 synthesized cells at four lanes.
The estimate is kept beside it in the README.

Area plan of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the function, pads, memories, clocks, modes, test and
``MAC_LANES`` of release 1.1 and aims at a smaller die. Its die follows from
56% utilization like release 1.1's, and the macro columns set a floor: two
columns of 784.48 um with the 100 um channel and a 10 um halo at each side
edge need a core of 1,689 um, which gives a die of about 2,400 um. At 56% a
core of 1,700 um holds 1.618 mm2, so a die of 2,400 um needs the standard
cells at 0.586 mm2 or less at synthesis, 160,000 um2 less than the folded
release 1.1 RTL.

The plan starts from a synthesis of the folded RTL with every module kept
(``make area-units``, runs/area_plan_2_0.rst). It gives 747,584 um2 of
standard cells, within 0.33% of the flat netlist's 745,144 um2. Registers
take 369,876 um2 (7,549 of them). The kit has no flip-flop with an enable,
so 5,603 registers that hold their value have hold logic in front of them,
90,663 um2 in all (about 16.2 um2 a register, mostly ``a22oi_1`` with an
inverter, or ``nand2_1`` with ``o21ai_1``). The per-pen words and the lane
vectors hold 3,312 bits in flip-flops:

================ ================================= ======= ============== ==========
unit             arrays (words x bits)             bits    register area  hold area
================ ================================= ======= ============== ==========
MAC lanes (x4)   ``x_q`` 16 x 16 each              1,024   50,164         16,761
position unit    ``best_q``, ``left_q``,           1,136   55,651         18,605
                 ``right_q``, ``prev_q`` 16 x 16,
                 ``peak_q`` 16 x 7
offset tracker   ``k`` 16 x 6, ``latch`` and       704     34,488         11,377
                 ``snap`` 16 x 12, ``peak`` and
                 ``next_peak`` 16 x 7
matrix unit      ``prow_q`` 16 x 24,               448     21,947         7,333
                 ``rowmap_q`` 16 x 4
================ ================================= ======= ============== ==========

Synthesized variants of a 16-word array give the unit costs, with write
decode and read multiplexer: flip-flops with hold logic take 79 um2 a bit,
flip-flops behind one clock gate a word 59 to 61 um2, and ``dlhrq_1``
latches behind one clock gate a word 38 to 40 um2 (``dfrbpq_1`` is 49.0
um2, ``dlhrq_1`` 27.2 um2 and ``slgcp_1`` 30.8 um2). A clock gate costs
about as much as two hold cells, so it pays from two registers an enable.

Synthesis already maps for area wherever a path has slack: the flat netlist
meets its clock with 0.17 ns to spare, so the flow's setting leaves no
saving there.

The changes considered, with the saving estimated at synthesis from the
figures above. A latch array saves the flip-flops' and hold logic's area
less 27.2 um2 a latch and about 36 um2 for each word's clock gate with its
share of the inverted clock:

.. list-table::
   :header-rows: 1
   :widths: 5 31 11 13 40

   * - id
     - change
     - saving (um2)
     - cycles
     - test method
   * - A1
     - Each MAC lane's vector ``x_q`` as a latch array behind one clock gate,
       written whole as now
     - 38,800
     - none
     - locked bench, equivalence, the array's gate-level capture test (D4)
   * - A2
     - The position unit's five per-pen arrays as latch arrays, one clock
       gate a word. ``best_q`` and ``prev_q`` are read one stage earlier
       into registers, with a bypass when the pen repeats, because the
       released RTL reads them in the cycle that writes them (design
       review, D7 and D8)
     - 30,500
     - none
     - the same, with the bench's peak and interpolation runs
   * - A3
     - The tracker's ``k``, ``latch``, ``snap`` and ``next_peak`` arrays as
       latches, one clock gate a word (one for ``snap``, which loads
       whole); ``peak`` and the 16 comparators stay in flip-flops. ``k`` and
       ``next_peak`` take ``dlhrq_1``'s reset and a write of zeros on
       ``init``, since the released RTL reads them before any write after a
       reset (D6)
     - 18,100
     - none
     - the same, with the D1 deadline assertion and the D3 cases
   * - A4
     - The matrix unit's pivot row and row map as latch arrays
     - 15,900
     - none
     - the same, with the singular-matrix runs
   * - A5
     - A clock gate for every other core_clk register group of eight or
       more that loads together, array bits excluded (about 1,270
       registers), in place of their hold logic; the list by name and
       domain is written with the change (D13)
     - 19,000
     - none
     - locked bench, equivalence, mutants on the enables, scan shift
   * - A6
     - The ADC FIFOs' storage (232 bits) as latches
     - 9,000
     - none
     - not chosen: the storage crosses from adc_clk to core_clk, and
       latches there add a crossing case for little area
   * - A7
     - Scaling each correlation once per multiply in the lane instead of 16
       shifters at load, with 20-bit vectors
     - about 12,000
     - 64 (one stage a group)
     - not chosen: it lengthens the lane's multiply path, which already
       fills most of a cycle, and adds 320 latch bits
   * - A8
     - The register file's code table (96 bits) as latches
     - 3,400
     - none
     - not chosen: its words have reset values, which latches lack

A1 to A5 are chosen and add up to about 122,000 um2 after the review's
corrections, short of the 160,000 um2 that a 2,400 um die needs. The area
target of release 2.0 is therefore the die that the plan gives: standard
cells of about 0.623 mm2 at synthesis (745,144 um2 of the flat netlist less
122,000), 1.655 mm2 with the macros, a core of about 1,719 um at 56% and a
die of about 2,420 um (5.86 mm2, 4.9% less than release 1.1). The floor of 2,400 um
stays listed with the plan's best figure. The first floorplan trial on the
present netlist (runs/floorplan_2_0.rst) failed global routing on cores of
1,700 and 1,740 um, because the nets that cross the back-to-back macro rows
outgrew the 130 um beside the columns (design review, D12). With every cell
given a band from the data flow, fenced bands sized by cell area and T
against the back edge of its row, the same netlist passed global routing on
1,719 and 1,700 um. Every chosen change keeps the
cycle counts of the processing schedule, so the loop update still ends
before the chip-1 snapshot (D1), decorrelation still starts 8,192 to 10,424
cycles after the last sample (D5), and four lanes remain the smallest die
within the 28,672-cycle latency limit.

A latch array keeps the cycle behaviour of the flip-flops that it replaces
where the unit reads no word in the cycle that writes it.
A word's clock gate runs on the inverted core clock, so the word is open in
the second half of the cycle in which its write enable is high and closes on
the rising edge, holding the data of that cycle as a flip-flop would. A read
in a later cycle sees the new word, as before. A read of the same word in
the cycle of its write sees the new data flowing through, where a flip-flop
gives the old one, so each unit shows that no such read is used. Every
array takes the latch's reset, because ``dlhrq_1`` is the kit's smallest
latch, and an array whose words are read before any write after a reset also
takes a write of zeros on the unit's ``init``. A word's enable comes
from registers, and must be valid by the falling edge, and a read out of a
latch has the half of the cycle after it opens, so each array's gate and
read paths are timed as such at the slow corner before the array is
adopted. The arrays in test mode are described under Test
modes.


Results
^^^^^^^

The frozen RTL synthesizes to 603,234 um2 of standard cells, 141,910 um2
(19.0%) less than release 1.1 and 20,000 um2 below the plan's 0.623 mm2
(runs/area_plan_2_0.rst). Each change saved at least its estimate:

========= ============ ===================
change    plan (um2)   synthesis (um2)
========= ============ ===================
A1        38,900       44,049
A2        30,500       33,966
A3        18,100       18,461
A4        15,900       20,608
A5        19,000       22,150
========= ============ ===================

With the macros that is 1.635 mm2, a core of 1,709 um at 56% and a die of
2,409 um, 9 um over the floor. At the floor's core of 1,700 um the same area
gives 56.6%. Every chosen change kept the processing schedule, so four MAC
lanes remain the smallest die within the latency limit, and the bench
measures a report latency of 27,338 cycles against the limit of 28,672.

RTL freeze
----------

The RTL is frozen at commit 33e2f94, with ``MAC_LANES`` at 4. It synthesizes
to 48,261 cells (7,549 registers) and 1.778 mm2 of cells and macros, pads and
bond pads aside. The outline follows from it (Floorplan, Sizes): a core of
1,781.76 x 1,780.38 um and a die of 2,482 um on a side. A later change to the
RTL needs a reason from a report, a review finding or a failing test, and is
recorded in runs/ with that reason.

The release 2.0 RTL is frozen at commit 5227254, with ``MAC_LANES`` at 4. It
synthesizes to 38,239 cells and 1.635 mm2 of cells and macros, which gives a
core of 1,708.32 x 1,704.78 um and a die of 2,409 um. One change followed
the freeze for a report: the latch words became ``always_latch`` code in
place of instantiated kit latches, because the bench runs took 509 s of
simulation against the 40 s that sign-off asks for, and 34 s after it
(runs/closure_2_0.rst). Synthesis maps both forms to the same latch.

Floorplan
---------

The die is square and core-limited. The core holds six rows of two macros
with a vertical channel of 100 um between the columns, and three logic bands
between the rows.

.. list-table::
   :header-rows: 1

   * - from the top
     - left column
     - right column
     - pins face
   * - row 1 (core edge)
     - A0
     - A1
     - down, band alpha
   * - band alpha
     - correlator slices 0 and 1, lane B receiver
     -
     -
   * - row 2
     - B0
     - B1
     - up, band alpha
   * - row 3
     - A2
     - M
     - down, band beta
   * - band beta
     - slice 2, decorrelator lanes around M's pins, matrix unit, tracker, position unit, sequencer, lane A receiver (West), SPI, TAP and MBIST (East)
     -
     -
   * - row 4
     - B2
     - T
     - up, band beta
   * - row 5
     - A3
     - A4
     - down, band gamma
   * - band gamma
     - slices 3 and 4, AFE output registers
     -
     -
   * - row 6 (core edge)
     - B3
     - B4
     - up, band gamma

Rows 2 and 3, and rows 4 and 5, stand back to back, one cell row (3.78 um)
apart, because the macros' wells reach their edges and NW.b1 asks for 1.8 um
between the wells of two macros. A slice ``k`` serves both
``A_k`` and ``B_k``, which face each other across one band. Pen 6 and pen 9
carries cross from one band to the next through the central channel, as do
the North and South pad signals, the core_clk trunk and the vector gather to
the decorrelator. The macros block Metal1 to Metal4, so nothing crosses a
macro row except in the channel or above it on Metal5.

Sizes
~~~~~

* Macros: ten 256x64 (784.48 x 118.78 um), M (416.64 x 118.78 um) and T
  (784.48 x 64.36 um), 1.032 mm2 together.
* Macro rows: 5 x 118.78 + 118.78 = 712.7 um of height. Width: 2 x 784.48 +
  100 = 1,669 um.
* Bands: every cell takes a band from the data flow (the registers and SRAMs
  of a unit are the seeds, and the rest follow their nets), each band is
  fenced, and the height left by the macro rows is shared in proportion to
  the bands' cell area, at least 110 um each. Beta carries about four fifths
  of the cells.
* The core side follows from 56% utilization of the core by macros and cells.
  It is fixed at RTL freeze from the synthesized cell area (runs/, Sizing).
  The frozen release 2.0 RTL synthesizes to 1.635 mm2 of cells and macros,
  pads and bond pads aside, so the core is 1,709 um on a side (1,708.32 x
  1,704.78 um on the site and row grid). Release 1.1 had 1.778 mm2 and a core
  of 1,781.76 x 1,780.38 um.
* Each side of the die adds the core ring (30 um), the I/O cell (180 um) and
  140 um outside it for a 70 x 70 um bond pad of our own and the seal ring,
  so the die is the core plus 700 um, 2,409 um on a side (release 1.1: 2,482
  um).
* Sixteen pads of 80 um on a 1.73 mm side leave room for fillers, so the pad
  ring does not set the die.

Clock structure
~~~~~~~~~~~~~~~

core_clk enters on the South side and runs up the central channel to a root
at the core centre. The SRAM clock pins hang on a shorter branch that arrives
about 0.6 ns before the register leaves, because the SRAM inputs need up to
1.05 ns of hold at the slow corner and the read data needs all the time it can
get. Leaf clusters stay at 8 or fewer. adc_clk feeds the lane A receiver
(West), the lane B receiver (North) and the AFE outputs (South), with
insertion under 1.5 ns at the slow corner so that the 2 ns input hold needs
no delay cells. spi_sclk and tck have small trees at the East side.

The latch arrays' word gates run on one inverted copy of core_clk. Behind the
inverter and the gating cell their latches came about 0.8 ns after the
registers, and a read out of a latch has only the half cycle after the word
opens, so the position unit's reads into its curvature and peak compare
missed by 0.66 ns. The inverter is therefore moved up the tree to the tap
where the latches meet the registers' mean arrival, which is the core_clk
pad net. The data into the latches had 0.5 ns or more to spare before.

From release 2.1 the routed repair also moves the clock of a bank SRAM whose
writes are short. The SRAM branch taps the trunk where it first branches,
which already leads the registers by about 1.2 ns, twice the plan. The reads
keep 1.7 ns or more of that, while the correlator's writes into A1 and B1
met by 0.14 ns in the flow and missed by 0.01 ns at sign-off. A macro whose
writes have less than 0.3 ns in the routed repair, and whose reads keep
1.0 ns, takes a delay cell in front of its own branch buffer, and the hold
repair that follows sees the later clock (runs/closure_2_1.rst).

After the last setup and hold repair on the routed wires, a flip-flop with
less than 0.25 ns of setup, whose own paths keep 0.8 ns, also takes its clock
through a delay cell, and hold is repaired again. This serves paths that
share a net with a scan-capture hold path and so keep its delay cells, such
as the lane FIFO read into the frame's last-word flag (runs/closure_2_2.rst).

Spare cells
~~~~~~~~~~~

From release 2.1 the base layout carries spare cells, so that a later fix can
be made in metal only. They stand in islands that are placed after global
placement and before legalization, and stay fixed from then on.

* What a fix needs. The fixes met so far (a gate on an enable, a flag that
  holds a condition for a frame) take a few two-input gates, an inverter or
  two, a select or an AND-OR term, and up to two flip-flops. Release 2.1.1's
  rule takes two flip-flops and ten gates.
* Reach. A spare within about 150 um of the logic that it changes keeps each
  new net under about 300 um of wire. An island stands at the middle of each
  cell of a grid of about 212 um over a band's main box, so no point of a band
  is further from one than half a cell's diagonal: 143 um in beta (cells of
  213.5 x 190.9 um) and 120 um in alpha and gamma (one row of cells, 110 um
  high).
* Mix. Each island holds two sg13g2_dfrbp_1, two nand2, two nor2, an and2,
  an or2, two inverters, a mux2, an a21oi, an o21ai and a buf_2, with four
  tie-low cells, 18 cells and 237.7 um2 in two rows.
* Count. Alpha and gamma get 8 islands each and beta 32: 48 islands, 864
  cells and 11,409 um2, which is 1.5% of the 0.77 mm2 of placed standard
  cells and raises the placed utilization by about 0.4 points.
* Connections. Gate inputs are tied through the island's tie cells, at most
  eight pins a tie cell (the Liberty fanout limit), and the outputs are left
  open. Gates and tie cells are dont_touch. The flip-flops have their data
  and reset on a tie cell and their clock on core_clk before the tree is
  built, so they are sinks of the tree and an ECO needs no new clock net.
  They are not scan flops and join no chain, and they are not dont_touch,
  since the tree builder must drive them.
* List. scripts/spare_list.tcl writes every spare's band, island, name, type
  and place from the placed database to flow/spares.csv, which is committed.
  Sign-off compares it with the one that the layout gives, and the
  placed-design check counts the islands in each band and fails on a band
  without one. Passes that walk cells by master leave the spares out by this
  list (the clock-tree stage's pass over inverters reads each inverter's
  output net, and a spare has none).
