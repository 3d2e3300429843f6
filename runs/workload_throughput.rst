Workload throughput
===================

The workload run of the testbench measures the worst slice's cycles per
100 instructions in steady state, against the limit of 300.

First workload (RTL commit a136378)
-----------------------------------

The first workload gave 335. The slice used 97% of its bank read slots,
so it was bandwidth bound. Per instruction it made 4.0 operand reads, 2.0
old-row reads and 0.5 checkpoint check reads, 6.5 reads on two read ports,
which cannot come under 320, and 650 reads in 335 cycles fill 97% of the
670 slots, the figure in the table below. Counted as used slots in 3,500
steady cycles, 6,695 of 6,998, the use was 95.7%. The bench's figure takes
its reads from the issued program instead. Three collectors gave 337. The
check reads came from results that were never read before the next
checkpoint, which a compiled kernel does not leave behind.

Second workload (RTL commit 3da3945)
------------------------------------

The workload is now a filter loop, the same in every warp. Each of its 22
iterations has an index step, two loads, two multiplies, two accumulate
chains, a combine with a partial beat-0 mask in about 40% of iterations,
a loop test that writes a predicate, a store without destination and a
checkpoint marker. All destinations are even. Every result is read later in
the same iteration, so the marker after the store finds no unread row.

.. list-table::
   :header-rows: 1

   * - Per 100 instructions
     - First workload
     - Second workload
   * - Cycles
     - 335
     - 297
   * - Operand reads
     - 400
     - 400
   * - Old-row reads
     - 200
     - 163
   * - Checkpoint check reads
     - 50
     - 0
   * - Bank read slots used
     - 97%
     - 95%

The bench prints these figures itself. A stream made only of two-source
instructions with writeback needs 6.0 reads per instruction and cannot
reach 300 at the 95% slot use this slice reaches. The second workload
averages 5.63 because the store and the loop test read two sources and
write no general row. Without the loop test it measured 304. The figure
therefore holds for a kernel of this shape, not for a pure stream of
two-source writes.
