Port registers on a far clock leaf
==================================

The slice of RTL 0269682 failed sign-off on port skew (three port registers
up to 107.8 ps after the port registers' mean at SS, against 62.5 ps) and
on one pin over its capacitance limit (``_63529_/Y``) in the clean run of
cf5b300 continued at f0c8993 (record Macro clock pins on global-route
wires). This record finds the cause of the skew, gives the routed ECO's
clock step and capacitance fallback that answer both, and the run that
tried them.

The run
-------

The machine had been replaced, so ``make signoff`` started from an empty
build folder (``/var/cache/malchow-rf/clean``, checkout of e6a6550). The
flow and RTL were those of f0c8993 up to the routed ECO, and the slice
repeated that run's figures where both were read: the tree stage's
global-route rounds made 9, 5, 1, 1 and 1 changes against a macro target
of 496.3 ps, the global route's repair ended at setup +0.3 ps and hold
+10.0 ps after 1,215 hold buffers, and the routed database went into the
routed ECO at -56.1 ps of setup on 77 endpoints and -7.1 ps of hold at FF,
as before. The detailed route took 59 min 11 s (14 threads, 25.1 GB) and
ended with no violation, 499,072 um of wire and 684,391 vias. The routed
ECO stages ran at 2056e0a.

Cause
-----

The port registers (3,415: every register that an input port reaches or
that reaches an output port through logic alone, the clock and scan ports
and scan pins aside; sign-off counts 3,421) were read with
``arrival_max_rise`` at the slow corner, with the functional constraints and
propagated clocks::

                                   mean      latest            earliest
    4_cts.odb, placement          519.4 ps   +33.1 ps          -11.9 ps
    5_1_grt.odb, global route     535.5 ps  +122.8 ps          -21.8 ps

On global-route wires three registers stand apart, ``alu_port_mask[0]``,
``alu_port_mask[2]`` and ``alu_port_warp[1]`` (+122.0 to +122.8 ps), the
same as at sign-off; the next are ``alu_port_data[*]`` at +50.6 ps. The
three sit at x 25 to 36 um, west of the bank macro column (x 44.5 to
61.2 um, y 8.6 to 176.6 um, M1 to M4 blocked), on the leaf
``clkbuf_leaf_32__39124_`` at (31.4, 89.9) um. Every other leaf of their
gate ``_73602_`` lies east of the column, and the tree builder hung this one
on ``clknet_2_0__leaf__39124_``, driven from (71.1, 62.6) um with eight
loads and 42.8 fF of wire on global-route wires. At the leaf's input the
clock arrives at 586.2 ps with a 298 ps slew (486.7 ps at the driver), and
the leaf's output at 655.0 ps. Placement estimates draw that branch straight
over the column, which is why the tree stage's balance saw the three within
its window.

A step in the tree stage, tried and not kept
--------------------------------------------

A seventh balance step was tried first, on a copy of ``3_place.odb``: after
the macro rounds on global-route wires, every leaf late by more than 25 ps
and a buffer's step hung higher in its gate's tree. On the tree stage's own
global route, which runs before timing repair and its 1,215 hold buffers,
the alu leaf was not among the late ones, while 16 other leaves were
(583.7 to 623.8 ps against 546.3 ps). The global route that counts is the
later one, so the step was dropped and the tree stage was left as it was.

The routed clock step
---------------------

The step now runs in each routed ECO round of the slice, on the routed
parasitics, before the repair (``flow/common/routed_eco_clock.tcl``,
Specification, Routed ECO). It was tried on ``5_1_grt.odb`` with
global-route parasitics, a global route after the changes and a second
round:

- every late leaf hung on its own, at 25 ps and a step over the mean: 45
  leaves in the first round, many of them on one clock gate's output, which
  then drove so much more that the gate's other leaves came later (up to
  713.1 ps in the second round). Dropped.
- a subtree whose every leaf is more than 50 ps late and which clocks a
  port register, hung once, on the nearest net that starts it early enough,
  else the gate's output: one subtree (the alu leaf, hung on the gate's
  output), which then came 85 ps early (459.3 ps); in the second round four
  ``BUFx12`` in front of it. The port registers then lay from -21.6 to
  +41.2 ps of their mean. Kept.

In the run, the first attempt of the first round stopped in
``repair_design`` with EST-0104 (inconsistent parasitics state): nets that
odb creates after the parasitics are read stop the repair. The round now
sets up its parasitics again after a clock change, placement estimates
first and then its SPEF, as at its start (2056e0a); on the routed slice
the repair then ran.

Capacitance
-----------

