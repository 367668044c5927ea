First synthesis and the miss table size
=======================================

The first synthesis of the whole RTL at the slow corner (LVT, RVT and SLVT cells, registers
kept as written) was run at the three ends of the miss table's range, to set ``N_MSHR`` nearest
the planned 50,000 cells. All three runs read the same copy of the RTL.

.. list-table::
   :header-rows: 1

   * - N_MSHR
     - Cells (14 macros included)
     - Registers
     - Area with macros (um2)
     - SLVT share
   * - 16
     - 66,539
     - 14,746
     - 21,613
     - 3.7%
   * - 32
     - 68,248
     - 15,435
     - 21,944
     - 3.5%
   * - 48
     - 70,416
     - 16,123
     - 22,292
     - 6.2%

A miss entry costs 110 to 140 cells, so the parameter moves the count by only about 4,000 over
its range, and even at 16 the block is about 16,500 cells (33%) over the plan. ``N_MSHR`` is set
to 16. The locked size bar (1.5 times 100,000 cells) is far away, so the overshoot is recorded
here and in the README rather than cut.

Where the cells are (N_MSHR 32, a counting run that keeps the units apart):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - vaf_tag_pipe
     - 21,644
     - 9k
   * - vaf_addr_gen (eight)
     - 12,842
     - 12k
   * - vaf_bank_array
     - 8,450
     - 3k with fill and bank control
   * - vaf_miss_table
     - 3,781
     - 6k
   * - vaf_crossbar
     - 3,779
     - 6k
   * - top-level glue
     - 3,144
     -
   * - vaf_ret_port
     - 3,098
     - 3k with the other ports and wrapper
   * - vaf_coalescer
     - 2,791
     - 2.5k
   * - vaf_apb_slave
     - 1,752
     - 2.5k with descriptors
   * - vaf_l2_port, vaf_fill, vaf_req_port, vaf_desc_table, vaf_lookup_queue
     - 5,915
     -
   * - vaf_prefetch
     - 551
     - 2.5k
   * - wrapper, TAP, MBIST, switches, reset synchronizers
     - 719
     - 2.5k

The tag pipe holds 4,032 flops of line state (a 2-bit state per sector, 7-bit last-use
numbers, 3 LRU bits per set), each with its write multiplexer, plus the 64-way read of a set;
the plan's 9k did not count the write side. The bank array carries the pair-local word select
for eight lanes in each of four pairs and 1,024 result flops. Keeping every register, which the
equivalence and RTL checks need, costs about 5%.

Not judged here: the slack, since synthesis only estimates wires. Its estimate named one path
3.1 ns short, which is not a real path of the design; the placed design below meets timing.
