repair-4: short centers with a partner layer, the layouts for them, and the top's port clocks
=============================================================================================

With a center in every cycle and a partner hit for every short center, a
superlayer again sent fewer than one segment every three cycles: the
depth-*D* queues of the other layers filled with partners of centers that
would never make ``MIN_HITS``, and new partners of good centers were
dropped. This run added that load to the bench, mended the specification,
the model and the RTL (commits ``34eb6db`` to ``f5e1b9c``), laid out every
level of both revisions again, and closed the top's port clock skew that
``make signoff`` failed on at commit ``f5e1b9c``. All layout steps ran at
four flow threads.

The test and the mend
---------------------

The overload case got a third window (MARK 5 and 6), in which every short
center has a hit on one partner layer. The case generator counts each
superlayer's segments in each window at every depth from 3 to 6 and fails
under 599. The former model gave 538 to 557 at depth 3 and 562 to 571 at
depth 4 in that window, and the bench on the former RTL then mismatched in
four cases (overload 9,021, stalls 1,739, uniform 55, contention 22).

*willet-xt specification*, Layer queues:

* The center queue has ``QUEUE_DEPTH`` entries and at least five.
* A hit that finds its queue full replaces, first, an entry that no queued
  center is near, then one that only centers not yet due, and not ``B1``'s
  would-be select, are near. Both count a queue drop.

The model then gives (segments by superlayer in 1,800 cycles):

.. list-table::
   :header-rows: 1

   * - Load
     - Depth 3
     - Depths 4 to 6
   * - overload case, all three windows
     - 599 to 601
     - 599 to 601
   * - ``gssgs`` and ``gsgss``, with and without ``--short-partner``,
       seeds 1 to 4
     - 599 to 601
     - 599 to 601
   * - ``--random``, seeds 1 to 12
     - 593 to 600 on superlayer 3 (593 with seeds 7 and 10), 600 on the
       others
     - 600

The random load at depth 3 is not mended: superlayer 3's links are shared
with superlayers 0 and 1, its candidates' hits arrive over several cycles,
and a depth-3 partner queue can be full of hits that centers not yet due
still need. The workload keeps 2.000 hits per cycle with no drop at depths
3 and 4, and the latency case 46 cycles. The bench passes with 0
mismatches in all thirteen cases in both revisions.

Synthesis with the fifth center entry came to 9,608 um2, and the placed
superlayer to 52.8% at global route, over the 52% outline. Synthesis now
bounds the registers behind one clock gate to twelve in the superlayer
(``SYNTH_GATE_BITS_willet_sl``; 1,793 gates became 921), which took the
netlist to 9,239.2 um2 and the placed superlayer to 49.6%.

The superlayer's layout
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, flow)
     - Hold (ps, flow)
     - Cells (um2)
     - Used
   * - placed
     - -8.0
     -
     - 8,267.1
     - 49.6%
   * - tree
     - +2.4
     - +9.2
     - 8,498.4
     - 50.7%
   * - global route
     - -1.5
     - +10.0
     - 8,571.2
     - 51.0%
   * - routed, filled, with spares
     - +6.7
     - +4.1
     - 8,668.3
     - 51.5%

The routed tree read 65.9 ps at slow at the inputs of the clock gates
behind one ``BUFx4`` leaf (``clkbuf_leaf_33_clk``), over the flow's 60 ps,
where the tree stage's estimate had them under 45 ps: twelve registers a
gate size the gates up to ``ICGx5``. The finish stage now gives clock
drivers whose nets read over 55 ps their SLVT twins, and the worst pin
reads 57.2, 41.3 and 33.7 ps at slow, typical and fast.

The second stepping's patch on this base (``runs/repair-4/eco.patch``, 172
cells) needs an ``AO331``, which the former spare plan held nowhere, so the
ECO stopped ("no free spare of function AO331"). The spare plan was made
again from this patch (376 spares and 16 ties). The ECO then took 172 of
376 spares, changed no cell, and left stage 2's worst endpoint at +55.8 ps.

The top
-------

Laid out on the new superlayer's views with the former settings, the top
failed sign-off's port skew (``make signoff`` at commit ``f5e1b9c``):

::

    port_skew/func/SS/axi_clk: 0.12772 ns (at most 0.08333), u_axi_slave.s_axi_rdata[4]$_DFFE_PP_/CLK at 0.8562, mean 0.7285; 6 of 103 port registers over
    port_skew/func/SS/clk: 0.045764 ns (at most 0.041665), u_core_reset_sync.stage2$_DFF_PN0_/CLK at 0.7966, mean 0.7508; 1 of 187 port registers over

The AXI4-Lite read data gate ``clockgate$_35`` had been placed 58 um south
of five of its six registers, beside the sixth. The tree builder gave its
output a tree of its own: a ``BUFx24`` up beside the five and a ``BUFx12``
behind it for the sixth, so the clock ran north, back south to the gate,
north again and south to ``s_axi_rdata[4]``. The pull of late port
registers past buffers refused the moves, since each pin lay over 30 um
from the net that it would join. The core reset synchronizer's second
stage sat alone behind a ``BUFx4`` leaf, which the placement estimate read
19 ps after the mean, under the 20 ps aim for light leaves.

