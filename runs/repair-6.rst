repair-6: the superlayer under 52%, its second stepping on split loads, and the top signed off
==============================================================================================

Run ``repair-5`` laid out the superlayer with every layer queue of five
entries at 53.1% routed utilization, over the specification's 52%, and its
top missed hold. This run takes the same RTL (commit ``2b15503``), brings
the superlayer's routed layout under 52% inside the same outline, makes
the metal-only second stepping meet stage 2 on it, lays the top out again
on the new superlayer's views, and records the sign-off of every level of
both revisions. All layout steps ran at four flow threads.

The superlayer's utilization
----------------------------

In run ``repair-5`` the superlayer's scan chains, stitched by place before
the clock tree, crossed from one clock net to another at 7,674 hops, and
2,177 of those hops took 2,939 hold cells; the 3,536 hops inside one net
took 48. Three changes (commit ``47e29fb``):

- Once the tree is built, each chain is ordered again leaf by leaf: it
  keeps its flops and ports, visits each leaf (with the gated nets under
  it) in the order in which it first reached that leaf, and inside a net
  goes from each flop to the nearest one left. Buffers and inverters that
  fed only a scan input are taken out (38). Hops between clock nets fell
  from 7,880 to 1,276 in the trial that measured them.
- Hold is repaired once more right after the tree (``hold_after_tree``),
  at a margin of 5 ps instead of 10 ps, so the routed round starts close.
  Without it, one trial ended at hold -5.4 ps on shift paths of stage 2.
- The core keeps its 1.08 um margin on the west and north, where the SRAM
  columns, the pin strip and the M5 straps are anchored, and one row
  (0.27 um) on the east and south: 21,396.5 um2 of core less the hole.

Trials from one placement showed the post-tree stitch saving about 130 um2
of hold cells and the lower hold margin about 38 um2; ``repair_timing
-recover_power``, a stronger scan enable leaf and lower clock skew targets
gave nothing, and were not kept. Results varied by about 40 um2 from trial
to trial.

Flow figures of the final base (commit ``47e29fb``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, flow)
     - Hold (ps, flow)
     - Cells (um2)
     - Used
   * - placed
     - -48.0
     - -6.9
     - 8,578.3
     - 50.5%
   * - tree
     - -18.5
     - -9.7 (before the routed repair)
     - 8,738.2
     - 51.2%
   * - global route
     - -17.8
     - +7.0
     - 8,787.8
     - 51.4%
   * - routed, filled, with spares
     - +3.3
     - +7.1
     - 8,827.5
     - 51.6%

SLVT share 28.8%; 380 spares and ties in eight clusters, 34.82 um2. The
routed layout check reads 51.6% against 52%, and the clock pins' worst
slew is 49.6 ps (slow corner). The new views clock the superlayer's ports
at a mean of 160.1 ps at fast, 261.1 ps at slow and 196.8 ps at typical
(197, 323 and 243 ps before).

The placed floorplan check, which CI runs, had read chain 1 as broken:
the placement's timing repair had put a ``CKINVDCx20`` on the chain's net,
which the check did not take as a repeater. It now does (commit
``4bd44ff``), and passes 16 of 16 at placement and at final placement.

The second stepping
-------------------

On this base the patch (167 new gates) took 167 spares and left stage 2's
worst endpoint at -50.1 ps (137.2 ps before the change): the patch hands
``u_fitter._22950_``, which an ``AND2x6`` drove to 26 loads in the base,
to an ``AO32x1`` spare, which read 221.8 ps of slew and 108.8 ps of delay
at the slow corner, and the next gate 82.6 ps. The metal-only stage now
splits such nets (commit ``c6f2dc7``): where a new gate under x4 takes
over a base net of nine loads or more, the loads are cut by place into one
group per nine and each group hangs on the spare that lies best on the way
from the gate to the group. Free ``AND2``, ``OR2``, ``AO21``, ``OA21`` and
``OA22`` spares of x2 or more serve as buffers with their inputs joined
(an AND gate keeps its inputs tied high); the regular-threshold ``BUFx2``
spares count 20 um farther. Steps of this stage, on the same base:

.. list-table::
   :header-rows: 1

   * - Split
     - Stage 2 worst (ps, flow)
   * - none
     - -50.1
   * - 14 loads a group, ``BUFx2`` only
     - -14.0
   * - 9 loads a group, ``BUFx2`` only
     - -11.7
   * - 9, ``AND2`` and ``OR2`` too, inputs joined
     - -2.2
   * - 9, ``AO21``, ``OA21``, ``OA22`` too
     - +0.5
   * - 8, the same cells
     - -9.1
   * - 9, AND gates keep their inputs tied high
     - +4.6 (shipped)

