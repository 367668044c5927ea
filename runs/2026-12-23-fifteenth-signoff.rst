Fifteenth run: release 1.2's ungated clock leaves merged, clock power back under release 1.1's
===============================================================================================

The fourteenth run's layout of release 1.2 kept release 1.0's timing margins and release 1.1's
mean ``clk`` arrival, but its ``clock_power_mw`` (5.47) stayed over release 1.1's 5.368, and its
whole sign-off was stopped before ``goals`` had judged it. This record covers where that clock
power went, the trials of the tree stage that followed, the tree stage that merges the ungated
leaves, and the fifteenth run: ``make final-1.2`` at ``54d6905`` and the whole ``make signoff``
of that layout.

Where the clock power went
--------------------------

The power check's instance table, summed over the cells of the ``clk`` tree and split by where
each cell sits, as a walk of the tree outside the build (not committed) placed them. The power
check's ``clock_power_mw`` also counts the ``pclk`` and ``tck`` trees and the clock switches,
which did not change.

.. list-table::
   :header-rows: 1

   * - Part of the ``clk`` tree
     - Fourteenth run's tree: cells, mW
     - Fifteenth run's tree: cells, mW
   * - leaf buffers of ungated registers
     - 86, 0.92
     - 52, 0.75
   * - buffers above them, up to the core clock switch
     - 81, 1.16
     - 81, 1.12
   * - the macros' clock feeds
     - 40, 0.55
     - 40, 0.55
   * - unit clock gates
     - 173, 0.34
     - 173, 0.34
   * - buffers behind the unit clock gates
     - 578, 2.50
     - 578, 2.48
   * - the ``clk`` tree
     - 5.47
     - 5.24

About 1,400 of ``clk``'s 14,700 registers sit behind no unit clock gate, so their leaves run in
every cycle. On release 1.2's placement the tree builder split them into 86 leaves of 16
registers on average, most of them only a few microns across, where release 1.1's tree drove
about as many registers from 52 leaves. A leaf of ungated registers switches in every cycle, so
each leaf that the merge removes saves its whole power.

Trials
------

The tree stage was tried on the fourteenth run's scan-stitched database, stopped after the tree.
Each trial was judged by the mean arrival at the ``clk`` registers (SS, placement parasitics)
and by an estimate of the tree's power made outside the build: OpenSTA's power of each tree cell
at TT, scaled by the share of the workload in which its unit clock gate stays open, read from an
earlier activity file. The estimate is a guide only (4.58 mW for the fourteenth run's tree, whose
sign-off figure is 5.47), and its scripts were not committed.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Mean ``clk`` arrival
     - Estimate
     - Ungated leaves
   * - the fourteenth run's (ICGx5, 56 over 110 um)
     - 297.9 ps
     - 3.87 mW
     - 86
   * - ICGx5, 40 over 80 um
     - 304.5 ps
     - 3.51 mW
     - 57
   * - ICGx8DC gates, two cluster settings
     - 291.4, 289.8 ps
     - 4.86, 4.88 mW
     - not counted
   * - the gated branches built first, the ungated ones in a second call
     - 306.4 ps
     - 3.83 mW
     - all rebuilt
   * - the root nets named to the builder
     - 343.6 ps
     - not counted (gated branches unbalanced)
     - not counted
   * - ungated leaves under one driver merged, at most 40 registers over 40 um
     - 298.1 ps
     - 3.73 mW
     - not counted
   * - the same, at most 48 over 50 um (chosen)
     - 298.2 ps (latest 311.8 ps)
     - 3.67 mW
     - 52
   * - the same, at most 56 over 60 um
     - 298.3 ps (latest 318.1 ps)
     - 3.65 mW
     - not counted

Merging gated leaves too saved about 0.01 mW more in the estimate and was left out. The merge
keeps the first leaf buffer of each joined group, moves it to its registers' centroid and hangs
the others' registers on it (``merge_clock_leaves`` in ``flow/cts_1_2.tcl``, ``bad2095``).

