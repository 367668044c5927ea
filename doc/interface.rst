Maritsa-VAF interface
=====================

Maritsa-VAF is the vertex attribute fetch cache of one shader core. The vertex scheduler sends it
half-warps of eight vertex indices and a stream number. The block turns every index into a byte
address through the stream's descriptor, looks the addresses up in a 32 KB cache, reads missing
32-byte sectors from L2 over an AXI4 read port, and returns eight 32-bit attribute lanes to the
attribute buffer. This document gives everything that can be seen at the pins and through the
registers, so that the block can be verified from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset (active low)
     - Domain
   * - ``clk``
     - 1.0 ns
     - ``rst_n``
     - request, return and L2 ports, cache, MBIST
   * - ``pclk``
     - 5.0 ns, and at most six ``clk`` periods
     - ``presetn``
     - APB slave and descriptor staging registers
   * - ``tck``
     - 20 ns
     - ``trst_n``
     - TAP, wrapper instruction register, wrapper bypass

The three clocks are asynchronous to each other. Each reset is asserted asynchronously at its pin
and released through a synchronizer in its own domain. In the ``clk`` and ``pclk`` domains the
synchronizer output passes through two more flops before it is distributed, so the reset reaches
the logic at a clock edge. The core flops take their reset values at the third ``clk`` edge after
``rst_n`` falls and are held in reset through the fourth edge after it rises, so ``req_ready`` can
first be high after the fifth. The APB flops do the same in ``pclk`` edges after ``presetn`` falls
and rises, and ``apb_pready`` is low until the APB reset ends, so an access that starts earlier
gets wait states until then. ``rst_n`` must be held low for at least eight ``clk`` cycles,
``presetn`` for at least eight ``pclk`` cycles. With ``test_mode`` high the pins act as the
distributed resets directly, so the tester controls them.

At power-up, and when ``clk`` starts again after a wrapper session that stopped it, the clock
switch can take until the third ``clk`` edge to pass ``clk`` to the logic, so the core reset then
takes effect at the fifth edge at the latest. The same holds for ``presetn`` and ``pclk``. These
edges lie within the eight cycles of ``rst_n``, which is also the AXI reset of the L2 port, so no
port accepts a transfer while its logic is in reset.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the pipeline, the sector states and LRU, the miss table, the queue pointers, the
       descriptor table, the counters, ``CTRL`` and the sticky errors. ``req_ready``,
       ``ret_valid``, ``l2_arvalid`` and ``l2_rready`` are low while the core reset is active.
       ``rst_n`` is also the AXI reset of the L2 port, so L2 must drop the outstanding reads of
       this port with it. An APB access to a ``clk`` register that the core reset overlaps
       completes as given under "Registers". An MBIST run in progress stops. A start written
       to the MBIST register while the core is in reset is lost, so bit 0 is written 0 and then
       1 after the reset.
   * - ``presetn``
     - Resets the APB slave and the ``pclk`` side of the handshakes to ``clk``. The staging
       registers keep their contents (they have no reset), and so does the descriptor table. A
       commit that has already reached the ``clk`` side completes with the stable staging data.
   * - ``trst_n``
     - Puts the TAP into Test-Logic-Reset, the instruction register to IDCODE and the wrapper
       instruction to WS_BYPASS. An MBIST run in progress is aborted, so the memories return to
       the function and the cache is invalidated as given under "TAP". Both clock switches return
       to ``clk`` and ``pclk``, even with ``tck`` stopped. Test-Logic-Reset reached through
       ``tms`` has the same effects, except that the switches return only after three more
       ``tck`` cycles.

After a WS_INTEST or WS_EXTEST session the state of the block is undefined, and ``rst_n`` and
``presetn`` must be asserted before the function resumes. At power-up and after such a session,
``rst_n`` must stay low until ``presetn`` has been low for eight ``pclk`` cycles. Otherwise the
``clk`` side can sample the APB request flop before its own reset has cleared it, and run a
register access that nobody made.

Ports
-----

