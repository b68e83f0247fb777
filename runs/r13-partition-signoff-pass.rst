r13: partition sign-off passes with the planted memory faults
==============================================================

After the settings run (r08) the partition's mutant check caught 25 of 30 against the bar of 26. Three of the five survivors sat in the BIST expansion (``part_bist``): the fail-bit clear stuck at 0, the BIST write enable stuck at 1 and the port select inverted. With fault-free memories none of them changes ``BIST_STATUS``, since a run that never reads, never clears or tests the ports in the other order still reports no fail.

The bench gained the ``memfault`` run and a model of the two-port macro that wraps the kit's functional core and can hold one read data bit of one port stuck at 1, planted by the bench through a package. The run stops the ADC ports so that the BIST run starts about 23 cycles after Update-DR, plants a stuck bit in port A of partition 1's ``u_coef1`` during the two port A passes and one in port B of partition 2's ``u_notch`` during the two port B passes, and requires fail bits 10 and 23 alone. The swap falls 103 cycles after the last port A read and 154 cycles before the first port B read, as a trial with a tracing copy of the model showed. A second run with nothing planted must report no fail.

The first mutant run (r11) still read 25 of 30, because the partition's design file lists its own bench runs and did not yet name ``memfault``. With it added, the three BIST survivors were caught by ``memfault``:

::

    5,all,caught,test=memfault,rtl/part_bist.sv:137: u_bist.clr_at_pins stuck at 0
    22,all,caught,test=memfault,rtl/part_bist.sv:41: u_bist.wen_q stuck at 1
    25,all,caught,test=memfault,rtl/part_bist.sv:41: u_bist.port_q inverted

The whole run of ``signoff/cns_part.toml`` at commit 8b510c5, on the layout of commit cb3ec13 (no flow input changed since), took 17 minutes and was recorded into ``runs/signoff.csv``:

::

    PASS  gatesim      22 of 22 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 608 s
            note: survivor 10 (all): rtl/part_sequencer.sv:255: 'update_set == 1'(s)' stuck at 0 ...
            note: survivor 28 (all): rtl/part_bist.sv:189: u_bist.en_d stuck at 0 in 'en_q | en_d' ...
    PASS  ir           2 of 2 items passed, 856 s
    PASS  drc          3 of 3 items passed, 1029 s
    SIGNOFF PASS cns_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r13
   * - Mutants caught, main draw (bar 26 of 30)
     - 23
     - 28
   * - Mutants caught, control draw (bar 14 of 20)
     - 20
     - 20
   * - Gate-level runs passed
     - 18 of 18
     - 22 of 22
   * - Setup slack, slow corner (ns)
     - +0.803
     - +0.803
   * - Hold slack, fast corner (ns)
     - +0.062
     - +0.062
   * - Static IR drop, VSS (% of supply, limit 0.3)
     - 0.034
     - 0.034
   * - Coverage, lines and branches (%)
     - 99.6, 98.0
     - 99.6, 98.0

The two survivors are left as they are, since no input from the top reaches them. Survivor 10 removes one term of the coefficient-busy flags that matters only when two of a set's slots fall two cycles apart, which the partition's fixed slot schedule never produces. Survivor 28 drops the second term of the functional write block at BIST entry, which differs from the other three terms only after a BIST_EN pulse of a single cycle, while the BIST sequencer holds BIST_EN high for a whole run.

``make em-check`` on this run's current files gave the same worst segment as r06, 0.427 of the bound.
