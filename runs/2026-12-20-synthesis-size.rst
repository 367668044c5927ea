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

Cells that the layout adds
--------------------------

The planned size is corrected to about 67,000 cells (see the plan's size section). The layout
then adds about 17,000 more. ``scripts/layout_cells.py`` compares the instance names of the final
netlist with the synthesized one and sorts the new cells by kind, on the build of commit
``368723a`` (the fifth run's layout). Taps, end caps and fill are in the DEF only and are not
counted in the netlist's 84,146 cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - hold buffers
     - 6,242
   * - repair buffers from timing-driven placement (slew, load and fanout)
     - 3,835
   * - repair buffers after the clock tree (setup and design rules)
     - 1,732
   * - clock tree buffers, and the SRAM clock chains
     - 1,414 and 62
   * - gates of logic restructured by setup repair
     - 1,089
   * - scan enable tree
     - 946
   * - port buffers
     - 890
   * - other design-rule buffers, tie cells, scan-out gates, lockup latches
     - 316, 296, 16, 3
   * - synthesized cells removed by repair
     - -1,211
   * - taps and end caps (DEF only)
     - 5,027

The largest group is the hold buffers. Of the 6,242, 2,934 lie only on scan-in paths and
1,517 only on data inputs, and every one is a BUFx2 or BUFx4. A shift path has no logic between
one flop's output and the next flop's scan input, and the chains are ordered by placement, so
neighbours in a chain often hang on different leaf buffers of the tree, whose skew is larger
than the flop's clock-to-output time less the 8 ps hold uncertainty and the flow's 5 ps margin.
That part has its cause in the design. The choice of cell does not: the kit's delay cells
(HB1xp67 to HB4xp67) match the ``*xp*`` pattern of cells that are not used, so hold repair
could only stack plain buffers. The flow now frees the four delay cells for hold repair alone
(commit ``a165630``). In the layout of that commit, which also carries the last-use fix and
synthesizes to 70,526 cells, hold repair placed 4,409 cells instead of 6,242 (4,191 of them delay
cells; 2,076 only on scan-in paths and 1,480 only on data inputs), and the final netlist has
83,726 cells against 84,146, although synthesis gave 2,000 more. The scan-in part could shrink
further if the chains were ordered after the tree, by leaf buffer; that has not been tried.
