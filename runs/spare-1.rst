spare-1: spare cells in the superlayer's base layout
====================================================

This run built release 1.1's base revision of ``willet_sl``: release 1.0's
superlayer with 374 spare gates and 16 tie cells in eight clusters, one
beside each fitter layer's stage 2 side select, for a metal-only second
stepping (*willet-xt floorplan*, Spare cells). It tried two candidate
bases. Each was accepted or turned down on a trial that mapped the second
stepping's patch onto its spares, routed and extracted it, and timed every
stage 2 endpoint at the full period (design review finding R15), and on the
top's clock checks. Every step ran at four flow threads or fewer, in the
working tree at the commits named below.

The spare plan
--------------

``scripts/spare_plan.py`` reads the patch of run ``eco-1``
(``runs/eco-1/eco.patch``, 171 added gates), groups its gates by layer and
writes ``flow/willet_sl/spares.tcl``: each cluster holds twice each
function and drive that the patch added to its layer, in SLVT, and two
``BUFx2`` and two ``HB1xp67`` for hold.

.. list-table:: Need of each layer in run ``eco-1``, and its cluster
   :header-rows: 1

   * - Layer
     - Gates of the patch
     - Spares
     - Functions
   * - 0
     - 20
     - 44
     - AND2 to AND5, INV, NAND2, OA22, OAI21, OR2 to OR5
   * - 1
     - 20
     - 44
     - AND2 to AND5, INV, NOR2, OA22, OAI21, OAI22, OR2 to OR5
   * - 2
     - 22
     - 48
     - AND2 to AND5, AO21, AOI21, INV (two drives), NAND2, OA22, OAI21, OR2 to OR5
   * - 3
     - 19
     - 42
     - AND2, AND3, AND5, INV (two drives), OA22, OA33, OR3 to OR5
   * - 4
     - 21
     - 46
     - AND2 to AND5, AO32, INV (two drives), OA22, OAI21, OR2 to OR5
   * - 5
     - 23
     - 50
     - AND2 to AND5, AO221, AO22, AO32, INV (two drives), OA21, OR2 to OR4
   * - 6
     - 22
     - 48
     - AND2 to AND5, AO21, INV, OAI21, OAI22, OR2 to OR5, XNOR2
   * - 7
     - 24
     - 52
     - AND2, AND4, AND5, AO21, AOI21, FA, INV (two drives), OA22, OAI21, OR2 to OR5

Each count above includes the four hold cells. Over the eight clusters, by
cell: AND2x2 22, AND3x1 26, AND4x1 16, AND5x1 32, AO21x1 8, AO221x1 2,
AO22x2 2, AO32x1 4, AOI21x1 4, FAx1 2, INVx1 44, INVx2 14, NAND2x1 4,
NOR2x1 4, OA21x2 2, OA22x2 12, OA33x2 2, OAI21x1 18, OAI22x1 6, OR2x2 26,
OR3x1 28, OR4x1 42, OR5x1 20 and XNOR2x2 2, all SLVT; BUFx2 16 and
HB1xp67 16 in RVT; and TIEHIx1 8 and TIELOx1 8. The clusters' centres are
in *willet-xt floorplan*, Spare cells. With one tie pair a cluster
that is 390 cells of 35.31 um2, against a budget of 45 um2. No spare flop
goes in (finding R16). No sparse spread goes in either: it may be funded
only by area recovered in the partition, and none was recovered.

Candidate A: spares after global placement
------------------------------------------

At commit ``25da618`` the spares went in after the second global
placement, in a square of rows about each cluster's centre, and the rest of
the flow placed, clocked and routed them with the base.

* First trial: the patch on that base had 331 gates, not 171. The patch
  script had dropped, in an early round, a twin of layer 7's select that
  only the changed flag ``r3_changed`` reads, because that flag is mended
  only once every layer's select is in; the last round then rebuilt the
  flag's whole cone. The script now keeps a twin that reaches a register
  that the group's other twins do not, and the patch came back to 170
  gates.
* Second trial: each gate took the nearest free spare of its function
  anywhere. Gates whose aim lay between clusters took other layers' spares,
  whose own gates then went farther still (up to 84.5 um), behind weak base
  drivers: 84 stage 2 endpoints missed, the worst ``r3_x[28]`` by
  -286.4 ps, with layer 1 costing 456 ps. The stage now gives each gate its
  layer's cluster first (the layer of the residual bits that its group
  reads) and borrows only where the cluster has none left.
* Third trial: every gate found a spare in its own cluster, and the worst
  stage 2 endpoint was ``r3_x[144]`` at +16.2 ps.

Candidate A was turned down all the same. The spares moved the clock
tree: the superlayer's mean register latency fell from 296.7 to 287.4 ps at
slow, and its clock reference at the pins by 4.6 ps, so the levels' clock
references stood 31.9 ps apart at slow against the frozen top (limit 30).
A top laid out again on the new views came out 37.4 ps apart, with 66.2 ps
of clock slew (limit 60).

