# Malchow-RF

Malchow-RF is the error-protected register file of one shader core of an
automotive GPU. It holds the general registers of 32 warps in SECDED-protected
banks, keeps predicates and address registers in flops with parity, collects
operands for the execution lanes, and rolls a warp back to its last checkpoint
when an error cannot be corrected. It is built on ASAP7 under the
yield-approved cell list for 800 MHz, as four copies of one hardened slice
(`rf_slice`, 10 bank macros each) and a top level (`shader_rf`) with the
checkpoint log (12 log macros) and the shared control.

![routed shader_rf: slices and log macros in blue, placed cells in orange, clock cells in red](runs/shader_rf_route_0e04cf9.png)

The picture is the top of RTL 9416ab7 after its detailed route in the
clean run of 0e04cf9, before its routed ECO. The four slices stand in the
column on the east edge with their log macros to the west, the top's own
cells fill the logic strip between them and the north strip, and the port
buffers stand in the strip along the east edge.

## Status

The design is **not signed off**. The present RTL is 0269682. It mends
three faults of the slice and the top: a kind 7 record took its fields from
a later `INJECT` write, a warp slot stayed dead after a fatal rollback that
left a parity error, and a pending checkpoint check could wait without
bound.

**Slice: signed off.** The slice of this RTL passed every sign-off check in
three clean runs from an empty build folder, those of e6a6550, 7ea572a and
e1c83f8, each figure for figure like the first. Its sign-off stage read
`SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (`runs/rf_slice_signoff_clean_e1c83f8.txt`), with
setup +7.6 ps at SS, hold +8.4 ps at FF, port skew 39.5 ps at SS against
62.5 ps, IR drop 0.31% on VDD and 72.2 mW. Its gate-level simulation passed
all twelve runs on the final netlist, the longer stream run of 4df213c
among them. vt_mix passed (SLVT 13.7%, no removed cell), and so did the
scan flush.

**Top: not signed off.** No top of RTL 0269682 has finished its layout, so
no GDS, netlist or view of the top carries the three mends yet, and the
top's equivalence and gate-level simulation have not run on a routed
netlist of this RTL. Its best layout is that of ea0b6ad (clean run of
7ea572a, record Issue-ready wires of the top). It had no overflow at global
route and no violation after the detailed route (672,657 um). Extracted
before its routed ECO, it missed setup by 26.8 ps at SS
(`u_gate_config.u_icg/ENA`, with east-port slice inputs such as
`u_slice0/wb_ld_valid` at -22.5 ps) and hold by 9.1 ps at FF. Its routed
ECO, finish stage and sign-off have not run.

In the clean run of e1c83f8 the top was laid out again on that run's slice.
Its global route had no overflow (727,266 um), its setup repair stopped at
-11.1 ps at `u_slice0/wb_ld_valid`, and hold met +10.0 ps. Its detailed
route was stopped unfinished (record Clean run of e1c83f8).

A full run from an empty build folder took about 2 h 45 min for the slice,
2 h for the top's layout and 1 h 45 min for the top's sign-off on the host
of the clean run of 7ea572a. On the 15-core 2.0 GHz host of the clean run
of e1c83f8 the detailed routes take about twice as long. A stopped `make
signoff` goes on from its last finished stage where the build folder is
kept.

## Targets and measured results

Each figure names its run and commit. Figures that rest on the kit's
typical-only macro views are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Rate, two-source stream (the requirement's case) | at most 300 cycles per 100 instructions | 406 with results read after the next checkpoint, 308 with each instruction reading the two results before it (open; records Stream throughput, Late-read stream and checkpoint start order) | bench `stream`, local `.ci/run` of 4df213c (RTL 0269682, `runs/ci_4df213c.txt`) |
| Slice rate, workload | at most 300 | 298 | bench `workload`, the same run |
| Issue to first operand beat | at most 5 cycles | 5 (bench assertion in every run) | bench, local `.ci/run` of 4df213c |
| Setup, slice | slack 0 at SS | +7.6 ps (RTL 0269682) | slice `signoff run`, clean runs of e6a6550 (routed ECO of 2056e0a, SIGNOFF PASS, stage at 22de8bd; record Port registers on a far clock leaf) and of 7ea572a and e1c83f8 (SIGNOFF PASS, the same figures) |
| Hold, slice | slack 0 at SS and FF | +23.6 ps at SS, +8.4 ps at FF | the same run |
| Setup, top | slack 0 at SS | RTL 0269682: -18.4 ps at global route after repair, -26.8 ps extracted after the detailed route, before the routed ECO; no top of this RTL through sign-off (open) | top of ea0b6ad in the clean run of 7ea572a (record Issue-ready wires of the top) |
| Hold, top | slack 0 at SS and FF | RTL 0269682: +10.0 ps at global route, -9.1 ps at FF extracted after the detailed route (open) | the same run |
| Top port budgets | input delay issue 625 ps, writeback 560 ps; output delay dispatch 500 ps, safety reports 2.0 ns | RTL 0269682 extracted after the detailed route: `issue_ready[0]` +63.1 ps and the other `issue_ready` outputs +34.4 to +130.1 ps; the east-port slice inputs are the setup misses above; not judged by sign-off (open) | the same run |
| Slew and clock slew, top | 0.32 ns, 60 ps at TT | routed top of fcde062 (an earlier RTL): 36 pins over, worst 0.435 ns; clock slew 64.1 ps; no top of RTL 0269682 judged (open) | top `signoff run`, fcde062 |
| Flat setup across the hierarchy, SS | slack 0 | routed top and slices of fcde062 (an earlier RTL): -193.7 ps, TNS -1.69 ns (open) | `scripts/flat_timing.py`, fcde062 |
| Flat hold, SS / FF | slack 0 | -18 ps / -20 ps (open) | the same run |
| Core skew across the hierarchy | 100 ps | 186.8 ps at SS, 140.3 ps at FF (open) | the same run |
| Port register skew, slice | 62.5 ps (sign-off limit) | 39.5 ps at SS, 39.9 ps at TT, 40.6 ps at FF | slice `signoff run`, clean run of 7ea572a |
| Idle standard-cell power | at most 15% of full load | 3.0% (2.54 of 84.1 mW, typical corner), routed netlists of fcde062 (an earlier RTL) | `scripts/idle_power.py`, fcde062 |
| Static IR drop | 2.5% a rail, shared 0.5% slice and 2.0% top | slice VDD 0.31%, VSS 0.26%, fed over all its M6 straps rather than at the via landings only (design review R26); top of fcde062 (an earlier RTL, before the denser M8 and M9 straps) VDD 2.13% with each slice at 72.0 mW, 2.56% summed with the slice's (open) | slice `signoff run --record`, clean run of e6a6550 (SIGNOFF PASS, 6aa8dc7); top `signoff run`, fcde062 |
| Slice size | about 44,000 synthesized cells | 43,239 synthesized, 55,861 standard cells routed without fill, taps and decaps (RTL 0269682) | clean run of e6a6550 |
| Top size | about 19,400 synthesized cells | 19,705 synthesized (RTL 0269682) | clean run of cf5b300 |
| Macros | 52 | 40 `fakeregfile_128x64`, 12 `fakeram_256x128` | RTL 0269682 |
| Slice starting utilization | 52% | 51.56% (core 102.816 x 181.980 um) | `scripts/check_floorplan.py`, clean run of cf5b300 |
| Top channels | at most 12 um | 8.82 um | top floorplan, d02ddda |
| SLVT share | at most 35% | slice 13.7% (RTL 0269682); top 6.7% (fcde062, an earlier RTL) | `scripts/vt_mix.py`, finished slice of the clean run of e6a6550; routed top of fcde062 |
| Removed cells | 0 | 0 at both levels | the same runs |
| Scan chains | 8 a slice, 4 + 1 at the top | slice 8 of 1,093 to 1,094, all flush; top of fcde062 (an earlier RTL) 4 chains of 978 and 1 of 39, all 37 ports flush | `scripts/scan_flush.py`, finished slice of the clean run of e6a6550; routed top of fcde062 |
| Reset, four-state | no control output unknown | none unknown | `scripts/reset_check.py`, clean run of cf5b300 (RTL 0269682) |
| Error injection | corrected, or rolled back and correct; silent only in the known case; no hang | 47 injections, 4 silent of the known case (two flips in one parity group), 0 hang; by outcome 11 corrected, 19 rolled back, 12 masked and 1 not recoverable (warp past its log) | bench `inject_campaign`, local `.ci/run` of 744fbaa; outcome table of the specification, run of 6b7681a |
| Coverage | 90% of lines and branches | top 100% of lines and 99.8% of branches, slice 100% and 100% | local `.ci/run` of 744fbaa |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, slice 30 of 30 and 19 of 20 | local `.ci/run` of 4df213c |
| Protocol and pipeline models | no error | no error; checkpoint protocol 5,560,380 states, the slice's pipeline as built 1,043,534 states | `make model` at 991e694 |

## Open

Every miss that a check measures has its row in `signoff/pending`, with its
best figure, its cause and the attempts made. In short:

- Top: the top of RTL 0269682 has to finish its layout (routed ECO,
  finish stage, GDS) and pass its sign-off, equivalence and gate-level
  simulation of its routed netlist included. Its layout of ea0b6ad had
  setup -26.8 ps at SS and hold -9.1 ps at FF before its routed ECO (clean
  run of 7ea572a). The clean run of e1c83f8 has the top
  through its global route (-11.1 ps of setup after repair, hold +10.0 ps).
- Top: clock slew, slews, IR drop, flat timing and core skew across the
  hierarchy, Vt mix, scan flush, bump map and the floorplan check need a
  routed top of this RTL. Their last figures are those of fcde062 (table
  above).
- The two-source stream needs 406 cycles per 100 instructions against 300
  when its results are read after the next checkpoint, because each check
  then reads every result again, and 308 when each instruction reads the two
  results before it. Three attempts missed the second (record Stream
  throughput). Without any check read the stream still needs six reads an
  instruction, and only a log that cannot overflow lets it skip old-row
  reads, which changes the architecture.
- Design review findings R22 to R26 and R28 to R30 stay open until the run
  in their last column (Design review). R23 failed on the routed top of the
  clean run of 0e04cf9.

Known weaknesses:

- A double-bit fault in one predicate group or address register is not
  detected by its parity bit. The campaign counts it as silent.
- Three mutants survive in the local CI run of 4df213c
  (`runs/ci_4df213c.txt`), and no legal input shows them at a port
  (Specification, Mutants). At the top, `rtl/shader_rf.sv:267` keeps the
  log branches open during the core reset, and `rtl/rf_dispatch.sv:168`
  loads `parity_event_warp` in every cycle, where the proof did not finish
  (it was proved equivalent in the run of 744fbaa). In the slice,
  `rtl/rf_pred_file.sv:179` lets an address writeback land in the first
  cycle of a core reset, which the next reset cycle clears before any
  output reads it.
- The bench holds the turn of a waiting check read only through its bound
  of 1,200 cycles on `ckpt_req`, not cycle by cycle, so a fault that
  delays check reads by a few cycles in each row would pass.
- The queue-order mutant is caught only by the further bench
  `queue_order`, which a release does not run.
- The lane cut-back of a waiting correction cannot be reached by legal
  traffic (design review R19).
- The multicycle path of `scan_en` rests on the scan protocol of the
  integration notes, which the block cannot check.
- The error log's report clock gate takes its enable from the slices'
  error outputs in the same cycle, the pattern that design review R20 and
  R29 removed from the log and rollback gates (R30). The path had +114.0 ps
  at SS on the top's global route of the clean run of 0e04cf9, read with
  placement parasitics. No top through sign-off has timed it.
- The safety bench fails a record that is still on `safety_valid` at the
  third falling edge of `safety_clk` in a core reset. The interface allows
  it until the third or fourth rising edge after the core reset register
  falls, so in some clock phases the check is tighter than the
  specification. The bench's fixed clock phases have not reached that case.
- The safety checker matches a record to any expected record with the same
  fields, so a wrong record that equals another expectation shows only as a
  count mismatch at the end of the run. It also takes each kind's counts in
  order, which the round-robin drain does not promise between sources, so
  the inject runs space their slots.
- The register and beat of overflow records are not compared, because the
  model logs in program order and the design in the order writebacks are
  taken.
- No bench check asserts that the hazards run's batched predicate and
  address pairs arrive in one cycle; the run's digest check fails when they
  do not in a way that changes a beat's predicates.
- The stream run's scheduler also sends a marker before its warp's region
  would pass 32 entries, since at the reset `CKPT_RESERVE` a warp that
  issues back to back fills its region before `ckpt_req` rises.
- The routed ECO's clock step judges only subtrees that clock a port
  register and are late by more than 50 ps; other registers stay where the
  tree put them (up to 648.1 ps against a 519.6 ps mean in the routed
  slice of the clean run of e6a6550). Its first hang overshot by 39 ps and
  took two more rounds' delay buffers, so a slice whose later rounds find
  no other miss would keep the overshoot.
- The clock balance's last step reads the macro clock pins on the tree
  stage's own global route, before hold repair. In the slice built at 0199bad
  one pin stayed 13.7 ps past its lead there, and routed, the pins lay from
  12.7 ps ahead of their plan to 48.3 ps behind it (record Macro clock pins
  on global-route wires).
- Why a pin loses its access point in the routed ECO was not found; the
  round runs again in a new session, which costs it a second repair.
- The routed ECO's detailed route still walks the whole die.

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
| `make ci` | the test command: bench, mutants and coverage at both levels, the slice through global placement, the top's synthesis, `signoff run --early` at both levels, and the slice's floorplan and scan check |
| `make check-top-floorplan` | the top's floorplan check (`scripts/check_top_floorplan.py`) on a placement in `build/ci_top` over stand-in slice views, the placed slice's abstract and its synthesized timing model, outside CI (about 13 minutes); it does not trace the top's scan chains, which `scripts/scan_flush.py` flushes on the routed top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels and the project's checks, as stages that run again only when the content of their inputs changed, so a stopped run goes on from its last finished stage; `make signoff DRY_RUN=1` lists what would run and `make stage-table` prints each stage's time and result |
| `make handoff` | the hand-off views and reports of both levels in `build/handoff/`, building the databases and sign-off runs they come from |
| `make campaign` | the error-injection campaign over many seeds, outside CI |
| `make bench`, `make mutants`, `make coverage` | those sign-off groups at both levels |
| `make cell-list` | the yield-approved cell list from the installed Liberty files |
| `make synth-rf_slice`, `make synth-shader_rf` | synthesis with slow-corner timing and the Vt mix |
| `make place-rf_slice`, `make place-shader_rf` | the flow through placement |
| `make early`, `make check-floorplan` | `signoff run --early` at both levels, and the floorplan and scan targets |
| `make model` | the Murphi models, outside CI |

Build results go to `build/`, which should be a link to a folder outside the
checkout. The stages run up to three at a time (`RF_JOBS`) with twelve
threads each, and the detailed routes and routed ECOs with fourteen
(`RF_ROUTE_THREADS`), so no other large job should run beside them. A
detailed route needs up to 35 GB of memory.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with the macro simulation models in `rtl/macros/` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and case generator, generated cases |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode (they source the sign-off command's SDC procedures, so outside this machine use the numeric SDC of `make handoff`) |
| `flow/` | ORFS settings and hooks by level, the clock tree and balance, the top's floorplan, port buffers and power mesh, the routed ECO, the stage driver of `make signoff` and the hand-off scripts |
| `scripts/` | cell list, Vt mix, floorplan checks, scan flush, reset check, flat timing, idle power |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, with the top's bump map written by `flow/scripts/top_bump_map.py` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and `runs/signoff.csv`, which `signoff run --record` writes |
