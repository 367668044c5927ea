Twelfth and thirteenth runs: release 1.2 laid out afresh with four RTL mends and the shift constraint
=====================================================================================================

Release 1.2 had been built as a functional ECO on release 1.1's routed database for the
per-stream prefetch-off bit alone (tenth and eleventh runs). The twelfth run adds the mends of
four RTL faults of releases 1.0 and 1.1 and times ``tck`` in the shift mode at 10 ns with
``clk`` and ``pclk``, all as patches in ``eco/``, lays release 1.2 out once with them and runs
its whole sign-off and every own check. One own check failed there, on one port register's
clock arrival, and the thirteenth run is the same layout with a step in the ECO round that
mends it, judged again in full. Both ran in a build folder that held only a fresh ``make final``
of release 1.1 (on a new machine), so the layout inputs are those of a clean checkout, but
neither is the release run of 1.2.

Why not an ECO
--------------

``make eco`` with three of the four mends first stopped in the route stage, with two M2
end-of-line markers between a held wire that ended 27 nm short of a new flop
(``u_apb_slave.release_wait[3]``) and the flop. The stage now releases the wires of nets that
come within 0.1 um of a new cell. The edit script then stopped on a memory's read data, which
the netlists join to bus pins by concatenation; it now reads such pins bit by bit. With that,
the edit needed far more than the ECO's own target of 300 cells:

.. code-block:: text

   eco_edit: 823 changed points, 18 new registers, 0 removed registers, 2057 new cells, 1435 nets reused

The mend of the full-table merge changes the compare stage's stall, which feeds the enables of
most pipeline registers, so the data logic of 823 registers differs and the script copies a
multiplexer for each (563 AO32 cells among the 2,057). The script has no way to re-drive the
stall net itself. Release 1.2 is therefore laid out afresh by the base's flow on the patched
copy (``make final-1.2``), and the ECO's stages moved to ``eco/database_eco.mk``, outside the
build.

The shift constraint
--------------------

Before any layout, the new shift constraints (``eco/shift_tck.patch``: ``tck`` at 10 ns, no
asynchronous crossing between ``tck`` and ``clk`` or ``pclk``) were timed on release 1.1's
routed layout: ``slack`` passed 120 of 120 (setup +41.2 ps, hold +7.6 ps, both in other modes),
and ``sdc`` passed 49 of 49. The path from ``scan_lockup_1_2``, the lockup latch between chain
1's ``tck`` segment and its ``clk`` segment, is now timed from ``tck``.

The router's own timer reads a hold miss of 4.9 ns in the shift mode at the two clock switches'
merge gates (``u_apb_switch.u_merge/A2``, ``u_core_switch.u_merge/A2``), and its repair leaves
both (``RSZ-9497``). It takes ``tck`` through the switches' TCK gates, whose output the shift
constraints hold at 0 by case analysis, and checks the merge as a clock gate between ``tck``
and the functional clock. In release 1.1 the asynchronous crossing hid the same reading. The
TCK gate is closed in the shift mode, so no ``tck`` edge reaches the merge; sign-off's timer
and OpenSTA on the hand-off files apply the case analysis and find no such path (shift hold
+53.6 ps at SS and +16.9 ps at FF in the hand-off read-back).

Layout
------

``make final-1.2`` at ``8150c8c`` took 16 minutes on 8 threads, from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ninth run)
     - Release 1.2 (twelfth run)
   * - synthesized cells
     - 71,054
     - 69,762
   * - routed cells
     - 81,280
     - 79,413
   * - flops in chains
     - 14,906, chains of 931 to 932
     - 14,935, chains of 933 to 934, 3 lockup latches
   * - hold buffers inserted by the flow
     - 1,942
     - 1,565
   * - overflow after the last global route
     - 258 tracks on 257 edges, none short
     - 248 tracks on 246 edges, none short
   * - router markers after detailed routing
     - 0
     - 0
   * - standard-cell area
     - 12,472 um2
     - 12,466 um2
   * - router's slack at SS / hold at FF
     - +35.8 ps (capture) / +10.2 ps
     - +24.1 ps (capture) / +10.1 ps

The router's timer reads setup 5 to 12 ps lower than sign-off on these layouts (release 1.1:
+35.8 against +41.2 ps).

Sign-off
--------

The twelfth run's ``make signoff`` (layout of ``8150c8c``, views and configuration of
``9a2a571``) ran the whole sign-off in 50 minutes on 8 jobs:

.. code-block:: text

   PASS  slack        120 of 120 items passed, 842 s
   PASS  clocks       49 of 49 items passed, 3022 s
   PASS  sdc          49 of 49 items passed, 3024 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS maritsa_vaf_1_2: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ninth run)
     - Release 1.2 (twelfth run)
   * - setup at SS, worst mode
     - +41.2 ps (capture, func)
     - +29.8 ps (capture); func +57.4, mbist +59.0, tap +507, shift +2,690
   * - hold at FF
     - +7.6 ps
     - +8.2 ps
   * - power, cells' share
     - 106.3, 26.36 mW
     - 105.87, 25.95 mW
   * - ``clock_power_mw``
     - 5.368
     - 5.636
   * - mean ``clk`` arrival at SS
     - 302.7 ps
     - 312.5 ps
   * - drop VDD / VSS
     - 1.68% / 2.27%
     - 1.68% / 2.27%
   * - cell area, wire
     - 12,472 um2, 821,978 um
     - 12,321 um2, 805,896 um
   * - port registers from the ``clk`` mean at SS (sign-off, bar 50 ps)
     - 15.1 ps
     - 31.7 ps (``u_bank_array.lane_use[3][2]``)

