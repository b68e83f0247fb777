Run r34: whole run of the closure changes at 150 MHz
====================================================

Run r32 signed off the first 150 MHz layouts on every physical check but left four things: the top's share of the partition budget for ``cfg_data`` above its budget, the output buffer macros leading their registers by 1.44 ns instead of 0.8 ns, the partition's macros by only 0.51 to 0.67 ns, and the partition's global-route overflow of 1,128 tracks. Commit e0a5fbd holds the fixes:

* The partition is placed for wire length first and for timing after it (run record r33).
* The top registers the partition configuration bus once more, in one copy beside each partition, which adds a cycle to every configuration write (specification, Boundary budgets).
* The ECO stage trims the macros' clock lead on the extracted wires of the routed layout before its repair rounds (specification, Memories).
* The partition's ``med_*`` budget is split again at 4.95 ns from r32's flat timing.

This run is ``make signoff THREADS=8 RUN_NAME=r34 SIGNOFF_RUN_ARGS=--record`` from an empty ``build/`` at e0a5fbd, in 59.5 minutes. It renewed ``runs/signoff.csv`` in its clone. That file was not committed, because the boundary table below moved the ``smp_*`` budget and run r36 then records again.

Result
------

Every check but ``record`` passes at both levels, and ``levels`` fails at the top only because of the partition's verdict. ``record`` fails because ``signoff/pending`` still held the record rows, under which nothing failed any more. All 16 own checks pass.

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cns_part:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cns_part (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL cns_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

.. code-block:: text

   cns_part setup/func/slow_1p08V_125C  0.33095 ns, u_sequencer/slot_phase[8]$_DFF_PN0_/Q to u_notch_filter/partial[17]$_DFFE_PP_/D
   cns_part hold/func/fast_1p32V_m40C   0.049391 ns, u_write_buffer/mem_data[57]$_DFF_P_/Q to u_coef2/u_mem/B_DIN[25]
   cns_top  setup/func/slow_1p08V_125C  0.53823 ns, u_frame_path/u_median/available[39]$_DFF_P_/Q to u_frame_path/u_median/equal[2]$_DFF_P_/D
   cns_top  hold/func/fast_1p32V_m40C   0.078339 ns, scan_in[9] to u_frame_path/u_assembler/state[1]$_DFF_PP0_/SCD

The partition's worst setup path is the notch filter's again, no longer the ``bist_men`` input. Its worst hold path now ends at a macro data pin, where the shorter lead of the fast corner leaves less room.

Macro clock lead
----------------

The ECO stage reads the lead with the 5% late derate on the extracted wires. ``make clock-insertion`` reads it from sign-off's flat timing, nominal and without derates. In the partition the trunk came out of the route stage with the lead in its window, so the trim changed nothing. At the top it swapped the trunk's delay cell up the ladder and added one more.

.. code-block:: text

   macro lead trim: RM_IHPSG13_1P_256x32_c2_bm_bist leads by 1.307 to 1.314 ns, trunk delay cells sg13g2_dlygate4sd1_1
   macro lead trim: RM_IHPSG13_1P_256x32_c2_bm_bist leads by 0.712 to 0.719 ns, trunk delay cells sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1
   6_eco: round 1, setup 0.538 ns, hold 0.065 ns, 0 slew, load and fanout violations

.. list-table:: Macro lead over the pin registers at the slow corner (ns)
   :header-rows: 1

   * - Macros
     - r32, sign-off
     - r34, ECO stage
     - r34, sign-off
   * - Top, output buffer macros
     - 1.44
     - 0.703 to 0.710
     - 0.669 to 0.676
   * - Partition, four macros
     - 0.508 to 0.668
     - 0.681 to 0.850
     - 0.603 to 0.765

The ECO stage reads 0.03 to 0.08 ns more than sign-off, so its window of 0.7 to 0.9 ns left the partition's notch macro at 0.603 ns, at the edge of the accepted 0.6 to 1.0 ns. The window was moved to 0.75 to 0.95 ns as the stage reads it. A first try of run r36 then showed the trim adding a delay cell that made the lead worse (0.770 to 0.977 ns became 0.541 to 0.750 ns), so a trial cell is now taken out again unless it helps (commit 6237c2d).

Boundary budgets
----------------

``make boundary-budget`` on this run's layouts, at the slow corner, gives the same figures in ``func`` and ``bist``, since the top's constraints of the two modes differ only in name. Every group has margin on both sides, and the configuration stage took the top's share for ``cfg_data`` from 4.787 to 1.337 ns.

.. code-block:: text

   budget: group smp_*         76 pins, top share at most 3.882 ns, partition room at least 5.366 ns, flat slack 1.659 ns
   budget: group med_*         52 pins, top share at most 4.065 ns, partition room at least 5.426 ns, flat slack 1.367 ns
   budget: group cfg_data*    384 pins, top share at most 1.337 ns, partition room at least 5.444 ns, flat slack 4.305 ns
   budget: group bist_*        60 pins, top share at most 4.367 ns, partition room at least 5.436 ns, flat slack 1.077 ns

The ``smp_*`` budget of 3.9 ns left the top only 0.018 ns, on ``smp_absent`` of ``u_part0``, whose registers are clocked about 0.1 ns ahead of the other partitions'. In r32 the top's largest share in that group was 4.132 ns, on ``smp_chan``, so that side moves by a few tenths between placements. The budget is now 4.3 ns (commit bd3a3f5), which leaves 0.418 ns on the top's side and 1.066 ns on the partition's on these figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (3e6dffe)
     - r34 (e0a5fbd)
   * - Partition setup, slow, func and bist (ns)
     - +0.114
     - +0.331
   * - Partition hold, fast (ns)
     - +0.104
     - +0.049
   * - Top setup, slow (ns)
     - +0.617
     - +0.538
   * - Top hold, fast (ns)
     - +0.074
     - +0.078
   * - Partition wire length (um)
     - 1,377,411
     - 1,182,957
   * - Top cells after synthesis
     - 19,930
     - 21,253
   * - Power, partition and engine (mW)
     - 49.43 and 221.3
     - 49.24 and 223.8
   * - VDD drop at the top, and at 1.25 times the power
     - 0.713%, 0.891%
     - 0.712%, 0.891%
   * - Electromigration, worst ratio, partition and top
     - 0.477 and 0.557
     - 0.391 and 0.604
   * - Top share of the ``cfg_data`` budget of 4.35 ns
     - 4.787
     - 1.337

The top's worst electromigration place is a 0.26 um Metal1 piece of a VDD rail at (348.4, 483.8) um, like r32's worst place, which the power-integrity guide shows to be the grid solver's short between a pin's boxes. This one was not examined. The decap report of this run still computed the charge of a cycle at 133 MHz. It now takes the core clock from the constraints (commit e3181fd).

What was not run
----------------

The record was written in the run's clone and not committed. The configuration stage's effect on power was not separated from the rest: the engine's power rose by 2.5 mW with the stage, the trim and the new placements together.
