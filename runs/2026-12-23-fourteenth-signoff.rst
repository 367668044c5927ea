Fourteenth run: release 1.2 with its two RTL mends completed, laid out again to release 1.0's margins
======================================================================================================

Release 1.2 as signed off in the thirteenth run had two RTL mends that left their fault in
place, and its layout gave up margins that releases 1.0 and 1.1 had stated (setup +29.8 ps
against +33.2 ps, hold +7.0 ps against +7.6 ps, mean ``clk`` arrival 312.5 ps against 302.7 ps,
``clock_power_mw`` 5.644 against 5.368). This record covers the mends and their tests, four
trial layouts judged by ``signoff run --only slack,power,goals``, and the fourteenth run, the
whole ``make signoff`` of the result.

RTL mends
---------

An R beat for an idle miss entry waited in the L2 port's pin flops or skid while the entry's
read was loaded, and the fill then took it as data, because its verdict held only "early" and
the outstanding bit was read at the take. The new case in ``test=strides`` (idle-entry
``l2_rid``) failed on that RTL in 3 of its 8 rounds:

.. code-block:: text

   BENCH FAIL: strides: cycle 19806 (19806.0 ns): idle-entry l2_rid: the half-warp of the line returned the data of the stray beat (line requested 11 cycles after the answers)

The port now takes the whole verdict in the beat's first cycle in the pin flops, from a second
lookup of the miss table's outstanding bits indexed by the pin flops, and keeps it with the
beat; a beat of the same ``l2_rid`` taken ahead of it clears it.

With the miss table full, every lookup that merged into a pending way stalled while any beat
sat in the fill buffer. The new case in ``test=hazards`` (full-table stream) measured sector-3
merges at 29 to 42 cycles from acceptance with beats streaming, against 11 with nothing
streaming. Now a way loses its entry only while a fill-buffer slot holds the beat that freed it
(the miss table tells the fill at the take), unless the update ahead requests the same way, and
all 13 offsets read 11 cycles.

``make eco-bench-rejects`` rejects all 14 deliberate faults, the two old mends among them
(``eco_r_beat_judged_late``, ``eco_merge_fill_busy``). The 12 sign-off bench runs pass on the
patched copy, and ``make eco-function`` (design, bench, coverage, mutants) passed.

Trees on release 1.2's placement
--------------------------------

The first trial layout, the thirteenth run's flow on the mended RTL, read a mean ``clk``
arrival of 309.7 ps and 5.876 mW of clock power. At the tree stage the stock settings built 951
buffers and 41.5 mm of wire on release 1.2's placement, against 834 and 35.0 mm on release
1.1's. The gated groups of the tag sets (64 gates of 67 registers) lie about twice as spread
(w + h of 150 to 166 um against about 70 um), and the tree builder reached the clock gates at
about 245 ps, against 225 ps on release 1.1's tree, with a buffer behind every ICGx2 ahead of
its leaves. The ungated branches are padded to that latency, and they run every cycle.

The tree stage was tried on the first layout's scan-stitched database, stopped after the tree,
with the mean arrival at the registers and OpenSTA's ``Clock`` group power at SS (default
activity) as a guide. The same stage on release 1.1's database gave 296.5 ps and 7.41 mW.