All request, return and L2 ports are registered at the boundary, except ``ret_ready`` and
``l2_arready``, which the logic uses in the same cycle. The assumed outside drivers and loads are
those of the constraints: inputs are driven by a ``BUFx4`` cell, and outputs see 4 fF on the
request and return ports (adjacent neighbours), 10 fF on the L2 ports (across the GPU) and 4 fF
on the APB, TAP and scan ports.

.. list-table:: Request port (``clk``, south edge, west third)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - a half-warp is offered
   * - ``req_ready``
     - out
     - 1
     - registered; low in reset, during invalidate and during MBIST entry and run
   * - ``req_stream``
     - in
     - 3
     - stream number, selects the descriptor
   * - ``req_lane_mask``
     - in
     - 8
     - active lanes
   * - ``req_index``
     - in
     - 256
     - lane i index in bits [32i+31:32i], unsigned

.. list-table:: Return port (``clk``, south edge, middle third)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ret_valid``
     - out
     - 1
     - a beat is offered
   * - ``ret_ready``
     - in
     - 1
     - the attribute buffer takes the beat
   * - ``ret_last``
     - out
     - 1
     - final beat of the half-warp
   * - ``ret_lane_mask``
     - out
     - 8
     - lanes carried by this beat
   * - ``ret_error``
     - out
     - 8
     - lanes that return an error (and zero data)
   * - ``ret_data``
     - out
     - 256
     - lane i value in bits [32i+31:32i]

.. list-table:: L2 read port (``clk``, south edge, east third, AXI4)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Value or meaning
   * - ``l2_arvalid``, ``l2_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``l2_araddr``
     - out
     - 40
     - sector address, 32-byte aligned
   * - ``l2_arid``
     - out
     - 8
     - {miss entry [5:0], sector [1:0]}
   * - ``l2_arlen``
     - out
     - 8
     - always 0 (one beat)
   * - ``l2_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``l2_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``l2_arcache``
     - out
     - 4
     - always 4'b0011 (normal non-cacheable bufferable)
   * - ``l2_arprot``
     - out
     - 3
     - always 3'b010 (unprivileged, non-secure, data)
   * - ``l2_rvalid``, ``l2_rready``
     - in, out
     - 1, 1
     - read data handshake; ``l2_rready`` is registered
   * - ``l2_rdata``
     - in
     - 256
     - byte k of the sector in bits [8k+7:8k]
   * - ``l2_rid``
     - in
     - 8
     - the ``l2_arid`` of the read
   * - ``l2_rresp``
     - in
     - 2
     - OKAY and EXOKAY give data, SLVERR and DECERR mark the sector as failed
   * - ``l2_rlast``
     - in
     - 1
     - not used, since every read is one beat

