Maritsa-VAF releases
====================

Maritsa-VAF has three declared releases. Release 1.0 is the layout of the outline frozen with
the RTL. Release 1.1 takes back power that the 1.0 layout spent on its clock trees, held
registers and hold buffers, and closes the test views that 1.0 left open. Release 1.2 adds
per-stream prefetch control, mends four RTL faults of releases 1.0 and 1.1 and constrains the
scan shift at the tester's rate. Its layout keeps release 1.0's timing margins and release
1.1's mean ``clk`` arrival and clock power, and it passed its whole sign-off and its release
run.
Every figure here names the run that gave it, and each run has its record in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Verdict
   * - 1.0
     - ``14e7482`` (layout inputs of ``1d8f682``)
     - 268.70 x 166.32 um, 84,837 cells, setup +33.2 ps (capture) and +39.2 ps (func), hold
       +7.6 ps at FF, 107.2 mW
     - SIGNOFF PASS: ``make signoff`` 28 checks, ``make release`` 29 checks (`seventh run
       <../runs/2026-12-21-seventh-signoff.rst>`__)
   * - 1.1
     - ``561030f`` (layout inputs of ``245dae2`` with the ECO hold margin of ``10f2fc4``)
     - same outline, 81,280 cells, setup +41.2 ps (capture and func), hold +7.6 ps at FF,
       106.3 mW
     - SIGNOFF PASS: ``make signoff`` 29 checks and own checks exit 0, ``make release`` 30
       checks, ``make handoff`` exit 0, all at ``561030f`` (`ninth run
       <../runs/2026-12-21-ninth-signoff.rst>`__)
   * - 1.2
     - ``52d54e4``
     - same outline, 80,423 cells, setup +46.7 ps (func, capture, mbist), hold +9.7 ps at FF,
       105.7 mW (fifteenth run)
     - SIGNOFF PASS: ``make signoff`` 29 checks and own checks exit 0, ``make handoff`` exit 0
       (on the sign-off inputs of ``52d54e4``), ``make release`` 30 checks at ``52d54e4``
       (`fifteenth run <../runs/2026-12-23-fifteenth-signoff.rst>`__)

Release 1.0
-----------

Release 1.0 was signed off in the `seventh run <../runs/2026-12-21-seventh-signoff.rst>`__, on
one layout of the frozen outline: ``make signoff`` at ``1d8f682`` passed 28 checks, and ``make
release`` at ``421eee6`` passed 29, ``record`` among them. ``make handoff`` ran on the same
layout. The release commit is ``14e7482``, whose layout inputs are those of ``1d8f682``, and
release 1.0's hand-off views are the ones committed there.

To rebuild release 1.0, run ``make signoff`` in a clean checkout of ``14e7482`` with an empty
build folder and the lock beside it. Such a run gave ``SIGNOFF PASS maritsa_vaf: 29 passed``
and reproduced every figure of its record. It has no record of its own in ``runs/``.

The layout of release 1.0 (commit ``1d8f682``) is drawn in `maritsa_vaf_final.png
<images/maritsa_vaf_final.png>`__.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``cfc7464``. For that netlist a starting utilization of 54% gives a
die of 268.70 x 166.32 um (44,690 um2), with a core of 264.38 x 162.00 um (42,830 um2) and a
core margin of 2.16 um on every side. The outline is now a locked goal. Since the freeze the
RTL has changed once, for the last-use wrap (``ffbac60``), found by the failing testbench case
``+test=last_use_wrap``. The outline stands because the floorplan keeps the frozen core, and the
starting utilization follows the netlist (54.8% for releases 1.0 and 1.1).

Release 1.1
-----------

Release 1.1 is declared at commit ``561030f``, in the `ninth run
<../runs/2026-12-21-ninth-signoff.rst>`__. A clean checkout of that commit, with the lock beside
it, ran ``make final`` from an empty build folder. On that one layout and commit the three
verdicts were as follows:

- ``make signoff`` gave ``SIGNOFF PASS maritsa_vaf: 29 passed; not applicable: frozen, antenna,
  levels, faults, record`` and then ``sign-off command exit 0, own checks exit 0``.
- ``make release`` (``signoff run --release``) gave ``SIGNOFF PASS maritsa_vaf: 30 passed; not
  applicable: frozen, antenna, levels, faults``, with every figure within 2% of the committed
  record.
