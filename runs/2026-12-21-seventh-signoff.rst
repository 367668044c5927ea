Seventh run: the release run
============================

The seventh run is the run of release 1.0: the layout of the frozen outline, built from an
empty build folder, one ``make signoff``, one ``signoff run signoff/maritsa_vaf.toml --release``
and one ``make handoff``, all on the same layout and on commits that differ only in the views,
the record and the scripts named below.

How it was run
--------------

1. A clean checkout of ``8c44053`` (RTL with the last-use fix, the frozen core in the floorplan)
   ran ``make final`` from an empty build folder: synthesis to GDS in 35 minutes (23:49 to
   00:24), then ``make handoff-views handoff-publish``. The abstract and the two models are
   committed as ``1d8f682``. ``make ctl`` stopped on that netlist (see "CTL writer" below); the
   writer was fixed (``506bccb``), and the CTL view it wrote equals the committed one.
   ``e6ae981`` adds ``make release``.
2. That checkout was brought to ``1d8f682``. The commits in between change the views, the CTL
   writer and its test, and the Makefile, none of which a layout stage reads, so ``make
   signoff JOBS=7`` redid no stage and ran the whole sign-off under ``--record`` and then every
   own check with its ``-rejects`` target.
3. A second checkout, with a copy of the build folder, ran ``signoff run --only
   bench,size,placement,routing,power,slack,goals --record`` (all pass, 38 minutes) so that the
   release run could start before the whole run had written its record. Its figures are
   committed as ``421eee6``; the four figures of the port audits (timed and excepted
   endpoints, exceptions, maximum delays) stayed those of the fifth run in that file.
4. That checkout, brought to ``421eee6``, ran ``make release JOBS=7``, that is ``signoff run
   signoff/maritsa_vaf.toml -j 7 --release``, beside the whole run of step 2.
5. A third checkout of ``421eee6``, with a copy of the build folder without the sign-off
   folders, ran ``make handoff``.

The build folders lay under ``/var/cache``; nothing in them is committed. The two sign-off runs
ran side by side on the machine's 15 cores and 47 GB and still took less time than the fifth
run (209 and 207 minutes against 242; the tap audit 91 and 85 minutes against 118). A CI
rehearsal (``.ci/run`` with an empty ``HOME`` in a clean checkout of ``421eee6``) ran beside
them and passed (``function 0 layout 0 equivalence 0 early 0``, 02:45 to 03:04).

Verdicts
--------

``make signoff`` at ``1d8f682``: ``SIGNOFF PASS maritsa_vaf: 28 passed; not applicable: lock,
frozen, antenna, levels, faults, record``, after 209 minutes of sign-off (00:45 to 04:14), and
then ``sign-off command exit 0, own checks exit 0`` at 04:21. Every own check passed and every
``-rejects`` target failed on its bad input: the reset check on the RTL and the final netlist
(21 of 21 each), the flush of all 16 chains, MBIST on all 14 macros, the port registers' clock
arrival (within 13.9 ps of the mean at SS, 11.1 ps at FF), the peak fill rate (0.7760 R beats a
cycle with L2 offering one every cycle), the SLVT share (13.2%), the floorplan, scan and layer
rules, the five scan patterns, the CTL view and the wrapper simulation (62 of 62). ``record``
wrote 25 figures to ``runs/signoff.csv``, which is committed (``d2661de``); against the partial
record of step 3 only ``timed_endpoints`` moved (156,209 to 158,909, 1.7%), since the last-use
fix's flops add endpoints, and the other audit figures are unchanged (26 exceptions, 3,100
excepted endpoints, 36 ns of maximum delays).

``make release`` at ``421eee6`` (``signoff run signoff/maritsa_vaf.toml -j 7 --release``):
``SIGNOFF PASS maritsa_vaf: 29 passed; not applicable: lock, frozen, antenna, levels, faults``,
after 207 minutes (01:03 to 04:29), with ``report.json`` marked as a release. It passed the same
28 checks as the whole run and ``record`` (27 of 27 figures within 2% of the committed record,
or of 2% of the period for a slack); ``timed_endpoints`` was 158,909 against the 156,209 that
the partial record still held from the fifth run, 1.7% apart. No row stands in
``signoff/pending``, and the release bars allow none. Its audits: shift 01:47 to 03:01, func
01:47 to 03:03, capture 01:47 to 03:06, mbist 03:01 to 04:07, tap 03:03 to 04:29.