Release 1.2's tree stage
------------------------

In the first layout with the merge, run straight after the tree and before the macros' clock
feeds, the feeds aimed at 272 ps in place of 278 ps, the macros were clocked 11 ps earlier, and
setup at a bank macro's address came out 26.8 ps worse. The merge therefore runs at the first
detailed placement after the tree, once the feeds are in (``54d6905``). The tree stage of the
fifteenth run's layout, as the stage's own report gives it:

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, SS)
     - Fourteenth run
     - Fifteenth run
   * - ungated leaves merged
     - none
     - 34 of 86
   * - mean ``clk`` arrival, latest
     - 302.8 ps
     - 303.1 ps, 319.5 ps
   * - macros' mean ``clk`` arrival
     - 301.6 ps
     - 301.6 ps
   * - port registers from the mean
     - not recorded
     - 14.8 ps
   * - the estimate above
     - 4.58 mW
     - 4.38 mW

After the ECO round the router's extraction read setup +38.9 ps (func) and +37.6 ps (capture)
and hold +12.2 ps at FF; the round sized 7 and then 4 cells for setup and changed 68 cells in
all, and 135 nets were routed again. The route stage left 515 tracks of overflow on 494 edges,
none of them short, and the router's DRC ended with 0 markers.

Fifteenth run
-------------

``make final-1.2`` at ``54d6905`` gave the layout, and ``make eco-handoff-publish`` wrote its
timing models, committed at ``a0ec3c6``. A first ``make signoff`` at ``a0ec3c6`` was cut off
with the session, after 24 checks had passed (``frozen`` and ``antenna`` not applicable) and while
the port audit of the tap mode still ran; its record check had already written the layout's 25
figures into ``runs/signoff.csv``.

The machine was then replaced, so the fifteenth run rebuilt everything from the committed files
into an empty build folder. ``make signoff`` (``signoff run signoff/maritsa_vaf_1_2.toml -j 8
--record``, then the own checks) ran on the files of ``b8b0347``, which removes the goal row of
``clock_power_mw`` from ``signoff/pending``. ``make final-1.2`` took 20 minutes from synthesis
to the views, and its stage reports gave the same figures as the layout of ``54d6905`` had in
the earlier session (tree stage mean 303.1 ps, ECO round setup +38.9 ps and hold +12.2 ps). The
sign-off took 90 minutes (12:09 to 13:39; the port audits took longest, the tap mode's from
12:49 to 13:39, with nothing else on the machine but ``make handoff`` at a lower priority).

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5396 s
   PASS  clocks       49 of 49 items passed, 5397 s
   PASS  constrained  40 of 40 items passed, 5397 s
   PASS  sdc          49 of 49 items passed, 5398 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS maritsa_vaf_1_2: 29 passed; not applicable: frozen, antenna, levels, faults, record

and then ``sign-off command exit 0, own checks exit 0``. The record it wrote equals the one that
the cut-off run had written, which is committed at ``52d54e4``.

``goals``, as the run gave them:

