# Malchow-RF

Malchow-RF is the error-protected register file of one shader core of an
automotive GPU. It holds the general registers of 32 warps in SECDED-protected
banks, keeps predicates and address registers in flops with parity, collects
operands for the execution lanes, and rolls a warp back to its last checkpoint
when an error cannot be corrected. It is built on ASAP7 under the
yield-approved cell list for 800 MHz, as four copies of one hardened slice
(`rf_slice`, 10 bank macros each) and a top level (`shader_rf`) with the
checkpoint log (12 log macros) and the shared control.

![routed shader_rf: slices and log macros in blue, placed cells in orange, clock cells in red](runs/shader_rf_routed_cells.png)

The picture is the routed top of RTL 85b835a (flow fcde062), drawn by
`flow/scripts/placement_picture.py`: the four slices stand in the column on
the east edge, their log macros to the west, and the top's own cells in the
logic strip between them and in the north strip.

The design is **not signed off**. The last routed databases of both levels
that went through sign-off in full are of RTL 85b835a and flow fcde062:
there the slice read `SIGNOFF OPEN` (port register skew and three slews)
and the top `SIGNOFF FAIL` (record Routed top, `runs/top_route.rst`).
Figures below come from those databases unless their row names a later run.
Their misses have been taken at their causes since:

- the log gates take their enables from a register a cycle ahead (design
  review R20), and the safety side of the record crossing also takes its
  reset pin (R21), record `runs/log_wake.rst`;
- the clock tree is balanced on the registers' arrival: delay buffers above
  late branches are bypassed, early gate branches and early register groups
  get buffers, every step judged on arrivals read again, and the macros'
  clock pins are planned 50 ps ahead (record `runs/slice_clock_tree.rst`);
- every east port of the top has its buffer in a port strip east of the
  slices, and the M8 and M9 straps are twice as dense (record
  `runs/top_port_strip.rst`);
- a routed ECO stage (`flow/common/routed_eco.tcl`) repairs slew, hold and
  small setup misses on the routed database at both levels, adding and
  resizing cells only;
- at the top, the registers that form each log macro's address sit beside
  their macros, each issue port's rollback flags and epochs sit with its
  issue registers in the north strip, and a clock gate with a slow output
  edge gets a buffer before the balance (record `runs/top_trial_v3.rst`,
  trials v6 to v8);
- the bench has an error-injection campaign and directed tests for review
  finding R19 and for the queue order (`queue_order`).

The present slice (RTL 85b835a with the two changes above) went through
its whole flow and through sign-off in one earlier clean `make signoff`
(clones of e570227, 7229d5a and ce95322 in one build that started empty,
each stage resumed only with its inputs unchanged): synthesis, placement,
clock tree (registers 484.9 to 535.3 ps at the tree stage), global route
(no overflow), detailed route (3 h 28 min at ten threads, 0 violations),
the routed ECO (2 h 46 min, setup -25.4 to -10.8 ps, hold -17.0 to +4.2 ps,
139 to 25 slews in its own extraction, record `runs/slice_clock_tree.rst`),
finish and its three timing views. Its `signoff run` at ce95322 printed
`SIGNOFF FAIL rf_slice (not signed off): 25 passed; failed: gatesim,
clocks, record; open: electrical` (excerpt `runs/rf_slice_signoff_clean.txt`).

| Group | Verdict | Cause |
| --- | --- | --- |
| slack | PASS, 36 of 36 | worst setup +10.1 ps at SS, worst hold +7.6 ps at FF, as read from the run's report, which the excerpt does not hold |
| clocks | FAIL, 10 of 11 | only the pending row failed, since nothing failed under it (port register skew 35.9 ps at SS against 62.5 ps, read from the same report); the row is removed |
| electrical | OPEN, 17 of 19 | 10 pins over the 0.32 ns slew limit at SS in both modes, worst `_47569_/A` 0.375 ns |
| gatesim | FAIL, 0 of 24 | every run stopped at 208 ns on the bench's reserve check; the bench's reset left one writeback slot's reserve-edge flag at its power-up value, fixed in ebe4b49, after which `signoff run --only gatesim` on the same database printed `FAIL gatesim 24 of 25 items passed`, the one failing item being the stale pending row, since removed |
| record | FAIL, 25 of 26 | the campaign figures wait for a run with `--record` |

Every other group of that run passed (drc, lvs, equiv, rtl, grid, routing,
parasitics, corners, power, ir, bench, coverage, mutants, exceptions,
constrained, sdc).

