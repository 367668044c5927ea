First placement of the full design
==================================

``make place`` on the committed RTL (N_MSHR 16) and constraints: synthesis, floorplan, pins,
power grid, scan flop swap, taps and timing-driven global placement. All checks of the place
stage passed (no unconstrained endpoint, every exception matches a path, macros legal and fixed,
every supply pin connected, ``check_power_grid`` clean), and so did the floorplan check.

::

   Design area 23691 um^2 55% utilization.
   worst slack max 4.4
   tns max 0.0
   worst slack min 14.5
   floorplan: 7 passed, 0 failed
   equivalence proved: build/flow/place/maritsa_vaf.v against the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 268.27 x 166.32 um, 263.95 x 162.00 um
   * - utilization
     - 54.0% at the start, 55.4% placed
   * - setup, hold (ideal clocks)
     - +4.4 ps, +14.5 ps
   * - trial global route
     - 6 gcell edges short after the last iteration
   * - scan flops swapped
     - 14,636, chains not yet stitched

The worst path runs from ``u_fill.head`` through the fill buffer's data select to the write
data of bank 1. It carries unrepaired slews of up to 470 ps, which the repair after the clock
tree will buffer; the path is the one to watch there. Before the constraints listed only the
crossing directions that carry paths, this stage stopped on an unmatched ``pclk`` to ``tck``
bound, as it should.

Not run on this placement: clock tree, routing, parasitics, sign-off timing. The sign-off
command's early check on this DEF is recorded in the README.
