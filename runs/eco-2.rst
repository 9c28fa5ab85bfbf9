eco-2: the second stepping as a metal-only change on the 1.1 base
=================================================================

This run made release 1.1's second stepping on the routed 1.1 base of
``willet_sl`` (run ``spare-1``, candidate B): the same patched RTL and
patch as release 1.0 (``eco/second_stepping.patch``), mapped onto the base's
spare cells, so that only metal and via layers change. ``make eco`` ran the
patch script and the ``eco_spares`` stage, which wrote the layout, netlist,
parasitics, views and GDS to ``build/willet_sl/eco/pnr`` and only read the
base in ``build/willet_sl/pnr``. Every step ran at four threads or fewer, in
the working tree at commit ``403cd3e`` with the stage's fix for dead logic
(below), which the next commit holds.

.. list-table:: Result
   :header-rows: 1

   * - Figure
     - All-layer, release 1.0 (``eco-1``)
     - Metal-only, release 1.1 (``eco-2``)
   * - cells added, removed, resized, moved
     - 171, 10, 0, 0
     - 0, 0, 0, 0 (fill and taps included)
   * - spares put to use
     -
     - 171 of 374, none from another layer's cluster
   * - nets routed again
     - 403
     - 389
   * - setup WNS, flow (ps)
     - 9.1
     - 8.5
   * - hold WNS at FF, flow (ps)
     - 5.0
     - 5.0
   * - stage 2, worst at the full period (ps)
     - 17.0 (``r3_x[127]``)
     - 42.8 (``r3_x[90]``)
   * - stage 2 endpoints that cost over 130 ps
     - 62 of 161
     - 27 of 161
   * - router violations
     - 0
     - 0
   * - masks changed
     - all of the partition's
     - M2 to M5, V1 to V4
   * - run time of the stage
     - 22 s
     - 17 s

The patch
---------

The patch script pairs the base and patched netlists by function, as in
run ``eco-1``. On the 1.1 base, whose logic is release 1.0's, it wrote the
same patch: 171 gates added, 10 old drivers taken out and 13 base nets given
the eight new selects::

    eco: 171 cells added, 10 cells removed, 13 nets rebuilt

Mapping onto the spares
-----------------------

The ``eco_spares`` stage reads the base's 374 free spares by function
(name without drive and flavour). Each new gate's home is its layer's
cluster: gates that share a new net form a group, which takes the layer of
the residual bits that it reads. Gates go in rounds; in each, a gate whose
nets meet a base pin or an assigned spare aims at their mean place and
takes the nearest free spare of its function in its home cluster, a spare
of a lower drive than the patch's counting 5 um farther. Only where the
cluster has none left would it borrow from another; here none did.

* 171 gates took 171 spares: AND2 11, AND3 13, AND4 8, AND5 16, AO21 4,
  AO22 1, AO221 1, AO32 2, AOI21 2, FA 1, INV 29, NAND2 2, NOR2 2, OA21 1,
  OA22 6, OA33 1, OAI21 9, OAI22 3, OR2 13, OR3 14, OR4 21, OR5 10,
  XNOR2 1. 60 took a spare of another flavour than the patch's cell (the
  spares are SLVT).
* Distance from a gate's aim to its spare: median 3.6 um, 90% within
  13.3 um, worst 79.7 um (an OR2 of layer 5 that combines the layers for
  the changed flag, whose aim lies between clusters).
* Each spare's tie connections were taken off and the patch's nets put on.
  The old drivers stay in place: where one still drives a net, only other
  old drivers read it, so no input of the dead logic floats. A first run of
  the stage disconnected their outputs too; the sign-off's structure check
  then found five undriven input pins of the dead logic (``remap5188.B``,
  ``remap5190.A2``, ``remap5190.B``, ``_26435_.A``, ``_26435_.B``), which
  in silicon would float. The stage now keeps those outputs on their nets,
  and stops if a net that a live cell reads is still driven by an old
  driver.
* Only the touched nets were routed again (389, with the tie nets), and
  the fill stayed as it was.

``reports/6_final.spares.rpt`` lists each gate with its spare, distance and
round. ``make spare-picture`` draws the clusters (``runs/eco-2/spares.png``:
used spares red, unused blue, ties black, clusters framed, the fitter's
cells tinted).

Nothing else changed
--------------------

``make eco-compare`` reads both DEFs with nothing left out::

    compare: 402185 cells before, 402185 after, leaving out nothing
    compare: spares 374, in use 0 before and 171 after
    compare: spares_put_to_use AND2:11 AND3:13 AND4:8 AND5:16 AO21:4 AO22:1 AO221:1 AO32:2 AOI21:2 FA:1 INV:29 NAND2:2 NOR2:2 OA21:1 OA22:6 OA33:1 OAI21:9 OAI22:3 OR2:13 OR3:14 OR4:21 OR5:10 XNOR2:1
    compare: cells_added 0
    compare: cells_removed 0
    compare: cells_resized 0
    compare: cells_moved 0
    compare: cells_changed 0
    compare: PASS: 0 cells changed, at most 0

``make eco-compare-fails`` moves one cell of the ECO layout by one site::

    compare: FAIL: 1 cells changed, more than 0