``lock`` is not applicable in a checkout that has no lock folder beside it. In the working
copy, which has one, ``signoff lock`` gave ``LOCK PASS`` (no locked file missing or changed).

.. list-table:: ``make signoff`` at ``1d8f682``, sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - rebuilt
     - 3 of 3: the committed abstract and both models equal the ones built from this layout
   * - placement, design, size, structure, grid, equiv, lvs, coverage, rtl, electrical,
       parasitics, bench (17 items), corners, routing, macros, gatesim, power, drc
     - pass; coverage 99.86% of lines and 99.68% of branches
   * - crossings
     - 18 of 18
   * - slack
     - 120 of 120: setup +33.2 ps at SS in capture, +39.2 ps in func and mbist; hold +7.6 ps
       at FF
   * - ir
     - VDD 1.68% (11.8 mV), VSS 2.28% (16.0 mV), at 107.2 mW, against 2.4%
   * - mutants
     - 29 of 30, control mutants 20 of 20; the survivor is bit 0 of the stream number after
       the descriptor read (equivalent, design review Q2)
   * - clocks, sdc, constrained, exceptions
     - 49 of 49, 49 of 49, 40 of 40 and 3 of 3; 26 exceptions cover 3,100 endpoints
   * - goals
     - 5 of 5: 1.0 lookups and 32 B a cycle on hits, die 44,690.8 um2, aspect 1.616
   * - lock, frozen, antenna, levels, faults, record
     - not applicable: no lock folder beside the checkout, nothing frozen, no antenna rules in
       the kit, no hardened block, no fault listed, and a run under ``--record`` writes the
       record instead of comparing

The port audits ran three at a time, as the run's memory estimate allows:

.. list-table:: Audit sessions of ``make signoff`` (SS)
   :header-rows: 1

   * - Mode
     - Start and end
     - Minutes
   * - shift
     - 01:27 to 02:36
     - 69
   * - capture
     - 01:27 to 02:42
     - 75
   * - func
     - 01:27 to 02:43
     - 76
   * - mbist
     - 02:36 to 03:45
     - 68
   * - tap
     - 02:42 to 04:13
     - 91

The layout
----------