Candidate B: spares into the routed layout
------------------------------------------

At commit ``64e64a5`` the finish stage saves the routed and filled layout
as ``5_fill``, takes the fill out, puts the spares into free sites with
every other cell locked, routes only their 16 tie nets and fills the rows
again (``add_spares_to_routed``). The clusters' centres are those of the
floorplan guide; legalization moved no spare more than 2.43 um from its
place, and the router left no violation.

* ``2_1_gpl`` to ``5_route`` of the superlayer, and ``5_fill.def`` and
  ``5_fill.spef``, are release 1.0's ``6_final`` files byte for byte
  (compared with the release run's build at ``816b56b``). The views
  written from ``5_fill`` (``pnr/impl``) equal release 1.0's views; the
  final layout's views differ from them by 0.01 ps in five table lines at
  slow and one at fast, and by the area (10,830.9 against 10,795.6 um2);
  the typical view differs by the area alone, and the mean register
  latency is the same (296.7 ps at slow).
* The top, laid out against the ``pnr/impl`` views, is release 1.0's top
  byte for byte, from ``1_floorplan`` to ``6_final.def``; only its GDS
  changes, merged with the new superlayer. ``strmcmp`` of release 1.0's
  top GDS (the release run's build at ``816b56b``) against this one finds
  differences in cell ``willet_sl`` and three cell definitions that only
  the spares bring in (``HB1xp67_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``,
  ``TIELOx1_ASAP7_75t_R``), and none in the top's own cell.
  The levels' clock references stand 27.3 ps apart at slow and 29.3 ps at
  fast, as in release 1.0.
* Trial: the patch on this base is release 1.0's (171 gates added, 10
  removed, 13 nets rebuilt), every gate found a spare in its own cluster,
  and the worst stage 2 endpoint was ``r3_x[90]`` at +42.8 ps at the full
  period. Run ``eco-2`` is that trial, taken through sign-off.

Candidate B is the accepted base. Its flow figures against release 1.0's:

.. list-table::
   :header-rows: 1

   * - ``willet_sl``
     - release 1.0 (``route-4``)
     - 1.1 base
   * - setup WNS, flow (ps)
     - 9.2
     - 9.2
   * - hold WNS at FF, flow (ps)
     - 5.0
     - 5.0
   * - stage 2 worst at 758.9 ps / at the full period (ps)
     - 12.9 / 142.9
     - 12.9 / 142.9
   * - cell area (um2)
     - 8,731.7
     - 8,767.0
   * - routed utilization, layout check
     - 51.8% (10,949.7 um2)
     - 51.9% (10,985 um2 of 10,999.6)
   * - spares and ties, area, share of the core less the hole
     -
     - 390, 35.31 um2, 0.17%

Checks of the base
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check on the placed layout (``make check-willet_sl``)
     - 15 of 15 items: placed utilization 49.8%, 50.0% with the plan's
       35.31 um2 of spares still to come (``utilization_spares``, against
       52%); ``spare_area`` counts the plan (390 cells, 35.31 um2, against
       45 um2); no spare register; 4 chains of 2,806 flops
   * - routed layout check (``make layout-check-willet_sl``)
     - utilization 51.9% (cells 8,767, taps 91, macros 2,127 over
       21,153 um2); ``spare_area`` 390 spares and ties in 8 clusters as
       planned, 35.31 um2 against 45 um2; no spare register; SLVT 22.1%;
       keep-out and pin sides clean; port clocks within the budget
   * - ``make layout-check-fails``
     - the routed check fails on ``5_fill.def``, the layout before its
       spares: ``spare_area`` 0 spares and ties in 0 clusters (390 planned)
   * - ``make clock-slew-willet_sl``
     - 58.5 ps worst at slow, both modes (42.4 typical, 35.4 fast), as in
       release 1.0
   * - ``make scan-flush-willet_sl``
     - 4 chains of 2,806 flops, 11,484 bits compared, PASS
   * - ``make layout-check-willet_xt``
     - the levels' clock references 27.3 ps apart at slow and 29.3 ps at
       fast, as in release 1.0

The whole sign-off of ``willet_sl`` (``make signoff-run-willet_sl``, eight
jobs, in the working tree at commit ``64e64a5`` with the later checks'
changes, whose flow built this layout) gave SIGNOFF PASS with 28 checks and
recorded its figures (``runs/spare-1/willet_sl.signoff.txt``): setup
+15.8 ps at SS, hold +5.0 ps at FF, cell area 8,767 um2, die 22,705 um2,
38.62 mW (release 1.0: +15.8 ps, +5.0 ps, 8,731.7 um2, 38.61 mW). Its drc
sampled 51 of the partition's 252 windows.

Run ``clean-1`` (``make signoff`` from a clean checkout) rebuilt this base
and the top byte for byte (``6_final.def`` and ``6_final.gds`` of both
compared with this working tree's), and signed off the top against it.
