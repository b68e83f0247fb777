Run r29: both levels at 150 MHz through global routing
======================================================

Release 2.0 runs the core clock at 6.666 ns in ``func`` and ``bist``. Run r29 builds both levels again at that period, with the frame assembly of commit 159252a, through synthesis, floorplan, power grid, placement, the clock trees and global routing with its repair, and stops before detailed routing. Scan flip-flops, clock gates, OCV and the clock uncertainty are in, and the macros' clock branch is built as the clock stage builds it. Nothing of the flow was tuned for the new period.

The stage ``grt`` runs the route stage's global routing and repair, saves ``6_grt.odb`` and writes the global-route parasitics of each corner. The top reads the partition's views from its ``6_grt`` stage, timed on placement estimates, since the partition has no routed layout in this run.

.. code-block:: text

   make grt-top THREADS=8 PART_VIEW_STAGE=6_grt
   make grt-modes THREADS=8
   make timing-units

Results
-------

The flow's own timing uses the flow constraints, in which ``scan_en`` and the partition's ``bist_en`` are free. ``make grt-modes`` times the ``6_grt`` stage of each level again in each sign-off mode, on the stage's own parasitics, and gives the same worst slacks in ``func`` and ``bist`` as the flow's.

.. code-block:: text

   6_grt func: slow corner, worst setup slack 0.085 ns, worst hold slack 0.225 ns, setup TNS 0.000 ns
   6_grt func: fast corner, worst setup slack 0.914 ns, worst hold slack 0.101 ns, setup TNS 0.000 ns
   6_grt func: slow corner, worst setup slack 0.341 ns, worst hold slack 0.318 ns, setup TNS 0.000 ns
   6_grt func: fast corner, worst setup slack 2.200 ns, worst hold slack 0.100 ns, setup TNS 0.000 ns

.. list-table:: Release 1.2 at 7.518 ns (its own flow run) against run r29 at 6.666 ns, after repair at global route
   :header-rows: 1

   * - Figure
     - Partition, 1.2
     - Partition, r29
     - Top, 1.2
     - Top, r29
   * - Setup, slow, before repair at global route (ns)
     - -1.115
     - -0.246
     - +1.180
     - +0.388
   * - Setup, slow, after repair (ns)
     - +0.052
     - +0.085
     - +1.000
     - +0.341
   * - Setup at placement, ideal clocks (ns)
     - +0.624
     - -0.001
     - +0.992
     - +0.423
   * - Hold, fast, after repair (ns)
     - +0.100
     - +0.101
     - +0.101
     - +0.100
   * - Global route overflow, tracks on gcell edges
     - 176 on 174
     - 1,128 on 1,097
     - 2 on 2
     - 10 on 10
   * - Cells at global route
     - 
     - 18,733
     - 
     - 26,563
   * - Utilization at global route
     - 
     - 53.9%
     - 
     - 56.1%
   * - Read data registers' lead over the macro clock, clock stage (ns)
     - 0.936 to 0.999
     - 0.767 to 0.834
     - 0.940
     - 0.962 to 0.963
   * - The same at global route (ns)
     - 
     - 0.724 to 0.946
     - 1.36 routed (r23)
     - 1.698 to 1.714

The partition's miss at placement is 1 ps on five scan enable pins of the notch's output register, a flow-only path with ideal clocks, which the clock stage removes. Both levels meet setup at the slow corner and hold at the fast corner after repair at global route, in every mode.

Slack by unit
-------------

``scripts/timing/unit_table.py`` sorts every endpoint within 1 ns of a setup miss at the slow corner, or within 0.3 ns of a hold miss at the fast corner, into units by its instance path and startpoint. A path from or to a macro pin, or into a register named ``dout_q``, counts as an SRAM pin register. A path from a port counts as the level's boundary, and at the top a path to or from a partition pin as the partition boundary. Paths from ``scan_en`` exist only in the flow constraints. "Met" means that no endpoint of the unit is that close.

