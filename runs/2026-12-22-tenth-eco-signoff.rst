Tenth and eleventh runs: the release 1.2 ECO
============================================

The tenth run is the first layout of release 1.2: per-stream prefetch control, made as a
functional ECO on release 1.1's routed database with ``make eco``, and judged by one whole run
of the ECO's sign-off configuration (``signoff run signoff/maritsa_vaf_eco.toml -j 8
--record``), the own checks on the ECO's layout and the hand-off. It ran in the working build
folder, which held the ninth run's build of release 1.1 (``561030f``), not in an empty one, so
it is not the release run of 1.2.

The ECO
-------

The patched RTL synthesized with the base's script to 70,435 cells. The edit script compared
the two synthesized netlists by register name and found 5 changed register pins and 13 new
registers:

.. code-block:: text

   eco_edit: 5 changed points, 13 new registers, 0 removed registers, 76 new cells, 59 nets reused
   changed: u_apb_slave.apb_prdata[0] (ID revision), u_apb_slave.apb_prdata[9],
            u_apb_slave.core_rdata[9], u_coalescer.skid_train, u_coalescer.train_valid

Its first version reused a routed net wherever the simulated logic words matched. That put
the old net back on ``apb_prdata[9]``, whose new logic differs from the old only when the
staging register's word 3 is read with the new bit set, a case too rare for the words to show.
The sign-off command's ``equiv`` check found it (``1 of 15036 registers' next states differ from
the synthesised netlist: u_apb_slave.apb_prdata[9]``). Since then a net that a new register
reaches is never reused, nor is any net with the words of a changed pin's old logic, and
``equiv`` passes.

