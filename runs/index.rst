Runs
====

One row per run that decided something. WNS and TNS are setup at SS, hold is
the worst hold slack at FF, overflow is global-routing overflow, and area is
the standard-cell area without macros. A dash means the stage did not measure
that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 expansion entries = 7
     - 407e9ce
     - placement
     - +54.4
     - 0
     - -
     - -
     - -
     - 7,471 (with scan flops)
