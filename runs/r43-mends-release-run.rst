Run r43: the frame assembly and TAP mends with the release bars
================================================================

Commit 92df0a5 holds the RTL of run r41 (commit 2ee9674), the top's record renewed from run r41's layout, the ADC rates bench's window check and the documents. This run is ``make signoff THREADS=8 RUN_NAME=r43 SIGNOFF_RUN_ARGS=--release`` and then ``make bench-133``, in a fresh clone of 92df0a5 with an empty ``build/`` and the locked limits and testbench beside it, in 52 minutes for the sign-off and 4 minutes for ``make bench-133``.

Result
------

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 709 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL prove-top-mutants (66 s)
   FAIL check-floorplan-top (11 s)
   PASS  bench        14 of 14 items passed, 187 s
   signoff: signoff/cns_top_133.toml: 0 failed items, verdict 'SIGNOFF PARTIAL cns_top_133'

Both levels pass the sign-off command with the release bars, with the utilization row in ``signoff/pending``, and the 133 MHz runs of the testbench pass. 15 of the 17 own checks passed.

- ``check-floorplan-top`` fails on the top's placed utilization, 62.37% of the strip against 51 to 57%, as in run r41. It is listed in ``signoff/pending``.
- ``prove-top-mutants`` failed because commit ecf7e83 renumbered the ``cmd_valid`` proof to mutant 106, its number in the present draw, while the miter still selected its condition by the old number, 102. The proof then had no condition and stayed undecided, which the check counts as a failure. Commit 1eff6f7 gives the miter the new number, and ``make prove-top-mutants`` in this run's clone, pulled to 1eff6f7, passed on the same RTL, with all three damaged copies failing as they must.

.. code-block:: text

   cns_top  setup/func/slow_1p08V_125C  0.16973 ns, u_frame_path/g_port[0].u_fifo/u_write_pointer_sync/stage2[4]$_DFF_PP0_/Q to u_frame_path/u_assembler/slot_counts[84]$_DFFE_PP0P_/D
   cns_top  hold/func/fast_1p32V_m40C   0.09297 ns, adc2_data[5] to u_frame_path/g_port[2].u_fifo/in_data[5]$_DFF_P_/D

The top's worst setup path now ends at the frame assembler's arrival records, which take the synchronized write pointer in the cycle that it changes. The partition's layout and figures are release 2.0's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r39)
     - r43
   * - Top setup, slow, func and bist / shift (ns)
     - +0.262 / +1.586
     - +0.170 / +0.553
   * - Top hold, fast (ns)
     - +0.083
     - +0.093
   * - Power, whole engine (mW)
     - 223.24
     - 226.66
   * - Top drop, VDD / VSS at the workload
     - 0.710% / 0.689%
     - 0.712% / 0.691%
   * - Both levels at 1.25 times, VDD / VSS
     - 0.946% / 0.908%
     - 0.949% / 0.911%
   * - Electromigration, worst ratio, top / partition
     - 0.748 / 0.420
     - 0.590 / 0.420
   * - Thinnest boundary margin
     - 0.130 ns (``rst_n``, top's side)
     - 0.231 ns (``bist_*``, top's side)
   * - Macro clock lead, slow corner
     - 0.705 to 0.909 ns
     - 0.705 to 0.908 ns
   * - Longest scan chain
     - 2,525
     - 2,689

The summed drop is the top's and the partition's figures added, then scaled by 1.25, as in the power-integrity guide. The top's sign-off figures equal run r41's, so the record check passes with the figures that ``--record`` wrote from run r41's layout.

Not run: the integration notes' and the power-integrity guide's tables on this layout, which still give release 2.0's, and a whole run of commit 1eff6f7, whose change touches only the mutant proof.
