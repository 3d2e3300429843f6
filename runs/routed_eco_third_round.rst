Routed ECO, third round
=======================

The clean run of 490ea4d, continued at later commits with every finished
stage's inputs unchanged, took the slice through the two-round routed ECO
(record Routed ECO in two rounds), its finish and views, and ran the slice's
sign-off at 9416ab7. It printed `SIGNOFF OPEN rf_slice` with 27 groups
passed and two open, electrical and record. The stage logs were lost with
that build's machine, so the figures are the ones read from the run's report
at the time.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - PASS, setup +10.8 ps at SS (``ctl_walk`` to ``u_bank_b.u_macro1/raddr_in[0]``), hold +16.3 ps at SS and +7.7 ps at FF
   * - clocks
     - PASS, port register skew 36.4 ps at SS, 32.6 ps at TT and 31.2 ps at FF against 62.5 ps, clock slew 39.7 ps at TT
   * - ir
     - PASS, VDD 0.42% and VSS 0.37%
   * - power
     - 72.19 mW
   * - gatesim
     - PASS, 24 of 24 runs
   * - drc, lvs, equiv, rtl, mutants, coverage, bench
     - PASS
   * - electrical
     - OPEN, one pin over the 0.32 ns slew limit, ``wire19814/A`` at 0.397 ns at SS, 0.360 ns at TT and 0.342 ns at FF, in both modes
   * - record
     - OPEN, the campaign figures are not yet in ``runs/signoff.csv``, and the wire length (4.9146e5 um) differs from the recorded 4.8016e5 um

Cause
-----

The pin is the input of a buffer that the first round placed at
x = 62.7 um, east of the bank columns. Its driver, ``_58000_``
(``XNOR2x2``), stands west of them at x = 42.7 um, so the net
``_28520_`` crosses both macro columns (x = 44.5 to 61.2 um) without a
repeater. The repair cannot place one over the macros, and new cells are
legalized into the nearest free site, so neither round found a way to
split the wire.

Fix
---

A third round (``route_eco_3``, eeb97ae) first puts a ``BUFx12f_ASAP7_75t_SL``
beside the driver of every net that still has a pin over its slew limit
(``flow/common/routed_eco_driver_buffers.tcl``), so that the strong buffer
drives the wire across the columns. The hook reads the pins from the slew
report and stops (FLW-0980) when their number differs from the timer's
count; on a database with one pin left out of the report it stopped with
"read 1 pins over the slew limit from the report, the timer counts 2". The
round's repair, legalization and routing then take the new buffers with the
rest of its changes, and it writes ``5_route.odb``, from which the finish
stage goes on.

Clean run of eeb97ae
--------------------

A new clean ``make signoff`` started from an empty ``build/`` at eeb97ae
and went on at 4cfec3d, whose changes touch no input of the slice's layout
stages. Every round before the third repeated the earlier run's report to
the last figure. The third round read the same single pin::

    [INFO FLW-0982] driver buffers: wire19814/A over its slew limit, BUFx12f_ASAP7_75t_SL beside _58000_ at (43.01, 92.75) drives net _28520_
    [INFO FLW-0983] driver buffers: 1 pins over the slew limit, 1 nets buffered at their driver
    [INFO FLW-0971] routed eco: round 3, 3 cells added, 0 resized or moved, 1 changed threshold voltage, 5 nets to route again
    [INFO DRT-0199]   Number of violations = 494.
    [INFO DRT-0199]   Number of violations = 463.
    [INFO DRT-0199]   Number of violations = 462.
    [INFO DRT-0199]   Number of violations = 0.

Its report (``5_2_route_eco_3.rpt``), on the extracted parasitics of the
routed result, beside the rounds before it:

.. list-table::
   :header-rows: 1

   * - Figure
     - before round 1
     - after round 1
     - after round 2
     - after round 3
   * - setup worst, slow
     - -25.4 ps
     - -105.9 ps
     - -5.5 ps
     - +0.8 ps
   * - setup total, slow
     - -107.9 ps
     - -160.2 ps
     - -9.0 ps
     - 0.0 ps
   * - hold worst, fast
     - -17.0 ps
     - +4.7 ps
     - +6.6 ps
     - +6.5 ps
   * - slew violations
     - 139
     - 11
     - 1
     - 0
   * - routing violations
     -
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Slice stage, fourteen threads for routing and ECO, twelve otherwise
     - Wall time
   * - synthesis
     - 2 min 4 s
   * - floorplan
     - 1 min 6 s
   * - placement
     - 4 min 35 s
   * - clock tree
     - 4 min 21 s
   * - global route
     - 15 min 18 s
   * - detailed route
     - 54 min 5 s
   * - routed ECO, round 1
     - 43 min 38 s
   * - routed ECO, round 2
     - 37 min 29 s
   * - routed ECO, round 3
     - 30 min 7 s

The stages took about half the wall time of the same stages in the earlier
clean run (detailed route 1 h 44 min there) with the same results. The
cause of the difference was not looked into.

After the third round
---------------------

The same run went on through the finish stage and the three timing views.
The project's scripts passed on the routed slice.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/vt_mix.py``
     - PASS, 57,136 standard cells, LVT 28.8%, RVT 59.7%, SLVT 11.5%, 0 removed cells
   * - ``scripts/scan_flush.py``
     - PASS, 8 chains of 1,092 to 1,093 flops
   * - ``scripts/check_floorplan.py``
     - PASS, 23 of 23, starting utilization 51.86%

The slice's ``signoff run`` and a second run with ``--record`` then started
on the finished database. The record run had passed lock, placement, size,
structure, design, grid, lvs, equiv and crossings when the machine was shut
down, and neither run gave a verdict. The build was lost with the machine,
so the figures above are the ones read from the stage logs at the time.
