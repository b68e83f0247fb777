Integration notes
=================

These notes are for you if you place Rodriguesa-CNS on a readout chip. The engine is delivered as the hardened top ``cns_top``, which contains four copies of the hardened partition ``cns_part`` and two output buffer macros. The interface document gives the behaviour at the ports, and the specification gives the architecture.

Views
-----

``make handoff`` builds the views of both levels and collects them in ``build/handoff/``, with ``manifest.txt`` giving each file's SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``cns_top.gds`` (with the partitions and macros merged in), ``cns_part.gds``
   * - Abstract
     - ``cns_top.lef``, ``cns_part.lef``
   * - Timing
     - ``cns_top_slow.lib``, ``cns_top_typ.lib``, ``cns_top_fast.lib``, and the same for ``cns_part``
   * - Netlist
     - ``cns_top.v``, ``cns_part.v``
   * - Parasitics
     - ``cns_top_slow.spef``, ``cns_top_typ.spef``, ``cns_top_fast.spef``, and the same for ``cns_part``
   * - Constraints
     - ``constraints/cns_top_func.sdc``, ``constraints/cns_top_shift.sdc``, ``constraints/cns_top_bist.sdc``, the common ``constraints/cns_top.sdc``, and the same for ``cns_part``

Each Liberty view is written in a session with only its corner loaded, from the functional constraints without their input drivers, so that no arc carries a driving cell's delay. The timing model leaves out exceptions given with ``-to`` or ``-through``, such as the false path to the scan outputs in the functional mode, so it can be tighter than the block there. The top's views time the partitions through the partitions' own views. The SPEF files come from the router's extraction with the kit's nominal RC rules. For timing across both levels, read ``cns_top.v`` and ``cns_part.v`` with their SPEF files, each partition instance with its own path, as the flat timing check does.

Source a mode file from the folder that holds ``constraints/``, since it sources the common file by that path. The common file also sources the sign-off tool's SDC helper (``/opt/signoff/sdc.tcl``), which defines the port budgets' arrival commands.

Outline and pins
----------------

The top is an L, notched at its southeast corner for the link serializer. Keep the notch free of the engine's wiring, since the engine has no pins, straps or obstructions there. The ADC ports, ``clk``, ``rst_n``, the TAP and the test ports are on the west edge. The uplink is on the notch's west inner edge and the downlink on its north inner edge, so that both face the serializer. The engine routes signals on Metal1 to TopMetal2, and the partitions use Metal1 to TopMetal1.

Power
-----

The engine takes its supply from the chip grid on TopMetal2 at five taps per rail, three on the south edge and two on the west edge, none on the notch. Each west tap must land on at least 25 um of TopMetal2. Sign-off of the engine's static IR drop assumes that these ten taps are ideal, and the engine's share of the 2% budget at 1.25 times the peak workload's power is 1.3% for the top's grid and 0.3% for a partition's. The chip grid must keep its own drop to the taps within what is left.

Clocks and resets
-----------------

All six clocks are asynchronous to each other, and you may bring them in with any phase. The ADC clocks must be within 1% of 64 MHz and may differ from each other by a small offset, which the engine absorbs by dropping a frame now and then. Hold each reset for at least its minimum length with its clocks running. You may assert the resets in any order and at any time. Releasing ``rst_n`` starts a 256-cycle memory clear, and the engine then takes the next frame whose sync word arrives.

Test
----

Scan has 15 chains, each in one clock domain, on ``scan_in[14:0]`` and ``scan_out[14:0]``. Shift at 20 MHz with ``test_mode`` and ``scan_en`` high. In ``test_mode`` every reset synchronizer passes its raw reset through, so hold the resets high while you shift. The memory BIST is run through the TAP, which is an embedded TAP and is not part of the chip's boundary scan. Connect it behind the chip's own TAP or bring it to pins, and write its IDCODE manufacturer field at integration if your chip needs one.
