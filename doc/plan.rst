Maritsa-VAF implementation plan
===============================

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. The GPU has
six shader cores, each with its own copy. The vertex scheduler sends half-warps of eight vertex
indices, the block turns them into attribute addresses through eight stream descriptors, looks
them up in a 32 KB cache and returns eight 32-bit lanes to the attribute buffer. Misses are read
from L2 over an AXI4 read port with 256-bit data. The block is implemented flat in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), about 67,000 cells (first planned at 50,000) and 14 SRAM macros, with full scan, clock gating,
March C- memory BIST, a 1149.1-style TAP and an IEEE 1500-style wrapper. There is one level,
``maritsa_vaf``, which is both the top module and the sign-off name.

The ports, registers and rules that can be seen from outside are in :doc:`interface`. This
document describes how the block is built and where its sizes and margins come from.

Data flow
---------

A half-warp is captured by the request port flops (cycle 0 below). The address generators read
the stream's descriptor and compute ``base + offset + index x stride`` for each lane. The
coalescer compares the eight line addresses and issues one line a cycle with the lanes that use
it. Each line is looked up in the tags. A hit or a miss then waits in order in the lookup queue,
and the head of the queue reads the line from the data banks once its sectors are there. The
crossbar picks each lane's word, unpacks the format, and the return port sends the beat.

.. list-table:: Hit pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - request port flop
   * - 1 to 3
     - descriptor read, two multiply stages, base and offset add
   * - 4
     - coalescer equality matrix
   * - 5
     - line issue, tag macro read
   * - 6
     - parity, four-way compare, hit select, line state read and update, victim choice
   * - 7
     - miss table update, queue write
   * - 8
     - queue read
   * - 9
     - head check, bank read
   * - 10
     - bank data, pair-local word select
   * - 11
     - lane merge and unpack
   * - 12
     - return buffer input register
   * - 13
     - return port flop

The first beat of a hit is therefore in the return flop in cycle 13, one cycle inside the
specification's 14. The plan first put the unpacked beat straight into the return flop in cycle
12; we kept a register in front of the return buffer instead, because the unpacker, the lane
merge across the bank row and the buffer's output multiplexer do not fit in one cycle together.
A fill beat is in the R flop in its cycle 0, is written to its two banks in cycle 1 and, when the
queue head waits for it, goes to the lane merge from there, which puts it in the return flop in
cycle 5. That meets the specification's 5 with no cycle to spare, which is listed as a weakness
in the release notes (:doc:`releases`). The testbench measures both (``FIGURE hit_latency_cycles`` and
``FIGURE fill_latency_cycles``).

On hits one line is looked up per cycle. A half-warp whose lanes share one line therefore passes
at one per cycle, which is 32 bytes per cycle. A half-warp with k lines takes k cycles in the
coalescer, and the request port waits until its last line has issued.

Cache organization
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - capacity
     - 32 KB, 64 sets x 4 ways x 128-byte lines
   * - sector
     - 32 bytes, four per line
   * - address fields
     - tag [39:13], set [12:7], sector [6:5], bank [6:4], word [3:2]
   * - tags
     - four ``fakeram7_64x28`` (one per way), word = {even parity, tag}
   * - data
     - eight ``fakeram_256x128``; bank b holds bytes 16b to 16b+15 of every line at word {set, way}
   * - lookup queue
     - two ``fakeregfile_64x64`` side by side, 64 entries of 128 bits
   * - line state in flops
     - a 2-bit state per sector (invalid, pending, valid, error), 3 pseudo-LRU bits per set, a
       7-bit last-use number and a retired flag per line

Sector s lives in banks 2s and 2s+1, so a 256-bit fill beat writes exactly one bank pair. The
line state is read and written in the compare stage, so the next lookup sees what the one ahead
has just done. The hazard rules (tag write slot and forwarding, eviction safety, merge, bank
conflicts, errors, invalidate and MBIST entry) and their reasons are listed in
:doc:`design_review` together with the cases that motivated them. They were checked on two
protocol models (:doc:`protocol_models`), which were written alongside the RTL of the control
units rather than before it.

The compare stage also follows these rules, settled while the design was written:

* A way with bad tag parity never matches. It keeps its sector states until it is chosen as an
  eligible victim, and it sets no ``ret_error``.
* A way whose sectors are all invalid may still match, and the lowest matching way is taken.
  Its tag is the line's, so the needed sectors are simply read into it. After MBIST every tag is
  zero, so several ways can match a line of tag zero; the lowest is always the one that is used,
  because a higher way can only become live by a miss, and a line that matches is never a miss.
