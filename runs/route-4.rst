route-4: the top closed again on its new AXI4-Lite slave and grid
=================================================================

This run rebuilt the top alone, from synthesis to GDS, on two changes: the
AXI4-Lite slave of the design review's finding F3 and the write strobes
(*willet-xt interface*, AXI4-Lite), and the power grid of run ``grid-1``.
The partitions are those of run ``route-3``: their layouts were rebuilt by
make once during this work and came out byte for byte the same (the
superlayer's ``6_final.def`` has the hash that the ``route-3`` sign-off
read). Every stage ran at four threads.

The sign-off figures below come from runs of the sign-off command with
``--only`` on this layout (all checks but bench, mutants, coverage,
gatesim, equivalence, LVS and levels), and from a run of its DRC check
alone. They are previews: the whole runs of every level are those of
``make signoff`` (*willet-xt sign-off*, Running the sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-4``
   * - top cells after synthesis
     - 6,818
     - 6,828
   * - setup WNS, flow / sign-off (ps)
     - -13.2 / 6.6
     - 6.4 / 10.0
   * - hold WNS, flow / sign-off (ps)
     - 3.5 / 3.2
     - 10.4 / 10.1
   * - power on the workload (mW)
     - 172.8
     - 172.5
   * - IR drop, VDD and VSS (limit 2.4%, was 2%)
     - 2.13%, 2.17%
     - 1.33%, 1.68%
   * - DRC markers beyond a stock block's
     - 133 M7.W.2, 14 M9.W.5
     - none
   * - worst clock-tree pin slew, typical / slow (ps)
     - 146.4 / 158.4
     - 82.2 / 93.3
   * - routed layout check, scan flush
     - pass
     - pass

Timing
------

The flow's own figures moved from -13.2 to +6.4 ps of setup and from 3.5 to
10.4 ps of hold, and the sign-off's from 6.6 to 10.0 ps and 3.2 to 10.1 ps.
The top's netlist changed by ten cells, so most of the change is the new
placement: the grid's M6 and M7 straps enter the routability estimate of
global placement, and the placement of the whole top moved with them. The
worst setup path is now inside the segment merger (a read pointer,
6.4 ps), and the loader's ``cfg_data`` paths from ``axi_clk`` into ``clk``,
the worst class of ``route-3``, have 11 to 15 ps.

Grid and DRC
------------

The sign-off's grid analysis reads 1.33% on VDD and 1.68% on VSS, with the
six feed points of each bump on the two M9 straps of its column (an
earlier layout of this run put the middle points between the straps, where
the analysis takes no source). The DRC deck found no marker beyond the 16
rules that stock blocks break, on the 274 of the die's 1,369 windows that
it draws::

    FAIL  drc          3 of 4 items passed, 5190 s
            fail pending/*: nothing fails under the pending row willet_xt:drc: remove the row
            note: the deck ran on 274 of the die's 1369 windows; --seed draws others

The only failed item was the stale pending row, which is gone.

Clock tree
----------

The top's own clock-slew check still fails. The six pins over 60 ps at the
typical corner are inputs of trunk buffers fed by nets of one to three
loads that run 100 to 220 um between the top's register clusters and the
partitions' clock pins. Three ways were tried in scratch runs from this
placement and that of ``grid-1``, each to a routed layout:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst pin, typical (ps)
     - Setup, flow (ps)
     - Result
   * - trunks sized, split and repeated until every tree pin is within
       45 ps on the placement estimate
     - 134 to 208
     - -12 to -161
     - twins and repeaters crowd the root and the tree's skew rises to
       240 to 275 ps
   * - the tree builder aiming at 35 ps instead of 45 ps
     - 80 to 91
     - -90 to -245
     - the leaves need no split, but the long trunks stay and the tree is
       slower
   * - trunk wires at double width, or trunks sized and repeated at a
       45 ps or 30 ps aim
     - 86 to 92
     - 2.5 to 10.3
     - the estimate puts the trunk nets under 30 ps, so at most one
       buffer is sized or repeated before routing

The placement estimate puts these nets far below their routed slew, so the
fixes have to be made on the routed tree. That stays open
(``clock-slew-willet_xt`` in ``signoff/pending``). The sign-off's clock
check, which reads the register clock pins, passes with 34.2 ps.

Not run here
------------

Bench, mutants, coverage, gate-level simulation, equivalence, LVS and the
levels check, which the whole runs of ``make signoff`` make.
