Registered log enables and the safety reset at power-up
========================================================

Two RTL changes after the freeze at 85b835a, each called for by the first
full sign-off run of the routed top (record Routed top and the slice's
threshold-voltage ECO): the log gates'
enables (design review R20) and the safety side's reset at power-up (R21).
The top was synthesized again and simulated at gate level; it was not
placed or routed.

Safety reset at power-up
------------------------

The first full run's ``gatesim`` failed on the synthesized netlist in all
twelve runs from power-up seed 1::

    BENCH CHECK FAILED at 7 ns in run idle: safety_valid high while a reset is active

The bench was rebuilt with Verilator on that netlist (``1_2_yosys.v`` of
85b835a, ``+verilator+rand+reset+2 +verilator+seed+1``) with a probe of the
safety side's registers, which gave (some columns left out)::

    t=4.0 sclk=0 srst=0 rst=0 valid=0 side_rst=1 core_rst_safety=1 req_sync=1 ack=0
    t=4.5 sclk=1 srst=0 rst=0 valid=1 side_rst=0 core_rst_safety=0 req_sync=1 ack=0
    BENCH CHECK FAILED at 7 ns in run random: safety_valid high while a reset is active
    t=9.5 sclk=1 srst=0 rst=0 valid=0 side_rst=0 core_rst_safety=0 req_sync=0 ack=0

The receiver's reset was ``safety_side_rst_n & core_rst_n_safety``, both
registers: the registered ``safety_rst_n``, which has no reset of its own,
and the second stage of the core reset's synchronizer.
Both powered up released, and the request synchronizer's second stage
powered up high, so at the first ``safety_clk`` edge (4.2 ns) the receiver
was out of reset and took the power-up request as a record.
``safety_valid`` stayed high until the second edge (9.2 ns), where the
registered reset had taken hold.
The bench's check came at the first falling edge, 6.7 ns.
It counted two reset cycles there, because ``safety_clk`` started at 1 in
this start and the bench's assignment of 0 at time zero counted as a
falling edge.
The routed netlist and the other starts passed only because their
power-up values differed.
The frozen RTL has the same fault: its bench, run from random starts,
failed the same check at 7 ns in ``reset_safety`` from 8 of 400 seeds.

The receiver now also takes the ``safety_rst_n`` pin itself, so it is held
from the first edge of a safety reset whatever the registers' power-up
state.

.. list-table::
   :header-rows: 1

   * - Bench, ``reset_safety``, first 200 cycles, random starts
     - 85b835a
     - This change
   * - RTL, seeds 1 to 400
     - 8 fail (seeds 50, 65, 100, 122, 251, 279, 318, 326)
     - none fails
   * - Synthesized netlist, seeds 1 to 200
     - 6 fail
     - none fails

``signoff run signoff/shader_rf.toml --only gatesim`` on the new synthesized
netlist::

    OPEN  gatesim      12 of 13 items passed, 167 s
            error final/build: files.odb: there is no file build/shader_rf/results/asap7/shader_rf/base/6_final.odb

All twelve runs pass on the synthesized netlist from seeds 1, 2 and 3 and
from all ones, and so does ``log_wake`` from the same four starts when run
by hand on the check's build.
The final netlist was not checked, since the top has not been routed with
this RTL.

Log gate enables
----------------

The first full run missed setup at the log gates' enables::

    u_slice0/clk (rf_slice)               0.2332
    u_slice0/err_ue[5] (rf_slice)         0.8940
    u_gate_log0.u_icg/ENA                 1.6020   data arrival
    u_gate_log0.u_icg/CLK                 1.4843
    data required 1.4277, slack -0.1743 (VIOLATED)

The gate is clocked with the slices' clock pins, the slice's output leaves
a slice's insertion delay later, and the enable was an OR of eight slice
outputs and the walk's state.
Each enable is now the register ``log_wake`` on the free branch, set a
cycle ahead by a busy warp, a pending checkpoint, a rollback flag, a marker
at the issue port or the core reset (specification, log branch enable).
In the synthesized netlist the gate's ``ENA`` is the register's output
through the inverter that every approved flop needs.

Each term was checked by dropping it from a copy of the RTL, or by
registering the old OR a cycle late, and running the bench on RTL, once
with the new assertion and once without it.
The assertion stopped 7 to 13 of the 13 runs in each copy.
Without it, the runs failed as follows:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``log_wake`` without the assertion
     - Other runs that fail without it
   * - no ``warp_busy`` term
     - operands differ from the model after the replay
     - ``inject_addr``, ``inject_pred``, ``overflow``, ``random``,
       ``rollback``
   * - no pending checkpoint term
     - ``ckpt_req`` is 1, expected 0, after the write that follows the
       second marker
     - ``overflow``, ``rollback``
   * - no rollback flag term
     - no replay 4,000 cycles after the poisoned beat
     - ``inject_addr``, ``inject_data``, ``inject_pred``, ``overflow``,
       ``rollback``
   * - no marker term
     - no progress for 8,000 cycles
     - ``hazards``, ``overflow``, ``reset_safety``, ``rollback``
   * - the old OR, registered
     - no progress for 8,000 cycles
     - ``hazards``, ``inject_addr``, ``inject_data``, ``inject_pred``,
       ``overflow``, ``reset_safety``, ``rollback``

The pending checkpoint term first went unnoticed by ``log_wake``: a lost
completion of a marker whose check reads nothing only makes the next
rollback longer.
The run now logs 24 entries before that marker and checks ``ckpt_req``
after the next write.

Synthesis
---------

``make synth-shader_rf`` on the routed slice's slow view:

.. list-table::
   :header-rows: 1

   * - Netlist
     - 85b835a
     - This change
   * - Cells, with the 16 macros
     - 19,384
     - 19,104
   * - Flops and clock gates
     - 4,017
     - 4,021
   * - Worst setup, ideal clocks, no wires
     -
     - +201.8 ps
   * - Removed cells
     - 0
     - 0

Sign-off on the RTL
-------------------

On 867c61d, each with ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/shader_rf.toml --only lock,design,bench``
     - PARTIAL: design and bench pass (twelve runs), lock not applicable in
       that working copy, which had no locked limits beside it
   * - ``signoff run signoff/rf_slice.toml --only lock,design,bench``
     - PARTIAL: design and bench pass, lock not applicable
   * - ``signoff run signoff/shader_rf.toml --only coverage``
     - pass: lines 100.0%, branches 99.8%, with ``log_wake``
   * - ``signoff run signoff/shader_rf.toml --only mutants``
     - pass: 29 of 30 and 19 of 20
   * - ``signoff run signoff/shader_rf.toml --only gatesim``
     - open: synthesized netlist passes, no final netlist
   * - ``scripts/reset_check.py``
     - pass, no control output unknown after either reset

One mutant survived in the new logic: ``~core_rst_n`` stuck at 1 in
``log_wake``'s input, which keeps every log branch open.
It changes no output, since the log control's state does not change in a
cycle that the enable leaves closed, so no test can catch it; the check's
proof did not conclude in its time.
The other survivor, ``!reset`` stuck at 1 in ``rf_pred_file``'s load
predicate write, is in the slice and was not looked into.

Not run
-------

Placement, clock tree and routing of the top with these changes, so the new
enable's timing, the gate-level simulation of a final netlist and the
project's scripts on routed netlists.
