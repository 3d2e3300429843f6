Routed pass
===========

The frozen RTL (85b835a) was built again from synthesis at both levels
with the flow of commits e8d723b to 99cf573.
The slice was routed to GDS, its hand-off views were written, and
``signoff run`` ran on it in full.
The top was placed and given its tree on views written from the slice's
built tree (``make views-rf_slice RF_VIEW_STAGE=4_cts``), because the
routed slice did not exist yet, and its detailed route was started beside
the slice's.

Constraint faults found on the way
----------------------------------

The scan replacement at the floorplan rebuilds each flop under its own
name, which drops every exception that named the flop's pins.
At the top, the crossing exceptions were left with their start clock only,
so from the floorplan on the flow timed every core path as a 1,250 ps
maximum delay without clock latency and checked no hold on it.
The written floorplan constraints showed it::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk}] 1250.0000
    set_false_path -hold\
        -from [get_clocks {clk}]

A trial tree on those constraints repaired against -1,083 ps on
``u_slice0/scan_en``, where the maximum delay had overridden the scan
enable's multicycle path, and found no hold violation.
The replacement now removes such open-ended exceptions and reads the
constraints again, and the written constraints keep their endpoints.
The slice has no exception of this kind and was not affected.

With hold checks back, the top's hold repair after the tree strung about
200 buffers on ``scan_en`` and gave up at -20,083 ps on
``safety_record[7]$_SDFFE_PN0P_/SE``.
``scan_en``'s delays count from ``clk``, and the flow's multicycle path,
scaled by the 5 ns safety period, asked 20 ns of hold at the safety
registers.
The flow's constraints now declare ``scan_en`` to the safety registers a
false path, which sign-off does not see, since it holds ``scan_en``
constant in both modes.

The top's scan ports now follow their chains: each chain's input sits on the
west edge beside the lower half of its band, and its output beside the upper
half.

Slice
-----

Placement, tree and global route repeated the first pass exactly: 1,028
hold buffers after the tree (RSZ-0064 at -37 ps), 698 after global
routing, no overflow.
Detailed routing ran at eight threads, alone for its first three passes,
and took 4 h 02 min, most of it in those passes::

    pass 0   25,311 violations   42 min
    pass 1    6,033              75 min
    pass 2    4,907              60 min
    pass 3      253              39 min
    pass 4        3              10 min
    pass 7        0

