Runs
====

One row for each run that decided something, newest last. Slacks are at the slow corner in the
func mode, in ps, with the SDC's uncertainty and derates. Overflow is the trial global route's
count of gcell edges short of tracks after its last iteration. Area is the standard-cell area
from the run's own report, without macros (12,055 um2 more).

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, N_MSHR 16, 32, 48
     - :doc:`2026-12-20-synthesis-size`
     - synthesis
     - n/a (estimate only)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,558 (N_MSHR 16)
   * - floorplan trials r1 to r9
     - :doc:`2026-12-20-floorplan-trials`
     - global placement
     - -9.9
     - -9.9
     - +16.0
     - 0
     - not run
     - 11,015 (scan flops counted)
   * - first placement in build/
     - :doc:`2026-12-20-first-placement`
     - global placement
     - +4.4
     - 0
     - +14.5
     - 6
     - not run
     - 11,636
   * - first whole sign-off run
     - :doc:`2026-12-20-first-signoff`
     - routed, GDS, sign-off
     - -1.95
     - -1.95
     - pass
     - 0
     - 3 (router)
     - see record
