Integration notes
=================

``shader_rf`` is delivered as a hardened block of 195.804 µm by 800.010 µm
with four hardened slices of 105.408 µm by 184.140 µm inside.
Its north edge faces the warp schedulers, its east edge the execution lanes,
and its west edge the safety monitor, the clock and reset sources and the scan
controller.
The behaviour at the ports is specified in the Interface chapter, and the
timing budgets at the ports are given in the Specification.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 72 18

   * - Edge
     - Ports
     - Pins
   * - North
     - ``issue_valid``, ``issue_ready``, ``issue_packet``, ``replay_*``,
       ``ckpt_req``
     - 312
   * - East
     - ``disp_*``, ``wb_alu_*`` and ``wb_ld_*`` of each slice, in line with
       that slice's own pins
     - 4 × 1,405
   * - West
     - ``clk``, ``rst_n``, ``safety_clk``, ``safety_rst_n``,
       ``safety_valid``, ``safety_ready``, ``safety_record``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 113

The slices stand from south to north in the order ``u_slice0`` to
``u_slice3``, at 1.152 µm, 194.112 µm, 387.072 µm and 580.032 µm from the
south edge, and the east pins of each slice lie beside it.
The block uses every layer up to M9, with M8 and M9 for power, so no chip
signal is routed across it.


Slice ports
-----------

The east ports of ``rf_slice`` are the dispatch and writeback ports at slice
width, with the names and fields of the Interface chapter.
Every slice output is driven by a register through at most one inverter,
because the approved flops have only an inverting output, and through the
port buffer.
Timing repair can add a buffer more on an output.
The slice's views include these cells in each output arc.
The ports below are on its west edge and connect to the top only.

.. list-table::
   :header-rows: 1
   :widths: 26 7 10 57

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's registered core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the slice's chains, wired to bits [5 + 8s + 7 : 5 + 8s] of the top's
       scan ports
   * - ``issue_valid``
     - in
     - 1
     - the top's north register holds an instruction for this slice, which
       the slice issue register loads at the end of the cycle
   * - ``issue_packet``
     - in
     - 64
     - instruction packet, type 0 only
   * - ``issue_ready``
     - out
     - 1
     - high in cycle t when the top may accept an instruction at its port in
       cycle t, the slice then having room for it in its issue register or a
       collector at the end of cycle t + 1
   * - ``ctl_wake``
     - in
     - 1
     - copy of the north register's valid, which opens the root clock gate
       for the edge that loads the slice issue register
   * - ``ctl_ckpt_valid``, ``ctl_ckpt_warp``
     - in
     - 1, 3
     - pulse, a checkpoint marker of the warp was accepted, ignored while
       the slice drops the warp's instructions
   * - ``ckpt_done_valid``, ``ckpt_done_warp``, ``ckpt_done_ok``
     - out
     - 1, 3, 1
     - pulse, the warp's checkpoint check has run to its end.
       ``ckpt_done_ok`` is 0 when it found an uncorrectable row or a parity
       error, and ``err_ue`` of the warp follows in the next cycle.
   * - ``ctl_release_valid``, ``ctl_release_warp``, ``ctl_release_fatal``
     - in
     - 1, 3, 1
     - pulse, the restore walk of the warp has ended, and from the next
       cycle the slice takes the warp's instructions and reports its errors
       again.
       With ``ctl_release_fatal`` the rollback restored nothing, and the
       slice clears the check flags of the warp's rows and sets its
       predicates and address register to zero.
   * - ``ctl_walk``
     - in
     - 1
     - high while a restore walk of this slice's log runs.
       When it is high in cycle t, ``log_valid`` is low in at least one of
       the cycles t + 1 and t + 2.
   * - ``warp_busy``
     - out
     - 8
     - registered, per warp, high while the warp has writebacks outstanding,
       a write in a port register, write queue, log stage, side queue or log
       register, an instruction that has not fully dispatched, or a running
       checkpoint check.
       An instruction on ``issue_valid`` in cycle t shows from cycle t + 2.
   * - ``err_ue``
     - out
     - 8
     - per warp, pulse on the warp's first uncorrectable or parity error,
       which starts a rollback.
       Later errors of the warp are not reported until
       ``ctl_release_valid``.
   * - ``err_valid``, ``err_kind``, ``err_warp``, ``err_reg``, ``err_beat``,
       ``err_class``
     - out
     - 1, 2, 3, 4, 1, 2
     - one error detail per cycle, kind 1 corrected, 2 uncorrectable,
       3 parity.
       Details of kinds 2 and 3 are held one per warp and never lost.
       A corrected detail is sent only in a cycle without them.
   * - ``err_ce_count``
     - out
     - 2
     - number of kind 1 events in this cycle, 0 to 2
   * - ``inj_arm``, ``inj_class``, ``inj_warp``, ``inj_reg``, ``inj_beat``,
       ``inj_lane``, ``inj_bit_a``, ``inj_bit_b``, ``inj_double``
     - in
     - 1, 2, 3, 4, 1, 3, 6, 6, 1
     - pulse that arms the slice's one-shot fault with these fields from the
       next cycle on and replaces an armed one
   * - ``inj_disarm``
     - in
     - 1
     - pulse that disarms the fault from the next cycle on
   * - ``inj_done``
     - out
     - 1
     - pulse, the armed fault has fired
   * - ``log_valid``
     - out
     - 1
     - an old value for the log, at most one per cycle
   * - ``log_data``
     - out
     - 312
     - raw old row, or the old predicate groups with lane l's 4 bits and
       parity at [5l + 4 : 5l], or the old address register at [32:0], and
       zero in the higher bits.
       It holds its value while ``log_valid`` is low, except during a core
       reset.
   * - ``log_warp``, ``log_reg``, ``log_beat``, ``log_class``, ``log_mask``
     - out
     - 3, 4, 1, 2, 8
     - the entry's tag, with the register, beat, class and mask of the
       writeback, and register 0 for predicate and address entries
   * - ``restore_valid``
     - in
     - 1
     - a restore beat, which the slice takes in any cycle
   * - ``restore_data``, ``restore_warp``, ``restore_reg``,
       ``restore_beat``, ``restore_class``, ``restore_mask``
     - in
     - as ``log_*``
     - the logged entry to write back