That build was lost with its machine. A new clean `make signoff` started
from an empty `build/` at 490ea4d and went on at 35c691a and later commits
with every finished stage's inputs unchanged. It repeated the earlier
slice up to its detailed route (56,230 cells, the same router violation
counts in every iteration, 1 h 44 min at fourteen threads). The routed ECO
now repairs with a 20% slew margin in two rounds (record
`runs/routed_eco_rounds.rst`). Its first round took the slews of its own
extraction from 139 to 11 and met hold (+4.7 ps at FF), but left setup at
-105.9 ps, where a repair buffer legalized on the far side of the macro
columns from its driver. The second round, on the first one's routed
parasitics, routed its 88 nets clean and left, in its own extraction,
setup at -5.5 ps on two endpoints, hold at +6.6 ps at FF and one slew
violation (the one-round ECO's own -10.8 ps and 25 slews read +10.1 ps and
ten slews at sign-off). The slice's finish, views and sign-off, and the
whole top, follow in the same build.

The top of the present flow reached global route in the earlier build with
no overflow and its repair met (setup +0.07 ps, hold at
the 10 ps margin, global-route parasitics), but was not routed there.

**RTL freeze** was declared at commit 85b835a; the RTL changes since are the
two above, each named with its report. The outlines at RTL freeze are goals:
105.408 x 184.140 um for the slice (19,409.8 um2 against 19,410) and
195.804 x 800.010 um for the top (156,645.2 um2 against 156,646), and the
flow holds later netlists to them.

## Targets and measured results

Each figure names its run and commit. The routed figures are from the last
routed databases (RTL 85b835a, flow fcde062, record `runs/top_route.rst`),
with extracted parasitics; the macros have a typical view only, so figures
that rest on them are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Slice sustained rate, workload | at most 300 cycles per 100 instructions | 297 | bench `workload`, local `.ci/run` of 2226500 |
| Sustained rate, two-source stream | at most 300 | 309 (open, three attempts, record `runs/stream_throughput.rst`) | bench `stream`, local `.ci/run` of 2226500 |
| Issue to first operand beat | at most 5 cycles | 5 (bench assertion in every run) | bench, local `.ci/run` of 2226500 |
| Flat setup, slow corner | slack 0 | -193.7 ps, TNS -1.69 ns (open) | `scripts/flat_timing.py`, routed top and slices, flow fcde062 |
| Flat hold, slow / fast | slack 0 | -18 ps / -20 ps, TNS at fast -4.78 ns (open) | the same run |
| Core skew across the hierarchy | 100 ps | 186.8 ps slow, 140.3 ps fast (open) | the same run |
| Skew inside a slice | 50 ps | 164.3 ps slow routed (open); 50.4 ps (484.9 to 535.3 ps) at the clock tree stage of the present balance, placement parasitics; the routed slice of the present flow is not yet measured by the project's script, and sign-off's port register skew there is 35.9 ps at SS (limit 62.5 ps) | the same run; clock tree stage of the clean `make signoff` of 656287c (record `runs/slice_clock_tree.rst`); `signoff run` on the clean run's slice, ce95322 |
| Idle standard-cell power | at most 15% of full load | 3.0% (2.54 of 84.1 mW, typical corner) | `scripts/idle_power.py`, routed netlists, flow fcde062 |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | slice 0.43% VDD, 0.37% VSS; top 2.13% VDD with each slice at its own run's 72.0 mW, VDD sum 2.56% (open); the denser mesh cut a grid comparison from 4.07% to 2.94% | `signoff run` at each level, flow fcde062; record `runs/top_port_strip.rst` |
| Slice size | about 44,000 synthesized cells (plan corrected to trial synthesis) | 44,148 synthesized; 55,502 cells and 3,336 taps routed | slice flow, fcde062 |
| Top size | about 19,400 synthesized cells | 19,104 synthesized; 26,670 cells routed at 85b835a | `make synth-shader_rf`, 867c61d; top flow, fcde062 |
| Macros | 52 | 40 `fakeregfile_128x64`, 12 `fakeram_256x128` | RTL |
| Slice starting utilization | 52% | 51.86% (core 102.816 x 181.980 um) | `scripts/check_floorplan.py` in the clean `make signoff` of 490ea4d |
| Top channels | at most 12 um | 8.82 um | top floorplan, d02ddda (trial v2) |
| SLVT share | at most 35% | slice 11.6%, top 6.7%, routed | `scripts/vt_mix.py`, routed netlists, flow fcde062 |
| Removed cells | 0 | 0 at both levels | `scripts/vt_mix.py`, the same netlists |
| Scan chains | 8 a slice, 4 + 1 at the top | all 37 top ports flush: 4 chains of 978 and 1 of 39 at the top, 8 of 1,092 to 1,093 in each slice | `scripts/scan_flush.py`, routed netlists, flow fcde062 |
| Reset, four-state | no control output unknown | none unknown | `scripts/reset_check.py`, RTL 867c61d |
| Error injection | corrected, or rolled back and correct; silent only in the known case; no hang | 47 injections: 11 corrected, 19 rolled back, 12 masked, 4 silent (two flips in one parity group), 1 not recoverable (warp past its log), 0 hang; 3,600 outside CI with 431 silent of the known case and no hang | bench `inject_campaign`, local `.ci/run` of 2226500 (47 injections, 4 silent of the known case, 0 hang); `scripts/campaign.py --seeds 100`, 4c6a638 |
| Coverage | 90% of lines and branches | top 100% and 99.8% of branches, slice 100% and 100% | local `.ci/run` of 2226500 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, slice 30 of 30 and 20 of 20 (2 others proved equivalent in each set) | `signoff run --only mutants` in the local `.ci/run` of 2226500 |
| Protocol models | no error | no error, 5,560,380 and 4,172,272 states in 92 s and 120 s; the pipeline model follows the first plan's pipeline, not the implemented one (specification, Verification) | `make model`, 5590a0a (models of b27691c) |

