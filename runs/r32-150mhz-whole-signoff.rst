Run r32: whole sign-off of the 150 MHz layouts
==============================================

Run r29 took both levels through global routing at 6.666 ns. This run built both levels to GDS from an empty ``build/`` with the folded RTL and the 150 MHz constraints (``make handoff THREADS=8``, 9 minutes), then ran ``make signoff THREADS=8 RUN_NAME=r32`` at commit 3e6dffe: the sign-off command whole on the partition and on the top, and every own check on the final layouts, in 43 minutes. It answers whether the unchanged RTL already meets 150 MHz once routed, before any pipeline stage of the second step.

Run r31 was the same run at commit 3501037 in an earlier session. It gave the same verdicts and the same slack, power and drop figures, read from its reports at the time. Its build folder was lost before excerpts were taken, and its own checks did not finish, so this record gives r32's lines.

Result
------

Every physical check passes at both levels at 6.666 ns: slack in every mode at the three corners, electrical, clocks, macros, routing, antenna, grid, ir, power, drc with the kit's extra rules, lvs, equiv, crossings, constrained, exceptions and sdc. The goals, ``period_ns`` at most 6.666 among them, pass. The bench and the netlist bench fail on the testbench of that commit, whose ``adc_faults``, ``downlink`` and ``writes`` runs still expected release 1.2's frame behaviour; the testbench changes of run r30 correct them. Coverage and mutants are open because they need a passing bench, ``levels`` fails at the top because the partition's verdict is FAIL, and ``record`` is open because ``runs/signoff.csv`` holds release 1.2's figures.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 72 s
   PASS  drc          3 of 3 items passed, 790 s
   OPEN  record       12 of 16 items passed, 0 s
   SIGNOFF FAIL cns_part (not signed off): 25 passed; failed: bench, gatesim; open: coverage, mutants, record; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        69 of 69 items passed, 265 s
   PASS  drc          3 of 3 items passed, 1890 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL cns_top (not signed off): 25 passed; failed: bench, gatesim, levels; open: coverage, mutants, record; not applicable: frozen, rebuilt, faults

The worst setup endpoints at the slow corner:

.. code-block:: text

   cns_part setup/func/slow_1p08V_125C  0.11436 ns, bist_men to u_bist/men_q$_DFF_PN0_/D
   cns_top  setup/func/slow_1p08V_125C  0.61695 ns, u_frame_path/u_median/unprotected[3]$_DFF_P_/Q to u_frame_path/u_median/remaining[2]$_DFFE_PP_/D
   cns_part hold/func/fast_1p32V_m40C   0.1038 ns
   cns_top  hold/func/fast_1p32V_m40C   0.074166 ns

The partition's worst path is now an input, the BIST memory enable from the top, and not the LMS or notch logic. Its budget of the split in the specification (section Boundary budgets) leaves it +0.114 ns. The top's worst path is the median bit loop, as planned.

Every own check passes on these layouts:

.. code-block:: text

   PASS partition-feeds (8 s)         PASS scan-sim-top (29 s)
   PASS prove-part (16 s)             PASS bist-netlist (10 s)
   PASS prove-top-mutants (67 s)      PASS reset-check (5 s)
   PASS check-floorplan-part (7 s)    PASS flat-timing (142 s)
   PASS check-floorplan-top (13 s)    PASS em-check (84 s)
   PASS scan-sim-part (6 s)           PASS handoff-timing (421 s)
   PASS check-handoff-sdc (32 s)      PASS pi-reports (112 s)
   PASS decap-report (5 s)            PASS clock-insertion (39 s)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 7.518 ns (r28)
     - 150 MHz layouts at 6.666 ns (r32)
   * - Partition setup, slow, func and bist (ns)
     - +0.308
     - +0.114
   * - Partition hold, fast (ns)
     - +0.105
     - +0.104
   * - Top setup, slow, func and bist (ns)
     - +1.016
     - +0.617
   * - Top hold, fast (ns)
     - +0.069
     - +0.074
   * - Partition wire length (um)
     - 1,319,770
     - 1,377,411
   * - Power, partition and whole engine (mW)
     - 51.77 and 229.1
     - 49.43 and 221.3
   * - IR drop VDD / VSS, partition
     - 0.051% / 0.048%
     - 0.048% / 0.043%
   * - IR drop VDD / VSS, top
     - 0.745% / 0.723%
     - 0.713% / 0.692%
   * - Both levels' VDD drop at 1.25 times the power
     - 0.995%
     - 0.951% (0.891% top, 0.060% partition)
   * - Electromigration, worst ratio, partition and top
     - 0.413 and 0.764
     - 0.477 and 0.557
   * - Output buffer macros' clock lead over their registers, slow corner (ns)
     - 1.36
     - 1.44
   * - Partition macros' clock lead, slow corner (ns)
     - about 0.8
     - 0.51 to 0.67

Power fell rather than rising with the clock, against the architecture's estimate of about 258 mW. Nine tenths of the engine's power is in the SRAMs, whose accesses a frame are fixed, and frames come at the ADC's sample rate, so that part does not follow the core clock. The workload's energy over its 59 us window is 13,059 nJ at the top. The drop and current figures follow the power.

The record check fails on figures that follow the new period and constraints: ``period_ns`` (6.666 against 7.518), setup slack at both levels, power at both levels, the partition's wire length, and at the top ``max_delays_ns`` (13 against 7, since the crossings' bound is now 6.0 ns beside the reset ports' 7.0 ns) and ``excepted_endpoints`` (6,742 against 6,058). ``signoff/pending`` lists both levels' record check. It is renewed with ``--record`` at the first whole run that passes with the locked testbench.

What was not run
----------------

The release run from a clean clone, and ``--record``. The electromigration check's worst place at the top is a Metal1 piece 0.34 um long on VDD at (1790.2, 499.0). Whether it is one of the pin pieces where the solver joins a pin's boxes (see the weaknesses in the README) was not examined, and no solve that merges those boxes was made on these layouts.