The ``clocks`` check passed the shift mode with ``tck`` in phase with ``clk`` and ``pclk``, and
``crossings`` passed 20 of 20 with the MBIST status code's entry.

Own checks and hand-off
-----------------------

The twelfth run's own checks exited 2 on one: ``make port-clocks`` holds the project's
tighter bar of 30 ps, and one register stood at +32.4 ps by the router's extraction:

.. code-block:: text

   clk    func_slow      14750     313.8       910     314.2     291.3     346.2      32.0      32.4 FAIL
   clk    func_slow      346.2     +32.4 in     u_bank_array.lane_use[3][2]$_SDFF_PP0_

Every other own check passed and every ``-rejects`` target failed on its fault (SLVT 10.9% of
79,413 cells, peak fill rate 0.776, chains of 933 and 934 flushed, MBIST on all 14 macros,
``clk`` tree at most 9 buffer levels).

The register sat on a leaf of the main ``clk`` tree (``clknet_leaf_74__016316_``) whose sinks
all arrive about 30 ps after the mean, as do a few neighbouring leaves. A new step in release
1.2's ECO round (``flow/eco_ports.tcl``, which runs ``flow/port_leaves.tcl`` and then release
1.1's frozen ``eco.tcl``) moves every port register that stands more than 25 ps from the mean at
SS to the leaf below the same gate or switch, within 40 um, whose sinks arrive nearest the mean.
On this layout it moved five:

.. code-block:: text

   port leaves: u_bank_array.lane_use[3][2]$_SDFF_PP0_ from clknet_leaf_74__016316_ (+32.4 ps) to clknet_leaf_50__016316_ (sinks 2.7 ps from the mean)
   port leaves: clk mean 313.8 ps at func_slow, 5 registers moved
   eco: 46 cells new, resized or moved, 101 nets to route again

The router's slack was unchanged, detailed routing left 0 markers, and ``make port-clocks`` then
read the port registers within 22.5 ps of the mean. This is the thirteenth run's layout.

Thirteenth run
--------------

``make final-1.2`` at ``d8ae201`` redid the ECO round alone (its inputs changed) and gave the
same DEF as the trial, byte for byte. The timing models were written again and committed at
``98d3339``; the abstract and the CTL view did not change. ``make signoff`` then ran the whole
sign-off in 48 minutes on 8 jobs:

.. code-block:: text

   PASS  slack        120 of 120 items passed
   PASS  clocks       49 of 49 items passed, 2858 s
   PASS  sdc          49 of 49 items passed, 2860 s
   SIGNOFF PASS maritsa_vaf_1_2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   sign-off command exit 0, own checks exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth run
     - Thirteenth run
   * - setup at SS, worst mode
     - +29.8 ps (capture)
     - +29.8 ps (capture)
   * - hold at FF
     - +8.2 ps
     - +7.0 ps (``u_ret_port.show_count[1]`` to ``used_count[0]``)
   * - port registers from the ``clk`` mean at SS, own check / sign-off (bar 30 / 50 ps)
     - 32.4 / 31.7 ps
     - 22.5 / 22.3 ps
   * - power, ``clock_power_mw``
     - 105.87, 5.636 mW
     - 105.88, 5.644 mW
   * - drop VDD / VSS
     - 1.68% / 2.27%
     - 1.68% / 2.27%
   * - routed cells, hold cells
     - 79,413
     - 79,416, 1,606

Moving ``show_count[1]`` about 28 ps earlier cost its path into ``used_count[0]`` hold margin at
FF: the ECO round repaired hold to 10 ps on the router's estimate of the moved leaf nets, and
sign-off reads +7.0 ps after they were routed. That is within the limit but below release 1.0's
+7.6 ps; it is listed with the setup margin in ``signoff/pending`` (``timing-margin``).

The twelfth run's ``make handoff`` exited 0: every view read back, the netlist handed over
proved equal to the patched RTL, and the scan shift, MBIST, scan patterns, WS_EXTEST,
WS_INTEST and WP_INTEST simulations passed with every ``-rejects`` target failing on its fault.
The abstract equals release 1.1's line for line. The models are within their bounds (SS
1.85 ps optimistic and 29.71 ps pessimistic, FF 0.65 and 17.33 ps). The thirteenth run's ``make
handoff`` on its layout also exited 0 (SS 1.82 and 29.71 ps, FF 0.65 and 17.32 ps), and
``views/1.2`` holds that layout's views.

Tests of the mends
------------------

Each RTL mend has a case that fails without it. ``make eco-bench-rejects`` takes each mend out
again and expects these failures, and ``make eco-mbist-status-rejects`` does the same for the
MBIST status code:

.. code-block:: text

   eco_unmended_r_outstanding (strides): early l2_rid, held reads: traffic did not drain in 15000 cycles
   eco_unmended_apb_core_reset (resets): CTRL write with rst_n low from cycle 0 to 32 of the access: the access answered pslverr and took effect
   eco_unmended_full_table_merge (hazards): full-table merge, spacing 0: no read of sector 000024af20 in 40 cycles
   eco-mbist-status without the status code: the bits into TCK changed 0 clk cycles apart (4 of 20 changes)

The sign-off bench may not reach inside the design, so the MBIST status check is a simulation
of its own: the ``mbist`` run of the release 1.2 bench with a checker bound to the MBIST unit.
In RTL simulation both bits of the old code change at one instant, so no read at the pins can
show the mixture.

Not run
-------

``make release`` has not run on release 1.2. The release 1.1 targets that stand open in
``signoff/pending`` (mean ``clk`` arrival, clock power, cells' power) and the setup and hold
margins below release 1.0's were not worked on.
