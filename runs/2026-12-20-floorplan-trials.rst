Floorplan trials before the first placement
===========================================

The floorplan was brought up on a scratch copy of the synthesized netlist and judged at global
placement (slow corner, ideal clocks) and a trial global route. Each row changed one thing
after reading the worst paths, the congestion map and the layout picture.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ps)
     - Die above 100% routing use
     - 10 um tiles over 70%
     - Kept
   * - queue macros low in the south band (start)
     - -21.3
     - -21.6
     - 6.8%
     - 27
     - no
   * - queue moved up, out of the return path
     - -9.9
     - -9.9
     - 4.5%
     - 19
     - yes
   * - tags moved up as well
     - -71.8
     - -1,348
     - 4.2%
     - 16
     - no
   * - sparser M6 straps
     - -33.6
     - -46.3
     - 5.4%
     - not measured
     - no

With the queue low, the return path from the bank row to the middle of the south edge ran
around the queue macros. Moving the tags up as well pulled the compare logic away from the
request pins and stretched the front pipeline. Sparser M6 straps freed tracks but the placer
then spread the crossbar further. Density caps in the pair channels were tried and dropped:
the legalizer treated them as hard and emptied the channels (moves of 110 um), so the channels
have halos and no short rows instead.

The kept floorplan reached -9.9 ps (one endpoint, ``u_fill.head`` to the write data of bank 1,
through a 511 ps slew that placement does not repair) and +16.0 ps of hold, with 19.9% global
route use and no overflow. Not run: the clock tree, routing and sign-off timing.