.. list-table:: ``cns_part``, setup at the slow corner (ns)
   :header-rows: 1

   * - Unit
     - Placement WNS
     - Global route WNS
     - Failing
     - Worst endpoint at global route
   * - MAC
     - +0.766
     - +0.085
     - 0
     - ``u_fir_lms/g_product_row[0].g_bit[19].g_live.live_q``
   * - LMS update
     - +0.621
     - +0.217
     - 0
     - ``u_fir_lms/wb_data[40]``
   * - Notch
     - +0.071
     - +0.131
     - 0
     - ``u_notch_filter/reduced[30]``
   * - BIST compare and fail bits
     - +0.781
     - met
     - 0
     -
   * - Sequencer
     - met
     - met
     - 0
     -
   * - Partition boundary
     - +0.308
     - +0.123
     - 0
     - ``u_bist/men_q`` from ``bist_men``
   * - SRAM pin registers
     - +0.458
     - +0.384
     - 0
     - ``u_bist/b_dout_q[2][0]``, scan input
   * - Scan enable, flow only
     - -0.001 (5 endpoints, TNS -0.005)
     - +0.263
     - 0
     - ``u_write_buffer/mem_addr[7]``
   * - Others
     - +0.670
     - +0.650
     - 0
     - ``u_write_buffer/count[2]``

.. list-table:: ``cns_top``, setup at the slow corner (ns)
   :header-rows: 1

   * - Unit
     - Placement WNS
     - Global route WNS
     - Failing
     - Worst endpoint at global route
   * - Median loop
     - +0.530
     - +0.341
     - 0
     - ``u_frame_path/u_median/equal[29]``
   * - Partition boundary
     - +0.423
     - +0.529
     - 0
     - ``u_part2/scan_in[1]``
   * - Top boundary
     - +0.904
     - +0.590
     - 0
     - ``u_output_buffer/mem_men``
   * - BIST compare and fail bits
     - met
     - +0.840
     - 0
     - ``part_fail[29]``, reset pin
   * - SRAM pin registers
     - +0.622
     - met
     - 0
     -
   * - Scan enable, flow only
     - met
     - +0.437
     - 0
     - ``u_tap_controller/fail_held[9]``
   * - Others
     - +0.967
     - +0.737
     - 0
     - ``u_frame_path/g_port[1].u_fifo/read_gray[2]``

Hold at the fast corner after repair at global route is at least +0.101 ns in every partition unit and +0.100 ns in every top unit. The least is on the partition's ``cfg_data`` registers and the top's ADC input registers, which hold repair left at its margin of 0.1 ns. No TNS is listed, since no endpoint fails at global route.

Partition budgets
-----------------

The partition's budgets come from ``make boundary-budget BUDGET_RUNS=...`` on run r27's sign-off netlists and parasitics of both levels, flat, at the slow corner in ``func``. For each partition pin it gives the top's share up to the pin and the partition's side after it at 6.666 ns, and the specification, section Boundary budgets, gives the split. The ``cfg_data`` pins have no budget that leaves both sides a margin on release 1.2's layouts. At 4.35 ns, four bits into ``u_part0`` are over on the top's side by up to 0.327 ns and 28 bits are short on the partition's side by up to 0.273 ns. In run r29 the partition's repair met 4.35 ns on every ``cfg_data`` path, and the top met the partition's view, so the conflict belongs to release 1.2's layouts. Flat timing needs routed layouts and was not run.

Clock lead of the macros
------------------------

The partition's macros lead their read data registers by 0.724 to 0.946 ns at global route, within the plan of 0.6 to 1.0 ns. The top's output buffer macros lead theirs by 0.96 ns at the clock stage, on placement estimates, and by 1.70 ns at global route, far outside the plan and above release 1.2's routed 1.36 ns. The branch is built on placement estimates, which read its repeated trunk slower than the global-route estimates do. The top's setup at the macro pins keeps more than 1 ns, so the lead costs nothing at 6.666 ns yet, but it is the planned skew that the clock stage misses.

Proposals for step 2
--------------------

No unit misses setup or hold at global route, so no pipeline stage is needed by this run. Detailed routing can still take the thinnest margins. The partition, routed on as a by-product of the continuous integration steps, read -0.098 ns after detailed routing and +0.139 ns after the eco stage. Global routing repeated in another session moved one partition path by 0.3 ns. The proposals below are for the units with less than 0.25 ns at global route, in the order to try them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Margin at global route (ns)
     - Placement, sizing or clock first
     - RTL stage if that fails
     - Latency spent of the 15 spare cycles
   * - MAC
     - +0.085
     - Size the Booth product rows that the updated word ``wb_data`` feeds
     - A register on the updated word ahead of the Booth rows, with the accumulator's word timing moved one cycle
     - 1
   * - Partition boundary, ``bist_`` inputs
     - +0.123
     - Place the partition's ``bist_`` registers at the pins, and the top's BIST sequencer nearer the row
     - One more register on the broadcast ``bist_`` bus at the top, with the compare delay and the BIST_EN idle cycles moved with it
     - 0, the BIST path is not in the frame latency
   * - Notch
     - +0.131
     - Size the reduction that follows the notch read register
     - A register inside that reduction, within the channel's four-cycle slot
     - 1
   * - LMS update
     - +0.217
     - Place the sequencer's ``lms_mu`` register near the update logic
     - A copy of ``lms_mu`` registered inside the FIR module, loaded before the first update of a frame
     - 0
   * - Top macro lead
     - lead 1.70 against 0.6 to 1.0
     - Time the macro branch on global-route estimates in the clock stage, or trim it again after global routing
     -
     - 0
   * - Partition boundary, ``cfg_data``
     - budget split open on 1.2's layout
     - Buffer the top's ``cfg_data`` nets to ``u_part0``
     - A register on ``cfg_data`` at the top, in front of the partitions
     - 0, a configuration write is not in the frame latency

