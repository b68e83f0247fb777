r06: whole sign-off of the partition after the reset fix
========================================================

Run r05 left gate-level simulation failing from random starts. The core reset synchronizer can start low, so no reset edge comes, and register banks behind closed clock gates kept their random values (the channel masks at the top, the partitions' working registers and median history, the TAP's fail capture). The gates of those banks now open while their reset is low (commit cb3ec13), and every bench run passes from three random starts.

The whole run of ``signoff/cns_part.toml`` at commit cb3ec13, with the flow rebuilt from it, took 19 minutes and ended in SIGNOFF FAIL with 27 checks passing and only the mutant check failing. The run was recorded into ``runs/signoff.csv``.

::

    PASS  lvs          10 of 10 items passed, 528 s
    PASS  slack        63 of 63 items passed, 728 s
    PASS  coverage     3 of 3 items passed, 855 s
    PASS  gatesim      18 of 18 items passed, 902 s
    PASS  drc          3 of 3 items passed, 1115 s
    FAIL  mutants      1 of 2 items passed, 1123 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1125 s
    SIGNOFF FAIL cns_part (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup slack, slow corner (ns)
     - +0.943
     - +0.803
   * - Hold slack, fast corner (ns)
     - +0.078
     - +0.062
   * - Clock skew, latency (ns)
     - 
     - 0.132, 2.074
   * - Power at the workload (mW)
     - 40.32
     - 40.43
   * - Static IR drop, VSS (% of supply, limit 0.3)
     - 
     - 0.034
   * - Coverage, lines and branches (%)
     - 
     - 99.6, 98.0
   * - Mutants caught (bar 26 of 30)
     - 23
     - 23

The IR figure is the partition's own grid with ideal supplies on its TopMetal1 pins, so it is the partition's share alone. The control draw of the mutant check passes. Of the seven survivors in the main draw, four are inside the BIST expansion (the fail-bit clear, the BIST write enable, the port select and the write blocking at BIST entry), which no run can show without a faulty memory, and three are in the paths of memory writes to unused and active words, for which better tests are being written.

The electromigration check (``make em-check``) read this run's current files: 247,016 supply segments and vias, the worst a VSS Metal1 segment at 0.427 of the bound (70% of the DC limit derated to 125 C, with the currents scaled by 1.25).
