repair-1: the superlayer repair, its layouts and the second stepping
====================================================================

Two faults of the superlayer partition were in the specification's
mechanism, the reference model and the RTL of every release, so the model
agreed with the RTL and the bench passed:

* A complete track was retired without a segment when its last hits
  reached the superlayer five or more cycles late, from a busy port or a
  lane backlog of table writes, and the links then went quiet. The
  frontier jumped to the ingest frontier in one step, and at that edge the
  center queue retired every center more than 16 stamps old, while ``B1``
  takes one center a cycle.
* Under overload a superlayer sent fewer than one segment every three
  cycles. ``B1`` to ``CR`` moved only together, so a candidate under
  ``MIN_HITS`` or an empty pick kept its stage while ``CR`` waited, and the
  ring's next entry slot ran empty for six cycles.

This run mended both in the specification, the model and the RTL, and
took the repaired superlayer through the layout and the second stepping
again. All layout steps ran at four flow threads.

Tests before the mend
---------------------

The new phases of existing cases (``overload``: whole three-hit candidates
every other cycle; ``table_writes``: five and six writes to one lane before
quiet links; ``candidates``: 40 draws of two tracks behind stray hits on a
busy port) each carry a check in the case generator. Played through the
former model they fail, and the regenerated cases fail the bench on the
former RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Former model and RTL
     - Repaired
   * - overload window of 1,800 cycles, segments by superlayer, depth 3
     - 467 to 474
     - 599 to 600
   * - the same at depth 4
     - 580 to 593
     - 599 to 600
   * - the same at depths 5 and 6
     - 586 to 600, 587 to 597
     - 600
   * - tracks behind a busy port that give no segment
     - 26 of 80
     - 0
   * - tracks lost after five or six table writes and quiet links
     - 1 of 50, 1 of 49
     - 0
   * - bench on the RTL, mismatches
     - every case but ``latency`` fails (``overload`` 4,289, ``stalls``
       3,109, ``table_writes`` 1,160)
     - 0 in all twelve cases
   * - latency, workload
     - 46 cycles, 2.000 hits per cycle
     - 46 cycles, 2.000 hits per cycle, no drop

The bench's spacing figure in the overload window is 2.997 cycles
(``bench_sl_cycles_per_segment``).

Synthesis and the superlayer's layout
-------------------------------------

Synthesis at 833.3 ps gave 46,108 cells and 9,389.3 um2 (9,384.0 before).
The B3 hit count register and the compare at ``CR`` are gone; the partner
frontier adds one 8-bit register and its compares. The base layout, from
the floorplan to the routed, filled database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, flow)
     - Hold (ps, flow)
     - Cells (um2)
     - Used
   * - placed
     - -0.4
     - -6.3
     - 8,385.7
     - 50.1%
   * - global route
     - 6.7
     - 10.1
     - 8,656.1
     - 51.4%
   * - routed, filled, with spares
     - 6.3
     - 6.5
     - 8,758.4
     - 51.9%

The outline allows 8,782.0 um2 of cells at 52%. The first whole sign-off
of this base (with the spare plan of the first patch) gave SIGNOFF PASS at
+8.2 ps setup and +8.1 ps hold.

The superlayer's clock tree
---------------------------

The tree builder gave the new placement 301 buffers and 320.0 to 336.3 ps
of insertion at the tree stage, where the former RTL, laid out again with
the same flow in a scratch folder, got 209 buffers and 279.5 to 302.9 ps;
the partition's mean register latency rose from 259.6 to 317.6 ps at slow.
Trials of the tree stage alone on the same placement:

.. list-table::
   :header-rows: 1

   * - Setting
     - Insertion at the tree stage (ps)
     - Routed result
   * - leaves of at most 50 um
     - 303.9 to 316.5
     - not routed
   * - leaves of at most 80 um
     - 293.5 to 313.2, 75 ps at the root
     - not routed
   * - leaves of at most 120 um
     - 277.5 to 295.9
     - clock slew 77.1 ps, hold 3.1 ps, 8,786.6 um2 (over the outline)
   * - skew bound 40 or 45 ps
     - 268.8 to 298.0
     - 8,783.3 um2 (over the outline by 1.3 um2), setup 6.0, hold 11.7
       ps, slew 47.3 ps

None was taken: each either left the tree's slew or the outline's area
short. The tree builder's own clusters and the 30 ps bound stay.

The second stepping
-------------------

