Ninth run: the release 1.1 run
==============================

The ninth run is the run of release 1.1: the layout of the eighth run's candidate with the ECO
stage's hold margin of 10 ps (``10f2fc4``), built from an empty build folder at one commit,
``561030f``, and judged there by one ``make signoff``, one ``make release`` and one ``make
handoff``. No file of the design, the flow or the views changed between the build and the three
verdicts.

How it was run
--------------

1. A clean checkout of ``561030f``, with the lock folder beside it, ran ``make final JOBS=14``
   from an empty build folder (the layout stages run on 8 threads whatever ``JOBS`` is): synthesis
   to GDS in 30 minutes (17:44 to 18:14). The ECO stage found 36 ends under 10 ps of hold on the
   router's extraction and inserted 30 hold buffers, as on the eighth run's routed database.
   ``make handoff-views`` then built the hand-off views (18:14 to 18:19).
2. Two more checkouts of ``561030f`` each took a copy of that build folder (with the views and
   without a sign-off folder). The three ran side by side from 18:20:

   - the first checkout ``make signoff JOBS=7``: the whole sign-off under ``--record``, then every
     own check with its ``-rejects`` target;
   - the second ``make release JOBS=6``: ``signoff run signoff/maritsa_vaf.toml -j 6 --release
     --out build/signoff/release``, which compares the run's figures with ``runs/signoff.csv`` as
     committed at ``561030f`` (the eighth run's record);
   - the third ``make handoff``.

   No stage was redone in any of them, since no stage's inputs had changed.

Verdicts
--------

``make signoff JOBS=7`` at ``561030f``: ``SIGNOFF PASS maritsa_vaf: 29 passed; not
applicable: frozen, antenna, levels, faults, record``, after 137 minutes of sign-off (18:20 to
20:37; the port audits took longest), and then ``sign-off command exit 0, own checks exit 0``
(20:44). ``record`` wrote 25 figures to ``runs/signoff.csv``, which is committed after this run;
against the eighth run's record ``hold_slack_ns`` rose from 0.006314 to 0.007608, ``setup_slack_ns``
from 0.041219 to 0.041231, ``cell_area_um2`` from 12,471 to 12,472.3, ``power_mw`` from 106.308
to 106.309 and ``wire_length_um`` from 821,946 to 821,978; the other 20 figures are unchanged.

``make release JOBS=6`` at ``561030f`` (``signoff run signoff/maritsa_vaf.toml -j 6 --release
--out build/signoff/release``): ``SIGNOFF PASS maritsa_vaf: 30 passed; not applicable: frozen,
antenna, levels, faults``, after 172 minutes (18:20 to 21:12), with ``report.json`` marked as a
release. It passed the same 29 checks as the whole run, lock among them, and ``record`` (27 of
27 figures within 2% of the eighth run's committed record, or within 2% of the period for a
slack; ``hold_slack_ns`` 0.007608 against the record's 0.006314 is 1.3 ps apart, the largest
move). The three rows of the project's own in ``signoff/pending`` (``clock-latency``,
``clock-power``, ``cell-power``, keys without a check's name) did not stop the release run, and
it printed nothing about them.

``make handoff`` at ``561030f``: ``hand-off views and read-back exit 0, simulations exit 0``
(18:20 to 18:51).

.. list-table:: ``make signoff`` at ``561030f``, sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt
     - 3 of 3 each: the locked files are equal, and the committed abstract and both models
       (``0f2e6fe``) equal the ones built from this layout
   * - placement, design, size, structure, grid, equiv, lvs, coverage, rtl, electrical,
       parasitics, corners, routing, macros, gatesim, power, drc
     - pass
   * - bench
     - 17 of 17 on the locked testbench
   * - crossings
     - 18 of 18
   * - slack
     - 120 of 120: setup +41.2 ps at SS in capture and func, +63.3 ps in mbist; hold +7.6 ps at
       FF in shift, capture and mbist, +8.0 ps in func and tap
   * - ir
     - VDD 1.68%, VSS 2.27% (15.9 mV), at 106.3 mW, against 2.4%
   * - mutants
     - 28 of 30 and control mutants 20 of 20 (bar 26 and 14); the survivors are bit 0 of the
       stream number after the descriptor read (design review Q2) and bit 31 of an APB event
       counter held at 0, which no bench run can reach
   * - clocks, sdc, constrained, exceptions
     - 49 of 49, 49 of 49, 40 of 40 and 3 of 3
   * - goals
     - 5 of 5: 1.0 lookups and 32 B a cycle on hits, die 44,690.8 um2, aspect 1.616

The own checks all passed and every ``-rejects`` target failed on its bad input: the reset check
on the RTL and the final netlist (21 of 21 each), the flush of all 16 chains, MBIST on all 14
macros, the port registers' clock arrival (within 15.1 ps of the mean at SS and 14.9 ps at FF),
the peak fill rate (0.7760 R beats a cycle), the SLVT share (10.5% of 81,280 cells), the
floorplan, scan and layer rules (7 of 7), the five scan patterns, the CTL view, the wrapper
simulation (62 of 62), WS_INTEST with the core running (8 of 8), WP_INTEST (5 of 5), the power
breakdown, the clock tree report and the port buffers (611 of 611).

Power by group and by class, from ``make power-breakdown`` in this run:

.. code-block:: text

   group          instances       mW      %
   clock              1,066    5.368    5.0
   sequential        15,021    9.814    9.2
   combinational    170,071   11.174   10.5
   macro                 14   79.953   75.2
   total            186,172  106.309  100.0

   class                               cells      mW
   scan flops                         14,906   9.791
   clock-tree buffers and inverters      889   5.096
   other buffers and inverters        21,629   6.056
   other logic                        42,225   5.053
   clock gates                           177   0.268
   delay cells                         1,037   0.068
   other flops and latches               115   0.024

The clock trees, from ``make clock-tree-report`` in this run: ``clk`` 855 buffers, 661 leaves
(22.2 sinks a leaf, at most 40), 7 to 9 buffer levels, 37,524 um of routed wire, 13,354 of its
14,724 sinks behind one of 173 clock gates; ``pclk`` 9 buffers, 2 levels. The mean ``clk``
arrival at SS is 302.7 ps (``clock_arrival_clk_func_SS_ns``), 196.7 ps at FF.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - abstract and models read by the router and its timer
     - outline, pins, supply straps and obstructions match the layout; both models hold the
       1,007 signal pins
   * - netlists
     - 81,294 cells with supply pins, each on VDD and VSS, as in the plain netlist; the plain
       netlist is proved equal to the RTL with ``scan_en`` at 0
   * - SDC and SPEF, OpenSTA on the hand-off netlist
     - every mode read without a message at SS and FF; func setup +35.4 ps and hold +26.1 ps at
       SS, hold +10.2 ps at FF
   * - SS model against flat timing
     - 1,962 figures at 999 ports: at most 1.94 ps optimistic (``l2_rvalid`` hold) and 37.05 ps
       pessimistic (``apb_paddr[2]`` hold), bounds 3 and 50 ps
   * - FF model against flat timing
     - 1,962 figures: at most 0.71 ps optimistic (``l2_arready`` setup) and 18.53 ps pessimistic
       (``apb_paddr[2]`` hold), bounds 3 and 30 ps
   * - CTL
     - the view written from the layout equals the committed one (WIR 3 bits, 964 WBR cells,
       chains of 932 and 931 flops)
   * - chain flush, MBIST, scan patterns
     - 16 of 16 chains; March C- on 14 macros; 5 load-capture-unload patterns, 14,330 to 14,906
       bits compared each
   * - wrapper through the TAP, driven by the CTL
     - 62 of 62 (20 WS_EXTEST, 4 WS_INTEST with the core in reset, 2 WP_EXTEST)
   * - WS_INTEST with the core running
     - 8 of 8 captures on ``tck`` through the clock switches, 585 input and 379 output cells
       compared each, none wrong
   * - WP_INTEST
     - 5 of 5 patterns (captures on ``clk`` and ``pclk``)
   * - every ``-rejects`` target
     - each failed on its bad input, the SS and FF model comparisons at exactly their perturbed
       ports

The model comparisons give the same figures, to the hundredth of a picosecond, as the eighth
run's on the layout before the new ECO margin. The port-by-port accuracy tables in the views
folder are written from this run's comparisons by ``make handoff-accuracy``.

Layouts
-------

================================  ======================  ==========================  ==========================
Figure                            Seventh (``1d8f682``)   Eighth (``245dae2``)        Ninth (``561030f``)
================================  ======================  ==========================  ==========================
die                               268.70 x 166.32 um      the same                    the same
synthesized cells                 70,512                  71,054                      71,054
final cells, SLVT share           84,837, 13.2%           81,257, 10.5%               81,280, 10.5%
standard-cell area                12,687 um2              12,471 um2                  12,472 um2
hold cells                        4,501                   1,914                       1,937 (30 from the ECO)
clk buffers, leaves               1,680, 1,288            855, 661                    855, 661
clk wire                          46,359 um               37,524 um                   37,524 um
clk mean arrival SS / FF          373.0 / 234 ps          302.7 / 196.7 ps            302.7 / 196.7 ps
port registers from the mean      13.9 ps                 15.1 ps                     15.1 ps
setup, worst mode                 +33.2 ps (capture)      +41.2 ps (capture, func)    +41.2 ps (capture, func)
hold at FF                        +7.6 ps                 +6.3 ps                     +7.6 ps
power, cells' share               107.2, 27.3 mW          106.3, 26.4 mW              106.3, 26.4 mW
clock_power_mw                    5.851                   5.368                       5.368
drop VDD / VSS                    1.68% / 2.28%           1.68% / 2.27%               1.68% / 2.27%
wire length                       837,294 um              821,946 um                  821,978 um
================================  ======================  ==========================  ==========================

Not run or not judged
---------------------

- Three targets of release 1.1 stay missed, as the eighth run's record and ``signoff/pending``
  give: ``clock_power_mw`` 5.368 against 4.39, the cells' power 26.356 against 25.2 mW and the
  mean ``clk`` arrival at SS 302.7 against 280 ps. No fourth attempt was made in this run.
- Everything that rests on the SRAMs' typical views (their timing, power and the drop) is an
  estimate, as the runs' notes say.
- The release run compared its figures with the eighth run's record, not with this run's; the
  layouts differ only by the ECO stage's 30 hold buffers.
- The three runs shared the machine's 15 cores (7, 6 and the hand-off's 3 threads), so their
  times are not those of a run alone.