.. code-block:: text

   setup_slack_ns                 0.046704 (at least 0.0332)
   setup_slack_func_SS_ns         0.046704 (at least 0.0392)
   hold_slack_ns                  0.009717 (at least 0.0076)
   clock_arrival_clk_func_SS_ns   0.30037 (at most 0.3027)
   clock_power_mw                 5.2871 (at most 5.368)

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourteenth run
     - Fifteenth run
   * - setup at SS, worst mode
     - +50.1 ps (func, capture); mbist +64.2 ps
     - +46.7 ps (func, capture, mbist; ``l2_rdata[242]`` to ``u_l2_port.r_pin[253]``); tap
       +487.6 ps, shift +4,220 ps
   * - hold at FF
     - +10.5 ps
     - +9.7 ps (shift, capture, mbist); func +11.3 ps
   * - mean ``clk`` arrival at SS
     - 299.4 ps (from the slack check)
     - 300.4 ps (``clock_arrival_clk_func_SS_ns``)
   * - ``clock_power_mw``
     - 5.47 (the power check's instance table)
     - 5.287
   * - power, cells' share
     - about 106.0, 26.24 mW
     - 105.73, 25.96 mW
   * - drop VDD / VSS
     - 1.68% / 2.27%
     - 1.68% / 2.27%
   * - port registers from the ``clk`` mean at SS (own check, bar 30 ps)
     - 19.4 ps
     - 20.3 ps (the clocks check: 19.4 ps, bar 50 ps)
   * - cells synthesized and placed, SLVT share
     - 70,615, 80,293, 6.3%
     - 70,601, 80,423, 4.7%
   * - ``clk`` tree (own check): buffers, leaves, buffer levels
     - 756 from the tree builder, at most 9 levels
     - 748, 569 leaves, at most 9 levels (mean 7.32)
   * - delay cells
     - 1,357
     - 1,358
   * - standard-cell area, routed utilization
     - 12,532 um2
     - 12,386.8 um2, 57.4%

Own checks (``make -k eco-own-checks eco-bench-rejects eco-mbist-status
eco-mbist-status-rejects``, in the same ``make signoff``): every one passed, and every
``-rejects`` target failed on its fault. Among them: the port registers' clocks (``clk`` 20.3 ps
from the mean at SS, 12.4 ps at FF), the SLVT share (4.7%), the floorplan and scan rules
(16 chains of 933 to 934 flops), the clock trees (``clk`` at most 9 buffer levels, ``pclk`` 2,
``tck`` 5), and ``power-breakdown`` on this run's report (cells 25.963 mW: scan flops 9.822,
clock-tree buffers 4.939, other buffers and inverters 5.874, other logic 4.823, clock gates
0.344, delay cells 0.137).

``make handoff``, run beside the sign-off at a lower priority: ``hand-off views and read-back
exit 0, simulations exit 0``. The SS model lies at most 1.44 ps optimistic and 36.97 ps
pessimistic of flat timing, the FF model 1.06 and 18.65 ps (bounds 3 and 50 ps, 3 and 30 ps).
``make eco-handoff-accuracy`` wrote ``views/1.2/accuracy.rst`` from those comparisons.

Release run
-----------

``make release JOBS=7`` (``signoff run signoff/maritsa_vaf_1_2.toml -j 7 --release --out
build/signoff/release``) ran in a clean clone of ``52d54e4``, whose sign-off inputs equal those
of ``b8b0347`` (the commits between them change the layout picture, the views' README and
accuracy tables, and commit the record), with a copy of the build folder's release 1.2 stages
and the lock beside it. No layout stage was redone; ``make eco-handoff-views`` wrote the timing
models again, byte for byte equal to those in ``views/1.2``. It ran beside the fifteenth run's
``make signoff`` and took 90 minutes (13:07 to 14:37):

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS maritsa_vaf_1_2: 30 passed; not applicable: frozen, antenna, levels, faults

with ``report.json`` marked as a release. ``record`` found every figure equal to the committed
record. A CI rehearsal (``.ci/run`` in a clean clone of ``dda09a4``, an empty build folder and an
empty ``HOME``) gave ``function 0 eco function 0 layout 0 equivalence 0 early 0`` in 464 s; a
first attempt that shared its build folder with the leftovers of a stopped one failed on those
and is not counted.

What was not run or not judged
------------------------------

- Release 1.1's own targets stay missed (``signoff/pending``): mean ``clk`` arrival 300.4 ps
  against 280 ps, ``clock_power_mw`` 5.287 against 4.39, cells' power 25.96 mW against 25.2 mW.
- The two mutants that survive (bit 31 of an event counter, bit 0 of ``s2_stream``), as before.