## Closed and open

Closed: the specification (`doc/`), the full-size RTL of both levels, the
self-checking testbench with its Python reference model (twelve runs, and
`log_wake` and `queue_order`, which sign-off runs as a further bench),
coverage and mutants at both levels, the two Murphi models, the cell list
and the constraints of both modes at both levels. On the routed databases
of RTL 85b835a and flow fcde062 (not of the present RTL and flow), both
levels passed under `signoff run`: drc, lvs, grid, power, routing,
parasitics, corners, structure, equivalence against the synthesized netlist
and the RTL, bench, coverage and mutants, and the slice also IR drop, slack
and gate-level simulation (antenna is not applicable: the kit has no
antenna rules).

Open. A miss that a check measures has its row in `signoff/pending`; the
design review rows are open without one until a run measures them. The
figures are from the last routed databases unless said otherwise:

- Slice (clean run, sign-off at ce95322): 10 pins over the 0.32 ns slew
  limit at SS (worst 0.375 ns at `_47569_/A`, scan inputs behind LVT flops
  among them). The routed ECO now repairs with a 20% slew margin and runs
  a second round on the first one's routed parasitics (35c691a); on the
  new clean run it left one slew in its own extraction, and sign-off has
  not yet read it. The 24 gate-level runs pass since the bench fix of ebe4b49
  (`--only gatesim` on the same database). A full sign-off run of the slice
  after that fix is still to come.
- Top, last routed run (fcde062): setup -174.3 ps at the log gates'
  enables (fixed in the RTL, R20), `issue_ready[0]` -50 ps, hold -19.7 ps,
  36 slews, one clock pin at 64.1 ps slew at the typical corner, and a VDD
  drop of 2.13% against 2.0% (2.558% summed with the slice's, against 2.5%;
  the denser mesh has not been through sign-off). The present top met its
  repair at global route and is not routed yet; trial v8 of the same flow
  left the rollback gate's enable at -18.0 ps (R29) and the issue inputs
  within 7.3 ps, where the 5% derate takes about 82 ps of each port path
  (R28).
- The slice's root gate inputs now assume 550 ps from the top (was 600):
  the top's share is not shown for `inj_arm` (27.9 ps at 600 ps) and
  `inj_disarm` (not timed), design review R23.
