Third and fourth sign-off runs
==============================

The third whole run judged the layout that ``make final`` built at commit ``e49b736``: the
BIST registers placed at their macros, ``scan_out`` gated by ``scan_en``, the ECO round before
the GDS and the denser power grid. Of the checks that reached a result, only the VSS drop and
two crossing entries failed, and four timing checks ended in a time-out of their audit. The
tag macros were then moved, and the fourth run (``--only`` the checks that read the layout)
judged the layout of commit ``d7179e4``, built in ``build/flow2``.

.. list-table:: Layouts (the flow's own reports after routing, func mode unless named)
   :header-rows: 1

   * - Layout
     - Setup WNS (ps), slow
     - Hold WNS (ps), slow / fast
     - Other
   * - ``e49b736``, tags at the south edge
     - +20.7; capture +20.7
     - +23.6 / +5.9
     - global route 1,228 tracks over on 1,207 gcell edges after repair, none short; no router
       markers; ECO round changed nothing
   * - ``d7179e4``, tags between the bump rows
     - +26.3; capture +22.7
     - +16.1 / +5.9
     - no router markers; ECO round changed nothing; 84,146 cells, 8.4% SLVT

.. list-table:: Third run (``e49b736``)
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, design, size, structure, grid, lvs, bench (12 runs), equiv, macros,
       coverage, parasitics, electrical, corners, power, routing, gatesim, drc, rtl, mutants
     - pass
   * - slack
     - 120 of 120 pass: setup +25.9 ps at SS, hold +6.7 ps at FF, in every mode
   * - crossings
     - 17 of 19: the clock switches' enable synchronizers in the tap mode, where the select and
       the TCK side's state are joined ahead of the first stage, and a tap-mode entry for
       ``scan_out``, which no longer matched anything; both mended in the configuration, and
       ``--only crossings`` then passed 18 of 18 on the same layout
   * - ir
     - VDD 1.34% (9.4 mV), VSS 2.52% (17.6 mV at tag macro 1), against 2.4%
   * - goals
     - pass (1.0 lookups and 32 B a cycle on hits)
   * - clocks, sdc, constrained, exceptions
     - error: the port audit of the func mode had not finished after 60 minutes, the default
       limit of three times each tool's time-out; the configuration now sets ``patience = 8``
   * - record
     - error: ``runs/signoff.csv`` has no row yet; it needs a whole run with ``--record``
   * - verdict
     - SIGNOFF FAIL after 162 minutes: failed crossings, ir, clocks, sdc, constrained,
       exceptions and record; not applicable frozen, antenna, rebuilt, levels and faults

The VSS drop map showed 9 to 12 mV over the area around the tag stack and 17 mV on the tags,
while VDD stayed at 4 to 8 mV there. The stack stood at the south edge under the column of bumps
at x = 84 um, with a VDD bump in its middle and the nearest VSS bumps 50 um north, west and
east. The stack was moved up by 28 um, so that its centre lies halfway between the bump rows at
y = 33 um (VDD there) and y = 83 um (VSS there). Moving the bump grid was tried first with the
router's power-grid analysis in a scratch session (not kept, so not rebuildable): any offset
from the centred grid left 10 or 12 bumps on the die instead of 15, and drops of 2.0 to 2.4%.
The layout that was kept is judged by sign-off's ``ir`` check only.

.. list-table:: Fourth run (``d7179e4``, ``--only`` the layout checks)
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, grid, placement, macros, routing, drc, lvs, crossings (18 of
       18), equiv, rtl, gatesim, power, corners, parasitics, electrical
     - pass
   * - slack
     - 120 of 120 pass: setup +22.7 ps at SS in capture, +29.6 ps in func and mbist, +52.6 ps
       in tap, +4,523 ps in shift; hold +5.2 ps at FF and +15.0 ps at SS
   * - ir
     - pass: VDD 1.67% (11.7 mV), VSS 2.25% (15.7 mV), bar 2.4%; power 73.0 mW from Liberty
       and the peak window, plus 33.6 mW for the macros
   * - clocks, goals, faults
     - not finished when this was landed; clocks waits for the same audits, which time out at
       60 minutes as in the third run

Excerpt of the fourth run's report (``signoff run signoff/maritsa_vaf.toml -D flow=build/flow2
--only ...``, in the order the checks ended)::

    PASS  placement    4 of 4 items passed, 70 s
    PASS  crossings    18 of 18 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  electrical   31 of 31 items passed, 1629 s
    PASS  slack        120 of 120 items passed, 1641 s
    PASS  rtl          7 of 7 items passed, 1664 s
    PASS  power        5 of 5 items passed, 1886 s
    PASS  macros       15 of 15 items passed, 2130 s
    PASS  ir           2 of 2 items passed, 2423 s
    PASS  routing      6 of 6 items passed, 2572 s
    PASS  gatesim      24 of 24 items passed, 2783 s
    PASS  drc          3 of 3 items passed, 2981 s

and the third run's drop items before the tags moved::

    FAIL  ir           1 of 2 items passed, 3095 s
            fail drop/VSS: 2.5211 % (at most 2.4), 17.6 mV at u_tag_pipe.g_way[1].u_tag_ram.u_macro (84.211, 26.064)

Not run in the fourth run: lock, bench, coverage and mutants, which do not read the layout and
passed in the third run on the same RTL and testbench, and sdc, constrained and exceptions,
whose audits need more than the default 60 minutes on this design (see the third run).
