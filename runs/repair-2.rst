repair-2: the top's scan enable tree and port registers, the second stepping's slew, and make signoff from a clean checkout
===========================================================================================================================

Run ``repair-1`` left three sign-off items open on the repaired design
(``signoff/pending`` at commit ``408db5b``). This run found their causes,
changed the flow for each, laid the top and the second stepping out
again, and then ran ``make signoff`` in one piece from a clean clone.
All layout steps ran at four flow threads.

The top's scan enable tree
--------------------------

Five pins of the tree read 395 ps at SS in sign-off (limit 320 ps). They
sat behind ``load_slew5782``, a buffer that the routed repair had put
behind ``load_slew5781`` at the ``scan_en`` port and made an ``HB1xp67``:
with the delay cells free for hold repair, 63 of the routed top's
``load_slew`` buffers were ``HB1xp67``. The flow times no path through these nets,
since every mode holds ``scan_en`` by case analysis, and its limit report
was empty; read at SS with the case analysis lifted, the tree's worst pin
stood at 434 ps.

The detailed route stage now repairs the limits in one routed round before
the delay cells are free (``scan_en_limits_first``, set at the top; the
router hook ``routed_limits`` makes no hold repair) and then holds the
enable's whole buffer tree, 216 buffers and the nets between them, through
the rounds that may take delay cells. Read the same way, the new tree has
no delay cell and its worst pin stands at 299.1 ps.

The top's port registers
------------------------

46 of the 187 port registers stood more than 41.7 ps (5% of the period)
after the mean register clock at SS, the worst ``u_merger.out_data[7]`` at
+50.1 ps. Every register leaf gets a twin of its driver in front of it
while the partitions are late, and the merger's output registers behind
their clock gates, at the tree's far end, came out 45 to 50 ps late; the
placement estimate at the tree stage read them up to 48.5 ps late. The
flow's pull of late port registers runs before the leaf delays and only
takes out light buffers under a strongest-cell feeder, so it found none.

After the leaf delays, a port register more than 25 ps after the mean by
the placement estimate now moves ahead of its leaf's delay buffer, with
its clock gate where it has one (``cts_port_clock_late_aim``): 15 pins
moved, among them seven clock gates of the merger's output registers. The
routed top's port registers then read at most +36.6 ps from the mean at
slow in the flow's own reading (+50 ps before).

The second stepping's slew
--------------------------

``spare_4_15/B`` read 320.0 ps at SS in sign-off, at the limit, and 336.8
ps in the flow, whose limit report after the ECO listed it and four more
pins of the same net. The net is ``r2_fixed[547]``'s QN, an ``SDFHx1`` at
(110.9, 114.5) um that drives three base loads within 30 um; the change
joins it to a spare of layer 4's cluster at (54.2, 48.9) um. The ECO stage
buffered only full adder outputs with three or more new loads.

Once the changed nets are routed and extracted, each whose pins read over
``eco_slew_aim`` (288 ps, 90% of the limit) now hands its new loads to
the free spare buffer, of any cluster, that lies best on the way from its
driver, and those nets are routed again. Two nets qualified:

.. list-table::
   :header-rows: 1

   * - Net
     - Before (ps, flow)
     - Spare buffer
     - After (ps, flow)
   * - ``u_fit_path.u_fitter._03298_`` (``r2_fixed[547]`` QN)
     - 336.8
     - ``spare_0_61``
     - 191.0
   * - ``u_fit_path.u_fitter._03908_``
     - 313.9
     - ``spare_0_60``
     - 158.3

The flow's limit report after the ECO is empty; stage 2's worst endpoint
is +16.3 ps (+16.4 before), 209 of 452 spares are used, and no cell is
added, removed, moved or resized.

The layouts
-----------

With these changes the superlayer's base and the ingest partition are
run ``repair-1``'s, byte for byte; the top was laid out again, and the
second stepping made again on the same base. The top's flow figures at
the routed, extracted database (slow corner for setup and slew):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``repair-1``
     - ``repair-2``
   * - setup / hold (ps)
     - +7.0 / +8.5
     - +5.5 / +10.8
   * - clock slew (ps)
     - 55.4
     - 53.2
   * - levels' clock references, slow / fast (ps)
     - 15.4 / 12.9
     - 22.1 / 21.6
   * - port registers after the mean (ps, flow)
     - up to +50.1
     - up to +36.6
   * - scan enable tree, worst pin at SS (ps)
     - 434
     - 299.1

The top's cells take 1,677.3 um2, 80.5% of its rows. The second stepping
took 209 of 452 spares (seven of them buffers), rerouted 464 nets, changed
no cell, and left stage 2's worst endpoint at +16.3 ps.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in one piece on a clean clone of commit ``5939ec1``
with an empty build folder, at four flow threads and twelve sign-off jobs,
from 08:42 to 12:35 (3 h 53 min): 51 passed, 0 open, 0 failed. It rebuilt
the working tree's layouts of every level byte for byte (the superlayer,
the ingest partition and the top, databases and GDS compared). Excerpts of
its whole recording runs are in ``runs/repair-2/``; ``runs/signoff.csv``
holds their figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - IR drop, power
   * - ``willet_sl-base``
     - SIGNOFF PASS, 27 checks
     - +8.2 / +6.7
     - 0.58%, 40.9 mW
   * - ``willet_ingest``
     - SIGNOFF PASS, 26 checks
     - +3.5 / +11.9
     - 0.27%, 13.1 mW
   * - ``willet_xt-base``
     - SIGNOFF PASS, 29 checks
     - +10.6 / +6.6
     - 1.85%, 183.9 mW
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 28 checks, ``frozen`` among them
     - +8.4 / +7.1
     - 0.58%, 41.0 mW
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 29 checks, ``levels`` among them
     - +10.6 / +6.6
     - 1.85%, 184.2 mW

The items that failed in run ``repair-1`` now read: the top's worst slew
pin ``scan_en_buffer_1_139/A`` at 296.8 ps at SS (limit 320 ps), the worst
port register ``u_merger.out_data[90]`` 37.4 ps after the mean register
clock (limit 41.7 ps), and the second stepping's superlayer has no pin
over its limit. Two of these margins are thin: 4.3 ps of port skew and
23 ps of scan enable slew.

Flat timing had no failing endpoint in either revision at either period
(``runs/repair-2/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 833.3 ps: setup / hold (ps)
     - 888.9 ps: setup / hold (ps)
   * - ``func`` SS
     - +8.2 / +24.3
     - +63.8 / +24.3
   * - ``func`` FF
     - +168.8 / +8.1
     - +224.4 / +8.1
   * - ``shift`` SS
     - +10.8 / +24.3
     - +66.4 / +24.3
   * - ``shift`` FF
     - +341.3 / +6.6
     - +396.9 / +6.6

The worst register path across a partition edge has +19.1 ps of setup at
SS and +37.5 ps of hold at FF. The second stepping gave the same figures
but ``func`` setup at SS, +8.4 ps at 833.3 ps and +64.0 ps at 888.9 ps.

Every own check passed, and each check's run on a bad input failed as it
should: clock slew at most 56.7 ps (the superlayer), 48.2 ps (ingest) and
53.2 ps (top) at slow; the levels' clock references 22.1 ps apart at slow
and 21.6 ps at fast; the fitter loop at six registers in both revisions;
the scan flush of every level's chains; the ECO's count of changed cells
(0) and its masks (M2 to M5 and V1 to V4); the ECO top's GDS differing
from the base's only in ``willet_sl``; and the ECO netlist's equivalence
with the patched RTL. ``make handoff`` wrote 44 views.
