grade-1: the base revision at 833.3 ps in the 1.0 outlines
==========================================================

Run ``trial-1`` found that synthesis and the flow's repair close 833.3 ps
in every unit of both partitions on the release 1.1 RTL, that the top's
merger stays at the limit on ``seg_ready``, and that the superlayer's routed
cells come out 107.5 um2 and the ingest's 37.2 um2 over the utilization
that their locked outlines allow. This run made the changes that those
findings call for, judged each on a whole layout from synthesis to the
routed, filled database, and took the base revision of every level to a
routed layout at 833.3 ps. All layout steps ran at four flow threads.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Why
     - Effect
   * - synthesis at the high effort (commit ``c143fda``)
     - the high effort also builds at medium and keeps the better; the
       outlines need area more than the run time
     - superlayer netlist 9,384.0 against 9,467.1 um2 at 833.3 ps, ingest
       4,557.4 against 4,596.8 um2
   * - hold repair may take the delay cells ``HB1xp67`` to ``HB4xp67``
       (commit ``f62d7f3``)
     - the superlayer's 3,392 hold buffers were pairs of ``BUFx2``, half of
       them on scan inputs, and a delay cell gives more delay for its area
     - on the same placement, routed superlayer cells 8,818.9 against
       8,889.5 um2 at the same slack (7.2 ps flow)
   * - the merger takes ``seg_ready`` only at its registers (commit
       ``d84dc3d``)
     - the one unit at the limit after repair (restructuring note)
     - top's ``seg_ready`` path from -0.6 to 15.5 ps routed; no register
       added or retired
   * - the second stepping's synthesis built like the base's choices
       (commit ``181364e``, ``222d570``)
     - built apart at the high effort, its patch had 237 gates, whose
       spares (48.6 um2) overran the 45 um2 budget
     - patch of 197 gates, spares 40.8 um2
   * - an inverter of the patch onto a base net takes the old driver's
       drive and the loads' (commit ``c8486bd``)
     - the trial mapping missed 833.3 ps at two stage 2 endpoints (-2.7 ps
       at ``r3_x[67]``) behind an ``INVx2`` on layer 3's select of twenty
       loads
     - four inverters ``INVx4``; spares 41.0 um2; every stage 2 endpoint
       meets 833.3 ps (below)
   * - threshold swaps for the last setup misses in the finish stage
       (commit ``a564a74``)
     - the superlayer's first whole sign-off at 833.3 ps (below) read one
       hit input 0.05 ps short, on a path of a port buffer and two hold
       cells, all RVT, that the routed repair had left at 0.4 ps
     - 35 cells to SLVT on the 35 paths under 6 ps, placement and routing
       unchanged; setup from 0.4 to 6.4 ps (flow), hold stays 11.8 ps
   * - the top's clock tree: repeaters also beside their way, leaves of at
       most 50 um, repeats from 70 um, no extra buffers ahead of the ingest
       (commits ``b7f2c4a``, ``a564a74``)
     - on the grade's views the tree read 93.4 ps at its root net, 60 to 74
       ps at the merger's leaves, and the ingest's reference stood 78.2 ps
       after the top's at the slow corner (below)
     - 50.1 ps at slow, 46.7 at typical; references within 27.1 and 28.4 ps

One change was tried and not taken: a stage 2 reserve of 150 ps in place of
130 ps (scratch run from synthesis) cost 76.6 um2 of routed cells in the
superlayer (8,853.9 um2, over the outline), for 1.1 ps more at the worst
stage 2 endpoint.

Area of the superlayer partition
--------------------------------

Cell area in um2 as the flow counts it (the layout check's utilization is
this, the taps and the SRAMs over the core less the keep-out). The outline
allows 8,782.0 um2 of cells at 52%.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed
     - After the tree
     - Global route
     - Routed, filled
     - With spares
   * - release 1.1 (888.9 ps)
     -
     -
     -
     -
     - 8,763.1
   * - 833.3 ps, no change (``trial-1``)
     - 8,478.0
     - 8,711.6
     - 8,787.1
     - 
     - 8,889.5
   * - high-effort synthesis alone
     - 8,400.3
     - 8,651.5
     - 8,734.6
     -
     -
   * - delay cells for hold alone
     - 8,478.0
     - 8,652.8
     - 8,721.3
     -
     - 8,818.9
   * - both (the base)
     - 8,400.3
     - 8,594.8
     - 8,668.6
     - 8,732.4 (area count of the netlist)
     - 8,777.3