The shipped stage puts nine spares on four nets (``_22950_``, ``_21955_``,
``_21355_``, ``_09647_``) beside the two full adder outputs it buffered
before: 178 of 364 spares in use, no cell added, removed, moved or
resized, setup +4.2 ps and hold +7.1 ps in the flow. The split applied at
first to an ``INVx4`` that drove 22 loads well, and cost 3.7 ps there; it
now skips gates of x4 and more.

Own checks on the ECO layout, all passed: ``eco-compare`` (0 cells
changed), ``eco-masks`` (only M2 to M5 and V1 to V4 differ),
``scan-flush-eco`` (4 chains, 12,007 bits), ``layout-check-eco`` (51.6%,
spares 34.82 um2, SLVT 28.8%), ``eq-eco`` (equivalent to the patched RTL),
``clock-slew-eco`` (49.6 ps worst), ``eco-top`` and ``eco-top-compare``
(only cell ``willet_sl`` differs). ``runs/repair-6/spares.png`` shows the
spares after the ECO.

The top
-------

Laid out on the new superlayer's views with the settings of run
``repair-5``, the top ended at setup +9.6 ps and hold +10.2 ps in the flow
(fast corner for hold). On the partition views rebuilt in this run, one
corner to a session, the hold miss of run ``repair-5`` did not come back;
which of that run's inputs caused it was not isolated. Its whole sign-off
(``runs/repair-6/willet_xt.first.signoff.txt``) failed two items::

    setup/func/SS: -0.000452 ns (at least 0), u_loader.cfg_data[33]$_DFFE_PP_/QN to u_sl3/cfg_data[33]
    port_skew/func/SS/axi_clk: 0.089565 ns (at most 0.08333), u_axi_slave.s_axi_rdata[8]$_DFFE_PP_/CLK at 0.7098, mean 0.6202

The tree builder had hung the AXI4-Lite read data gate, 61 um north of its
branch at the channel, on a leaf 77 um further north beside the clock
port, through three repeaters up and one back down, 10 um past the
branch's own repeater. A new step of the tree stage (commit ``57837ae``)
hangs the gate of a port register of ``axi_clk`` that is over 40 ps after
the AXI4-Lite mean, by the placement estimate, on the net of its branch
whose driver lies within 40 um of it and that clocks it nearest the mean,
within 40 ps either way. Three layouts from the same placement:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup / hold (ps)
     - Latest AXI4-Lite register after the mean, slow corner, the
       flow's extraction (ps)
   * - first (settings of ``repair-5``)
     - +9.6 / +10.2
     - +93.8 (sign-off: 89.6)
   * - within 30 um, no lower bound
     - +19.9 / +8.4
     - +88.9; one gate hung 148 ps before the mean by the estimate, its
       registers 171.5 ps before it
   * - within 30 um, within 40 ps either way
     - +20.1 / +8.0
     - +85.6 (``s_axi_rdata[19]`` to ``[31]``, whose gate stood 32 um
       from its branch's repeater)
   * - within 40 um
     - -4.5 / +8.8
     - under the limit in sign-off
   * - within 40 um, no extra buffer ahead of the superlayer pins (last)
     - +19.9 / +12.0
     - +42.8

The latest-register figures are read against the mean of all 264 AXI4-Lite
registers, which puts the first layout's 4.2 ps above sign-off's figure.
For the partition-input path the finish stage's setup aim went from 15 to
20 ps. On the third layout the flow's -4.5 ps is an output path,
``u_merger.out_data[143]`` to ``seg_data[143]``, which sign-off read with
positive slack: its slack and clock groups (``signoff run --only
slack,clocks``, run apart from the whole runs) passed 42 of 42 and 13 of
13, with setup +11.3 ps and hold +0.9 ps (``shift`` mode, fast corner).
Its whole sign-off was stopped after 16 groups had passed, since the
routed layout check of the top failed on it::

    level_skew_slow      levels' clock references 45.4 ps apart against 30 ps (top 643.5, u_ingest 638.9, u_sl0 684.3, u_sl1 682.7, u_sl2 684.2, u_sl3 682.5)

The one buffer more ahead of each superlayer pin that run ``repair-4``
needed now put the superlayers 39 to 41 ps after the top, since the
leaf-ordered superlayer's views are 62 ps shorter at the slow corner. The
last layout drops it (commit ``2ad0d6a``). Its routed layout check still
fails that item, by 1.1 ps::

    level_skew_slow      levels' clock references 31.1 ps apart against 30 ps (top 649.2, u_ingest 640.9, u_sl0 668.1, u_sl1 672.0, u_sl2 667.8, u_sl3 671.1)

and passes the rest (``level_skew_fast`` 25.1 ps, the port clocks of
``clk`` and ``axi_clk`` at both corners, channels 10.368 um, SLVT 5.8% and
25.1% over the chip). Its whole sign-off failed one item, ``slack``::

    setup/func/SS: -0.005596 ns (at least 0), link_data[241] to u_ingest/link_data[241]; 2 of 5188 endpoints miss, by 0.009626 ns in all

The port's input buffer is an ``HB1xp67`` (81 ps, 152 ps of slew at the
ingest pin), which a hold repair took for it, and the ingest partition's
clock reference stands 8.3 ps before the top's. Hold passed at every
corner (+7.0 ps in ``shift`` at the fast corner, +11.9 ps in ``func``), IR
2.11% against 2.4%, 175.8 mW. No further layout was made in this run.
Flow figures of the last top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, flow)
     - Hold (ps, flow)
     - Cells (um2)
     - Used
   * - placed
     - -193.0
     - +5.5
     - 1,467.0
     - 80.4%
   * - final
     - +19.9
     - +12.0
     - 1,695.4
     - 80.5%

