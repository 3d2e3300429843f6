Macro clock pins on global-route wires
======================================

The slice of the clean run of cf5b300 met setup at global route and failed
it by 281.9 ps once routed, at the bank macros' write data (record Clean run
of cf5b300). This record finds the cause in the macro clock wires and gives
the first run with the balance step that answers it.

Three estimates of one tree
---------------------------

The macro clock pins of that slice were read with ``arrival_max_rise`` at
the slow corner, in OpenROAD sessions with the functional constraints and
propagated clocks: on ``4_cts.odb`` with placement parasitics (clock wires
on M5, as the balance reads them), on ``5_1_grt.odb`` with global-route
parasitics, and on ``5_2_route.odb`` with its extracted SPEF. The mean
register clock was 521.4, 545.9 and 524.6 ps in the three. The pins'
arrivals, in ps, before the 50 ps lead is counted::

    pin                       placement  global  routed
    u_bank_a.u_macro0/rclk       459.5   517.4   508.5
    u_bank_a.u_macro0/wclk       460.5   517.1   508.9
    u_bank_a.u_macro1/rclk       460.3   523.0   514.9
    u_bank_a.u_macro1/wclk       472.1   592.4   592.0
    u_bank_a.u_macro2/rclk       450.0   597.6   580.4
    u_bank_a.u_macro2/wclk       451.0   596.7   580.6
    u_bank_a.u_macro3/rclk       460.2   500.5   485.4
    u_bank_a.u_macro3/wclk       460.3   500.5   486.0
    u_bank_a.u_macro4/rclk       460.1   486.8   477.0
    u_bank_a.u_macro4/wclk       459.9   486.7   476.4
    u_bank_b.u_macro0/rclk       469.8   516.9   504.5
    u_bank_b.u_macro0/wclk       470.4   515.2   504.9
    u_bank_b.u_macro1/rclk       467.7   489.2   476.2
    u_bank_b.u_macro1/wclk       468.3   489.6   476.2
    u_bank_b.u_macro2/rclk       473.9   480.6   465.8
    u_bank_b.u_macro2/wclk       450.6   456.3   442.2
    u_bank_b.u_macro3/rclk       471.2   562.1   547.6
    u_bank_b.u_macro3/wclk       470.9   560.6   546.5
    u_bank_b.u_macro4/rclk       464.4   472.6   460.5
    u_bank_b.u_macro4/wclk       464.5   471.8   460.2

Global-route parasitics follow the routed wires to within 17 ps on every
pin (routed is the earlier), while placement parasitics missed by up to
130 ps. ``u_bank_a.u_macro1/wclk`` hangs on the net of the tree's
``delaybuf_59_clk`` at (62.4, 58.3) um, east of the macro column, through
``clock_balance_31`` at (42.4, 73.4) um, west of it, where the pins are.
The column (x 44.5 to 52.9 um) blocks M1 to M4 in the macros' LEF. The
placement estimate draws the wire straight over it: 11.7 fF and 27.9 ps to
``clock_balance_31``. Global route takes it round: 39.5 fF and 113.9 ps.
The same holds, less strongly, for the tree builder's own leaves east of
the column that drive pins on its west edge.

The step
--------

The balance now ends with a sixth step (Specification, Clock tree): a
global route of the whole slice, and up to six rounds that read the macro
clock pins on global-route wires, bypass a late pin's own delay buffers or
hang it higher through a ``BUFx12`` beside its new driver, put buffers in
front of an early pin, and route the changed nets again
(``flow/common/clock_balance.tcl``, commit b109475).

Clean run of 0199bad, slice clock tree and global route
--------------------------------------------------------

In ``/work/clean`` at 0199bad (RTL 0269682), the slice's synthesis,
floorplan and placement ran again (a new setting, same inputs), and the
tree stage took 7 min 54 s (3 min 39 s before). The rounds changed 9, 5, 1,
1, 1 and 1 pins against a macro target of 496.3 ps (the mean register clock
on global-route wires less the lead)::

    pin                       global route (ps)
    u_bank_a.u_macro0/rclk       497.3
    u_bank_a.u_macro0/wclk       496.9
    u_bank_a.u_macro1/rclk       499.3
    u_bank_a.u_macro1/wclk       489.3
    u_bank_a.u_macro2/rclk       486.6
    u_bank_a.u_macro2/wclk       510.0
    u_bank_a.u_macro3/rclk       492.1
    u_bank_a.u_macro3/wclk       492.0
    u_bank_a.u_macro4/rclk       491.9
    u_bank_a.u_macro4/wclk       491.1
    u_bank_b.u_macro0/rclk       489.2
    u_bank_b.u_macro0/wclk       489.1
    u_bank_b.u_macro1/rclk       486.8
    u_bank_b.u_macro1/wclk       486.4
    u_bank_b.u_macro2/rclk       490.9
    u_bank_b.u_macro2/wclk       490.1
    u_bank_b.u_macro3/rclk       503.8
    u_bank_b.u_macro3/wclk       502.9
    u_bank_b.u_macro4/rclk       501.2
    u_bank_b.u_macro4/wclk       500.8

Nineteen pins lie from 486.4 to 503.8 ps. ``u_bank_a.u_macro2/wclk`` ended
13.7 ps late, past the step's 12 ps threshold, after changes in the last
rounds. After the tree's hold repair (7,788 buffers), the global-route
stage took 11 min 0 s (20 min 36 s in the clean run of cf5b300)::

                                   clean run of cf5b300   this run
    setup before repair (ps)              -                -91.1
    setup after repair (ps)             +0.1               +0.3
    hold before repair (ps)               -                -95.4
    hold after repair (ps)             -58.1              +10.0
    hold buffers at global route          -                1,215
    flow's clock slack, FLW-0009 (ps)  -240.7              +0.5