- Review findings R22 to R29 (port strip and M6 straps, root gate budget,
  the macros' clock lead at the fast corner, clock nets after the balance,
  the IR feed and power basis, the size basis, the port derate, the
  rollback gate's enable) are open until their runs.
- The top's gate-level simulation has no final netlist of the present RTL;
  the synthesized netlist passes every run from all four starts.
- The top's `levels` follows the slice, and `record` at both levels waits
  for a closed run with `--record`.
- Flat timing across the hierarchy and the skew budget, as in the table.
- The two-source stream needs 309 cycles per 100 instructions against 300.
  Three attempts missed it (record `runs/stream_throughput.rst`): without any
  check read it still needs six reads an instruction (302 measured), and
  only a log that cannot overflow lets it skip old-row reads (267), which
  changes the architecture.
- `make signoff` from a clean checkout has not yet finished: it takes longer
  than a working day, and goes on from its last finished stage.

Known weaknesses:

- A double-bit fault in a predicate group or an address register is not
  detected by its parity bit (silent by construction, counted in the
  campaign).
- Two mutants survive at the top: a predicate group written instead of
  cleared in the first cycle of a slice reset, which the reset clears in
  the next cycle (shown equivalent under every legal reset in the
  specification), and `log_wake` held high during the core reset, which
  keeps the log branches open and changes no port; its power cost is not
  measured.
- The queue-order mutant is caught only by the further bench
  (`queue_order`), which the gate-level check and a release do not run,
  since the bench check takes at most twelve runs; `log_wake` likewise.
- The lane cut-back of a waiting correction is not reachable by legal
  traffic (R19, shown in the specification).
- The `scan_en` multicycle path of the flow rests on the scan protocol of
  the integration notes, which the block cannot check. The scan shift
  simulation asserts it on its own stimulus only (specification, Scan).

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the
layout pictures, Python 3.11 and GNU make. `make model` needs Debian's
`rumur`, which it installs when missing.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants and coverage at both levels, the slice through global placement, the top's synthesis, `signoff --early` at both levels, the floorplan and scan check |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels and the project's checks, as stages that each run again only when the content of their inputs changed, so a stopped run goes on from its last finished stage; the two levels' independent stages run side by side (`RF_JOBS`, 3 by default), each with a pinned thread count (`RF_THREADS` 12, detailed route and routed ECO `RF_ROUTE_THREADS` 14); the table of stages, their wall times and results is printed at the end and by `make stage-table`; `make signoff DRY_RUN=1` lists what would run, and deleting `build/stages/<level>/<stage>.json` makes one stage run again |
| `make handoff` | GDS, LEF (slice and top), Liberty (slice SS, FF and TT, top SS and FF, each in a session of its own), netlists, SPEF (one extraction, written under each corner's name, since the kit's extraction rules have a single corner) and SDC by mode with numeric port delays of both levels, read back in a fresh OpenSTA session, and the reports, in `build/handoff/` |
| `make campaign` | the error-injection campaign over many seeds, outside CI |
| `make bench`, `make mutants`, `make coverage` | those sign-off groups at both levels |
| `make cell-list` | the yield-approved cell list from the installed Liberty files |
| `make synth-rf_slice`, `make synth-shader_rf` | synthesis with slow-corner timing and the Vt mix |
| `make place-rf_slice`, `make place-shader_rf` | the flow through placement |
| `make final-rf_slice`, `make views-rf_slice`, `make final-shader_rf` | the slice to GDS, its views one corner a session, the top to GDS |
| `make early` | `signoff run --early` on the placed slice and the top's netlist |
| `make check-floorplan` | the slice's floorplan and scan targets |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which should be a link to a folder outside the
checkout. The flow runs with twelve threads and the detailed routes and
routed ECOs with fourteen; at eight threads the top's detailed route took
2 h and a peak of 29 GB of memory, the slice's 4 h and 22 GB (3 h 28 min
and 23.6 GB at ten), so no other large job should run beside
a detailed route (the kernel stopped one slice route that had to share the
memory, record `runs/slice_clock_tree.rst`).

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the macro simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and case generator, generated cases |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode; they source the sign-off command's SDC helpers (`at_mean_arrival`), so outside this machine use the numeric SDC that `make handoff` writes |
| `flow/` | ORFS settings and hooks by level, clock tree and clock balance scripts, the port buffers and power mesh of the top, the routed ECO stage (`flow/common/routed_eco.tcl`), the threshold-voltage ECO after the fill step (`flow/common/vt_eco.tcl`), the stage driver of `make signoff` (`flow/common/stage.py`) and the hand-off scripts |
| `scripts/` | cell list, Vt mix, floorplan checks, scan flush, reset check, flat timing, idle power |
| `signoff/`, `design.json`, `designs/` | sign-off configuration; `signoff/shader_rf.bumps.toml` is written by `flow/scripts/top_bump_map.py` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records; `runs/signoff.csv` is written by `signoff run --record` (the slice's third full run) |

Figures in this file are from the commits named in the table.
