Issue-ready wires of the top
============================

The routed top of RTL 0269682 (clean run of e6a6550, record Port registers
on a far clock leaf) ended its three routed ECO rounds with one setup miss,
the output ``issue_ready[0]``: -33.6 ps at SS on the third round's
parasitics, where its global route had shown no miss.
``u_slice0/issue_ready`` leaves the slice's west edge about 93 µm above the
die's south edge, and six repeaters carry it up the logic strip to the AND
with the core reset and the output buffer beside the north port, about
710 µm.
The output has a 500 ps budget and no register at the top.
This record covers the trials that chose the top's mend and the clean run
that used it.

Trials at global route
----------------------

All trials start from one tree-stage database of the top (flow of a6ef471,
RTL 0269682), built in a scratch folder outside the repository on the
slice's tree-stage views from the clean run that this record reports
(started at a6ef471; 4 threads),
and rerun only the global-route stage (``do-5_1_grt``) with one change each.
The tree-stage views come about 40 ps later than the routed slice's, so the
figures compare the trials with each other and are not a result of the
design.
The path figures come from a probe on each ``5_1_grt.odb`` with
global-route parasitics at the slow corner (``report_checks -to
issue_ready[0]`` and the route guides of the path's nets).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``issue_ready[0]`` slack (ps)
     - Slice pin to AND (ps)
     - Worst setup after repair (ps)
     - Worst hold after repair (ps)
     - Wire (µm)
   * - A
     - none
     - +99.8
     - 376.3
     - +26.1
     - -38.9
     - 730,468
   * - B
     - ``ENABLE_RESISTANCE_AWARE``
     - +124.1
     - 342.2
     - +36.0
     - -5.1
     - 728,391
   * - C
     - B, and 60 ps more output delay on ``issue_ready`` in the flow
     - +147.7 (+87.7 against the larger delay)
     - 327.2
     - +35.8
     - -4.8
     - 728,334
   * - D
     - A, and 60 ps more output delay on ``issue_ready`` in the flow
     - +100.2 (+40.2)
     - 379.3
     - +26.1
     - -38.9
     - 730,468
   * - E
     - C, and ``-critical_nets_percentage 5``
     - as C, same path and layers
     - 327.2
     - +35.8
     - -4.8
     -
   * - F
     - B, and ``-critical_nets_percentage 5``
     - as B (the same database, by its hash)
     - 342.2
     - +36.0
     - -5.1
     - 728,391
   * - G
     - B, and the rule of twice the width and spacing on the chain
     - +171.4
     - 299.5
     - +36.7
     - -5.5
     - 730,863

Every trial routed with no overflow (10.5% of the resources used). The hold
figures are those of the tree-stage views, whose clocks differ from the
routed slice's; the routed top's hold is judged on its own run.

In A the chain's six nets lie on M3 (three) and M5 (three) at the least
width, and their wires give 172 ps of the chain's 376 ps.
Resistance-aware layer assignment (B) moved two of them to M7.
The extra output delay (C, D) only shows that the repair at global route
had nothing left to do on this path: it resized the AND and stopped at its
40 ps margin against the larger delay, since its estimate of the wires
stays what it is. The critical-net share (E, F) changed nothing here.
With the rule (G) the chain's nets run on M3 at twice the width and twice
the spacing, and the chain took 299.5 ps.
The routed gap is not measured by these trials: they end at global route.

The top's flow took B and G at 7ea572a: ``ENABLE_RESISTANCE_AWARE = 1``
and the hook ``flow/scripts/top_global_route.tcl``, which gave the chain
from each slice's ``issue_ready`` pin through its buffers a rule of twice
the spacing on M2 to M7 and twice the width on M3 to M7, 18 nets in all.
The flow's output delays stay as the SDC gives them.

Clean run, first top layout (7ea572a)
-------------------------------------

The clean run started at a6ef471 from an empty build folder on a new
machine (``make`` stages in ``/var/cache/malchow-rf/clean``). The slice
repeated the run of e6a6550 figure for figure: detailed route 499,072 µm
with no violation (1 h 8 min beside the trials above), routed ECO rounds
-56.1, -33.2, -21.8 and +2.3 ps of setup, hold +8.6 ps at FF,
threshold-voltage ECO, vt_mix PASS (SLVT 13.7%), scan flush PASS. Its
sign-off stage read ``SIGNOFF PASS rf_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (29 min 26 s,
``runs/rf_slice_signoff_clean_7ea572a.txt``).

The top of 7ea572a then ran on the routed slice's views. Global route
(7 min 27 s): no overflow, 730,120 µm; setup repair to its 40 ps margin
stopped at -15.3 ps on 17 endpoints (TNS -28.3 ps), all slice inputs
from east ports, the worst ``u_slice0/wb_ld_valid`` (input delay 560 ps
from the mean register clock at 826.1 ps, the held port buffer 26.9 ps,
against ``u_slice0``'s clock pin at 247.4 ps and the view's 62.4 ps of
setup); hold +10.0 ps. ``issue_ready[0]`` had +156.1 ps there, the other
three +121.7 ps to +137.0 ps (probe on ``5_1_grt.odb``, global-route
parasitics).

Its detailed route did not converge. The router's violations by
iteration: 10,874, 1,997, 1,502, 81, 34, 34, 21, 21, 20, 20. The report
of the fifth iteration lists 34 violations, 24 of them of the kit's
rectangles-only rule on three of the chain's nets (``net9505``,
``net9759``, ``net10108``), on M4 and M5 at their vias; every routing
layer of the kit, M2 to M7, carries that rule. The route was stopped at
1 h 17 min, in its tenth iteration.

