place-2: placement with the stage 2 reserve held
================================================

The superlayer partition was synthesized again with the stage 2 registers
held to 758.9 ps, and every level was placed again. Stage 2 now keeps
154 ps against the clock, and every level meets setup after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - ``willet_sl`` setup WNS
     - -6.5 ps
     - 5.6 ps
   * - ``willet_sl`` setup TNS
     - -12.5 ps
     - 0
   * - ``willet_sl`` stage 2, worst against the clock
     - 14.2 ps
     - 154.2 ps
   * - ``willet_xt`` setup WNS
     - -32.1 ps
     - 39.7 ps
   * - ``willet_sl`` utilization
     - 48.2%
     - 48.8%

The worst superlayer endpoints are in the ring's product rows and the
builder's coefficient registers (``willet_sl_setup_ends.txt``). The worst
stage 2 endpoints, with slack under the 758.9 ps limit, are in
``willet_sl_stage2_ends.txt``. The pictures show each placed level.

Hold with ideal clocks is -6.6 ps in the superlayer partition and -9.3 ps
at the top; it is repaired with the clock tree, which this run does not
build. The ingest partition was not placed again, because its netlist did
not change.