* A way is protected from eviction while its last-use number lies in the window of queued lookups,
  ``[retire_seq, next_seq)`` modulo 128, and its retired flag is clear. The number is rewritten
  only when a lookup uses the way, so a number from more than 128 lookups ago can fall inside the
  window again, and a miss into that set then finds no victim until ``retire_seq`` passes the old
  numbers (``test=last_use_wrap``). To avoid this, a scrub visits one set a cycle and sets the
  flag of every way whose number is outside the window. Such a number always belongs to a retired
  lookup, so the flag is safe, and writing the number clears it. The scrub is in time because the
  window holds at most 64 lookups: once ``retire_seq`` passes a number n, ``next_seq`` must
  advance 64 more times before n comes back into the window, and in those 64 cycles the scrub
  visits every set. The flags reset to zero, which can only protect a way, and like the numbers
  they are kept through an invalidate or MBIST.
* A way whose sectors are all invalid is always an eligible victim, whatever its last-use
  number, because no queued lookup can read it. This matters after an invalidate, which clears
  the sectors but not the last-use numbers.
* An access to a sector in the error state waits in the compare stage until every older lookup
  of that line has retired, that is until the way is no longer protected by the rule above, and
  then reads the sector again. Prefetch probes that meet an error sector are dropped.
* Invalidate and MBIST entry wait until the count of accepted half-warps minus returned last
  beats is zero and nothing is left in the tag pipe, the queue, the miss table or the fill
  buffer. The wait starts three cycles after ``req_ready`` falls, so that a probe already in the
  pipeline has reached the miss table by then.

The miss table holds ``N_MSHR`` entries, identified by {set, way}. It was planned at 32 and could
be set from 16 to 48 after the first synthesis to bring the cell count nearest 50,000. It is set
to 16, the low end, since a miss entry costs only 110 to 140 cells.

Size
----

The first estimate of 50,000 cells was low. Our corrected estimate is about 67,000 cells, the
first synthesis at ``N_MSHR`` 16 (67,154 cells in the flat netlist, 14 macros included). The
estimate missed mainly on the tag pipe, whose four-way compare, victim choice and line state
update are written per way and per sector, and on the bank array's write and read muxing. A
counting run of the frozen RTL that keeps the unit borders (``make synth-units``, which gives
about 1,200 cells more than the flat run because nothing is shared across borders) breaks it
down as follows.

.. list-table:: Cells by unit, N_MSHR 16
   :header-rows: 1

   * - Unit
     - Cells
     - Area with macros (um2)
     - First estimate
   * - ``vaf_tag_pipe`` (four tag macros)
     - 23,258
     - 3,425
     - 9k
   * - ``vaf_addr_gen`` (eight)
     - 13,068
     - 1,769
     - 12k
   * - ``vaf_bank_array`` (eight data macros)
     - 8,530
     - 12,256
     - 3k with fill and bank control
   * - ``vaf_crossbar``
     - 3,790
     - 547
     - 6k
   * - top-level glue
     - 3,222
     - 311
     -
   * - ``vaf_ret_port``
     - 3,105
     - 647
     - 3k with the other ports and wrapper
   * - ``vaf_coalescer``
     - 2,770
     - 407
     - 2.5k
   * - ``vaf_miss_table``
     - 1,933
     - 351
     - 6k
   * - ``vaf_apb_slave`` and ``vaf_desc_table``
     - 2,778
     - 481
     - 2.5k
   * - ``vaf_l2_port``, ``vaf_fill``, ``vaf_req_port``
     - 3,581
     - 763
     -
   * - ``vaf_lookup_queue`` (two queue macros)
     - 1,040
     - 598
     -
   * - ``vaf_prefetch``
     - 564
     - 93
     - 2.5k
   * - wrapper, TAP, MBIST, clock switches, reset synchronizers
     - 732
     - 121
     - 2.5k
   * - total
     - 68,371
     - 21,769
     - 50k

The layout adds about 17,000 cells more (84,146 in the final netlist). They are broken down by
kind in the synthesis record. The retired flags of the last-use fix, added after RTL freeze, cost
about 2,000 cells more (70,526 after synthesis).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk``
     - 1.0 ns
     - pipeline, cache state, MBIST, wrapper cells of the core ports
   * - ``pclk``
     - 5.0 ns
     - APB slave, descriptor staging, APB wrapper cells
   * - ``tck``
     - 20 ns
     - TAP, wrapper instruction and bypass registers

