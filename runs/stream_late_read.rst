Late-read stream and checkpoint start order
===========================================

The ``stream`` run measured a stream whose instructions read the two results
just before them, so that each checkpoint check found only the last result
unread. A stream that reads its results later leaves more rows for the
check, and the run now measures that case. Its long checks also showed that
a pending check could wait without bound while the other warps of the slice
kept streaming.

Read distance
-------------

Each warp of every slice ran 400 two-source instructions with a destination
and full masks, instruction i reading r(i - d) and r(i - d - 1) and writing
r(i), with every third result on the load port and the lanes answering 1 to
2 cycles after the beat. The bench was that of 0784959 with the case
generator changed only in d, built by Verilator 5.046 (``--binary
--timing``). The figures are of the worst slice in a window of 1,600
instructions.

.. list-table::
   :header-rows: 1

   * - d
     - Cycles per 100, RTL 0269682 (round robin)
     - Check reads per 100
     - ``ckpt_req`` high at most (cycles)
     - Cycles per 100, RTL 9416ab7 (lowest first)
     - ``ckpt_req`` high at most (cycles)
   * - 1
     - 308
     - 15
     - 163
     - 308
     - 288
   * - 4
     - 331
     - 61
     - 163
     - 332
     - 303
   * - 8
     - 362
     - 124
     - 230
     - 361
     - 483
   * - 10
     - 372
     - 144
     - 360
     - fails
     - 1,894
   * - 12
     - 383
     - 152
     - 451
     - fails
     - 4,900
   * - 13
     - 394
     - 163
     - 460
     - fails
     - 4,746
   * - 14
     - 400
     - 175
     - 465
     - fails
     - 4,823
   * - 15
     - 406
     - 188
     - 471
     - fails
     - 4,894

The figure grows with d because the check reads each result that no
instruction has read since it was written. With d = 15 every result is read
15 and 16 instructions later, and checkpoints are at most 16 instructions
apart, so the check misses only the first result of an interval of 16, and
an instruction needs close to eight reads. That case gives the run's main
figure ``stream_cycles_per_100_instr``. The former pattern (d = 1, lanes
answering in 2 and 4 cycles) follows it after a marker and a barrier and
gives ``stream_recent_cycles_per_100_instr``.

Region overflow at the reset reserve
------------------------------------

With markers only when ``ckpt_req`` asks, every d from 8 up overflowed
regions at the reset ``CKPT_RESERVE`` of 8::

   safety record at 1357 ns: kind 6 slice 0 warp 0 reg 12 beat 0 class 0 count 1
   BENCH CHECK FAILED at 1357 ns in run stream: unexpected safety record c0c00001 (kind 6 slice 0 warp 0 reg 12 beat 0 class 0)

A warp whose check has ended issues back to back while the other warps wait
for theirs. ``ckpt_req`` shows an entry 13 or more cycles after the
instruction's acceptance, and in one trace warp 0 of slice 0 had 17
instructions accepted, 34 entries, before the bit rose. A reserve of 12
still overflowed (50 records). A reserve of 16 did not, and gave 417 and
311, because checks came about every 8 instructions. The bench's scheduler
therefore also sends a marker before an instruction that would take the
warp's entries since its last marker past 32, which the integration notes
give as a way for a scheduler to avoid overflow. In the late-read section nearly all markers
come from this count (187 of 296 markers a slice, against 109 on
``ckpt_req``), and it keeps the reset reserve.

Starved checks
--------------

On the RTL of 9416ab7 the run fails::

   BENCH CHECK FAILED at 2484 ns in run stream: slice 0 warp 6: ckpt_req high for more than 1200 cycles, since cycle 786 (marker state 2)

Warps 3 to 7 of every slice sent their markers near cycle 800, and their
checks did not start while warps 0 to 2 were checked again and again.
``rf_checkpoint`` starts the lowest pending warp with no write in flight.
The run then ends through the bench's watchdog of 3,000 cycles after a
marker, before the window opens, so it prints no stream figure. A copy of
the bench without its watchdogs measured 409 and 308, with ``ckpt_req``
high for up to 8,816 cycles.

RTL 0269682 starts checks round robin from the warp after the last one
started. A pending warp then waits for at most one check of each other
warp. A check reads at most 16 rows a bank, the banks in parallel, and a
row takes four cycles, or eight when an old-row read takes the bank and the
other bank's grant restarts the wait, so eight checks take at most 1,024
cycles. The bench allows 1,200 cycles from the rise of ``ckpt_req`` to its
fall for the warps of the stream run, which leaves time for the marker,
the warp's last writes and the fall. The longest seen on 0269682 was 471
cycles, and the longest check 80 cycles for 14 rows a bank.

Results
-------

``signoff run signoff/shader_rf.toml --only bench``, bench of 0784959:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9416ab7 before, former run
     - 9416ab7
     - 0269682
   * - ``bench_stream_cycles_per_100_instr``
     - 309
     - not measured (run fails)
     - 406
   * - ``bench_stream_check_reads_per_100_instr``
     - 22
     -
     - 188
   * - ``bench_stream_bank_read_slots_used_percent``
     - 100
     -
     - 97
   * - ``bench_stream_recent_cycles_per_100_instr``
     -
     - not measured
     - 308
   * - ``stream`` run, simulated time
     - 3 us
     - 7 us
     - 22 us
   * - ``stream`` run, wall time
     - 0.16 s
     - 0.53 s
     - 0.82 s
   * - all twelve runs, ``rtl_simulation_s``
     - 3.78 s
     - 4.95 s
     - 5.71 s

A window of 2,400 instructions gave 405.7 cycles per 100 against 405.5 for
the run's 1,600, and 307.6 against 307.8 for the second section, so the
windows of 6,488 and 1,970 cycles hold the figures well within 1%. On
0269682 the ``overflow`` and ``inject_campaign`` runs of that bench fail
with operands that differ from the model after a fatal replay, because its
model did not clear the predicates and address register at a fatal
release. With the model that does (8abfed2), every run of both levels'
benches passed (``make bench`` at 86814db) with the same stream figures.
The slice's bench gave the same figures. Gate-level
simulation, mutants and coverage were not run. Neither the reference model
nor the Murphi models choose which pending check starts first, so neither
changed, and ``make model`` was not run.
