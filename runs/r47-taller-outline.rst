Runs r47 to r49: the mended frame path in the taller outline
============================================================

The frame assembler was mended for four defects: sync words judged without their arrival, a dropping port kept a frame behind by an early held word, a drop that ended as a frame opened, and frames that waited in their register half after their last FIFO read. The locked limits now allow the outline that the starting utilization of 54% gives for the first mend's synthesis, so the top's south strip has 141 rows in a die of 3,437.76 x 2,317.92 um (7,968,453 um2 against the locked 7,969,000 um2). Each of the three runs is ``make signoff THREADS=8`` in a fresh clone with an empty ``build/`` and the locked limits and testbench beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Options
     - Wall time
     - Result
   * - r47
     - 484999a
     - ``--release``
     - 67 minutes
     - partition SIGNOFF PASS; top 30 of 31 items, ``record`` failed; 17 of 17 own checks passed
   * - r48
     - d328ee4
     - ``--record``
     - 88 minutes, beside other simulations
     - SIGNOFF PASS at both levels; 17 of 17 own checks passed; the top's row of ``runs/signoff.csv`` renewed
   * - r49
     - 9c6767d
     - ``--release``, then ``make bench-133``
     - 66 minutes for the sign-off, then ``make bench-133``
     - SIGNOFF PASS with the release bars at both levels; 17 of 17 own checks passed; ``make bench-133`` passed; final DEF and netlists of both levels equal run r48's

Run r47 and the record
----------------------

Run r47 took the mended RTL before commit 6b6c1b2, which restarts a reset port's count in the other ports' arrival records. Every check of both levels passed but the top's record, which still held run r41's figures from the old outline:

.. code-block:: text

   FAIL  record       13 of 17 items passed, 0 s
           fail core_area_um2: 7.3031e+06, recorded as 7.0916e+06 (within 1.42e+05)
           fail die_area_um2: 7.9685e+06, recorded as 7.7475e+06 (within 1.55e+05)
           fail excepted_endpoints: 14908, recorded as 14454 (within 0.02)
           fail synth_cells: 25254, recorded as 26296 (within 526)
   SIGNOFF FAIL cns_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The die and core areas follow the taller strip, the synthesized cells fell with the lighter frame assembler (the arrival-record logic no longer sits on the frame start path), and the endpoints under timing exceptions rose from 14,454 to 14,908, which was not traced to its cause. The record was therefore renewed by run r48 on the final RTL, rather than from run r47's layout: its wire length of 2.407 million um is 2.5% above run r47's 2.349 million, outside the record's 2%, so a record from run r47 would have failed the release run. Run r49 is the release run on the renewed record.

Results
-------

Run r49, the release run, after the record of run r48:

.. code-block:: text

   SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan-top (14 s)
   PASS boundary-budget (222 s)
   PASS  bench        14 of 14 items passed
   signoff: signoff/cns_top_133.toml: 0 failed items, verdict 'SIGNOFF PARTIAL cns_top_133'

Figures
-------

The partition's RTL and flow did not change, and its final layout equals run r43's. The top's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r43 (first mend, old outline)
     - Run r48
   * - Die
     - 3,437.76 x 2,253.66 um, 7,747,542 um2
     - 3,437.76 x 2,317.92 um, 7,968,453 um2
   * - Strip rows, utilization after placement
     - 124, 62.37%
     - 141, 54.3%
   * - Top's own cells and area in synthesis
     - 26,296, 645,535 um2
     - 25,373, 634,847 um2
   * - Setup, slow corner, func and bist / shift
     - +0.170 / +0.553 ns
     - +0.219 / +0.807 ns
   * - Hold, fast corner
     - +0.093 ns
     - +0.073 ns
   * - Power at the peak workload
     - 226.66 mW
     - 226.65 mW
   * - Top IR drop, VDD / VSS
     - 0.712% / 0.691%
     - 0.819% / 0.744%
   * - Electromigration, worst ratio at the top
     - 0.590
     - 0.507
   * - Latency, testbench
     - 105 cycles
     - 105 cycles

The top's worst setup path now starts at the median unit (``u_frame_path/u_median/half`` to ``unprotected[48]``), no longer at the frame assembler's arrival records. The worst hold path is an ADC data input into its FIFO's input register (``adc0_data[0]``). The top's worst drop moved from the terminal of ``u_part3`` to a clock buffer of the strip at (895.9, 680.9) um, 9.83 mV on VDD, still inside the top's 1.3%.

Not run
-------

``make bench-delay`` and ``make bench-fails`` were not run on this RTL. The drop maps and the documents' figures were made from run r48's build by the project's report targets, since run r49's layouts equal run r48's.