``_63529_`` is a ``NAND2x1_ASAP7_75t_R`` at placement, which timing repair
later sizes down; the output limit of ``NAND2xp5`` and ``NAND2xp33`` is
23.04 fF against 46.08 fF for ``NAND2xp67`` and ``NAND2x1``. The routed ECO
reported one capacitance violation after each of its rounds in the run of
f0c8993, which ``repair_design`` left. Each round now gives such an output
the next stronger cell of its function and threshold voltage whose limit,
scaled by drive strength, covers the load with the 10% margin, and the
timer judges the result (``repair_capacitance_left`` in
``flow/common/routed_eco.tcl``). Tried against a 14 fF design limit on
``5_1_grt.odb``: 2,789 outputs over, 2,402 after resizing, the rest with no
stronger cell of their family.

Routed ECO rounds
-----------------

Round 1 (``5_2_route_eco_1.rpt``) hung the alu subtree on the output of
``_73602_`` (``eco_clock_hang_1_0``; the leaf at 630.4 ps routed against a
mean of 519.6 ps), added 378 cells and routed 745 nets again, from 4,965
violations to none, with no restart::

                                         before        after
    setup worst, slow (ps)                -56.1        -33.2
    setup total, slow (ps)              -1169.7        -41.9
    hold worst, fast (ps)                  -7.1          3.5
    setup endpoints failing                  77            4
    hold endpoints failing                    8            0
    slew violations                         110           52
    capacitance violations                    0            1

The capacitance fallback found no output over its limit on the round's
estimates; the one violation appeared on the routed wires.

Rounds 2 and 3 (``5_2_route_eco.rpt``, ``5_2_route_eco_3.rpt``; 14 min
20 s and 14 min 7 s) routed clean with no restart. Round 2 found the hung
subtree 39 ps early (482.2 ps against 521.3 ps) and put one ``BUFx12`` in
front of it, and round 3 one more (506.5 ps against 520.5 ps). Round 2's
fallback resized ``_63529_`` from ``NAND2x1p5_ASAP7_75t_SL`` to
``NAND2x2_ASAP7_75t_SL`` (24.47 fF against 23.04 fF), which left no output
over its limit. Round 3 put driver buffers on 21 nets with 43 pins over
their slew limit::

                                   round 2 before  after   round 3 after
    setup worst, slow (ps)                  -33.2  -21.8            +2.3
    setup total, slow (ps)                  -41.9  -21.8             0.0
    hold worst, fast (ps)                    +3.5   +9.7            +8.6
    setup endpoints failing                     4      1               0
    slew violations                            52     43               0
    capacitance violations                      1      0               0
    clock delay buffers added                           1               1
    cells added                                        48             203
    nets routed again                                 107             344

The top's pin placement
-----------------------

Views of the slice's tree stage (``4_cts.odb``, placement parasitics,
written one corner a session with ``flow/rf_slice/views.tcl``) let the top
of RTL 0269682 run its floorplan to global route in a scratch folder while
the slice routed, at low priority on four threads. Its pin placement
stopped (PPL-0107, ``scan_in[4]`` not placed on its edge): the safety
chain's flops lie within 4 um of height, and the input's half of the band
gave an interval of 1.9 um. ``flow/scripts/top_io.tcl`` now widens each
scan port's interval to 10 um round its centre within the free west edge
(5e12cbf). With it the top placed, built its tree (5 min 12 s) and routed
globally (5 min 4 s) with no overflow and 731,967 um of wire; setup repair
to its 40 ps margin stopped at +18.5 ps (two endpoints, at
``u_slice0/wb_ld_valid``) and hold at -4.9 ps (``ckpt_pending[4]``), on the
slice's tree-stage views. These figures only show that the top's stages run
on the present RTL; its layout waits for the routed slice's views.

Finish
------

The finish stage (5 min 15 s) ran the threshold-voltage ECO on the routed
database, 60 cells changing flavour, to setup +7.8 ps and hold +5.5 ps with
no slew violation (its ``FLW-0960`` lines), and wrote the GDS
(``runs/rf_slice_clean_2056e0a.png``, fill included). ``scripts/vt_mix.py``
on ``6_final.odb``: 55,861 standard cells, LVT 29.7%, RVT 56.6%, SLVT
13.7%, no removed cell (PASS).

Sign-off
--------

