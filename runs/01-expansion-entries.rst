Expansion entries from the placed cell count
============================================

The specification sizes the block at about 50,000 cells and lets the number of
expansion entries (4 to 12) move it. We synthesized and placed the full design
at five values with the committed flow (``make place EXPANSION_ENTRIES=N`` in
separate build folders, 4 threads, synthesis with LVT and RVT cells at SS) and
counted the placed cells from the COMPONENTS of ``3_place.def``, without taps,
fill and macros. The counts include the scan flops, the scan-enable tree and
the buffers of placement repair.

.. list-table::
   :header-rows: 1

   * - Entries
     - Synthesized cells
     - Placed cells
     - Core (um)
     - WNS after placement (ps)
   * - 6
     - 44,627
     - 48,636
     - 263.6 x 131.8
     - +9.4
   * - 7
     - 46,320
     - 50,546
     - 265.6 x 131.8
     - +54.4
   * - 8
     - 48,034
     - 52,315
     - 267.3 x 133.9
     - +44.3
   * - 9
     - 49,666
     - 53,903
     - 269.5 x 133.9
     - +61.8
   * - 10
     - 51,275
     - 56,550
     - 271.2 x 136.1
     - +39.8

Each entry costs about 1,700 to 1,800 synthesized cells, well above the
plan's estimate of 1,200, because every entry keeps four 32-bit remaining-line
masks with a precomputed next line for each parity. Seven entries give the
placed count nearest 50,000 (50,546), so ``EXPANSION_ENTRIES`` is 7 in the RTL
and the Makefile. WNS is setup at SS with ideal clocks and placement
parasitics, and varies by about 50 ps from run to run with the netlist, so it
did not enter the choice. The clock tree and hold repair will add cells, which
this count does not include.

The measurement was made on commit 407e9ce with the entry count set on the
command line. Not checked here: hold, routed timing, power.