The top's tree stage now lets each ``axi_clk`` gate whose tree ends on at
most eight pins drive them itself (three gates), and takes light leaves
out above port registers more than 10 ps late. Routed, that met the port
skew, but the superlayers' clock references then stood 31 to 36 ps before
the top's at fast (own check ``level_skew_fast``, limit 30 ps), while they
were within 20.5 ps at slow: the top had balanced them at slow to 5 to 11
ps by the estimate, and their LVT trees shrink more to fast than the
top's. One buffer more ahead of each superlayer clock pin closed that.
Trials of the tree stage onwards, routed and extracted (flow figures at
slow; port registers against the mean register clock, or the budget
reference in the layout check):

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk`` port registers (ps)
     - ``axi_clk`` port registers (ps)
     - Levels' references, slow / fast (ps)
     - Setup / hold (ps)
   * - former settings
     - up to +45.8 (sign-off)
     - up to +127.7 (sign-off)
     - not read
     - +3.6 / +8.1
   * - gates drive eight pins, light leaves out from 10 ps
     - -25.8 to +34.5
     - -28.5 to +49.7
     - 20.5 / 36.1
     - +3.6 / +8.7
   * - the same, one buffer more ahead of each superlayer pin (taken)
     - -20.0 to +22.4
     - -27.8 to +49.4
     - 8.3 / 22.2
     - +7.3 / +9.6

The first whole sign-off of the taken layout failed one item of its
timing group, which ``--only`` runs on the earlier trial had passed:

::

    setup/func/SS: -0.000145 ns (at least 0), link_valid[2] to u_ingest/link_valid[2]; 1 of 5188 endpoints miss

The input delay counts from the register nearest the mean clock arrival,
and sign-off's reference register (``u_merger.receive[2].entry[1][47]``,
791.2 ps) stood 13.3 ps after the flow's
(``u_merger.receive[3].entry[0][38]``, 777.9 ps), so the flow read the
path at +7.3 ps. The finish stage's threshold swaps now take SLVT twins on
paths under 15 ps instead of 6 ps: 14 cells, the path reads +13.1 ps in
the flow, the top +13.3 ps setup and +8.9 ps hold, and the placement and
routing are unchanged (``5_route.def`` byte for byte). The top's SLVT share
is 7.6%, 24.4% over the chip.

The top's own clock slew check now passes (56.3 ps at slow), so the open
row of run ``repair-3`` for its root net is gone.

Sign-off
--------

Whole recording runs on the working tree, one at a time, on the files of
commit ``9f0b329`` (the superlayer's and the ingest partition's runs on
those of commit ``ddc979f``, whose layouts, constraints and cases are the
same); excerpts in ``runs/repair-4/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Figures
   * - ``willet_sl``
     - SIGNOFF PASS, 28 checks
     - +7.5 / +4.2
     - IR 0.57% (limit 0.6%), 38.2 mW; mutants 30 of 30, control 18 of 20
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +3.5 / +11.9
     - IR 0.27%, 13.1 mW
   * - ``willet_xt``
     - SIGNOFF PASS, 30 checks
     - +5.5 / +4.8
     - IR 1.84%, 173.0 mW; port skew 50.0 ps (AXI4-Lite, limit 83.3 ps)
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 29 checks
     - +7.4 / +4.2
     - IR 0.57%, 38.2 mW; mutants 30 of 30, control 18 of 20
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 30 checks
     - +5.5 / +4.8
     - IR 1.84%, 173.2 mW; port skew 50.0 ps

Hold at the superlayer (+4.2 ps) and the top (+4.8 ps) is under the 5 ps
aim, with no negative slack. The superlayer's two control survivors are
both in the builder's ``B2`` short test (*willet-xt testbench*, Mutant
check). A first whole run of ``willet_xt-eco`` stopped when the machine
ran out of memory while flat timing ran beside it; it was run again alone.
Flat timing of the second stepping read the first run's netlist and
parasitics: the second run's netlist is the same byte for byte, and its
parasitics differ from the base top's only in their date line.

Flat timing had no failing endpoint in either revision (slow corner for
setup, fast corner for hold):

.. list-table::
   :header-rows: 1

   * - Run
     - ``func`` setup / hold (ps)
     - ``shift`` setup / hold (ps)
   * - base, 833.3 ps
     - +8.3 (top into ``u_ingest``) / +4.2 (within ``u_sl1``)
     - +137.8 / +4.2
   * - base, 888.9 ps
     - +63.9 / +4.2
     - +193.4 / +4.2
   * - second stepping, 833.3 ps
     - +8.3 / +4.2
     - +137.8 / +4.2
   * - second stepping, 888.9 ps
     - +63.9 / +4.2
     - +193.4 / +4.2

Every own check passed: the floorplan, layout, port clock, clock slew and
scan flush checks of every level and of the second stepping, the fitter
loop, the unknown-value runs on the RTL and the netlist, the ECO's cell,
mask and top comparisons, its equivalence proof, and each check's run on
a bad input. ``make handoff`` wrote the hand-off views of both revisions.

Not run: ``make signoff`` in one piece from a clean checkout. The layouts
were rebuilt in the working tree from an empty build folder, and the
superlayer and ingest layouts came out byte for byte the same when the
flow scripts changed under them. CI (``.ci/run`` on a clean clone, empty
home folder) passed at commit ``9f0b329``: 15 passed, 0 failed, in 20
minutes.