The slice's sign-off stage (``signoff run signoff/rf_slice.toml``, 27 min
38 s, beside the views and the top's first stages;
``runs/rf_slice_signoff_clean_2056e0a.txt``) read ``SIGNOFF FAIL rf_slice
(not signed off): 26 passed; failed: clocks, electrical; open: record``.
Both failures were the pending rows of the two misses, which no item failed
any more (``nothing fails under the pending row``). Port skew: 39.5 ps at
SS, 39.9 ps at TT and 40.6 ps at FF against 62.5 ps, 0 of 3,421 port
registers over (latest ``u_pred_file.pred[458]`` at SS). Capacitance: no
pin over, worst 18.96 fF against 23.04 fF. Clock slew 54.0 ps at TT against
60 ps. Slack: setup +7.6 ps at SS (``ctl_ckpt_valid`` to the root gate's
enable), hold +8.4 ps at FF (``wb_alu_data[207]`` to its port register).
The record item failed on the figures that moved since the slice of RTL
867c61d (stream 406 against 309, synthesized cells 43,239 against 44,148,
wire length 501,920 um against 491,290 um, the idle window) and on five
figures the file lacks. The rows went from ``signoff/pending`` (6aa8dc7).
The run with ``--record`` at 6aa8dc7 (28 min, beside the top's detailed
route; ``runs/rf_slice_record_clean_2056e0a.txt``) read ``SIGNOFF PASS
rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` and wrote ``runs/signoff.csv`` (IR drop 0.31% on VDD and
0.26% on VSS, 72.2 mW on the workload at TT). The sign-off stage, run again
at 22de8bd (28 min 43 s, ``runs/rf_slice_signoff_clean_22de8bd.txt``),
read ``SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its record item with 34 of 34 figures within
their bounds.

The top on the routed slice
---------------------------

In the same clean run the top of RTL 0269682 ran on the routed slice's
views (stage wall times: floorplan 1 min 51 s, placement 6 min 8 s, tree
5 min 39 s, global route 6 min 37 s). Global route: no overflow, 725,830 um
of wire; the repair to the 40 ps setup margin stopped at -5.9 ps on 20
endpoints (``u_slice2/wb_ld_valid``), hold at +7.8 ps after 2 hold buffers,
on global-route parasitics. Its detailed route (49 min 45 s, 14 threads,
34.1 GB, beside the slice's sign-off) ended with no violation, 668,765 um
of wire and 342,637 vias. The routed ECO's first round
(``5_2_route_eco_1.rpt``) added 179 cells, resized or moved 193, routed 731
nets again to no violation with no restart; the clock step does not run at
the top::

                                         before        after
    setup worst, slow (ps)                -86.5        -46.8
    setup total, slow (ps)               -560.5        -49.9
    hold worst, fast (ps)                 -16.5         +3.5
    setup endpoints failing                  36            2
    hold endpoints failing                    2            0
    slew violations                         146            3
    capacitance violations                    0            0

On the round's own estimates before its route, setup stopped at -11.3 ps
at the port ``issue_ready[0]``.

Rounds 2 and 3 (``5_2_route_eco.rpt``, ``5_2_route_eco_3.rpt``; stage wall
times of rounds 1 to 3: 28 min 37 s, about 14 min and 18 min 19 s) routed
clean with no restart::

                                   round 2 before  after   round 3 after
    setup worst, slow (ps)                  -46.8  -33.5           -33.6
    setup total, slow (ps)                  -49.9  -37.2           -33.6
    hold worst, fast (ps)                    +3.5   +9.1           +10.0
    setup endpoints failing                     2      4               1
    slew violations                             3      1               0

The one end left is the output port ``issue_ready[0]``, read on
``5_route.odb`` with the third round's SPEF at the slow corner: the slice's
``u_slice0/issue_ready`` leaves 692.9 ps after the slice's clock pin
(1,054.8 ps), then six port-strip repeaters take 442.7 ps up the die to the
issue ports on the north edge, and the AND and output buffer bring it to
1,617.4 ps against 1,583.8 ps required. This is the output budget miss of
``issue_ready[0]`` that the routed top of fcde062 had (50 ps over), on the
same path from the southmost slice to the north edge.

The top's finish stage then stopped in the threshold-voltage ECO's written
copy (ODB-0368: the master of ``port_buffer_wb_alu_warp_9``, one of the
5,620 port buffers that the flow holds with dont_touch, cannot change). The
ECO now leaves such cells alone (ec6a659); the routed slice has none. That
change is an input of the slice's finish stage too, which ran again: its
database, netlist and DEF came out byte for byte as before, and its SPEF and
GDS differed only in their dates (checked first in a scratch folder). The
slice's views then repeated, but the new GDS, which the top's ORFS settings
name (``ADDITIONAL_GDS``), ran the top's floorplan and placement again, and
the new ``3_place.odb`` differed from the one the top's tree stage had been
built on. The top's layout was therefore laid out again from its
floorplan, now with its layout stages run without the slice's GDS, which
only the finish stage merges (374e590). Laid out again, its global route
met setup (+2.8 ps after the repair to its 40 ps margin, at
``u_slice0/wb_ld_valid``) and hold (+10.0 ps) with 727,857 um of wire; its
detailed route had started when this record was written. The slice's sign-off stage ran again on the new GDS
(at ec6a659, 28 min 21 s, ``runs/rf_slice_signoff_clean_ec6a659.txt``):
``SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.
