Maritsa-VAF integration notes
=============================

Maritsa-VAF is a hard macro of 268.70 x 166.32 um (44,690 um2) in ASAP7, one copy for each shader
core. It is flat: 14 SRAM macros and about 81,000 standard cells, routed on M2 to M7, with its
power grid up to M9 and bumps on M9. It runs at 1.0 GHz at SS (0.63 V, 100 C) and is timed at
SS and FF with 5% on-chip variation (10% on the SRAMs, which have typical views only). These
notes give what the chip's integration and test engineers need to place, connect, time, power
and test it. The function, the registers and the handshakes are in :doc:`interface`.

The timing, power and view figures below come from the layout of release 1.1 (the ninth run in
``runs/``, built and signed off at commit ``561030f``), whose views are the ones committed in
``views/``. Where a figure is release 1.0's or the eighth run's (the release candidate before
the ECO stage's last hold margin), the text says so.

Release 1.2
-----------

Release 1.2 adds per-stream prefetch control (:doc:`interface`), mends four RTL faults of
releases 1.0 and 1.1 and times ``tck`` in scan shift at 10 ns with ``clk`` and ``pclk`` (see
:doc:`releases`). It is laid out afresh with release 1.1's floorplan, so pins, pin order, outline
and abstract are those of release 1.1; the committed abstract is the same file line for line.
Its 14,935 flops stand in chains of 933 or 934, and no chain inverts on this layout. The ``ID``
register reads 0x5641_0101. Release 1.2's views are committed in ``views/1.2/``, beside release
1.1's in ``views/``, and ``make handoff`` builds them from release 1.2's layout. The figures in
the rest of these notes are release 1.1's. Release 1.2's own are in the record of the twelfth
and thirteenth runs in ``runs/``.

Pins
----

Every signal pin is on the south or the west edge, 0.5 um deep, on one layer per edge and at a
fixed pitch. The north and east edges have no pins, so neighbours may abut there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Order
   * - south
     - M5
     - 883, from x = 7.344 um
     - 0.288 um
     - west to east: request port, return port, L2 read port, each handshake first, then
       buses bit-ascending (lane-major for the 256-bit buses)
   * - west
     - M4
     - 124, from y = 6.480 um
     - 0.576 um
     - south to north: ``scan_in[0..15]``, ``scan_out[0..15]``, ``test_mode``, ``scan_en``,
       ``rst_n``, ``clk``, ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``presetn``, ``pclk``,
       then the APB ports

The south order is also the order of the wrapper boundary register (see :doc:`interface`,
"Wrapper"), so a pin's position follows from its WBR index. The abstract (``maritsa_vaf.lef``)
gives every pin's exact rectangle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mean insertion at SS / FF
   * - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - the shader core's clock
     - 304 / 197 ps
   * - ``pclk``
     - 5.0 ns, with the bound of :doc:`interface`, "Clocks and resets"
     - the GPU's APB clock
     - 146 / 95 ps
   * - ``tck``
     - 20 ns (10 ns in scan shift)
     - the chip's TAP
     - 133 / 88 ps

The three clocks are asynchronous to each other, and the block needs no phase relation between
them in the function, only the bound on ``pclk``'s period. In scan shift the tester pulses all three together, in phase, because
release 1.2 times them as one clock across the lockup latches of chain 1. Each clock pin drives one root buffer. Behind the root buffers of ``clk`` and ``pclk`` are
the block's glitch-free clock switches, which put ``tck`` on the core and APB trees only in a
wrapper session (WS_INTEST or WS_EXTEST). The insertion figures are the mean arrival at the
registers in the routed layout of the release (``make port-clocks``); the chip's clock tree must
deliver each clock to the pin with the skew that the chip allows between the block and its
neighbours, counting this insertion.

Resets
------

``rst_n`` (core), ``presetn`` (APB) and ``trst_n`` (TAP) are active low, asserted asynchronously
and released through synchronizers inside the block. ``rst_n`` must be low for at least eight
``clk`` cycles and ``presetn`` for at least eight ``pclk`` cycles. At power-up, and after any
wrapper session (WS_INTEST or WS_EXTEST), ``rst_n`` must stay low until ``presetn`` has been low
for eight ``pclk`` cycles. Otherwise the core side can sample the APB request flop before its own
reset has cleared it. ``trst_n`` must be asserted at power-up, or the TAP taken through
Test-Logic-Reset, so that the wrapper starts in WS_BYPASS. In the function ``test_mode`` and
``scan_en`` are tied low at the chip. The core's state is undefined after a wrapper session,
since the clock gates open on the wrapper's shift enable and their registers load on every
``tck`` edge of a WS shift. The L2 address pins can then move while ``l2_arvalid`` is low.

Timing budgets
--------------

The block's constraints give each port a budget outside the block, counted from the mean clock
arrival at the block's registers (the insertion above), not from the clock pin. The chip's
timing of a path into or out of the block must therefore use the same reference, or read the
block's timing model, which already contains it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget (input and output)
     - Assumed driver and load
   * - ``req_*``, ``ret_*``
     - ``clk``
     - 400 ps
     - BUFx4 driver, 4 fF
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - BUFx4 driver, 10 fF
   * - ``apb_*``
     - ``pclk``
     - 2,250 ps
     - BUFx4 driver, 4 fF
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 4,000 ps, a fifth of the period (2,000 ps in release 1.2's scan shift; ``tdo`` leaves on
       the falling edge)
     - BUFx4 driver, 4 fF
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - ``clk``
     - 200 ps (2 ns in scan shift)
     - BUFx4 driver, 4 fF
   * - ``presetn``
     - ``pclk``
     - 1,000 ps
     - BUFx4 driver

All request, return and L2 ports are registered at the boundary except ``ret_ready`` and
``l2_arready``, which the logic uses in the same cycle. The port registers of each clock sit within
30 ps of its mean arrival at either corner.

In the scan modes the clock gates' test enable is held at 1 by case analysis. OpenSTA then passes
no clock edge through those gates, so a chip that times the scan modes with the handed-off SDC
in plain OpenSTA leaves the gated registers untimed (capture then shows 734.9 ps of slack at SS
where sign-off, which times them, found 41.2 ps). The block's scan modes are signed off by its own
sign-off figures, which come from a timer that propagates the clock through such gates.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and VSS. The grid runs M1 rails, M5 to M7 straps
and M8 and M9 straps of 1.92 um at 6.0 um, and takes its supply from 15 bumps of 16 um on a
50 um grid centred on the die, VDD where the column and row numbers add up to an even number.

.. list-table:: Bumps (centres, um from the die's lower left corner)
   :header-rows: 1

   * - Net
     - Positions
   * - VDD (7)
     - (34.35, 83.16), (84.35, 33.16), (84.35, 133.16), (134.35, 83.16), (184.35, 33.16),
       (184.35, 133.16), (234.35, 83.16)
   * - VSS (8)
     - (34.35, 33.16), (34.35, 133.16), (84.35, 83.16), (134.35, 33.16), (134.35, 133.16),
       (184.35, 83.16), (234.35, 33.16), (234.35, 133.16)

At the peak window of the testbench's workload the block takes 106.3 mW at TT, which is
151.9 mA from 0.7 V. The SRAMs' views give 46.4 mW of it. Sign-off then adds the specification's
SRAM power to every copy (3.5 mW for a data bank, 0.8 mW for a tag macro and 1.2 mW for a queue
macro, 33.6 mW for the 14, see :doc:`plan`, "Power"), so the SRAMs count at 80.0 mW, and the
standard cells take the other 26.4 mW. The ninth run's power folder, sorted by
``make power-breakdown``, gives the following current.

.. list-table:: Supply current at 0.7 V, ninth run
   :header-rows: 1

   * - Part
     - mW
     - mA
   * - SRAM views (14 macros)
     - 46.35
     - 66.22
   * - specification's SRAM power, added by sign-off
     - 33.60
     - 48.00
   * - scan flops (14,906)
     - 9.79
     - 13.99
   * - other buffers and inverters (21,629)
     - 6.06
     - 8.65
   * - clock-tree buffers and inverters (889)
     - 5.10
     - 7.28
   * - other logic (42,225)
     - 5.05
     - 7.22
   * - clock gates (177)
     - 0.27
     - 0.38
   * - delay cells (1,037)
     - 0.07
     - 0.10
   * - other flops and latches (115)
     - 0.02
     - 0.03
   * - total
     - 106.31
     - 151.87

Sign-off's static drop at that power, fed from the bumps above, is 1.68% on VDD (11.8 mV) and
2.27% on VSS (15.9 mV), against the block's share of 2.4% at peak power, which leaves 0.13
points on VSS. The specification gives its SRAM figures for the drop analysis, so sign-off's
drop is found at 46.4 mW more SRAM power than those figures alone. It rests on the typical
views of stand-in SRAMs, on the specification's figure added to them and on one window of one
workload at TT, so the power and the drop are estimates. The drop with the SRAMs at the
specification's figure alone was not run. The breakdown by unit and the clock trees are in the
power breakdown record in ``runs/``.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register; its instructions and the MBIST
register are in :doc:`interface`, "Test access". The wrapper follows the IEEE 1500 structure with
a 3-bit WIR, a 1-bit WBY and a 964-cell WBR. The chip's test flow should read the wrapper's test
description, ``views/maritsa_vaf.ctl`` (IEEE 1450.6 CTL), which is written from the final netlist
and DEF: it lists the WIR opcodes, every WBR cell in serial order with its port, direction,
kind, clock, capture and safe value, the 16 internal chains and the pin settings of each test
mode.

.. list-table::
   :header-rows: 1

   * - Test
     - Selected by
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - scan shift
     - pins
     - 1
     - 1
     - ``clk``, ``pclk`` and ``tck`` at 100 MHz or slower, in phase, ``tms`` low
   * - scan capture
     - pins
     - 1
     - 0
     - one ``clk`` (1.0 ns) or ``pclk`` (5.0 ns) pulse
   * - WS_INTEST, WS_EXTEST
     - TAP: WIR, then WDR
     - 0
     - 0
     - ``tck``, with ``clk`` and ``pclk`` running while the switches change over (see
       :doc:`interface`, "Wrapper")
   * - WP_INTEST, WP_EXTEST
     - TAP: WIR; then the scan pins
     - 1
     - as in scan
     - as in scan; the WBR leads chains 0 and 1
   * - MBIST
     - TAP: MBIST register
     - 0
     - 0
     - ``clk`` at speed, ``tck`` for access

The 16 chains hold 931 or 932 flops each and invert once per flop (the scan flops have only an
inverted output); timing repair's inverters on a chain come in pairs on this layout. A chain's
unload is its load inverted or not as the CTL's ``ScanInversion`` states, which counts both.
Chain 1 also holds WBY and the WIR shift stage, which are on the ``tck`` tree, so ``tck`` is
pulsed with the shift clocks. An outward test (WS_EXTEST, WP_EXTEST) must keep ``rst_n`` high
(see :doc:`interface`, "Wrapper").

An MBIST run is started through the MBIST register of the TAP (see :doc:`interface`, "TAP") and
takes 3,580 ``clk`` cycles in the testbench's MBIST run on the final netlist. The run drains the
cache first, then runs March C- on the eight data banks and then on the six tag and queue
memories. Bit 1 (done) rises at the end, and bits 16 to 3 hold one fail flag per macro (data
banks 0 to 7, tag ways 0 to 3, queue memories 0 and 1).

Hand-off views
--------------

``make handoff`` builds every view from the final database of ``make final`` into
``build/handoff/`` and reads each one back with the tool that the chip team would use on it. The
abstract and the two timing models are also committed in ``views/``, and sign-off's ``rebuilt``
check compares them with a fresh build. How each view is made is described in the README of
``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - GDS
     - ``maritsa_vaf.gds`` (SRAM cells empty, since the kit has no layout for them)
     - not read back; sign-off's DRC and LVS read the same file
   * - netlist with scan
     - ``maritsa_vaf.v``
     - the simulator (elaboration with the kit's cell models) and the equivalence proof
       against the RTL
   * - netlist with supply pins
     - ``maritsa_vaf_power.v``
     - the router, linked against the kit's LEF and Liberty, every cell on VDD and VSS
   * - abstract
     - ``maritsa_vaf.lef``
     - the router: outline and all 1,007 signal pins compared with the layout, VDD and VSS on
       their M9 straps, M1 to M9 blocked over the outline
   * - timing models
     - ``maritsa_vaf_ss.lib``, ``maritsa_vaf_ff.lib``
     - the router's timer, each model in a session of its own; each model is compared with
       flat timing of the routed block at every port at its own corner
   * - parasitics
     - ``maritsa_vaf_ss.spef``, ``maritsa_vaf_ff.spef``
     - OpenSTA on the final netlist, with each mode's SDC, one session per mode and corner
   * - constraints
     - ``sdc/func.sdc`` and the other four modes
     - as above; a warning or an unmatched object fails the read-back
   * - test description
     - ``views/maritsa_vaf.ctl``
     - the wrapper simulation of the final netlist, which takes the WIR codes, the WBR order
       and the chain lengths from it

Each timing model is compared with flat OpenSTA timing of the routed block at its own corner,
with that corner's cell libraries and SPEF, at every port figure: input setup and hold, and
maximum and minimum clock-to-output. A model figure may differ from the flat one by at most:

.. list-table::
   :header-rows: 1

   * - Corner
     - Optimistic
     - Pessimistic
   * - SS
     - 3 ps
     - 50 ps
   * - FF
     - 3 ps
     - 30 ps

An optimistic model can hide a violation at the chip, most of all a hold violation at FF, where
the chip checks the input hold requirement and the minimum clock-to-output. That side is
therefore held under the 5 ps of hold margin that the flow keeps at every register at both
corners, which then covers the model's error too. A pessimistic model only costs the chip
margin. At SS, 50 ps is 5% of the ``clk`` period. The pessimism is the gap between the router's
timer, which writes the models, and OpenSTA, and that gap grows with the cell delays. Delays at
FF are about 0.62 of those at SS (234 against 376 ps of mean ``clk`` insertion in release 1.0,
197 against 304 ps in release 1.1), so the FF bound is 0.62 x 50 ps, rounded to 30 ps.

The figures below come from the layout of release 1.1 and the hand-off outputs of the ninth
run's ``make handoff``, compared by ``make handoff-compare`` and ``make handoff-compare-ff``;
the eighth run's, on the candidate before the ECO stage's last margin, were the same to the
hundredth of a picosecond. Every port group's worst figure is in the views folder's accuracy
tables. At each corner 981 ports have a path, which gives 981 hold figures and
981 setup figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures
     - Most optimistic
     - Most pessimistic
   * - FF
     - hold (input hold, minimum clock-to-output)
     - 0.45 ps (``scan_in[14]``)
     - 18.53 ps (``apb_paddr[2]``)
   * - FF
     - setup (input setup, maximum clock-to-output)
     - 0.71 ps (``l2_arready``)
     - 8.80 ps (``l2_rdata[221]``)
   * - SS
     - hold
     - 1.94 ps (``l2_rvalid``)
     - 37.05 ps (``apb_paddr[2]``)
   * - SS
     - setup
     - 1.46 ps (``l2_arready``)
     - 14.71 ps (``l2_rdata[221]``)

Both models are within their bounds at every figure. On release 1.0's layout the differences
were traced to the two timers, not to the models: at FF the router's own flat timing gave the
model's hold figure to 0.01 ps at ``req_index[74]`` (181.85 ps), ``l2_rdata[64]`` and
``l2_arready``, and on the ``req_index[74]`` path OpenSTA timed the falling outputs of two
OA222x2 cells 17.2 ps slower than the router. Release 1.1's larger pessimism at
``apb_paddr[2]`` (37.05 ps at SS, within the 50 ps bound) was not traced.

The models' clock-to-output arcs carry no on-chip variation, so the chip's SDC must derate the
block's instance by 0.95 early and 1.05 late, as any other cell. The setup and hold tables
already hold the block's own derates and clock tree. The models describe the func mode only.

What was not checked
--------------------

The SRAMs have typical views only. Timing through them is derated by 10% at both corners and is
an estimate, and so are their power and the drop, which rest on the views' power with the
specification's macro powers added. ASAP7 has no LVS deck, so sign-off's LVS traces the metal
and vias of the GDS to the cells' pins and extracts no device.

Of the hand-off views, the GDS is not read back by a tool of its own, and the netlist with
supply pins is linked but not simulated, since the kit's cell models have no supply pins. Both
models are compared with flat timing on the same parasitics, because the kit has one set of
extraction rules, so the FF comparison checks the FF cell libraries and not a fast RC corner. No CTL reader is installed here, so the test
description has been read only by the project's own wrapper simulations. WS_INTEST is simulated
with the core running (the chains loaded under reset, captures on ``tck`` through the clock
switches) and WP_INTEST through the scan ports with captures on ``clk`` and ``pclk``, both on
the hand-off netlist against the RTL loaded with the same state, without cell delays.

The scan load, capture and unload simulation has no cell delays and takes one capture edge a
pattern. Bits that depend on SRAM contents are masked (up to 740 of 14,906 a pattern), and
the simulations preload the SRAM read registers, which a tester can't do.

The drop figures are the block's own. At the chip the drop from the bumps up adds to them.
