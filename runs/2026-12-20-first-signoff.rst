First whole sign-off run
========================

``make final`` rebuilt the design from commit ``20854f3`` (RTL and flow as committed, N_MSHR 16):
synthesis, floorplan, placement, scan stitching, clock trees, routing and the GDS merge, in
25 minutes on eight threads. The sign-off command then ran whole on ``build/flow/final`` with
``-j 8``. This was the first routed layout of the design, so its result is the list of work for
the next round.

.. list-table:: Layout before sign-off (the flow's own reports)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps), func SS
     - Hold WNS (ps), func SS / FF
     - Other
   * - scan stitching
     - n/a
     - n/a
     - 14,636 flops in 16 chains of 914 to 915, 0.03% over the mean, 3 lockup latches
   * - clock trees and repair
     - +0.2 / 0
     - +17.8 / +5.8
     - clk insertion 355 ps mean at SS, 339 to 517 ps; macros 362 to 517 ps
   * - routing
     - -1.7 / -3.3 (2 endpoints)
     - +19.7 / +6.1
     - 3 router violations left (M4 spacing at the pins of three tag macros), no overflow

.. list-table:: Sign-off result
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, grid, placement, macros, corners, parasitics, electrical
     - pass
   * - bench (12 runs), coverage, gatesim (synthesized and final netlists, four starts)
     - pass
   * - equiv, rtl (final netlist against the synthesized one and against the RTL)
     - pass; 14,721 of 46,147 compare points rest on 20,000 random cycles
   * - lvs
     - pass (metal and vias traced to every pin; the macros are black boxes)
   * - power
     - pass; activity from the workload's peak window, 3,587 to 5,587 ns
   * - slack
     - fail: setup at SS in func, capture and mbist, -1.95 ps on one endpoint,
       ``l2_rdata[208]`` to ``u_l2_port.r_pin[219]``; every hold, recovery and removal check passes
   * - drc
     - pass (the flow's deck on 92 of 459 windows; markers of the rules that stock blocks break are not judged)
   * - ir
     - fail: 3.21% on VDD and 3.87% on VSS against 2.4%, worst at the stacked tag macros
       (``u_tag_pipe.g_way[1]`` and ``g_way[2]``)
   * - routing
     - fail: the router's 3 M4 spacing markers at the pin edges of tag macros 0 to 2
   * - crossings
     - fail: no ``[[crossing]]`` entries yet (671 crossings in func, all of the expected kinds:
       reset synchronizers, the APB handshake and its held data, MBIST status, the clock switches)

The slack miss is an input port path: 550 ps of the L2 budget leave 450 ps for the wire from the
east-third pin to its pin flop, and this one flop sits 2 ps too far. It is a placement matter for
the ECO stage (move or upsize the flop's input buffer), not a logic path. The crossings were
listed from the run's drafts after it, each with its scheme and reason, and are judged in the
next whole run.

The drop is highest where the four tag macros stand stacked west of centre: they sit between
bump columns, and the macros' own Liberty power comes on top of the specification's figures
there, so the M5 to M7 straps over the stack carry the current of the whole stack. The next
round adds straps over the stack or moves it under a bump column, and judges the change with
the drop check alone. The three spacing markers sit where the router reaches the left M4 pins of
three tag macros; a wider halo on their pin side is the first thing to try.

Not finished when this record was written: the clocks, SDC, constrained, exceptions, mutants,
goals and faults checks of the run.
