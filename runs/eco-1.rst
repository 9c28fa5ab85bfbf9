eco-1: the second stepping on the routed superlayer layout
===========================================================

This run made the second stepping's ECO on the routed base layout of
``willet_sl``, the layout of run ``route-3`` as make rebuilds it. The
patched RTL was synthesized (``make synth-eco``), the new logic of the
fitter's stage 2 side registers was copied from that netlist into the base
netlist, and the ECO stage (``make eco``) placed the new cells in the
fitter's free sites and routed the touched nets again. Nothing else of the
layout moved. The stage wrote its layout, netlist, parasitics, views and GDS
to ``build/willet_sl/eco/pnr``, and the base layout in
``build/willet_sl/pnr`` was only read. Every step ran at four threads or
fewer.

.. list-table:: Result
   :header-rows: 1

   * - Figure
     - Base (``route-3``)
     - ECO (``eco-1``)
   * - cells added, removed, resized, moved
     -
     - 171, 10, 0, 0 (181 of at most 250)
   * - setup WNS, flow / sign-off (ps)
     - 9.2 / 15.8
     - 9.1 / 16.2
   * - hold WNS, flow / sign-off (ps)
     - 5.0 / 5.0
     - 5.0 / 5.0
   * - stage 2 endpoints, worst slack at the full period (ps)
     - 142.9
     - 17.0
   * - routed utilization, cell area
     - 51.8%, 8,731.7 um2
     - 51.8%, 8,747.1 um2
   * - router violations
     - 0
     - 0
   * - run time of the ECO
     -
     - 67 s patch, 22 s layout, 15 s views, 12 s GDS

The patch
---------

Register names match between the base netlist and the patched one, while
gate and net names do not. The patch script (``scripts/eco_patch.py``)
therefore pairs the two netlists by function. It simulates both on the same
register states, with patterns that the solver draws so that each side
register takes a different next state in the two netlists (the residual
inside the window). A base net that equals a patched net on the random
patterns but not on the drawn ones is the old form of a new net. For each
layer it found one such new net, the layer's side select that drives the
side register, the 19 position multiplexers and the changed flag. In the
base five selects exist twice, as the repair's clones or in both
polarities, so 13 base nets take the 8 new functions::

    eco: rebuild u_fit_path.u_fitter._04965_ from u_fit_path.u_fitter._06214_: mends 20 registers, 60 left
    eco: rebuild u_fit_path.u_fitter._05625_ (inverted) u_fit_path.u_fitter._05669_ (inverted) from u_fit_path.u_fitter._06897_: mends 20 registers, 40 left
    eco: proved 161 registers equal to the patched netlist

Each new select is a copy of its patched cone, cut where the base has a net
of the same function (the named residual bits, the registers). A first
version of the script, which copied the whole cones, added 362 cells and
removed 189, because the patched netlist merges
the side compare into the new select, so no net of its compare matches the
base's. The script now rewires each copied gate's inputs, one at a time, to
the select's old function or to another net of the copy wherever the solver
proves that the new select keeps its function. The old compare then stays
as it was and feeds the new select, and each layer's copy shrinks to its
window detect and the select (16 to 22 gates). The solver proves every
rewiring and, at the end, the next state of all 161 registers that the
rebuilt nets reach against the patched netlist.

.. list-table:: Cells of the patch
   :header-rows: 1

   * - Cells
     - Count
   * - gates copied from the patched netlist
     - 153
   * - inverters for rewired inputs
     - 10
   * - inverters that drive a select's second polarity
     - 7
   * - clone of a select gate
     - 1
   * - old select drivers and their clones, left dead and removed
     - 10

No register is added or removed, and the side registers keep their scan
inputs, enables and clocks: every one of the 11,224 scan flops has the same
drivers on SI, SE and CLK in both final netlists, and the scan flush passes
on the ECO netlist (4 chains of 2,806 flops, 11,484 bits compared). The loop
check on the ECO netlist finds six registers around the line.

The layout
----------

The stage reads the base database and its parasitics under the ECO's
constraints, which time the stage 2 endpoints at the full period, and
reports the base there first. It then removes the fill, applies the patch,
places each new cell at the mean of the pins that it meets, inside the
fitter's box (2,011 um2 free), and legalizes the new cells with every other
cell locked. They landed within 1.75 um of their aims. Only the touched
nets were routed again, globally and in detail, and the router left no
violation. In a first trial of the stage, which sized nothing, position
register ``r3_x[127]`` missed setup by 5.5 ps after extraction, behind a new
``OAI22x1`` that drives a select of 19 loads. The stage now sizes the new
cells on failing paths to the faster twin of their function, drive or
flavor, and routes their nets again. Here it sized six new cells, and no
base cell. The rows were filled again, and the views were written one
corner a session.

The comparison script (``make eco-compare``) reads the base and ECO DEFs,
leaves out fill and taps, and counts every instance::

    compare: cells_added 171
    compare: cells_removed 10
    compare: cells_resized 0
    compare: cells_moved 0
    compare: cells_changed 181
    compare: PASS: 181 cells changed, at most 250

It fails above 250 (``make eco-compare-fails``, with 251 more cells moved by
one site)::

    compare: FAIL: 432 cells changed, more than 250

The sign-off's frozen check counts the same cells (``cells_added`` 171,
``cells_removed`` 10, ``cells_resized`` 0, ``cells_moved`` 0) and
``nets_rerouted`` 403.

Stage 2 reserve
---------------

Both layouts are timed here at the full period with the ECO's
constraints. The base keeps its reserve (142.9 ps at worst, which is the
12.9 ps that run ``route-3`` reports against the base's 758.9 ps limit plus
the 130 ps of that limit), and the ECO spends most of it on the window
detect. Each endpoint's slack, before and after, is in
``runs/eco-1/stage2.txt``.

