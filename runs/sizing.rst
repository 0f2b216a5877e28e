Sizing
======

The first synthesis of the full RTL at the slow corner, with every register
kept by name, set ``MAC_LANES``. It ran on commit 33a5899's RTL with
``MAC_LANES`` at 6, once flat and once with the hierarchy kept to count the
units.

================ ======= ============= ==============
unit             cells   area (um2)    estimate
================ ======= ============= ==============
matrix unit      10,433  146,694       5,000
position unit    7,819   130,243       1,500
offset tracker   5,551   97,941        2,500
one MAC lane     2,730   41,350        2,100
decorrelator     2,331   25,335        (in lanes)
correlator       3,493   38,568        4,800
divider          899     13,560        600
register file    981     16,551        1,500 with SPI
TAP              684     11,687        2,800 with MBIST
MBIST            2,126   27,576
FIFOs, rest      2,200
whole chip       54,019  830,732       34,000
================ ======= ============= ==============

(Areas are of standard cells. Macros add 1,031,783 um2 and pads 921,600 um2.)

The flat count at six lanes was 54,019 cells with 8,348 registers. Each lane
is about 2,730 cells, so four lanes give about 48,500 and seven about 56,800.
No accepted lane count comes near the 33,000 estimate, and four lanes comes
nearest, so ``MAC_LANES`` is 4. The latency bound at four lanes is 28,034
cycles against the limit of 28,672.

The count is over the estimate because of storage that the specification
keeps in flip-flops:

* the position unit's search state for 16 pens (1,473 registers),
* the tracker's sample latch, snapshot, peak and delay registers for 16
  pens (1,179 registers),
* the matrix unit's pivot row, row map and multiplier pipeline (1,201
  registers),
* each lane's 16 x 16-bit vector (390 registers a lane).

Every flop of the kit has a reset pin, and the scan flop is larger again, so
each of these costs about 50 to 64 um2. We list the size as a miss against
the estimate, not as a limit: the locked ceiling is 66,000 cells. The core
outline follows from this area at 56% utilization (specification, Floorplan).