- ``make handoff`` gave ``hand-off views and read-back exit 0, simulations exit 0``.

``runs/signoff.csv`` holds the figures that this ``make signoff`` recorded. Release 1.1 is
rebuilt the same way as release 1.0, from ``561030f``.

The layout comes from the RTL clock gates of ``6e41a4b``, the clock-tree, chain-order and
hold-repair flow of ``71dc97d`` and the ECO stage's hold margin of 10 ps (``10f2fc4``). The views
are those of ``0f2e6fe``. Three targets of release 1.1 were missed after three attempts each and
stand in ``signoff/pending`` with their best figures. The release went on from this layout
because it keeps every margin of release 1.0.

Release 1.1's layout, drawn by ``make picture`` in the ninth run, is
`maritsa_vaf_1_1.png <images/maritsa_vaf_1_1.png>`__ (1200 x 775 pixels, 977 KB). The README
shows it scaled down to 800 pixels wide as `maritsa_vaf_1_1_small.png
<images/maritsa_vaf_1_1_small.png>`__.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0's figures come from the seventh run and release 1.1's from the ninth, unless a row
says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (seventh run)
     - Release 1.1 (ninth run)
     - Target of 1.1
     - Status
   * - ``clock_power_mw``
     - 5.851
     - 5.368 (-8.3%)
     - at most 4.39
     - missed, ``clock-power`` in ``signoff/pending``
   * - cells' power (``power_mw`` less ``macro_power_mw``)
     - 27.336
     - 26.356 (-3.6%)
     - at most 25.2
     - missed, ``cell-power``
   * - ``sequential_power_mw``, ``combinational_power_mw``
     - 10.230, 11.256
     - 9.814, 11.174
     -
     -
   * - ``clk`` mean arrival at SS (``clock_arrival_clk_func_SS_ns``)
     - 373.0 ps
     - 302.7 ps
     - at most 280 ps
     - missed, ``clock-latency``
   * - ``clk`` buffer levels, switch to any sink
     - 10
     - 9
     - at most 10
     - met
   * - ``clk`` buffers, leaves, sinks a leaf, wire
     - 1,680, 1,288, 11.4, 46,359 um
     - 855, 661, 22.2, 37,524 um
     - given
     -
   * - ``clk`` latency spread at the tree stage
     - 363 to 391 ps (28 ps)
     - 284.6 to 312.2 ps (27.6 ps), from the eighth run's tree stage
     - no worse than 1.0
     - met
   * - port registers from the ``clk`` mean at SS (``make port-clocks``)
     - 13.9 ps
     - 15.1 ps
     - at most 30 ps
     - met
   * - ``pclk`` buffer levels
     - 3
     - 2
     - at most 5
     - met
   * - hold cells (delay cells and hold buffers)
     - 4,501
     - 1,937 (1,914 before the ECO margin, eighth run)
     - at most 2,000
     - met
   * - clock inverters on data nets
     - 11
     - 0
     - none
     - met
   * - setup at SS, capture and func
     - +33.2 and +39.2 ps
     - +41.2 and +41.2 ps
     - no worse
     - met
   * - hold at FF
     - +7.6 ps (0.007605)
     - +7.6 ps (0.007608), +6.3 ps in the eighth run before the ECO margin of ``10f2fc4``
     - no worse
     - met
   * - drop VDD and VSS
     - 1.68% and 2.28%
     - 1.68% and 2.27%
     - no worse
     - met
   * - outline, chains
     - 268.70 x 166.32 um, 931 to 932 flops
     - the same outline, 931 to 932 flops, 3 lockup latches
     - no worse
     - met

The 1.1 spread was first given for the eighth run's layout. The ninth run rebuilt the same tree
(855 buffers, 661 leaves, 37,524 um) but its record does not give the spread.

The trials that chose the trees, and the attempts at each missed target, are in the `trees and
gating record <../runs/2026-12-21-trees-and-gating.rst>`__. The ninth run's record gives the
power by group and by cell class. What limits the missed targets:

- Latency. The clock switch takes about 52 ps at the ``clk`` pin, and a gated branch (the gate,
  a root buffer and a leaf) costs about 80 ps against 35 ps for an ungated leaf, so the tree
  builder pads the ungated branches to match. SLVT gates and switch, the switch's gates beside
  the pin, 40 sinks a leaf over 80 um and a 40 ps skew bound took the mean from 369 to 292 to
  303 ps in trials. Copying a gate to every leaf removed the padding but cost 1.5 mW.
- Clock power. The tree has half the buffers of 1.0, but the leaves still drive every register
  clock pin and 24 mm of leaf wire, and 13,354 of the 14,724 sinks sit behind gates that are
  open for most of the peak window. The clock-tree buffers draw 5.10 mW of the 5.37 mW.
- Cells' power. Against 1.0 the scan flops draw 0.42 mW less (the RTL gates), the clock-tree
  buffers 0.59 mW less and the delay cells 0.15 mW less, while the clock gates draw 0.11 mW and
  other logic 0.20 mW more. The scan flops (9.8 mW), the other buffers and inverters (6.1 mW),
  the clock tree (5.1 mW) and the logic (5.1 mW) remain.

Release 1.2
-----------

Release 1.2 adds the per-stream prefetch-off bit of :doc:`interface` (per-stream prefetch
control), mends the four RTL faults below, and constrains the shift mode at the tester's rate.
Release 1.1's RTL, constraints and layout scripts are unchanged, and ``make final`` still builds
its database. Every change is a patch in ``eco/``, which ``make eco-src`` applies to a copy in
``build/eco/src``, and ``make final-1.2`` runs the base's flow on that copy, from synthesis to GDS,
as :doc:`plan`, "Release 1.2", describes. Release 1.2 has its own sign-off configuration,
``signoff/maritsa_vaf_1_2.toml``, with the base's limits, and its own views in ``views/1.2``.

Faults of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 have these faults, which release 1.2 mends. Each mend has a case in the
release 1.2 bench that fails without it (``make eco-bench-rejects`` takes each RTL mend out
again and expects the failure), except the fourth, whose check is ``make eco-mbist-status``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
     - Mend and test
   * - An R beat whose ``l2_rid`` names a read that L2 has not yet taken, whether the block
       shows it on AR or has not yet issued it, is accepted as that read's data
     - The half-warp returns the stray data without error, the real response is then dropped
       as unexpected, and in mixed traffic an entry can be freed while its read is still out
     - The L2 port takes the whole verdict on each beat at its own R transfer (the read
       outstanding, its AR transferred at an earlier edge) and keeps it until the fill takes
       the beat, and the fill drops any other beat with ``ERROR`` bit 3; ``test=strides``
   * - A ``clk``-register access that a core reset overlaps can end with ``apb_pslverr`` and
       still take effect after the reset (and a short reset lets it complete without error)
     - A refused ``CTRL`` write or ``COMMIT`` takes effect
     - The ``pclk`` side decides, and the ``clk`` side takes no request for 15 cycles after a
       core reset; ``test=resets`` cuts 74 accesses with ``rst_n``
   * - With the miss table full, a lookup of a line that already has a miss entry stalls
       instead of merging
     - Speed only: the pipeline waits behind the merge until L2 answers some read
     - The compare stage counts a way with a pending sector as holding its miss entry unless the
       fill buffer holds the R beat that freed that entry; ``test=hazards``
   * - MBIST done and running cross into ``tck`` through separate synchronizers
     - One capture of the MBIST register can read a finished run as stopped without done
     - The pair crosses as a code in which every change moves one bit (``run_or_done`` and
       ``mbist_done``); ``make eco-mbist-status`` checks the two bits change at least two
       ``clk`` edges apart
   * - The shift mode times ``tck`` at 20 ns and as asynchronous to ``clk`` and ``pclk``
     - WBY, the WIR shift stage and the TAP were timed at half the tester's rate, and the
       chain-1 links between the ``tck`` and the other segments had no hold check
     - ``tck`` at 10 ns in phase with ``clk`` and ``pclk``, timed as one clock across the lockup
       latches, and the TAP ports' budget a fifth of it

The conflicts table's descriptor rule was also wrong in releases 1.0 and 1.1 (design review
E1): a half-warp reads its descriptor when it leaves the request port, not when it is accepted.
The RTL is unchanged; the text and the release 1.2 bench now say and check it.

