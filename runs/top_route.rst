Routed top and the slice's threshold-voltage ECO
================================================

The frozen RTL (85b835a) with the flow of commits 8b483ca and fcde062.
The slice's routed database of the routed pass (record Routed pass)
was taken through a new step after the fill, its final report, GDS and
views again; the top's global route of the routed pass was detail-routed
and taken to GDS with the same new step; then ``signoff run`` ran in full
at both levels and the project's checks ran on both routed netlists.

Threshold-voltage ECO
---------------------

``flow/common/vt_eco.tcl`` runs after the fill step at both levels
(``POST_DENSITY_FILL_TCL``).
It extracts the routed wires as the final report does, reads the
constraints with the built tree's port budgets, and then, in rounds until
nothing changes:

- steps the driver of each pin over its slew limit one flavour faster;
- steps every cell that drives a failing setup path one flavour faster
  (RVT to LVT to SLVT);
- steps every cell that drives a failing hold path one flavour slower.

Each step is taken back when it would bring the other check's slack at the
cell's outputs under its margin (10 ps setup, 5 ps hold).
The step leaves clock gates and clock buffers at the flavour they have
when it starts, which is not always LVT, since the flow's earlier repair
may step a clock gate (``u_gate_log0.u_icg`` is an SLVT ``ICGx1`` below).
Flops step like other cells, as the flow's own repair steps them.
The cells of one function and drive share their layout across flavours,
so no wire changes.

Two faults were found on the way.
The first rounds read the path's pins in the wrong order (a path lists
them from its end back to the clock source), so only cells of register
paths were seen and the clock gate enables were left.
And the database written after extraction had lost half the slice's wire
length (3.05 Mdbu against 6.82 in the routed database before the step,
and most of the route gone from the DEF): extraction reorders the
session's wires.
The step now writes its swaps into a fresh copy of ``5_route.odb``, read
and written by the database alone; the rebuilt slice has 6,818,958 dbu of
wire, as before.

Slice, in the flow's two-corner timing (``6_1_fill.log``)::

    vt eco before: worst setup -35.9 ps, worst hold -18.0 ps, setup TNS -624.4 ps, 142 slew violations
    vt eco round 0 (706 swaps): worst setup -0.7 ps, worst hold -7.7 ps, setup TNS -0.7 ps, 6 slew violations
    vt eco round 4 (3 swaps): worst setup 10.9 ps, worst hold -5.5 ps, setup TNS 0.0 ps, 3 slew violations
    vt eco: 758 cells change flavour in the written database

The slice's views, each corner in a session of its own, then read
``period_min = 1239.10`` at slow (setup +10.9 ps) and a worst hold of
+0.44 ps at fast (``u_bank_b.u_macro4/wdata_in[44]``).
The four hold paths that remain near zero run from restore registers to
the bank's write data through cells that are all RVT already.

The slice's Vt mix after the step: 29.1% LVT, 59.3% RVT, 11.6% SLVT of
55,502 cells, no removed cell (``scripts/vt_mix.py``).

Top detailed route
------------------

The top's global route of the routed pass (tree on the routed slice's
views) was routed alone at eight threads: 2 h 02 min, peak 29 GB, no
violation left, no antenna violation.
The new step after the fill then read::

    vt eco before: worst setup -174.3 ps, worst hold -41.5 ps, setup TNS -1613.4 ps, 102 slew violations
    vt eco after: worst setup -174.3 ps, worst hold -19.7 ps, setup TNS -734.3 ps, 36 slew violations
    vt eco: 274 cells change flavour in the written database

The worst setup path is the one the routed pass found at global route,
now longer: the log gate's enable from a slice's error output, whose wire
runs the length of the die through six buffers, against a gate clocked at
the root::

    233.2 ^ u_slice0/clk (rf_slice)
    894.0 v u_slice0/err_ue[5] (rf_slice)
   1234.0 v place9662/Y (BUFx12f_ASAP7_75t_SL)     205 ps on a long wire
   1602.0 v u_gate_log0.u_icg/ENA (ICGx1_ASAP7_75t_SL)   -174.3 ps

The other failing ends are the second log gate (-90.4 ps) and its clone
(-87.9 ps), ``issue_ready[0]`` (-50.0 ps), the log macros' addresses
(-35.8 ps), and ``ckpt_req`` and the ports' ``pending`` registers (-31.9 ps
and better). Every cell on the worst path is SLVT already, so the step
cannot mend it: the log gates must sit beside their slice's pins with a
clock nearer their registers', or take their enable from a register.

A trial seat for the log gates
------------------------------

A trial (flow variant ``loggate``, from the top's floorplan, not committed)
held each ``u_gate_logN.u_icg`` FIRM through global placement beside its
slice's log pins (83.9 um from the west edge, at the pins' mean height).
It did not help: the tree builder splits each log gate into a gate for its
three log macros and a clone for its 286 registers
(``clonenet_1_u_gate_log0.gated_clk_regs``), and places the clone by those
registers, so the enable still crosses to the clone::

    trial 1 (gate seated), after global route: worst -98.4 ps at clone_1_u_gate_log0.u_icg/ENA
    trial 2 (gate seated, SKIP_GATE_CLONING = 1), tree repair: -913 ps, then -587 ps at the same pin; stopped

``SKIP_GATE_CLONING`` does not reach the tree builder's split.
The enable needs either a register of its own near the gate (an RTL
change, with the log branch then opening a cycle later) or delay moved
from below the register clone to above it, so that the clone is clocked
later; neither was tried.

Slice sign-off
--------------

