Netlist simulations
===================

Both gate-level testbenches were run on the L14 final netlist
(``build/pectolite_l14/final.v``, SHA-256 starting ``70ce34eb1f8f60cc``) with
the chain table of the same layout (``scan_chains.txt``, ``3bf706312dcab161``).
The simulator reads the netlist with the kit's cell models and the project's
pad and SRAM models, with no timing, so these runs check the stitched and
repaired connections and the test logic, not delays. Each run, compile
included, took about 2 s on 3 threads.

::

    make scan-shift scan-shift-bad mbist-netlist mbist-netlist-bad CHECK_THREADS=3 \
        PECTOLITE_BUILD=build/padsim FINAL_NETLIST=build/pectolite_l14/final.v \
        SCAN_CHAINS=build/pectolite_l14/scan_chains.txt

Scan shift
----------

The testbench drives every clock pad with the same 25 MHz pulse and holds
test_mode and scan_en high. Data goes in on adc_b_data[5:0] and is strobed on
afe_ctrl[5:0] before each rising edge. The shift has three phases of 1,322
cycles (the longest chain and 64 cycles), an LFSR sequence, then 0011, then the
LFSR again, so 3,966 cycles in all. A chain passes when its output equals its
input delayed by exactly its length in the chain table, and when every flop
then holds the bit of its place in the table.

===== ============= =========== ===== ======= ========= ============= ======
chain scan in       scan out    flops lockups shift     bits compared result
===== ============= =========== ===== ======= ========= ============= ======
0     adc_b_data[0] afe_ctrl[0] 1,258 3       1,258     2,708         pass
1     adc_b_data[1] afe_ctrl[1] 1,258 1       1,258     2,708         pass
2     adc_b_data[2] afe_ctrl[2] 1,258 1       1,258     2,708         pass
3     adc_b_data[3] afe_ctrl[3] 1,258 1       1,258     2,708         pass
4     adc_b_data[4] afe_ctrl[4] 1,258 1       1,258     2,708         pass
5     adc_b_data[5] afe_ctrl[5] 1,258 1       1,258     2,708         pass
===== ============= =========== ===== ======= ========= ============= ======

Chain 0 holds 147 tck, 71 spi_sclk, 331 adc_clk and 709 core_clk flops, and
chains 1 to 5 one adc_clk flop and 1,257 core_clk flops each. tdo stayed
undriven in test_mode.

::

    PASS chain 0: 1258 flops and 3 lockups shift in 1258 cycles, 2708 bits unchanged
    PASS scan_shift: 6 chains, 3966 cycles

The bad input ties the scan data pin of the middle flop of chain 3
(``u_core.u_regs.gain[0]``, element 629) low in a copy of the netlist. The run
failed as it must, with exit 1:

::

    FAIL chain 3: no shift length from 1 to 1322 cycles carries the data; at 1258 cycles, 1362 of 2708 bits are wrong, the first at scan_out cycle 1261
    FAIL chain 3: 305 of 1258 flops do not hold the bit of their place in the chain file

MBIST through the TAP
---------------------

The testbench runs the core at 133.33 MHz and tck at 10 MHz, reads IDCODE,
starts a run with MBIST_START and polls the done bit of MBIST_STATUS in
six-cycle scans until it is set. It then reads the whole 126-bit status twice
and checks that it did not change. The start-to-done count is taken at the
poll that sees done, so it can be up to one poll (80 core cycles) late. It
stays well inside the specification's limit of 25,000 cycles.

=================================== =======================
figure                              L14 final netlist
=================================== =======================
IDCODE                              0x1D160C01
core cycles from start to done      10,333
run length in MBIST_STATUS          10,248 core cycles
polls until done                    128
macros passing                      12 of 12, each at address 0
=================================== =======================

The twelve macros are of three types: A0 to A4 and B0 to B4 are
RM_IHPSG13_1P_256x64_c2_bm_bist, M is RM_IHPSG13_1P_256x32_c2_bm_bist and T is
RM_IHPSG13_1P_64x64_c2_bm_bist.

Stuck bits
----------

One cell of one macro of each type was made stuck in the SRAM model by
plusargs (``+stuck_macro``, ``+stuck_addr``, ``+stuck_bit``, ``+stuck_value``).
The testbench reads the same plusargs and passes only if MBIST_STATUS, read
through the TAP, shows a fail for exactly that macro, with the stuck address
as its first failing address, and every other macro passing at address 0. A
missed or misplaced fault ends in FAIL and exit 1. The three cases are in
``tests/cases/mbist_netlist_stuck``, ``mbist_netlist_stuck_m`` and
``mbist_netlist_stuck_t``, and ``make mbist-netlist-bad`` runs all three.

=============== ====== ======= === ======== ============= ============= =======
macro           type   address bit stuck at reported fail first failing others
=============== ====== ======= === ======== ============= ============= =======
B3 (u_sram_b3)  256x64 77      13  1        B3 only       77            11 pass
M (u_sram_m)    256x32 200     31  0        M only        200           11 pass
T (u_sram_t)    64x64  63      40  0        T only        63            11 pass
=============== ====== ======= === ======== ============= ============= =======

Each run took the same 10,333 cycles to done and reported a run length of
10,248, as without the fault.

::

    NOTE stuck-at-0 bit 31 at address 200 in mbist_tap_tb.dut.u_core.u_sram_m.u_macro.u_array
    MBIST_STATUS 0a020032000000000000000000001001 after 128 polls
    PASS macro M (u_sram_m) fails MBIST, first failing address 200, as injected
    PASS mbist_tap: the stuck bit in u_sram_m is reported at address 200, 11 macros pass

Not covered
-----------

* Neither run has delays, so hold and setup on the netlist stay with the
  timing sign-off.
* The SRAMs are the project's models. The fault sits in the model's array, so
  the runs cover the MBIST compare and capture logic and the TAP read-out, not
  the macros' own behaviour.
* Only single stuck-at cells were tried, one macro at a time. Coupling faults
  and faults in two macros in one run were not tried.

Released layout L16
-------------------

The clean-checkout ``make signoff`` of commit 8a4e3f0 ran both simulations
and the three stuck-cell cases again, on L16's final netlist: the scan shift
passed through all six chains of 1,258 flops in 3,966 cycles, MBIST through
the TAP passed all 12 macros with 10,333 core cycles to done (run length
10,248), and each stuck-cell case reported its own macro and address as
injected (runs/, Closure).