Release 1.2's run
~~~~~~~~~~~~~~~~~

Release 1.2 is laid out by ``make final-1.2`` with release 1.1's floorplan, placement and
routing, and with a tree stage and an ECO round of its own (:doc:`plan`, "Release 1.2").
``flow/cts_1_2.tcl`` gives the units ICGx5 clock gates, which drive their leaves without a buffer,
leaf clusters of up to 56 registers over 110 um and twice the spacing on every clock wire, and it
merges the leaves of the ungated registers under each driver into leaves of at most 48 registers
within 50 um, once the macros' clock feeds are in.
``flow/eco_1_2.tcl`` repairs hold to 12 ps and sizes up the buffers and inverters of paths short
of 36 ps before and after hold repair. The configuration holds release 1.0's setup and hold and
release 1.1's clock figures as goals. In the `fifteenth run <../runs/2026-12-23-fifteenth-signoff.rst>`__
``make signoff`` on the layout of ``54d6905`` gave ``SIGNOFF PASS maritsa_vaf_1_2: 29 passed``,
``goals`` among them, and the own checks and ``make handoff`` exited 0. ``make release`` at
``52d54e4``, the release commit, passed 30 checks, ``record`` among them. ``views/1.2`` holds that
layout's views. To rebuild release 1.2, run ``make signoff`` and ``make release`` in a clean
checkout of ``52d54e4`` with an empty build folder and the lock beside it.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (ninth run)
     - Release 1.2 (fifteenth run)
   * - setup at SS, worst mode
     - +41.2 ps (capture, func)
     - +46.7 ps (func, capture, mbist), tap +487.6 ps, shift +4,220 ps
   * - hold at FF
     - +7.6 ps
     - +9.7 ps
   * - power, cells' share
     - 106.3, 26.36 mW
     - 105.73, 25.96 mW
   * - ``clock_power_mw``
     - 5.368
     - 5.287
   * - mean ``clk`` arrival at SS
     - 302.7 ps
     - 300.4 ps
   * - drop VDD / VSS
     - 1.68% / 2.27%
     - 1.68% / 2.27%
   * - port registers from the ``clk`` mean at SS (own check, bar 30 ps)
     - 15.1 ps
     - 20.3 ps
   * - synthesized and placed cells, SLVT share
     - 71,054, 81,280, 10.5%
     - 70,601, 80,423, 4.7%
   * - delay cells
     - 1,937 hold cells
     - 1,358
   * - scan chains
     - 931 to 932 flops, 3 lockup latches
     - 933 to 934 flops, 3 lockup latches

The thirteenth run's layout, with the four mends as first written and the stock tree, had setup
+29.8 ps, hold +7.0 ps, a mean arrival of 312.5 ps and 5.644 mW of clock power; the fourteenth
run's, with the tree stage but without the merged leaves, +50.1 ps, +10.5 ps, 299.4 ps and
5.47 mW.

Open in release 1.2:

- Release 1.1's three missed targets stay missed, with the fifteenth run's figures: mean
  ``clk`` arrival at SS 300.4 ps (target 280 ps), ``clock_power_mw`` 5.287 (target 4.39)
  and the cells' power 25.96 mW (target 25.2). They stand in ``signoff/pending``.
- Release 1.2 is not the functional ECO on release 1.1's routed database that its plan first
  asked for: with the RTL mends the edit needs 2,057 new cells against the ECO's target of 300
  (see below). It stands in ``signoff/pending`` as ``eco-cells-added``.
- The event counters' top bit. The test was to preload a counter in the testbench, but the
  sign-off command's bench may not reach inside the design, and an ``[[extra_bench]]`` that does
  stops the mutant check, which builds every bench against a flattened netlist where the
  counter has no name ("Can't find definition of 'u_apb_slave' in dotted scope"). No test
  reaches bit 31, and the mutant of bit 31 held at 0 still survives; the mutant bar is met.
- The APB mend's wait of 15 ``clk`` cycles after a core reset holds only while ``pclk``'s period
  is at most six ``clk`` periods, the bound in :doc:`interface`, "Clocks and resets". The bench
  runs one phase relation between the clocks and no metastable sampling; shorter waits of 7, 9
  and 10 cycles were rejected by it and 11 to 13 passed.
