ECO 2: patch count and goals
============================

ECO 2 clears the request of each ring-to-clk control crossing at the ring
pin, as a netlist patch of release 1.1's routed layout. We counted the patch
from release 1.1's final netlist (``build/eco1/layout/final.v``) and from the
synthesis of the fixed RTL (``build/eco2/synth/lemon_ipf.v``), while
``flow/eco2.tcl`` was written. The goals of ``signoff/lemon_ipf_eco2.toml``
come from this count. The script's first layout run and the first sign-off
run (``build/signoff/eco2-try1``) were made before this record was
committed. Their figures are in runs record 30 and left the goals as set.

What changes in each station
----------------------------

In release 1.1 the request flop ``u_stationN.u_ctrl_crossing.req$_DFFE_PP_``
is an SDFHx1 on ring chain 14 or 15. Synthesis had folded its next state to
``D = ~rst & ~ack_sync`` (one AND2), because the start term is redundant
without a clear. ``start = ~rst & ~ack_sync & ~req`` is an AND3 on the flop's
QN that feeds the hold register's load, and an inverter of QN drives the
first flop of the clk-domain synchronizer.

The fixed RTL gives ``req$_DFFE_PN0P_``, a DFFASRHQNx1 whose RESETN is the
ring synchronizer flop's output (``u_ring_reset.sync2``, inverted), with
``D = ~rst & ~ack_sync & (req | clear_n)`` and ``start`` gated by
``clear_n``. The patch builds the same functions from the release's nets:

.. list-table:: Cells of the patch, before repair and hold cells
   :header-rows: 1

   * - Part
     - Added
     - Removed
     - How
   * - request flops
     - 4
     - 4
     - DFFASRHQNx1 at the place of each SDFHx1, on the same clock leaf
   * - next state
     - 4
     - 0
     - OA21 of the request, ``clear_n`` and the release's AND2
   * - blocked start
     - 4
     - 0
     - AND2 of the release's AND3 and ``clear_n``, which takes over the
       AND3's loads
   * - set inputs
     - 4
     - 0
     - a TIEHI beside each new flop, as synthesis ties SETN
   * - clear buffer
     - 1
     - 0
     - BUFx4 on the inverted ``sync2``, so that the ring reset pipe's net
       keeps its single load and repair may size the new net
   * - total
     - 17
     - 4
     -

The four request flops leave their chains: in each chain the predecessor's
link net goes to the removed flop's successor. That is four re-stitched
links. Stations 2 and 3 are neighbours on chain 15, so the second join takes
the first one's link. The edit touches about 40 nets: the new output nets,
the release's nets that gain or lose pins (request QN and its inverter, the
AND2 and AND3 outputs, the inverted ``sync2``), the four clock leaves and
the four links.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Goal
     - Margin
   * - ``cells_added``
     - 17
     - at most 40
     - 23 cells for hold cells on the four links and repair buffers on the
       clear net
   * - ``cells_removed``
     - 4
     - at most 4
     - none: the four request flops alone
   * - ``cells_resized``
     - 0
     - 0
     - none: repair may size only the new cells
   * - ``cells_moved``
     - 0
     - 0
     - none: start cells are locked while the new ones are legalized
   * - ``nets_rerouted``
     - 40
     - at most 120
     - three times the touched nets, for neighbours that the detailed router
       rips up (ECO 1 touched 616 and rerouted 935, runs record 23)

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock
tree against release 1.1's final DEF, with the four removed and the four new
flop names excepted.