On the first repaired base the patch script wrote 415 gates, over the
requirement's 250: five registers behind merged selects each took a whole
copy of their patched cone. A copy may now cut at a net that an earlier
copy drives with the same new function, which gave 206 gates. That patch
then missed stage 2 at the full period by up to 85.6 ps; run ``eco-3``
found the causes and took the worst stage 2 endpoint to +16.4 ps with 202
gates and 0 cells changed, and the base was rebuilt with its spare plan.
In the working tree's rebuilt base the ECO gave the same: 202 of 436
spares used, none from another cluster, stage 2 worst +16.4 ps at
``r3_x[52]``, 0 cells added, removed, resized or moved, and the ECO
netlist proved equal to the patched RTL.

The top
-------

The first top layout on the repaired superlayer's views, with the
committed settings, missed three of its own checks: the levels' clock
references stood 47.7 ps apart at the fast corner (12.7 ps at slow), the
tree read 66.7 ps at ``clock_repeater_26/A`` (a 140 um net from one
``BUFx24`` to one repeater), and the flow's setup read -6.8 ps from
``seg_ready`` into the merger, whose register the tree clocked 85.8 ps
early. The top's registers waited for the superlayer's longer insertion
(mean latency 317.6 ps against 259.6 ps), so the top's mean latency rose
to 774.9 ps at slow, and the ingest's RVT tree, which shrinks from 354 ps
to 194 ps at fast, fell behind the top there after three buffers ahead of
its pin had balanced it at slow. Trials, each a top layout from the
placement to the routed, extracted database (flow figures, slow corner;
references slow / fast):

.. list-table::
   :header-rows: 1

   * - Trial
     - References (ps)
     - Tree slew (ps)
     - Setup / hold (ps)
   * - committed settings
     - 12.7 / 47.7
     - 66.7
     - -6.8 / 8.3
   * - three and one buffers more ahead of the ingest and the superlayer
     - 52.5 / 16.7
     - 66.6
     - -15.8 / 4.4
   * - three and two more
     - 58.0 / 13.0
     - 69.2
     - -12.0 / 8.4
   * - superlayer tree at a 40 ps skew bound (its area over the outline)
     - 25.5 / 46.3
     - 69.9
     - 7.7 / 11.4
   * - ingest tree of LVT buffers
     - 10.5 / 8.0
     - 62.8
     - -21.2 / 8.5
   * - the same, leaves of at most 40 um
     - 11.8 / 8.4
     - 64.1
     - -13.3 / 8.4
   * - the same, the tree aiming at 40 ps
     - 15.8 / 9.4
     - 50.4
     - 6.4 / -57.6
   * - LVT ingest, early port registers on buffers of their own
     - 19.0 / 8.2
     - 63.5
     - -4.1 / 10.3
   * - the same, leaves of at most 40 um
     - 10.8 / 6.1
     - 65.8
     - -29.4 / 9.2
   * - the same, leaves of at most 30 sinks
     - 47.5 / 35.4
     - 51.8
     - 1.8 / 10.6
   * - the same, at most 36 sinks, early aim 10 ps
     - 9.5 / 27.6
     - 61.9
     - -23.7 / 9.4
   * - the same, at most 40 sinks
     - 41.6 / 32.2
     - 54.3
     - 6.3 / 10.0
   * - the same, at most 44 sinks
     - 11.5 / 26.2
     - 66.2
     - 5.7 / -29.6
   * - at most 40 sinks, register leaves delayed behind late partitions
     - 15.4 / 12.9
     - 55.4
     - 7.0 / 8.5

The ingest's LVT tree took the fast corner's gap away in every trial
(293 ps at slow, 176 ps at fast, its own setup 4.1 ps and hold 11.8 ps in
the flow, 52.9% used). The early port registers' buffers took the
``seg_ready`` paths from -21.2 to between -4.1 and +8.8 ps. The merger's
leaves of 45 to 58 sinks are what reads over 60 ps; bounding the sinks of
a leaf shortens the top's tree, and then the superlayers farthest from the
root and the ingest stand 23 to 51 ps after the top's registers, which no
buffer ahead of a pin can take back. The last trial therefore puts a twin
of every register leaf's driver in front of its registers while a
partition stands more than 12 ps after them: one round took 62 leaves
from 26.5 ps behind, and three buffers ahead of two superlayers then
balanced the rest. That trial was taken, and the working tree's top
rebuilt it byte for byte.

Sign-off
--------

