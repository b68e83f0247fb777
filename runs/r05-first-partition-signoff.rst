r05: first whole sign-off of the partition
==========================================

The first whole run of ``signoff/cns_part.toml`` took 26 minutes and ended in SIGNOFF FAIL with 17 checks passing. DRC, LVS, placement, routing, antenna, grid, slack in every mode and corner, clocks, electrical limits, constraints and exceptions passed.

::

    PASS  lvs          10 of 10 items passed, 831 s
    PASS  slack        63 of 63 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1574 s
    ERROR rtl          0 of 1 items passed, 11 s
            error run: yosys exited with 1: ... final.v:58451: ERROR: Cannot add cell `\macro_clock_1'
            because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 1128 s
            fail slow_1p08V_125C: 5 of 17918 loaded nets have no or partial parasitics
            (unrouted or open?): macro_clock_1, macro_clock_2, macro_clock_3, macro_clock_4, macro_clock_trunk
    FAIL  bench        10 of 11 items passed, 1237 s
            fail run/test=bist: %Error: sram_sp_256x32.sv:53: Assertion failed in cns_tb.dut.u_obuf0

Two causes explained every failure. The clock script that builds the macros' planned clock lead gave each new buffer the same name as its net, so the netlist could not be read back, and every check that reads it (rtl, structure, equiv, crossings, power, ir, gatesim) stopped, as did the parasitics of those five nets. The buffers were renamed (``macro_clock_buffer_N``). The bench's BIST run asserts ``rst_n`` in the middle of a BIST run, which drops BIST_EN and every macro enable in the same instant, and the wrappers' idle-cycle assertion fired. No sequence can keep the idle cycles across an asynchronous reset, so the assertion now rests while the reset is low, and the interface states the outcome. Coverage and mutants stopped on the same failing run.