.. list-table:: ECO stages (the router's extraction for timing)
   :header-rows: 1

   * - Stage
     - Result
   * - edit
     - 89 cells added (76 gates and 13 scan flops), 17 gates and hold cells swept; 127 fill
       cells taken up under new cells and 189 added in the gaps; every new flop on the clock
       net of a neighbour with the same gate or free tree (for example ``s3_prefetch_off`` on
       the leaf of ``s3_format[1]``) and in its chain just behind it; chains of 931 to 942
       flops, 1.03% over the mean of 932.44
   * - route
     - 85,685 nets held as special wires, 327 nets routed (238 whose pins changed and 89 whose
       M1 or M2 wires crossed a new cell), 0 router markers, 0 markers after the splice
   * - repair
     - before it: setup +35.4 ps (capture, release 1.1's path from ``hold_first[87]`` into a
       bank's address, +35.8 ps on release 1.1's layout by the same extraction), hold
       -29.9 ps at FF in tap mode on the 8 new paths from ``stage_prefetch_off`` to the
       descriptors' bits, which release 1.1 pads on its other staging bits; 4 hold buffers
       and 1 resized cell, 12 nets routed again, 0 markers
   * - final (router's extraction)
     - setup +35.9 ps (capture) and +37.1 ps (func) at SS, hold +10.2 ps at FF in every
       mode, as release 1.1's

Three faults of the stages were found on the way and mended before the sign-off run: held
wires on M1 and M2 shut the new cells' pins in (``DRT-0073``, so the nets that own such wires are
routed again), repair moved 715 neighbours to make room for hold cells (every standing cell is
now locked around repair), and the fill put back by the repair stage was left on no supply net
(``grid``: 199,830 pins, the rules of the supply connections are set again on the DEF read back).

Sign-off
--------

``signoff run signoff/maritsa_vaf_eco.toml -j 8 --record`` (00:00 to 01:57): ``SIGNOFF FAIL
maritsa_vaf_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, levels,
faults, record``. ``record`` wrote 25 figures of ``maritsa_vaf_eco`` to ``runs/signoff.csv``, beside
release 1.1's. The goal that failed is the ECO's own hold target:

.. code-block:: text

   FAIL  goals        13 of 14 items passed, 0 s
           fail hold_slack_ns: 0.006292 (at least 0.0076)
   hold/shift/FF 0.006292 ns (at least 0), u_bank_array.g_bank[2].u_bank.addr_q[7]$_DFF_P_/QN
                 to u_bank_array.g_bank[2].u_bank.u_macro/addr_in[7]

.. list-table:: The ECO against release 1.1 (ninth run), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Tenth run
     - Target of the ECO
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 
     - 93, 17, 0
     - at most 300 added
   * - ``nets_rerouted``
     - 
     - 339
     - at most 1,000
   * - setup at SS (capture, func; mbist; tap)
     - +41.2; +63.3 ps
     - +40.3; +63.2; +484.9 ps
     - at least +36 ps in every mode
   * - hold at FF (``hold_slack_ns``)
     - +7.6 ps (0.007608)
     - +6.3 ps (0.006292) in shift, capture and mbist, +8.0 ps in func and tap
     - at least +7.6 ps, missed
   * - ``power_mw``, ``clock_power_mw``
     - 106.309, 5.368
     - 106.330, 5.377
     - at most 106.6
   * - drop VDD, VSS
     - 1.6796%, 2.2674%
     - 1.6797%, 2.2679%
     - within 0.02 points (``make eco-drop``)
   * - cells, cell area, wire
     - 81,280; 12,472.3 um2; 821,978 um
     - 81,356; 12,482.7 um2; 823,723 um
     - 
   * - mean ``clk`` arrival at SS
     - 302.7 ps
     - 303.0 ps
     - 

Every other check passed: ``frozen`` 7 of 7 (ports, pins, pin order, outline, placement and clock
tree unchanged but for the 13 flops and 17 swept cells listed), ``equiv`` and ``rtl`` against the
patched copy, ``crossings`` 18 of 18 with the staging bit's new entry, ``slack`` 120 of 120,
``bench`` 17 of 17 and ``gatesim`` 24 of 24 on the ECO bench, ``coverage`` and ``mutants`` (28 of
30, the same two survivors as release 1.1), ``drc``, ``lvs``, ``routing``, ``grid``, ``ir`` and
``power``, ``clocks`` 49 of 49 and ``rebuilt`` 3 of 3 against ``views/1.2``.

The hold miss is the case of design review T7 again. The last repair round placed a hold buffer
(``hold4``, for a path of the new staging bit's fan-out) beside bank 2's pins, and the
nets whose M2 wires crossed it were routed again, bank 2's address nets among them. The
router's extraction then read +9.6 ps at ``addr_in[7]`` (+10.8 ps on release 1.1's layout), and
sign-off read 3.3 ps less, where release 1.1's margin of 10 ps had covered a gap of 1.8 ps. The
repair round had already finished when the routing moved these wires, so nothing repaired them.

Own checks
----------

``make -k eco-own-checks eco-drop eco-drop-rejects`` on the same layout (02:04 to 02:17):
``own checks exit 0``. Every own check passed and every ``-rejects`` target rejected its planted
fault:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO's layout
   * - ``xcheck``, ``xcheck-final``
     - 21 of 21 on the patched RTL and on the final netlist
   * - ``scan-sim``, ``scan-patterns``
     - 16 of 16 chains (931 to 942 flops); 5 patterns
   * - ``mbist-sim``
     - March C- on all 14 macros of the final netlist
   * - ``port-clocks``
     - port registers within 15.0 ps of the ``clk`` mean (303.8 ps at SS), against 30 ps
   * - ``fill-rate``
     - 0.776 R beats a cycle, an R beat offered in every cycle of the window
   * - ``slvt-final``, ``floorplan-final``
     - SLVT 10.5%; 7 of 7 rules, chains of 931 to 942 flops
   * - ``ctl``, ``wrapper-sim``, ``wrapper-ws-intest``, ``wrapper-wp-intest``
     - ``views/1.2/maritsa_vaf.ctl`` matches; 62 of 62, 8 of 8 and 5 of 5
   * - ``power-breakdown``, ``clock-tree-report``, ``port-buffers``
     - pass; pass; 611 of 611 input ports
   * - ``eco-drop``
     - VDD 1.6796%, VSS 2.2679% against release 1.1's 1.6796% and 2.2674%, within 0.02 points

The floorplan check read 84.1% placed utilization, because the fill that the ECO put back had
lost its ``SOURCE DIST`` mark in the DEF; ``c300280`` marks it again for the next build. The
``make eco-handoff`` of the same layout (00:34 to 01:02) ended with ``hand-off views and
read-back exit 0, simulations exit 0``, after the first run had shown that the database read
back from the DEF lacked the layer resistances (``c300280`` too).

Eleventh run: the hold repair again
-----------------------------------

Two causes were mended in the repair stages (``eco/eco.mk``, ``flow/eco_repair.tcl``). The repair
now runs in two rounds, each followed by routing with the other wires held, so that the
second round times the routed result of the first. And its hold margin on the router's
extraction is 12 ps, which covers the 3.3 ps that sign-off read below the router at bank 2's
address pins. The layout was built from release 1.1's routed database in a folder of its own
(``make eco ECO_DIR=build/eco-try``, 13 and 6 minutes), with the same synthesized netlist (equal
files) and the same edit.

.. code-block:: text

   round 1: eco repair: worst setup 35.4 ps, worst hold -29.9 ps before repair
            Found 59 endpoints with hold violations. Inserted 47 hold buffers.
            eco route: 85915 nets held, 235 nets to route (144 changed), 0 markers
   round 2: eco repair: worst setup 29.8 ps, worst hold 12.2 ps before repair
            eco repair: 0 cells new or resized, 0 nets to route again

The router's extraction read setup 5.6 ps lower after the 47 hold buffers (+29.8 ps in
capture), below the ECO's target of +36 ps. Sign-off reads the same paths differently:
``signoff run signoff/maritsa_vaf_eco.toml -j 14 -D flow=build/eco-try/flow --only slack,frozen``
gave ``SIGNOFF PARTIAL``, with ``slack`` 120 of 120 and ``frozen`` 7 of 7:

.. list-table:: The ECO's timing and counts at sign-off
   :header-rows: 1

   * - Figure
     - Tenth run
     - Eleventh run
     - Target
   * - setup at SS (capture and func; mbist; tap)
     - +40.3; +63.2; +484.9 ps
     - +40.1; +63.2; +484.9 ps
     - at least +36 ps
   * - hold at FF (worst mode)
     - +6.3 ps (shift, capture, mbist)
     - +10.2 ps (every mode but mbist, +11.0)
     - at least +7.6 ps
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 93, 17, 0
     - 136, 17, 0
     - at most 300 added
   * - ``nets_rerouted``
     - 339
     - 467
     - at most 1,000

A second partial run on the same layout (``--only power,routing,grid,placement,electrical,equiv
-j 6``) passed all six: ``power_mw`` 106.334 (``clock_power_mw`` 5.377), routing 6 of 6, grid 7 of
7, placement 4 of 4, electrical 31 of 31 and ``equiv`` 6 of 6.

The worst hold is now at queue half 0's write data (``enq_beat[13]`` into ``wdata_in[13]``), and
the worst setup is release 1.1's path from ``hold_first[87]`` into bank 0's address.

The picture marks the 136 cells that the eleventh run's ECO added (``make eco-picture``): the
descriptor table's and the APB slave's new logic north-west of the tag stack, the coalescer's
near the queue, and the 47 hold buffers of the first repair round spread over the die.

.. image:: ../doc/images/maritsa_vaf_1_2_eco.png
   :alt: release 1.2's layout of the eleventh run with the ECO's cells circled

Not done
--------

- The eleventh run's layout has had ``slack``, ``frozen``, ``power``, ``routing``, ``grid``,
  ``placement``, ``electrical`` and ``equiv`` only. Its drop, the other sign-off checks, the own
  checks and the hand-off were run on the tenth run's layout, whose cells it keeps but for the
  43 hold buffers more; they have not been run on it.
- ``views/1.2`` holds the views of the tenth run's layout. The eleventh run's hold buffers may
  move the models by more than ``rebuilt`` allows, so they are built and published again in the
  next run.
- Neither run is the release run: both started from the ninth run's build of release 1.1, not
  from an empty build folder, and the tenth run's layout was built before ``c300280`` (fill
  marked as fill, the layer resistances in the database), which changes no cell or wire.