Each level's whole sign-off ran with ``--record`` in the working tree, one
at a time, at six to eleven jobs (excerpts in ``runs/repair-1/``). The
superlayer's base ran on the base rebuilt with run ``eco-3``'s spare plan;
the ingest partition and the top on their layouts with the LVT ingest
tree and the top's new tree settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - IR drop, power
   * - ``willet_sl-base``
     - SIGNOFF PASS, 28 checks
     - +8.2 / +6.7
     - 0.58%, 40.9 mW
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +3.5 / +11.9
     - 0.27%, 13.1 mW
   * - ``willet_xt-base``
     - SIGNOFF FAIL, 28 checks passed, ``clocks`` and ``electrical`` failed
     - +14.1 / +3.8
     - 1.85%, 184.0 mW
   * - ``willet_sl-eco``
     - SIGNOFF FAIL, 28 checks passed, ``electrical`` failed at one pin
     - +8.4 / +6.9
     - 0.58%, 41.0 mW
   * - ``willet_xt-eco``
     - SIGNOFF FAIL, 27 checks passed, ``clocks`` and ``electrical``
       open, ``levels`` failed on ``willet_sl-eco``'s verdict
     - +14.1 / +3.8
     - 1.85%, 184.2 mW

The top's two failing items, both listed in ``signoff/pending``::

    fail slew/func/SS: 5 pins over; worst load_slew6561/A 0.3951 ns (at most 0.32), scan_en_buffer_2_15/A 0.3943 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.050132 ns (at most 0.041665), u_merger.out_data[7]$_DFFE_PP_/CLK at 0.6612, mean 0.6111; 46 of 187 port registers over

The first sits behind ``load_slew5782``, a buffer that repair put on the
``scan_en`` port net and hold repair then resized to an ``HB1xp67`` delay
cell; it drives the scan enable tree's first level. The flow keeps the
tree's own ``scan_en_buffer`` cells from hold repair, not the repair's
port buffers. The second is the merger's output registers, which the new
tree clocks up to 50.1 ps after the mean; the flow's own port clock check
reports that spread but does not judge it against this rule, and its pull
of late port registers takes out only light buffers under a strongest-cell
feeder. Neither was mended in this run.

The second stepping's superlayer fails one item, also listed::

    fail slew/func/SS: 1 pins over; worst spare_4_15/B 0.32 ns (at most 0.32)

The pin is an input of a spare in layer 4's cluster that the change joins
to the net of ``r2_fixed[547]``'s QN, an ``SDFHx1`` that already drives
three base loads. The metal-only change can buffer that net only with a
free spare buffer of the cluster, as it does for the full adders' outputs;
that was not tried in this run.

Flat timing
-----------

``make flat-timing`` and ``flat-timing-1125`` read the recording runs'
netlists and extraction (two threads a session, beside the second
stepping's sign-off). No endpoint failed at either period
(``runs/repair-1/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 833.3 ps: setup / hold (ps)
     - 888.9 ps: setup / hold (ps)
   * - ``func`` SS
     - +8.2 / +20.6
     - +63.8 / +20.6
   * - ``func`` FF
     - +170.7 / +5.7
     - +226.3 / +5.7
   * - ``shift`` SS
     - +17.1 / +21.2
     - +72.7 / +21.2
   * - ``shift`` FF
     - +395.3 / +3.8
     - +450.9 / +3.8

The worst setup path lies within a superlayer, the worst hold paths within
the top; the worst register path across a partition edge has +25.5 ps of
setup at SS and +32.2 ps of hold at FF. The second stepping, timed with the superlayer's netlist and extraction
from its own run and the top's from the base's (the second stepping's top
is the base's with the ECO superlayer's GDS merged, its own cells and
wires unchanged), also had no failing endpoint: ``func`` setup +8.4 ps at
833.3 ps and +64.0 ps at 888.9 ps, every other figure the base's.

Own checks
----------

Every own check passed, and each check's run on a bad input failed as it
should (31 steps): superlayer utilization 51.9% against 52% (8,758 um2 of
cells), ingest 52.9% against 54%, 452 spares and ties of 43.01 um2 in
eight clusters against 45 um2, SLVT 24.9%, 8.7% and 4.4%, clock slew at
most 56.7 ps (the superlayer at slow), the levels' clock references 15.4
ps apart at slow and 12.9 ps at fast, the fitter loop at six registers in
both revisions, the scan flush of every level's chains (the top's eight
chains, 62,661 bits), the ECO's cell count (0 added, removed, resized or
moved) and masks (M2 to M5 and V1 to V4, 8 of 31 layers), the ECO top's
GDS differing from the base's only in ``willet_sl``, and the equivalence
of the ECO netlist with the patched RTL.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at commit
``fc78b4a``: 15 passed, 0 open, 0 failed in 1,221 s, beside the top's
sign-off.

Not run
-------

``make signoff`` did not run in one piece from a clean checkout on the
repaired design: the layouts and the sign-off runs above were made step
by step in the working tree, with the layout trials beside them in
scratch worktrees. ``make handoff`` was not run. The second stepping's
top sign-off ran after ``signoff/pending`` listed the top's two items, so
its verdict counts them as open.
