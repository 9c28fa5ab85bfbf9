repair-3: one segment every three cycles with a center in every cycle, and the layouts for it
================================================================================================

With a center in every cycle, most of them under ``MIN_HITS``, a
superlayer sent fewer than one segment every three cycles: a center held a
slot of its queue for at least five cycles before it became eligible, so a
queue of depth *D* admitted at most *D* centers in six cycles, and good
centers were dropped with short ones. This run added the load to the
bench, mended the specification, the model and the RTL (the second
stepping's patch touches only the fitter, so both revisions follow), and
laid out every level of both revisions again. All layout steps ran at four
flow threads.

The test before the mend
------------------------

The overload case got a last phase: one center a cycle on each
superlayer's lane 0 link and one other hit a cycle on its lane 1 link, in
the pattern good, short, short, good, short, and a second window of 1,800
cycles (MARK 3 and 4). The case generator counts each superlayer's
segments in it at every depth from 3 to 6 and fails under 599. On the
former model it failed at every depth (segments by superlayer):

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Former model
     - Mended model and RTL
   * - 3
     - 166 to 174
     - 600
   * - 4
     - 469 to 477
     - 600
   * - 5
     - 571 to 575
     - 600
   * - 6
     - 587 to 599
     - 600

The regenerated cases then failed the bench on the former RTL (6,936
mismatches in ``test=overload``, 2,687 in ``test=stalls``), and passed
with 0 mismatches in all thirteen cases once the RTL followed, in both
revisions (``make eco-cases`` for the second stepping).

The mend
--------

*willet-xt specification*, Layer queues and Candidate builder:

* The center queue has ``QUEUE_DEPTH`` entries and at least four.
* Hits of the other layers are aged from ``F(n)`` and stay while a queued
  center is near them; the partner frontier ``P(n)`` is gone.
* A hit that finds its queue full replaces the lowest entry that no
  queued center is near; a center that finds the center queue full
  replaces the lowest center with no partner, if it has a partner itself.
  Both count a queue drop.
* Due centers whose partners and themselves make fewer than ``MIN_HITS``
  hits leave the queue at every edge and count as candidate drops; ``B1``
  selects only the oldest due center with enough.

Trials on the model before the mend showed that a deeper center queue
alone makes depth 3 worse (470 to 514 segments with eight entries), since
partners then wait longer. The overload case's first window at depth 3
gave 598 on one superlayer with a center queue of three entries, and 600
with four.

The workload keeps 2.000 hits per cycle with no drop at depth 3 and 4,
the latency case 46 cycles, the fitter loop six registers. Synthesis at
833.3 ps gave 46,267 cells, 11,220 registers and 9,389.3 um2 (46,108,
11,228 and 9,389.3 before): the partner frontier's register and compares
go, the partner counts and replacement selects come.

``python3 model/center_rate.py`` with other seeds and patterns (model,
segments by superlayer in 1,800 cycles):

.. list-table::
   :header-rows: 1

   * - Load
     - Depth 3
     - Depths 4 to 6
   * - ``gssgs``, seeds 1 to 8
     - 600 but seed 1 (595 on one superlayer), seeds 4, 5 and 8 (599)
     - 600
   * - ``gsgss``, seed 1
     - 600
     - 600
   * - ``--random``, seeds 1 to 6
     - 588 to 596 on superlayer 3, 599 or 600 on the others; the former
       model 577 to 590 on superlayer 3, and 599 to 601 at depth 4
     - 600

These two shortfalls at depth 3 are not mended: in the random load,
superlayer 3's links are shared with superlayers 0 and 1, its candidates'
hits arrive over several cycles, and three entries a layer hold at most
three candidates, two of them not yet eligible. The cause of seed 1's 595
in the pattern load was not found.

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
     - -33.1
     - -6.6
     - 8,411.1
     - 50.2%
   * - tree
     - +0.3
     - +9.1
     - 8,615.3
     - 51.2%
   * - global route
     - +3.4
     - +10.0
     - 8,682.6
     - 51.5%
   * - routed, filled, with spares
     - +6.2
     - +4.2
     - 8,723.5
     - 51.7%

The SLVT share rose to 30.4% of the superlayer's cells (24.9% before),
under the 32% limit. The second stepping's patch on this base has 192
gates, one of them a ``MAJx2`` that the spare plan of the base before
held nowhere, so the ECO stage stopped ("no free spare of function MAJ").
The spare plan was made again from this patch
(``runs/repair-3/eco.patch``: 416 spares and 16 ties, 40.04 um2); the
routed layout before the spares is the same with either plan. The ECO then
took 194 of 432 spares, rerouted 422 nets, changed no cell, and left stage
2's worst endpoint at +31.6 ps.

The top
-------

The new superlayer's mean register latency is 24.8 ps shorter than the
first repair's (292.8 against 317.6 ps at slow), so the top's tree no
longer waits for late partitions, and the settings tuned for them missed.
Laid out with the former settings, the top's sign-off timing group failed:
port register skew 61.7 ps on ``clk`` at SS (110 of 188 port registers
over 41.7 ps, the merger's output registers up to 63.5 ps after the mean in
the flow's reading), 103.3 ps on ``axi_clk`` (over 83.3 ps), hold -4.9 ps
from ``seg_ready[1]`` into ``u_merger.sl_seg_credit[3]``, whose clock came
104.3 ps after that of the input delay's reference register at fast, and
the flow's own
clock slew 65.7 ps at slow. Trials of the tree stage onwards, each to the
routed and extracted top (flow figures at slow; port registers against
the mean register clock):

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk`` port registers (ps)
     - ``axi_clk`` port registers (ps)
     - Setup / hold (ps)
   * - former settings
     - up to +63.5
     - up to +101.8
     - +1.1 / +0.7
   * - no early push, repeaters placed again after legalizing
     - -47.7 to +55.8
     - up to +101.4
     - -12.7 / +5.3
   * - early push at 40 ps in one round, the late pull past a register's
       own buffer
     - -34.2 to +35.7
     - up to +96.4
     - +6.3 / +9.6
   * - the same, and on ``axi_clk`` too
     - -30.1 to +39.0
     - up to +49.4, but clock gate pins at 110 ps of slew
     - +6.4 / +11.5
   * - the same, a pin moving only within 30 um of its new net (taken)
     - -32.7 to +37.0
     - -22.5 to +81.5
     - +6.1 / +10.1

A first set of trials ran the flow from a copy of its folder without the
router's hooks, which the flow finds beside the project's folder, so they
had no routed repair; their figures were not used.

Sign-off's timing group on the taken layout then failed only on one pin of
the scan enable tree, ``load_slew8505/A`` at 331.6 ps at SS (limit 320
ps), behind ``scan_en_buffer_1_87``, a ``BUFx2`` RVT. The finish stage now
reads the tree with the case analysis lifted and gives drivers whose nets
read over 300 ps their SLVT twins: one cell, and the flow's reading of the
pin went from 386.1 to 320.6 ps. The timing group then passed in full.

The top's own clock slew check still fails: the root net runs 155.7 um
along the north edge row from ``clkbuf_0_clk`` to ``clkbuf_1_0_0_clk``,
where the repeat pass finds no clear place, and reads 65.8 ps at slow,
63.2 ps at typical and 62.9 ps at fast (limit 60 ps at every corner). An
SLVT root buffer took it only to 64.6 ps and cost 4.3 ps of setup, so it
was not kept. ``signoff/pending`` lists the check.

A clean clone of commit ``95122a2`` with an empty build folder rebuilt the
superlayer's base and second stepping, the ingest partition and the top's
databases, DEF and parasitics byte for byte (``make final-willet_xt eco``;
its top GDS step stopped on the superlayer's final views, which that target
does not build, and the working tree's GDS was merged from the same
inputs).

Sign-off
--------

Whole recording runs on the working tree (layouts of commit ``95122a2``),
one at a time; excerpts in ``runs/repair-3/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Figures
   * - ``willet_sl``
     - SIGNOFF PASS, 28 checks
     - +6.8 / +6.6
     - IR 0.596% (limit 0.6%), 41.25 mW
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 29 checks
     - +6.7 / +5.3
     - IR 0.596%, 41.3 mW
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +3.5 / +11.9
     - 13.10 mW
   * - ``willet_xt``
     - SIGNOFF FAIL, 29 passed, ``levels`` failed
     - +8.1 / +9.6
     - 185.27 mW; the ingest partition's report then predated the
       superlayer's RTL change, and the ingest run above came after it

Flat timing of the base revision had no failing endpoint at 833.3 ps
(func SS setup +8.1 ps, FF hold +8.6 ps, shift SS setup +259.0 ps) or at
888.9 ps (func SS setup +63.7 ps), ``runs/repair-3/flat_timing.txt``.

Not run: ``willet_xt`` again after the ingest run, ``willet_xt-eco``, and
flat timing of the second stepping. Before they ran, a superlayer load with
a partner layer for every short center gave fewer than one segment every
three cycles, the superlayer's RTL changed again, and this layout was
superseded by run ``repair-4``.
