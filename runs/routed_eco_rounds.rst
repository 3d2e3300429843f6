Routed ECO in two rounds
========================

The slice's first routed ECO (record Slice clock tree) repaired slews with
a 5% margin on the placement estimates of the nets it made. Once those nets
were routed, its own extraction still read 25 slew violations, and
sign-off found ten pins over the 0.32 ns limit at SS, up to 17% over::

    OPEN  electrical   17 of 19 items passed, 1074 s
            fail slew/func/SS: 10 pins over; worst _47569_/A 0.3753 ns (at most 0.32), hold19950/A 0.344 ns (at most 0.32)

Fix
---

The ECO now repairs with a 20% slew margin and a 10% capacitance margin,
and runs in two rounds (35c691a). Each round is a stage of ``make signoff``
(``route_eco`` and ``route_eco_2``), so a stopped second round leaves the
first one's result. The second round reads the first one's routed database
and its extracted parasitics, repairs again, and changes nothing when its
own timing finds no miss.

Clean run of 490ea4d
--------------------

The machine that held the earlier clean build was replaced, and
``make signoff`` started again from an empty ``build/`` at 490ea4d, which
sets the layout stages to twelve threads and the detailed routes and routed
ECOs to fourteen. The run went on at 35c691a with every finished stage's
inputs unchanged. The slice's stages up to global route gave the same
design as the earlier run (56,230 cells, no overflow), and the detailed
route met the same violation counts in each iteration at fourteen threads
as at ten::

    [INFO DRT-0199]   Number of violations = 26764.
    [INFO DRT-0199]   Number of violations = 6422.
    [INFO DRT-0199]   Number of violations = 5585.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:44:24[h:]min:sec. CPU time: user 73913.39 sys 677.14 (1190%). Peak memory: 24896048KB.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - Wall time
   * - synthesis
     - 3 min 18 s
   * - floorplan
     - 1 min 36 s
   * - placement
     - 7 min 14 s
   * - clock tree
     - 7 min 15 s
   * - global route
     - 28 min 37 s
   * - detailed route
     - 1 h 44 min (3 h 28 min at ten threads)

The first round of the ECO, at the 20% margin, found 110 slew violations
where the 5% margin had found 37::

    [INFO RSZ-0034] Found 110 slew violations.
    [INFO RSZ-0039] Resized 21 instances.
    [INFO RSZ-0038] Inserted 86 buffers in 98 nets.
    [INFO RSZ-0094] Found 14 endpoints with setup violations.
    [INFO RSZ-0046] Found 649 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 710 hold buffers.
    [INFO FLW-0971] routed eco: round 1, 862 cells added, 22 resized or moved, 5 changed threshold voltage, 1701 nets to route again
