Eighth run: the release 1.1 candidate
=====================================

The eighth run builds the candidate layout of release 1.1 (the RTL clock gates, the clock trees
from the floorplan, the chains reordered on the tree and hold repaired only where it misses)
from an empty build folder, and runs the whole sign-off and the hand-off on it. It is not the
release run: ``make release`` needs a record of this layout's figures, which only this run
writes, and the three runs did not fit one working day together. Release 1.1 stays undeclared
until ``make signoff``, ``make release`` and ``make handoff`` pass on one commit.

How it was run
--------------

1. A clean checkout of ``149ff56``, with the lock folder beside it, ran ``make final`` from an
   empty build folder: synthesis to GDS in 34 minutes (12:13 to 12:47). The router's last
   figures after the ECO stage were setup +39.5 ps (func) and +38.3 ps (capture) at SS and hold
   +8.1 ps at FF, the same as the third trial build to the tenth of a picosecond.
2. In that checkout ``make handoff-views handoff-publish`` wrote the SS and FF models again and
   ``make ctl`` wrote the CTL view of the reordered chains. They are committed as ``a557b4d``;
   the abstract did not change.
3. A partial sign-off (``--only bench,size,placement,routing,power,slack,goals,ir,clocks,electrical
   --record``) was stopped at 14:04, once it was clear that its clock audits would run past the
   day's window; its power folder gave the cells' power below, and nothing of it was recorded.
4. The checkout was brought to ``245dae2`` (the views and the open items in
   ``signoff/pending``), and ``make signoff JOBS=14`` redid no stage and ran the whole sign-off
   under ``--record`` and then every own check with its ``-rejects`` target.
5. A second checkout of ``245dae2``, with a copy of the build folder without the sign-off
   folders, ran ``make handoff``.
6. A third checkout of ``245dae2`` ran ``.ci/run`` with an empty ``HOME`` (14:49 to 15:12):
   ``function 0 layout 0 equivalence 0 early 0``.

Verdicts
--------

``make signoff JOBS=14`` at ``245dae2``: ``SIGNOFF PASS maritsa_vaf: 29 passed; not
applicable: frozen, antenna, levels, faults, record``, after 103 minutes of sign-off (14:05 to
15:48; the port audits took longest), and then ``sign-off command
exit 0, own checks exit 0``. ``lock`` passed this time (3 of 3), because the checkout had the
lock folder beside it. ``record`` wrote 25 figures to ``runs/signoff.csv``, which is committed
after this run; against release 1.0's record ``cell_area_um2`` fell from 12,687.4 to 12,471 um2,
``power_mw`` from 107.212 to 106.308, ``wire_length_um`` from 837,294 to 821,946,
``setup_slack_ns`` rose from 0.0332 to 0.0412, ``hold_slack_ns`` fell from 0.0076 to 0.0063,
``synth_cells`` rose from 70,512 to 71,054 (the RTL clock gates) and ``timed_endpoints`` from
158,909 to 158,952.

.. list-table:: ``make signoff`` at ``245dae2``, sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt
     - 3 of 3 each: the locked files are equal, and the committed abstract and both models
       equal the ones built from this layout
   * - placement, design, size, structure, grid, equiv, lvs, coverage, rtl, electrical,
       parasitics, bench (17 items), corners, routing, macros, gatesim, power, drc
     - pass
   * - crossings
     - 18 of 18
   * - slack
     - 120 of 120: setup +41.2 ps at SS in capture and func, +63.3 ps in mbist; hold +6.3 ps at
       FF in shift, capture and mbist, +6.5 ps in func and tap
   * - ir
     - VDD 1.68% (11.8 mV), VSS 2.27% (15.9 mV), at 106.3 mW, against 2.4%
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
the peak fill rate (0.7760 R beats a cycle), the SLVT share (10.5%), the floorplan, scan and
layer rules (7 of 7), the five scan patterns, the CTL view, the wrapper simulation (62 of 62),
WS_INTEST with the core running (8 of 8), WP_INTEST (5 of 5), the power breakdown, the clock
tree report and the port buffers (611 of 611).

Power by group and by class, from ``make power-breakdown`` on this run:

.. code-block:: text

   group          instances       mW      %
   clock              1,066    5.368    5.0
   sequential        15,021    9.814    9.2
   combinational    170,034   11.173   10.5
   macro                 14   79.953   75.2
   total            186,135  106.308  100.0

   class                               cells      mW
   scan flops                         14,906   9.791
   clock-tree buffers and inverters      889   5.096
   other buffers and inverters        21,631   6.059
   other logic                        42,225   5.055
   clock gates                           177   0.268
   delay cells                         1,012   0.062
   other flops and latches               115   0.024

Hold at FF
----------

Hold at FF is +6.3 ps, below release 1.0's +7.6 ps, while the router's own extraction had read
+8.1 ps after the ECO stage. The ends under +7.6 ps are six SRAM input pins: two address bits of
data bank 2 (+6.3 and +6.9 ps), the chip enable of bank 5 (+7.4 ps) and three enqueue beats
into queue half 0 (+6.5 to +7.2 ps). At these pins sign-off's extraction
reads up to 1.8 ps less hold than the router's, which the ECO stage's margin of 8 ps did not
cover.