Counting the cycle in which the top accepts a packet as cycle 0, an
instruction reaches the slice on ``issue_valid``, ``issue_packet`` and
``ctl_wake`` in cycle 1, and a marker on ``ctl_ckpt_*`` in cycle 1.
A write to ``INJECT`` pulses ``inj_arm`` at the slice that it names and
``inj_disarm`` at the other three in cycle 2, or ``inj_disarm`` at all four
when its arm bit is clear.
``ctl_ckpt_valid`` for a warp must come no earlier than the ``issue_valid``
cycle of the warp's last instruction before the marker, which the top's single
north register per port ensures.


Measured figures
----------------

The figures in the following sections come from two sources, and each table
or paragraph names its own.
Figures of the signed-off slice come from the clean run of 0e04cf9, whose
slice sign-off passed at 787278f (record Clean run of 0e04cf9).
The other figures come from one ``make handoff`` on the routed databases of
RTL 85b835a and flow fcde062, with the hand-off scripts of flow d088d32.
No run record keeps that run's reports, and its databases are not those of
the present RTL and flow.
The next ``make handoff`` on the routed databases of the present flow
replaces every figure of that run.
That run's timing figures are from OpenSTA with the hand-off netlists, SPEF,
Liberty and SDC, with the 5% derates (10% on the macros, whose views are
typical only), early delays for a minimum and late delays for a maximum.
They rest on the kit's typical-only macro views and are estimates where a
path touches a macro.


Clocks
------

``clk`` runs at 800 MHz, the memory fabric's LPDDR5X rate divided by eight.
It enters on M4 at the middle of the west edge (0, 400.0 µm), where the top's
floorplan script places it, and a trunk in the top's logic strip carries it
to the clock pin of each slice on the slice's west edge.
In the LEF abstract of the signed-off slice (clean run of 0e04cf9) that pin
is on M4 at y = 92.448 µm to 92.472 µm of the slice's 184.140 µm, 0.39 µm
above the middle.
The slice's pin script does not hold ``clk`` there.
It places the scalar west pins on the free slots nearest the middle of the
edge in name order, so another build may move it.
``safety_clk`` runs at 200 MHz, asynchronous to ``clk``, and clocks only the
safety side of the record crossing.
The top's pin placer chooses its place on the west edge, which was M4 at
(0, 563.8 µm) in the hand-off run of fcde062.
The block divides no clock, and every port is timed to the clock of its own
domain at the boundary.

The signed-off slice has the clock arrivals below, from its clock pin, in
its slice sign-off of the clean run of 0e04cf9 (record Clean run of
0e04cf9).
Sign-off's clocks check holds each of the 2,522 port registers within
62.5 ps of the mean register arrival, and the worst at SS is
``alu_port_data[11]`` at 502.9 ps.
The specification's skew budget keeps port registers within 25 ps of the
mean, which these figures exceed at every corner.

.. list-table:: Clock arrival in the signed-off slice
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register clock arrival from the ``clk`` pin
     - 466.6 ps
     - 344.1 ps
     - 275.2 ps
   * - Largest distance of a port register from that mean
     - 36.3 ps
     - 32.5 ps
     - 31.2 ps

The table below is from the hand-off run of fcde062, whose reports no run
record keeps, and the next ``make handoff`` replaces it.
Its slice rows are of the slice of that flow and not of the signed-off
slice.

.. list-table:: Clock insertion delay, hand-off run of fcde062
   :header-rows: 1
   :widths: 52 24 24

   * - From, to
     - SS
     - FF
   * - ``clk`` pin to the slices' clock pins
     - 197 to 252 ps
     - 141 to 169 ps
   * - A slice's clock pin to its registers
     - 346 to 573 ps
     - 207 to 352 ps
   * - A slice's clock pin to the register at its mean arrival
     - 393 to 457 ps
     - 232 to 269 ps
   * - ``clk`` pin to the top's registers, flat
     - 583.0 to 710.5 ps
     - 353.7 to 456.5 ps
   * - ``clk`` pin to the slices' registers, flat
     - 581.7 to 768.4 ps
     - 374.5 to 494.0 ps
   * - ``safety_clk`` pin to its registers
     - 71 to 83 ps
     - 40 to 48 ps

