Power breakdown of release 1.0
==============================

This record says where the 107.2 mW of release 1.0 go, before any change of release 1.1. It
reads the files of the seventh run (``make signoff`` at ``1d8f682``, see
:doc:`2026-12-21-seventh-signoff`): the sign-off report, its power folder (the timer's power
of every instance at TT in the func mode, over the peak window of the testbench's workload run,
and the clock and sequential groups) and the final netlist and DEF. No stage was rerun.

How it was run
--------------

The two new scripts ran on the release build folder through the targets of ``scripts/power.mk``,
which was given to make beside the Makefile, with that folder in ``POWER_SIGNOFF_DIR`` and
``FLOW_DIR``:

.. code-block:: text

   make -f Makefile -f scripts/power.mk power-breakdown \
     POWER_SIGNOFF_DIR=<release build>/signoff/maritsa_vaf FLOW_DIR=<release build>/flow
   make -f Makefile -f scripts/power.mk clock-tree-report FLOW_DIR=<release build>/flow

Both exited 0, in 15 s and 13 s. ``power_breakdown.py`` matched sign-off's four groups and its
total within 0.005 mW (``power breakdown: PASS``). ``clock_tree_report.py`` found clk at exactly
its bound of 10 buffer levels and pclk at 3 against 5 (``clock trees: PASS``). The rejects
targets failed on their bad inputs as they must. ``power-breakdown-rejects`` rejected a power
table with one row whose parts miss its total, a broken line and a report whose clock group
differs by 0.01 mW, and passed the mended table. ``clock-tree-rejects`` rejected a small DEF
with twelve buffers between the core switch and one register (``FAIL: clk has 1 of 3 sinks
more than 10 buffer levels below its root, the deepest at 12``).

Sign-off's groups
-----------------

