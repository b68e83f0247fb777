r15: whole sign-off of the top
===============================

The top's first whole run (r14, commit 8b510c5) used the partition's passing run r13 for the levels check and the layout of commit cb3ec13. It took 56 minutes, of which DRC, the last check to end, took 55, and it failed only the crossing check, because the top's configuration listed no crossing:

::

    FAIL  crossings    2 of 4 items passed, 180 s
            fail unlisted/func: 9741 crossings with no [[crossing]] entry: adc0_rst_n (asynchronous) to
            u_frame_path.g_port[0].u_fifo.u_port_reset_sync.stage1 (clk), ...
    SIGNOFF FAIL cns_top (not signed off): 29 passed; failed: crossings

The crossings are the ones that the specification plans: the Gray-coded FIFO pointers in both directions, the FIFO words that the core side reads below the synchronized write pointer, START from the TAP into the core clock, BIST done and running into the TAP clock, the fail bits that the TAP captures on the synchronized rise of done, and the three resets with their synchronizers. Each got a ``[[crossing]]`` entry with its scheme and reason (commit c8246f3). The check then found every crossing listed and every structure as stated, with 9,632 FIFO word crossings and 34 fail-bit crossings qualified by the synchronizers of their own domains. No RTL changed.

The second whole run (r15, commit c8246f3) on the same layouts passed and was recorded into ``runs/signoff.csv``:

::

    PASS  crossings    12 of 12 items passed, 144 s
    PASS  slack        69 of 69 items passed
            note: timed by the project's Liberty views as given, not flat: cns_part
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: cns_part (passed in build/signoff/cns_part/report.json)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cns_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
   * - Setup slack, slow corner, worst mode (ns)
     - +1.292 (func and bist), +1.508 (shift)
   * - Hold slack, fast corner (ns)
     - +0.074
   * - Clock skew and latency, ``clk`` at the slow corner (ns)
     - 0.177, 3.368
   * - Power at the workload, partitions included (mW)
     - 181.8, of which 163.0 in the macros
   * - Static IR drop, ten taps (% of supply, limit 1.3)
     - 0.730
   * - Coverage, lines and branches (%)
     - 98.4, 94.3
   * - Mutants caught, main and control draw (bars 26 of 30, 14 of 20)
     - 27, 14
   * - Cells at all levels
     - 73,129
   * - DRC and LVS
     - clean, with the partitions checked at their own level

The partition's slack inside the top rests on its Liberty views, so ``make flat-timing`` reads both levels' netlists and parasitics from r13 and r15 into one session per mode and corner. ``make em-check`` reads both runs' current files.

The kit's antenna deck, in a stricter copy that gives no credit for a driver joined only on a higher metal, was also run by hand on the top's GDS with the partitions merged in. It took 36 minutes and found no violation. That copy is not part of the project.

The top's mutant check passes with nine survivors, for which the bench has no test yet: ``stat_ready`` at the top and ``cmd_valid`` in the downlink decoder each without its reset, a partition's port B BIST enable stuck at 1 at one macro, ``dispatch_busy`` left out of the engine's idle term, three terms of the partition write buffer's notch protection, notch match and full flag, the TAP's Update-DR term of START, and one bit of the output buffer's BIST delay line.

Run r16 repeated both whole runs and the project's own checks through ``make signoff``, started at commit 9f65325, in 80 minutes. The commits made while it ran changed only the hand-off collection and a comment in the memory model. Both levels gave SIGNOFF PASS again, now with the record check comparing the figures against ``runs/signoff.csv``, and every own check passed:

::

    SIGNOFF PASS cns_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS check-floorplan-part
    PASS check-floorplan-top
    PASS scan-sim-part
    PASS scan-sim-top
    PASS bist-netlist
    PASS reset-check
    PASS flat-timing
    PASS em-check

Not checked by the sign-off command and not run here: metal density (the DRC note above), the inside of the SRAM macros, and glitch power.
