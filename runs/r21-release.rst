r21 and r22: release runs
=========================

Each release run is ``make signoff SIGNOFF_RUN_ARGS=--release`` in a fresh clone of the repository, placed beside the project's checkout so that the sign-off command compares the locked limits, with ``build/`` a link to an empty folder under ``/var/cache``. ``make signoff`` rebuilds both levels from the committed files, runs the sign-off command whole on the partition and then on the top, and then the project's own checks. The release bars allow nothing open, and the record check compares every main figure with ``runs/signoff.csv``.

r21, commit d2bb51a
-------------------

The run took 78 minutes (21:36 to 22:54). The flow rebuilt both levels in 13 minutes, and the layouts came out byte for byte the same as those that the record of r20 was taken from. Both whole runs passed with ``--release``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cns_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1049 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=225.58 period_ns=7.518 setup_slack_ns=1.0371 hold_slack_ns=0.070704 ...
    SIGNOFF PASS cns_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed but the last, which writes the power-integrity reports:

::

    PASS partition-feeds
    PASS prove-part
    PASS check-floorplan-part
    PASS check-floorplan-top
    PASS scan-sim-part
    PASS scan-sim-top
    PASS bist-netlist
    PASS reset-check
    PASS flat-timing
    PASS em-check
    PASS handoff-timing
    PASS check-handoff-sdc
    FAIL pi-reports

The drop map script took an included file's ``[power]`` table only where the configuration had none. Since the partition's configuration sets the power window in its own ``[power]``, the feed points from ``signoff/cns_part.feeds.toml`` were lost, and the script stopped, as it should, on the mismatch with the run (259 sources in the run, 0 read). Commit d1ab6fa merges included tables key by key. The top's reports were written.

In a release, the sign-off command leaves out the kit's extra DRC rules at a level of over 10,000 cells. The whole run of r20 ran them on the top's earlier route, and all passed. The same layout as r21's was also given to ``signoff run --only drc`` outside the release, on a loaded machine. Its main decks passed, but one extra deck had not finished after 180 minutes and the check ended in an error, so the extra rules are unchecked on the released route.

r22, commit d1ab6fa
-------------------

The run was started at 22:55 with the drop map fix and nothing else changed, and took 72 minutes. Both whole runs gave SIGNOFF PASS with ``--release`` and the lock compared, every one of the 13 own checks passed, pi-reports included, and every figure in both report.json files equalled r21's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (commit 9f65325)
     - r21 (commit d2bb51a)
   * - Partition setup slack, slow corner (ns)
     - +0.803
     - +0.058
   * - Top setup slack, slow corner (ns)
     - +1.292
     - +1.037
   * - Partition hold slack, fast corner, worst mode (ns)
     - +0.062 (shift)
     - +0.096 (func, shift and bist)
   * - Top hold slack, fast corner, worst mode (ns)
     - +0.074
     - +0.071 (func, shift and bist)
   * - Partition power at the workload (mW)
     - 40.4 (whole run)
     - 50.95 (10 to 69 us)
   * - Top power at the workload, partitions included (mW)
     - 181.8
     - 225.6
   * - Partition IR drop, VDD and VSS
     - 0.034%, fed over its whole TopMetal1 pins
     - 0.040% and 0.043%, fed at the top's 259 and 270 TopVia2 cuts
   * - Top IR drop, VDD and VSS
     - 0.730% (worst rail)
     - 0.733% and 0.712%
   * - Electromigration, worst ratio to the bound
     - 0.43 (partition), 0.58 (top)
     - 0.58 (top, ``em-check``)
   * - Signal wire, partition and top (um)
     - 1,163,223 and 2,123,570
     - 1,349,354 and 2,083,286
   * - Die area, partition and top (um2)
     - 1,318,728 and 7,747,542
     - 1,318,728 and 7,747,542, within the outline goals
   * - Synthesized cells, partition and top's own
     - 14,114 and 19,648
     - 14,092 and 19,663
   * - Flat timing across the hierarchy, worst setup and hold (ns)
     - passed
     - +0.098 (inside ``u_part3``) and +0.071

The partition's setup margin is smaller than in r16. Its flow now times the mode pins' paths and limits every slew to 1 ns, its route came out at -0.293 ns, and the eco stage kept its fourth round at +0.252 ns in the flow, which sign-off, with 12% more capacitance at the slow corner, reads as +0.058 ns. The power rose mainly because the workload is now counted only while frames stream.
