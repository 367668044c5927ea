Clock trees, clock gates and hold cells for release 1.1
=======================================================

This record covers the work of release 1.1 on the layout's power: the clock trees built from the
floorplan, the clock gates added to the RTL, the scan chains reordered on the tree and the hold
repair. It starts from the power breakdown of release 1.0 (:doc:`2026-12-21-power-breakdown`).
Three trial builds ran in build folders under ``/var/cache``, none of them from a clean
checkout. The last one is the candidate for release 1.1, and the eighth run
(:doc:`2026-12-21-eighth-signoff`) built it again from a clean checkout and signed it off; its
sign-off figures fill the last column below.

Tree trials on the release 1.0 placement
----------------------------------------

The tree builder was first run alone, many times in one session of the router, on the stitched
database of release 1.0, and each tree was taken back before the next. Figures are estimates on
placement parasitics at SS. The power of the clock cells was computed with release 1.0's
register clock activity from its power run, each clock buffer taking the activity of the
busiest register below it, so it is comparable between trials and not with sign-off's figure.

=====================================================  =======  ========  ======  =====
Tree                                                   Buffers  Mean at   Buffer  Power
                                                                SS (ps)   levels  (mW)
=====================================================  =======  ========  ======  =====
release 1.0 settings (24 sinks over 30 um)               1,653     369.0      10   5.00
SLVT gates and switch, 32 sinks over 50 um               1,138     321.9      10   5.16
as above, root BUFx12f                                   1,053     304.1       9   5.17
as above, switch gates beside the clk port               1,066     299.1      10   5.24
as above, root buffers under the gates taken out           --      300.6      10   5.34
32 over 50 um, gates copied to every leaf                  403     298.8       8   6.49
40 sinks over 80 um                                        869     299.0      10   4.82
40 over 80 um, 40 ps skew bound (chosen)                   957     292.0       9   4.96
40 over 80 um, 30 ps skew bound                            844     333.7      10    --
=====================================================  =======  ========  ======  =====

The traces of single registers showed where the latency went. The clock switch gave the tree
its clock 106 ps after the clk pin (an RVT clock gate and merge gate, and the switch 100 um
from the pin). Below that the worst branches were the gated ones: a gate, a root buffer the
builder puts under every gate, and a leaf cost about 80 ps, against 35 ps for an ungated leaf,
so the ungated branches were padded with two to four buffers at one spot to match. The SLVT
gates and switch took 24 ps off, and moving the switch's gates to the pin about 10 ps more.
Removing the root buffers under the gates and evening the tree again did not shorten it,
because the padding stayed. Copying a gate to every leaf took the padding away, but the 823
copies clock their latches in every cycle and cost 1.5 mW more. The builder's results moved by
tens of picoseconds between neighbouring settings (292 against 334 ps for skew bounds of 40
and 30 ps), so the setting was chosen from these runs and not from a trend.

Trial builds
------------

=====  ======================================================================================
Build  Content
=====  ======================================================================================
A      release 1.0's RTL, the new clock-tree stage (chosen settings, SLVT gates, switch at the
       port, chains reordered on the tree), floorplan to GDS
B      as A with the RTL clock gates (``6e41a4b``), synthesis to GDS
C      as B with hold repaired only at ends that miss, setup repaired again after the route
       stage's hold repair, and the port buffers kept (``71dc97d``), clock tree stage to GDS
=====  ======================================================================================

Build A's sign-off ``slack`` check gave +29.1 ps setup and +10.7 ps hold, and its hold cells
were 3,234. Only 240 were on scan inputs (2,755 at release 1.0), but the route stage's hold
repair had added 2,075 cells for 201 ends that failed, by 21.8 ps at most, all in the TAP mode.
A probe of the route stage showed why: by default the repair also pads ends that meet the
margin, and two delay cells sat on a path that had 42 ps of hold before the repair. With
``-hold_missed_only`` the same repair added 307 cells, but one of them cost a capture-mode path
15 ps of setup. Repairing hold to 8 ps at the ends that miss and then setup once more added 355
cells and left +36.7 ps of setup in capture and +8.1 ps of hold on the global routes. Build C
took this recipe on every stage.

Build B showed the RTL gates' saving (below) and a setup loss: the router's slack after the ECO
stage fell to +17.9 ps, at the bank macros' write data. Build C's second setup repair and the
ECO stage's sizing brought it back to +39.5 ps (func) and +38.3 ps (capture) on the router's
extraction.

Figures
-------

Sign-off's power is that of ``signoff run --only power`` on builds A and B and of the eighth
run's whole sign-off on build C (TT, func mode, peak window of ``test=workload``). Cells is the
power less the SRAMs'.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Build A
     - Build B
     - Build C
   * - clock power (mW)
     - 5.851
     - 5.527
     - 5.349
     - 5.368
   * - sequential power (mW)
     - 10.230
     - 10.260
     - 9.787
     - 9.814
   * - combinational power (mW)
     - 11.256
     - 11.172
     - 10.690
     - 11.173
   * - cells (mW)
     - 27.336
     - 26.959
     - 25.826
     - 26.355
   * - clk buffers / leaves
     - 1,680 / 1,288
     - 951 / 726
     - --
     - 855 / 661
   * - clk buffer levels, most
     - 10
     - 9
     - --
     - 9
   * - clk wire (um)
     - 46,359
     - 47,739
     - --
     - 37,524
   * - clk mean arrival at SS (ps)
     - 373.0 (sign-off)
     - 310.9 (tree stage)
     - 302.4 (tree stage)
     - 302.7 (sign-off)
   * - hold cells
     - 4,501
     - 3,234
     - 2,947
     - 1,914
   * - of them on scan inputs
     - 2,755
     - 240
     - --
     - 71
   * - setup func / capture (ps)
     - +39.2 / +33.2
     - +29.1 (sign-off)
     - +17.9 (router)
     - +41.2 / +41.2 (sign-off)
   * - hold at FF (ps)
     - +7.6
     - +10.7
     - +4.6
     - +6.3 (sign-off; router +8.1)

What failed or went unchecked
-----------------------------

The mean clock arrival stays above 280 ps, the clock power above 4.39 mW and the cells' power
above 25.2 mW in every build; the README gives the best figures and what limits them. Build C
draws 0.53 mW more in the cells than build B, which has the same RTL but lost its setup
margin; the difference was not traced, and build B does not keep the margins. Build C's hold at
FF reads +6.3 ps in sign-off, 1.8 ps below the router's +8.1 ps, at SRAM input pins, so it falls
short of release 1.0's +7.6 ps (see the eighth run). None of the trial builds ran from a clean
checkout. The tree trials' power figures are estimates of the clock cells alone.