Each range runs from the earliest early arrival to the latest late one, except
the flat rows, which come from the project's flat timing script over both
levels and take each register midway between its early and late arrival.
The slice's Liberty views keep the tree's insertion delay inside each arc
and have no source latency, so a chip-level timer adds only the delay up to
the slice's clock pin.
On the routed top and slices of fcde062 the project's flat timing script
gave a core clock skew over the hierarchy of 186.8 ps at SS and 140.3 ps at
FF, and a spread of 164.3 ps inside one slice at SS, against the
specification's 100 ps and 50 ps (record Routed top and the slice's
threshold-voltage ECO).
This is a known miss, listed in the pending list.
These figures are of the clock tree of flow fcde062, built before the tree
was balanced on the registers' clock arrival.
With the balance, the placed slice had its registers at 484.9 to 535.3 ps
from its clock pin at SS (clock tree stage, placement parasitics, record
Slice clock tree).
No flat skew figure of the signed-off slice and no routed figure of the
present top exist.


Clock gates
-----------

Each slice has a root clock gate at its clock entry (``u_root_gate``) and an
always-enabled gate of the same cell that heads the free branch
(``u_free_gate``).
The root gate is open in a cycle in which the registered reset, the work
register, ``ctl_wake``, ``ctl_ckpt_valid``, ``ctl_release_valid``,
``inj_arm``, ``inj_disarm``, ``restore_valid`` or a writeback ready is high.
The work register, the reset register and the ready registers run on the
free branch.
The top has an always-enabled gate (``u_gate_free``) for its free branch,
which clocks the issue ports with their ``ckpt_req`` registers, the log
enable registers ``log_wake``, the rollback registers ``rollback_arrival``
and ``rollback_wake``, the core reset register and the synchronizer that
carries the safety reset into the core domain.
It has root gates for the configuration logic, the rollback sequencer, the
error log and each slice's log control (``u_gate_config``,
``u_gate_rollback``, ``u_gate_report``, ``u_gate_log0`` to
``u_gate_log3``).
The rollback gate takes its enable from ``rollback_wake`` (Specification,
section Rollback branch enable, and design review R29).
Every gate is an ``ICGx1`` with its test enable on ``scan_en``, so all gates
are open in shift mode.

``ctl_wake`` is a copy of the top's north issue register valid and opens the
slice's root gate for the edge that loads the slice's issue register.
Because the gate sits at the root of the slice's tree, its enable has one
cycle less the slice's insertion delay.
The slice's SDC gives ``ctl_wake``, ``ctl_ckpt_valid``, ``inj_arm`` and
``inj_disarm`` an input delay of 550 ps from the mean register clock, which
leaves the slice 150 ps for the enable's OR, and the other root gate inputs
the delays of their interface (Specification, section Slice port budgets).
The table below is for the routed databases of RTL 85b835a and flow
fcde062, which were built with 600 ps for the top.
Its figures come from the hand-off run of fcde062 named under
`Measured figures`_, no run record holds them, and the next ``make handoff``
replaces them.

.. list-table:: Root gate enables
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Input
     - Slice setup, SS
     - Slice hold, FF
     - Top setup, SS
     - Top hold, FF
   * - ``ctl_wake``
     - 37.7 ps
     - 20.7 ps
     - 66.7 ps
     - 172.8 ps
   * - ``ctl_ckpt_valid``
     - 18.7 ps
     - 16.4 ps
     - 60.9 ps
     - 189.7 ps
   * - ``inj_arm``
     - 30.5 ps
     - 26.8 ps
     - 27.9 ps
     - 98.5 ps
   * - ``inj_disarm``
     - 26.5 ps
     - 23.3 ps
     - not measured
     - not measured

The slice columns time the slice alone against its SDC, and the top columns
time the path from the top's register to the slice pin against the slice's
Liberty view.
On those databases the top's own log gate enables missed setup by up to
174.3 ps at SS, because each enable was an OR of its slice's outputs that
crossed the die to a gate near the root of the tree.
Each enable now comes from the register ``log_wake``, set a cycle ahead
(Specification, section Log branch enable, and design review R20).
The top columns at 600 ps do not show the top's share at 550 ps.
With 27.9 ps at 600 ps, ``inj_arm`` would arrive about 22 ps later than the
slice now assumes, and ``inj_disarm`` was not timed at the top.
No top has been timed against the 550 ps share on any of the four inputs.
Design review R23 keeps this open, and the next routed top measures them
(pending list).