The sign-off's ``frozen`` check, with ``base_layers``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` kept against the 1.1 base and no
exception, passed (5 of 5 items).

Masks
-----

``make eco-masks`` XORs each layer of the flattened superlayer cell, base
GDS against ECO GDS (``runs/eco-2/masks.txt``):

.. list-table::
   :header-rows: 1

   * - Layers
     - Verdict
   * - well, fin, gate, gate cut, active, N and P select, LIG, LISD, V0
     - unchanged
   * - M1 and its pins
     - unchanged
   * - M2, V1, V2, M3, V3, M4, V4, M5
     - changed (1,856, 1,567, 2,508, 1,475, 916, 706, 555 and 269 shapes
       of XOR)
   * - M2 and M5 pins and labels, SLVT and LVT marks, boundary
     - unchanged

``make eco-masks-fails`` adds one square micron of active to the ECO GDS,
and the comparison fails::

    gds compare: FAIL: layers that a metal-only change may not touch differ: Active(11/0)

The same comparison of release 1.0's base and all-layer ECO (the release
run's build at ``816b56b``) changes 17 layers, among them GCut, Active,
LIG, LISD, V0 and the threshold marks. At the top, ``make eco-top-compare``
finds only cell ``willet_sl`` different between the base and ECO top GDS,
so M6 to M9 and the top's own cells stay as they are.

The ECO's nets were routed on all the partition's signal layers, M2 to M5.
Holding M4 and M5 would need the rerouted nets' old wiring kept where it
still serves, which the stage does not do: every touched net loses its
wires and is routed again whole.

Timing
------

Each stage 2 endpoint's slack in the base and the ECO layout, beside run
``eco-1``'s, is in ``runs/eco-2/stage2.txt`` (generated by
``scripts/stage2_table.py``). At the full period, slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Base 1.0 / all-layer (``eco-1``)
     - Base 1.1 / metal-only (``eco-2``)
   * - worst of the 161
     - 142.9 / 17.0 ps
     - 142.9 / 42.8 ps
   * - ``r3_x[98]``, the 1.0 change's dearest
     - 245.1 / 46.5 ps (cost 198.6)
     - 244.6 / 91.1 ps (cost 153.5)
   * - ``r3_sides[5]``
     - 239.8 / 60.0 ps (cost 179.8)
     - 239.6 / 83.5 ps (cost 156.1)
   * - endpoints that cost over 130 ps
     - 62
     - 27

The spares are all SLVT and sit beside the side selects, so the metal-only
change costs less at the dearest endpoints than the 1.0 change did with its
mixed flavours, and every endpoint keeps at least 42.8 ps. The ECO's hold
stayed at the base's 5.0 ps, so no spare buffer or delay cell was needed
for hold; all 16 hold cells stay free.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eq-eco``: the ECO netlist against the patched RTL
     - equivalent (37 s)
   * - ``make loop-check-eco``
     - six registers on the fitter's line loop
   * - ``make scan-flush-eco``
     - 4 chains of 2,806 flops, 11,484 bits compared, PASS
   * - ``make layout-check-eco``
     - utilization 51.9%, 390 spares and ties of 35.31 um2 in 8 clusters,
       no spare register, SLVT 22.1%, keep-out and pins clean, port clocks
       within the budget
   * - ``make clock-slew-eco``
     - 58.5 ps worst, both modes, every corner
   * - ``make eco-top``, ``eco-top-compare``
     - the top's GDS merged again; only cell ``willet_sl`` differs

Sign-off
--------

The whole sign-off of the ``eco`` variant (``make signoff-run-eco-willet_sl``,
eight jobs, in the working tree at commit ``3610391``) gave SIGNOFF PASS
with 29 checks, ``frozen`` among them, and recorded its figures under
``willet_sl-eco`` (``runs/eco-2/willet_sl-eco.signoff.txt``): setup
+16.0 ps at SS, hold +5.0 ps at FF, 38.66 mW (release 1.0's ECO: +16.2 ps,
+5.0 ps, 38.64 mW). Its ``equiv`` check proved the ECO netlist against the
patched synthesis, and its bench and gate-level runs found no mismatch
against the model's ECO revision, with the latency at 46 cycles. A first
whole run on the stage's first version failed ``structure`` on the five
undriven pins named above and was stopped; the run after the fix is the
one recorded.

Release 1.0's all-layer stage
-----------------------------

Release 1.0's stage stays in the flow as the fallback that the plan keeps
for a change that the spares cannot carry (``ECO_STAGE=eco`` with a layout
folder of its own). Its reading of the base and its routing now share
``flow/lib/eco_common.tcl`` with the metal-only stage, so it was run once
on the 1.1 base (``make build/scratch/eco-all/pnr/6_final.odb
ECO_STAGE=eco ECO_LAYOUT=build/scratch/eco-all``, two threads, 100 s): 171
cells added and 10 removed, legalized within 1.75 um of their aims in the
fitter's 1,976 um2 of free sites, worst stage 2 endpoint ``r3_x[127]`` at
+14.4 ps. That layout was not signed off; release 1.1 ships the metal-only
one.
