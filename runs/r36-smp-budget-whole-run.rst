Run r36: whole run with the smp_* budget of 4.3 ns
==================================================

Run r34 left 0.018 ns between the top's share and the ``smp_*`` budget, so the budget became 4.3 ns, and the lead trim's window was raised by 0.05 ns with a trial delay cell that is taken out again unless it helps. This run is ``make signoff THREADS=8 RUN_NAME=r36 SIGNOFF_RUN_ARGS=--record`` from an empty ``build/`` at commit 6237c2d. A first start at commit 5f849fd was stopped during the partition's sign-off, because its ECO stage had added a delay cell that made the lead worse (run record r34).

Result
------

Both levels gave SIGNOFF PASS, with the record written in the run's clone.

.. code-block:: text

   SIGNOFF PASS cns_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cns_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   cns_part setup/func/slow_1p08V_125C  0.25272 ns, u_sequencer/slot_phase[8]$_DFF_PN0_/Q to u_notch_filter/partial[17]$_DFFE_PP_/D
   cns_part hold/func/fast_1p32V_m40C   0.10132 ns, med_value[12] to u_sequencer/med_value_q[12]$_DFF_P_/D
   cns_top  setup/func/slow_1p08V_125C  0.23576 ns, u_frame_path/u_median/high[2]$_DFF_PP0_/Q to u_frame_path/u_median/unprotected[53]$_DFF_P_/D
   cns_top  hold/func/fast_1p32V_m40C   0.074733 ns, adc3_data[6] to u_frame_path/g_port[3].u_fifo/in_data[6]$_DFF_P_/D

In the partition the trim found the lead at 0.770 to 0.977 ns and left it, since one more delay cell gave 0.541 to 0.750 ns. At the top it swapped the trunk's delay cell up to the slowest of the ladder, and the lead came to 0.909 to 0.922 ns as the ECO stage reads it.

The boundary table of this run's layouts (``make boundary-budget``) had one miss, so the run was not committed as the record:

.. code-block:: text

   budget: group scan_in*       8 pins, top share at most 4.808 ns, partition room at least 5.112 ns, flat slack 0.693 ns

The top took 4.808 ns of the 4.8 ns ``scan_in`` budget in ``func`` and ``bist``, on ``u_part3/scan_in[0]``. That pin hangs on the top's ``scan_in[6]`` port on the west edge, 3 mm away.

.. code-block:: text

   3.000    5.808 ^ input external delay
   0.312    6.120 ^ scan_in[6] (in)
   0.235    6.355 ^ rebuffer1073/X (sg13g2_buf_1)
   0.246    6.601 ^ rebuffer1075/X (sg13g2_buf_2)
   0.392    6.993 ^ rebuffer6576/X (sg13g2_buf_4)
   0.429    7.423 ^ rebuffer6916/X (sg13g2_buf_2)
   0.018    7.440 ^ u_part3/scan_in[0] (cns_part)

The share is the port's 3.0 ns budget, the top's registers clocked 0.24 ns after the partition's, and 1.63 ns of wire through four small buffers. In r34 the same pin took 4.490 ns. The partition's timing view leaves the top about 1 ns more than the budget there, so repair had no reason to buffer the wire. The flow now gives the eight scan inputs that feed the partitions 1.0 ns more input delay (commit 4360eeb). Sign-off keeps 3.0 ns. A scratch build of the top on this run's partition gave 4.020 ns for ``scan_in``, with every group keeping margin on both sides. Run r38 repeats the whole run at that commit.

What was not run
----------------

All 16 own checks passed on these layouts, the last of them beside run r38. The own checks do not read the boundary budget, which ``make boundary-budget`` gives on its own.
