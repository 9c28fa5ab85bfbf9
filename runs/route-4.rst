route-4: the top closed again on its new AXI4-Lite slave and grid
=================================================================

This run rebuilt the top alone, from synthesis to GDS, on two changes: the
AXI4-Lite slave of the design review's finding F3 and the write strobes
(*willet-xt interface*, AXI4-Lite), and the power grid of run ``grid-1``.
The partitions are those of run ``route-3``: their layouts were rebuilt by
make once during this work and came out byte for byte the same (the
superlayer's ``6_final.def`` has the hash that the ``route-3`` sign-off
read). Every stage ran at four threads.

The sign-off figures below come from ``make signoff``, run once in one
piece from a clean checkout with an empty build folder, at commit
``2c741df``, four flow threads and eight sign-off jobs. It rebuilt every
level from the sources to GDS (the three layouts came out byte for byte as
in the working tree), ran the three whole sign-offs with ``--record`` and
the project's own checks, in 4,140 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - synthesis, every level to GDS, partition views
     - passed
     - 332
   * - ``willet_sl`` whole sign-off
     - SIGNOFF PASS, 28 checks
     - 988
   * - ``willet_ingest`` whole sign-off
     - SIGNOFF PASS, 27 checks
     - 769
   * - ``willet_xt`` whole sign-off
     - SIGNOFF FAIL: 29 checks passed; levels and record failed only on
       their rows in ``signoff/pending``, which the run had made stale
     - 1,861
   * - own checks on the three layouts, and each shown failing once
     - passed, but for the two open rows below
     - 190
   * - ``clock-slew-willet_xt``
     - open, 82.2 ps at typical
     -
   * - ``flat-timing``
     - open: that commit's flat timing still read the flow's extraction in
       the router's timer, and gave -6.1 ps at one ``seg_data`` output
     -

With the two stale rows removed (commit ``8358669``), the top's whole run
was made again in the same checkout (``make signoff-run-willet_xt``):
SIGNOFF PASS with 30 checks in 1,633 s (setup +10.0 ps, hold +10.1 ps,
IR drop 1.33% and 1.68%, every DRC window clean). Flat timing in its present form (sign-off extraction, the
sign-off's timer) then ran on that checkout's three sign-off runs:
no negative slack anywhere (``runs/route-4/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func`` SS
     - +10.0
     - +5.6
   * - ``func`` FF
     - +203.8
     - +2.2
   * - ``shift`` SS
     - +263.2
     - +5.6
   * - ``shift`` FF
     - +557.8
     - +2.2

The worst hold is inside ``willet_ingest`` and equals its own sign-off's
2.2 ps, under the 5 ps that a partition should keep alone; the superlayer
keeps 5.0 ps. Register paths across a partition edge have at least
74.6 ps of setup and 50.9 ps of hold. ``make handoff-base`` then built the base revision's 44 hand-off
views (1,795 MB) from these three runs, each with verdict PASS in its
manifest.

The top's DRC preview before ``make signoff`` (a run of the drc check
alone on the same layout) and its IR preview are kept below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-4``
   * - top cells after synthesis (sign-off count)
     - 6,813
     - 6,823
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
the analysis takes no source). In a run of the DRC check alone before ``make signoff``, the deck found no
marker beyond the 16 rules that stock blocks break, on the 274 of the
die's 1,369 windows that it draws, and the whole runs agree::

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

Second stepping
---------------

In the same clean checkout the ECO stage was made on the routed superlayer
(run ``eco-1``), and the eco variants of the superlayer and of the top gave
SIGNOFF PASS in whole runs (877 s and 1,445 s; the top's with 30 checks,
its levels check reading the superlayer's eco run).

Not run here
------------

A second draw of the DRC deck's windows (``--seed``): every DRC figure here
covers the 274 of the die's 1,369 windows that the default draw takes. The
flat timing of the second stepping.
