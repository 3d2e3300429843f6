Clean run of e1c83f8
====================

A clean ``make signoff`` started from an empty ``build/`` at e1c83f8 (RTL
0269682) on a host of 15 cores at 2.0 GHz, the build folder of the clean
run of 7ea572a having been lost with its machine. Its flow inputs equal
those of the layout of ea0b6ad, so the slice had to repeat the clean runs
of e6a6550 and 7ea572a and the top had to repeat the layout of ea0b6ad.
The run was started to finish the top of RTL 0269682 (routed ECO, finish
stage, GDS) and to run its sign-off.

Slice
-----

The slice repeated the earlier runs figure for figure: 499,072 um of wire
and no violation after the detailed route, the routed ECO's three rounds
with the same setup and hold, and the same threshold-voltage ECO (60
swaps)::

    [INFO DRT-0199]   Number of violations = 26952.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    setup worst, slow (ps)                    -56.1        -33.2
    setup worst, slow (ps)                    -33.2        -21.8
    setup worst, slow (ps)                    -21.8          2.3
    hold worst, fast (ps)                       9.7          8.6
    [INFO FLW-0960] vt eco after: worst setup 7.8 ps, worst hold 5.5 ps, setup TNS 0.0 ps, 0 slew violations

Its sign-off stage read ``SIGNOFF PASS rf_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` in 51 min 15 s
(``runs/rf_slice_signoff_clean_e1c83f8.txt``), with setup +7.6 ps and hold
+8.4 ps, 72.2 mW and 43,239 synthesized cells. Its gate-level simulation
passed all twelve runs on the synthesized and the final netlist from seeds
1, 2, 3 and all ones, the stream run with its third section of 4df213c
among them. ``scripts/vt_mix.py`` read 55,861 standard cells, 13.7% SLVT and no
removed cell, and ``scripts/scan_flush.py`` passed all eight chains.

Top
---

The top's global route had no overflow (727,266 um after repair, against
731,099 um at ea0b6ad, since the top's placement does not repeat byte for
byte). Its setup repair stopped at the same kind of end as before::

    0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -19.793 | -160.9 | -370.6 | 202 | ckpt_req\[20\]$_SDFF_PN0_/D
   87* |  0 | 55 | 2 | 0 | 6 | +0.0% | -11.065 |  -25.5 |  -41.8 | 202 | u_slice0/wb_ld_valid
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |  0 | 358 | 0 | +0.0% | 10.004 | 0.000 | u_log1.u_ram.u_macro1/wd_in[82]

so the worst end is again the east-port slice input ``u_slice0/wb_ld_valid``
(-11.1 ps, against -18.4 ps at ea0b6ad), and hold met its 10 ps margin with
358 buffers. The detailed route was stopped unfinished.
``runs/shader_rf_grt_e1c83f8.png`` shows the top after its global route
(slices and log macros in blue, placed cells in orange, clock cells in
red), written by ``flow/scripts/placement_picture.py``. The routed ECO,
finish stage and the top's sign-off, flat timing and checks did not run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis
     - 4 min 16 s
     - 56 s
   * - floorplan
     - 2 min 25 s
     - 3 min 27 s
   * - placement
     - 6 min 19 s
     - 10 min 11 s
   * - clock tree
     - 10 min 9 s
     - 8 min 23 s
   * - global route
     - 16 min 11 s
     - 14 min 13 s
   * - detailed route
     - 2 h 2 min 4 s
     - stopped
   * - routed ECO, rounds 1 to 3
     - 26 min 35 s, 27 min 53 s, 23 min 19 s
     -
   * - sign-off stage
     - 51 min 15 s
     -

The slice's detailed route took about twice as long as on the host of the
clean run of 7ea572a (59 min at the same fourteen threads), while its other
stages took about as long. At these times the top's detailed route, its
three routed ECO rounds, its finish stage and its sign-off need about five
hours more, so the top of RTL 0269682 does not reach its sign-off in the
working session that starts this run. ``make signoff`` goes on from the
top's global route where the build folder is kept.
