Run r38: record run of release 2.0
==================================

Run r36 passed at both levels but left the top 4.808 ns of the 4.8 ns ``scan_in`` budget. Commit 4360eeb gives the scan inputs that feed the partitions 1.0 ns more input delay in the flow, and this run is ``make signoff THREADS=8 RUN_NAME=r38 SIGNOFF_RUN_ARGS=--record`` from an empty ``build/`` at that commit, in 51.6 minutes. ``signoff/pending`` was empty. The record it wrote is ``runs/signoff.csv`` of commit b552fb4.

Result
------

.. code-block:: text

   SIGNOFF PASS cns_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cns_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   cns_part setup/func/slow_1p08V_125C  0.25272 ns, u_sequencer/slot_phase[8]$_DFF_PN0_/Q to u_notch_filter/partial[17]$_DFFE_PP_/D
   cns_part hold/func/fast_1p32V_m40C   0.10132 ns, med_value[12] to u_sequencer/med_value_q[12]$_DFF_P_/D
   cns_top  setup/func/slow_1p08V_125C  0.26163 ns, u_frame_path/u_median/available[19]$_DFF_P_/Q to u_frame_path/u_median/equal[36]$_DFF_P_/D
   cns_top  hold/func/fast_1p32V_m40C   0.082682 ns, adc0_data[8] to u_frame_path/g_port[0].u_fifo/in_data[8]$_DFF_P_/D

All 16 own checks of the run passed. ``make boundary-budget`` with the margin check of commit 1c8e5a9, run afterwards on this run's layouts, passes in ``func`` and ``bist``. Its thinnest margins are 0.130 ns on the top's side of ``rst_n`` and 0.337 ns on the partition's side of ``scan_in``, and ``scan_in`` now keeps 0.780 ns on the top's side. The partition's final DEF is byte for byte the one of run r36, since no input of the partition changed.

.. code-block:: text

   budget-margin: func rst_n           4 pins, budget 3.350 ns, top share 3.220 (u_part3/rst_n), margin +0.130, partition room 3.816 (u_part0/rst_n), margin +0.466, ok
   budget-margin: func scan_in*        8 pins, budget 4.800 ns, top share 4.020 (u_part2/scan_in[0]), margin +0.780, partition room 5.137 (u_part1/scan_in[1]), margin +0.337, ok
   budget-margin: PASS

Macro clock lead
----------------

At the top the clock stage had put no delay cell on the macro trunk this time. The trim added one and swapped it up the ladder. In the partition it left the lead as it was, since one more cell would have made it worse.

.. code-block:: text

   macro lead trim: RM_IHPSG13_1P_256x32_c2_bm_bist leads by 1.435 to 1.452 ns, trunk delay cells 
   macro lead trim: RM_IHPSG13_1P_256x32_c2_bm_bist leads by 1.147 to 1.164 ns, trunk delay cells sg13g2_dlygate4sd1_1
   macro lead trim: RM_IHPSG13_1P_256x32_c2_bm_bist leads by 1.062 to 1.079 ns, trunk delay cells sg13g2_dlygate4sd2_1
   macro lead trim: RM_IHPSG13_1P_256x32_c2_bm_bist leads by 0.747 to 0.764 ns, trunk delay cells sg13g2_dlygate4sd3_1
   macro lead trim: RM_IHPSG13_2P_256x32_c2_bm_bist leads by 0.770 to 0.977 ns, trunk delay cells 
   macro lead trim: one more delay cell would lead by 0.541 to 0.750 ns, left out

.. list-table:: Macro lead over the pin registers, nominal, from ``make clock-insertion`` (ns)
   :header-rows: 1

   * - Macros
     - r32, slow
     - r38, slow
     - r38, fast
   * - Top, output buffer macros
     - 1.438 to 1.445
     - 0.738 to 0.754
     - 0.361 to 0.366
   * - Partition, four macros
     - 0.508 to 0.668
     - 0.705 to 0.909
     - 0.211 to 0.387

Both levels' leads lie in the designed 0.6 to 1.0 ns. The top's hold margin is +0.083 ns against r32's +0.074 ns, and the partition's +0.101 ns against +0.104 ns, after the ECO stage's hold repair at the fast corner.

Partition congestion
--------------------

The partition's first global route overflowed 11,034 tracks with the route stage's own settings, and its repair passes ended at 4 tracks. Detailed routing finished with 0 router markers, as in every run since r33. Run record r33 gives the overflow of ``make grt-part`` before and after the placement change (1,128 against 6 tracks).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (3e6dffe)
     - r38 (4360eeb)
   * - Partition setup, slow, func and bist (ns)
     - +0.114
     - +0.253
   * - Partition hold, fast (ns)
     - +0.104
     - +0.101
   * - Top setup, slow (ns)
     - +0.617
     - +0.262
   * - Top hold, fast (ns)
     - +0.074
     - +0.083
   * - Partition wire length (um)
     - 1,377,411
     - 1,165,778
   * - Top's own cells after synthesis
     - 19,924
     - 21,267
   * - Power, partition and engine (mW)
     - 49.43 and 221.3
     - 49.05 and 223.2
   * - VDD drop, top and partition
     - 0.713%, 0.048%
     - 0.710%, 0.047%
   * - VDD drop of both levels at 1.25 times the power
     - 0.951%
     - 0.946%
   * - Electromigration, worst ratio, partition and top
     - 0.477 and 0.557
     - 0.420 and 0.748
   * - Top share of the ``cfg_data`` budget of 4.35 ns
     - 4.787
     - 0.859

The top's setup margin fell from +0.617 to +0.262 ns. Its worst path is the median bit loop in both runs, and that slack moves between placements of the same RTL: +0.538, +0.236 and +0.262 ns in runs r34, r36 and r38. The cause of the spread was not studied. The loop meets the period with more than the ECO stage's 0.15 ns in hand.

The top's worst electromigration place, 0.748 of the bound, is a 0.26 um piece of the Metal1 VDD rail at (426.3, 499.0) um, on the same rail row as run r32's worst place, which a solve with merged pin boxes showed to be the grid solver's short (power-integrity guide, section Electromigration bound). This place was not examined. Every wire and via is within the bound.

What was not run
----------------

``make bench-133`` was not part of this run. It ran in CI on commit fa8190b and in run r39. The margin check of ``make boundary-budget`` and the lead range of ``make clock-insertion`` were added after this run. Both ran on its layouts by hand and pass (18 macros at 0.705 to 0.909 ns).