- The MBIST status check binds a checker inside the design, which the sign-off bench refuses, so
  it runs as the project's own simulation (``make eco-mbist-status``). In gate-level and mutant
  runs the checker has nothing to bind to.
- The router's timer reads a shift-mode hold miss of 4.9 ns at the two clock switches' merge
  gates, which its repair leaves; it does not apply the case analysis that closes the switches'
  TCK gates in that mode, and sign-off's timer, which does, finds no such path.
- Weaknesses of the testbench seen while writing the two new cases, left as they are:

  - The bench takes its seed from ``+seed=N``, while the make targets pass only the simulator's
    ``--seed``, so every run that make starts uses seed 1.
  - After the first return beat that differs from the model, the scoreboard compares every later
    beat with that half-warp, and the run then waits for traffic that never drains.
  - ``MISS_ENTRIES`` is 16 in the bench whatever ``N_MSHR`` is; with 48, ``full_table_fill_case``
    and the parity and ``ERROR`` checks fail.
  - The idle-entry case hits its window in 3 of its 8 rounds (the line requested 11 to 13
    cycles after the answers). Its own checks hold it to the window's premise, but a change of
    pipeline timing could move the window past every round.
  - The hazards run now leaves 400 to 750 ns between its last case and the parity case's flip
    time (seeds 1 to 9), so a further case ahead of it would trip that check.
  - The interface does not say which miss entry a new line takes, so the idle-entry case finds
    it from ``l2_arid`` in a first round.

The last-use scrub at its 64-cycle limit, the other test left open at 1.1, runs in
``test=hazards`` of the release 1.2 bench and passes on release 1.1's RTL as well. Its margin is
one cycle: in steady flow the window holds 63 lookups, so a number is out of it for 65 cycles.

The functional ECO on release 1.1's routed database, with which release 1.2 was first built for
the prefetch-off bit alone (tenth and eleventh runs), no longer serves: the third mend changes
the compare stage's stall, which feeds most pipeline enables, and the edit then needs 2,057 new
cells for 823 changed registers against its own target of 300. Its stages are kept in
``eco/database_eco.mk``, outside the build and CI, and run with the Makefile of commit
``793348b``.

Targets of the specification
----------------------------

