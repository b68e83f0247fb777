Runs
====

Each row is one run of the flow or of the sign-off command. Slack is in ns at the slow corner (setup) and the worst of the slow and fast corners (hold), with ideal clocks before the clock stage. Overflow counts global-route edges over capacity, and DRC counts the router's markers, or the sign-off deck's where it ran. Area is the die. A record that decided something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Die (mm2)
     - Record
   * - r01
     - 8d4f42c
     - partition
     - placement
     - +0.835
     - 0
     - -0.67
     - 
     - 
     - 1.253
     - :doc:`r01-first-synthesis`
   * - r01
     - 8d4f42c
     - top
     - placement
     - +1.208
     - 0
     - -0.49
     - 
     - 
     - 7.39
     - :doc:`r01-first-synthesis`
   * - r02
     - 8d4f42c
     - partition
     - global route
     - +0.17
     - 0
     - -0.07
     - 1,852
     - 
     - 1.253
     - :doc:`r02-partition-congestion`
   * - r03
     - 8d4f42c
     - partition
     - global route, flat layer adjustment 0.3
     - -0.41
     - 
     - -0.24
     - 1,291
     - 
     - 1.253
     - :doc:`r02-partition-congestion`
   * - r04
     - 9988d37
     - partition
     - GDS
     - +1.050
     - 0
     - +0.066
     - 11
     - 0
     - 1.319
     - :doc:`r02-partition-congestion`
   * - r04
     - 9988d37
     - top
     - GDS
     - +1.398
     - 0
     - +0.078
     - 3
     - 0
     - 7.75
     - :doc:`r02-partition-congestion`
   * - r05
     - 85a288d and uncommitted flow changes
     - partition
     - whole sign-off, FAIL
     - +0.943
     - 0
     - +0.078
     - 
     - 0
     - 1.319
     - :doc:`r05-first-partition-signoff`
   * - r06
     - cb3ec13
     - partition
     - whole sign-off, FAIL on mutants only
     - +0.803
     - 0
     - +0.062
     - 
     - 0
     - 1.319
     - :doc:`r06-partition-signoff`
   * - r07
     - 9988d37
     - top
     - layout groups of sign-off (placement to electrical), all pass
     - +1.378
     - 0
     - +0.074
     - 
     - 
     - 7.75
     - 
   * - r08
     - 521d310
     - partition
     - bench and mutants, 25 of 30 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r13-partition-signoff-pass`
   * - r09
     - c381380
     - top
     - bench and mutants, pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r10
     - cb3ec13
     - top
     - parasitics, power and IR: 181.8 mW, 0.73% drop
     - 
     - 
     - 
     - 
     - 
     - 7.75
     - 
   * - r11
     - 8b510c5 before the design file named memfault
     - partition
     - bench and mutants, still 25 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r13-partition-signoff-pass`
   * - r12
     - dabe3b9
     - top
     - DRC and LVS on the layout of cb3ec13, both clean
     - 
     - 
     - 
     - 
     - 0
     - 7.75
     - 
   * - r13
     - 8b510c5
     - partition
     - whole sign-off, SIGNOFF PASS
     - +0.803
     - 0
     - +0.062
     - 
     - 0
     - 1.319
     - :doc:`r13-partition-signoff-pass`
   * - r14
     - 8b510c5
     - top
     - whole sign-off, FAIL on crossings only
     - +1.292
     - 0
     - +0.074
     - 
     - 0
     - 7.75
     - :doc:`r15-top-signoff`
   * - r15
     - c8246f3
     - top
     - whole sign-off, SIGNOFF PASS
     - +1.292
     - 0
     - +0.074
     - 
     - 0
     - 7.75
     - :doc:`r15-top-signoff`
   * - r16
     - 9f65325
     - both
     - make signoff: SIGNOFF PASS at both levels with the recorded figures compared, and every own check passing
     - +0.803, +1.292
     - 0
     - +0.062, +0.074
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r15-top-signoff`
   * - r17
     - f33daa6, 1e51306
     - partition
     - routed, then the eco stage; whole sign-off passes every layout, timing and deck check
     - -0.234 routed, +0.175 after eco
     - 0
     - +0.074
     - 
     - 0
     - 1.319
     - :doc:`r17-mode-pins-and-eco`
   * - r17
     - 1e51306
     - top
     - eco stage, timing sign-off only
     - +1.197
     - 0
     - +0.078
     - 
     - 0
     - 7.75
     - :doc:`r17-mode-pins-and-eco`
   * - r18
     - f55c695
     - both
     - release run, stopped at once: a release cannot also write the record
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r18-release-attempt`
   * - r18
     - 93dc329
     - partition
     - record run: setup missed on a slew-bound net
     - -0.085
     - -0.085
     - +0.051
     - 
     - 0
     - 1.319
     - :doc:`r18-release-attempt`
   * - r18
     - df2258b
     - partition
     - record run (bench, size, placement, timing, routing, power): passed
     - +0.058
     - 0
     - +0.096
     - 
     - 0
     - 1.319
     - :doc:`r18-release-attempt`
   * - r18
     - df2258b
     - top
     - record run: setup missed in shift mode on the reset bypass
     - -0.041
     - -0.041
     - +0.068
     - 
     - 0
     - 7.75
     - :doc:`r18-release-attempt`
   * - r19
     - 9c47694
     - top
     - timing checks only: pass
     - +0.983
     - 0
     - +0.078
     - 
     - 0
     - 7.75
     - :doc:`r18-release-attempt`
   * - r20
     - 9c47694
     - partition
     - whole sign-off with record: pass
     - +0.058
     - 0
     - +0.096
     - 
     - 0
     - 1.319
     - :doc:`r20-whole-record-runs`
   * - r20
     - 9c47694
     - top
     - whole sign-off with record: fails DRC on TM2.bR
     - +0.983
     - 0
     - +0.078
     - 
     - 1
     - 7.75
     - :doc:`r20-whole-record-runs`
   * - r20
     - df6176f
     - top
     - signals off TopMetal2; record of size, placement, timing, routing
     - +1.037
     - 0
     - +0.071
     - 
     - 
     - 7.75
     - :doc:`r20-whole-record-runs`
   * - r21
     - d2bb51a
     - both
     - release run: SIGNOFF PASS at both levels; pi-reports failed on a script fault
     - +0.058, +1.037
     - 0
     - +0.096, +0.071
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r21-release`
   * - r22
     - d1ab6fa
     - both
     - release run: SIGNOFF PASS at both levels, every own check passes
     - +0.058, +1.037
     - 0
     - +0.096, +0.071
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r21-release`
   * - r23
     - ee6f7ec
     - both
     - whole runs with the extra DRC rules, spares and decap in: SIGNOFF PASS at both levels, every own check passes, record renewed
     - +0.308, +1.016
     - 0
     - +0.105, +0.069
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r23-release-1.1`
   * - r24
     - 49e4e4e
     - both
     - release run of release 1.1: SIGNOFF PASS at both levels, every own check passes
     - +0.308, +1.016
     - 0
     - +0.105, +0.069
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r23-release-1.1`
   * - r25
     - a32b6ca
     - partition, changed top
     - whole runs without ``--release`` in the working checkout: SIGNOFF PASS for ``cns_part`` and for ``cns_top_eco1``, which renewed the record
     - +0.308, +0.883
     - 0
     - +0.105, +0.069
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r25-release-1.2`
   * - r26
     - a32b6ca
     - all three
     - release run in a fresh clone: SIGNOFF PASS for ``cns_part`` and ``cns_top``; ``cns_top_eco1`` failed, no patched sources built
     - +0.308, +1.016
     - 0
     - +0.105, +0.069
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r25-release-1.2`
   * - r27
     - 81aa908
     - all three
     - whole runs with the extra DRC rules in the working checkout: SIGNOFF PASS for ``cns_part``, ``cns_top`` and ``cns_top_eco1``, record renewed unchanged; two own checks of the changed top failed on loadless tie nets, passed after f9ea670
     - +0.308, +1.016, +0.883
     - 0
     - +0.105, +0.069, +0.069
     - 
     - 0
     - 1.319, 7.75, 7.75
     - :doc:`r25-release-1.2`
   * - r28
     - fb07231
     - all three
     - release run of release 1.2 in a fresh clone with an empty build: SIGNOFF PASS for ``cns_part``, ``cns_top`` and ``cns_top_eco1``, all 29 own checks pass, DEFs equal to r27's
     - +0.308, +1.016, +0.883
     - 0
     - +0.105, +0.069, +0.069
     - 
     - 0
     - 1.319, 7.75, 7.75
     - :doc:`r25-release-1.2`
   * - r29
     - 2dd8505
     - both
     - global route at 6.666 ns, with the frame assembly of 159252a and the partition's views from its global-routed stage
     - +0.085, +0.341
     - 0
     - +0.101, +0.100
     - 1,128 and 10
     - 
     - 1.319, 7.75
     - :doc:`r29-150mhz-global-route`
   * - r30
     - c6264f5 to 62d78ef
     - both
     - function only: the frame phases bench at 6.666 and 7.518 ns, the testbench at both clocks and on its scratch copies; no flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r30-150mhz-function`
   * - r31
     - 3501037
     - both
     - whole sign-off of the 150 MHz layouts: every physical check passes; bench and netlist bench fail on the testbench of that commit, coverage, mutants and record open; own checks did not finish
     - +0.114, +0.617
     - 0
     - +0.104, +0.074
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r32-150mhz-whole-signoff`
   * - r32
     - 3e6dffe
     - both
     - the same whole sign-off from an empty ``build/``: the same verdicts and figures, and all 16 own checks pass
     - +0.114, +0.617
     - 0
     - +0.104, +0.074
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r32-150mhz-whole-signoff`
   * - r33
     - 96cbeb7
     - partition
     - global route at 6.666 ns, placed for wire length before timing, and the route stage
     - +0.407, +0.331 routed
     - 0
     - +0.100, +0.091 routed
     - 6 (1,128 at aa9e067)
     - 0
     - 1.319
     - :doc:`r33-partition-congestion`
   * - r34
     - e0a5fbd
     - both
     - whole sign-off from an empty ``build/`` with the partition's new placement, the configuration stage, the lead trim and the ``med_*`` budget; every check passes but ``record`` (pending rows left over) and the top's ``levels``; all 16 own checks pass
     - +0.331, +0.538
     - 0
     - +0.049, +0.078
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r34-150mhz-closure-whole-run`
   * - r35
     - ef34b25
     - top
     - function only: the top's mutant 27 against the proof method and the rate bench, and the ADC rate grids at 6.666 and 7.518 ns; no flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r35-mutant27-adc-rates`
   * - r36
     - 6237c2d
     - both
     - whole sign-off from an empty ``build/`` with the ``smp_*`` budget of 4.3 ns and the trim's trial cell; SIGNOFF PASS at both levels, but the top took 4.808 ns of the 4.8 ns ``scan_in`` budget
     - +0.253, +0.236
     - 0
     - +0.101, +0.075
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r36-smp-budget-whole-run`
   * - r38
     - 4360eeb
     - both
     - record run from an empty ``build/`` with the flow's scan feedthrough margin; SIGNOFF PASS at both levels, all 16 own checks pass, every boundary margin positive, every macro lead in 0.6 to 1.0 ns
     - +0.253, +0.262
     - 0
     - +0.101, +0.083
     - 4
     - 0
     - 1.319, 7.75
     - :doc:`r38-150mhz-record`
   * - r39
     - 1c8e5a9
     - both
     - release run in a fresh clone with an empty ``build/``: SIGNOFF PASS with the release bars at both levels, nothing pending, all 17 own checks and ``make bench-133`` pass, layouts equal to run r38's
     - +0.253, +0.262
     - 0
     - +0.101, +0.083
     - 4
     - 0
     - 1.319, 7.75
     - :doc:`r39-release-2.0`
   * - r40
     - 9e85fbb
     - both
     - whole sign-off stopped after the partition, whose layout was release 2.0's: the testbench's ADC fault run failed, the fast port dropping no frame once the window held for waiting sync words
     - +0.253,
     - 0
     - +0.101,
     - 
     - 
     - 1.319, 7.75
     - :doc:`r41-frame-mends-whole-run`
   * - r41
     - 2ee9674
     - both
     - whole sign-off from an empty ``build/``: SIGNOFF PASS for the partition, the top failed only its record (renewed from this layout with ``--record``), 16 of 17 own checks, the top's placed utilization 62.37% against 57%
     - +0.253, +0.170
     - 0
     - +0.101, +0.093
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r41-frame-mends-whole-run`
   * - r42
     - 2ee9674, 9e85fbb and 5b9caa9
     - top
     - function only: the ADC rates bench with the frame window check on three frame assemblies (5b9caa9, the first mend 9e85fbb and the final 2ee9674), the ADC rate grids at 6.666 and 7.518 ns and the frame phases bench. ``make adc-rates`` passes on 2ee9674, one port passes 35% and 3.9% fast and 45% slow. No flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r42-frame-window-rates`
   * - r43
     - 92df0a5
     - both
     - release run in a fresh clone with an empty ``build/``: SIGNOFF PASS with the release bars at both levels and ``make bench-133`` passes; 15 of 17 own checks, the top's placed utilization open and the mutant proof failing on a miter numbering mended at 1eff6f7
     - +0.253, +0.170
     - 0
     - +0.101, +0.093
     - 
     - 0
     - 1.319, 7.75
     - :doc:`r43-mends-release-run`
   * - r44
     - 93516ca
     - top
     - placement of four scratch forms of the frame assembler, none at or under 57% of the strip (58.85% at best with every rule in, against 62.37% on the main branch)
     - +0.615
     - 0
     - -0.452
     - 
     - 
     - 7.75
     - :doc:`r44-strip-utilization`
   * - r45
     - 899f979
     - both
     - release run in a fresh clone with an empty ``build/``: SIGNOFF PASS with the release bars at both levels; 16 of 17 own checks, the top's placed utilization open; both levels' final DEF and netlists equal run r43's
     - +0.253, +0.170
     - 0
     - +0.101, +0.093
     - 
     - 0
     - 1.319, 7.75
     - 
   * - r46
     - 41d2cda
     - top
     - function only: the ADC rate grids of run r42 and the frame phases bench on the mended frame assembler. The tolerance is unchanged (one port 35% and 3.9% fast, 45% slow), the wait from a frame's last FIFO read to its slot 0 is at most 21 cycles in every case, and a sync word waits at most 15 cycles for a free half. No flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r46-frame-mends-rates`
   * - r47
     - 484999a
     - both
     - release run of the mended frame path in the taller outline (141 strip rows): partition SIGNOFF PASS, top 30 of 31 items with ``record`` failed on the outline's areas, the synthesized cells and the excepted endpoints; 17 of 17 own checks
     - +0.253, +0.242
     - 0
     - +0.101, +0.083
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r47-taller-outline`
   * - r48
     - d328ee4
     - both
     - record run with the reset record mend: SIGNOFF PASS at both levels, the top's row of ``runs/signoff.csv`` renewed; 17 of 17 own checks; strip 54.3% used after placement
     - +0.253, +0.219
     - 0
     - +0.101, +0.073
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r47-taller-outline`
   * - r49
     - 9c6767d
     - both
     - release run in a fresh clone with an empty ``build/``: SIGNOFF PASS with the release bars at both levels; 17 of 17 own checks and ``make bench-133`` passed; both levels' final DEF and netlists equal run r48's
     - +0.253, +0.219
     - 0
     - +0.101, +0.073
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r47-taller-outline`
   * - r50
     - 25b9ef2
     - both
     - record run with the TopMetal2 gaps mended and the first strap joined to the ring: partition SIGNOFF PASS, top failed ``drc`` on Slt.c.TM2 (a 44.26 um line); stopped in the own checks
     - +0.253, +0.158
     - 0
     - +0.101, +0.074
     - 
     - 1
     - 1.319, 7.97
     - :doc:`r50-topmetal2-spacing`
   * - r51
     - dbe1a82
     - both
     - record run with the strap beside the ring removed: SIGNOFF PASS at both levels, the top's row of ``runs/signoff.csv`` renewed; 17 of 18 own checks, ``boundary-budget`` failed (``out_*`` at -0.052 ns); ``tm2-spacing`` passes
     - +0.253, +0.278
     - 0
     - +0.101, +0.083
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r50-topmetal2-spacing`
   * - r52
     - 16521b4
     - both
     - release run in a fresh clone with an empty ``build/``: SIGNOFF PASS with the release bars at both levels; 17 of 18 own checks, ``boundary-budget`` failed as in run r51; both levels' final DEF and netlists equal run r51's
     - +0.253, +0.278
     - 0
     - +0.101, +0.083
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r50-topmetal2-spacing`
   * - r53
     - 8408242
     - both
     - record run with every register that faces a partition pin placed beside its pins: SIGNOFF PASS at both levels, the top's row of ``runs/signoff.csv`` renewed; 18 of 18 own checks, ``out_*`` keeps 2.296 ns on the top's side
     - +0.253, +0.234
     - 0
     - +0.101, +0.081
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r53-boundary-registers`
   * - r54
     - 5094056
     - both
     - release run in a fresh clone with an empty ``build/``: SIGNOFF PASS with the release bars at both levels; 18 of 18 own checks; both levels' final DEF and netlists equal run r53's
     - +0.253, +0.234
     - 0
     - +0.101, +0.081
     - 
     - 0
     - 1.319, 7.97
     - :doc:`r53-boundary-registers`
