Clean run of cf5b300
====================

A clean ``make signoff`` started from an empty ``build/`` at cf5b300, the
first commit with the RTL of 0269682. That RTL mends three faults: the kind 7
record takes each slice's armed fields, a fatal release clears the warp's
predicates and address register, and checkpoint checks start round robin.
The run went on at later commits whose changes to the finished stages'
inputs were none (tests, documents), and the top's setup margin of 02d9deb
reached it before the top's floorplan started. The host had 15 cores, and
the stages ran at about the speed of the clean run of eeb97ae.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (RTL 0269682)
     - Clean run of 0e04cf9 (slice RTL 867c61d, top 9416ab7)
   * - slice standard cells, synthesized
     - 43,239
     - 44,148
   * - slice SLVT share, synthesized
     - 22.8%
     -
   * - top standard cells, synthesized
     - 19,705
     - 19,311
   * - top SLVT share, synthesized
     - 13.2%
     - 13.7%
   * - slice starting utilization
     - 51.56%
     - 51.86%
   * - removed cells
     - 0
     - 0

The top has 394 cells more, of which the copies of each slice's armed
injection fields are 80 flip-flops and four more for their load enables.
The slice has 909 fewer. Neither difference was looked into further. The synthesized slice passed every bench run at
gate level from seeds 1, 2 and 3 and from all ones (``signoff run
signoff/rf_slice.toml --only gatesim`` on ``1_2_yosys.v``, whose item for
the final netlist failed because that netlist did not exist yet), after the
bench fix of 8abfed2 and 2e28d66.

That gate-level run first failed ``hazards`` from seeds 1 and 2, on the
synthesized netlist and on the RTL alike::

    BENCH CHECK FAILED at 5683 ns in run hazards: slice 3 warp 7 beat 0 tag 68 (program entry 9987): operands differ from the model (digest 8344bc8e, expected a33465d8); pred c1f40fed addr ff347391 ...

The beat carried a predicate write of the instruction before it, which the
bench had meant to send together with the beat's own write. The bench held
such a pair only to its batch boundary, so the first write could go out
alone three cycles before the second instruction's beat. A sweep of the
batch phase found the same window on the RTL before 0269682, and the
round-robin start only moved the timing into the phase that a random start
gives. The bench now holds the first write for the second instruction, and
its clocks start low.

Slice layout
------------

.. list-table::
   :header-rows: 1

   * - Slice stage
     - Wall time
   * - synthesis
     - 2 min 3 s
   * - floorplan
     - 1 min 43 s
   * - placement
     - 4 min 55 s
   * - clock tree
     - 3 min 39 s
   * - global route
     - 20 min 36 s
   * - detailed route
     - 1 h 16 min 0 s

At global route the repair met setup (+0.1 ps at ``u_root_gate.u_icg/ENA``,
global-route parasitics) and left hold at -58.1 ps after 151 hold buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 151 hold buffers.

The detailed route (14 threads, beside two local CI runs for part of its
time) ended with no violation, 513,778 um of wire and 699,960 vias, at a
peak of 25.1 GB::

    [INFO DRT-0199]   Number of violations = 27760.
    [INFO DRT-0199]   Number of violations = 7371.
    [INFO DRT-0199]   Number of violations = 6184.
    [INFO DRT-0199]   Number of violations = 297.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Routed ECO, first round
-----------------------

The first round repaired the routed slice (760 cells added, 51 resized or
moved, 35 threshold-voltage changes, 1,558 nets to route again) and then
stopped in its detailed route, at 20% of the first iteration::

    [ERROR DRT-1231] Pin u_write_path.u_ld_queue.slot_data\[446\]$_DFF_P_/SE does not have access point
    Error: routed_eco.tcl, 220 DRT-1231

The script meant to route the pin's net again and retry, but the error that
the router raises carries only its code, so the pin name was never read and
the round failed. The name in the log also keeps the database's escapes,
which the script removed before its look-up. The script now reads the pin
from the router's log (``utl::teeStringBegin``) and looks the instance up
under its escaped name (17699fd). Moved cells also keep a site clear on
each side (7925468), on the guess that a cell placed against the flop had
taken the pin's access. The round ran again from its start with both
changes. The same pin stopped the route again, so the guess did not hold:
its neighbours in the row are the flops of the detailed route, with the one
access point that the route stored. The retry then took the pin's net off
and routed on::

    [ERROR DRT-1231] Pin u_write_path.u_ld_queue.slot_data\[446\]$_DFF_P_/SE does not have access point
    [INFO FLW-0972] routed eco: no access point on u_write_path.u_ld_queue.slot_data\[446\]$_DFF_P_/SE, net net9116 is routed again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 3311 violations.

Why the pin lost its access point with its net's wires in place was not
found.

With the retry the round finished in 56 min 9 s with no routing violation,
and printed::

    round 1
                                             before        after
    setup worst, slow (ps)                   -281.9       -156.9
    setup total, slow (ps)                  -4290.8      -7498.6
    hold worst, fast (ps)                     -70.7          5.5
    setup endpoints failing                     110          229
    hold endpoints failing                       52            0
    slew violations                             241          223
    capacitance violations                        0            2
    cells added                                 760
    nets routed again                          1558
    router restarts (DRT-1231)                    1
    routing violations                            0