The figures are those of release 1.1's run, the ninth.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Release 1.1 run (ninth)
     - Status
   * - 1.0 GHz at SS, 0.63 V, 100 C, timing closed in every mode
     - setup +41.2 ps (capture and func), hold +7.6 ps at FF, 120 of 120 items
     - met
   * - setup uncertainty 30 ps, hold 8 ps, 5% derates, 10% on the macros
     - ``sdc`` 49 of 49, ``clocks`` 49 of 49, ``constrained`` 40 of 40, ``exceptions`` 3 of 3
       (26 exceptions over 3,100 endpoints, each with its reason)
     - met
   * - request and return I/O 400 ps, L2 550 ps, APB 2.25 ns, from the mean arrival at the
       port registers
     - in ``slack``, with the port registers within 15.1 ps of the mean (bar 30 ps, ``make
       port-clocks``)
     - met
   * - starting utilization 54%
     - 54.8% at the floorplan (the frozen core with the last-use fix's cells), 57.6% after
       routing
     - met, within the floorplan check's 54 +- 1%
   * - outline at RTL freeze at most 44,700 um2, aspect 1.55 to 1.65
     - 268.70 x 166.32 um, 44,690.8 um2, 1.616 (``goals``)
     - met
   * - SLVT at most 32% of cells
     - 10.5% of 81,280
     - met
   * - 16 scan chains within 2% of the mean
     - 931 to 932 flops, all flush on the hand-off netlist
     - met
   * - MBIST on all macros on the final netlist
     - March C- passes on all 14 from an unknown start
     - met
   * - static IR drop at most 2.4% at peak power (3% at 1.25 times)
     - VDD 1.68%, VSS 2.27% at 106.3 mW
     - met, as estimates, since the macro powers are the specification's
   * - one lookup a cycle on hits, 32 B a cycle when a half-warp shares a line
     - 1.0 and 32.0 (``goals``)
     - met
   * - first hit beat within 14 cycles, fill beat within 5
     - 13 and 5
     - met, the fill with no cycle to spare
   * - size planned at 50,000 cells, corrected estimate about 67,000
     - 71,054 after synthesis (the last-use fix adds 2,000, the RTL clock gates of release 1.1
       about 540), 81,280 after layout
     - corrected estimate, ``size`` passes (bar 100,000)

Own checks of the release run
-----------------------------

``make signoff`` runs the project's own checks after the sign-off command, and each of them has
a ``-rejects`` target on which it is seen to fail on a bad input. They are the scan shift through
all 16 chains, MBIST on all 14 macros, the four-state reset check on the RTL and the final
netlist, the port registers' clock arrival and utilization, the peak fill rate, the SLVT share,
the floorplan, scan and layer rules, load-capture-unload scan patterns, the CTL view with the
wrapper simulation through the TAP, WS_INTEST with the core running, WP_INTEST, the power
breakdown, the clock-tree report and the port buffers. In the ninth run's ``make signoff`` every
one of them passed and every ``-rejects`` target failed on its bad input.

On the RTL of ``561030f`` the sign-off bench (held at release 1.0 by the lock) passes 17 of 17
items, coverage is 99.86% of lines and 99.67% of branches, and 28 of 30 mutants are caught
(bar 26).

Hand-off
--------

``make handoff`` builds the hand-off of the final layout into ``build/handoff/`` and reads each
view back. It covers the merged GDS, the scan-inserted netlist and a version with supply pins,
an abstract LEF, Liberty models at SS and FF, SPEF at SS and FF and the SDC of every mode. It
then runs the chain flush, MBIST on all 14 macros, load-capture-unload patterns through all 16
chains, WS_EXTEST and WS_INTEST through the TAP, WS_INTEST with the core running and WP_INTEST on
the netlist it hands over, each with its ``-rejects`` target. The abstract and the models are
committed in ``views/``, and sign-off's ``rebuilt`` check compares them with a fresh build. The
wrapper's IEEE 1450.6 test description is ``views/maritsa_vaf.ctl``, written from the final
netlist and DEF by ``scripts/write_ctl.py``. :doc:`integration` gives the pins, clocks, resets,
budgets, power and test access for the chip.

The views are built with ``make handoff`` (or ``make handoff-views`` for the views alone) after
``make final``. ``make handoff-publish`` copies the abstract and the models into ``views/``, and
``make ctl`` writes the CTL view and compares it with the committed one. Every new layout needs
a new copy of both in ``views/``, or sign-off's ``rebuilt`` check and ``make ctl`` fail.

.. list-table::
   :header-rows: 1

   * - View
     - File (in ``build/handoff/`` unless committed)
     - Read back by
   * - GDS
     - ``maritsa_vaf.gds``
     - sign-off's DRC and LVS on the same file
   * - scan-inserted netlist, and with supply pins
     - ``maritsa_vaf.v``, ``maritsa_vaf_power.v``
     - the simulator (elaborates with cell and SRAM models), the router (supply pins on VDD and
       VSS), the equivalence check against the RTL
   * - abstract
     - ``views/maritsa_vaf.lef`` (committed)
     - the router: outline, pins against the layout, straps, obstructions
   * - timing models at SS and FF
     - ``views/maritsa_vaf_ss.lib``, ``views/maritsa_vaf_ff.lib`` (committed)
     - the router's timer, and each model against flat timing at every port at its corner
   * - parasitics at SS and FF
     - ``maritsa_vaf_ss.spef``, ``maritsa_vaf_ff.spef``
     - OpenSTA on the hand-off netlist
   * - SDC of every mode
     - ``sdc/func.sdc``, ``shift``, ``capture``, ``mbist``, ``tap``
     - OpenSTA on the hand-off netlist with the SPEF, at SS and FF
   * - wrapper and chains (IEEE 1450.6 CTL)
     - ``views/maritsa_vaf.ctl`` (committed)
     - ``make ctl`` against a fresh one, and the wrapper simulation reads it

The committed views are those of release 1.1 (``0f2e6fe``). Release 1.0's are in commit
``14e7482``.

In the ninth run ``make handoff`` (commit ``561030f``, on a copy of the release build) built
every view, read each back and ran every simulation and ``-rejects`` target, and both halves
exited 0. The results on the netlist handed over:

- The SS model lies within 1.94 ps optimistic and 37.05 ps pessimistic of flat timing over 1,962
  figures at 999 ports (bounds 3 and 50 ps), and the FF model within 0.71 and 18.53 ps (bounds 3
  and 30 ps). ``make handoff-accuracy`` writes each port group's worst figure into the `accuracy
  tables <../views/accuracy.rst>`__.
- The hand-off netlist is proved equal to the RTL with ``scan_en`` at 0.
- Every mode's SDC is read without a message at SS and FF.
- All 16 chains flush and March C- passes on all 14 macros.
- Five load-capture-unload patterns, 62 wrapper checks, eight WS_INTEST captures with the core
  running and five WP_INTEST patterns pass.

Known weaknesses
----------------

- The fill latency meets its bound of 5 cycles exactly.
- Two mutants survive on the locked bench. Bit 0 of the stream number after the descriptor read
  only swaps which of eight identical prefetcher slots a stream uses, so it cannot be seen at the
  ports (:doc:`design_review`, Q2). Bit 31 of the third APB event counter held at 0, in logic
  that the RTL clock gates of release 1.1 touched, needs 2^31 events, which no bench run
  reaches. The release 1.2 bench could not preload the counter either (release 1.2, above), so both
  survive there too.
- The last-use fix leaves one spare cycle in the scrub's timing argument. The release 1.2 bench runs the
  scrub at its limit (release 1.2).
- The protocol models choose victims differently from the RTL. The message model's cut
  (scalarset sectors and miss entries, reads issued in the step that requests them) is listed in
  :doc:`protocol_models`.
- No CTL reader has checked the test description. Only the project's wrapper simulations read
  it. The locked testbench's TAP master returns TDO in two states, so ``make wrapper-sim`` reads
  an unknown bit as 0. The WS_INTEST simulation samples TDO itself in four states
  (:doc:`design_review`, T5).
- The RTL clock gates open on the wrapper's shift enable, so their registers load on every TCK
  edge of a WS shift and the core's state after a WS session differs from release 1.0's. The
  interface already leaves that state undefined until ``rst_n`` and ``presetn``
  (:doc:`design_review`, T6).
- Sign-off reads hold at some SRAM input pins up to 1.8 ps below the router's extraction, so the
  router's hold margin does not carry over exactly.
- The cells' power of release 1.1 is 0.53 mW above that of a trial build with the same RTL whose
  setup margin fell. The difference was not traced.
- The router's power-grid analysis, used only to rank trial grids, read VSS 30% lower than
  sign-off's on the same layout, for reasons not found.
- The VSS drop (2.27%) leaves 0.13 points to the 2.4% bar. It is found with the SRAMs' views
  (46.4 mW) plus the specification's 33.6 mW, so at more SRAM power than the specification's
  figure alone, and it rests on typical views of stand-in SRAMs.
- A chip that times the scan modes with the hand-off SDC in plain OpenSTA leaves the registers
  behind the clock gates untimed (their test enable is held at 1), and reads 734.9 ps of capture
  slack where sign-off reads 41.2 ps. :doc:`integration` says so.
- Three targets of release 1.1 (clock power, the cells' power and the mean ``clk`` arrival) are
  missed and stand in ``signoff/pending`` as the project's own rows (keys without a check's
  name), which the sign-off command does not judge. The release run passed with them listed.

Make targets
------------

The test command is ``make ci``, which ``.ci/run`` calls on every landing. The other targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis at the slow corner into ``build/synth/``
   * - ``make place``
     - floorplan, pins, power grid, scan flops and global placement into ``build/flow/``
   * - ``make picture``
     - the layout picture of the placed design, or of another stage's DEF given as
       ``PICTURE_DEF``
   * - ``make final``
     - scan chains, clock trees, routing, the scripted ECO round and the GDS into
       ``build/flow/final/``
   * - ``make scan-sim``
     - shift simulation through every chain of the final netlist
   * - ``make mbist-sim``
     - March C- on all 14 macros in the final netlist, from an unknown start
   * - ``make xcheck``, ``make xcheck-final``
     - four-state simulation of the RTL and of the final netlist, in which no control output may
       be unknown after reset
   * - ``make port-clocks``
     - clock arrival at the port registers at both corners, and utilization, of the final layout
   * - ``make fill-rate``
     - the peak phase's fill rate against the R port's full rate
   * - ``make slvt-final``, ``make floorplan-final``
     - SLVT share, and the floorplan, scan and layer rules, on the final netlist and DEF
   * - ``make eco-src``, ``make eco-synth``
     - release 1.2's patched copy of the sources in ``build/eco/src/`` (the patches of
       ``eco/series`` in order), and its synthesis with the base's script
   * - ``make final-1.2``, ``make picture-1.2``
     - release 1.2's layout: the base's flow from synthesis to GDS on the patched copy and its
       constraints, into ``build/eco/flow/``, with the port-register step in its ECO round; and
       its picture
   * - ``make signoff``
     - release 1.2 to GDS, the whole sign-off run of its configuration under ``--record``, then
       every own check and its ``-rejects`` target on its layout (``make eco-own-checks``), the
       bench against its deliberate faults and the MBIST status check
   * - ``make signoff-base``
     - release 1.1's run: the base configuration's whole sign-off and the own checks on
       ``build/flow/``
   * - ``make release``
     - release 1.2's whole sign-off run under the release bars (``signoff run
       signoff/maritsa_vaf_1_2.toml --release``), which compares the figures with
       ``runs/signoff.csv`` and fails on any open item of its checks
   * - ``make handoff``
     - the hand-off views of release 1.2's layout, their read-back, and the test simulations
       of the netlist handed over
   * - ``make eco-function``, ``make eco-bench-rejects``
     - release 1.2's lock, design, bench, coverage and mutant checks, and its bench against
       the deliberate faults of ``tests/cases/eco_*.patch``
   * - ``make eco-mbist-status``, ``make eco-mbist-status-rejects``
     - the ``mbist`` run of release 1.2's bench with a checker bound to the MBIST unit: the two
       status bits into ``tck`` change at least two ``clk`` edges apart; and the same run on the
       copy without the status code, which must fail
   * - ``make place-1.2``, ``make equivalence-1.2``, ``make signoff-early-1.2``
     - what CI runs on release 1.2: placement with the floorplan check, the equivalence proof
       of the placed netlist, and the early sign-off
   * - ``make scan-patterns``
     - load, capture and unload through all 16 chains of the final netlist against an RTL
       simulation
   * - ``make ctl``, ``make wrapper-sim``
     - the CTL view from the final netlist and DEF, and WS_EXTEST and WS_INTEST (core in reset)
       through the TAP driven by it
   * - ``make wrapper-ws-intest``, ``make wrapper-wp-intest``
     - WS_INTEST with the core running and WP_INTEST on the final netlist, against the RTL
       loaded with the same state
   * - ``make port-buffers``
     - every input port of the final netlist drives one buffer, inverter or delay cell alone
   * - ``make clock-tree-report``
     - levels, leaves, clock gates and wire of each final clock tree, with the bounds of 10
       buffer levels on ``clk`` and 5 on ``pclk``
   * - ``make power-breakdown``
     - sign-off's power by group, by cell class and by unit, from a sign-off run's power folder
   * - ``make handoff-compare``, ``make handoff-compare-ff``
     - the SS and FF timing models against flat timing at every port
   * - ``make handoff-accuracy``
     - the accuracy tables of both models, port group by port group, into
       ``views/accuracy.rst``
   * - ``make synth-units``
     - a counting synthesis that keeps the unit borders, for the size breakdown
   * - ``make model``
     - the two protocol models (needs Debian's ``rumur``, outside CI)

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file, with ``maritsa_vaf.sv`` as the top
   * - ``macros/``
     - simulation models of the three SRAM macros, written from their Liberty pins
   * - ``tb/``, ``model/``
     - the self-checking testbench and its reference model
   * - ``model/murphi/``
     - the protocol models
   * - ``constraints/``
     - one SDC per mode (func, shift, capture, mbist, tap)
   * - ``flow/``
     - layout stages in OpenROAD commands, and their make fragments
   * - ``tools/``
     - everything that names the team's tools
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - sign-off configuration and the locked limits
   * - ``tests/``
     - the reset check, the scan pattern and wrapper simulations, and the inputs that the own
       checks must reject
   * - ``views/``
     - the hand-off abstract, timing models and CTL view of the final layout, and how they were
       built
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``doc/``
     - specification, plan, review, integration notes and these release notes
