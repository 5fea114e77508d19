Denser M5 straps over the register files
========================================

The first full sign-off failed ir at 3.14% on VDD and 3.24% on VSS (limit
2.5%, 17.5 mV). The drop map from the check's voltage file showed the logic
under 9 mV everywhere and a hot spot of 15 to 22 mV over the four register
files at the centre, worst at ``u_queue.u_queue_ram0``. The macros carry
71.7 mW of the 82.1 mW, because the sign-off adds the locked 1.5 and 0.8 mW
per macro to what the macros' Liberty states for their clock pins, which toggle
every cycle. The register files draw that power through four thin M4 rails,
crossed by M5 straps at 2.688 um, so the local path from the rails to the M6
mesh dominates.

Fix: the register files got a macro grid of their own with M5 straps at 1.344
um, twice as many rail crossings and vias. The outline was frozen at the same
time (core 265.572 x 131.760 um, unchanged). The flow was rebuilt from the
floorplan (``make finish THREADS=8``) and sign-off ran ``--only power,ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ir drop VDD
     - 3.14% (22.0 mV)
     - 2.89% (20.2 mV)
   * - ir drop VSS
     - 3.24% (22.7 mV)
     - 3.00% (21.0 mV)
   * - power
     - 82.1 mW
     - 82.3 mW
   * - setup at SS, flow timer
     - +30.4 ps
     - +30.7 ps
   * - hold at FF, flow timer
     - +9.9 ps
     - +10.8 ps

The drop fell by only 2 mV, so the rail-to-mesh path is not the whole story:
the M6 mesh (0.288 um at 5.376 um) and the distance of up to 15 um to the next
M7 feed column carry most of the rest. The next attempts are a denser M6 mesh
over the centre band and clock gating of the register files' clock pins while
they are idle, which would cut the Liberty share of their power. Neither was
run. ir stays open in the pending list.
