Fifth sign-off run, and the layout of the last-use fix
======================================================

The fifth run is the first ``make signoff`` from a clean checkout to end in one go. It started
from an empty build folder at commit ``368723a`` (the RTL of the freeze, the bench of that day
and the locked outline), rebuilt every stage to GDS in 43 minutes, and ran the whole sign-off
under ``--record`` with ``patience = 8``, then the project's own checks. The layout is the one
that the fourth run judged (``d7179e4``), since nothing that the layout reads had changed, and
the stages' reports matched the fourth run's.

While it ran, the last-use wrap was confirmed and fixed in the RTL, the clock tree lost its
padding chains and hold repair got the delay cells. That layout (commit ``f4c97e5``) was built
in a second clean checkout and judged by the checks that read the layout, without the port
audits: the sixth run below.

Verdict
-------

``SIGNOFF PASS maritsa_vaf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``, after 242 minutes of sign-off (18:59 to 23:01). ``record`` wrote 25 figures to
``runs/signoff.csv``, which is committed; a run with ``--record`` writes the file and compares
nothing. No row was left in ``signoff/pending``, and none is needed.Then ``make signoff`` ran the
project's own checks of that commit, all of which passed, and each ``-rejects`` target failed on
its bad input: the reset check on the RTL and the final netlist (21 of 21 each), the flush of
all 16 chains, MBIST on all 14 macros (28 s), the port registers' clock arrival, the peak fill
rate (0.7815 R beats a cycle, L2 offering one every cycle), the SLVT share (8.4%) and the
floorplan, scan and layer rules. The make ended with ``sign-off command exit 0, own checks
exit 0`` at 23:07.

.. list-table:: Fifth run (``368723a``), sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - placement, design, size, structure, grid, equiv, lvs, coverage, rtl, electrical,
       parasitics, bench (12 runs), corners, routing, macros, gatesim, power, drc
     - pass
   * - crossings
     - 18 of 18 pass
   * - slack
     - 120 of 120 pass: setup +22.7 ps at SS in capture (a lockup latch from ``clk`` into the
       APB tree), +29.6 ps in func and mbist (``l2_rvalid``); hold +5.2 ps at FF
   * - ir
     - VDD 1.67% (11.7 mV), VSS 2.25% (15.7 mV), at 107 mW, against 2.4%
   * - mutants
     - 28 of 30; survivors: the APB request-data enable (caught by the bench of ``8db4791``
       since) and bit 0 of the stream number after the descriptor read (equivalent, see the
       design review)
   * - clocks, sdc, constrained, exceptions
     - 49 of 49, 49 of 49, 40 of 40 and 3 of 3 pass; 26 exceptions cover 3,100 endpoints
   * - goals
     - 5 of 5: 1.0 lookups and 32 B a cycle on hits, die 44,690.8 um2, aspect 1.616
   * - frozen, rebuilt, lock, antenna
     - not applicable: nothing frozen, no view listed at that commit, no lock folder beside a
       clean checkout, no antenna rules in the kit

Constraint audits
-----------------

The four constraint checks read one audit session a mode. The audit traces every port bit
alone (a whole run does not group buses), once before and once after the path exceptions, so it
makes about 4,000 path searches over the flat design. They cost 1.1 s each in func and 2.3 to
3.3 s in tap on this machine (20 ports timed in OpenSTA on the final netlist, outside the run),
which is why one audit took up to 118 minutes. ``patience = 8`` gives each tool eight times
its own time-out; the third run, at the default, had stopped the func audit at 60 minutes.

.. list-table:: Audit sessions (start and end, SS)
   :header-rows: 1

   * - Mode
     - Minutes
   * - shift
     - 74
   * - capture
     - 79
   * - func
     - 85
   * - mbist
     - 85
   * - tap
     - 118

Clock tree on the worst paths
-----------------------------

The worst setup path in capture runs from the lockup latch ``scan_lockup_1_0`` (``clk``
falling) into the wrapper's first APB input cell (``u_wrapper.g_in[0]``, ``pclk`` rising), a
scan path that the capture mode times although ``scan_en`` is low. Its launch clock passes 13
cells and arrives at 440 ps, its capture clock 7 cells at 160 ps:

.. list-table::
   :header-rows: 1

   * - Launch (``clk``)
     - Capture (``pclk``)
   * - port, root buffer BUFx16f, BUFx8 ahead of the switch
     - port, root buffer BUFx16f, BUFx12f ahead of the switch
   * - switch: ICG and AO21 merge gate (71 ps, falling edge)
     - switch: ICG and AO21 merge gate (42 ps)
   * - core tree: BUFx16f root and four BUFx12f levels (162 ps)
     - APB tree: BUFx16f root, two BUFx12f levels (69 ps)
   * - clock gate of the L2 read port, and three buffers below it (133 ps)
     -

The worst path in func starts at ``l2_rvalid``, whose budget counts from the mean arrival at
the port registers (435 ps), and ends at a port register clocked 63 ps earlier through the core
tree's nine levels below the switch. No SRAM clock chain is on either path. The tree's levels
all drive loads; the only ones without a purpose were the padding chains ahead of the switches'
own flops (15 buffers on ``clk``, 6 on ``pclk``), which balanced two synchronizer flops against
the whole tree. They are removed in the clock-tree stage from commit ``a165630`` on. Those flops
talk only to the switch's gate, so the change saves cells and power and was not meant to move
the slack of the design's paths.

The layout of the last-use fix (sixth run)
------------------------------------------

The sixth run (``signoff run --only`` with 19 checks, ``-j 5``, in a clean checkout of
``f4c97e5`` after ``make final``) judged the layout of the last-use fix. All 19 passed:
placement, size, design, structure, grid, crossings (18 of 18), lvs, equiv, power, rtl, macros,
parasitics, electrical, slack (120 of 120), corners, ir, routing, gatesim (24 of 24) and drc. The
verdict is SIGNOFF PARTIAL, as it must be for an ``--only`` run. ``make port-clocks`` and
``make handoff`` passed on the same layout. The ECO round's own report after routing gave +18.0
ps in func and +16.3 ps in capture; sign-off's extraction gave +25.0 and +24.2 ps.

.. list-table:: Before and after, by class (SS unless named)
   :header-rows: 1

   * - Class
     - Fifth run (``368723a``)
     - Sixth run (``f4c97e5``)
   * - synthesized cells
     - 68,530
     - 70,526
   * - final cells, SLVT share
     - 84,146, 8.4%
     - 83,726, 9.6%
   * - hold buffers
     - 6,242 (BUFx2 and BUFx4)
     - 4,409 (4,191 delay cells)
   * - ``clk`` mean insertion at SS / FF
     - 405 / 256 ps
     - 342 / 212 ps
   * - port registers' worst offset from the mean (bar 30 ps)
     - 18.5 ps
     - 17.7 ps
   * - setup, worst mode
     - +22.7 ps (capture)
     - +24.2 ps (capture); func +25.0 ps
   * - hold at FF
     - +5.2 ps
     - +7.4 ps
   * - drop VDD / VSS
     - 1.67% / 2.25%
     - 1.72% / 2.26%
   * - DRC, LVS, routing, crossings
     - pass
     - pass
   * - outline
     - 268.70 x 166.32 um, 44,690.8 um2
     - 268.70 x 168.48 um, 45,270 um2, over the locked 44,700

The sixth layout missed the locked outline. The floorplan stage still sized the core from 54%
of the netlist, and the last-use fix's 2,000 cells (about 290 um2 with the scan twins) pushed the
die height up one 2.16 um grid step, to 168.48 um. The sixth run left out ``goals``, so only the
floorplan check on its final DEF showed it (``die 268.70 x 168.48 um (1.595:1)``). The floorplan
now takes the frozen core (264.384 x 162.0 um, commit ``5d1a5f1``), and the starting utilization
follows the netlist (54.8% in the CI run with the fix, inside the check's 54 +- 1%). No layout has been
routed with that change yet, and the committed views and CTL come from the taller layout.

Not run or not judged here: the sixth run leaves out the port audits, the bench, coverage,
mutants and goals, so the design at ``f4c97e5`` is not signed off. Its bench, coverage and
mutants were run on the new RTL outside a whole run (12 of 12 runs, 99.86% of lines, 29 of 30
mutants).