Recovered against the first routing at 833.3 ps: 77.7 um2 in synthesis
(placed 8,400.3 against 8,478.0), and in the layout 34.5 um2 more from the
delay cells; hold cells are 3,822 cells of 236.9 um2 where hold buffers were
3,392 ``BUFx2`` of 247.3 um2 plus the repair's other buffers. Spent: 41.0
um2 of spares (6.4 um2 more than release 1.1's plan, for the larger patch),
and the SLVT share stays 24.6%. The base ends 4.7 um2 under the limit
(51.98%).

Area of the ingest partition
----------------------------

The outline allows 5,570.7 um2 of cells at 54%.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed
     - After the tree
     - Global route
     - Routed
   * - release 1.1 (888.9 ps)
     -
     -
     -
     - 5,570.3
   * - 833.3 ps, no change (``trial-1``)
     - 5,330.9
     - 5,505.8
     - 5,545.3
     - 5,607.9
   * - delay cells for hold alone
     - 5,330.9
     - 5,459.0
     - 5,492.3
     - 5,553.4
   * - both (the base)
     - 5,290.8
     - 5,418.4
     - 5,451.4
     - 5,501.0

Recovered: 40.1 um2 in synthesis and 66.8 um2 in the layout against the
first routing; the ingest ends 69.7 um2 under its limit (53.3%), with 9.0%
SLVT.

Base revision of the partitions
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
   * - setup WNS, flow (ps)
     - 6.4 after the threshold swaps (0.4 before)
     - 2.7
   * - hold WNS at FF, flow (ps)
     - 11.8
     - 12.4
   * - worst ring register
     - ``R3`` 20.0 against its limit, 150.0 against the clock; ``R4`` 14.4,
       ``R2`` 35.0, ``R5`` 29.1
     -
   * - lanes, layer queues, builder, frontier
     - 20.8 and 26.6, 25.9, 21.6, 8.2
     -
   * - links, crossbar, frontier, configuration
     -
     - 18.2, 9.5, 5.3, 7.8
   * - worst port path
     - 7.2 after the swaps, hit inputs (0.4 before, ``hit_data[43]`` in)
     - 2.7 (``link_ready[5]`` out)
   * - utilization, layout check
     - 52.0% (51.98), PASS
     - 53.3%, PASS
   * - SLVT share
     - 24.7%
     - 9.0%
   * - spares, layout check
     - 442 spares and ties, 41.67 um2 against 45, PASS
     -
   * - clock-tree pin slew, worst of the corners (ps)
     - 47.5
     - 55.2
   * - port clocks, slow and fast (ps)
     - skew 30.7 and 20.8
     - skew 29.0 and 21.7

The unit tables of both partitions' routed layouts are in
``runs/grade-1/``.

Trial mapping of the second stepping
------------------------------------

``make eco`` on the base: the patch (197 gates, 5 old drivers left in
place, 11 base nets rebuilt; ``runs/grade-1/eco.patch``, written by
``scripts/eco_patch.py``) mapped onto 197 of the base's 426 spares, no cell
added, removed, resized or moved, 438 nets routed again, 0 router
violations. At 833.3 ps, on the flow's extraction, first on the base
before the threshold swaps and then on the final base, against which the
patch was computed again and came out byte for byte the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before swaps
     - Second stepping on it
     - Final base
     - Second stepping on it
   * - setup WNS, flow (ps)
     - 0.4
     - 0.1
     - 6.4
     - 6.1
   * - stage 2, worst of the 161 endpoints at the full period (ps)
     - 132.7 (``r3_x[35]``)
     - 9.6 (``r3_x[61]``)
     - 150.0 (``r3_x[35]``)
     - 9.6 (``r3_x[61]``)
   * - hold WNS at FF, flow (ps)
     - 11.8
     - 11.8
     - 11.8
     - 11.8

``runs/grade-1/stage2.txt`` gives each endpoint on the final base and its
second stepping beside run ``eco-2``'s figures at 888.9 ps (written by
``scripts/stage2_grade_table.py``). The metal-only change costs up to
161.8 ps at the grade (``r3_x[61]``), and every endpoint keeps at least
9.6 ps.

The top
-------

The top was laid out against the grade's partition views (the
superlayer's from its layout before the spares, as before). Its first
routing at the grade kept release 1.1's clock settings and read 93.4 ps at
the slow corner on the tree's root net, 187 um from the root buffer to its
one load with no clear place for a repeater on its L-shaped way over the
partitions, 60 to 74 ps at the merger's leaves (45 to 58 sinks over 82 to
94 um on one ``BUFx24``), and the ingest's clock reference 78.2 ps after the
top's at the slow corner, with the two buffers that release 1.1 put ahead
of its pin. Scratch runs from one placement, each to the routed, extracted
layout with the flow's clock-slew check and the layout check's clock
references:

