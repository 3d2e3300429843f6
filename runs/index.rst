Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and placement parasitics unless the
record says otherwise, in picoseconds. Hold, overflow and DRC stay empty
until a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - RTL commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - trial synthesis, two collectors
     - ``rf_slice``
     - synthesis
     - 95342f7
     - 128 (no wires)
     -
     -
     -
     -
     - 48,658
     - 6,589
   * - trial synthesis, three collectors
     - ``rf_slice``
     - synthesis
     - 95342f7
     - -120 (no wires)
     -
     -
     -
     -
     - 53,964
     - 7,532
   * - trial synthesis
     - ``shader_rf``
     - synthesis
     - 95342f7
     - 173 (no wires)
     -
     -
     -
     -
     - 19,270
     - 2,487
   * - area pass
     - ``rf_slice``
     - synthesis
     - 3da3945
     -
     -
     -
     -
     -
     - 41,466
     - 6,085
   * - first placement
     - ``rf_slice``
     - global placement
     - a136378
     - -101
     -
     -
     -
     -
     -
     -
   * - second placement, flow constraints
     - ``rf_slice``
     - detailed placement
     - 3da3945
     - -62
     - -113,994
     - -2,300 (fast, before the tree)
     - 0 (own global route)
     -
     - 45,657
     - 6,916
   * - second placement, functional mode
     - ``rf_slice``
     - detailed placement
     - 3da3945
     - 72
     - 0
     -
     -
     -
     - 45,657
     - 6,916
   * - first placement
     - ``shader_rf``
     - detailed placement
     - be1ca61
     - 22
     - 0
     - -6.5 (fast, before the tree)
     - 0 (own global route)
     -
     - 20,574 (own logic)
     - 2,689
   * - first tree, stock settings
     - ``rf_slice``
     - clock tree (stopped in hold repair)
     - be1ca61
     - -483 (root gate enable)
     -
     - -111,000 TNS when stopped
     -
     -
     - 43,886
     -
   * - first pass, global route
     - ``rf_slice``
     - global route (detailed route not finished)
     - 85b835a
     -
     -
     - 10 margin met in the flow
     - 0
     -
     - 55,502 and 3,336 taps
     -
   * - first pass, global route, own balance script
     - ``shader_rf``
     - global route (detailed route out of memory)
     - 85b835a
     -
     -
     -
     - 0
     -
     - 22,183 and 13,811 taps
     -
   * - first pass, flat timing on both global routes
     - both
     - global route, estimated parasitics
     - 85b835a
     - -474
     - -25,504
     - -156 (slow), -103 (fast)
     -
     -
     - 244,191 standard cells
     -
   * - routed pass, slice to GDS
     - ``rf_slice``
     - GDS, sign-off
     - 85b835a
     - -36 (extracted)
     - -624
     - -12 (fast)
     - 0
     - 0 (router), drc passes
     - 55,502 and 3,336 taps
     -
   * - routed pass, top again on the routed slice's views
     - ``shader_rf``
     - global route
     - 85b835a
     - -90
     - -54
     -
     - 0
     -
     - 26,670 and 13,811 taps
     -
   * - routed pass, flat timing, top global route and routed slice
     - both
     - global route and routed slice
     - 85b835a
     - -186
     - -9,604
     - -18 (slow), -26 (fast)
     -
     -
     -
     -

   * - top route, slice after the threshold-voltage ECO
     - ``rf_slice``
     - GDS, sign-off
     - 85b835a
     - +10.9 (extracted)
     - 0
     - +0.4 (fast)
     - 0
     - 0 (router), drc passes
     - 55,502 and 3,336 taps
     -
   * - top route, top to GDS
     - ``shader_rf``
     - GDS, sign-off
     - 85b835a
     - -174 (extracted)
     - -674
     - -20 (slow), -13 (fast)
     - 0
     - 0 (router), drc passes
     - 26,670
     -
   * - top route, flat timing, routed top and slices
     - both
     - GDS
     - 85b835a
     - -194
     - -1,688
     - -18 (slow), -20 (fast)
     -
     -
     -
     -
   * - top route, trial seat for the log gates
     - ``shader_rf``
     - global route
     - 85b835a
     - -98
     -
     -
     -
     -
     -
     -
   * - registered log enables and the safety reset pin
     - ``shader_rf``
     - synthesis
     - 867c61d
     - +202 (no wires)
     -
     -
     -
     -
     - 19,104 with the 16 macros
     -
   * - slice clock balance trial 4 (macros their own branches)
     - ``rf_slice``
     - clock tree
     - 85b835a
     -
     -
     -
     -
     -
     - 45,275 placed
     -
   * - trial top ``v2``, port strip and M8/M9 mesh
     - ``shader_rf``
     - global route
     - d02ddda
     - -35.3 (global route)
     - -226
     - 212 buffers at global route
     - 0
     -
     - 31,234
     -
   * - clean ``make signoff``, bb185f2 inputs (stopped after the clock tree)
     - ``rf_slice``
     - clock tree
     - 85b835a
     -
     -
     - 9,333 hold buffers
     -
     -
     -
     -
   * - slice clock balance trials ``baltest`` (placement of the clean run)
     - ``rf_slice``
     - clock tree
     - 85b835a
     -
     -
     - 7,667 hold buffers with the committed script
     -
     -
     -
     -
   * - clean ``make signoff``, e570227 (routed; routed ECO under way)
     - ``rf_slice``
     - detailed route
     - 85b835a
     - +0.2 (global route, after repair)
     -
     - -8.5 against the repair's 10 ps margin (global route)
     - 0
     - 0 (router, 3 h 28 min)
     - 56,230
     -
   * - trial top ``v3``, slice clock tree views
     - ``shader_rf``
     - global route
     - 867c61d
     - -68.4 (global route)
     - -978
     - +9.4
     - 0
     -
     - 31,248
     -
   * - trial top ``v4``, log control seated
     - ``shader_rf``
     - global route
     - 867c61d
     - -356.9 (global route)
     -
     - -18.8
     - 0
     -
     - 33,747
     -
   * - trial top ``v5``, v4 with the branches at the groups' target
     - ``shader_rf``
     - global route
     - 867c61d
     - -359.6 (global route)
     - -14,437
     - -2.5
     - 0
     -
     - 35,644
     -
   * - trial top ``v6``, log address seated (heads, read index, walk warp)
     - ``shader_rf``
     - global route
     - 867c61d
     - -115.4 (global route)
     - -344
     - -2.0 (FF)
     - 0
     -
     -
     -
   * - trial top ``v7``, v6 without the walk warp, clock gate drivers
     - ``shader_rf``
     - global route
     - 867c61d
     - -65.4 (global route)
     - -1,319
     - +5.8
     - 0
     -
     -
     -
   * - trial top ``v8``, v7 with the drop-rule state seated (flow ce95322)
     - ``shader_rf``
     - global route
     - 867c61d
     - -18.0 (global route)
     - -50
     - +3.0
     - 0
     -
     -
     -
   * - clean run, slice routed ECO and sign-off (``signoff run`` at ce95322)
     - ``rf_slice``
     - sign-off
     - 867c61d
     - +10.1 (sign-off, extracted)
     - 0
     - +7.6 (FF, sign-off)
     - 0
     - 0 (router); drc PASS
     -
     -
   * - clean run, top of flow ce95322 on the routed slice's views
     - ``shader_rf``
     - global route
     - 867c61d
     - +0.07 (global route, after repair)
     -
     - at the 10 ps margin (after repair)
     - 0
     -
     -
     -
   * - second clean run (490ea4d, 35c691a), slice routed ECO round 1, 20% slew margin
     - ``rf_slice``
     - routed ECO, first round
     - 867c61d
     - -105.9 (routed, extracted)
     - -160
     - +4.7 (FF)
     - 0
     - 0 (router)
     -
     -
   * - second clean run, slice routed ECO round 2 on round 1's routed parasitics
     - ``rf_slice``
     - routed ECO, second round
     - 867c61d
     - -5.5 (routed, extracted)
     - -9
     - +6.6 (FF)
     - 0
     - 0 (router)
     -
     -
   * - top of RTL 9416ab7, rollback gate enable registered, on the routed slice's views
     - ``shader_rf``
     - global route
     - 9416ab7
     - +1.01 (global route, after repair)
     -
     - at the 10 ps margin (after repair)
     - 0
     -
     -
     -
   * - clean run of eeb97ae, slice routed ECO round 3 with driver buffers
     - ``rf_slice``
     - routed ECO, third round
     - 867c61d
     - +0.8 (routed, extracted)
     - 0
     - +6.5 (FF)
     - 0
     - 0 (router)
     -
     -
   * - clean run of 0e04cf9, slice routed ECO round 1 on a slower host
     - ``rf_slice``
     - routed ECO, first round
     - 867c61d
     - -105.9 (routed, extracted)
     - -160
     - +4.7 (FF)
     - 0
     - 0 (router)
     -
     -
   * - clean run of 0e04cf9, slice routed ECO rounds 2 and 3, finish and sign-off (787278f)
     - ``rf_slice``
     - sign-off, SIGNOFF PASS
     - 867c61d
     - +11.1 (sign-off, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 57,136
     - 19,410 (die)
   * - clean run of 0e04cf9, top on the three-round slice's views
     - ``shader_rf``
     - global route (detailed route stopped)
     - 9416ab7
     - +0.95 (global route, after repair)
     -
     - at the 10 ps margin (after repair)
     - 0
     -
     -
     -
   * - clean run of 0e04cf9, top detailed route and first routed ECO round (continued at 0e81409)
     - ``shader_rf``
     - routed ECO, first round (second round stopped)
     - 9416ab7
     - -71.0 after route, -44.5 after the round (SS, extracted)
     - -400.3, -162.5
     - -5.8 (FF) after route, +8.2 (FF) after the round
     - 0
     - 0 router violations
     -
     -
   * - clean run of cf5b300, slice through its second routed ECO round
     - ``rf_slice``
     - routed ECO, second round (third failed with unrouted nets)
     - 0269682
     - +0.1 at global route; -281.9 routed, -156.9 and -85.5 after rounds 1 and 2 (SS, extracted)
     - -4,290.8; -7,498.6; -5,003.0
     - -58.1 at global route; +5.5 and +7.4 (FF) after rounds 1 and 2
     - 0
     - 0 (router)
     - 43,239 synthesized
     -
   * - clean run of cf5b300 continued at 0199bad to f0c8993, slice from its clock tree through three routed ECO rounds
     - ``rf_slice``
     - routed ECO, third round
     - 0269682
     - +0.3 at global route; -56.1 routed, -30.5, -20.4 and +2.5 after rounds 1 to 3 (SS, extracted)
     - -1,169.7; -51.1; -20.4; 0
     - +10.0 at global route; -7.1 routed, +2.5, +10.0 and +7.4 after rounds 1 to 3 (FF)
     - 0
     - 0 (router)
     - 43,239 synthesized
     -
   * - clean run of e6a6550 (routed ECO of 2056e0a), slice from synthesis through sign-off
     - ``rf_slice``
     - sign-off: SIGNOFF PASS (stage at 22de8bd; the first stage run failed only on two stale pending rows)
     - 0269682
     - +0.3 at global route; -56.1 routed, -33.2, -21.8 and +2.3 after rounds 1 to 3; +7.6 at sign-off (SS)
     - -1,169.7; -41.9; -21.8; 0
     - +10.0 at global route; -7.1 routed, +3.5, +9.7 and +8.6 after rounds 1 to 3; +8.4 at sign-off (FF)
     - 0
     - 0 (router and sign-off)
     - 43,239 synthesized, 55,861 routed
     - 8,067.7 (cells)
   * - top on the slice's tree-stage views, scratch folder
     - ``shader_rf``
     - global route
     - 0269682
     - +18.5 (global route, after repair to a 40 ps margin)
     -
     - -4.9 (global route)
     - 0
     -
     -
     -
   * - clean run of e6a6550, top on the routed slice's views
     - ``shader_rf``
     - global route (detailed route started)
     - 0269682
     - -5.9 on 20 endpoints (global route, after repair to a 40 ps margin)
     - -7.2
     - +7.8 (global route)
     - 0
     -
     - 19,705 synthesized
     -
   * - issue-ready wire trials A to G, top on the slice's tree-stage views, scratch folder, global route only
     - ``shader_rf``
     - global route
     - 0269682
     - ``issue_ready[0]`` +99.8 stock, +124.1 resistance-aware, +171.4 with the wide rule; worst +26.1 / +36.0 / +36.7 after repair
     -
     - -38.9 / -5.1 / -5.5 (tree-stage views)
     - 0
     -
     -
     -
   * - clean run of 7ea572a (started at a6ef471), slice from synthesis through sign-off
     - ``rf_slice``
     - sign-off: SIGNOFF PASS, 29 passed
     - 0269682
     - as the clean run of e6a6550, figure for figure: +2.3 after round 3, +7.6 at sign-off (SS)
     - 0
     - +8.6 after round 3, +8.4 at sign-off (FF)
     - 0
     - 0 (router and sign-off)
     - 43,239 synthesized, 55,861 routed
     - 8,067.7 (cells)
   * - clean run of 7ea572a, top with the wide rule on the issue_ready chains
     - ``shader_rf``
     - detailed route, stopped at 20 violations
     - 0269682
     - -15.3 on 17 endpoints (global route, after repair to a 40 ps margin); ``issue_ready[0]`` +156.1
     - -28.3
     - +10.0 (global route)
     - 0
     - 20 (rectangles-only, chain nets, at the tenth iteration)
     -
     -
   * - the same at 3d06afa, spacing rule only
     - ``shader_rf``
     - global route
     - 0269682
     - -15.3 on 17 endpoints; ``issue_ready[0]`` +49.9
     - -28.3
     - +10.0 (global route)
     - 0
     -
     -
     -
   * - clean run of 7ea572a, top laid out again at ea0b6ad (resistance-aware layer assignment only)
     - ``shader_rf``
     - detailed route (routed ECO started)
     - 0269682
     - -18.4 on 17 endpoints (global route, after repair to a 40 ps margin); -26.8 extracted after detailed route; ``issue_ready[0]`` +134.0 and +63.1
     - -43.1 (global route)
     - +10.0 (global route); -9.1 at FF extracted
     - 0
     - 0 (router)
     -
     -
   * - clean run of e1c83f8, slice from synthesis through sign-off
     - ``rf_slice``
     - sign-off: SIGNOFF PASS, 29 passed
     - 0269682
     - as the clean run of e6a6550, figure for figure: +2.3 after round 3, +7.6 at sign-off (SS)
     - 0
     - +8.6 after round 3, +8.4 at sign-off (FF)
     - 0
     - 0 (router and sign-off)
     - 43,239 synthesized, 55,861 routed
     - 8,067.7 (cells)
   * - clean run of e1c83f8, top at the flow of ea0b6ad
     - ``shader_rf``
     - global route (detailed route stopped unfinished)
     - 0269682
     - -11.1 at ``u_slice0/wb_ld_valid`` (global route, after repair to a 40 ps margin)
     - -41.8 (global route)
     - +10.0 (global route)
     - 0
     -
     -
     -

The records beside this table are Trial synthesis, Slice placement, Top
placement, Workload throughput, Stream throughput, Late-read stream and
checkpoint start order, Slice clock tree, Top clock tree, First full pass,
Routed pass, Routed top and the slice's threshold-voltage ECO, Registered
log enables and the safety reset at power-up, Top port strip, power mesh and
clock balance, Top trial v3 (present RTL and flow on the slice's clock tree
views), Routed ECO in two rounds, Rollback gate enable, Routed ECO, third
round, Clean run of 0e04cf9, Clean run of cf5b300, Macro clock pins on
global-route wires, Port registers on a far clock leaf, Issue-ready
wires of the top, and Clean run of e1c83f8.
The slice's sign-off summaries are in ``runs/rf_slice_signoff_clean.txt``
(the first clean run, sign-off at ce95322) and
``runs/rf_slice_signoff_clean_0e04cf9.txt`` (clean run of 0e04cf9, SIGNOFF PASS),
``runs/rf_slice_signoff_clean_f0c8993.txt`` and
``runs/rf_slice_signoff_clean_2056e0a.txt`` (the slice of RTL 0269682
before and after the routed clock step), ``runs/rf_slice_record_clean_2056e0a.txt``
(its run with ``--record``) and ``runs/rf_slice_signoff_clean_22de8bd.txt``
(its sign-off stage again, SIGNOFF PASS), ``runs/rf_slice_signoff_clean_ec6a659.txt``
(the same on the finish stage's GDS of ec6a659, SIGNOFF PASS),
``runs/rf_slice_signoff_clean_7ea572a.txt`` (the clean run of 7ea572a,
SIGNOFF PASS) and ``runs/rf_slice_signoff_clean_e1c83f8.txt`` (the clean
run of e1c83f8, SIGNOFF PASS).
``runs/rf_slice_record_clean_0e04cf9.txt`` holds the slack, clocks,
electrical, power and IR items of the slice's run with ``--record`` in that
clean run, ``runs/ci_0e81409.txt``, ``runs/ci_6fd8545.txt`` and
``runs/ci_744fbaa.txt``, ``runs/ci_c60d047.txt``, ``runs/ci_2056e0a.txt``, ``runs/ci_374e590.txt``, ``runs/ci_7ea572a.txt``, ``runs/ci_ea0b6ad.txt``, ``runs/ci_4df213c.txt``, ``runs/ci_140f6ef.txt`` the sign-off lines of the local ``.ci/run`` of
those commits, and ``runs/top_gate_enables_grt_0e04cf9.txt`` the
slacks at the top's gate enables on the global route of that clean run,
read again with placement parasitics (design review R30).
