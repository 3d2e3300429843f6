# Malchow-RF

Malchow-RF is the error-protected register file of one shader core of an
automotive GPU. It holds the general registers of 32 warps in SECDED-protected
banks, keeps predicates and address registers in flops with parity, collects
operands for the execution lanes, and rolls a warp back to its last checkpoint
when an error cannot be corrected. It is built on ASAP7 under the
yield-approved cell list for 800 MHz, as four copies of one hardened slice
(`rf_slice`, 10 bank macros each) and a top level (`shader_rf`) with the
checkpoint log (12 log macros) and the shared control.

![routed rf_slice](runs/rf_slice_routed.png) ![routed shader_rf](runs/shader_rf_routed.png)

The design is **not signed off**. Both levels are routed to GDS with no
violation left by the router, and `signoff run` has run in full on each
(record `runs/top_route.rst`). The slice reads `SIGNOFF OPEN`: timing
passes after the flow's threshold-voltage ECO (setup +10.9 ps, hold
+0.4 ps), and its port register skew (114.9 ps against 62.5) and three pins
just over the slew limit stay open. The top misses setup by 174 ps on its
log gates' enables, hold by 20 ps, the slew limit on 36 pins and its port
buffers, and the synthesized netlist fails one gate-level seed (see
`signoff/pending`). The top's first full run ended `SIGNOFF FAIL`, since
`gatesim` had no pending row yet and `crossings` had no entries for the
five clock-domain crossings. Both are now on the pending list or in the
configuration, and `crossings` passes; a second full run then found the
top's IR drop over its share (2.13%) once the slices counted with their
own run's power, and was stopped in drc, so no top run has read `SIGNOFF
OPEN` yet. The pictures show the routing metals of the routed slice
and top; `runs/rf_slice_place.png` and `runs/shader_rf_place.png` show the
first pass's placement.

**RTL freeze** is declared at commit 85b835a. Later RTL changes need a
reason from a report, a review or a failing test. Since then the log gates
take registered enables and the safety side of the record crossing also
takes its reset pin (design review R20 and R21, `runs/log_wake.rst`); the
top has not been placed or routed with them. The outlines that the
52% starting utilization and the floorplan give are 105.408 x 184.140 um for
the slice (core 102.816 x 181.980 um) and 195.804 x 800.010 um for the top.

## Targets and measured results

Figures come from the runs recorded in `runs/` and the commits given. The
flat timing, skew, power, scan and Vt figures are from the routed top and
the routed slices with extracted parasitics (RTL 85b835a, flow fcde062,
record `runs/top_route.rst`); the macros have a typical view only.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Slice sustained rate, workload | at most 300 cycles per 100 instructions | 297 | bench workload, 4d5d430 |
| Slice sustained rate, two-source stream | at most 300 | 309 (open) | bench stream, 4d5d430 |
| Issue to first operand beat | at most 5 cycles | 5 (bench assertion in every run) | bench, 4d5d430 |
| Flat setup, slow corner | slack 0 | -193.7 ps, TNS -1.69 ns (open) | `scripts/flat_timing.py`, routed top and slices, flow fcde062 |
| Flat hold, slow / fast | slack 0 | -18 ps / -20 ps, TNS -0.08 / -4.78 ns (open) | the same run |
| Core skew across the hierarchy | 100 ps | 186.8 ps slow, 140.3 ps fast (open) | the same run |
| Skew inside a slice | 50 ps | 164.3 ps slow, 103.2 ps fast (open) | the same run |
| Idle standard-cell power | at most 15% of full load | 3.0% (2.54 of 84.1 mW, typical corner) | `scripts/idle_power.py`, the same netlists |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | slice 0.43% VDD, 0.37% VSS; top 2.13% VDD with each slice at its own run's 72.0 mW (open; 0.94% in the first run, which counted the slices only by their Liberty view) | `signoff run` at each level, flow fcde062 |
| Slice size | about 26,000 cells | 44,148 synthesized; 55,502 cells and 3,336 taps routed | slice flow, fcde062 |
| Top size | about 15,000 cells | 19,384 synthesized; 26,670 cells routed (1,318 hold buffers) | top flow, the same run |
| Macros | 52 | 40 `fakeregfile_128x64`, 12 `fakeram_256x128` | RTL |
| Slice starting utilization | 52% | 51.85% (core 102.8 x 182.0 um) | slice floorplan, 85b835a |
| Top channels | at most 12 um | 8.82 um | top floorplan, 85b835a |
| SLVT share | at most 35% | slice 11.6%, top 6.7%, routed | `scripts/vt_mix.py`, routed netlists, flow fcde062 |
| Removed cells | 0 | 0 at both levels | `scripts/vt_mix.py`, the same netlists |
| Scan chains | 8 a slice, 4 + 1 at the top | all 37 top ports flush: 4 chains of 978 and 1 of 39 at the top, 8 of 1,092 to 1,093 in each slice | `scripts/scan_flush.py`, routed netlists, flow fcde062 |
| Reset, four-state | no control output unknown | none unknown | `scripts/reset_check.py`, RTL 867c61d |
| Coverage | 90% of lines and branches | top 100% and 99.8% (five points excluded with reasons), slice 100% and 100% | full `signoff run` at each level, fcde062 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20 (867c61d, `--only mutants`; 30 of 30 at fcde062), slice 27 of 30 and 19 of 20, after equivalent ones are replaced | `signoff run` at each level |
| Protocol models | no error | no error, 5.6 M and 4.2 M states | `make model`, 4597cc1 |

## Closed and open

Closed: the specification (`doc/`), the full-size RTL of both levels (frozen
at 85b835a), the self-checking testbench with its Python reference model
(twelve runs and `log_wake`, which sign-off runs as a further bench, all
passing under `signoff run`), coverage and mutants at both
levels, the two Murphi models, the cell list, the constraints of both modes
at both levels, synthesis, floorplan, scan, placement, clock tree, global
and detailed route, fill and GDS of both levels, the slice's hand-off views
(slow, fast and typical, each in a session of its own), and at both levels
under `signoff run`: drc, lvs, grid, power, routing, parasitics, corners,
crossings, structure, equivalence against the synthesized netlist and the
RTL, bench, coverage and mutants (antenna is not applicable, since the kit
has no antenna rules); at the slice also IR drop, slack and gate-level
simulation. The project's own checks ran on the routed netlists: scan flush,
four-state reset, flat timing and skew, idle power, Vt mix and removed
cells, the floorplans and the top's bump map.

Open, each with its row in `signoff/pending`:

- The slice's port register skew: 114.9 ps against 62.5 ps. The five
  registers behind the always-enabled gate (`work_held` and the ready
  registers) sit behind ten delay buffers that the tree builder put on the
  free branch, and are clocked 115 ps after the mean. Trimming the chain
  needs a routed ECO or a new tree.
- Three slice pins exceed the 0.32 ns slew limit by at most 1.6 ps (two scan
  inputs, one D pin behind an SLVT OR4).
- The routed top misses setup by 174 ps at the log gates' enables: each
  enable was an OR of its slice's outputs and crosses the die to a gate
  clocked near the root of the tree, and the tree builder splits each log
  gate into a macro gate and a register gate placed by its registers, so
  seating the gate beside the slice's pins did not help (trial in
  `runs/top_route.rst`). The RTL now drives each log gate from a register
  a cycle ahead (R20); its timing waits for the next route of the top.
  `issue_ready[0]` misses its output budget by 50 ps, hold misses by 20 ps
  (scan and writeback inputs into the slices), 36 pins exceed the slew
  limit, and the 5,620 slice-facing ports have no port buffer.
- The top's static drop on VDD is 2.13% against its 2.0% share once each
  slice counts with its own run's power, worst inside `u_slice0`.
- The synthesized top netlist of 85b835a failed the bench's safety reset
  check from one of three random power-up states. With the safety side held
  by its reset pin (R21), the new synthesized netlist passes every run from
  all four starts; a routed netlist of this RTL does not exist yet.
- Timing across the hierarchy misses setup by 194 ps and hold by 20 ps, and
  the slices' own register clocks spread over 164 ps, so the 100 ps skew
  budget is missed (186.8 ps).
- The top's `levels` check follows the slice's OPEN verdict, and `record`
  waits for a closed top.
- The two-source stream needs 309 cycles per 100 instructions, since its
  checkpoint checks compete for the two read ports (design review R16). The
  workload, whose stores read the last destinations before each marker,
  meets the limit. Three attempts on the stream missed the goal (record
  Stream throughput): without any check read it still needs six
  reads an instruction, 302 measured, and only a log that cannot overflow
  lets it skip old-row reads (267), which changes the architecture.
- Sizes are above the plan with `NUM_COLLECTORS` at its minimum of 2, and the
  slice's outputs are driven by a flop through one inverter, since the
  approved flops have only an inverting output.
- A double-bit fault in a predicate group or an address register is not
  detected by its parity bit (silent by construction).
- Finding R14 (a checkpoint passing an undispatched store) has a directed
  case in the rollback run, which fails on an RTL copy without the fix.
- No run makes a newer write meet a waiting correction, so the correction's
  lane cut-back for general writes is not exercised (R19). With the bench's
  traffic no general write of a row can reach its bank between the read and
  the correction (design review R19), and an RTL copy without the cut-back,
  or with the correction behind general writes, passes every run. Four slice
  mutants survive: three change only write and log timing or a corrected-read
  count, which no bench check follows cycle by cycle, and one merges an ALU
  and a load address write of one warp in one cycle, which no run reaches.
  One top mutant survives that changes a predicate group only in the first
  cycle of a reset.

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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make bench`, `make mutants`, `make coverage` | those sign-off groups at both levels |
| `make cell-list` | the yield-approved cell list from the installed Liberty files |
| `make synth-rf_slice`, `make synth-shader_rf` | synthesis with slow-corner timing and the Vt mix |
| `make place-rf_slice`, `make place-shader_rf` | the flow through placement |
| `make final-rf_slice`, `make views-rf_slice`, `make final-shader_rf` | the slice to GDS, its views one corner a session, the top to GDS |
| `make early` | `signoff run --early` on the placed slice and the top's netlist |
| `make check-floorplan` | the slice's floorplan and scan targets |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which should be a link to a folder outside the
checkout. The flow runs with eight threads; the top's detailed route took 2 h and a
peak of 29 GB of memory, the slice's 4 h and 22 GB.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the macro simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and case generator, generated cases |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks by level, clock tree and clock balance scripts, the threshold-voltage ECO after the fill step (`flow/common/vt_eco.tcl`); `flow/rf_slice/eco.tcl` is a routed timing ECO that is not in the flow, since its router pass did not finish |
| `scripts/` | cell list, Vt mix, floorplan checks, scan flush, reset check, flat timing, idle power |
| `signoff/`, `design.json`, `designs/` | sign-off configuration; `signoff/shader_rf.bumps.toml` is written by `flow/scripts/top_bump_map.py` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records; `runs/signoff.csv` is written by `signoff run --record` (the slice's third full run) |

Figures in this file are from the commits named in the table.