At most 2 of the 15 spare cycles would be spent, against the 10 that may be.

The sign-off command's slack check on that routed partition (``signoff run signoff/cns_part.toml --only slack,goals``) passed all 63 items at 6.666 ns, with setup +0.114 ns and hold +0.104 ns, and the goal ``period_ns`` at most 6.666 was met. Its die area goal measured nothing in a partial run.

Continuous integration steps
----------------------------

The flow steps of ``make ci`` passed at 6.666 ns at commit 2dd8505 (``make ci THREADS=8`` with those steps). There the top reads the partition's views from its final layout, as continuous integration does, so ``place-top`` routed the partition in detail on the way. The early sign-off runs passed lock, sdc, constrained and exceptions at both levels with no failed item.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``place-part``
     - PASS
     - 7
   * - ``check-place-part``
     - PASS, 11 of 11 items
     - 6
   * - ``equiv-part``
     - PASS, exit 0
     - 7
   * - ``early-part``
     - PASS, SIGNOFF PARTIAL with 0 failed items
     - 19
   * - ``check-floorplan-part``
     - PASS, 22 of 22 items
     - 8
   * - ``place-top``
     - PASS
     - 114
   * - ``early-top``
     - PASS, SIGNOFF PARTIAL with 0 failed items
     - 38
   * - ``check-floorplan-top``
     - PASS, 44 of 44 items
     - 12

The top again with the final frame assembly
-------------------------------------------

The frame window changed once more after this run (commit c6264f5, run record r30), which touches only the top's frame assembler. ``make grt-top THREADS=8 PART_VIEW_STAGE=6_grt``, ``make grt-modes`` and ``make timing-units`` ran again at commit d88cd0a. The partition's stages were not rebuilt, since its inputs did not change, and its figures above stand.

.. list-table:: ``cns_top`` at global route, r29 (commit 2dd8505) and again (commit d88cd0a)
   :header-rows: 1

   * - Figure
     - r29
     - Again
   * - Setup, slow, after repair, ``func`` and ``bist`` (ns)
     - +0.341
     - +0.398
   * - Hold, fast (ns)
     - +0.100
     - +0.101
   * - Median loop, worst setup endpoint (ns)
     - +0.341
     - +0.398, ``u_frame_path/u_median/remaining[2]``
   * - Partition boundary, worst setup endpoint (ns)
     - +0.529
     - +0.484
   * - Top boundary, worst setup endpoint (ns)
     - +0.590
     - +0.842
   * - Global route overflow, last pass
     - 10 tracks on 10 edges
     - 8 tracks on 7 edges
   * - Read data registers' lead over the macro clock at global route (ns)
     - 1.698 to 1.714
     - 1.614 to 1.617

No unit fails, and the proposals above stand.

Run times
---------

On 8 threads, ``make grt-top THREADS=8 PART_VIEW_STAGE=6_grt`` took 64 s from the partition's floorplan to the top's global routing. The partition took 0 s for the floorplan and the grid, 5 s to place, 7 s for the tree and 9 s to global routing, its three views 1 s each, and the top 4 s to synthesize, 7 s to place, 20 s for the trees and 13 s to global routing. ``make grt-modes`` took about 10 s a level and mode.

Not checked
-----------

- The top was not routed in detail, the partition only on the way of the continuous integration steps, and no whole sign-off, flat timing or own check ran at 6.666 ns. ``signoff/pending`` lists the record check, whose period and slack figures are release 1.2's, for both levels.
- The top's partition views are timed on placement estimates of the partition's global-routed stage, without parasitics, so the top's boundary slack is an estimate.
- The partition's global route overflow rose from 176 to 1,128 tracks with the repair that the new period asks for. The by-product route of the partition ended with no router markers.
- ``design.json`` and the partition's design file gave 7.518 ns in this run; the bench moved to 6.666 ns afterwards (run record r30).