Detailed route and the first routed ECO round
---------------------------------------------

The detailed route took 1 h 0 min 56 s (stage wall time) and ended with no
violation. Read with the routed ECO's extracted parasitics, the slice went
into its first round at -56.1 ps of setup on 69 endpoints (worst
``u_log_queue.side[32]``) and -31.2 ps of hold on 230 endpoints (worst
``u_bank_a.u_macro1/wdata_in[13]``), against -281.9 ps on 110 endpoints and
-70.7 ps in the clean run of cf5b300. Read as above on ``5_2_route.odb``
and its SPEF, the registers' mean clock is 519.6 ps and the macro clock
pins arrive from 456.9 to 517.9 ps against a plan of 469.6 ps. Nineteen
lie from 456.9 to 499.0 ps; ``u_bank_a.u_macro1/wclk`` arrives at 517.9 ps,
28.6 ps later than on the tree stage's global-route wires, and its write
data carry the worst hold end.

The round's repair met both on its estimates (setup +0.3 ps after 4
buffers and 10 resized cells, hold +10.0 ps after 169 hold buffers), added
362 cells and routed 720 nets again. Its detailed route stopped once on a
pin without access point (DRT-1231 at
``g_collector[1].u_collector.back_data[298]$_DFF_P_/D``), ran again, and
stayed at 1,590 violations from its fifth iteration to its last, which
failed the round (FLW-0973). Of them, 1,314 were metal spacing on M1 and
M2, mostly between clock nets (``clknet_0_*``, gate outputs,
``delaynet_*``) and the power rails at clock cells' pins.

A detailed route of ``5_2_route.odb`` with no netlist change at all (an
OpenROAD session: incremental global route started and ended, then
``detailed_route -droute_end_iter 1`` on 14 threads) gave 1,316 metal
spacing violations, 698 on M1 and 617 on M2, so the repair did not cause
them. ``check_drc`` on the same database in a fresh session found none of
them in the area of the first five. The same pass with the non-default
rule taken off the 398 nets that carry one (the clock tree's) gave no
violation. The routed ECO now takes the rules off before its route (commit
c60d047); the clock wires keep their routes.

The first round then ran again with the rules taken off. Its router
stopped on the same pin without access point (DRT-1231), after two
iterations at 4,843 and 278 violations, and was started again in the same
session, where it stayed at 252 violations (signal nets, scattered over the
die) from its fourth iteration on. A router started again in the session
where it stopped keeps violations that it does not fix, so a round that
stops on such a pin now runs again in a new session, which removes the
pin's net's wires before its route (``flow/common/route_attempts.py``,
commit f0c8993). The second attempt, with the same repair, routed 721 nets
from 4,843 violations through 281 and 151 to none, and no pin lacked
access. Its report (``5_2_route_eco_1.rpt``)::

                                         before        after
    setup worst, slow (ps)                -56.1        -30.5
    setup total, slow (ps)              -1169.7        -51.1
    hold worst, slow (ps)                   2.0          9.5
    hold worst, fast (ps)                  -7.1          2.5
    hold total, fast (ps)                 -22.7          0.0
    setup endpoints failing                  77            7
    hold endpoints failing                    8            0
    slew violations                         110           65
    capacitance violations                    0            1
    cells added                             362
    nets routed again                       721
    router restarts (DRT-1231)                1
    routing violations                        0

Second and third rounds
-----------------------

Both routed clean without a restart (reports ``5_2_route_eco.rpt`` and
``5_2_route_eco_3.rpt``; stage wall times 14 min 10 s and 16 min 12 s)::

                                   round 2 before  after   round 3 after
    setup worst, slow (ps)                  -30.5  -20.4            +2.5
    setup total, slow (ps)                  -51.1  -20.4             0.0
    hold worst, slow (ps)                    +9.5  +10.0           +24.5
    hold worst, fast (ps)                    +2.5  +10.0            +7.4
    setup endpoints failing                     7      1               0
    slew violations                            65     47               0
    capacitance violations                      1      1               1
    cells added                                       52              67
    nets routed again                                123             101

The third round's 67 cells include 25 driver buffers on the nets still
over their slew limit, and its new nets were routed (the check for
unrouted nets passed). One capacitance violation is left.

Finish
------

The finish stage (7 min 0 s) ran the threshold-voltage ECO on the routed
database, 77 cells changing flavour, to setup +5.3 ps and hold +5.4 ps with
no slew violation (its ``FLW-0960`` lines), and wrote the GDS
(``runs/rf_slice_clean_f0c8993.png``, fill included). ``scripts/vt_mix.py``
on ``6_final.odb``: 55,713 standard cells, LVT 29.7%, RVT 56.5%, SLVT 13.8%,
no removed cell (PASS).

Sign-off
--------

``signoff run signoff/rf_slice.toml`` on the finished slice (stage at
f0c8993, 34 min) read ``SIGNOFF FAIL rf_slice (not signed off): 26 passed;
failed: clocks, electrical, record`` (``runs/rf_slice_signoff_clean_f0c8993.txt``).
Slack passed at every corner: setup +5.0 ps at SS, hold +7.4 ps at FF.
Port skew failed at every corner (107.8 ps at SS against 62.5 ps, 3 of
3,421 port registers, worst ``alu_port_mask[2]``), one pin exceeds its
capacitance limit (``_63529_/Y``, 24.3 fF against 23.04 fF), and the record
holds an earlier slice's figures. Neither miss was diagnosed in this run.
