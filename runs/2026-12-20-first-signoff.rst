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
   * - crossings
     - fail: no ``[[crossing]]`` entries yet (671 crossings in func, all of the expected kinds:
       reset synchronizers, the APB handshake and its held data, MBIST status, the clock switches)

The slack miss is an input port path: 550 ps of the L2 budget leave 450 ps for the wire from the
east-third pin to its pin flop, and this one flop sits 2 ps too far. It is a placement matter for
the ECO stage (move or upsize the flop's input buffer), not a logic path. The crossings were
listed from the run's drafts after it, each with its scheme and reason, and are judged in the
next whole run.

Not finished when this record was written: the remaining checks of the run (drop, DRC,
routing, clocks, the SDC checks, mutants, goals). Their outcome is in the README of the next
landing.
