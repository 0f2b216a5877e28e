Survivor 109 of the register file
=================================

Sign-off's mutant check on the RTL of 0ea3c0e catches 26 of 30 mutants
over all modules and 17 of 20 in control logic, the bars being 26 and 14.
Besides the six survivors of release 2.1 (run record Surviving mutants) it
names one in the register file:

    survivor 109 (control): rtl/reg_file.sv:273: u_core.u_regs.register_write stuck at 1 as the condition of 'case (cmd_addr)', in the logic of u_core.u_regs.xshift

Cause
-----

The mutant loads CTRL.xshift from bits 4:2 of the request data in every
cycle in which the last request went to CTRL and the settings are open
(``CTRL.enable`` and ``STATUS.busy`` both 0). The register file keeps the
address and data of its last request until the next one, and a read leaves
the data of the last write in place. Two host sequences therefore change
xshift at the pins:

* a read of CTRL after a write of other data while the settings are open,
  which loads xshift from that data. The read itself returns the old value,
  and the next read of CTRL shows the change.
* a CTRL write that clears enable with other fields, which the interface
  ignores (Interface, Register map). Under the mutant the settings open a
  cycle later with the write still held, and its xshift field is taken.

No run of the locked bench fails on either, so the mutant survives there.

The test
--------

``tb/register_read_tb.sv`` (run reads) drives the chip through the locked
ADC and SPI drivers, with no ADC stream, so busy stays 0. It keeps the
register map as the interface gives it and, after each step below, reads
CTRL twice on its own, PIVOT_FLOOR and AFE in one transfer, CODE0 to CODE15
in another, and compares every word and the afe_ctrl pins with it.

=========================================== =================
step                                        CTRL expected
=========================================== =================
reset                                       0x0149
CTRL 0x0148, STATUS read until busy is 0    0x0148
CODE0 0x003C                                0x0148
PIVOT_FLOOR 0x2A54                          0x0148
AFE 0x0067                                  0x0148
CODE15 0x0031                               0x0148
CTRL 0x0074 (xshift 5, gain 3, track 0)     0x0074
CTRL 0x0075                                 0x0075
CTRL 0x0148, STATUS read until busy is 0    0x0074
CODE3 0x0009                                0x0074
=========================================== =================

Bits 4:2 of every written word differ from the xshift held at the time.
``make register-read`` runs it on the RTL, and ``make register-read-bad`` on
a copy with ``tests/mutants/reg_file_register_write_high.patch``, which
moves xshift into a block of its own whose write condition is 1. The bad run
must end in BENCH FAIL after the line of
``tests/cases/reg_file_register_write_high/expected.txt``. own-checks and
own-checks-bad run them.

Results
-------

Both runs took about 2 s on one simulator thread. Seeds 2 and 3 on the RTL
also passed.

============== ========================================================
RTL            result
============== ========================================================
0ea3c0e        ``BENCH PASS``
survivor 109   ``BENCH FAIL 47807.2 ns: CODE0 written: CTRL read 2 gives
               015c, expected 0148``, then ``BENCH FAIL 11 errors``
============== ========================================================

The mutant's first read of CTRL after the CODE0 write returns 0x0148, and
the second 0x015C (xshift 7). Each later write moves xshift again, and the
CTRL write that clears enable with 0x0148 leaves 0x0068 instead of 0x0074:

    BENCH FAIL 171707.2 ns: enable cleared with other fields: CTRL read 1 gives 0068, expected 0074

Before and after
----------------

Sign-off runs only the locked bench, so the new bench does not enter its
count, and the check still names survivor 109. The mutant is caught by the
own checks instead.

============================== ==================== ====================
figure                         before               after
============================== ==================== ====================
sign-off, caught of 30, all    26                   26
sign-off, caught of 20,        17                   17
control
survivors caught by an own     none                 109
bench run
============================== ==================== ====================

Not run
-------

* The bench was not run on the final netlist, and has no netlist target.
* The sign-off check was run once, on the tree with the bench and its
  targets (``--only mutants`` on 4 cores, 639 s). No run was made before
  them, since sign-off does not read the new files.