The routed slice starts far worse than that of the clean run of 0e04cf9,
which had -25.4 ps and 139 slew violations before its first round and
-105.9 ps and 11 after it. The worst ends are the bank macros' write data
inputs (``u_bank_a.u_macro1/wdata_in[26]``), which the round's repair met
on its estimates (+0.2 ps) and missed by 156.9 ps once routed and
extracted. The flow's report after global route already gave a clock
slack of -240.7 ps against +0.1 ps from the repair just before it, which
was not read at the time.

The worst path after the round, read with ``report_checks`` on
``5_2_route_eco_1.odb`` and its parasitics at SS, runs from
``correction_valid[0]`` through the bank's write data select into
``u_bank_a.u_macro1/wdata_in[5]``, and three hold buffers in a row
(``hold19627``, ``hold17254``, ``hold19628``) take 318 ps of it on wires of
20 to 24 fF::

     1   23.5  146.9   66.8 1584.2 v hold19627/Y (BUFx2_ASAP7_75t_R)
     1   20.9   99.6  119.2 1703.4 v hold17254/Y (BUFx2_ASAP7_75t_SL)
     1   19.9  125.5  132.1 1835.5 v hold19628/Y (BUFx2_ASAP7_75t_R)
                109.3   27.7 1863.2 v u_bank_a.u_macro1/wdata_in[5] (fakeregfile_128x64)
                       525.4 1775.4   clock network delay (propagated)
                            -156.9   slack (VIOLATED)

The macros hold their inputs 50 ps after their clock, and the clock
balance plans their clock pins 50 ps ahead of the registers for that
reason. At placement parasitics after the tree it had them there: its
``FLW-0944`` lines, which count a macro pin's arrival plus the 50 ps lead,
put the twenty macro clock pins at 498.8 to 522.0 ps against the register
target of 519.6 ps. Routed and extracted (``5_2_route_eco_1.odb``, SS,
``arrival_max_rise`` of each pin), the same pins arrive at 443.2 to
596.5 ps, against about 513 ps at the launching flops. ``u_bank_a.u_macro1``
has its ``rclk`` at 514.5 ps and its ``wclk`` at 596.5 ps, 124.5 ps later
than the balance saw it. Every macro clock pin has its own ``BUFx12``
within about 2 um (``clock_balance_234`` for that ``wclk``), so the added
delay sits upstream of those buffers. That ``wclk`` hangs on a chain of
three balance buffers (``clock_balance_31``, ``clock_balance_204``,
``clock_balance_234``) under the tree's delay buffer ``delaybuf_59_clk``,
while its ``rclk`` hangs on a leaf buffer through one. The balance times
such chains with placement parasitics, and the routed wires of the chains
were not measured.
So most macros lost their lead once routed, the
hold repair padded their data inputs, and the padding broke setup. This is
the likely cause of the difference from the clean run of 0e04cf9, whose
macro clock arrivals this record cannot compare, since that build folder
was lost. It is not fixed: the balance has to see the macro clock wires as
they will be routed, or those wires have to be kept short.

Routed ECO, second round
------------------------

The second round (45 min 41 s, again one DRT-1231 restart on the same
scan enable pin) repaired 116 cells more and 303 nets::

    round 2
                                             before        after
    setup worst, slow (ps)                   -156.9        -85.5
    setup total, slow (ps)                  -7498.6      -5003.0
    hold worst, fast (ps)                       5.5          7.4
    setup endpoints failing                     229          156
    slew violations                             223          159
    capacitance violations                        2            0

With 156 endpoints and 159 slews left, the third round, which adds driver
buffers for the slews, is not expected to close the slice, and the cause
above has to be fixed first.

The third round stopped in its driver-buffer step after seven buffers::

    [INFO FLW-0982] driver buffers: wire19974/A over its slew limit, BUFx12f_ASAP7_75t_SL beside _56625_ at (42.42, 61.97) drives net _28333_
    Error: routed_eco.tcl, 250 invalid command name "NULL"

The step looked the net up in the database under the timer's name, which
for a name with brackets lacks the database's escapes. It now takes the
database net from the timer's net (39962d0), and the round ran again from
its start. It buffered 59 nets at their drivers (159 pins over the slew
limit), added 294 cells and routed 540 nets again, with one more DRT-1231
restart on the same pin, down to no routing violation in 39 min 43 s. It
then failed its own check::

    [ERROR FLW-0974] routed eco: nets are left unrouted

Which nets were left was not read before the work was committed, so the
third round has no result and the slice stands at the second round's
figures.

.. list-table:: Where the run stood when the work was committed
   :header-rows: 1

   * - Stage
     - Result
   * - slice routed ECO, rounds 1 and 2
     - 56 min 9 s and 45 min 41 s, 0 routing violations, setup -85.5 ps
       on 156 endpoints, hold +7.4 ps at FF, 159 slews
   * - slice routed ECO, round 3
     - stopped once on a NULL net, then routed clean and failed with nets
       left unrouted (FLW-0974)
   * - slice finish, views, sign-off; every top stage after synthesis
     - not started

What went unchecked: the slice's timing before the first round was read
only from the round's own report; no picture of this run's slice was made.