The three clocks are asynchronous. Signals cross between them only through two-flop
synchronizers (``vaf_sync``) and through data that a synchronized handshake holds stable. Two
glitch-free clock switches (``vaf_clock_switch``) sit at the roots of the core and APB trees. They
select ``tck`` only while the TAP holds the wrapper data instruction, the wrapper instruction is
WS_INTEST or WS_EXTEST, and ``test_mode`` is low, and then pass ``tck`` edges only in Capture-DR
and Shift-DR. ``trst_n`` clears their ``tck`` side asynchronously.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Purpose
   * - func
     - clk 1.0, pclk 5.0, tck 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST off, switches on their own clocks
     - normal operation
   * - shift
     - clk, pclk and tck 10 ns, in phase
     - ``test_mode`` 1, ``scan_en`` 1, switches on their own clocks
     - scan load and unload at 100 MHz
   * - capture
     - clk 1.0, pclk 5.0, tck 20 ns
     - ``test_mode`` 1, ``scan_en`` 0, switches on their own clocks
     - at-speed launch and capture
   * - mbist
     - clk 1.0, pclk 5.0, tck 20 ns
     - MBIST running, switches on their own clocks
     - March C- on all 14 macros at speed
   * - tap
     - tck 20 ns on its own tree and on the core and APB trees
     - ``test_mode`` 0, switches on ``tck``
     - wrapper access through the TAP

Every flop except the synchronizers, the TAP and the ``tck`` side of the switches uses its
domain's reset synchronously, because the ASAP7 scan flops have no asynchronous reset. The reset
synchronizer adds two plain flops after its two synchronizing stages, so that an asynchronous
assertion reaches the port flops at a clock edge and a beat is either sent whole or not at all.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with its long edges north and south, sized for a
starting utilization of 54%, counting cells and macros over the core. The macros take

   8 x 16.72 x 84.0 + 4 x 14.63 x 6.0 + 2 x 8.36 x 28.0 = 12,055 um2.

With the plan's first estimate of 7,000 um2 of cells the core would be
(7,000 + 12,055) / 0.54 = 35,300 um2, or about 238 x 149 um at 1.6:1. The frozen RTL synthesizes
to 11,089 um2 of cells once the flops are counted as their scan twins, so the floorplan takes

   (11,089 + 12,055) / 0.54 = 42,860 um2, a core of 264.38 x 162.00 um (42,830 um2),

and with a core margin of 2.16 um a die of 268.70 x 166.32 um, 44,690 um2 (1.62:1). The margin
and the core corners sit on a 2.16 um grid, which is eight rows and 45 M4 tracks, so that rows
and the macros' M4 pins line up with the tracks, and the core width is a multiple of 0.432 um.
This is the outline of the frozen RTL.

.. list-table:: Floorplan figures of the current placement
   :header-rows: 1

   * - Item
     - Value
   * - bank row
     - 8 x 16.72 + 4 x 20 = 213.76 um wide, 84 um high, flush with the core's north edge
   * - gaps between bank pairs
     - 16.6 um each, routing only (rows under 14 um get no tap, so none are cut there)
   * - pair channels
     - 20 um, of which 15.7 um of rows for the word select, write multiplexer and BIST compare
   * - queue macros
     - facing across 20 um in the middle, 14 um under the bank row, leaving room for the fill bus
   * - tag macros
     - stacked 1.2 um apart, 24 um west of the queue, centred between the two southern bump rows
   * - south pins
     - 883 on M5 at 0.288 um (six tracks): request 6.9 to 84.1 um, return 84.4 to 163.3 um, L2 163.6 to 260.9 um
   * - west pins
     - 124 on M4 at 0.576 um, below the bank row
   * - taps
     - every 25 um in each row, so every cell is within 25 um of one (the kit allows 30)

* The eight data banks stand in one row along the north edge, flush with it, in four pairs with
  sector 0 in the west. The two banks of a pair are mirrored so that their pins, which lie on one
  long edge on M4, face each other across a channel of about 20 um. The channel holds the pair's
  write multiplexer, word select and BIST compare. Four pairs take 4 x (2 x 16.72 + 20) = 214 um of
  the core width.
* A horizontal band under the bank row carries the 256-bit fill bus from the east and the lane
  merge toward the return pins in the middle.
* The four tag macros are stacked west of centre in the south band, pins toward the compare logic.
  They stand 1.2 um (25 M4 tracks) apart, because the router left spacing faults between the
  pins at the shared edge of abutted tags. The stack is centred halfway between the two southern
  bump rows, under a bump column, so that a VDD bump lies 25 um below it and a VSS bump 25 um
  above. The tags draw 3.6 mW each on 88 um2, the densest load of the block, and at the south
  edge they had a VDD bump beside them and no VSS bump within 45 um, which left a drop of 2.5%
  on VSS there.
  The two queue macros sit in the middle of the south band.
