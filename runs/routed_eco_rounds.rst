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

It routed the 1,701 nets with no violation in 1 h 25 min for the whole
stage (iterations at 6,395, 1,724, 1,598, 65, 2 and 0 violations, peak
26 GB). Its report (``5_2_route_eco_1.rpt``), on the extracted parasitics
of the routed result:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after round 1
   * - setup worst, slow
     - -25.4 ps
     - -105.9 ps
   * - setup total, slow
     - -107.9 ps
     - -160.2 ps
   * - hold worst, fast
     - -17.0 ps
     - +4.7 ps
   * - setup endpoints failing
     - 14
     - 7
   * - hold endpoints failing
     - 70
     - 0
   * - slew violations
     - 139
     - 11

Round 1 took the slews from 139 to 11 and met hold, but its worst setup
path became worse::

    _50296_/Y (AO21x1_ASAP7_75t_R)        29.3 fF  469.1 ps slew  192.3 ps
    wire19796/A (BUFx3_ASAP7_75t_L)                494.2 ps slew   61.2 ps (wire)
    u_bank_a.u_macro1/wdata_in[15]                 slack -105.9 ps

The repair put a buffer (``wire19796``) on a bank A write data net at the
pin, on the west side of the two macro columns, while the net's driver
stands east of them (driver at x = 63.6 um, buffer at x = 43.0 um). The
driver then drives the whole wire across both columns. Hold buffers met the
same case: ``hold19934`` stands at x = 43.0 um with its load at x = 63.0 um.
New cells are legalized into the nearest free sites while every old cell
is locked, and where a repair wants a cell over a macro column the nearest
free site can lie on its far side. Placement estimates do not see the
detour around the macros, so only the routed parasitics show it.

Round 2
-------

The second round first stopped at its repair::

    [ERROR EST-0104] inconsistent parasitics state

The ECO removes fill after it has read the parasitics, and the first
round's database is filled. A session that removed the fill before reading
the parasitics repaired without the error, one that removed it after
stopped the same way. The second round now starts from the first round's
database without fill (``flow/common/routed_eco_unfill.tcl``), which leaves
the first round's result and stage as they are.

On the first round's routed parasitics the second round's repair found 38
slew violations and six setup endpoints (worst -23.4 ps once the slew
repair had rebuffered the net above), and met setup at +0.1 ps in its own
estimate::

    [INFO RSZ-0034] Found 38 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 37 nets.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0046] Found 47 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO FLW-0971] routed eco: round 2, 41 cells added, 4 resized or moved, 4 changed threshold voltage, 88 nets to route again

It routed the 88 nets with no violation, again over the whole slice
(iterations at 1,059, 587, 578, 6 and 0 violations, 1 h 15 min for the
round). Its report (``5_2_route_eco.rpt``), on the extracted parasitics of
the routed result:

.. list-table::
   :header-rows: 1

   * - Figure
     - before round 2
     - after round 2
   * - setup worst, slow
     - -105.9 ps
     - -5.5 ps
   * - setup total, slow
     - -160.2 ps
     - -9.0 ps
   * - hold worst, fast
     - +4.7 ps
     - +6.6 ps
   * - setup endpoints failing
     - 7
     - 2
   * - hold endpoints failing
     - 0
     - 0
   * - slew violations
     - 11
     - 1
   * - routing violations
     - 0
     - 0

These are the ECO's own figures. On the earlier one-round slice its own
timing read -10.8 ps and 25 slews where sign-off then read +10.1 ps and ten
slews, so the sign-off run of this slice decides. Its finish stage began
right after the second round.
