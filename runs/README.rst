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

``place-2`` did not rerun ``willet_ingest``, whose netlist had not changed;
its ``place-1`` figures stand.