.. list-table::
   :header-rows: 1

   * - Tree settings (clusters of registers over um)
     - Mean ``clk`` arrival
     - ``Clock`` group power
     - Buffers
   * - stock: ICGx2, 40 over 80, skew bound 40 ps
     - 312.1 ps
     - 8.34 mW
     - 951
   * - 48 over 100, 56 over 110, 64 over 120
     - 307.7, 299.9, 319.5 ps
     - 8.25, 8.44, 7.77 mW
     - 922, 956, 860
   * - skew bound 57 ps (the builder's own hint)
     - 327.7 ps
     - 7.90 mW
     - 910
   * - ICGx4, ICGx5, ICGx8DC
     - 303.3, 304.5, 291.4 ps
     - 7.66, 7.47, 8.25 mW
     - 814, 762, 828
   * - ICGx5, 56 over 110 (chosen)
     - 297.9 ps
     - 7.57 mW
     - 756
   * - the same with LVT leaves
     - 300.6 ps
     - 7.20 mW
     - 769

Higher effort, a longer or shorter buffer distance, gate copies and a looser slew aim did not
help. Full layouts from the chosen trees, judged by the sign-off command:

.. list-table::
   :header-rows: 1

   * - Trial layout
     - Setup at SS
     - Hold at FF
     - ``clock_power_mw``
     - Mean ``clk`` arrival
   * - first: the thirteenth run's flow
     - +42.7 ps
     - +7.5 ps
     - 5.876
     - 309.7 ps
   * - second: ICGx5, 56 over 110, ECO hold margin 12 ps
     - +32.7 ps
     - +10.0 ps
     - 5.516
     - 299.4 ps
   * - third: the second with LVT buffers on the ungated branches and four busy gated ones, setup
       sized to 36 ps in the ECO round
     - +53.1 ps
     - +9.5 ps
     - 5.434
     - 304.1 ps, port registers at +31.9 ps
   * - fourth: the second with twice the spacing on every clock wire, setup sized to 36 ps
     - +30.1 ps
     - +10.5 ps
     - 5.472
     - 299.4 ps

The mean arrival is the mean of the ``clk`` register arrivals in the slack check's func
mode at SS (sign-off's own figure comes from the ``clocks`` check, which these runs left out;
the same mean over the thirteenth run's report equals its ``clock_arrival_clk_func_SS_ns``,
312.47 ps). In the fourth layout the ECO round's hold repair took setup from +54.0 to +18.0 ps
by the router's extraction, so the round now sizes the last setup paths again after hold
repair, and repairs hold once more for any end that the sizing took below its margin. The
LVT branches saved 0.08 mW but delayed the mean by 4.7 ps and put 27 port registers behind
``u_l2_port.u_r_pin_gate`` over the project's 30 ps bar, so they were left out.

Clock power stays over its goal: the tree's buffers spend 2.1 mW inside them and 3.0 mW on
the clock pins of 14,741 registers and about 40 mm of wire, and none of the three attempts
(stronger gates and larger clusters, LVT branches, spaced wires) took it under 5.368 mW without
giving up the mean arrival. It stands in ``signoff/pending``.

Fourteenth run
--------------

``make final-1.2`` at ``ffe1a42`` (the fourth layout's tree, and the ECO round that sizes the
last setup paths again after hold repair) gave the layout; its views were published and
committed at ``d26f359``, where ``make signoff`` ran. The router's extraction read setup +42.1 ps
and hold +12.1 ps after the ECO round (6 buffers and inverters sized up, 55 cells new, resized
or moved). ``make handoff`` and the own checks ran beside the sign-off.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        120 of 120 items passed, 1077 s
   PASS  power        5 of 5 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  mutants      2 of 2 items passed, 2059 s

The run did not end. At the session's end the ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks were still waiting on the port audit of the tap mode, which had searched
307 of its 984 ports after the exceptions (the other four modes had finished), at about 22 ports
a minute; ``make handoff``, the own checks and a CI rehearsal had shared the cores with it for an
hour. The run was stopped, so it gave no verdict and wrote no record, and ``goals`` did not
judge the layout. The other 24 checks passed, with ``frozen`` and ``antenna`` not applicable.
The figures below are read from the finished checks' own reports: slack from each mode's
``sta.tsv``, the mean arrival as the mean of its ``clk`` register arrivals in func at SS (over
the thirteenth run's report the same mean equals its ``clock_arrival_clk_func_SS_ns``), and the
clock and cells' power as sums over the power check's instance table (on the second trial
layout those sums lay within 0.004 mW of the run's figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Thirteenth run
     - Fourteenth run
   * - setup at SS, worst mode
     - +29.8 ps (capture)
     - +50.1 ps (func, capture); mbist +64.2 ps
   * - hold at FF
     - +7.0 ps
     - +10.5 ps (``u_bank_array.g_bank[3].u_bank.u_macro/ce_in``)
   * - mean ``clk`` arrival at SS
     - 312.5 ps
     - 299.4 ps
   * - ``clock_power_mw``
     - 5.644
     - 5.47 (the power check's instance table)
   * - cells' power
     - 25.95 mW
     - 26.24 mW
   * - drop VDD / VSS
     - 1.68% / 2.27%
     - 1.68% / 2.27%
   * - port registers from the ``clk`` mean at SS (own check, bar 30 ps)
     - 22.5 ps
     - 19.4 ps
   * - cells synthesized and routed, SLVT
     - 69,748, 79,416, 10.9%
     - 70,615, 80,293, 6.3%
   * - ``clk`` buffers from the tree builder, buffer levels
     - not recorded
     - 756, at most 9

``make handoff``: ``hand-off views and read-back exit 0, simulations exit 0``. The SS model lies
at most 1.36 ps optimistic and 36.46 ps pessimistic of flat timing, the FF model 0.61 and
18.36 ps (bounds 3 and 50 ps, 3 and 30 ps). The CTL view's chains hold 934 flops (chains 0 to 9)
and 933 (10 to 15).

The own checks (``make -k eco-own-checks eco-bench-rejects eco-mbist-status
eco-mbist-status-rejects``) ran beside the sign-off and passed, each ``-rejects`` target failing
on its fault, but for ``power-breakdown``, which reads the run's ``report.json`` and found none
yet. A CI rehearsal of ``d26f359`` (``.ci/run`` in a clean clone with an empty build folder and
HOME) gave ``function 0 eco function 0 layout 0 equivalence 0 early 0`` in 10.7 minutes.

What was not run or not judged
------------------------------

- The whole sign-off verdict, ``goals`` among it, and the figure record: ``make signoff`` must
  run again to its end on this layout (about 50 minutes with nothing beside it).
- ``power-breakdown``, which reads the run's ``report.json``.
- ``clock_power_mw`` stays over release 1.1's 5.368 mW (``signoff/pending``), and release 1.1's
  three own targets stay missed.
- ``make release`` has not run on release 1.2.
