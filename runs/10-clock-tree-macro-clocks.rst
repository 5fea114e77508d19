Clock trees and early macro clocks
==================================

The clock-tree stage builds trees for ``clk`` and ``ring_clk`` with LVT
buffers, clock wires priced as M5 and a skew limit of 20 ps, with the clock
pins of the 16 macros taken off first. It then hangs each macro on the register
tree through a BUFx12f of its own, about 40 ps ahead of the registers' mean
arrival, reads the flow constraints again so that the port budgets count from
the tree, and repairs setup and hold with SS and FF loaded together. We ran it
four times on the committed placement (``EXPANSION_ENTRIES=7``, 8 threads)
while the macro hook-up was worked out, then on a placement whose filter pair
was moved for the router (see the record on filter pin access). The fourth run
gave the same figures again in the main build with 4 threads.

Trees
-----

The tree of ``clk`` has 9,974 sinks on paths of 8 to 9 levels. With leaves
aiming at 37.5 ps of slew, the tree builder reported::

    [INFO CTS-0901]  Latency 269.7 - 283.6 ps, skew 13.9 ps, largest slew at a register 38.0 ps
    [INFO CTS-0901]  Latency 163.6 - 167.1 ps, skew 3.6 ps, largest slew at a register 32.9 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 59.2 ps apart, over all ways and edges, derates included.

The first line is ``clk`` and the second ``ring_clk``. The 59 ps by the timer
hold the 5% derates on both sides, which is about 27 ps at this latency.

Macro taps
----------

Most registers sit behind clock gates, so only about 160 nets of ``clk``'s
tree carry the ungated edge upright. Each step of the tree is 25 to 45 ps at
SS, and a buffer with its wire adds 30 to 70 ps more, depending on the slew of
the net it hangs on. A tap chosen by its own arrival and a guess for the
buffer therefore missed badly.

.. list-table::
   :header-rows: 1

   * - Run
     - Tap choice
     - Lead over the registers (ps)
     - Hold cells (on macro inputs)
   * - first
     - guess, timed at the tap's driver, 0.2 ps per um of distance
     - -4 to +39
     - 1,914 (194)
   * - second
     - guess, timed at the tap's loads, 0.3 ps per um
     - -15 to +45
     - 1,950 (189)
   * - third
     - eight taps tried and timed, BUFx6f
     - +16 to +50
     - 2,078 (80)
   * - fourth
     - eight taps tried and timed, BUFx12f
     - +20 to +56
     - 2,291 (150)
   * - moved filter pair
     - as the fourth
     - +7.5 to +46, 13 of 16 within 30 to 46
     - 2,156 (124)

The stage now tries the eight taps that the guess ranks best, times each, and
keeps the one nearest the target, with 0.1 ps per um of wire counted against
it. The leads are not all 40 ps: ``u_queue_ram0`` got only 7.5 ps, because a
nearer tap won on distance, and several macros hang on taps 130 to 240 um
away. Hold repair put 124 cells on macro inputs, well inside the plan's budget
of one for each of the 1,460 pins.

Hold cells
----------

With the moved filter pair the stage added 2,156 hold cells and left FF hold at
+9.8 ps (the margin is 10 ps), with setup at +35.3 ps at SS. Following each
hold cell to the pin it protects on an earlier run of 2,762 showed where most
of them go: 1,477 end at scan inputs (SI), 676 at data inputs, 294 at inputs of
port and repair buffers and 126 at macro inputs. The shift
paths are short flop-to-flop hops between neighbours, so skew across the tree
is enough to break their hold at FF.

Not checked here: clock slew at TT (the stage times SS and FF only), and
whether the long macro clock wires keep their lead after routing.