Sign-off puts each instance in one of four groups: macro for the SRAMs, clock for every cell
with a clock on an output (tree buffers, clock gates, the switches' merge gates), sequential for
the registers, and combinational for the rest. To each macro it adds the specification's figure
(``power.macro_mw`` of the sign-off configuration: 3.5 mW for a data bank, 0.8 mW for a tag
macro, 1.2 mW for a queue macro). ``report.json`` holds:

.. code-block:: text

   power_mw 107.21208459356917
   macro_power_mw 79.87595120109617
   sequential_power_mw 10.229663146988338
   combinational_power_mw 11.25568333915125
   clock_power_mw 5.850786906332672

================  =========  =======  =====
Group             Instances  mW       %
================  =========  =======  =====
clock                 1,880    5.851    5.5
sequential           15,021   10.230    9.5
combinational       173,847   11.256   10.5
macro                    14   79.876   74.5
total               190,762  107.212  100.0
================  =========  =======  =====

The combinational count holds 106,207 fill, decap, tap and tie cells without power. The macro
group is the SRAM views' own 46.276 mW plus the 33.600 mW that sign-off adds:

=================  ======  ==================  ==============  ==============
SRAM               Copies  Views, each (mW)    Added, each     Counted, all
=================  ======  ==================  ==============  ==============
fakeram_256x128         8  2.933 to 3.045      3.5             51.875
fakeram7_64x28          4  2.830 to 2.832      0.8             14.522
fakeregfile_64x64       2  5.533 to 5.546      1.2             13.479
=================  ======  ==================  ==============  ==============

Standard cells by class
-----------------------

The 84,541 standard cells with power take 27.336 mW. A cell's class comes from its kind and
from sign-off's group, so a buffer counts with the tree only when sign-off puts it in the clock
group.

=================================  ======  ======  =====
Class                              Cells   mW      %
=================================  ======  ======  =====
scan flops                         14,906  10.207   37.3
other flops and latches               115   0.023    0.1
clock-tree buffers and inverters    1,716   5.687   20.8
clock gates (ICG)                     164   0.160    0.6
delay cells (HB)                    4,341   0.220    0.8
other buffers and inverters        21,359   6.186   22.6
other logic                        41,940   4.853   17.8
=================================  ======  ======  =====

The clock group is the 1,716 tree buffers and inverters, 162 clock gates and the two merge gates
of the clock switches. The other two clock gates are the switches' ``tck`` gates, which sign-off
puts in the combinational group (17 nW each). The other buffers and
inverters are mostly timing repair's: the 6,729 ``rebuffer`` cells alone take 4.127 mW, against
1.107 mW for the 13,155 buffers and inverters from synthesis.

Standard cells by unit
----------------------

A register belongs to the first level of its name, with ``g_lane[k]`` folded into the unit below
it (``u_addr_gen``). Clock gates carry their unit in their names. A clock buffer goes with the
unit that holds most of the registers below it, so the upper tree counts with ``u_tag_pipe``.
Every other cell goes with the nearest named registers or macros that it drives, found by a
breadth-first walk forward through the netlist, and with the unit of most of them when they
differ. Gated flops are those with a clock gate between them and the root.

==============  ======  =====  =======  ======  ========  ======  ========  =====  =====
Unit            Flops   Gated  Flop mW  Clock   Clock mW  Other   Other mW  mW     %
==============  ======  =====  =======  ======  ========  ======  ========  =====  =====
u_bank_array     1,236  1,024    1.548     122     0.912  10,347     3.979  6.439   23.6
u_tag_pipe       5,028  4,288    1.365     954     1.276  23,472     1.600  4.241   15.5
u_addr_gen       1,664  1,632    1.875     178     1.092  12,098     0.560  3.527   12.9
u_crossbar         632    512    0.642      34     0.231   4,243     2.049  2.922   10.7
u_l2_port          707    581    0.889      63     0.390   2,317     1.159  2.438    8.9
u_ret_port       1,660  1,638    1.057     106     0.348   2,818     0.491  1.896    6.9
u_coalescer        642    627    0.693      43     0.256   2,212     0.136  1.085    4.0
u_fill             543    512    0.542      33     0.190   1,466     0.341  1.073    3.9
u_lookup_queue     232      0    0.340      23     0.266   1,030     0.209  0.815    3.0
u_req_port         538    534    0.372      70     0.246   1,488     0.122  0.740    2.7
u_miss_table       750    560    0.295     103     0.241   1,546     0.183  0.719    2.6
u_apb_slave        322      0    0.272      26     0.169   1,764     0.038  0.479    1.8
u_desc_table       659    650    0.146      76     0.105     954     0.052  0.303    1.1
u_prefetch         173    128    0.102      20     0.065     510     0.117  0.284    1.0
others             232      1    0.090      29     0.065     769     0.018  0.172    0.6
not assigned         0      0    0.000       0     0.000     609     0.205  0.205    0.7
==============  ======  =====  =======  ======  ========  ======  ========  =====  =====

The others are ``u_mbist``, ``u_wrapper``, ``u_tap``, the two clock switches and the two reset
synchronizers. The 609 cells not assigned reach no register or macro, only output ports: the
360 ``output`` buffers and the buffers, hold cells and gates in front of them.

Clock trees
-----------

Each tree is counted from its root: the merge gate of ``u_core_switch`` for clk, that of
``u_apb_switch`` for pclk and the ``tck`` port. Sinks are the registers' clock pins and the SRAM
clock pins (``clk``, ``rclk``, ``wclk``). A leaf is a buffer that drives at least one sink. Wire is
the length of every routed segment in the DEF on the tree's nets. Summed over all nets of the DEF,
the same count gives 837,293.63 um, which equals sign-off's ``wire_length_um``.

===========================  ==========  ==========  ==========
Tree                         clk         pclk        tck
===========================  ==========  ==========  ==========
sinks                        14,724      213         96
of which SRAM clock pins     16          0           0
buffers and inverters        1,680       20          12
leaf buffers                 1,288       12          9
sinks per leaf, mean / max   11.4 / 24   17.8 / 24   10.7 / 22
buffer levels, max / mean    10 / 7.99   3 / 3.00    4 / 3.15
levels with gates, max       10          3           4
clock gates                  160         0           2
sinks behind a gate          12,687      0           0
routed wire (um)             46,359      600         469
of it on leaf nets (um)      23,040      267         172
===========================  ==========  ==========  ==========

On clk, 3,586 sinks sit 7 buffer levels below the switch, 8,310 at 8, 2,248 at 9 and 580 at 10. The
clock gates sit 4 to 7 buffer levels down (one at 4, 60 at 5, 65 at 6 and 34 at 7). They clock 11
to 398 registers each, 67 in the median. The 44 repeaters that feed the SRAM clock pins from the
tree are counted with it, and their nets hold 1,092 um of the wire. Ahead of each switch the port
drives the switch's own two flops and its clock gate through two buffers. The two ``tck`` gates of the
switches are the tck tree's gates, and their outputs go only to the merge gates.

Sign-off's mean clock arrival at the registers (``clock_arrival_*`` in ``report.json``, func mode)
is:

=======  =====  =====  =====
Clock    SS     TT     FF
=======  =====  =====  =====
clk      373.0  281.9  233.3
pclk     175.4  130.2  106.3
tck      104.4   81.5   69.6
=======  =====  =====  =====

The figures are in ps. In the tap mode ``tck`` also reaches the core registers through the
switches, and its mean arrival is 426.4 ps at SS.

What looks wasteful
-------------------

The clock-tree buffers take 5.687 mW, 21% of the standard cells' power and more than all of the
synthesized logic, and 5.613 mW of it is on clk (0.38 uW a sink). Every clock gate sits at least
four buffer levels below the switch. The 259 buffers of clk that are not behind a gate (the
trunk above the gates, the branches to ungated registers and the SRAM feeds) therefore run in
every cycle whatever the enables do, and they take 2.807 mW, half of the tree. The 44 repeaters
of the SRAM clock feeds take 0.566 mW of it, about 35 uW for each of the 16 SRAM clock pins.

2,220 scan flops are clocked in every cycle, and they take 2.910 mW, 1.31 uW each against 0.58 uW
for a gated flop. The largest are in ``u_tag_pipe`` (740 flops, 1.125 mW), ``u_lookup_queue``
(all 232, 0.340 mW), ``u_apb_slave`` (316 on pclk, which has no gate), ``u_bank_array`` (212),
``u_miss_table`` (190), ``u_l2_port`` (126) and ``u_crossbar`` (120).

Timing repair's 6,729 ``rebuffer`` cells take 4.127 mW, 15% of the standard cells' power, about
as much as the 41,269 logic cells from synthesis (4.647 mW).

The SRAMs take 74.5% of the total. Their views give 46.3 mW, more than the specification's
33.6 mW, and sign-off adds the specification's figure to each copy, so they count at 79.9 mW.
The queue macros' views alone give 5.5 mW each against the specification's 1.2 mW.

Figures that differ from earlier counts
---------------------------------------

Rough figures for this layout that came before this record gave clk 14,710 sinks, 1,653
buffers, 1,328 leaves, 17 levels and about 43,789 um of wire, and 1,715 tree buffers against
21,360 other buffers and inverters. The figures above differ as follows:

- The class counts differ by one cell, an inverter of the tck tree (``_082240_``) that sign-off
  puts in the clock group. It counts with the tree here.
- 14,710 is sign-off's own count of clk's registers (14,724) less the 14 macros. It includes
  the two flops of ``u_core_switch`` that sit ahead of the switch. Below the switch there are
  14,708 register clock pins and 16 SRAM clock pins.
- The 1,680 buffers include the 44 SRAM feed repeaters. 1,653 was not reproduced.
- A leaf here must drive a register or an SRAM pin. 54 more buffers drive only clock gates,
  and the tree builder names 1,317 buffers of this tree ``clkbuf_leaf_*``. 1,328 was not
  reproduced.
- No path below the switch has more than 10 buffers, or 10 cells counting the gates. From the
  clk port the most is 14 cells (two buffers, the switch's clock gate and its merge gate ahead
  of the 10). 17 was not reproduced.
- The wire count agrees with sign-off's total, as said above. 43,789 um was not reproduced.

What was not checked
--------------------

The power is sign-off's, at TT over one window of one workload, and this record only sorts it.
The SRAM figures rest on typical views of stand-in macros and on the specification's figure, so
they are estimates, and so is the share of every other class. The unit of a cell that drives
registers of several units is a majority vote, and ties go to the first unit name in
alphabetical order. No figure was compared with a second power tool, and the effect of moving
clock gates up the tree or of gating more registers was not estimated.
