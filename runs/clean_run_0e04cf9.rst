Clean run of 0e04cf9
====================

A clean ``make signoff`` started from an empty ``build/`` at 0e04cf9 on a
host of 15 cores at 2.0 GHz, the machine of the earlier build having been
replaced. Its inputs differ from those of the clean run of eeb97ae (record
Routed ECO, third round) only in the top's RTL (9416ab7), documents and the
hand-off stages, so the slice's stages had to repeat that run.

They did, to the figure, as far as the run went: the slice's synthesis gave
44,148 cells, the floorplan check passed 23 of 23 at a starting utilization
of 51.86% on a core of 102.816 x 181.980 um, the four-state reset check of
the top passed, the top's synthesis gave 19,311 standard cells (22.3% LVT,
64.1% RVT, 13.7% SLVT, no removed cell), and the slice's detailed route
read the same violation count in every iteration::

    [INFO DRT-0199]   Number of violations = 26764.
    [INFO DRT-0199]   Number of violations = 6422.
    [INFO DRT-0199]   Number of violations = 5585.
    [INFO DRT-0199]   Number of violations = 229.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:23:30, elapsed time = 02:08:44, memory = 20226.85 (MB), peak = 24426.12 (MB)

Stage times
-----------

The stages took 1.6 to 2.5 times as long as on the host of the clean run of
eeb97ae, at the same thread counts. A local CI run shared the machine with
the detailed route for about 35 minutes.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - This run
     - Clean run of eeb97ae
   * - synthesis
     - 3 min 50 s
     - 2 min 4 s
   * - floorplan
     - 1 min 46 s
     - 1 min 6 s
   * - placement
     - 9 min 22 s
     - 4 min 35 s
   * - clock tree
     - 8 min 47 s
     - 4 min 21 s
   * - global route
     - 31 min 4 s
     - 15 min 18 s
   * - detailed route
     - 2 h 14 min 7 s
     - 54 min 5 s
   * - routed ECO, first round
     - 1 h 50 min 35 s
     - 43 min 38 s

At these times the slice alone needs about six hours to its timing views,
and the top, which starts from them, several hours more, so one clean
``make signoff`` does not fit in a working session on this host. It goes on
from its last finished stage only where the build folder is kept.

The routed ECO's first round repeated its earlier report to the figure
(setup -25.4 to -105.9 ps at SS, hold -17.0 to +4.7 ps at FF, slews 139 to
11, 862 cells added, 1,701 nets routed again, 0 routing violations). Its
detailed route goes over the whole slice: pin access took 4 minutes and the
first iteration about 25 minutes with 6,395 violations, for a change of
1,701 nets.

The run went on from the same build folder at de8a209, whose inputs to the
slice's finished stages equal those of 0e04cf9 byte for byte (the comment
edits made to them in between were set back), so every finished stage was
skipped and the second round started again from its beginning.

Routed ECO, second and third rounds
-----------------------------------

Both rounds repeated the reports of the clean run of eeb97ae to the figure.
The third round changed three cells and five nets, and its detailed route
still went over the whole slice::

    [INFO FLW-0971] routed eco: round 3, 3 cells added, 0 resized or moved, 1 changed threshold voltage, 5 nets to route again
    [INFO DRT-0199]   Number of violations = 494.
    [INFO DRT-0199]   Number of violations = 463.
    [INFO DRT-0199]   Number of violations = 462.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: The rounds' own timing, extracted after each round's route
   :header-rows: 1

   * - Figure
     - After round 1
     - After round 2
     - After round 3
   * - setup, worst at SS (ps)
     - -105.9
     - -5.5
     - +0.8
   * - hold, worst at FF (ps)
     - +4.7
     - +6.6
     - +6.5
   * - slew violations
     - 11
     - 1
     - 0
   * - nets routed again
     - 1,701
     - 88
     - 5

.. list-table:: Stage times after the first round
   :header-rows: 1

   * - Stage
     - Time
   * - routed ECO, second round
     - 1 h 23 min 14 s
   * - routed ECO, third round
     - 1 h 19 min 18 s
   * - finish
     - 8 min 15 s
   * - timing views (slow, fast, typical, a session each)
     - 1 min 52 s, 1 min 20 s, 1 min 37 s
   * - top floorplan, placement, clock tree, global route
     - 2 min 51 s, 9 min 41 s, 5 min 48 s, 9 min 13 s

.. image:: rf_slice_clean_0e04cf9.png

The picture (``flow/scripts/placement_picture.py`` on ``6_final.odb``)
shows the routed slice with its ten bank macros in blue, placed
cells in orange and clock cells in red. The routed slice has 57,136 standard cells with 11.5% SLVT and no removed
cell (``scripts/vt_mix.py``), and all eight scan chains (1,092 to 1,093
flops) flush through the routed netlist (``scripts/scan_flush.py``).

Slice sign-off
--------------

The first ``signoff run`` of the routed slice (stage ``rf_slice/signoff``,
four jobs, 46 min, beside a run with ``--record``) ended::

    FAIL  gatesim      0 of 24 items passed, 2592 s
            fail synth/test=idle: fails from seed1, ones: BENCH FAIL, after: BENCH CHECK FAILED at 0 ns in run idle: slice 2: issue_ready is high in the first cycle after rst_n falls or later
    OPEN  record       24 of 26 items passed, 0 s
    SIGNOFF FAIL rf_slice (not signed off): 27 passed; failed: gatesim; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, electrical among them: the slew pin of the
