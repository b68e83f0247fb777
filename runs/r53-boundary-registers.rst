Runs r53 and r54: the top's boundary registers held at the partition pins
==========================================================================

Run r51 left the top's side of the ``out_*`` budget without margin. The grid change for rule TM2.bR had moved the top's placement, and ``make boundary-budget`` failed on it:

.. code-block:: text

   budget-margin: func out_*          69 pins, budget 3.000 ns, top share 3.052 (u_part0/out_valid), margin -0.052, partition room 4.868 (u_part2/out_data[6]), margin +1.868, MISS
   budget-margin: FAIL, 2 budgets without margin on one side

Each run below is ``make signoff THREADS=8`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Options
     - Wall time
     - Result
   * - r53
     - 8408242
     - ``--record``, on the layouts that its first attempt built from an empty ``build/``
     - 127 minutes, beside run r54
     - SIGNOFF PASS at both levels; 18 of 18 own checks passed; the top's row of ``runs/signoff.csv`` renewed
   * - r54
     - 5094056
     - ``--release``, empty ``build/``
     - 107 minutes, beside run r53 and a CI run
     - SIGNOFF PASS with the release bars at both levels; 18 of 18 own checks passed; final DEF and netlists of both levels equal run r53's

A first attempt at r53 gave ``--record`` and ``--release`` together, which the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). It was stopped in the own checks and started again with ``--record`` alone on the same build.

Cause
-----

The register behind ``u_part0/out_valid`` is ``slot_valid``, whose loads are the output buffer's write logic beside the buffer macros. Nothing in the flow held it near its pin, so timing-driven global placement pulled it towards those loads. In run r51 it stood at (2092.3, 525.4) um, 1.9 mm east of the pin at (202.6, 618.2) um, behind three ``sg13g2_buf_1`` repeaters. Flat timing of the path kept 2.49 ns, so no repair had a reason to shorten it. In run r48 the same pin kept 0.071 ns of margin. The same freedom applies to every top register that faces a partition pin, so any change elsewhere in the layout could move another one.

Fix
---

The top's place stage (``flow/cns_top/place.tcl``) now places every such register before global placement. It follows each partition pin's net through buffers, inverters and two-input multiplexers (the test-mode bypass of the partitions' reset) to the registers that drive or take it, and places each register in the strip's top rows, in order of the middle of the pins that it faces, at the free site nearest that middle. A register that faces all four partitions, such as ``med_value``, ``smp_valid``, ``part_reset`` or the BIST bus, lands near the middle of the row. The registers stay fixed through global placement, the spare cells and scan stitching, and are freed for legalization. The stage reports each one in ``reports/boundary_registers.txt``:

.. code-block:: text

   boundary registers: 631 placed, farthest 68.3 um from the strip's edge under the middle of its pins, 35 partition pins without a register

The 35 pins without a register are the scan and scan-enable pins, which run to and from the top's ports, and the ``out_valid`` and ``out_chan`` pins of ``u_part1`` to ``u_part3``, which nothing reads, since partition 0's stand for all four. Run r53's final DEF of the top equals the one that a scratch build of the same place stage gave before the run.

Figures
-------

The partition did not change. Run r53 against run r51, the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r51
     - Run r53
   * - ``out_*`` margin, top's side
     - -0.052 ns (``u_part0/out_valid``)
     - +2.296 ns (``u_part0/out_valid``)
   * - Thinnest budget margin, top's side
     - -0.052 ns (``out_*``)
     - +0.429 ns (``rst_n``)
   * - Thinnest budget margin, partition's side
     - +0.331 ns (``scan_in``)
     - +0.325 ns (``scan_in``)
   * - Setup, slow corner, func and bist / shift
     - +0.278 / +0.926 ns
     - +0.234 / +0.978 ns
   * - Hold, fast corner
     - +0.083 ns
     - +0.081 ns
   * - Strip utilization after placement
     - 54.30%
     - 54.62%
   * - Wire length
     - 2.408 million um
     - 2.498 million um
   * - Power at the peak workload
     - 226.70 mW
     - 227.43 mW
   * - Top IR drop, VDD / VSS
     - 0.824% / 0.753%
     - 0.714% / 0.695%
   * - Both levels at 1.25 times the power, VDD / VSS
     - 1.089% / 0.988%
     - 0.952% / 0.915%
   * - Electromigration, worst ratio at the top
     - 0.513
     - 0.666

The budget margins, by group:

.. code-block:: text

   budget-margin: func bist_*         60 pins, budget 4.970 ns, top share 2.799 (u_part0/bist_addr[3]), margin +2.171, partition room 5.450 (u_part0/bist_addr[6]), margin +0.480, ok
   budget-margin: func cfg_*          44 pins, budget 4.450 ns, top share 0.795 (u_part2/cfg_addr[0]), margin +3.655, partition room 5.545 (u_part0/cfg_addr[5]), margin +1.095, ok
   budget-margin: func out_*          69 pins, budget 3.000 ns, top share 0.704 (u_part0/out_valid), margin +2.296, partition room 5.117 (u_part0/out_data[5]), margin +2.117, ok
   budget-margin: func rst_n           4 pins, budget 3.350 ns, top share 2.921 (u_part3/rst_n), margin +0.429, partition room 3.834 (u_part2/rst_n), margin +0.484, ok
   budget-margin: func smp_*          76 pins, budget 4.300 ns, top share 3.300 (u_part0/smp_valid), margin +1.000, partition room 5.464 (u_part0/smp_data[8]), margin +1.164, ok
   budget-margin: func stat_*         12 pins, budget 3.500 ns, top share 0.783 (u_part0/stat_idle), margin +2.717, partition room 5.416 (u_part0/stat_ready), margin +1.916, ok
   budget-margin: func bist_fail*     32 pins, budget 3.100 ns, top share 0.445 (u_part0/bist_fail[7]), margin +2.655, partition room 4.838 (u_part1/bist_fail[1]), margin +1.738, ok
   budget-margin: func cfg_data*     384 pins, budget 4.350 ns, top share 0.836 (u_part2/cfg_data[10]), margin +3.514, partition room 5.483 (u_part0/cfg_data[26]), margin +1.133, ok
   budget-margin: func med_*          52 pins, budget 4.950 ns, top share 3.064 (u_part3/med_value[12]), margin +1.886, partition room 5.489 (u_part0/med_value[8]), margin +0.539, ok
   budget-margin: func scan_in*        8 pins, budget 4.800 ns, top share 4.096 (u_part3/scan_in[0]), margin +0.704, partition room 5.125 (u_part1/scan_in[1]), margin +0.325, ok
   budget-margin: PASS

The top's side of ``rst_n`` lost 0.6 ns, to 2.921 ns of its 3.35 ns budget, because ``part_reset`` now stands in the middle of the row and its wire reaches ``u_part3`` 1.2 mm away. Every other margin on the top's side grew, except those of ``smp_*`` (1.163 to 1.000 ns, at ``smp_valid``, which now also stands in the middle of the row) and ``scan_in`` (0.779 to 0.704 ns), which no register drives. The median bit loop still sets the top's worst setup slack. Wire length grew by 4% and power by 0.7 mW.

The top's worst drop fell to that of ``u_part3``'s terminal, which did not change. The clock tree, built again on the new placement, no longer leaves a lone buffer on a row piece in a channel, which held the worst drop in run r51. The worst electromigration ratio at the top rose from 0.513 to 0.666. It lies on a 0.26 um piece of the Metal1 VSS rail at y = 555.66 um near x = 250.6 um, in the dense block of registers that face ``u_part0``'s pins, and the top's worst vias, at 0.305, are single-cut stacks on VDD at (110.3, 559.4) um in the same block. Both pass the bound. Whether the wire is the solver's short that the power-integrity guide describes was not examined.

Not run
-------

``make bench-133``, ``make bench-delay`` and ``make bench-fails`` were not run outside CI, which ran ``make bench-133`` on commit bfa375b. No other way of holding the registers, such as a fence region or sizing up the repeaters in the ECO stage, was tried.
