place-3: placement with one frontier per superlayer
===================================================

The RTL now gives each superlayer its own frontier, retires non-center
hits at 19 stamps and keeps the lane's x-t write registers through a
reset. Every level was synthesized and placed again from a clean checkout
at that commit.

The first try of the top missed by 90 ps at ``link_ready[0]``::

    u_ingest/link_ready[0] (willet_ingest)   280.1   slew 188 ps
    load_slew3179/Y (BUFx2)                  386.8
    _1654_/Y (AND2x2)                        466.8   reset gate
    max_length3348/Y (BUFx2)                 560.5
    link_ready[0] (out)                      591.9   required 501.9

The ingest's budget for its link ports had left the top only 50 ps for the
reset gate and the port buffer, and the larger ingest netlist placed the
``link_ready`` register further from its pin. The ingest's link budgets now
leave the top 200 ps for ``link_ready`` and 150 ps for ``link_valid`` and
``link_data`` (560 and 510 ps of output and input delay). The top's
functional scan budget fell from 177.8 to 100 ps, because ``scan_out[2]``
missed by 26 ps on the 430 um wire from the chain's end in ``u_sl1``; the
chains do not move in that mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-2``
     - ``place-3``
   * - ``willet_sl`` cells after synthesis
     - 46,269
     - 46,210
   * - ``willet_ingest`` cells after synthesis
     - 26,827
     - 29,167
   * - ``willet_sl`` setup WNS
     - 5.6 ps
     - 8.4 ps
   * - ``willet_sl`` stage 2, worst against the clock
     - 154.2 ps
     - 154.2 ps
   * - ``willet_ingest`` setup WNS
     - 42.7 ps (``place-1``)
     - 29.2 ps
   * - ``willet_ingest`` utilization
     - 49.7%
     - 52.7%
   * - ``willet_xt`` setup WNS
     - 39.7 ps
     - 24.7 ps
   * - SLVT share (superlayer, ingest, top)
     - 23.6%, 5.4%, 3.2%
     - 21.2%, 6.8%, 2.9%

The floorplan check passed on all three levels and the loop check found six
registers around the line on the placed superlayer netlist. Hold is still
judged with ideal clocks (-11.2, -10.2 and -9.4 ps). The ingest outline was
not redone for its 9% larger netlist; it stays below its 54% target.