.. list-table:: Fifth, sixth and seventh layouts (SS unless named)
   :header-rows: 1

   * - Class
     - Fifth (``368723a``)
     - Sixth (``f4c97e5``)
     - Seventh (``1d8f682``)
   * - die
     - 268.70 x 166.32 um, 44,690.8 um2
     - 268.70 x 168.48 um, 45,270 um2
     - 268.70 x 166.32 um, 44,690.8 um2, aspect 1.616
   * - utilization at the floorplan, after routing
     - 54.0%, 57.6%
     - 54.0%, 57.1%
     - 54.8%, 58.1%
   * - synthesized cells (sign-off's count)
     - 68,516
     - 70,526 (the synthesis log's count)
     - 70,512
   * - final cells, SLVT share
     - 84,146, 8.4%
     - 83,726, 9.6%
     - 84,837, 13.2%
   * - standard-cell area
     - 12,488 um2
     - 12,560 um2
     - 12,687 um2
   * - hold buffers
     - 6,242
     - 4,409
     - 4,501
   * - ``clk`` mean insertion at SS / FF
     - 405 / 256 ps
     - 342 / 212 ps
     - 376 / 234 ps
   * - port registers' worst offset from the mean (bar 30 ps)
     - 18.5 ps
     - 17.7 ps
     - 13.9 ps
   * - setup, worst mode
     - +22.7 ps (capture)
     - +24.2 ps (capture); func +25.0 ps
     - +33.2 ps (capture); func +39.2 ps
   * - hold at FF
     - +5.2 ps
     - +7.4 ps
     - +7.6 ps
   * - drop VDD / VSS at peak power
     - 1.67% / 2.25% at 106.6 mW
     - 1.72% / 2.26% at 106.5 mW
     - 1.68% / 2.28% at 107.2 mW
   * - router's last global route
     - 512 tracks on 504 edges, none short
     - 305 tracks on 304 edges, none short
     - 723 tracks on 710 edges, none short
   * - wire length
     - 793,843 um
     - not recorded
     - 837,294 um

The worst setup path in capture runs from ``rst_n`` through the core reset's test bypass to the
synchronous reset of a descriptor base register (``u_desc_table.g_desc[2].base[13]``); in func
it runs from ``l2_arready`` to the enable of the AR register's clock gate. The worst hold path
at FF is a shift between two return-port beat registers. The clock tree of ``clk`` came out 34
ps longer at SS than in the sixth layout (376 against 342 ps mean insertion), on a die 2.16 um
lower; the tree builder made 17 levels at most, and its own report gives 363 to 391 ps of
latency and 28 ps of skew. The port budgets count from the mean arrival, so the longer tree
moves the reference, not the margins, and the cause was not looked for further.

CTL writer
----------

Timing repair put two clock inverters (``CKINVDCx20``, named ``rebuffer``) on the path from
chain 15's ``scan_out`` gate to its port, as it did on ten other nets. The CTL writer followed a
chain only through cells whose names begin with ``BUF``, ``INV`` or ``HB``, so it stopped with
``chain 15 ends at None``. It also took each chain's ``ScanInversion`` from the parity of its flop
count, which would be wrong with an odd number of inverters on a chain. It now follows the clock
inverters and counts the inversion of each flop and inverter, and ``make ctl-rejects`` gives it
a netlist with an inverter in place of the buffer at ``scan_out[15]`` and sees only that chain's
``ScanInversion`` change. On this layout the view is the same as before the fix, and the chain
flush, which expects the parity of the chain's length, passed. Design review, Q11.

Hand-off
--------

``make handoff`` in the third checkout exited 0 on both halves (02:02 to 02:45). The SS and FF
models were written again there and equal the committed ones byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - abstract and models read by the router and its timer
     - outline 268.704 x 166.32 um, 1,009 pins, VDD on 44 and VSS on 43 M9 straps,
       obstructions on every layer; both models hold the 1,007 signal pins
   * - netlists
     - the plain netlist elaborates with the cell and SRAM models; 84,851 cells with supply
       pins, each on VDD and VSS; the plain netlist is proved equal to the RTL with
       ``scan_en`` at 0
   * - SDC and SPEF, OpenSTA on the hand-off netlist, every mode at SS and FF
     - read without a message; func setup +33.0 ps and hold +22.3 ps at SS, hold +7.7 ps at FF
   * - SS model against flat timing
     - 1,962 figures at 999 ports: at most 1.44 ps optimistic and 29.23 ps pessimistic
       (bounds 3 and 50 ps); no figure rests on the SRAMs' typical views
   * - CTL
     - the view written from the layout equals the committed one
   * - chain flush, MBIST, scan patterns
     - 16 of 16 chains; March C- on 14 macros in 35 s; 5 load-capture-unload patterns, with
       14,166 to 14,906 bits compared each
   * - wrapper through the TAP, driven by the CTL
     - 62 of 62 (20 WS_EXTEST, 4 WS_INTEST and 2 WP_EXTEST patterns)
   * - every ``-rejects`` target
     - each failed on its bad input: the perturbed model at its three ports, the broken
       abstract, a netlist with an unknown cell and one with a ground on VDD, an SDC with an
       unknown pin, the exchanged pins and the inverted ``scan_out`` for the CTL writer, a
       broken chain, a stuck macro, a flipped, a tied and a renamed scan-pattern bit, and the
       exchanged WBR cells (56 of 62)

Not run or not judged
---------------------

- ``lock`` was not compared inside the sign-off runs, because the checkouts had no lock folder
  beside them; ``signoff lock`` passed in the working copy.
- The release run compared its figures with a record in which the four audit figures were the
  fifth run's; the whole run's record, committed afterwards, differs from it only in
  ``timed_endpoints`` (1.7%).
- ``make signoff`` ran in the checkout of step 1 after it was brought forward to ``1d8f682``,
  not in a new one; no stage was redone because no stage's inputs had changed. The release run
  and ``make handoff`` used copies of that build folder.
- DRC ran on 92 of the die's 459 windows, as sign-off draws them; 206,207 markers in 16 rules
  that stock blocks also break are not judged by it.
- Everything that rests on the SRAMs' typical views (their timing, power and the drop) is an
  estimate, as the runs' notes say.
- The FF model is not compared with flat timing, the GDS is not read back by a tool of its own,
  WP_INTEST is not simulated and WS_INTEST runs with the core in reset (see the integration
  notes).
