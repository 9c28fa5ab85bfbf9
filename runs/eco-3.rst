eco-3: the metal-only second stepping on the repaired base
==========================================================

The superlayer's base was laid out again for the repaired builder and layer
queues, and the patch of its second stepping (206 gates,
``runs/repair-1/eco.patch``) mapped onto the spares with no cell changed.
At the full period, though, stage 2 missed badly: ``r3_x[3]`` went from
156.2 to -85.6 ps, the changed flag from 151.5 to -84.5 ps, and 94 of the
161 endpoints lost more than 130 ps. This run found four causes in the
failing paths and fixed each. The base was rebuilt with the new spare plan
(``make final-willet_sl``, four threads), and the ECO made on it (``make
eco``, three threads).

Causes and fixes
----------------

Layer 0's select of 18 loads was driven by an ``OR2x2`` (79.4 ps, 145 ps
slew), where the base had an ``OR2x6``. The patch copies the patched
netlist's cell, which drives fewer loads there. The top gate of a copy, and
each clone of it, that takes a base net over now takes at least the old
driver's drive where its function comes in that drive, as the inverters
already did (``scripts/eco_patch.py``, ``gate_for``). Only that gate
changed, to ``OR2x6``.

The copies of the single registers read the earlier copies' selects, and
each took its own inverter of the same select: four ``INVx5`` on layer 0's
and two ``INVx6`` on layer 3's. A copy now also offers the nets inside it
that keep their patched function (no input rewired, every input from a free
input, an earlier copy or such a gate), so the later copies share them. The
patch went from 206 to 202 gates, and layer 0's select from 18 loads to 15.

Layer 0's cluster sat between its residual adders and its position
registers, 10 to 16 um from the adders, and the ``FAx1`` that drives
``residual[5]`` took 161.7 ps (199 ps slew) with the window detect's two
pins. The window detect reads every residual bit at least twice, while only
the select leaves the cluster, so each cluster now goes to the mean place
of its residual drivers alone (``flow/lib/spares.tcl``). Layer 0's moved
from (87.8, 75.6) to (79.8, 80.4).

The spare plan and the ECO stage gave a group of new gates that reads no
residual bit its home layer by different rules, so the clusters did not
hold what was sent to them: the plan counted 36 gates for layer 0 and 29
for layer 3, the stage used 34 and 31 spares there, and one gate borrowed
from another cluster. Both now place such a group in the layer
that it shares the most nets with, the lowest on a tie, counting only
groups placed in earlier passes, so the order of the gates does not matter.
On both patches the two give every gate the same layer.

With these three changes stage 2 missed at two endpoints, ``r3_x[33]``
(-25.3 ps) and the changed flag (-6.1 ps), both behind layer 1's
``residual[33]``: its ``FAx1`` took 137.4 ps with four new loads beside its
two old ones (4.5 fF), on the path through the old compare that feeds the
new select. The ECO stage now puts a free spare buffer of the cluster in
front of the new loads where a full adder's output gets three or more of
them. Five residual bits took one (layer 1's ``residual[33]`` and
``[41]``, layer 2's ``[54]``, layer 5's ``[117]`` and ``[125]``), each
within 3 um of its loads (``reports/6_final.spare_buffers.rpt``).

The spare plan (``flow/willet_sl/spares.tcl``) comes from the new patch
(``runs/eco-3/eco.patch``): 436 spares and 16 ties.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``repair-1`` patch)
     - After
   * - patch gates added, old drivers left in place
     - 206, 22
     - 202, 22
   * - spares and ties, area
     - 460, 43.68 um2
     - 452, 43.01 um2
   * - base cells, utilization
     - 8,759.1 um2, 51.9%
     - 8,758.4 um2, 51.9%
   * - spares used, from another cluster
     - 206, 1
     - 207 (5 buffers), 0
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - stage 2, worst at the full period (ps)
     - -85.6 (``r3_x[3]``)
     - 16.4 (``r3_x[52]``)
   * - stage 2 endpoints that cost over 130 ps
     - 94 of 161
     - 10 of 161
   * - nets routed again, router violations
     -
     - 467, 0
   * - setup and hold WNS of the ECO layout, flow (ps)
     -
     - 6.5, 6.9

Worst of each layer at the full period, slow corner, ECO layout (ps):

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Dearest cost, after
   * - 0
     - -85.6
     - 33.6
     - 130.3
   * - 1
     - -34.4
     - 20.0
     - 116.5
   * - 2
     - -0.9
     - 16.4
     - 126.5
   * - 3
     - -9.9
     - 26.2
     - 130.7
   * - 4
     - 33.3
     - 60.5
     - 97.9
   * - 5
     - 20.7
     - 80.1
     - 95.9
   * - 6
     - 19.3
     - 51.6
     - 89.7
   * - 7
     - 39.5
     - 51.4
     - 112.6
   * - changed flag
     - -84.5
     - 23.6
     - 127.5

The base flow reported setup 6.3 ps and hold 6.5 ps, as before, with 12
threshold swaps. ``make eq-eco`` proved the ECO's final netlist equal to
the patched RTL in 47 s, and ``make eco-compare`` found 0 cells changed
with fill and taps included.

Not run
-------

The ECO's sign-off, the layout check, the scan flush, the masks, the top's
GDS merge and flat timing were not run on this layout.
