Run r39: release 2.0
====================

Run r38 renewed the record of both levels at commit 4360eeb with SIGNOFF PASS and all 16 own checks passing. Commit 1c8e5a9 adds that record, an empty ``signoff/pending``, the margin check of ``make boundary-budget`` and the lead range of ``make clock-insertion`` as own checks, and the layout pictures and drop maps of run r38. This run is ``make signoff THREADS=8 RUN_NAME=r39 SIGNOFF_RUN_ARGS=--release`` and then ``make bench-133``, in a fresh clone of 1c8e5a9 with an empty ``build/`` and the locked limits and testbench beside it, in 50 minutes for the sign-off and 4 minutes for ``make bench-133``.

Result
------

Both levels gave SIGNOFF PASS with the release bars, every own check passed, and the 133 MHz runs of the testbench passed.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS clock-insertion (34 s)
   PASS boundary-budget (221 s)
   PASS  bench        14 of 14 items passed, 205 s
   signoff: signoff/cns_top_133.toml: 0 failed items, verdict 'SIGNOFF PARTIAL cns_top_133'

All 17 own checks passed: ``partition-feeds``, ``prove-part``, ``prove-top-mutants``, ``check-floorplan-part``, ``check-floorplan-top``, ``scan-sim-part``, ``scan-sim-top``, ``bist-netlist``, ``reset-check``, ``flat-timing``, ``em-check``, ``handoff-timing``, ``check-handoff-sdc``, ``pi-reports``, ``decap-report``, ``clock-insertion`` and ``boundary-budget``. The macros lead their registers by 0.705 to 0.909 ns at the slow corner, and the thinnest boundary margin is 0.130 ns, on the top's side of ``rst_n``.

.. code-block:: text

   cns_part setup/func/slow_1p08V_125C  0.25272 ns, u_sequencer/slot_phase[8]$_DFF_PN0_/Q to u_notch_filter/partial[17]$_DFFE_PP_/D
   cns_part hold/func/fast_1p32V_m40C   0.10132 ns, med_value[12] to u_sequencer/med_value_q[12]$_DFF_P_/D
   cns_top  setup/func/slow_1p08V_125C  0.26163 ns, u_frame_path/u_median/available[19]$_DFF_P_/Q to u_frame_path/u_median/equal[36]$_DFF_P_/D
   cns_top  hold/func/fast_1p32V_m40C   0.082682 ns, adc0_data[8] to u_frame_path/g_port[0].u_fifo/in_data[8]$_DFF_P_/D

Comparison with the record run
------------------------------

The final DEF of each level is byte for byte run r38's. The GDS files differ only in the date stamps of their library and structure records, and the netlists are equal. The sign-off figures of both levels equal run r38's, so the record check passes with no figure moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - r38, record
     - r39, release
   * - Partition setup, slow / hold, fast (ns)
     - +0.253 / +0.101
     - +0.253 / +0.101
   * - Top setup, slow / hold, fast (ns)
     - +0.262 / +0.083
     - +0.262 / +0.083
   * - Power, partition and engine (mW)
     - 49.05 and 223.24
     - 49.05 and 223.24
   * - Wire length, partition and top (um)
     - 1,165,778 and 2,182,889
     - 1,165,778 and 2,182,889
   * - Worst electromigration ratio, partition and top
     - 0.420 and 0.748
     - 0.420 and 0.748
   * - Final DEF, SHA-256, partition and top
     - b5d8bf5d19008068 and d111cce531ef6050 (first 16 digits)
     - the same

What was not run
----------------

The release run does not repeat ``make ci``, which passed in a fresh clone of commit ffbfefc in 1,110 s beside this run. ``make bench-delay``, ``make bench-fails`` and ``make frame-phases`` at their full length are not part of it. They ran in release 2.0's first step and, for ``frame-phases``, in CI.
