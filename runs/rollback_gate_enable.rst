Rollback gate enable
====================

The third clean ``make signoff`` (4285ef0) built the top's clock tree on the
routed slice's views. Its repair after the tree left one setup miss, the
enable of the rollback sequencer's clock gate, at -53.5 ps at SS. It was the
same path that trial top v8 had left at -18.0 ps at global route (design
review R29). The enable was the OR of the four slices' ``err_ue`` outputs
with the warps' rollback flags, and it ran from the slices' east column to
the gate seated near the clock root in the logic strip. The log gates had
met the same case (record Registered log enables) and were fixed at their
cause, so the rollback gate takes the same fix.

Fix
---

RTL 9416ab7 adds two registers on the free branch of ``shader_rf``.
``rollback_arrival`` (32 bits) holds, one cycle after ``err_ue``, the warps
that raised it with their rollback flag clear, and ``rollback_wake`` is its
OR. The gate's enable is ``rollback_wake`` or the sequencer's busy state, and
the sequencer takes its requests from ``rollback_arrival`` instead of the
slices' outputs. A rollback therefore begins one cycle later. The
specification's sequencer table gives the new cycles (arrival at e + 1, the
first sample of ``warp_busy`` at e + 4, the walk at e + 5 or later). The
slice's RTL did not change, and its synthesized netlist was identical to the
one before.

Checks run on 9416ab7:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - top bench (``signoff run --only lock,design,bench``)
     - 16 of 16 runs pass; campaign 47 injections, 4 silent of the known case, 0 hang
   * - top coverage (``--only coverage``)
     - PASS
   * - top mutants (``--only mutants``)
     - PASS
   * - ``make model``
     - no error, 5,560,380 and 4,172,272 states

Top layout on 9416ab7
---------------------

The top's stages ran again in the same build, on the routed slice's views of
that build. The stage logs were lost with the build's machine, so the
figures below are the ones read from them during the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup (SS)
     - Hold
   * - floorplan
     - 3 min 43 s
     -
     -
   * - placement
     - 14 min 7 s
     -
     -
   * - clock tree
     - 9 min 27 s
     - +0.003 ns
     - -19.06 ps at ``u_safety_reset_sync.stage1``/SI (shift path)
   * - global route
     - 8 min 11 s
     - +1.01 ps
     - +10.0 ps (the repair's margin)

Global route had no overflow. The rollback enable no longer appears among the
worst paths. The top's detailed route was stopped when the slice's third
ECO round started, since both would not fit in memory side by side, so the
routed top of this RTL has not been measured.
