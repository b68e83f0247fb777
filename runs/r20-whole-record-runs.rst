r20: whole record runs and the TopMetal2 spacing fault
=====================================================

Both levels were built with ``make`` at commit 9c47694 and signed off whole, one level after the other, with ``signoff run ... --record``. The partition's layout was rebuilt later in a second folder and came out byte for byte the same, so these layouts are the ones that ``make`` gives at that commit.

Partition
---------

The partition's whole run gave SIGNOFF PASS in 18 minutes, with 29 checks passed and none open. Its figures equalled the record already in ``runs/signoff.csv``, so the file did not change.

::

    PASS  ir           2 of 2 items passed, 920 s
            note: static, with ideal supplies: VDD at the 259 points of power.sources; VSS at the 270 points of power.sources
    PASS  drc          3 of 3 items passed, 1103 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=50.952 period_ns=7.518 setup_slack_ns=0.057827 hold_slack_ns=0.095518 ...
    SIGNOFF PASS cns_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drop is 0.040% on VDD and 0.043% on VSS at 50.95 mW, against the specification's 0.3%.

Top
---

The top's whole run took 48 minutes, and failed one DRC item:

::

    FAIL  drc          3 of 4 items passed, 2895 s
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
            line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at
            (1708.88, 496.07) in cns_top
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=225.37 period_ns=7.518 setup_slack_ns=0.98298 hold_slack_ns=0.078223 ...
    SIGNOFF FAIL cns_top (not signed off): 29 passed; failed: drc

Every other check passed. The drop was 0.761% on VDD and 0.832% on VSS at 225.4 mW, against 1.3%. The power is now the whole engine's, with the four partitions' power taken from the partition's run and the workload counted from 10 to 69 us.

The marker lies between a signal wire and a supply strap. The router had taken the net of a repair buffer in the south strip (``rebuffer1764`` to ``rebuffer1763``) 280 um along TopMetal2, on the track at y = 494 um, 2.14 um below the 20 um VDD strap whose lower edge is at y = 497.14 um. The technology LEF gives TopMetal2 a spacing table with 5 um beside a wide wire over a parallel run of 50 um, but the router kept only 2.14 um. The top's TopMetal2 straps are 20 um wide with 12 um gaps, and no track in a gap keeps 5 um from both sides. Commit df6176f therefore ends the top's signal routing on TopMetal1, in global and detailed routing and in the eco stage. The 83 TopMetal2 segments of the old route moved to lower layers.

The top's flow on the new route kept the eco stage's first round:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9c47694
     - df6176f
   * - Flow setup slack, slow corner (ns)
     - +1.013
     - +1.122
   * - Flow hold slack, fast corner (ns)
     - +0.078
     - +0.076
   * - Sign-off setup slack, slow corner (ns)
     - +0.983
     - +1.037
   * - Sign-off hold slack, fast corner, every mode (ns)
     - +0.078
     - +0.071
   * - Signal wire (um)
     - 2,080,928
     - 2,083,286
   * - Cell area (um2)
     - 625,377
     - 627,998

The sign-off figures for df6176f come from ``signoff run --only size,placement,timing,routing --record``, which renewed those rows of ``runs/signoff.csv``. The power row is the whole run's on 9c47694, since a run with ``--only`` does not take the partition run's power, and the two layouts differ only in those 83 segments. The release run compares all of them again.

The project's floorplan check then failed on the new settings, since its targets wanted the top's signals to reach the plan's top layer. The targets now name TopMetal1 as the signals' last layer with the reason, the check still bounds every range by the plan's Metal1 to TopMetal2, and a planted fault that asks for TopMetal2 fails it (commit d2bb51a).
