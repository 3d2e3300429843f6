# Malchow-RF

Malchow-RF is the error-protected register file of one shader core of an
automotive GPU. It holds the general registers of 32 warps in SECDED-protected
banks, keeps predicates and address registers in flops with parity, collects
operands for the execution lanes, and rolls a warp back to its last checkpoint
when an error cannot be corrected. It is built on ASAP7 under the
yield-approved cell list for 800 MHz, as four copies of one hardened slice
(`rf_slice`, 10 bank macros each) and a top level (`shader_rf`) with the
checkpoint log (12 log macros) and the shared control.

![placed rf_slice](runs/rf_slice_place.png) ![placed shader_rf](runs/shader_rf_place.png)

The design is **not signed off**. It has reached global placement of both
levels; routing, the clock trees and the full `signoff run` are the next
work. RTL freeze has not been declared.

## Targets and measured results

Figures come from the runs named in `runs/` (see Runs in `runs/index.rst`)
and the commits given. Slack is at the slow corner with ideal clocks and
placement parasitics.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Slice sustained rate | at most 300 cycles per 100 instructions | 297 | bench workload, be1ca61 |
| Issue to first operand beat | at most 5 cycles | 5 (bench assertion in every run) | bench, be1ca61 |
| Core clock, slice | 1.25 ns | WNS +72 ps, TNS 0 (functional mode) | slice placement, 3da3945 |
| Core clock, top | 1.25 ns | WNS +22 ps, TNS 0, on early views of the placed slice | top placement, be1ca61 |
| Slice size | about 26,000 cells | 41,466 synthesized, 45,657 placed | trial synthesis, 3da3945 |
| Top size | about 15,000 cells | 19,278 synthesized, 20,574 placed (own logic) | top placement, be1ca61 |
| Macros | 52 | 40 `fakeregfile_128x64`, 12 `fakeram_256x128` | RTL |
| Slice starting utilization | 52% | 51.82% (core 101.1 x 182.0 um) | slice placement, 3da3945 |
| SLVT share | at most 35% | slice 18.4%, top 10.4% (synthesized) | trial synthesis, 95342f7 |
| Removed cells | 0 | 0 in both synthesized netlists | trial synthesis, 95342f7 |
| Mutants caught | 85% of 30, 70% of 20 | top draw 28 of 30 and 19 of 20 (3da3945), slice draw 27 of 30 and 17 of 20 (7fbdfc6) | `signoff --only mutants` |
| Protocol models | no error | no error, 5.6 M and 4.2 M states | `make model`, 4597cc1 |
| Top channels | at most 12 um | 8.82 um (die 194.1 x 800.0 um) | top placement, be1ca61 |
| Core skew | 100 ps | not measured (no clock tree yet) | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | not measured | |

## Closed and open

Closed: the specification (`doc/`), the full-size RTL of both levels, the
self-checking testbench with its Python reference model (eleven runs, all
passing on the RTL at both levels under `signoff run --only
lock,design,bench`), coverage (`signoff --only coverage` passed), the two
Murphi models, the cell list and Vt-mix scripts, the constraints of both
modes at both levels, synthesis of both levels, and the slice's floorplan
and placement.

Open, each with its row in `signoff/pending`:

- Sizes are above the plan (slice 41,466 against 26,000 cells, top 19,270
  against 15,000) with `NUM_COLLECTORS` at its minimum of 2. About 11% of the
  slice is inverters after flops, since the approved flops have only an
  inverting output, and the slice's outputs are driven by a flop through one
  inverter.
- The slice's root clock gate enable collects every control input that
  must wake the slice, and will lose the slice's insertion delay once the
  clock tree is built.
- A double-bit fault in a predicate group or an address register is not
  detected by its parity bit (silent by construction).
- Finding R14 (a checkpoint passing an undispatched store) is fixed in the
  RTL but has no directed test yet.
- The throughput limit is met for the compiled filter kernel of the
  workload run (5.63 reads per instruction), not for a pure stream of
  two-source instructions with writeback, which needs 6.0 reads per
  instruction and measures over 300 at the 95% bank use the slice reaches.
- Clock trees, routing, GDS, the hand-off views and every sign-off check
  that needs them.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Python
3.11 and GNU make. `make model` needs Debian's `rumur`, which it installs
when missing.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench and mutants at both levels, the slice through global placement, the top's synthesis, `signoff --early` at both levels, the floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make cell-list` | the yield-approved cell list from the installed Liberty files |
| `make synth-rf_slice`, `make synth-shader_rf` | synthesis with slow-corner timing and the Vt mix |
| `make place-rf_slice`, `make place-shader_rf` | the flow through placement |
| `make early` | `signoff run --early` on the placed slice and the top's netlist |
| `make check-floorplan` | the slice's floorplan and scan targets |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which should be a link to a folder outside the
checkout.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the macro simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and case generator, generated cases |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks by level |
| `scripts/` | cell list, Vt mix and floorplan checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

Figures in this file are from commit be1ca61 unless a row names another.
The placement figures come from RTL commit 3da3945 (slice) and be1ca61 (top).
The RTL changes after 3da3945 (the R14 fix and the ready registers'
reset) have not been placed yet.
