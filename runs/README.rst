Runs
====

Each row is one run of the flow on one level. Setup figures are at the slow
corner with on-chip variation and uncertainty, hold at the fast corner.
Before the clock tree the clocks are ideal, so hold only shows that no path
is far off. Figures on SRAM paths rest on the typical-only SRAM views and
are estimates. A run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-1``
     - ``willet_sl``
     - synthesis
     - -3 (estimate)
     - 
     - 
     - not routed
     - not routed
     - 45,297 cells
   * - ``synth-1``
     - ``willet_ingest``
     - synthesis
     - 3 (estimate)
     - 
     - 
     - not routed
     - not routed
     - 26,827 cells
   * - ``synth-1``
     - ``willet_xt``
     - synthesis
     - 53 (estimate)
     - 
     - 
     - not routed
     - not routed
     - 6,814 cells
   * - ``place-1``
     - ``willet_sl``
     - detailed placement
     - -6.5
     - -12.5
     - -7.6
     - not routed
     - not routed
     - 23,151 core, 48.2% used
   * - ``place-1``
     - ``willet_ingest``
     - detailed placement
     - 42.7
     - 0
     - -9.7
     - not routed
     - not routed
     - 10,087 core, 49.7% used
   * - ``place-1``
     - ``willet_xt``
     - detailed placement
     - -32.1
     - -32.1
     - -9.3
     - not routed
     - not routed
     - 132,624 die
   * - ``place-2``
     - ``willet_sl``
     - detailed placement
     - 5.6
     - 0
     - -6.6
     - not routed
     - not routed
     - 23,151 core, 48.8% used
   * - ``place-2``
     - ``willet_xt``
     - detailed placement
     - 39.7
     - 0
     - -9.3
     - not routed
     - not routed
     - 132,624 die
   * - ``place-3``
     - ``willet_sl``
     - detailed placement
     - 8.4
     - 0
     - -11.2
     - not routed
     - not routed
     - 21,590 core, 48.8% used
   * - ``place-3``
     - ``willet_ingest``
     - detailed placement
     - 29.2
     - 0
     - -10.2
     - not routed
     - not routed
     - 10,087 core, 52.7% used
   * - ``place-3``
     - ``willet_xt``
     - detailed placement
     - 24.7
     - 0
     - -9.4
     - not routed
     - not routed
     - 132,624 die
   * - ``route-1``
     - ``willet_sl``
     - GDS
     - -6.0
     - -39.9
     - 9.5
     - 0
     - 2 (between the stacked SRAMs)
     - 21,590 core, 50.8% used
   * - ``route-1``
     - ``willet_ingest``
     - GDS
     - 16.4
     - 0
     - 11.5
     - 0
     - 0
     - 10,087 core, 52.4% used
   * - ``route-1``
     - ``willet_xt``
     - GDS
     - 3.8
     - 0
     - 9.4
     - 0
     - 0
     - 132,624 die
   * - ``route-2``
     - ``willet_sl``
     - GDS
     - 14.8
     - 0
     - 10.9
     - 0
     - 0
     - 21,590 core, 50.7% used
   * - ``route-2``
     - ``willet_ingest``
     - GDS
     - 19.2
     - 0
     - 11.4
     - 0
     - 0
     - 10,087 core, 55.4% used
   * - ``route-2``
     - ``willet_xt``
     - global route
     - 
     - 
     - 
     - 2
     - not routed
     - 132,624 die
   * - ``route-3``
     - ``willet_sl``
     - GDS, SIGNOFF PASS
     - 9.2 (sign-off 15.8)
     - 0
     - 5.0 (sign-off 5.0)
     - 0
     - 0
     - 21,153 core, 51.8% used
   * - ``route-3``
     - ``willet_ingest``
     - GDS, SIGNOFF PASS
     - 9.5 (sign-off 9.7)
     - 0
     - 3.4 (sign-off 2.2)
     - 0
     - 0
     - 10,438 core, 53.7% used
   * - ``route-3``
     - ``willet_xt``
     - GDS, SIGNOFF FAIL (ir, drc, levels)
     - -13.2 (sign-off 6.6)
     - -18.3
     - 3.5 (sign-off 3.2)
     - 0
     - 0 of the router; 147 of the deck (M7 and M9 widths)
     - 131,366 die
   * - ``grid-1``
     - ``willet_xt``
     - grid analysis on the ``route-3`` placement
     - 
     - 
     - 
     - 
     - 
     - drop 1.30% and 1.63%
   * - ``route-4``
     - ``willet_sl``
     - GDS, SIGNOFF PASS (``make signoff``)
     - 9.2 (sign-off 15.8)
     - 0
     - 5.0 (sign-off 5.0)
     - 0
     - 0
     - 21,153 core, 51.8% used
   * - ``route-4``
     - ``willet_ingest``
     - GDS, SIGNOFF PASS (``make signoff``)
     - 9.5 (sign-off 9.7)
     - 0
     - 3.4 (sign-off 2.2)
     - 0
     - 0
     - 10,438 core, 53.7% used
   * - ``route-4``
     - ``willet_xt``
     - GDS, SIGNOFF PASS (``make signoff`` and its top run again)
     - 6.4 (sign-off 10.0)
     - 0
     - 10.4 (sign-off 10.1)
     - 0
     - 0
     - 131,366 die
   * - ``eco-1``
     - ``willet_sl``, second stepping
     - GDS and views on the ``route-3`` layout, SIGNOFF PASS
     - 9.1 (sign-off 16.2)
     - 0
     - 5.0 (sign-off 5.0)
     - 0
     - 0
     - 21,153 core, 51.8% used

   * - ``route-5``
     - ``willet_ingest``
     - GDS, SIGNOFF PASS
     - 9.4 (sign-off 10.0)
     - 0
     - 12.2 (sign-off 12.0)
     - 0
     - 0
     - 10,438 core, 54.0% used
   * - ``route-5``
     - ``willet_xt``
     - GDS, whole sign-off (see its record)
     - 3.0 (sign-off 19.0)
     - 0
     - 10.6 (sign-off 3.9, shift; 10.7 func)
     - 0
     - 0
     - 131,366 die
   * - ``release-1``
     - every level, both revisions
     - ``make release`` from a clean checkout, SIGNOFF PASS in every release
       run (the top's base run made again after a full disk)
     - as ``route-4``, ``eco-1`` and ``route-5``
     - 
     - 
     - 0
     - 0
     - 
   * - ``spare-1``
     - ``willet_sl``
     - GDS with 374 spares and 16 ties, whole sign-off (release 1.1 base)
     - 9.2 (sign-off 15.8)
     - 0
     - 5.0 (sign-off 5.0)
     - 0
     - 0
     - 22,705 die, 51.9% used
   * - ``eco-2``
     - ``willet_sl``
     - metal-only ECO on the spares, whole ``eco`` sign-off
     - 8.5 (sign-off 16.0)
     - 0
     - 5.0 (sign-off 5.0)
     - 0
     - 0
     - 22,705 die, 51.9% used
   * - ``clean-1``
     - every level, both 1.1 revisions
     - ``make signoff`` from a clean checkout, SIGNOFF PASS in every
       recording run
     - as ``spare-1``, ``eco-2`` and ``route-5``
     - 
     - 
     - 0
     - 0
     - 
   * - ``release-2``
     - every level, both 1.1 revisions
     - ``make release`` from a clean checkout, SIGNOFF PASS in every
       release run
     - as ``clean-1``
     - 
     - 
     - 0
     - 0
     - 
   * - ``trial-1``
     - ``willet_sl``
     - release 1.1 RTL at 833.3 ps: placed trial, then routed
     - placed 1.4, routed 1.6 (flow)
     - 0
     - routed 10.9
     - 0
     - 0
     - 8,889.5 cells, 52.5% used (over 52%)
   * - ``trial-1``
     - ``willet_ingest``
     - the same
     - placed -8.3, routed -0.9 (flow)
     - routed -0.9
     - routed 12.3
     - 0
     - 0
     - 5,607.9 cells, 54.4% used (over 54%)
   * - ``trial-1``
     - ``willet_xt``
     - the same, on the grade's partition views when routed
     - placed 1.3, routed -0.6 (flow)
     - routed -0.6
     - routed 3.6
     - 0
     - 0
     - 1,814.4 cells
   * - ``grade-1``
     - ``willet_sl``, base and ``eco``
     - the 1.2 GHz base at 833.3 ps, whole sign-off
     - 6.4 (sign-off 6.5), ``eco`` 6.1 (sign-off 6.7)
     - 0
     - 11.8 (sign-off 11.6)
     - 0
     - 0
     - 8,777.3 cells, 52.0% (51.98%) used
   * - ``grade-1``
     - ``willet_ingest``
     - the same
     - 2.7 (sign-off 7.5)
     - 0
     - 12.4 (sign-off 11.2)
     - 0
     - 0
     - 5,501.0 cells, 53.3% used
   * - ``grade-1``
     - ``willet_xt``, base and ``eco``
     - the same
     - 6.9 (sign-off 11.8)
     - 0
     - 12.0 (sign-off 8.9)
     - 0
     - 0
     - 1,673.3 cells
   * - ``release-3``
     - every level, both 1.2 revisions
     - ``make release`` from a clean checkout, SIGNOFF PASS in every
       release run
     - as ``grade-1``
     - 
     - 
     - 0
     - 0
     - 
   * - ``clean-2``
     - every level, both 1.2 revisions
     - ``make signoff`` from a clean checkout, SIGNOFF PASS in every
       recording run
     - as ``grade-1``
     - 
     - 
     - 0
     - 0
     - 
   * - ``eco-3``
     - ``willet_sl``
     - base rebuilt with the new spare plan, metal-only ECO on it
     - 6.5 (flow), stage 2 +16.4 at the full period
     - 0
     - 6.9 (flow)
     - 0
     - 0
     - 8,758.4 cells, 51.9% used
   * - ``repair-1``
     - ``willet_sl``, base and ``eco``
     - the repaired superlayer, whole sign-off
     - 6.3 (sign-off 8.2), ``eco`` 6.5 (sign-off 8.4)
     - 0
     - 6.5 (sign-off 6.7)
     - 0
     - 0
     - 8,758.4 cells, 51.9% used
   * - ``repair-1``
     - ``willet_ingest``
     - the ingest with an LVT tree, whole sign-off
     - 4.1 (sign-off 3.5)
     - 0
     - 11.8 (sign-off 11.9)
     - 0
     - 0
     - 5,460.9 cells, 52.9% used
   * - ``repair-1``
     - ``willet_xt``, base and ``eco``
     - the top on the repaired views, whole sign-off
     - 7.0 (sign-off 14.1)
     - 0
     - 8.5 (sign-off 3.8)
     - 0
     - 0
     - 1,676.0 cells
   * - ``repair-2``
     - ``willet_sl``, base and ``eco``
     - make signoff from a clean checkout; the second stepping's slew
       buffers
     - 6.3 (sign-off 8.2), ``eco`` 6.5 (sign-off 8.4)
     - 0
     - 6.5 (sign-off 6.7), ``eco`` 6.9 (sign-off 7.1)
     - 0
     - 0
     - 8,758.4 cells, 51.9% used
   * - ``repair-2``
     - ``willet_ingest``
     - make signoff from a clean checkout
     - 4.1 (sign-off 3.5)
     - 0
     - 11.8 (sign-off 11.9)
     - 0
     - 0
     - 5,460.9 cells, 52.9% used
   * - ``repair-2``
     - ``willet_xt``, base and ``eco``
     - the top's scan enable tree and late port registers, make signoff
       from a clean checkout
     - 5.5 (sign-off 10.6)
     - 0
     - 10.8 (sign-off 6.6)
     - 0
     - 0
     - 1,677.3 cells, 80.5% used
   * - ``repair-3``
     - ``willet_sl``, base and ``eco``
     - center queue of at least four; superseded by ``repair-4``
     - 6.2 (sign-off 6.8), ``eco`` sign-off 6.7
     - 0
     - 4.2 (sign-off 6.6), ``eco`` sign-off 5.3
     - 0
     - 0
     - 8,723.5 cells, 51.7% used
   * - ``repair-3``
     - ``willet_xt``
     - top tree for the new views; superseded by ``repair-4``
     - sign-off 8.1
     - 0
     - sign-off 9.6
     - 0
     - 0
     - 
   * - ``repair-4``
     - ``willet_sl``, base and ``eco``
     - center queue of five, 12-register clock gates, SLVT twins for
       slow clock nets, spare plan from the new patch
     - 6.7 (sign-off 7.5), ``eco`` sign-off 7.4
     - 0
     - 4.1 (sign-off 4.2), ``eco`` sign-off 4.2
     - 0
     - 0
     - 8,668.3 cells, 51.5% used
   * - ``repair-4``
     - ``willet_ingest``
     - rebuilt, the same layout as ``repair-2``
     - 4.1 (sign-off 3.5)
     - 0
     - 11.8 (sign-off 11.9)
     - 0
     - 0
     - 5,460.9 cells, 52.9% used
   * - ``repair-4``
     - ``willet_xt``, base and ``eco``
     - small AXI4-Lite gates drive their registers, light leaves out from
       10 ps, one buffer more ahead of each superlayer pin, SLVT twins on
       paths under 15 ps
     - 13.3 (sign-off 5.5)
     - 0
     - 8.9 (sign-off 4.8)
     - 0
     - 0
     - 1,796.7 cells, 80.6% used
   * - ``repair-5``
     - ``willet_sl``, base and ``eco``
     - every layer queue of five, spare plan from the new patch, SRAM
       clock buffers off the rail ends, SLVT twins for scan enable
       drivers
     - 6.0 (sign-off 6.7); ``eco`` not signed off
     - 0
     - 10.9 (sign-off 10.6)
     - 0
     - 0
     - 9,014.0 cells, 53.1% used (over the 52% target)
   * - ``repair-5``
     - ``willet_xt``
     - the settings of ``repair-4`` on the new superlayer's views; misses
       hold, not signed off
     - 15.2
     - 0
     - -18.2
     - 0
     - 0
     - 1,740.3 cells, 80.6% used
   * - ``repair-6``
     - ``willet_sl``, base and ``eco``
     - chains ordered by clock leaf after the tree, one-row east and south
       core margins; the ECO splits the loads of base nets that weak new
       gates take over
     - 3.3 (sign-off 9.2); ``eco`` 4.2 (sign-off 7.4)
     - 0
     - 7.1 (sign-off 7.1); ``eco`` sign-off 7.1
     - 0
     - 0
     - 8,827.5 cells, 51.6% used
   * - ``repair-6``
     - ``willet_ingest``
     - rebuilt, the same layout as ``repair-2``
     - 4.1 (sign-off 3.5)
     - 0
     - 11.8 (sign-off 11.9)
     - 0
     - 0
     - 5,460.9 cells, 52.9% used
   * - ``repair-6``
     - ``willet_xt``, base and ``eco``
     - late AXI4-Lite gates hung on a nearer net of their branch, finish
       aim 20 ps, no extra buffer ahead of the superlayer pins; misses
       setup into ``u_ingest`` in sign-off, not signed off
     - 19.9 (sign-off -5.6)
     - 0
     - 12.0 (sign-off 7.0)
     - 0
     - 0
     - 1,695.4 cells, 80.5% used

Runs ``trial-1``, ``grade-1``, ``release-3``, ``clean-2``, ``eco-3``,
``repair-1`` to ``repair-6`` are at 833.3 ps; every earlier row is at
888.9 ps.

Run ``bench-1`` ran no flow: it ran the bench, coverage and mutant checks
of every level on new phases of two cases, and has a record here.

``place-2`` did not rerun ``willet_ingest``, whose netlist had not changed;
its ``place-1`` figures stand. The ``route-1`` figures are on extracted
wires, and the top's rest on the partitions' timing views.
The ``route-4`` partitions are the ``route-3`` layouts rebuilt byte for
byte. The ``route-2`` to ``route-4`` flow figures are on the flow's own
extraction after the routed repair; the sign-off figures are the whole
sign-off runs of each run. The ``route-3`` top ran on the partitions'
routed timing views. The ``eco-1`` sign-off figures come from the eco
variant's whole run in the clean checkout of ``route-4``.