.. list-table::
   :header-rows: 1

   * - Settings
     - Slew slow / typical (ps)
     - References slow / fast (ps)
     - Setup, flow (ps)
   * - release 1.1's
     - 93.4 / (not read)
     - 78.2 / 19.5
     - 8.4
   * - repeaters also up to 30 um beside their way
     - 74.8 / 72.0
     - (not read)
     - 2.5
   * - repeaters beside their way and leaves of at most 32 sinks
     - (not read)
     - (not read)
     - -29.9
   * - repeaters beside their way and leaves split by the strengthening
     - 120.1 / 118.9 (twins)
     - (not read)
     - 1.5
   * - repeaters beside their way and leaves of at most 48 sinks
     - 79.6 / 79.2 (an 140 um repeater net of ``axi_clk``)
     - (not read)
     - 1.8
   * - repeaters beside their way and repeats from 60 um
     - (not read)
     - (not read)
     - -16.8
   * - repeaters beside their way and leaves of at most 50 um
     - 59.1 / 56.6
     - 78.2 / 19.5 (as the first)
     - 5.2
   * - leaves of 50 um, no buffer ahead of the ingest
     - 62.2 / 60.0
     - 21.9 / 18.7
     - 1.4
   * - the same, one buffer ahead of the ingest
     - 60.8 / 58.2
     - 44.7 / 4.3
     - 1.6
   * - leaves of 40 um, no buffer ahead of the ingest
     - (not read)
     - (not read)
     - -25.8
   * - leaves of 50 um, no buffer ahead of the ingest, repeats from 70 um
     - 50.1 / 46.7
     - 27.1 / 28.4
     - 5.9

The last row was taken. Its references miss the plan's 27 ps margin by 0.1
ps at the slow corner and 1.4 ps at the fast one, within the 30 ps limit.

The top's first whole sign-off on that layout (``runs/grade-1/willet_xt.signoff-first.txt``)
failed the electrical check: 38 pins over the 320 ps slew limit at SS, the
worst 574.5 ps, all on the scan enable tree. With the delay cells free, the
routed repair had sized 18 of the tree's buffers to ``HB1xp67``, and one
drove a net of 184 um; the flow times the functional mode, where
``scan_en`` is a constant, and never saw it. The run was stopped there. The
repairs now keep the top's scan enable buffers as they are
(``hold_kept_cells``), the top was laid out again with the same settings
and closed at -0.8 ps, and one threshold swap in the finish stage took it
to 6.3 ps. The references then lie within 27.0 and 25.9 ps, which meets
the plan's 27 ps, and the tree reads 50.3 ps at the slow corner.