* Logic follows the pins: address generators and coalescer in the west, tag pipe west of centre,
  queue and crossbar in the centre, miss table, AXI port and fill in the east, and APB, TAP and
  MBIST control at the west edge.

The request, return and L2 ports, 883 pins, sit on the south edge in the order that the
attribute buffer and L2 crossbar owners froze (lane-major, bit-ascending, west to east, handshake
and control pins at each group's west end). Along about 238 um that is one pin per 0.27 um, or
one pin every seven or eight M3 tracks (36 nm pitch), so the pins fit on the vertical layers
with room to spare. APB, TAP, scan, clock and reset pins are on the west edge.

Power
-----

Signals route on M1 to M7. M8 and M9 carry VDD and VSS from bumps on a 50 um grid, alternating VDD
and VSS, down through straps on M7, M6 and M5 to the M1 and M2 rails. The straps are 0.12 um on a
2.16 um pitch on M5, 0.288 um on 2.16 um on M6, 0.544 um on 5.4 um on M7, and 1.92 um on 6.0 um
on M8 and M9 (each pitch holds one VDD and one VSS strap). M8 and M9 carry no signals, so their
straps are as wide as the 1.0 um spacing of wide wires allows at that pitch.

The first grid had half the straps on M6 and M7 and 1.6 um on 8.0 um on M8 and M9, and it
dropped 3.1% on VDD and 3.8% on VSS. Two causes showed in the drop map. Every cell saw 10 to
14 mV from the spread of each bump's current through M8 and M9, and the four tag macros
(3.6 mW each on 88 um2, with the specification's figure added) and the two queue macros took
5 to 7 mV more through the few M5 to M7 straps above them. The denser grid acts on both. The bump grid is taken as centred on the die, 5 x 3 bumps (8 VDD and 7 VSS), since the
chip's bump map is not known yet; the layout writes their positions as the feed points for the
drop analysis. The static drop limit is 3%
of the supply per rail at 1.25 times the peak power. Drop is linear in current, so the limit at
the peak workload's own power is 3 / 1.25 = 2.4%, which is the figure sign-off checks. The
macros are counted at 3.5 mW per data bank, 0.8 mW per tag macro and 1.2 mW per queue macro,
33.6 mW for the 14. The peak workload is full-hit streaming with concurrent fills and prefetch,
and the testbench's workload run has a peak phase that gives the activity for power.

Clock gating of held registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release 1.0 layout a flop on the free clock drew about 1.2 uW in the peak window even
when it held its value, and a gated flop whose gate stayed closed about 0.06 uW. An ICG costs
about 0.3 uW closed and 2.2 uW open. We therefore gate a register group when it has about eight
flops or more behind one enable and holds for a good share of the peak window. The enable must
come from flops early in the cycle, because the ICG samples it before the rising edge of its own
clock, which leads the flops by the latency of the gated tree. Where the true load condition
settles late, the gate opens on an earlier superset of it and the late condition stays a load
enable behind the gate (the prefetch probe register).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
     - Gate enable
     - Held in the peak window
   * - APB slave
     - event counters, one gate each
     - 4 x 32
     - event, counter clear or reset
     - 41%, 80%, 100%, 100%
   * - APB slave
     - ``core_rdata``
     - 32
     - ``op_valid``
     - 100%
   * - L2 port
     - ``ar_slot``, one gate a slot
     - 2 x 48
     - ``ar_take`` to that slot
     - 60%
   * - L2 port
     - ``ar_fixed``
     - 20
     - shift, or reset or a changed value outside EXTEST
     - 100%
   * - Miss table
     - ``ar_addr``, ``ar_id``
     - 48
     - ``ar_load``
     - 21%
   * - Lookup queue
     - ``hold_second``
     - 88
     - ``output_valid`` with one entry held
     - 80%
   * - Fill
     - slot set, way, sector and error
     - 2 x 11
     - the slot's existing gate
     - 61%
   * - Crossbar
     - B2 stage and return-side masks
     - 31 + 17
     - ``b1_valid``, and the existing ``b2_valid`` gate
     - 23%
   * - Prefetch
     - ``pf_line``, ``pf_stream``
     - 36
     - ``train``
     - 21%
   * - Tag pipe
     - copies of the compare line and beat (``wr_*``, ``miss_set``, ``miss_tag``, ``enq_set``, ``enq_beat``)
     - 149
     - ``cmp_valid``
     - 20%

Some held registers stay on the free clock. ``hold_first`` launches the longest path of the
block (the head's sector check into the line state flops), and with a gate in front of it the
worst path after synthesis went from +36 ps to -2 ps. The compare and skid registers of the tag pipe launch the
tag compare, and their load condition follows the late stall. The B1 registers of the
crossbar and the lane selects of the bank array load on ``bt_valid``, which is the lookup
queue's late issue decision. The request fields ``op_*`` of the APB slave are the destination
of a qualified crossing and keep their load enable.

Test
----

Full scan uses 16 chains, each within 2% of the mean length, ordered by placement and stitched
after the first global placement. A DLLx1 lockup latch joins each change between the core and APB
trees. The wrapper boundary register leads chains 0 and 1. The TAP, the reset synchronizers and
the clock-switch synchronizers are not scanned, and no chain ends on the first stage of a
synchronizer.

Clock gates wrap the kit's ICG cells. Their test enable is ``scan_en`` or the wrapper's shift
enable, so that gated port flops also shift under the WS instructions.

MBIST runs March C- (10N) at 1.0 GHz on the eight data banks together and then on the four tag
and two queue macros together, with a fail flag per macro, started and read through the TAP.
Every memory sits behind a wrapper (``vaf_data_bank``, ``vaf_tag_ram``, ``vaf_queue_ram``) that
holds its BIST multiplexer and compare.

Release 1.2
-----------

Release 1.2 adds the per-stream prefetch-off bit of :doc:`interface` (per-stream prefetch
control), mends four RTL faults of releases 1.0 and 1.1 (listed in :doc:`releases`), and times
``tck`` in the shift mode at 10 ns with ``clk`` and ``pclk``. The RTL, constraints and layout
scripts of release 1.1 stay as they are, and ``make final`` still builds release 1.1's database
from them. Every change to the RTL, the reference model, the testbench and the constraints is a
patch in ``eco/``, which make applies to a copy under ``build/eco/``. ``make final-1.2`` runs the
base's flow, from synthesis to GDS, on that copy, with release 1.1's floorplan, placement and
routing, and with a tree stage and an ECO round of its own. On release 1.2's placement the stock
tree reached the clock gates about 20 ps later than on release 1.1's and spent more on padding
the ungated branches to them. The tree stage (``flow/cts_1_2.tcl``) therefore gives the units
ICGx5 clock gates, which drive their leaves without a buffer, leaf clusters of up to 56 registers
over 110 um, and twice the spacing on every clock wire. The ungated registers' leaves, which run
in every cycle, are then merged under each driver into leaves of at most 48 registers within
50 um, at the first detailed placement after the macros' clock feeds. The ECO round (``flow/eco_1_2.tcl``)
repairs hold to 12 ps and sizes up the last setup paths to 36 ps, before and after hold repair,
since sign-off reads hold up to 3 ps below the router and setup 4 to 6 ps above it.

The bit travels with the half-warp, the way the format does:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New flops
   * - APB slave
     - staging bit ``stage_prefetch_off`` (pclk), bit 9 of the staging and descriptor read
       data, ``ID`` revision 1
     - 1
   * - Descriptor table
     - ``prefetch_off`` in each descriptor, written by the commit, read back, and carried by
       stages 1 to 3
     - 8 + 3
   * - Coalescer
     - ``c4_prefetch_off`` in the matrix register, which clears ``offered_train`` for the
       half-warp's first beat
     - 1

The logic is the descriptor bit's reset and write, an 8-to-1 multiplexer for stage 1 and
another for the read-back, one more term in the training condition, and the changed read data.
No prefetch logic changes: without training, ``repeated`` stays low for the stream and no probe
is placed.

The mends add a few flops each. The L2 port judges each R beat in its first cycle in the pin
flops: its read must be outstanding in the miss table (a second lookup, indexed by the pin flops)
and not among the reads still on the AR path (the miss table's AR register, the two buffer slots
and the output flops, and the read that transfers at the beat's own edge). The verdict stays with
the beat while it waits in the pin flops or the skid, a beat of the same ID taken ahead of it
clears it, and the fill takes only a beat with that verdict (12 flops). The APB slave's ``clk`` side has a 4-bit hold-off counter after a
core reset. The MBIST unit sends ``run_or_done`` with ``mbist_done`` into ``tck``. The compare
stage lets a lookup merge into its line's entry with the table full, and counts a way as without
its entry only while a fill-buffer slot holds the beat that freed it, which the miss table marks
at the take (2 flops). That last mend changes the stall of the
compare stage, which feeds most pipeline enables, so a functional ECO on release 1.1's routed
database would have to copy some 800 register cones, and release 1.2 is laid out afresh.

Release 1.2 has its own sign-off configuration with the base's limits, reading the patched copy
and its constraints.