A run of the timing groups alone on the rebuilt slice first showed slack
passing (its pending row then failed the run, "remove the row"), three
pins over the slew limit, and the port skew unchanged.
The third full ``signoff run`` of the slice (45 min at four jobs), with ``--record`` (its figures
are now in ``runs/signoff.csv``), ended::

    SIGNOFF OPEN rf_slice (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed pass
     - After the threshold-voltage ECO
     - Limit
   * - setup slack, func, SS
     - -35.9 ps (62 endpoints)
     - +10.9 ps
     - 0
   * - hold slack, FF
     - -11.7 ps (17 endpoints)
     - +0.4 ps
     - 0
   * - slew, SS
     - 142 pins over, worst 0.382 ns
     - 3 pins over, worst 0.3216 ns
     - 0.32 ns
   * - port register skew, SS
     - 114.9 ps
     - 114.9 ps
     - 62.5 ps
   * - static IR drop, VDD / VSS
     - 0.43%
     - 0.43% / 0.37%
     - 0.5%
   * - power, typical, workload
     - 72.0 mW
     - 72.0 mW
     -

The three pins over the slew limit are two scan inputs driven by LVT flops
(``ld_port_mask[2]$_DFF_P_/SI`` from
``g_collector[1].u_collector.back_data[635]``, and
``u_write_path.u_ld_queue.slot_data[19]$_DFF_P_/SI`` from
``u_log_queue.side[53]``), which the ECO left unchanged, and a D pin behind
an SLVT ``OR4x1``.

Top sign-off
------------

The first full ``signoff run`` of the routed top (six jobs, 1 h 42 min,
most of it in drc, which ran on 324 of the die's 1,620 windows) ended::

    SIGNOFF FAIL shader_rf (not signed off): 23 passed; failed: gatesim, crossings; open: slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, structure, design, parasitics, corners, placement,
grid, equiv, lvs (metal and vias traced to the pins, no LVS deck in the
kit), bench, power (68.9 mW at TT on the workload), macros, routing,
coverage (lines 100%, branches 99.8%), sdc, constrained, exceptions, ir
(0.94% VDD, 0.70% VSS, against 2.0%), rtl, mutants (30 of 30, 19 of 20),
drc and goals.

``crossings`` failed because the configuration listed none of the five
crossings between ``clk`` and ``safety_clk`` (36 nets): the handshake's
request and acknowledge, the two registered resets, each through
``rf_sync``, and the held record.
They are now listed (synchronisers and a qualified bus), and a run of
``crossings`` alone passes::

    PASS  crossings    5 of 5 items passed, 68 s

``gatesim`` failed on the synthesized netlist only, from one of three
random power-up states, in all twelve tests::

    BENCH CHECK FAILED at 7 ns in run idle: safety_valid high while a reset is active

The routed netlist passes all four states; the cause is not found.
The open items, with their figures, are in ``signoff/pending``: setup
-174.3 ps at SS (24 endpoints), output setup -50.0 ps at ``issue_ready[0]``,
hold -19.7 ps at SS and -12.7 ps at FF, 36 pins over the slew limit and
5,620 ports without a port buffer, one clock pin at 64.1 ps of slew at TT;
``levels`` found no slice run for the slice's GDS, since the top's run
began while the slice's was under way.
The full run was not repeated after the configuration was mended.

Project checks on the routed netlists
-------------------------------------

Run on the databases and netlists of this record (logs under
``/var/cache/malchow-rf/logs/checks`` on the build machine, not kept):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/vt_mix.py``, slice / top
     - SLVT 11.6% / 6.7%, removed cells 0 / 0: pass
   * - ``scripts/check_floorplan.py``
     - 23 passed, 0 failed
   * - ``scripts/check_top_floorplan.py``, routed top
     - pass; channels 8.820 um, pins 5,620 east, 312 north, 113 west
   * - ``flow/scripts/top_bump_map.py`` against ``signoff/shader_rf.bumps.toml``
     - no difference
   * - ``scripts/reset_check.py``
     - pass
   * - ``scripts/scan_flush.py``, slice / top
     - 8 chains (117 s) / all 37 ports (583 s): pass
   * - ``scripts/flat_timing.py``
     - fail: setup -193.7 ps (TNS -1.69 ns), hold -18 ps at slow; hold
       -20 ps (TNS -4.78 ns) at fast; core skew 186.8 / 140.3 ps; each
       slice's register clocks spread 164.3 ps at slow
   * - ``scripts/idle_power.py``
     - pass: 3.0% (2.535 of 84.148 mW, typical corner)

Second top run
--------------

A second full run (``--out build/signoff/shader_rf.run2``, six jobs)
started after the configuration was mended and after the slice's own run
had ended.
With the slice's run in place, the top counts each slice with that run's
power, and IR drop now fails::

    FAIL  ir           1 of 2 items passed, 1997 s
            fail drop/VDD: 2.1303 % (at most 2), 14.9 mV at u_slice0 (141.984, 92.229)
            note: each rf_slice counts with the 71.98 mW of its own run (power check)

Crossings passed, gatesim was open under its new row, and the other checks
that had ended (lock, size, structure, design, placement, parasitics,
corners, grid, equiv, power, bench, coverage, lvs, macros, exceptions,
constrained, sdc, routing, rtl) passed; slack, electrical and clocks were
open as in the first run.
Its drc had done 26 of 324 windows when the work was landed, and the run
was stopped with it, so it has no verdict; ``ir`` is now on the pending
list.

Not run
-------

A full top run that reads ``SIGNOFF OPEN`` (the second was stopped in drc); a routed ECO for the
slice's free-branch delay chain and its last three slew pins; any fix of
the top's log gate enables, hold and port buffers; the cause of the
synthesized top's gate-level failure.