The second whole sign-off (``runs/grade-1/willet_xt.signoff-second.txt``)
passed slack, electrical and the rest that it reached, and failed the
clocks check: 13 of the top's 188 port registers stood more than 41.7 ps
(5% of the period) after the mean register clock at SS, the worst the core
reset synchronizer's second stage at 52.9 ps. It was stopped during drc.
Each of them sat behind a light leaf (a ``BUFx4`` or ``BUFx8`` with one or
two loads, four of them feeding the merger's output clock gates) at the end
of a long branch. Once the tree is built, the flow now takes out the light
buffers above port registers that stand more than 20 ps after the mean by
the placement estimate (which reads these 10 to 15 ps early) and moves
their loads onto the net of the strongest buffer that fed them; at the top
it took out five. In the rebuilt top the port registers of ``clk`` stand
at most 26.3 ps after the mean by the flow's extraction, and the tree's
other figures hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_xt``
   * - setup WNS, flow (ps)
     - 6.9
   * - hold WNS at FF, flow (ps)
     - 12.0
   * - port registers of ``clk``, latest after the mean, flow (ps)
     - 26.3
   * - clock-tree pin slew, slow / typical (ps)
     - 50.5 / 47.0
   * - levels' clock references, slow / fast (ps)
     - 24.7 / 24.0 apart
   * - merger, ``seg_ready``, loader (ps)
     - 6.9, 6.9, 97.0
   * - crossings: hits, credits, segments, configuration (ps)
     - 54.0, 105.7, 50.9, 58.5
   * - ``link_ready``, link inputs, event time (ps)
     - 32.1, 42.3, 56.5
   * - SLVT share, own / over the chip
     - 8.1% / 21.9%
   * - channels
     - 10.368 um at the widest

Sign-off
--------

Each level's whole sign-off ran with ``--record`` in the working tree, one
at a time, at eight jobs (excerpts in ``runs/grade-1/``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Notes
   * - ``willet_sl-base``, first
     - SIGNOFF FAIL: slack
     - -0.05 at ``hit_data[71]`` in
     - the threshold swaps followed (above)
   * - ``willet_sl-base``
     - SIGNOFF PASS, 28 checks
     - +6.5 / +11.6
     - power 40.9 mW at 1.2 GHz, IR drop 0.56% (limit 0.6%)
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +7.5 / +11.2
     - power 13.0 mW, IR drop 0.25%
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 29 checks
     - +6.7 / +11.6
     - ``frozen``: 0 changes on ``base_layers``, ``clock_tree``, ``pins``,
       ``pin_order`` and ``outline``
   * - ``willet_xt-base``, first
     - stopped after the electrical check failed
     - (slack passed)
     - the scan enable tree (above)
   * - ``willet_xt-base``, second
     - stopped after the clocks check failed
     - (slack passed)
     - the port registers (above)
   * - ``willet_xt-base``
     - SIGNOFF PASS, 30 checks
     - +11.8 / +8.9
     - port registers of ``clk`` within 25.6 ps of the mean (limit 41.7 ps), of
       ``axi_clk`` within 75.1 ps (limit 83.3 ps); power 183.5 mW, IR drop
       1.83% (limit 2.4%)
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 30 checks
     - +11.8 / +8.9
     - the top's own layout as the base's, merged with the ECO superlayer;
       power 183.7 mW, IR drop 1.83%

Own checks on the final layouts, each passed: ``make loop-check`` (six
registers around the line) and ``loop-check-eco``, ``scan-flush`` of every
level and of the second stepping (4, 4 and 8 chains), ``eq-eco`` (the ECO
netlist equivalent to the patched RTL, 49 s), ``layout-check`` of every
level and of the second stepping, ``clock-slew`` of every level and of the
second stepping, ``eco-compare`` (0 cells changed, fill included),
``eco-masks`` (eight layers changed: M2 to M5 and V1 to V4) and
``eco-top-compare`` (only cell ``willet_sl`` differs). The stage 2 table
generator stops on a table whose endpoints differ (seen with one endpoint
left out of run ``eco-2``'s table).

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-1125`` on the base's whole
sign-off runs, ``make flat-timing-eco`` and ``make flat-timing-eco-1125``
on the second stepping's, one session a mode and corner at two threads
(``runs/grade-1/flat_timing.txt``, ``flat_timing_eco.txt``). The first
``shift`` sessions stopped without a result, because the summary's new
period figure asked for ``clk``, which the shift mode does not create; the
script was mended (commit ``72af96b``) and the ``shift`` sessions ran
again.

.. list-table::
   :header-rows: 1

   * - Revision, period
     - ``func`` SS setup
     - ``func`` FF hold
     - ``shift`` SS setup
     - ``shift`` FF hold
     - Worst register path across an edge (``func`` SS)
   * - base, 833.3 ps
     - +11.8
     - +8.9
     - +168.4
     - +9.0
     - +54.1
   * - base, 888.9 ps
     - +67.4
     - +8.9
     - +224.0
     - +9.0
     - +109.7
   * - second stepping, 833.3 ps
     - +11.8
     - +8.9
     - +168.4
     - +9.0
     - +54.1
   * - second stepping, 888.9 ps
     - +67.4
     - +8.9
     - +224.0
     - +9.0
     - +109.7

Against the routed 1.1 layouts at 833.3 ps (run ``trial-1``: -39.8 ps,
and -7.6 ps across an edge), every path now meets the grade.

DRC draws
---------

The top's drc check of the base passed on the default draw (its whole run)
and on ``--seed 2`` and ``--seed 3`` (``--only drc``, three jobs each, 4,542
and 4,544 s), each on 274 of the 1,369 windows (``runs/grade-1/drc_seeds.txt``).
The second stepping's default draw passed in its whole run; its seeds 2 and
3 were started at two jobs each and stopped for time, so they did not run.

Hand-off
--------

``make handoff`` built both revisions' views from the 1.2 layouts and
their whole sign-off runs into ``build/handoff/base/`` and
``build/handoff/eco/`` (44 views each, listed with their sources and the
sign-off verdicts in each ``manifest.csv``); nothing of them is committed.
