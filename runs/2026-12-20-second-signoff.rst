Second whole sign-off run
=========================

``make final`` rebuilt the design from commit ``484941d`` with the tag macros 1.2 um apart (the
first change of this round), and the sign-off command ran whole on it with ``-j 8``. This was the
first run with the clock-tree stage that hangs the SRAM clocks on buffer chains of their own.

.. list-table:: Layout before sign-off (the flow's own reports, func mode unless named)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps), slow
     - Hold WNS (ps), slow / fast
     - Other
   * - clock trees and repair
     - +25.3; capture -142.6 (37 ends)
     - +23.6 / +7.3
     - clk 363.5 ps mean at the slow corner, port registers within 14.7 ps of it
   * - routing
     - +29.2; capture -48.8 (16 ends)
     - +4.8 / +7.0
     - no router markers, no overflow

.. list-table:: Sign-off result
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, grid, placement, macros, corners, parasitics, electrical,
       power, lvs, drc, equiv, rtl, gatesim, bench (12 runs), coverage, mutants
     - pass
   * - routing
     - pass on the layout; failed only because its pending row had nothing left to cover
   * - slack
     - 119 of 120: setup in capture at SS, -57 ps, ``u_bank_array.g_bank[6].u_bank.sel_q`` to
       that bank's ``wd_in``, 16 ends; func, mbist, shift and tap pass, every hold check passes.
       The L2 input that missed by 2 ps in the first run now passes.
   * - crossings
     - 16 of 18: the resets in the capture mode (5,402 crossings, since ``test_mode`` makes the
       pins the distributed resets) had no entry, and the synchronizer entry of the clock
       switches named the TCK-side state that the reset entry above it had already taken
   * - ir
     - VDD 3.08% (21.6 mV at tag macro 0), VSS 3.80% (26.6 mV at tag macro 1), against 2.4%
   * - power
     - 74.1 mW from Liberty and the activity of the peak window (3,493 to 5,493 ns), plus
       33.6 mW that the specification gives for the 14 macros

Capture path
------------

::

    u_bank_array.g_bank[6].u_bank.sel_q$_DFF_P_/QN (SDFHx1)   501.7
    rebuffer203/Y (INVx1, fanout 12)                            600.3
    rebuffer208/Y (INVx1, fanout 9)                             678.7
    rebuffer212/Y ... rebuffer221/Y (seven BUFx5/BUFx8)        1248.9
    _105198_/Y (AO21x2)                                        1303.3
    u_bank_array.g_bank[6].u_bank.u_macro/wd_in[14]            1313.1   slack -64.7 (router's extraction)

The select of a macro's BIST multiplexer drives all 140 input pins of its macro. The function
holds it by case analysis, so the timing-driven placer gave that net no weight and buffered it
as a chain, and it put bank 6's select flop 55 um west of the bank's pins. Scan capture times
the path at speed. Repair in the clock-tree, routing and ECO stages did not take it on. Two
changes followed: the select and write-bit registers of every macro are placed at the middle of
its pins before legalization, and the ECO round sizes up the buffers and inverters of any path
still short of the setup margin. On a trial layout with both, capture went from -68 ps to
+2 ps on the router's extraction.

Drop
----

The drop map (``ir/VDD.voltage.csv``) showed 10 to 15 mV at every cell of the south band, and
the tag and queue macros 5 to 7 mV above that. The bar is 16.8 mV (2.4% of 0.7 V). The signed-off
macro power is 3.6 mW for each tag macro, on 88 um2. Trial grids on the routed database were
solved with the router's own power-grid analysis (``analyze_power_grid``, with M8 and M9 given
the extraction rules' resistance and the same bumps as sources), in a scratch session that is
not kept in the repository, so these figures cannot be rebuilt from it. On the same layout that
analysis read 6 to 13% lower than sign-off's ``ir`` check, so the table only ranks the grids.
The grid that was built was then judged by sign-off alone (third and fourth runs).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built: M6 0.288/4.32, M7 0.544/10.8, M8 and M9 1.6/8.0
     - 2.89%
     - 3.32%
   * - M8 and M9 2.0/6.0
     - 2.00%
     - 2.46%
   * - M6 at 2.16
     - 2.56%
     - 2.68%
   * - M7 at 5.4
     - 2.63%
     - 2.88%
   * - M8 and M9 2.0/6.0 and M6 at 2.16
     - 1.60%
     - 1.94%
   * - all three
     - 1.49%
     - 1.71%

All three went into the grid (M8 and M9 at 1.92 um, to keep clear of the layers' 2.0 um
maximum width), since the two-change grid would leave about 8% of margin on VSS at sign-off's
scale.

Also found in this round
------------------------

* The gate-level MBIST run from an unknown start hung: the bench released the core reset while
  the APB request flop was still unknown (``presetn`` held for three ``pclk`` cycles). The
  interface now states the order and the bench keeps it.
* The reset check on the final netlist found ``scan_out`` unknown on eight chains, which end on
  data flops. The stitch now gates each ``scan_out`` with ``scan_en``.

Not finished: the clocks, sdc, constrained, exceptions, goals and faults checks. After 80
minutes their audits of the func, capture and shift modes were still tracing the paths of each
port, and the run was stopped to make room for the next layout.
