Runs
====

One row for each run that decided something, newest last. Slacks are at the slow corner in the
func mode, in ps, with the SDC's uncertainty and derates. Overflow is the router's own figure
from the last global route of the run (after timing repair for a routed run, the trial route
for a placed one): tracks over the adjusted capacity, on how many gcell edges, and how many
edges are short of real tracks. The adjusted capacity keeps 25% of every layer's tracks back
for detailed routing (``ROUTING_ADJUSTMENT``), so an edge over it but not short of tracks is
eating into that reserve, and detailed routing can still finish it. Area is the standard-cell area
from the run's own report, without macros (12,055 um2 more).

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, N_MSHR 16, 32, 48
     - :doc:`2026-12-20-synthesis-size`
     - synthesis
     - n/a (estimate only)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,558 (N_MSHR 16)
   * - floorplan trials r1 to r9
     - :doc:`2026-12-20-floorplan-trials`
     - global placement
     - -9.9
     - -9.9
     - +16.0
     - none short (trial route)
     - not run
     - 11,015 (scan flops counted)
   * - first placement in build/
     - :doc:`2026-12-20-first-placement`
     - global placement
     - +4.4
     - 0
     - +14.5
     - 6 edges short (trial route)
     - not run
     - 11,636
   * - first whole sign-off run
     - :doc:`2026-12-20-first-signoff`
     - routed, GDS, sign-off
     - -1.95
     - -1.95
     - pass
     - none short (tracks over the reserve not kept)
     - 3 (router)
     - see record
   * - second whole sign-off run (tags apart)
     - :doc:`2026-12-20-second-signoff`
     - routed, GDS, sign-off
     - +29.2 (capture -57 at sign-off)
     - -0.62 (capture)
     - pass
     - none short (tracks over the reserve not kept)
     - 0
     - see record
   * - third whole sign-off run (BIST registers placed, ECO round, denser grid)
     - :doc:`2026-12-20-third-signoff`
     - routed, GDS, sign-off
     - +25.9 (sign-off, every mode)
     - 0
     - +6.7 (FF)
     - 1,228 tracks on 1,207 edges, none short
     - 0
     - 12,620 (routed, without fill)
   * - fourth sign-off run (tags between the bump rows), layout checks only
     - :doc:`2026-12-20-third-signoff`
     - routed, GDS, sign-off
     - +22.7 (capture; func +29.6)
     - 0
     - +5.2 (FF)
     - 512 tracks on 504 edges, none short
     - 0
     - 12,650 (routed, without fill)
   * - fifth whole sign-off run, ``make signoff`` from a clean checkout of ``368723a``
     - :doc:`2026-12-20-fifth-signoff`
     - routed, GDS, sign-off: SIGNOFF PASS
     - +22.7 (capture; func +29.6)
     - 0
     - +5.2 (FF)
     - 512 tracks on 504 edges, none short
     - 0
     - 12,488
   * - sixth run, the layout of ``f4c97e5`` (last-use fix, tree without padding), layout checks only
     - :doc:`2026-12-20-fifth-signoff`
     - routed, GDS, 19 sign-off checks: all pass
     - +24.2 (capture; func +25.0)
     - 0
     - +7.4 (FF)
     - 305 tracks on 304 edges, none short
     - 0
     - 12,560
   * - seventh run, the release: ``make signoff`` at ``1d8f682``, ``make release`` at ``421eee6`` and ``make handoff``, all on one layout of the frozen outline
     - :doc:`2026-12-21-seventh-signoff`
     - routed, GDS, sign-off: SIGNOFF PASS (28 checks) and under ``--release`` (29 checks with ``record``)
     - +33.2 (capture; func +39.2)
     - 0
     - +7.6 (FF)
     - 723 tracks on 710 edges, none short
     - 0
     - 12,687
   * - power breakdown of the seventh run's layout (its power folder, netlist and DEF sorted by ``make power-breakdown`` and ``make clock-tree-report``; no stage rerun), before release 1.1
     - :doc:`2026-12-21-power-breakdown`
     - analysis of the seventh run
     - as the seventh run
     - as the seventh run
     - as the seventh run
     - as the seventh run
     - as the seventh run
     - 12,687
   * - trial builds A, B and C of release 1.1 (trees from the floorplan, RTL clock gates, hold
       repaired only where it misses), in build folders of their own
     - :doc:`2026-12-21-trees-and-gating`
     - routed; partial sign-off on A and B
     - A +29.1, B +17.9 (router), C +39.5 (router)
     - 0
     - A +10.7, B +4.6 (router), C +8.1 (router)
     - not recorded
     - 0
     - not recorded
   * - eighth run, the release 1.1 candidate: ``make final`` at ``149ff56``, ``make signoff``
       and ``make handoff`` at ``245dae2``, from a clean checkout
     - :doc:`2026-12-21-eighth-signoff`
     - routed, GDS, sign-off: SIGNOFF PASS (29 checks, lock among them)
     - +41.2 (capture and func)
     - 0
     - +6.3 (FF)
     - 258 tracks on 257 edges, none short
     - 0
     - 12,471
   * - ninth run, the release 1.1 run: ``make final``, ``make signoff``, ``make release`` and
       ``make handoff``, all at ``561030f`` from an empty build folder
     - :doc:`2026-12-21-ninth-signoff`
     - routed, GDS, sign-off: SIGNOFF PASS (29 checks) and under ``--release`` (30 checks with ``record``)
     - +41.2 (capture and func)
     - 0
     - +7.6 (FF)
     - 258 tracks on 257 edges, none short (route stage, as the eighth run)
     - 0
     - 12,472
   * - tenth run, release 1.2's ECO on the ninth run's routed database (``make eco``) and the
       ECO configuration's whole sign-off
     - :doc:`2026-12-22-tenth-eco-signoff`
     - ECO routed, GDS, sign-off: SIGNOFF FAIL (29 passed; ``goals`` failed on hold)
     - +40.3 (capture and func)
     - 0
     - +6.3 (FF)
     - not run (changed nets alone routed with the others held, 0 markers)
     - 0
     - 12,482.7
   * - eleventh run, the ECO with two repair rounds and a hold margin of 12 ps, partial
       sign-off
     - :doc:`2026-12-22-tenth-eco-signoff`
     - ECO routed, GDS, partial sign-off: slack, frozen, power, routing, grid, placement,
       electrical and equiv pass
     - +40.1 (capture and func)
     - 0
     - +10.2 (FF)
     - not run (0 markers)
     - 0
     - 12,485
   * - twelfth run, release 1.2 laid out afresh (``make final-1.2``) and ``make signoff``
     - :doc:`2026-12-22-twelfth-signoff`
     - GDS, sign-off: SIGNOFF PASS (29 passed), own checks exit 2 (one port register at
       +32.4 ps against the 30 ps bar)
     - +29.8 (capture)
     - 0
     - +8.2 (FF)
     - 248 tracks on 246 edges, none short
     - 0
     - 12,466
   * - thirteenth run, the twelfth's layout with the port-register step in the ECO round,
       ``make signoff`` and ``make handoff``
     - :doc:`2026-12-22-twelfth-signoff`
     - GDS, sign-off: SIGNOFF PASS (29 passed), own checks exit 0, make handoff exit 0
     - +29.8 (capture)
     - 0
     - +7.0 (FF)
     - 248 tracks on 246 edges, none short (route stage, as the twelfth run)
     - 0
     - 12,466 (route stage, as the twelfth run)
   * - trial layouts one to four of release 1.2 with the completed mends (tree and ECO
       settings), each judged by ``signoff run --only slack,power,goals``
     - :doc:`2026-12-23-fourteenth-signoff`
     - GDS, part of sign-off: SIGNOFF FAIL (goals) each; setup +42.7, +32.7, +53.1, +30.1 ps,
       clock power 5.876, 5.516, 5.434, 5.472 mW
     - +30.1 to +53.1
     - 0
     - +7.5 to +10.5 (FF)
     - see record
     - 0
     - see record
   * - fourteenth run, release 1.2's own tree stage and ECO round, ``make signoff`` and
       ``make handoff``
     - :doc:`2026-12-23-fourteenth-signoff`
     - GDS, sign-off stopped after 24 passed checks (clocks, sdc, constrained, exceptions and goals unfinished), own checks passed but power-breakdown, make handoff exit 0
     - +50.1 (func, capture)
     - 0
     - +10.5 (FF)
     - 471 tracks on 450 edges, none short (route stage)
     - 0
     - 12,532
   * - fifteenth run, release 1.2's tree stage merging the ungated leaves, ``make signoff`` and
       ``make handoff``
     - :doc:`2026-12-23-fifteenth-signoff`
     - GDS, sign-off: SIGNOFF PASS (29 passed, ``goals`` 10 of 10), own checks exit 0, make
       handoff exit 0
     - +46.7 (func, capture, mbist)
     - 0
     - +9.7 (FF)
     - 515 tracks on 494 edges, none short (route stage)
     - 0
     - 12,386.8
   * - release run of release 1.2, ``make release`` at ``52d54e4``
     - :doc:`2026-12-23-fifteenth-signoff`
     - sign-off under the release bars: SIGNOFF PASS (30 passed, ``record`` 27 of 27)
     - +46.7 (func, capture, mbist)
     - 0
     - +9.7 (FF)
     - as the fifteenth run
     - 0
     - 12,386.8