The first passes' violations lie mostly on M2 (end-of-line keep-out) and
M3 (metal spacing), so the routing of the next pass should start with
more room on M2 and M3.
The slice's own timing after routing, from its views' sessions with
extracted parasitics, misses setup by 36 ps at the slow corner and meets
hold (``build/.../views_6_final_*.rpt``)::

    disp_pred[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1542.37 1578.28  -35.90 (VIOLATED)
    clk period_min = 1285.90 fmax = 777.66

Slice sign-off
--------------

The first full ``signoff run`` on the routed slice (sign-off 1.6d) took
58 minutes at four jobs.
DRC, LVS (metal and vias traced to the cells' pins, since the kit has no
LVS deck), placement, grid, macros, routing, parasitics, corners,
power, IR drop, crossings, gate-level simulation, bench, coverage and
mutants passed; their rows left ``signoff/pending``.
Structure and equivalence failed only on configuration: 32 unread packet
bits and the scan muxes, now under ``[[allow]]`` and ``[[inserted]]``, and
a run of those two checks alone then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS
     - -35.9 ps (62 endpoints)
     - 0
   * - hold slack, FF, both modes
     - -11.7 ps (17 endpoints)
     - 0
   * - slew, SS
     - 142 pins over, worst 0.382 ns
     - 0.32 ns
   * - port register skew, SS
     - 114.9 ps
     - 62.5 ps
   * - clock skew / latency, SS
     - 164 ps / 425 ps
     -
   * - static IR drop
     - 0.43%
     - 0.5%
   * - power, typical
     - 72.0 mW (58.2 mW in the bank macros)
     -
   * - utilization
     - 58.4%
     -

The port skew comes from the five registers behind the always-enabled
gate (``work_held`` and the ready registers), which are clocked 115 ps after
the mean at the slow corner. At global route they already sat at 590 ps,
against 536 ps for the latest registers behind the root gate.
The check ``rtl`` left 75 of 1,460 bank macro inputs undecided in that
run; ``record`` wants a row in ``runs/signoff.csv`` from a run with
``--record``, which waits for the closed slice. Antenna is not applicable,
since the kit has no antenna rules.

A second full run with the new configuration (58 minutes) ended
``SIGNOFF FAIL`` only because the pending list still held ``rtl``, which
now passes with scan held off (11 of 28,932 compare points rest on 20,000
random cycles); every other miss is on the list, so the run would read
``SIGNOFF OPEN``::

    SIGNOFF FAIL rf_slice (not signed off): 23 passed; failed: rtl; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing ECO on the routed slice
------------------------------

``flow/rf_slice/eco.tcl`` reads the routed slice with its extracted
parasitics, repairs slew, setup and hold, legalizes, takes the wires off
the changed cells' nets and routes them again, then fills and writes the
result for the final report.
Its first version repaired setup to +6.3 ps (5 ps margin), added 215 hold
buffers and 21 slew buffers, but legalization moved 1,470 cells, so the
scan enable net lost its wires, and the router stopped at once::

    [ERROR DRT-1231] Pin u_pred_file.pred\[282\]$_DFF_P_/SE does not have access point

The committed script keeps flops at their size (their masters are barred
during the repair), locks every cell that kept its footprint during
legalization, and routes again a net whose pin has no access point.
On the same database it repaired setup to +6.3 ps and hold to +5.0 ps with
215 hold buffers, legalization then changed 257 cells, and 535 nets lost
their wires.
The router logged DRT-1231 on the same scan enable pin and went on, but its
first pass still walked the whole slice: 10% in 9 minutes at six threads,
so the pass alone would have taken about 90 minutes.
It was stopped, and no ECO database exists.
The next attempt should route only around the changed nets, and the stage
belongs in the flow's fill step, where the routed database is already
loaded, so that ``make`` repeats it.

Top
---

The top's first detailed route on the early views ran beside the slice's
and was stopped in its second pass (9,897 violations after the first pass,
47 min at six threads, 27 GB), because the top's own floorplan check then
found eight scan ports of the slices' chains on the north edge::

    FAIL: pins: scan_in[33] is on the north edge, expected west

The band placement of the top's own chain ports had taken those ports out of
the west edge constraint.
With the fix, the top was placed again from its I/O placement, and its tree
and global route were built on the routed slice's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree on early views, first I/O placement
     - Tree on routed views, fixed I/O placement
   * - worst setup after the tree's repair
     - -40 ps
     - -290 ps (``u_gate_log0.u_icg/ENA``)
   * - hold buffers, tree / global route
     - 233 / 335
     - 3,322 / 1,318
   * - worst setup after global route
     - -7 ps
     - -90 ps (``u_gate_log0.u_icg/ENA``)
   * - global route overflow
     - 0
     - 0

Flat timing on the second top's global route with the routed slice
(``scripts/flat_timing.py``, run ``build/flat/gr2``) misses setup by 186 ps
(TNS -9.6 ns) at slow and hold by 18 ps at slow and 26 ps at fast, with a
core skew of 190.8 ps at slow and 128.7 ps at fast.
The worst setup paths now run from the top into ``u_slice0``'s bank read
addresses and clock gate enables::

    u_slice0/u_bank_b.u_macro0/raddr_in[5] (fakeregfile_128x64) 1822.0 2007.6 -185.6 (VIOLATED)
    u_slice0/_75420_/ENA (ICGx1_ASAP7_75t_L) 1681.2 1855.1 -173.8 (VIOLATED)

The log gate's enable, the worst path of the top's own timing at global
route (-85 ps with global-route parasitics), starts at a slice output and
crosses the top through five buffers to a gate at the root of the tree::

    285.03 ^ u_slice0/clk (rf_slice)
    960.26 v u_slice0/err_ue[1] (rf_slice)
    1264.18 v place9684/Y (BUFx3_ASAP7_75t_SL)
    1566.61 v u_gate_log0.u_icg/ENA (ICGx1_ASAP7_75t_SL)
    1535.24 ^ u_gate_log0.u_icg/CLK (ICGx1_ASAP7_75t_SL), next edge

The gate's clock arrives near the root, about 470 ps before the registers
it feeds, so the enable has less than the slice's 0.9 ns output budget
allows once the wire from the slice's pins is added.

The top's floorplan check passes on the new global route, with 113 pins on
the west edge.
On the same netlists all 37 top scan ports flush (``scripts/scan_flush.py``,
614 s), and the idle standard-cell power is 3.0% of full load (2.56 of
84.5 mW at the typical corner, ``scripts/idle_power.py``).

Not run
-------

The top's detailed route to its end, its GDS and ``signoff run`` at the
top; the slice's timing ECO to its end and a second full sign-off run;
IR drop at the top.