The ECO stage now repairs hold to 10 ps (``10f2fc4``). A fourth checkout with a copy of this
build folder redid only the ECO stage and the GDS: the stage found 36 ends under 10 ps on the
router's extraction and added 30 hold cells where it had added 7 (1,937 in all). On that layout
``signoff run --only slack,routing,electrical`` passed all three checks (``setup_slack_ns=0.041231
hold_slack_ns=0.007608``): hold at FF +7.6 ps in shift, capture and mbist and +8.0 ps in func
and tap, against release 1.0's 0.007605, and setup +41.2 ps in capture and func as before.
The worst hold ends are now the address of data bank 2 (+7.6 ps) and the enqueue beats into
queue half 0 (+8.0 ps). The router's own figures fell by 2.5 ps of setup (+36.9 ps func, +35.8
ps capture) without moving sign-off's. A second partial run on the same layout (``--only
drc,lvs,equiv,structure,placement,power,ir,rebuilt``, with the models of ``0f2e6fe``) passed all
eight checks: power 106.31 mW with ``clock_power_mw`` 5.368, drop 1.68% on VDD and 2.27% on VSS,
and the committed models equal to the ones built from this layout. The whole sign-off has not
run on this layout, and neither has the own checks' set.


Hand-off
--------

``make handoff`` at ``245dae2`` exited 0 on both halves (``hand-off views and read-back exit 0,
simulations exit 0``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - abstract and models read by the router and its timer
     - outline 268.704 x 166.32 um, 1,009 pins, VDD on 44 and VSS on 43 M9 straps; both models
       hold the 1,007 signal pins
   * - netlists
     - 81,271 cells with supply pins, each on VDD and VSS; the plain netlist is proved equal to
       the RTL with ``scan_en`` at 0
   * - SDC and SPEF, OpenSTA on the hand-off netlist
     - every mode read without a message at SS and FF; func setup +38.6 ps and hold +25.4 ps at
       SS, hold +8.2 ps at FF
   * - SS model against flat timing
     - 1,962 figures at 999 ports: at most 1.94 ps optimistic (``l2_rvalid`` hold) and 37.05 ps
       pessimistic (``apb_paddr[2]`` hold), bounds 3 and 50 ps
   * - FF model against flat timing
     - 1,962 figures: hold at most 0.45 ps optimistic (``scan_in[14]``) and 18.53 ps
       pessimistic (``apb_paddr[2]``), setup and output delay at most 0.71 and 8.80 ps, bounds
       3 and 30 ps
   * - CTL
     - the view written from the layout equals the committed one (WIR 3 bits, 964 WBR cells,
       chains of 932 and 931 flops)
   * - chain flush, MBIST, scan patterns
     - 16 of 16 chains; March C- on 14 macros in 67 s; 5 load-capture-unload patterns, 14,330
       to 14,906 bits compared each
   * - wrapper through the TAP, driven by the CTL
     - 62 of 62 (20 WS_EXTEST, 4 WS_INTEST with the core in reset, 2 WP_EXTEST)
   * - WS_INTEST with the core running
     - 8 of 8 captures on ``tck`` through the clock switches, 585 input and 379 output cells
       compared each, none wrong
   * - WP_INTEST
     - 5 of 5 patterns (captures on ``clk`` and ``pclk``), 14,330 to 14,906 chain bits and the
       WBR compared each
   * - every ``-rejects`` target
     - each failed on its bad input, the FF and SS model comparisons at exactly their perturbed
       ports

Layouts
-------

================================  ======================  ==========================
Figure                            Seventh (``1d8f682``)   Eighth (``245dae2``)
================================  ======================  ==========================
die                               268.70 x 166.32 um      the same
synthesized cells                 70,512                  71,054
final cells, SLVT share           84,837, 13.2%           81,257, 10.5%
standard-cell area                12,687 um2              12,471 um2
hold cells                        4,501                   1,914
clk buffers, leaves               1,680, 1,288            855, 661
clk wire                          46,359 um               37,524 um
clk mean arrival SS / FF          373.0 / 234 ps          302.7 / 196.7 ps
port registers from the mean      13.9 ps                 15.1 ps
setup, worst mode                 +33.2 ps (capture)      +41.2 ps (capture, func)
hold at FF                        +7.6 ps                 +6.3 ps
power, cells' share               107.2, 27.3 mW          106.3, 26.4 mW
clock_power_mw                    5.851                   5.368
drop VDD / VSS                    1.68% / 2.28%           1.68% / 2.27%
wire length                       837,294 um              821,946 um
================================  ======================  ==========================


Not run or not judged
---------------------

- ``make release`` did not run on this layout, so release 1.1 is not declared.
- The layout with the ECO margin of ``10f2fc4`` has had the slack, routing, electrical, drc,
  lvs, equiv, structure, placement, power, ir and rebuilt checks, not the whole run, and none
  of the own checks; its models were written again (``0f2e6fe``) but not compared with flat
  timing.
- A CI rehearsal of ``f682c21`` (``.ci/run``, empty ``HOME``, 16:49 to 17:11) passed:
  ``function 0 layout 0 equivalence 0 early 0``.
- ``make signoff`` ran in the checkout of step 1 after it was brought forward to ``245dae2``;
  no stage was redone because no stage's inputs had changed. ``make handoff`` used a copy of
  the build folder.
- Everything that rests on the SRAMs' typical views (their timing, power and the drop) is an
  estimate, as the runs' notes say.
- The cells' power of this layout is 0.5 mW above that of trial build B, which had the same RTL
  and a setup margin that fell to +17.9 ps; the difference was not traced.