.. list-table:: APB, TAP and test ports (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control (``pclk``)
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - wait state and error
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - TAP
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in every mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains

Handshakes
----------

Every channel transfers when valid and ready are both high at a rising clock edge. A sender
keeps valid and the payload stable until the transfer, and never drops valid without one except
by its reset. The block drives ``ret_*`` and ``l2_ar*`` this way, and expects the same of
``req_*`` and ``l2_r*``. The block's ready outputs ``req_ready`` and ``l2_rready`` come from flops.
A receiver may hold its ready low for any number of cycles.

Address generation
------------------

Each stream has a descriptor with a 40-bit ``base``, a 12-bit ``stride``, a 12-bit ``offset``, a
3-bit ``format`` and an ``enable`` bit. Lane i of a half-warp reads the element at

   address = (base + offset + index[i] x stride) mod 2^40

with the index unsigned and all quantities in bytes. For example, stream 2 with base
0x10_0000_0000, offset 8 and stride 12 puts lane 3 with index 5 at 0x10_0000_0044.

.. list-table:: Formats
   :header-rows: 1

   * - Code
     - Element
     - 32-bit lane value
   * - 0
     - 32 bits
     - the word
   * - 1
     - 16 bits
     - zero-extended
   * - 2
     - 16 bits
     - sign-extended
   * - 3
     - 8 bits
     - zero-extended
   * - 4
     - 8 bits
     - sign-extended
   * - 5
     - 16-bit IEEE half
     - converted exactly to single; subnormals are normalized, infinities kept, a NaN becomes a
       quiet NaN with its sign and its payload shifted left by 13
   * - 6, 7
     - reserved
     - refused when written (``apb_pslverr``)

Elements are little endian. A lane is misaligned when its address is not a multiple of the
element size. A 32-bit element therefore never straddles a word, and no element straddles a line.

Return beats
------------

The lanes of a half-warp that are active, in an enabled stream and aligned are grouped by their
128-byte line (address bits [39:7]). The half-warp returns one beat per distinct line, in
ascending order of the lowest lane that uses the line, and ``ret_last`` marks the last beat.
``ret_lane_mask`` holds the lanes of that line. Lanes with an error (misaligned, or every active
lane of a disabled stream) are added to the first beat with their ``ret_error`` bit set. A
half-warp with no line at all (a disabled stream, only misaligned lanes, or an empty lane mask)
returns exactly one beat with ``ret_last``, its active lanes in ``ret_lane_mask`` and its error
lanes in ``ret_error``. A lane whose sector came back from L2 with SLVERR or DECERR also returns
``ret_error``. Error lanes and lanes outside ``ret_lane_mask`` return zero data.

Half-warps return in request order. Example: lanes 0 to 7 with addresses in lines A, A, B, A,
C, B, misaligned, inactive return three beats: {0, 1, 3, 6} for A with lane 6 in ``ret_error``,
{2, 5} for B, then {4} for C with ``ret_last``.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the edge at which a transfer happens: a request transferred at edge t is
held in the request port flop during cycle t. The first beat of a half-warp that hits, with the
pipeline otherwise empty, is in the return flop (``ret_valid`` high) no later than cycle t + 14,
and its later beats follow one per cycle while ``ret_ready`` is high. An L2 beat transferred at
edge t whose sector the queue head waits for reaches the return flop no later than cycle t + 5.
On hits the block sustains one line lookup and one return beat per cycle without a bubble, so
half-warps whose lanes share a line pass at one per cycle (32 bytes per cycle).

L2 reads
--------

Every read is one 32-byte sector: ``l2_arlen`` 0, ``l2_arsize`` 5, INCR. The block issues at most
one read per sector and miss entry at a time, and responses may return in any order. A response
of SLVERR or DECERR sets the sector to the error state and the matching ``ERROR`` bit. The
lookups that waited for that read return ``ret_error`` for the lanes in that sector. A later
access to the sector waits until every older lookup of that line has left the head of the queue
(its beats may still wait at the return port) and then reads the sector again.

An R beat whose ``l2_rid`` names no outstanding read is consumed and dropped, and sets ``ERROR``
bit 3. This includes a beat whose miss entry has other reads out but none for its sector.
A read is outstanding from the edge after its AR transfer (``l2_arvalid`` and ``l2_arready``
both high) until its R beat is taken, and a beat is judged at its own R transfer. A beat that
names a read the block still shows on AR, holds behind it or has not yet issued is therefore
dropped too, even when that read is issued or transfers while the beat waits in the block, and
the read's own response fills the sector later.
Bits 0 and 1 record every SLVERR and DECERR beat taken on R, so a
dropped beat with an error response also sets bit 0 or 1. It changes no sector state and no
lookup sees it. For example, a stray DECERR beat while the register is clear leaves ``ERROR`` at
0xA, and a read that is outstanding in the same miss entry still completes with its own response.

Registers
---------

The APB slave follows APB3. Once the APB reset has ended, registers in the ``pclk`` domain answer
in the first cycle of the access phase. Registers in the ``clk`` domain are reached through a
four-phase handshake and take several ``pclk`` cycles, with ``apb_pready`` low in between. Every
address is a 32-bit word.
An access to an unmapped address, a write to a read-only register or a write of a reserved format
completes with ``apb_pslverr`` high and has no effect.

A core reset may come in the middle of register traffic. An access to a ``clk`` register that
the core reset overlaps either completes with ``apb_pslverr`` high and has no effect, or completes
normally and takes effect, never both. It is refused whenever the core reset holds from its setup
phase until after the second cycle of its access phase. A reset that comes after an access took
effect clears that effect with the rest of the core. An access that starts after the core reset
has ended completes normally, up to 15 ``clk`` cycles later than usual, because the ``clk`` side
takes no request in the first 15 cycles after a core reset. That wait covers the delay with which
the ``pclk`` side sees the reset end and withdraws a refused request, about two ``pclk`` and two
``clk`` periods, and so rests on the bound of ``pclk``'s period in the clock table.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x5641_0101 from release 1.2 (0x5641_0100 in releases 1.0 and 1.1)
   * - 0x004
     - ``CTRL``
     - RW
     - clk
     - bit 0 prefetch enable (reset 0)
   * - 0x008
     - ``CMD``
     - WO, reads 0
     - clk
     - bit 0 invalidate, bit 1 clear counters (write 1 to act)
   * - 0x00C
     - ``STATUS``
     - RO
     - clk
     - bit 0 invalidate busy, bit 1 MBIST active, bit 2 idle (every accepted half-warp has
       returned its last beat, and the tag pipe, queue, miss table and fill buffer are empty)
   * - 0x010
     - ``ERROR``
     - RW1C
     - clk
     - sticky: bit 0 SLVERR, bit 1 DECERR, bit 2 tag parity, bit 3 unexpected ``l2_rid``
   * - 0x020
     - ``HIT_COUNT``
     - RO
     - clk
     - demand line lookups whose needed sectors were all valid at the compare stage
   * - 0x024
     - ``MISS_COUNT``
     - RO
     - clk
     - the other demand line lookups (a half-warp with no line counts in neither)
   * - 0x028
     - ``PREFETCH_COUNT``
     - RO
     - clk
     - prefetch probes that requested at least one sector
   * - 0x02C
     - ``PARITY_COUNT``
     - RO
     - clk
     - lookups that met a way with bad tag parity and a sector that is not invalid
   * - 0x040
     - ``STAGE_BASE_LO``
     - RW
     - pclk
     - base [31:0]
   * - 0x044
     - ``STAGE_BASE_HI``
     - RW
     - pclk
     - bits [7:0] base [39:32]
   * - 0x048
     - ``STAGE_LAYOUT``
     - RW
     - pclk
     - bits [11:0] stride, bits [27:16] offset
   * - 0x04C
     - ``STAGE_FORMAT``
     - RW
     - pclk
     - bits [2:0] format, bit 8 enable, bit 9 prefetch off (release 1.2)
   * - 0x050
     - ``COMMIT``
     - WO, reads 0
     - clk
     - bits [2:0] stream; copies the four staging registers into that descriptor
   * - 0x100 + 16s
     - ``DESC[s]``
     - RO
     - clk
     - four words, the committed descriptor of stream s in the staging layout

``CMD`` is accepted at any time outside a core reset. Every invalidate written is followed by a
clear of every sector, and one written while another is pending may share its clear. An
invalidate written during an MBIST run is carried out after the run, and a counter clear acts at
once.

Counters are 32 bits wide and wrap. They are cleared by ``rst_n`` and by ``CMD`` bit 1. The
staging registers are undefined until written. Descriptors reset to zero, so every stream starts
disabled. ``CTRL`` bit 0 only enables prefetch. Prefetch never changes returned data, but it
changes the hit and miss counts, so a test that checks the counters runs with it off.

Per-stream prefetch control (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` bit 0 turns prefetch on or off for all eight streams at once. While it is set, the first
line of every half-warp trains the stride predictor of its stream. When the line step from the
stream's previous half-warp equals the step before it and is not zero, the line one step further
is probed. Steps are taken modulo 256 lines, as -128 to +127. For example, half-warps of stream 1
whose first lines are L, L + 3 and L + 6 place a probe of line L + 9.

A probe waits in the prefetcher's single probe register until the coalescer has a free lookup
slot, at least four miss entries are free, ``CTRL`` bit 0 is set and no invalidate or MBIST run
holds it back. A probe placed meanwhile by any stream replaces it, and a waiting probe does not
hold ``STATUS`` bit 2 low. In the compare stage a probe never stalls. It is dropped when it finds
no eligible way, no free miss entry or an error sector in its way. Otherwise it reads the sectors
of its line that are invalid, and ``PREFETCH_COUNT`` counts it if there is at least one.

Streams whose lines do not advance in a steady step, such as per-instance attributes or indexed
meshes with poor locality, make the stride predictor fetch lines that are never used. From
release 1.2 each descriptor has a prefetch-off bit, so that software can keep prefetch on for the
other streams.

The bit is ``STAGE_FORMAT`` bit 9. ``COMMIT`` copies it into the descriptor with the other fields,
and ``DESC[s]`` returns it in bit 9 of its fourth word. Descriptors reset to zero, so a stream
starts with the bit clear and behaves exactly as in release 1.1. Software that never sets the bit
sees release 1.1's behaviour, except for the ``ID`` value. In release 1.1 the bit is ignored on a
write and reads 0, so software tells the two apart by ``ID`` bits [7:0] (the revision, 1 from
release 1.2).

A half-warp takes the bit with the rest of its descriptor. When the bit is set, the half-warp's
first line neither trains the stream's predictor nor starts a probe, so the stream causes no
prefetch read on L2 and no ``PREFETCH_COUNT`` increment. The stream's predictor keeps the last
line and step that it had, and a half-warp that uses a descriptor with the bit clear trains it
again from there. Other streams prefetch as before, and prefetch still needs ``CTRL`` bit 0.
Returned data and return order never depend on the bit.

A commit that changes the bit while half-warps of the stream are in flight follows the
descriptor rule in the conflicts table: each half-warp uses the old or the new descriptor whole.
A half-warp that used the old descriptor trains as the old bit says, even when its lookup comes
after the commit. A probe already waiting when the commit lands is not cancelled. It is issued
as usual (after the end of an invalidate or MBIST run that holds it back), unless a probe placed
meanwhile replaces it. After a commit that sets the bit, the stream therefore causes at most one
probe that was already waiting, which reads up to four sectors of its line, plus the probes of
half-warps that used the old descriptor. Invalidate and MBIST leave descriptors as they are, so
the bit stays set through them, and a core reset clears it.

Conflicts and their outcome
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two lookups of one line in consecutive cycles
     - the second sees the line state that the first has just written, so a missing sector is
       read once and the line takes one way
   * - a fill and the queue head on one bank
     - the head goes first; a fill that has waited two cycles takes its two banks and the head
       waits one cycle. Returned data is the same either way
   * - a descriptor commit and half-warps in flight
     - each half-warp uses the old or the new descriptor whole. A half-warp reads its descriptor
       when it leaves the request port for address generation, so one that has left the port
       when the commit reaches the ``clk`` side uses the old descriptor, and one still held in
       the port (behind a stalled return, say) uses the new one. Software that needs the old
       descriptor for every accepted half-warp waits for ``STATUS`` bit 2 before the commit
   * - invalidate and outstanding reads
     - ``req_ready`` goes low and prefetch stops; the invalidate waits until every accepted
       half-warp has returned its last beat, no prefetch probe is in the pipeline, and every L2
       read has returned, and then clears every sector in one cycle. ``STATUS`` bit 0 is high
       meanwhile
   * - an APB access during a core reset
     - ``clk`` registers answer as given under "Registers"; ``pclk`` registers work
   * - MBIST entry during traffic
     - as for invalidate; then March C- runs, and at its end (or abort) every sector is
       invalidated, because the test leaves zero tags with good parity
   * - a tag with bad parity
     - the way never hits, keeps its sectors until it is chosen as a victim, and returns no
       ``ret_error``; ``PARITY_COUNT`` counts and ``ERROR`` bit 2 is set

Test access
-----------

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0101.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0x1
     - IDCODE (reset value)
     - 32 bits, 0x1564_1001 (version 1, part 0x5641, manufacturer field 0, set by the chip). It
       stays the same in every release; software tells releases apart by the ``ID`` register
   * - 0x2
     - MBIST
     - 17 bits: [0] start, [1] done, [2] running, [16:3] fail flags of macros 0 to 13
   * - 0x3
     - WIR
     - the 3-bit wrapper instruction, loaded at Update-DR
   * - 0x4
     - WDR
     - WBY (1 bit) under WS_BYPASS and the WP instructions, the WBR under WS_INTEST and WS_EXTEST
   * - others
     - BYPASS
     - 1 bit

Every Update-DR of the MBIST register writes bit 0. A run starts when bit 0 changes from 0 to 1.
Writing 1 again during a run or after done changes nothing, so a poll may keep bit 0 at 1. The run
first drains the cache as an invalidate does, then runs March C- on the eight data banks together
and then on the four tag and two queue memories together, at ``clk`` speed. Writing bit 0 as 0
aborts the run. An abort during the drain leaves the cache as it is, and one during March C-
invalidates every sector as the end of the run does. Fail flags 0 to 7 are the data banks 0 to 7,
8 to 11 the tag ways 0 to 3, and 12 and 13 the two queue memories.

Every capture of the MBIST register reads running (bit 2), done (bit 1) or neither, and never
both. A run reads running until it reads done, or neither after an abort, and a core reset
returns the register to neither. The fail flags are final once done reads 1. During a run a
capture can show only some of the flags that were set in the same cycle.

Wrapper
~~~~~~~

.. list-table:: Wrapper instructions
   :header-rows: 1

   * - Code
     - Instruction
   * - 0
     - WS_BYPASS (reset value; 5 to 7 act as WS_BYPASS)
   * - 1
     - WS_INTEST
   * - 2
     - WS_EXTEST
   * - 3
     - WP_INTEST
   * - 4
     - WP_EXTEST

The wrapper boundary register (WBR) has 964 cells, from ``tdi`` to ``tdo`` in this order, which is
also the pin order along the south edge from west to east and then the west edge from south to
north:

#. ``req_valid``, ``req_ready``, ``req_stream[0..2]``, ``req_lane_mask[0..7]``,
   ``req_index[0..255]`` (269 cells)
#. ``ret_valid``, ``ret_ready``, ``ret_last``, ``ret_lane_mask[0..7]``, ``ret_error[0..7]``,
   ``ret_data[0..255]`` (275)
#. ``l2_arvalid``, ``l2_arready``, ``l2_araddr[0..39]``, ``l2_arid[0..7]``, ``l2_arlen[0..7]``,
   ``l2_arsize[0..2]``, ``l2_arburst[0..1]``, ``l2_arcache[0..3]``, ``l2_arprot[0..2]``,
   ``l2_rvalid``, ``l2_rready``, ``l2_rid[0..7]``, ``l2_rresp[0..1]``, ``l2_rlast``,
   ``l2_rdata[0..255]`` (339)
#. ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``,
   ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr`` (81)

The registered ports use their port flops as shared wrapper cells. ``ret_ready``, ``l2_arready``
and all APB ports have dedicated cells; the APB cells are clocked by the APB tree, and a lockup
latch joins them to the cells on the core tree. In the capture of an inward test (WS_INTEST or
WP_INTEST) the input cells hold and the output cells take what the logic drives. In the capture
of an outward test (WS_EXTEST or WP_EXTEST) the input cells take their pins, whatever state the
port logic is in, and the output cells hold and drive the pins. What the output cells hold after
a capture under core reset is undefined, so an outward test must keep ``rst_n`` high.

Under WS_INTEST and WS_EXTEST with the WDR instruction and ``test_mode`` low, two glitch-free
clock switches put ``tck`` on the core and APB clock trees. ``tck`` edges then reach those trees
only in Capture-DR and Shift-DR, so a scan may pause in Pause-DR. The switches change over on
edges of both clocks, so ``clk`` and ``pclk`` must run from the Update-IR that selects WDR until
each has given two edges, and may stop after that. Under WP_INTEST and WP_EXTEST the WBR is
loaded through scan chains 0 and 1, which it leads.

Scan
~~~~

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``, shifted at 100 MHz with
``test_mode`` and ``scan_en`` high. Chains are balanced to within 2% of their mean length and
ordered by placement. The TAP, the reset synchronizers and the clock-switch synchronizers are not
scanned. The wrapper's own registers on the ``tck`` tree (WBY and the WIR shift stage) are, in
chain 1, so a shift of chain 1 pulses ``tck`` with ``clk`` and ``pclk`` and holds ``tms`` low.
The wrapper's test description (CTL) gives every chain's length, pins and clocks.
