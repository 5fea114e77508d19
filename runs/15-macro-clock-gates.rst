Clock gates at the macro clock pins
===================================

After the register-file straps (runs record 14) the static drop was still
2.89% on VDD and 3.00% on VSS, against 2.5%, worst at
``u_queue.u_queue_ram0``. The power report showed why the register files were
so hot. The macros' Liberty views charge 1.345 pJ on every rising and every
falling edge of a clock pin, whatever the enables, so each pin drew 2.4 mW at
900 MHz. The register files have two clock pins each and drew 4.97 mW before
the locked 0.8 mW was added, and the queue pair drew this while it sat idle,
because with ``pf_ready`` high every line goes straight into the head. In the
power workload the macros took 71.7 mW of the 82.2 mW.

Fix
---

Each SRAM wrapper now puts a clock gate in front of every clock pin, enabled
by that port's own enable (``ce``, ``ren``, ``wen``), with ``scan_en`` opening
it. All these enables come from registers through a gate or two, so the gate's
enable check is easy to meet. The reason for this RTL change after freeze is
the sign-off ``ir`` failure of record 14.

The first layout with the gates clocked the macros 80 to 220 ps after their
registers instead of 40 ps before. Two causes showed in the clock paths:

* The placer drew each gate towards its enable register, which serves three
  footprint macros, so some gates stood 40 um from their macro. The placement
  script now moves each macro clock gate onto its macro's clock pin after
  global placement, and legalization finds it a site.
* ``ICGx1`` driving the 25 fF macro pin gave 381 ps of slew and 168 ps of
  delay. The clock tree script now puts a ``BUFx12f`` between each gate and
  its macro pin, hangs the gate's clock input on the tree, and guesses 60 ps
  for gate and buffer when it ranks the taps.

Macro clock arrivals then came out at 243 to 283 ps at SS against a register
mean of 292 ps, and the hold cells fell back to 2,384, 55 of them on macro
inputs (2,329 and 145 before the gates).

Results
-------

Both builds are ``make finish THREADS=8`` on the frozen outline with the
register-file pairs on the M3 track grid; power and drop are from
``signoff run --only power,ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ungated
     - Gated
   * - power, workload at TT
     - 82.2 mW
     - 49.9 mW
   * - macros (Liberty and locked powers)
     - 71.7 mW
     - 39.3 mW
   * - each 256x64 macro, Liberty part
     - 2.55 mW
     - 1.02 to 1.06 mW
   * - each filter register file, Liberty part
     - 4.97 mW
     - 2.68 mW
   * - each queue register file, Liberty part
     - 4.97 mW
     - 0.13 mW
   * - ir drop VDD
     - 2.89% (20.2 mV)
     - 1.41% (9.7 mV)
   * - ir drop VSS
     - 3.00% (21.0 mV)
     - 1.41% (9.9 mV)
   * - worst drop at
     - ``u_queue.u_queue_ram0``
     - ``u_filter.u_filter_ram1``
   * - cells after finishing
     - 55,300
     - 54,708
   * - setup at SS, flow timer
     - +62.4 ps
     - +77.9 ps
   * - hold at FF, flow timer
     - +10.0 ps
     - +8.7 ps
   * - router violations
     - 0
     - 0

Not checked here: the full sign-off on this layout is in the runs table, and
the testbench's check that a gated pin sees no edge while its enable is low
came in the same change.
