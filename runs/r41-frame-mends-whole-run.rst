Run r41: the frame assembly and TAP mends, whole run
=====================================================

The frame assembler now judges a sync word that waits at its FIFO head by when it arrived, drops at most one frame while the engine waits for a free frame register half, judges a dropping port's held sync word against the window, and drops a fast port's surplus frame at its second lead. The TAP shows BIST_STATUS only once done and running have settled, with the fail bits of the run that set done. This run is ``make signoff THREADS=8 RUN_NAME=r41 SIGNOFF_RUN_ARGS=--release`` in a fresh clone of commit 2ee9674 with an empty ``build/``, in 60 minutes.

A first whole run, r40, of commit 9e85fbb, was stopped after the partition's sign-off. Its bench had failed on the testbench's ADC fault run, where one port runs 8% fast:

.. code-block:: text

   [adc_faults] port 3 dropped a frame 0 times, ports 0 to 2 absent in 3, 3 and 3 frames
   ERROR at 76014.398 ns: the fast port never dropped a frame by the 17-word rule

With the window applied to waiting sync words, a fast port never holds 17 words as a frame ends, because the window cuts the frames when it leads by 14 words. Release 2.0 reached the 17-word drop only through frames that broke the window. Commits 78d4b40 and 2ee9674 add the drop at a fast port's second lead, and the testbench then passes at both clocks, with one to two drops and each other port absent once. The partition of r40 was byte for byte release 2.0's.

Result
------

.. code-block:: text

   SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       12 of 17 items passed, 0 s
           fail cell_area_um2: 7.4064e+05, recorded as 6.6982e+05 (within 1.34e+04)
           fail excepted_endpoints: 14454, recorded as 6066 (within 0.02)
           fail synth_cells: 26296, recorded as 21267 (within 425)
           fail timed_endpoints: 53087, recorded as 50106 (within 1e+03)
           fail wire_length_um: 2.3399e+06, recorded as 2.1829e+06 (within 4.37e+04)
   SIGNOFF FAIL cns_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   FAIL check-floorplan-top (12 s)
   FAIL utilization: 62.37% of the strip (2761.4 x 468.7 um): cells 708280 um2, macros 98977 um2, 153 cells outside it; planned 54.0% at the start, accepted 51.0 to 57.0%

Every other check of both levels passed, and 16 of the 17 own checks. The record failed only because the top's figures moved with the new logic, and ``signoff run signoff/cns_top.toml --record`` on this run's layout renewed them (commit 92df0a5), with SIGNOFF PASS. The excepted endpoints rise because the FIFO's newest word now feeds the arrival records, so the words' crossing bound covers more registers.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release 2.0 (r39)
     - r41
   * - Cells synthesized, the top's own
     - 21,267
     - 26,296
   * - Setup, slow corner, func and bist / shift (ns)
     - +0.262 / +1.586
     - +0.170 / +0.553
   * - Hold, fast corner (ns)
     - +0.083
     - +0.093
   * - Power at the workload (mW)
     - 223.24
     - 226.66
   * - IR drop, VDD
     - 0.710%
     - 0.712%
   * - Electromigration, worst ratio
     - 0.748
     - 0.590
   * - Placed utilization of the strip
     - 56.6%
     - 62.37%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 26 of 30 / 16 of 20

The thinnest boundary margin is now 0.231 ns (``bist_*``, the top's side), and the macros lead their registers by 0.705 to 0.908 ns.

Utilization
-----------

Synthesis of the top's own logic, by commit:

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells, of them registers
     - Change
   * - 5b9caa9, release 2.0
     - 21,273 (6,937)
     -
   * - 45b4287, arrival records, drop once a wait, held grace
     - 24,377 (7,212)
     - +3,104
   * - 78d4b40, fast port's surplus drop
     - 25,483 (7,244)
     - +1,106
   * - 2ee9674, held sync word judged, the lead by the ports led
     - 26,302 (7,268)
     - +819

Of the cells, many are gates upsized on the frame start path (``nand2_2`` 3 to 562, ``inv_2`` to ``inv_8`` 53 to 418). A synthesis of 2ee9674 with the arrival records switched off gives 23,436 cells, so the records and their comparisons take about 2,900. Placement then adds the same repair area as before (about 52,000 um2), and the strip goes from 56.6% to 62.37%. The placer's price of repair area against slack, lowered to 0.3 and 0 before global placement, gave 62.3% and 62.2%, since that repair is for slew, load and fanout. The outline is at its goal, so the strip cannot grow. A lighter form that judges each sync word as it reaches its head, from the FIFO levels, with the result registered, was begun and not finished: it moves the frame start by a cycle, and the frame assembler bench's cycle-exact cases failed on it. The miss is listed in ``signoff/pending``, and CI counts that step as open.

Mutants
-------

The top's mutant draw changed with the RTL. The bench of the sign-off leaves these alive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught or covered by
   * - 0
     - ``one_leader`` never set, so no surplus drop as a frame opens
     - ``fast_port_tb`` and ``frame_assembler_tb`` (``make unit-benches``)
   * - 23
     - ``dispatch_busy`` stuck at 0 in ``idle``
     - proved to change no output (``make prove-top-mutants``)
   * - 29
     - the arrival record of a sync word read in its own cycle never used
     - ``fast_port_tb``, ``frame_window_tb`` and ``make adc-rates``
   * - 31
     - ``purge_first`` of port 0 set in every cycle that takes input
     - ``fast_port_tb`` and ``make adc-rates``
   * - 102
     - no arrival record ever found
     - ``frame_assembler_tb``, ``frame_window_tb`` and ``make adc-rates``
   * - 104
     - the held sync word's window check inverted
     - ``fast_port_tb`` and ``frame_assembler_tb``
   * - 105
     - port 0's reset ignored when a record is written
     - not caught. A record can then be written in the cycles of a port reset, when the FIFO's count falls to 0, and matches a sync word 64 words later. No bench resets a port when its newest word is a sync word.
   * - 106
     - ``cmd_valid`` never reset
     - proved to change no output (``make prove-top-mutants``)

Each of the five caught mutants was applied by hand to a copy of ``rtl/frame_assembler.sv`` in a scratch clone, and ``make unit-benches`` and ``make adc-rates`` were run on it. 26 of 30 and 16 of 20 meet the bars of 26 and 14 exactly and with two to spare.

Not run: the ADC rate grids, which run r42 measured on this RTL, and the layout of the lighter form.