two-round ECO (``wire19814/A``, 0.397 ns) is gone, and the worst slew at SS
is 0.3153 ns at ``wire19806/A`` against 0.32 ns.

The gate-level failure is the bench's. The clock starts at 0 from X at time
zero, which is a falling edge, so the bench counted its first reset cycle
before any rising edge. The check of ``issue_ready`` in the first reset
cycle, tightened after the last full sign-off, then judged the power-up
value of the top's ``core_rst_n`` register, which gates ``issue_ready``.
RTL starts that register at X and passed, while the netlists start it at 1
from seed 1 and from all ones. The bench now counts reset cycles from the
first rising edge (cea6161). The fixed bench passed all 16 RTL items, a
gate-level build of the synthesized netlist passed ``idle`` and
``reset_core`` from seed 1 and from all ones, and an RTL copy without the
``core_rst_n`` gate on ``issue_ready`` still failed ``idle`` (at 8,990 ns)
and ``reset_core`` (at 1,661 ns).

The run with ``--record`` gave the same verdicts and wrote the slice's 27
figures to ``runs/signoff.csv`` (787278f).

.. list-table:: Slice sign-off figures, two-round ECO against three rounds
   :header-rows: 1

   * - Figure
     - Two rounds, RTL 9416ab7
     - Three rounds, this run
   * - setup at SS (ps)
     - +10.8
     - +11.1
   * - hold at SS and FF (ps)
     - +16.3, +7.7
     - +16.8, +7.6
   * - pins over the slew limit at SS
     - 1
     - 0
   * - port register skew at SS (ps)
     - 36.4
     - 36.3
   * - static IR drop, VDD and VSS
     - 0.42%, 0.37%
     - 0.42%, 0.37%
   * - power, workload at TT (mW)
     - 72.0
     - 72.2

With the fixed bench and the recorded figures, the stage ran again (four
jobs, 57 min) and signed the slice off::

    PASS  gatesim      24 of 24 items passed, 2973 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run's verdict lines are in ``runs/rf_slice_signoff_clean_0e04cf9.txt``.

The hand-off SDC of the routed slice was written and read back at the slow
corner for both modes by the commands of the stage ``handoff/sdc_*``, run by
hand into a scratch folder because the stage waits for the routed top. Both
read back in a fresh OpenSTA session with no warning and no unclocked
register pin, and timed as the flow's SDC did (4,454 port delays, setup
+11.14 ps and hold +16.75 ps in the functional mode, differences 0.00 ps).
The fast corner and the top were not checked.

Top
---

The top started from the routed slice's views. Global route had no
overflow (727,088 um of wire) and its repair took setup at SS from -47.2 ps
(``ckpt_req[31]``) to +0.95 ps and left hold at the 10 ps margin with 42
buffers. Its detailed route was stopped after 1 h 22 min, in its second
iteration (the first took 35 minutes and left 10,831 violations, peak
31.1 GB), because it could not end before the work had to be committed and
it shared the machine with the slice's sign-off. It ran again from its
start with the run continued at 0e81409.

The slice's sign-off ran again at 0e81409, because the pending list and the
bench had changed, and passed as before (``SIGNOFF PASS rf_slice: 29
passed``, 49 min 56 s at four jobs, beside the top's detailed route).
It ran once more at d3e524e, after the pending list, the specification and
a bench comment had changed, and passed again (29 passed, 48 min 32 s,
beside the top's routed ECO).

Top detailed route
------------------

The top's detailed route (14 threads) finished with no violation in
2 h 23 min 35 s, at a peak of 33.7 GB, with 670,156 um of wire and 341,760
vias.

.. list-table:: Iterations of the top's detailed route
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 37 min 31 s
     - 10,831
   * - 1
     - 51 min 39 s
     - 1,963
   * - 2
     - 30 min 10 s
     - 1,673
   * - 3
     - 16 min 55 s
     - 242
   * - 4
     - 2 min 50 s
     - 5
   * - 5
     - 15 s
     - 0

Most violations after the first iteration lay on M2 to M4 (end-of-line
keep-out 450 on M2, metal spacing 260 on M3), in the top's logic strip.
The picture ``runs/shader_rf_route_0e04cf9.png`` (written by
``flow/scripts/placement_picture.py`` from ``5_2_route.odb``) shows the
four slices in the east column and their twelve log macros in blue, the
top's 29,857 placed cells in orange and its 831 clock cells in red.

The routed ECO's first round (2 h 3 min 46 s, 14 threads) read the route
with its extracted parasitics at both corners and printed::

    round 1
                                             before        after
    setup worst, slow (ps)                    -71.0        -44.5
    setup total, slow (ps)                   -400.3       -162.5
    hold worst, slow (ps)                      11.0         12.2
    hold worst, fast (ps)                      -5.8          8.2
    hold total, fast (ps)                     -20.1          0.0
    setup endpoints failing                      20           16
    hold endpoints failing                       12            0
    slew violations                             160            3
    capacitance violations                        1            1
    cells added                                 194
    cells resized or moved                      184
    threshold-voltage changes                    15
    nets routed again                           745
    routing violations                            0

Before the round the worst setup ends were ``u_log0.second_error[3]``,
``u_log0.read_index``, ``ckpt_pending`` and the slices' ``ctl_wake`` inputs,
which design review R23 concerns.
The round's repair met setup on its placement estimates of the changed nets
(+1.6 ps), but extracted after the route the worst is still -44.5 ps.
Its detailed route went over the whole die again: the first iteration left
6,396 violations and the fourth none.
The second round started at once, and the run was stopped in it when the
work was committed, so it runs again from its start.