Second and third top layouts (3d06afa, ea0b6ad)
-----------------------------------------------

At 3d06afa the rule widened only the spacing (``issue_ready_2s``), as the
tree's own rules do. The top's global route (6 min 8 s, the same tree
stage) then ended as before at -15.3 ps on 17 endpoints and hold
+10.0 ps, with 730,134 µm, but put the whole chain of ``u_slice0`` on M3
at the least width, and the repair, which saw the output above its 40 ps
margin, left the chain's buffers at ``BUFx6f``: ``issue_ready[0]``
+49.9 ps and ``issue_ready[1]`` +51.5 ps at global route, against
+156.1 ps and +121.7 ps with the wide rule. The route was stopped two
minutes in.

At ea0b6ad the rule and its hook went; the top keeps only the
resistance-aware layer assignment (B above). Since a setting of the top
changed, its synthesis, floorplan, placement and tree ran again from the
same inputs.

Laid out again on the same inputs, the top's global route (6 min 44 s)
ended with no overflow and 731,099 µm; the repair stopped at -18.4 ps on
17 endpoints (TNS -43.1 ps, worst ``u_slice0/wb_ld_valid``) with hold
+10.0 ps, and ``issue_ready[0]`` had +134.0 ps, its chain on M3 (one net),
M5 (four) and M7 (one). The detailed route took 52 min 24 s (14 threads,
34.1 GB peak) and ended with no violation and 672,657 µm of wire.

Read with the routed ECO's own extraction of ``5_2_route.odb``
(``5_2_route_eco_before.spef``, both corners) and the flow's SDC, in a
probe before the ECO's first round had changed anything::

    issue_ready[0]   +63.1 ps    issue_ready[1]   +34.4 ps
    issue_ready[2]  +130.1 ps    issue_ready[3]  +127.7 ps
    setup, slow: worst -26.8 ps at u_gate_config.u_icg/ENA; 15 of the 30
      worst ends fail, among them u_slice0/wb_ld_valid (-22.5 ps),
      u_log1.walk_fatal (-17.4 ps), u_slice0/issue_packet[60] (-16.1 ps)
      and the ckpt_req and ckpt_pending registers (-13.3 ps and better)
    hold, fast: worst -9.1 ps at u_rollback.queue[111] (scan input)

So routed, ``issue_ready[0]`` met its budget by 63.1 ps, where the first
layout of RTL 0269682 ended its routed ECO 33.6 ps short. The two
layouts differ in their placement as well as in the layer assignment, so
this run does not separate the two causes. The routed ECO's first round was
running when this record was written; its rounds, the finish stage and the
top's sign-off did not run in this session.
