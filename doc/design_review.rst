Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and who worked from the targets and the architecture alone.
Each of three reads looked for one class of fault: ordinary operation, limits
with errors and mode changes, and budgets.
The table holds every fault that was shown with a failing case, with its
severity, the fix or the reason for none, and the testbench run or sign-off
check that covers it.
R1 to R21, except R12, R13 and R16, are closed.
Each of them was fixed in the architecture that the Specification describes,
except R17 and R19, which that architecture already handled.
The fixes of R12 and R13 are in the design, but the checks that cover them
have not yet passed at the top, so both stay open.
R12 waits on R26 and a sign-off IR run of the present top, and R13 on the
flat skew of the first routed top of the present flow.
R16 has no fix in this design and stays open with its measured figure.
Later findings continue the numbering.
R22 to R27 come from a review of the port strip, the power mesh, the root
gate budget, the clock structure and the size correction, made after those
changes.
R28 and R29 were found in reading the top's trials v4 to v8 at global route
(record Top trial v3).
R30 to R35 come from a review of the changes made for R20, R21 and R29 (the
registered log enables, the safety reset pin on the record crossing and the
registered rollback requests), by a reviewer who had no part in them and
read only the requirements, the Specification, the Interface and the RTL.
That review found no functional fault in the three changes, with the cases
it traced listed under each finding.
R27 and R31 to R35 are notes, and the other findings from R22 on stay open
until the run in their last column.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the bank chosen by reg[0] alone, both beats of a register share a
       bank, and ``r2 = r2 + r1`` puts four reads on one bank and two on the
       other, four cycles per instruction against the limit of three.
     - serious
     - The bank is reg[0] XOR beat, so every two-beat access puts one read
       on each bank.
     - ``workload`` with accumulate patterns and even destinations, figure
       at most 300
   * - R2
     - Both writeback ports write to different banks in one cycle, two old
       rows reach the single-port log at once, one is lost, and a later
       rollback restores a wrong row without notice.
     - serious
     - At most one old-row read per slice per cycle, and a log queue whose
       back-pressure lowers writeback ready.
     - ``random`` with both ports valid in every cycle, ``inject_data`` for
       the rollback, assertion that no log entry is dropped
   * - R3
     - A checkpoint marker that waits at the issue port for its warp's
       writes stalls all eight warps for a whole load latency, about 850
       cycles per 100 instructions.
     - serious
     - The marker is accepted at once into a pending bit, and ``ckpt_req``
       stays high until the checkpoint completes.
     - ``workload`` with checkpoints and long load latencies, assertion that
       a marker never lowers issue ready
   * - R4
     - The latency was counted as four cycles, but the path has five
       registers, which is the limit, and a wake from the slice's own valid
       register would add a sixth cycle.
     - serious
     - Latency stated as five cycles, no register added to the path, and the
       slice woken from the top's north register by ``ctl_wake``.
     - latency assertion in every run, ``idle`` for the first issue after an
       idle period
   * - R5
     - A predicate write queued behind a general write in the ALU queue is
       not yet in the flops when a dependent beat leaves, which then carries
       the old predicate.
     - serious
     - Predicate and address registers are written from the writeback port
       register, ahead of the general write queue, and the old value enters
       the log queue.
     - ``random`` with a predicate write followed by a predicated
       instruction of the same warp while the ALU queue is full
   * - R6
     - After reset the rows hold random bits, so a partial write leaves lanes
       that decode as uncorrectable, and fault-free code rolls back and ends
       as not recoverable.
     - serious
     - Reset writes the zero codeword into every row, and issue and
       writeback ready stay low until that is done.
     - ``reset_core`` with an access in the first cycle after reset and
       partial writes, no error records in fault-free runs, four-state reset
       simulation
   * - R7
     - With one-source instructions the log is written in every cycle, and a
       walk that only uses cycles without a log write never advances.
     - serious
     - While a walk is pending, the slice sends at most one log entry every
       second cycle.
     - ``inject_data`` with a walk under full write traffic from the other
       warps, walk progress assertion, watchdog
   * - R8
     - A slice asleep behind its root gate takes a writeback whose free valid
       register captures it while the gated data register does not, and the
       write is lost. The top's log branch may also be asleep when a log
       entry arrives.
     - serious
     - The gate stays open while writes, checkpoints or rollbacks are
       pending, writeback ready runs on the free branch and is low while the
       gate is closed, and the top keeps a slice's log branch open while the
       slice has writes outstanding.
     - ``idle`` with writebacks returning after issue stops and a wake on the
       first issue, every register compared with the model
   * - R9
     - A held marker accepted after a poisoned write drains empties the
       region, so the walk restores nothing. Stale packets held by the
       scheduler and the top run after the release, ahead of the replay.
     - serious
     - A per-warp rollback flag drops every packet of the warp, a one-bit
       epoch is flipped by ``replay_*``, a rollback cancels a pending
       checkpoint, and writes count as outstanding from issue.
     - ``inject_data`` with a marker in flight and packets issued after the
       error, every register compared after the replay
   * - R10
     - A double-bit error injected at a write to a long-lived register is
       read only after the next checkpoint has emptied the region, so the
       rollback cannot recover it and the warp ends as not recoverable.
     - serious
     - A checkpoint first checks the rows written since the last checkpoint
       and not read clean since, and the warp's predicate and address
       parity. An error turns the checkpoint into a rollback.
     - ``inject_data`` and ``inject_parity`` (predicate and address
       registers) on a register
       written, checkpointed and then read, with correct results at the end
   * - R11
     - A core reset shorter than two safety clock periods is missed by the
       safety side, whose stale acknowledge then completes the first record
       after reset.
     - moderate
     - Each reset is held for at least 4 cycles of ``safety_clk``.
     - ``reset_core`` and ``reset_safety`` at the minimum width in
       mid-traffic of error records
   * - R12
     - A top share of 1.5% of the IR drop is not met over a log row at
       2.1 W/mm² (about 1.7% with pad feed), while a slice needs only about
       0.2%.
     - serious
     - The drop is split 0.5% to the slice and 2.0% to the top, each rail
       has bumps at a 50 µm pitch over every log row and bank column, and
       the analysis feeds the straps under each bump.
     - sign-off ``ir`` at both levels, the top fed at the bump points.
       Open: the slice's sign-off in the clean run of 0e04cf9 read 0.42%
       (``VDD``) against 0.5%, fed along all its M6 pin straps, not at the via stacks
       (R26), and the last top run, on the routed top of flow fcde062 and
       its earlier, sparser M8 and M9 mesh, read 2.13% against 2.0%
       (record Routed top and the slice's threshold-voltage ECO, section
       Second top run). It closes with the sign-off IR run of R26.
   * - R13
     - A port's valid register on the free branch and its data registers
       behind the root gate differ by 70 ps to 120 ps, against sign-off's
       port-register window of 62.5 ps, and the hierarchy has no skew budget
       by level.
     - serious
     - An always-enabled gate of the same cell heads the free branch, the
       skew is budgeted as 50 ps in the slice, 40 ps at the top and 10 ps of
       view error, and the slice's views come from the routed slice without
       ``set_driving_cell``.
     - sign-off ``clocks`` at both levels, which holds the port registers
       within 62.5 ps of each level's mean, and the project's flat timing
       script, which holds the whole hierarchy to 100 ps at the slow and
       fast corners. No check measures the split by level alone.
       Open: the slice's check passes with its port registers within
       36.3 ps of the mean at SS (clean run of 0e04cf9), and the last
       routed top (flow fcde062, before the balance on register arrival)
       read 186.8 ps at SS in the flat timing script (record Routed top and
       the slice's threshold-voltage ECO, section Project checks on the
       routed netlists). It closes with the first routed top of the present
       flow.
   * - R14
     - An instruction without a destination that was issued before a
       checkpoint marker is still in a collector when the checkpoint
       completes. An uncorrectable error in its operand then rolls the warp
       back to a restart point after the instruction, which is lost.
     - serious
     - The checkpoint check waits until every earlier instruction of the
       warp has dispatched, and ``warp_busy`` includes undispatched
       instructions.
     - ``rollback`` (two stores, each with three sources in one bank,
       right before a marker, then the same after a write with a double
       error that the second store reads, so the replay restarts before
       the stores), bench assertions that no beat of an earlier
       instruction leaves without poison after ``ckpt_req`` falls and that
       each store leaves once without poison
   * - R15
     - A scheduler starts a new warp with a marker while the warp's
       ``ckpt_req`` is low, sees no fall to wait for and issues the next
       instruction at once. The checkpoint then also takes that
       instruction's write, and a later rollback restarts before an
       instruction whose result it keeps, so the instruction runs twice.
     - serious
     - ``ckpt_req`` is high from the cycle after every accepted marker until
       its checkpoint ends, so its fall answers each marker. The interface
       requires the scheduler to wait for that fall or a replay after any
       marker.
     - ``rollback`` (marker sent while ``ckpt_req`` is low, then a
       rollback), bench assertion on ``ckpt_req`` after each marker
   * - R16
     - A stream of two-source instructions with writeback needs six reads an
       instruction, and each checkpoint adds check reads of the last
       destinations, which no later instruction has read. The two read
       ports then cannot reach three cycles an instruction.
     - serious
     - No fix in this design. The limit holds for the workload, whose
       stores read the last destinations before a marker. Completing the
       check by the warp's own later reads leaves six reads an instruction
       (302 measured without any check read), and one log entry per row
       helps only with intervals longer than the 16 registers, which needs
       a log that cannot overflow. The stream is measured and listed as
       open.
     - ``stream``, figures 406 (results read after the next checkpoint)
       and 308 (each instruction reads the two results before it) against
       300, records Stream throughput and Late-read stream and checkpoint
       start order
   * - R17
     - A sleeping slice that receives a store, which has no destination, or
       a core reset, could stop its clock before the store dispatches or
       before the 128-cycle row clear runs.
     - serious
     - Already handled: the root gate is held open by every kind of work in
       the slice, the clear among it, and during the core reset.
     - ``idle`` (a store to a sleeping slice, a core reset while every
       slice sleeps)
   * - R18
     - A warp that ends as not recoverable leaves its uncorrectable row
       flagged for the checkpoint check, and the next warp in the slot fails
       its first check on that row and is ended too.
     - serious
     - A fatal release clears the warp's row check flags in the slice. The
       replay with ``replay_fatal`` carries a new epoch, and the
       not-recoverable mark clears at the new warp's first checkpoint.
     - ``overflow`` (a new warp started after a fatal replay rolls back and
       completes)
   * - R19
     - A single-bit correction found by an operand read waits for the
       bank's write port while the instruction's own result arrives, and
       overwrites the newer result with the corrected old value.
     - serious
     - Already handled: the correction takes the write port in the cycle
       after the read, ahead of every general write, and general writes to
       its bank wait for it. Lanes that a write covers in between are taken
       out of the correction.
     - ``hazards`` (an add to a faulty register on every warp under full
       traffic, and in each slice two instructions, one for each bank,
       that read a row with a single error as a walk starts a run of
       fifteen restores to that bank, so the correction waits until the
       instruction's own result for the row has reached the queue, and the
       result must end in the register). The walking warp's results return beat 1 on the other
       port after every beat 0, which the interface allows, so its log
       holds runs of one bank. No legal traffic reaches the lane cut-back,
       as the specification shows under the read pipeline.
   * - R20
     - Each log gate's enable was an OR of its slice's outputs. A slice
       output leaves a slice's insertion delay after the clock pin and
       crosses from the slice's west edge to a gate clocked near the root,
       and the first routed top missed setup by 174.3 ps there
       (``u_slice0/err_ue[5]`` to ``u_gate_log0.u_icg/ENA``).
     - serious
     - The enable is the register ``log_wake`` on the free branch, whose
       terms (busy warp, pending checkpoint, rollback flag, marker at the
       port, core reset) each lead the log events that they cover by at
       least a cycle.
     - ``log_wake``, with every log event first after an idle period, and an
       assertion in every run that each log event finds ``log_wake`` high
   * - R21
     - The registered safety reset and the synchronized core reset can
       power up released with the request synchronizer high. The safety
       side then takes a record at the first ``safety_clk`` edge of the
       power-up reset and raises ``safety_valid`` for one cycle, which the
       synthesized top's gate-level simulation showed from power-up seed 1.
     - moderate
     - The safety side is also held by the ``safety_rst_n`` pin itself.
     - sign-off gate-level simulation from three random power-up states and
       from all ones, ``reset_safety``
   * - R22
     - The top's M6 straps run through the 5.76 µm port strip east of the
       slices. The slice pitch of 192.96 µm is not a multiple of the
       straps' 5.4 µm, so on the trial top's floorplan 306 of the 2,180
       east M6 pins of the slices (88, 31, 96 and 91) have a strap across
       their straight path to their buffer.
     - moderate
     - Open: keep the top's M6 straps out of the port strip, or set the
       slice pitch to a multiple of 5.4 µm (194.4 µm, channels of
       10.26 µm).
     - the top's detailed route in the clean run of 0e04cf9, with the
       straps in the strip, ended with no violation; the timing of those
       pins has not been judged by sign-off
   * - R23
     - The slice's root gate inputs assume 550 ps from the top (was 600).
       The top's registers are balanced to the slices' mean register
       clock, so when the slice's balance makes that clock later, the top's
       launch moves with it and the path to ``u_root_gate.u_icg/ENA`` loses
       the same time however the budget is split. At 600 ps the hand-off
       timing of the first routed top, which no run record keeps, gave
       ``inj_arm`` 27.9 ps and did not time ``inj_disarm``.
     - serious
     - Open: launch the gate enables from copies of the top's registers on
       an earlier branch, or capture ``inj_arm``, ``inj_disarm`` and
       ``ctl_ckpt_valid`` in the slice on its free branch and keep only
       ``ctl_wake`` on the gate.
     - not met: in the clean run of 0e04cf9 the slices' ``ctl_wake``
       inputs were among the worst setup ends of the routed top (-71.0 ps
       after the detailed route, -44.5 ps worst after the first routed ECO
       round). The reports after that round were not kept, so whether
       ``ctl_wake``, ``ctl_ckpt_valid``, ``inj_arm`` or ``inj_disarm``
       still failed is not known
   * - R24
     - The macros' clock pins are planned 50 ps ahead of the registers and
       are reported apart from the skew figures. At the fast corner the
       lead shrinks to about 30 ps while the macros' 50 ps hold time stays,
       and every macro input gives up the lead in setup.
     - moderate
     - Open: a window for the macro pins in ``scripts/flat_timing.py`` and
       the lead judged at both corners.
     - ``scripts/flat_timing.py`` prints the macro pins' arrivals
   * - R25
     - The slice's balanced tree adds buffers in front of gates and register
       groups, and bypasses delay buffers, after the tree builder has
       repaired the clock nets. Nothing checks the clock slew, capacitance
       or fanout of the changed nets before routing.
     - moderate
     - Open: repair the clock nets again after the balance.
     - sign-off ``clocks`` and ``electrical`` on the routed databases
   * - R26
     - The slice's IR share was measured with the feed along all its M6
       straps, not at the via landings that the specification gives, and
       the slices were counted at 72.0 mW, from before about 8,000 hold
       buffers a slice and the 5,620 port buffers.
     - moderate
     - Open: feed the slice at the via landings, and count each slice at the
       power of its present routed run.
     - not yet: the next sign-off IR run at both levels
   * - R27
     - The plan's size was corrected to the synthesized counts (about
       44,000 cells a slice and 19,400 at the top), while the plan before
       trial synthesis counted about 119,000 placed cells (26,000 a slice and 15,000 at the
       top).
       Placed and routed, the block holds about 250,000.
     - note
     - The Specification's Organisation section states the synthesized basis
       and its reason, and the placed counts stand in the README.
     - slice and top flows
   * - R28
     - Every port budget of the top counts from a register at the mean
       clock arrival, whose clock path is taken late while the capture
       register's is taken early (5% derates), and the two share no path
       that pessimism removal credits. At about 840 ps of insertion each
       port path loses about 82 ps to the derate (trial top v4: 883.6 ps
       late against 765.0 ps early, about 36 ps of real skew).
     - moderate
     - Open. The issue inputs, which leave 625 ps inside, are the tightest
       (trial top v8, -7.3 ps to 0.0 ps at global route), and a shorter top
       tree would return part of the loss.
     - not yet: first routed top of the present flow
   * - R29
     - The top's rollback gate takes its enable combinationally from the
       four slices' ``err_ue`` outputs, as the log gates did before R20, and
       a gate high in the tree leaves that enable the shortest time of any
       path from a slice.
     - moderate
     - Fixed at the top alone. The enable is the free-branch register
       ``rollback_wake``, and the sequencer takes its requests from the
       register ``rollback_arrival`` a cycle after ``err_ue``, which adds a
       cycle of rollback latency and leaves the slice's netlist as it was.
       Before the fix the path was -18.0 ps at global route in trial top v8
       and -53.5 ps after the clock tree of the clean run of 4285ef0.
     - bench run of the top at the fix (16 of 16 items, campaign 47
       injections, 0 hang); checkpoint protocol model rerun with no error;
       first routed top of the present flow not yet
   * - R30
     - The error log's report gate takes its enable from the slices'
       ``err_valid``, ``err_ce_count`` and ``inj_done`` in the same cycle,
       the pattern that R20 and R29 removed from the log and rollback
       gates.
       A corrected read in slice 3 raises ``err_ce_count[7:6]`` and
       ``err_valid[3]`` for one cycle while the report branch is closed.
       If the enable arrives late at the gate, the next edge is suppressed
       and the record and its count are lost.
       The enable is complete in the RTL, so the fault is one of timing
       alone.
       The comment above the rollback registers in the top's RTL says that
       no slice output reaches a gate near the root in the same cycle,
       which does not hold for this gate.
     - moderate
     - Open. The path is timed by sign-off and by the flow. On the top's
       global route of the clean run of 0e04cf9, read again with placement
       parasitics at SS, the worst path to ``u_gate_report.u_icg/ENA``
       starts at ``u_slice0/err_ce_count[1]`` and has +114.0 ps, because
       the tree clocks that gate about 495 ps after the slice's clock pin.
       If a routed top misses there, the error log's inputs take a register
       stage on the free branch, one cycle later for every record and
       count.
       The RTL comment now says that no slice output reaches the rollback
       gate in the same cycle.
     - not yet: first routed top of the present flow
   * - R31
     - The Specification's sentence that an instruction raises
       ``warp_busy`` two cycles after its acceptance counts from the slice's
       acceptance. From the top's acceptance, the interface's cycle 0, it
       rises in cycle 3.
     - note
     - The sentence counts from the slice's acceptance. The log enable's
       coverage does not depend on it.
     - Specification, Clock structure
   * - R32
     - The Specification's Resets section says that the safety side of the
       record crossing is held by the ``safety_rst_n`` pin. The pin holds
       the receiver's ``valid_q``, ``acknowledge_q`` and ``record_q``, and
       the request synchronizer and the core reset synchronizer clear one
       edge later, which changes nothing since ``valid_q`` stays held.
     - note
     - None needed.
     - bench ``reset_safety``
   * - R33
     - The timing budgets have a row for the log enable register
       ``log_wake`` but none for the rollback gate's enable
       (``rollback_wake | rollback_busy | ~core_rst_n``).
     - note
     - Both enables are free-branch registers at the top and are timed by
       sign-off like any register-to-gate path.
     - sign-off ``slack`` at the top
   * - R34
     - The Specification's mutant table cites a line of the top's RTL and
       figures from a run before 9416ab7, so the top's mutants of that table
       do not yet cover the registers of R29.
     - note
     - The table stays as the record of its run. The mutants group of the
       local CI run of 0e81409 drew its mutants from the present RTL and
       caught 29 of 30 and 19 of 20 at the top, which that table does not
       list.
     - sign-off ``mutants`` at the top
   * - R35
     - After a scan shift every register holds shifted data, so
       ``rollback_arrival`` can post false rollback requests and
       ``log_wake`` opens the log gates for a cycle.
       Neither document said that a reset must follow a shift.
     - note
     - A core reset and a safety reset follow every scan shift before
       functional use (Integration notes, section Modes and scan).
     - scan protocol of the Integration notes

A double-bit fault injected into a predicate group or an address register is
not detected by its single parity bit, so it is silent by construction.
The injection runs therefore show detection and rollback in those classes
with single flips, and their double flips are checked only against the
values that the model predicts.