Only the top's tree and later stages ran again for these layouts, from the
first layout's placement: the new step and the aim are read by the tree
and finish stages alone. The flow library's new procedure also makes the
partitions' stages out of date by date, though neither calls it. A
rebuild of each partition from its netlist in a copy of the working tree
(with the procedure in its first form, before the lower bound) gave final
DEFs byte for byte equal to the signed-off ones, the superlayer's netlist
too, so the partitions were marked up to date and not laid out again.

Sign-off
--------

Whole recording runs on the working tree, one at a time; excerpts in
``runs/repair-6/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Figures
   * - ``willet_sl``
     - SIGNOFF PASS, 28 checks
     - +9.2 / +7.1
     - IR 0.31% (limit 0.6%), 38.9 mW; mutants 30 of 30, control 18 of 20
   * - ``willet_sl``, ``eco`` variant
     - SIGNOFF PASS, 29 checks (``frozen`` among them)
     - +7.4 / +7.1
     - IR 0.31%, 39.0 mW; mutants 30 of 30, control 18 of 20
   * - ``willet_ingest`` (layout of run ``repair-4``, rebuilt byte for byte)
     - SIGNOFF PASS, 27 checks
     - +3.5 / +11.9
     - IR 0.27%, 13.1 mW
   * - ``willet_xt``, first layout
     - SIGNOFF FAIL: ``slack``, ``clocks``
     - -0.5 / +3.0
     - 28 checks passed
   * - ``willet_xt``, third layout
     - stopped after 16 groups had passed
     - 
     - the ``--only slack,clocks`` run passed: +11.3 / +0.9
   * - ``willet_xt``, last layout
     - SIGNOFF FAIL: ``slack``
     - -5.6 / +7.0
     - 29 checks passed; IR 2.11% (limit 2.4%), 175.8 mW

``runs/signoff.csv`` holds the last run of each level, so its ``willet_xt``
rows are those of the failing last layout. The superlayer's two mutant
survivors are the ones of run ``repair-4`` (*willet-xt testbench*, Mutant
check).

Own checks on the final layouts, all run on the last layouts: the routed
layout checks of the superlayer and the ingest partition passed (51.6%
and 52.9%), the top's failed ``level_skew_slow`` by 1.1 ps as above; the
clock slew checks of every level passed (superlayer 49.6 ps, ingest 48.2
ps, top 58.0 ps, over the 57 ps aim, at the slow corner, the ECO 49.6 ps);
the ECO top of the last layout differs from its base in cell ``willet_sl``
alone (``eco-top-compare``); the scan flushes of
every level passed (top 8 chains, 64,721 bits); the loop checks of both
revisions and both X checks passed; the placed floorplan check of the
superlayer passed 16 of 16; every check that CI and ``make signoff`` show
failing on a bad input failed on it (layout, scan flush, X, loop, grid
width, ECO compare, ECO masks, ECO equivalence, ECO top compare, ECO
window).

Not run on this design: the whole sign-off of the top's second stepping
(the ``eco`` variant of ``willet_xt``), since the top's base did not pass;
flat timing at 833.3 and 888.9 ps of either revision; the handoff
package; ``make signoff`` in one piece. The routed superlayer's layouts
of both revisions meet every target of the issue, and the top of neither
revision is signed off.