.. list-table:: Slack at the stage 2 endpoints, slow corner (ps)
   :header-rows: 1

   * - Layer
     - Side register, base
     - Side register, ECO
     - Worst of 19 position registers, base
     - Worst of 19 position registers, ECO
   * - 0
     - 216.4
     - 97.4
     - 168.6
     - 65.0
   * - 1
     - 221.2
     - 130.5
     - 164.7
     - 100.6
   * - 2
     - 217.2
     - 105.2
     - 161.1
     - 67.6
   * - 3
     - 245.0
     - 175.7
     - 164.0
     - 94.8
   * - 4
     - 233.8
     - 99.6
     - 158.7
     - 32.5
   * - 5
     - 239.8
     - 60.0
     - 165.6
     - 25.9
   * - 6
     - 188.2
     - 60.0
     - 169.3
     - 17.0
   * - 7
     - 202.8
     - 57.4
     - 142.9
     - 27.0

The changed flag goes from 176.8 to 34.9 ps.

Equivalence
-----------

``make eq-eco`` proves the ECO's final netlist equal to the patched RTL in
``build/eco``, on the patched synthesis hints::

    Verdict: EQUIVALENT (exit 0)
    equivalence: willet_sl exit 0 after 32 s

It fails on the base's final netlist against the same RTL
(``make eq-eco-fails``)::

    Found difference for PO: seg_data[17] (index 0)
    equivalence: willet_sl exit 1 after 85 s

The sign-off's ``equiv`` check proves the final netlist's 11,224 registers,
129 outputs and 298 macro inputs equal to the patched netlist. Its ``rtl``
check against the patched RTL proves 10,855 registers, and the other 369
(``u_builder.b3_ca``, outside the change) rest on 64 random runs of 20,000
cycles with no difference.

Sign-off checks
---------------

The sign-off ran in the eco variant on this layout with the checks below,
not whole (``signoff run signoff/willet_sl.toml -D variant=eco ... --only
...``, output in a folder of its own)::

    signoff 1.6d: willet_sl-eco (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  frozen       4 of 4 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  placement    4 of 4 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 367 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  corners      11 of 11 items passed, 370 s
    PASS  routing      6 of 6 items passed, 460 s
    PASS  rtl          7 of 7 items passed, 622 s
            note: not a full proof: 369 of 34099 compare points rest on 20000 random cycles (u_fit_path.u_builder.b3_ca[0], ...)
    PASS  exceptions   3 of 3 items passed, 675 s
    PASS  clocks       10 of 10 items passed, 676 s
    PASS  constrained  19 of 19 items passed, 676 s
    PASS  sdc          20 of 20 items passed, 676 s
    figures: ... cell_area_um2=8747.1 wire_length_um=2.6385e+05 setup_slack_ns=0.016214 hold_slack_ns=0.005043
    SIGNOFF PARTIAL willet_sl-eco (not signed off): 16 passed

The worst setup path (16.2 ps) is the base's, in lane 1, and hold is
unchanged at 5.0 ps. The project's own layout check passes on the ECO
layout (utilization 51.8%, SLVT 21.8% against 32%, nothing in the
keep-out, every pin on its side, port clocks within their skew), and its
clock slew check reads the base's figures at every corner and mode (58.5,
42.4 and 35.4 ps at the slow, typical and fast corners). No clock net's
wiring changed, while the mean register latency of the views moved by 0.3
to 0.4 ps with the new wires beside the tree.

The ``[frozen]`` table of ``signoff/willet_sl.toml`` holds the clock tree,
pins, pin order and outline against the routed base layout, and each item
reads 0 changes.

The top
-------

The ingest partition and the top are not rebuilt. The top's eco variant
reads the ECO superlayer's abstract, timing views and GDS, and the only
step redone for it is the GDS merge (``make eco-top``): the top's own final
DEF and the ingest partition's GDS as built for the base, with the ECO
superlayer's abstract and GDS. The ECO abstract equals the base one, and
the timing views differ by up to 0.02 ps in their arcs and by 0.3 to 0.4 ps
in the mean register latency. A comparison of the merged top GDS with the
base's (``make eco-top-compare``) finds differences in cell ``willet_sl``
alone, on its instances and its M2 to M5 wiring::

    ERROR: Instances differ in cell willet_sl
    ERROR: Paths differ for layer 20/0 in cell willet_sl
    compare: PASS: only cell willet_sl differs

So the top's own layout, and the ingest partition's, did not change. That
comparison fails on the ECO top against itself (``make
eco-top-compare-fails``: ``compare: FAIL: cell willet_sl is unchanged``).
This merge was written to a folder of its own for this run, not to
``build/willet_xt/eco``.

Whole sign-off
--------------

The ECO was made again in the clean checkout of run ``route-4`` (``make
eco``, 148 s with the patch, the proof and the loop check), and its DEF
came out byte for byte the same. The superlayer's eco variant then gave
SIGNOFF PASS in a whole run with 29 checks, the frozen check among them,
in 877 s (``runs/eco-1/willet_sl-eco.signoff.txt``): setup +16.2 ps, hold
+5.0 ps, 38.6 mW. Its figures are in ``runs/signoff.csv`` as
``willet_sl-eco``. The top's eco variant, which reads the ECO superlayer's
views and the top GDS merged with it, then gave SIGNOFF PASS with 30 checks
in 1,445 s (``runs/eco-1/willet_xt-eco.signoff.txt``), as ``willet_xt-eco``.

Not run
-------

Flat timing across the hierarchy with the ECO superlayer was not run.