OpenSTA passes no rising clock edge through an ``ICGx1`` whose enable is a
constant high.
Without a declaration on the gates it therefore leaves the free branch
unclocked in ``func`` mode.
In ``shift`` mode, where ``scan_en`` holds every gate's test enable high, it
leaves every register on ``clk`` unclocked.
In the hand-off run of fcde062 (RTL 85b835a) this was 5 of the 8,752
register clock pins of a slice and 399 of the 3,967 of the top in ``func``
mode, and all 8,752 of a slice and 3,924 of the top in ``shift`` mode.
Those counts predate ``log_wake`` and the 33 registers of
``rollback_arrival`` and ``rollback_wake`` (RTL 9416ab7), which the free
branch of the present top also holds.
The flow's timing declares the ``ENA`` pin of every ``ICGx1`` unknown with
``set_logic_dc``, and the hand-off SDC does so for the ``ENA`` and ``SE``
pins, after which no register is left unclocked.
A timer that reads the hand-off SDC therefore gets these declarations with
it.
In the hand-off run of fcde062, with the free branch clocked, the top's
``issue_*`` inputs missed setup at SS by up to 31.9 ps, at ``ckpt_req[0]``
and ``u_port0.pending``.
The record of that routed top gives the same −31.9 ps at the ``ckpt_req``
and ``pending`` registers among the 24 endpoints of its setup miss (record
Routed top and the slice's threshold-voltage ECO).
The hand-off run's total of −674 ps over the gated and free branches is in no
record.


Resets
------

``rst_n`` and ``safety_rst_n`` are active low, and each must be asserted and
released synchronously to its own clock, for at least 20 ns (16 cycles of
``clk`` or 4 of ``safety_clk``) with both clocks running.
At power-up both resets must be applied with both clocks running, and they may
be released in either order.
Afterwards either reset may be applied alone.

The top registers ``rst_n`` once on its free branch and ``safety_rst_n``
once on ``safety_clk``.
The registered core reset resets the top's core domain and drives the
``rst_n`` pin of every slice, which registers it once more on its own free
branch.
Each registered reset enters the other clock domain through a two-flop
synchronizer and holds that side of the record handshake in reset.
The effect of each reset at the ports, and the first cycles after it, are
specified in the Interface chapter.
After a core reset the slices initialise their rows, and ``issue_ready`` and
``wb_*_ready`` stay low for at least 128 cycles.

The reset paths below were timed in the hand-off run of fcde062, whose
reports no run record keeps, and the next ``make handoff`` replaces them.

.. list-table:: Reset timing, hand-off run of fcde062
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Input delay
     - Setup, SS
     - Hold, FF
   * - ``rst_n`` pin to the top's reset register
     - 560 ps
     - 323.9 ps
     - 1.7 ps
   * - Top's reset register to a slice's ``rst_n`` pin
     - none
     - 84.0 ps
     - 296.1 ps
   * - Slice ``rst_n`` pin to its registers
     - 400 ps
     - 322.6 ps
     - 28.4 ps


Modes and scan
--------------

The block is constrained in two modes.
In ``func`` mode ``scan_en`` is low, ``clk`` has a period of 1.25 ns and
``safety_clk`` 5.0 ns.
In ``shift`` mode ``scan_en`` is high, every scan flop takes its scan input,
every clock gate is open, and both clocks run at 10 ns.
``scan_en`` must change only between two rising edges of ``clk`` that are
one shift period (10 ns, eight core clock periods) apart, and never on an
edge.
Sign-off holds ``scan_en`` by case analysis in each mode, so no path from it
is timed there.
Only the flow's own timing leaves it free.
It checks setup from ``scan_en`` over eight core cycles and keeps the hold
check at the same edge (Specification, section Scan).
A capture cycle has ``scan_en`` low and is timed as ``func`` mode.
After a shift every register holds shifted data, so the core reset and the
safety reset must both be applied before functional use.
Without them the top's ``rollback_arrival`` register can post rollback
requests for warps that had no error.
The scan flops are ``SDFHx1`` with an inverting output, so a chain inverts
when it holds an odd number of them.

The slice's chain lengths below are those that the scan stitch reported in
the placement of the clean run of 0e04cf9.
The top's lengths come from the hand-off run of fcde062 (RTL 85b835a), which
no run record keeps.
The present top holds more registers (``log_wake``, ``rollback_arrival`` and
``rollback_wake``), so its chain lengths change, and the next
``make handoff`` gives them.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 22 16 14 14 12

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Flops in
     - Clock
     - Length
     - Inverting
     - Enable
   * - 0 to 3
     - ``shader_rf``
     - ``clk``
     - 978 each
     - no
     - ``scan_en``
   * - 4
     - ``shader_rf``
     - ``safety_clk``
     - 39
     - yes
     - ``scan_en``
   * - 5 + 8s and 9 + 8s
     - ``u_slice`` s
     - ``clk``
     - 1,092 each
     - no
     - ``scan_en``
   * - 6 + 8s to 8 + 8s, 10 + 8s to 12 + 8s
     - ``u_slice`` s
     - ``clk``
     - 1,093 each
     - yes
     - ``scan_en``

Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` on the west edge.
The lengths count scan flops, and an inverting chain returns its input
inverted.
The signed-off slice's 8 chains flush through its routed netlist
(``scripts/scan_flush.py``, clean run of 0e04cf9).
On the routed top of fcde062 with its slices the same script passed on all
37 ports (record Routed top and the slice's threshold-voltage ECO).
The hand-off run of fcde062 also traced each chain's last flop to the clock
listed and its scan enable to ``scan_en``, which no record keeps.
The longest chain holds 1,093 flops, so a full load takes 1,093 shift
cycles, 10.9 µs at 10 ns.


Power
-----

Each slice has its ``VDD`` and ``VSS`` pins on M6, as 34 horizontal straps
of each rail, 0.288 µm wide, across the slice's core width at a 5.4 µm pitch,
``VSS`` 0.384 µm below ``VDD``.
The LEF abstract of the signed-off slice (clean run of 0e04cf9) gives these
straps as the only pin shapes of each rail.
The top's power grid script (``flow/scripts/top_pdn.tcl``) draws the straps
below for each rail, and the two rails of a layer stand side by side at the
given distance.

.. list-table:: Top power grid
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - Layer
     - Shapes
     - Width
     - Pitch
     - Rails apart, centre to centre
   * - M1, M2
     - follow-pin rails on the standard-cell row edges
     - 0.018 µm
     - two rows
     - one row
   * - M5
     - vertical straps
     - 0.12 µm
     - 5.4 µm
     - 0.192 µm
   * - M6
     - horizontal straps
     - 0.288 µm
     - 5.4 µm
     - 0.384 µm
   * - M7
     - vertical straps
     - 0.544 µm
     - 10.8 µm
     - 5.4 µm
   * - M8
     - horizontal straps
     - 1.4 µm
     - 5.0 µm
     - 2.5 µm
   * - M9
     - vertical straps, a ``VDD`` strap under each bump column's centre
     - 1.4 µm
     - 5.0 µm
     - 2.5 µm
   * - M5 over each log macro
     - vertical straps to the macro's M4 supply bars
     - 0.12 µm
     - 1.8 µm
     - 0.192 µm

Vias join M1 to M2, M2 to M5, and each of M5 to M8 to the layer above.
The slices' M6 pins connect to the top's M7 straps by vias.
Which grid shapes the top's LEF abstract lists as pins of ``VDD`` and
``VSS`` has not been checked.

The block has one supply, ``VDD``, with ``VSS`` as its ground.
The voltages below are those of the kit's Liberty views at each corner.
SS is the specification's timing corner and FF its hold corner, and every
power and IR figure of this section is at TT.

.. list-table:: Supply rails
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Rail
     - SS
     - TT
     - FF
     - Full-load current
   * - ``VDD``
     - 0.63 V
     - 0.70 V
     - 0.77 V
     - by part in the table below, at TT only
   * - ``VSS``
     - 0 V
     - 0 V
     - 0 V
     - the return of the ``VDD`` current

Each current below is its power figure divided by 0.70 V, and the current at
SS and FF is not measured.
The rows differ in scope and come from different runs, so they must not be
added.
The whole block's full-load current has not been measured in one run.

.. list-table:: Full-load current per rail at TT
   :header-rows: 1
   :widths: 24 18 42 16

   * - Scope
     - Power
     - Run
     - Current
   * - One slice with its ten bank macros
     - 72.2 mW
     - the slice's sign-off power check on its workload in the clean run of
       0e04cf9 (record Clean run of 0e04cf9). The routed pass of RTL
       85b835a drew 72.0 mW, of which 58.2 mW in the bank macros (record
       Routed pass)
     - 103.1 mA
   * - The top with its twelve log macros, each slice counted only by what
       its Liberty view states
     - 68.9 mW
     - the top's first sign-off power check on its workload, on the routed
       databases of RTL 85b835a and flow fcde062 (record Routed top and the
       slice's threshold-voltage ECO)
     - 98.4 mA
   * - Standard cells of the top and the four slices, no macros
     - 84.1 mW
     - the workload run of ``scripts/idle_power.py`` on the routed netlists
       of RTL 85b835a and flow fcde062 (same record)
     - 120.1 mA

The block is fed from a bump array of 16 µm pads in four columns, 50 µm
apart at x = 36.224, 86.224, 136.224 and 186.224 µm, and 32 rows, 25 µm
apart from y = 12.505 µm.
The rails alternate along each column and between neighbouring columns, so
each rail has 64 bumps at a 50 µm pitch, with a bump of each rail over every
log row and every bank column.
The bump map is kept with the sign-off configuration
(``signoff/shader_rf.bumps.toml``), written by
``flow/scripts/top_bump_map.py`` from the top's power grid, and
``make handoff`` copies it into ``build/handoff``.
Sign-off feeds each rail at its M9 straps under each bump, at the pad's
centre and 6 µm above and below it.
Three ``VDD`` straps lie under a ``VDD`` pad and four ``VSS`` straps under a
``VSS`` pad, since the ``VSS`` straps sit 2.5 µm off the column's centre,
which gives 576 points for ``VDD`` and 768 for ``VSS``.
The chip's bump map must place these bumps, since the IR figures assume
this feed.

The 2.5% static drop is shared between the levels, 0.5% for the slice and
2.0% for the top.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Slice, share 0.5%
     - Top, share 2.0%
     - Sum, limit 2.5%
   * - ``VDD``
     - 0.42% (2.94 mV)
     - 2.13% (14.9 mV)
     - 2.55%
   * - ``VSS``
     - 0.37% (2.61 mV)
     - not recorded
     - not known

The slice's figures come from the slice sign-off of the clean run of 0e04cf9
(record Clean run of 0e04cf9), at the power of its own power check on its
workload (72.2 mW).
Its worst drop is at the clock buffer
``clkbuf_leaf_28_g_collector[0].u_collector.clk``, which that run placed at
(62.42 µm, 157.95 µm) in the slice's own coordinates.
That run fed the slice over its 34 M6 pin straps of each rail rather than
only at the points where the top's via stacks land, which is more
favourable than the feed that the specification's power section gives, so
the slice's share is not yet shown as specified (design review R26).
The top's ``VDD`` figure comes from the second sign-off run of the routed
top of RTL 85b835a and flow fcde062 (signoff 1.6d, record Routed top and the
slice's threshold-voltage ECO), with the earlier grid of 1.6 µm straps every
10 µm and its bump map.
That run counted the top's own cells and log macros with each slice at the
71.98 mW of the slice's run of fcde062, and its worst ``VDD`` drop lies
inside ``u_slice0`` at (141.98 µm, 92.23 µm).
No record keeps the top's ``VSS`` drop of that run.
Each percentage is of the 0.70 V supply at TT.
In these runs the sign-off configuration adds the specification's macro
figures, 1.5 mW to each bank macro and 3 mW to each log macro, to the
macro's power from the kit's view.
The 84.1 mW of the standard cells alone enters neither run.
The two worst points are not the same place, so the sum of the two figures
is an upper bound, and its two parts come from different runs.
The top's ``VDD`` drop is over its share, and the sum over the limit, which
the pending list records.
The top's present denser grid and bump map have not been through a
sign-off IR run.


Cell list
---------

The automotive release is limited to the foundry's yield-approved cells.
The list is made at build time by ``make cell-list`` from the installed
ASAP7 NLDM Liberty files of the LVT, RVT and SLVT flavours at SS, TT and FF.
It removes every cell below unit drive, every nine-input complex gate and
all full-adder, half-adder and majority cells, which left 429 of 633 cells
and removed 204 (183 below unit drive, 18 nine-input gates, 15 adder and
majority cells, 12 of them for more than one reason) in the cell list stage
of the clean run of 0e04cf9, from 73 Liberty files.
The removed cells, and ``DFFHQx4``, which has no scan twin, are given to
every stage of the flow as cells not to use, and the flow refuses to run
without the list.
Fill, tap and decap cells drive nothing and are kept.
The signed-off slice has 57,136 routed cells, 11.5% of them SLVT, and no
removed cell (``scripts/vt_mix.py`` in the clean run of 0e04cf9).
The last routed top, of RTL 85b835a and flow fcde062, had 6.7% SLVT and no
removed cell (record Routed top and the slice's threshold-voltage ECO).
Both are within the specification's 35%.
A chip that places other logic next to the block uses its own cell list.


Port budgets
------------

Each port's delay counts from the mean clock arrival at the registers of its
level, as given under Timing budgets in the Specification.
In the hand-off SDC every delay is written as a number from the clock edge at
the port, which adds that arrival at each corner, so the SDC of each mode
comes in an SS and an FF version.
The slack below is the worst over the interface's paths in ``func`` mode.
Both tables come from the hand-off run of fcde062 (RTL 85b835a), whose
reports no run record keeps, and the next ``make handoff`` replaces them.
The hand-off check reports one worst slack for all bits of ``scan_in`` and
one for all bits of ``scan_out``, so bit 4 of each, which is timed on
``safety_clk``, is measured with the other bits.
``scan_en`` has an input delay in the SDC, but sign-off holds it by case
analysis in both modes, so no path from it is timed.

.. list-table:: Top ports, hand-off run of fcde062
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Interface
     - Delay at the pin
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``issue_*`` inputs
     - 625 ps
     - −31.9 ps
     - 48.0 ps
     - −1.1 ps
   * - ``issue_ready``, ``replay_*``, ``ckpt_req`` outputs
     - 500 ps
     - −50.0 ps
     - 119.7 ps
     - 67.9 ps
   * - ``wb_alu_*``, ``wb_ld_*`` inputs
     - 560 ps
     - 86.4 ps
     - 10.1 ps
     - −2.7 ps
   * - ``disp_*``, ``wb_*_ready`` outputs
     - 500 ps
     - 324.7 ps
     - 85.6 ps
     - 42.4 ps
   * - ``rst_n`` and ``scan_in`` except bit 4
     - 560 ps
     - 301.1 ps
     - −19.7 ps
     - −9.6 ps
   * - ``scan_in[4]``
     - 2.0 ns on ``safety_clk``
     - with the row above
     - with the row above
     - with the row above
   * - ``scan_en``
     - 560 ps
     - no path
     - no path
     - no path
   * - ``scan_out`` except bit 4
     - 500 ps
     - 398.9 ps
     - 87.8 ps
     - 33.5 ps
   * - ``scan_out[4]``
     - 2.0 ns on ``safety_clk``
     - with the row above
     - with the row above
     - with the row above
   * - ``safety_*``
     - 2.0 ns on ``safety_clk``
     - 2,696.6 ps
     - 33.0 ps
     - 8.7 ps

.. list-table:: Slice ports, hand-off run of fcde062
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Interface
     - Delay at the pin
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``wb_alu_*``, ``wb_ld_*`` inputs
     - 590 ps
     - 68.8 ps
     - 24.6 ps
     - 10.8 ps
   * - ``disp_*``, ``wb_*_ready`` outputs
     - 530 ps
     - 319.6 ps
     - 67.3 ps
     - 27.3 ps
   * - ``issue_*``, ``ctl_ckpt_warp``, ``inj_*`` data
     - 750 ps
     - 14.3 ps
     - 57.8 ps
     - 14.3 ps
   * - ``ctl_wake``, ``ctl_ckpt_valid``, ``inj_arm``, ``inj_disarm``
       (slack at the earlier 600 ps)
     - 550 ps
     - 18.7 ps
     - 57.9 ps
     - 16.4 ps
   * - ``restore_*``, ``ctl_release_*``, ``ctl_walk``, ``rst_n``
     - 400 ps
     - 18.2 ps
     - 55.6 ps
     - 12.7 ps
   * - ``scan_in``
     - 860 ps
     - 61.5 ps
     - 51.7 ps
     - 10.1 ps
   * - ``scan_en``
     - 860 ps
     - no path
     - no path
     - no path
   * - West outputs (``issue_ready``, ``log_*``, ``err_*``,
       ``ckpt_done_*``, ``warp_busy``, ``inj_done``, ``scan_out``)
     - 900 ps
     - 23.4 ps
     - 73.5 ps
     - 31.1 ps

No figures by interface exist for the signed-off slice of RTL 0269682.
Over all its paths its sign-off gives setup +7.6 ps at SS and hold +23.6 ps
at SS and +8.4 ps at FF (clean run of 7ea572a).
In ``shift`` mode every port has 2.0 ns at the top and 2.5 ns at the slice.
Ports are driven by a ``BUFx4`` cell and loaded with 4 fF.
The top's hold misses at the ``issue_*``, writeback and scan inputs, and the
``issue_*`` setup miss described under clock gates, are those of the routed
top of flow fcde062.


Open items
----------

The block is not signed off.
The slice of RTL 0269682 is, by its sign-off runs in the clean runs of
e6a6550 and 7ea572a, and no top of that RTL has finished its layout.
Every open miss, with its figure and cause, stands in the pending list of
the sign-off configuration (``signoff/pending``), and the README summarises
them.
The ones that concern an integrator are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Top timing
     - The top of RTL 0269682, laid out at ea0b6ad, routed with no
       violation and, extracted before its routed ECO, missed setup by
       26.8 ps at SS and hold by 9.1 ps at FF (clean run of 7ea572a).
       Its routed ECO, finish stage and sign-off have not run, so no GDS,
       netlist or timing view of the top carries the present RTL.
   * - Port derate (design review R28)
     - Every top port budget loses about 82 ps to the 5% clock derates, as
       estimated on trial top v4.
   * - Root gate inputs of the slice (design review R23)
     - The top keeps 550 ps of the path to the root gate at ``ctl_wake``,
       ``ctl_ckpt_valid``, ``inj_arm`` and ``inj_disarm``, and the slice
       keeps 150 ps. No top has been timed against the 550 ps on any of
       them.
   * - Flat timing and core skew
     - Routed top and slices of fcde062, an earlier RTL: setup −193.7 ps at
       SS and hold −20 ps at FF across the hierarchy, core skew 186.8 ps at
       SS against 100 ps (record Routed top and the slice's
       threshold-voltage ECO).
   * - Top clock slew and slews
     - 64.1 ps at TT on one clock pin and 36 data pins over 0.32 ns on the
       routed top of fcde062, an earlier RTL.
   * - Top IR drop
     - ``VDD`` 2.13% against the top's 2.0% share on the routed top of
       fcde062, an earlier RTL, before the M8 and M9 straps were made twice
       as dense.
   * - Top gate-level simulation
     - No routed netlist of the top of RTL 0269682 exists.
   * - Stream rate
     - 406 cycles per 100 two-source instructions against 300 when the
       results are read after the next checkpoint, and 308 when each
       instruction reads the two results before it, in the bench's stream
       run on the RTL of 0269682 (record Late-read stream and checkpoint
       start order).


What the block assumes
----------------------

Warp schedulers
~~~~~~~~~~~~~~~

* Each scheduler keeps a one-bit epoch per warp, 0 after a core reset, sends
  it in every packet of the warp and takes ``replay_epoch`` at each replay of
  the warp.
* It issues an instruction that reads a register no earlier than the cycle
  after the writebacks of both beats of the register's producer were
  accepted, as the visibility rules of the Interface chapter require.
* It sends a checkpoint marker when the warp's ``ckpt_req`` bit is high and
  none of its own is pending, and issues nothing more for the warp until the
  bit falls.
* It sends a checkpoint marker when a warp starts a kernel, so that a later
  rollback never restores a previous kernel's values and a warp slot that
  ended as not recoverable is cleared.
* On ``replay_valid`` it restarts the warp at ``replay_tag``, or ends the warp
  when ``replay_fatal`` is high, and it counts its own marker of the warp as
  void.
* It writes ``CKPT_RESERVE`` with a value of at most 32 and uses ``INJECT``
  only for test.
* It sets ``CKPT_RESERVE`` to at least 2N + 2 to keep a warp out of
  overflow, where N is the number of the warp's instructions with
  ``dest_valid`` that are accepted before its marker and not yet logged when
  its ``ckpt_req`` bit rises.
  Each of them adds two entries, and one more entry can be written in the
  cycle before the bit rises.
  The reset value 8 covers N of 3.
  An instruction's second entry reaches the log 10 cycles plus the lane's
  latency after its acceptance at the earliest (Specification, Latency and
  Write pipeline), and the log takes one entry per cycle.
  A warp that sends one such instruction every two cycles, with lanes that
  answer in one to three cycles, therefore has five to seven of them
  unlogged and needs a reserve of 12 to 16, and more when the write queues
  wait.
  A warp that overflows ends fatally at its next uncorrectable or parity
  error.
  A scheduler that issues a warp's instructions back to back can instead
  count the warp's log entries since its last marker and send a marker
  before an instruction that would take them past 32, because ``ckpt_req``
  shows an entry 13 or more cycles after the instruction's acceptance.
  The ``stream`` run's scheduler does so.

Execution lanes
~~~~~~~~~~~~~~~

* The lanes take every beat on ``disp_*``, which has no back-pressure.
* They return a writeback for both beats of every dispatched instruction with
  ``disp_dest_valid``, poisoned or not, and no other writebacks.
  The result of a poisoned beat may be any value, because the rollback
  restores the register.
* They keep ``wb_*_valid`` independent of ``wb_*_ready``.

Safety monitor
~~~~~~~~~~~~~~

* The monitor takes records on ``safety_valid`` and ``safety_ready`` in the
  ``safety_clk`` domain.
* It accepts a record that is sent twice around its own reset, as given
  under resets in the Interface chapter.

Timing and power
~~~~~~~~~~~~~~~~

The chip meets the port delays, drivers and loads given under Timing budgets
in the Specification, with which both levels are timed.
The chip's bump map places the bumps given under power, and the chip's
timer reaches the slices' clock pins through the top's tree as the hand-off
views and SPEF give it.


Hand-off views
--------------

``make handoff`` builds every view from the routed databases of both levels
into ``build/handoff``, each step as a stage of its own that fails when one
of its inputs is missing, and lists the steps with their results in
``build/handoff/stages.txt``.
Liberty and SDC are written one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - routed layout of ``shader_rf`` with the four slices merged, and of
       ``rf_slice``. The bank and log macros are the kit's abstract
       memories, which have no layout, so both flows write them as empty
       cells (``GDS_ALLOW_EMPTY`` set to ``fake.*`` in each level's flow
       configuration)
   * - LEF
     - abstract of ``shader_rf`` for the chip floorplan, and of ``rf_slice``
       for the top, both written by OpenROAD from the routed layout
   * - Liberty
     - timing model of ``rf_slice`` at SS, TT and FF and of ``shader_rf`` at
       SS and FF, one file per corner, each written in an OpenROAD session
       with only that corner loaded and no driving cell on the ports
   * - Netlist
     - final Verilog netlist of each level
   * - SPEF
     - parasitics of each level at SS, TT and FF. ASAP7 has one extraction
       rule set, so the three files of a level are the same extraction
   * - SDC
     - constraints of each level for ``func`` and ``shift`` at SS and at FF,
       as sign-off reads them after the tree, with every port delay written
       as a number and no file of an installed tool sourced. Each file also
       holds the ``set_logic_dc`` declarations on the ``ENA`` and ``SE`` pins
       of every clock gate (see `Clock gates`_), and the hand-off check adds
       nothing to what it reads. The check reads each file back against the
       hand-off netlist and Liberty, and fails on a warning or error, on an
       unclocked register or on a slack more than 0.5 ps from that of the
       flow's own constraints. Only the signed-off slice's two files at SS,
       for ``func`` and ``shift``, have been through its commands, run by
       hand in the clean run of 0e04cf9, with no warning, no unclocked
       register pin and slack differences of 0.00 ps (record Clean run of
       0e04cf9). The files at FF and those of the top have not been checked
   * - Bump map
     - the top's bump map as the sign-off configuration keeps it
       (``shader_rf.bumps.toml``), with the feed points of each rail
   * - Reports
     - Vt mix and removed cells of each routed netlist, timing by mode and
       corner, flat timing and skew over the hierarchy, static IR drop by
       rail and level, the idle and full-load standard-cell power of the
       whole block (``scripts/idle_power.py``), DRC and LVS from the
       sign-off runs, and the scan chain list. The kit has no LVS deck, so
       sign-off's LVS traces metal and vias to the pins and compares no
       devices (record Routed top and the slice's threshold-voltage ECO)

The hand-off folder holds no view of the macros.
Their LEF and Liberty come from the kit (``fakeregfile_128x64`` and
``fakeram_256x128`` in the ASAP7 platform of OpenROAD-flow-scripts), and
their simulation models, which the netlists need, from the repository
(``rtl/macros``).
The standard-cell views also come from the kit.
Timing and power figures that involve the bank and log macros rest on the
kit's abstract macro models and are estimates.
