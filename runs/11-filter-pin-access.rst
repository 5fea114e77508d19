Router violations at the filter macros' pins
=============================================

The first detailed route of the clock-tree database (floorplan as committed,
``EXPANSION_ENTRIES=7``, 8 threads) stopped with 626 violations that no
further round removed. Every marker lay in the two pin columns of the filter
pair, at x = 113.5 um (``u_filter_ram0``, mirrored) and x = 121.6 um
(``u_filter_ram1``), all on M4 between a signal wire and the macro's own VDD
or VSS pin::

    Violations left: 342 Metal Spacing on M4, 89 Lef58EolKeepOut on M4,
      87 Lef58SpacingEndOfLine on M4, 58 Short on M4, 40 Corner Spacing on M4, ...
      24 at ( 113.49 31.78 ) - ( 113.56 33.10 ): pins or wires hemmed in by
      obstructions or supply wires

Global routing had no overflow, and the footprint and queue macros routed
clean, so this was pin access and not congestion.

Cause
-----

All three macro LEFs put their signal pins in a 0.024 um column on the edge,
on M4. In ``fakeregfile_128x64`` and ``fakeram_256x64`` the M4 supply stripes
start 0.048 um from the edge, so a pin in line with a stripe has only 0.024 um
of room behind it. The router ends its M4 access wire on an M3 track (offset
0.009 um, pitch 0.036 um). Where such a track falls inside the pin column the
wire stays inside the pin. The footprint macros and the queue pair happen to
sit with a track 9 to 15 nm inside their pin columns, so they route
clean. The filter pair sits with no M3 track inside either column, so each
wire overshoots the pin by about 5 nm towards the stripe. 52 of the 210 pins
of each filter macro are in line with a stripe.

The router's own options do not help: ``-spread_off_track``, via-in-pin on M4
and M5, and another seed left 626, 627 and 662 violations.

Fix
---

The filter pair must be placed so that an M3 track crosses both pin columns
near their middle. The two columns are 8.024 um apart, which moves the track
4 nm from one column to the other, so the pair needs a track 10 nm inside the
west macro's pin column. From the committed position that is a move of
0.019 um to the west for both filter macros; the queue pair stays. We tried
this in a copy of the floorplan script outside the repository (``place_macro``
with the pair's x less 0.019 um), since the floorplan is not part of this
stage.

.. list-table::
   :header-rows: 1

   * - Filter pair
     - Track inside the pin columns (west, east)
     - Router violations
   * - as committed
     - none, none
     - 626
   * - 0.012 um west
     - 3 nm, 7 nm from the west edge
     - 167, all at ``u_filter_ram1``
   * - 0.019 um west
     - 10 nm, 14 nm from the west edge
     - 0

The floorplan script should snap each register-file pair to the M3 track grid
in this way rather than take its x from the centre line alone. Until it does,
``make route`` leaves these violations, and the routing check of sign-off
fails on them.

Not checked here: KLayout DRC on the shifted layout beyond the router's own
checker, and whether a later change of core width moves the footprint row off
its lucky alignment.
