grid-1: top power grid within the rule deck's widths
===================================================

Run ``route-3`` left the top with M7 straps of 1.088 um and M9 straps of
12 um. The rule deck allows at most 0.64 um on M7 (M7.W.2) and 2 um on M9
(M9.W.5), and its DRC check gave 133 M7.W.2 and 14 M9.W.5 markers. The
technology LEF states only the M8 limit, which is how the flow let them
through. The top's drop was 2.13% on VDD and 2.17% on VSS.

This run measured the top's grid alone. Each arrangement was built with the
grid script on the placed top of run ``route-3`` and solved with the
sign-off's own analysis (the same resistances, instance powers and bump
pads, one net in a session), so the figures compare grids and not layouts.

Where the current goes
----------------------

The four superlayer copies draw 155 mW of the top's 173 mW at the
workload. The analysis does not spread a partition's current over its
area: each supply pin of the partition gets an equal share at the middle
of the pin, and the partition's pins are full-height M5 straps. Every
partition therefore draws its whole current along its mid-line, about
2 mA into the middle of each strap. In ``route-3`` the worst drop sat at
the mid-line of ``u_sl0`` (14.9 mV of 700 mV), and the largest single
resistance on the way was the 0.9 um piece of the partition's 0.12 um M5
strap between the nearest M6 via and the strap's middle (about 3.6 ohm at
2 mA, half of the drop). The highest M9 currents (5.5 mA) ran along the
straps from each bump towards the mid-lines.

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - ``route-3``: M6 0.576 um pairs spread evenly every 5.4 um, M7
       1.088 um, M9 12 um
     - 2.13%
     - 2.17%
     - ``u_sl0`` mid-line
   * - M7 two 0.544 um straps for each 1.088 um one, M9 under each bump
       two 2 um straps 6 um apart, same M6
     - 2.28%
     - 2.26%
     - ``u_sl0`` and ``u_sl1`` mid-line
   * - As above, and the bump rows moved onto the partitions' mid-lines
     - 1.93%
     - 1.95%
     - ``u_sl0`` and ``u_ingest``
   * - Widths within the deck, the ``route-3`` bump plan, M6 as VDD and VSS
       pairs 0.072 um apart with one pair on each superlayer row's mid-line
     - 1.34%
     - 1.63%
     - ``u_ingest`` mid-line
   * - As above with M6 at 0.608 um (not an even multiple of 32 nm)
     - 1.30%
     - 1.63%
     - ``u_ingest`` mid-line

Narrow straps alone raised the drop by 0.15%. Moving the bumps helped, but
less than the M6 pairs on the mid-lines, which shorten the M5 piece to the
middle of each strap to about 0.34 um. With the pairs on the mid-lines the
bump plan of ``route-3`` stays, so the chip's bump map does not move. The
pitch of the pairs is the distance between the two superlayer rows'
mid-lines (181.008 um) in 34 steps, 5.324 um. The ingest partition's
mid-line lies 1.3 um from its nearest pair and now has the worst drop
(VSS, 11.4 mV); the partitions' drops sit between 5.1 and 8.7 mV.

Fix
---

The grid script builds the last arrangement, finds the mid-lines from the
placed partitions and stops if a pair misses one, and checks every strap
width against the deck's limits (``make grid-width-fails`` shows it stopping
on a 12 um M9 strap). Four M9 straps 3 um apart had been tried first under
each bump: the grid generator kept only every other one, so the column is
written as the two straps that it builds. The bump plan is stated once in
*willet-xt integration notes*, Power, and the bumps whose pad would cross
the die's edge (the top row of VDD in ``route-3``) are left out.

Not run here: the DRC deck and the whole sign-off on the new grid, which
are in the top's next layout run.
